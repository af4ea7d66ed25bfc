{
  "top": "xcc_engine",
  "files": [
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/sram_2p_128x64.v",
    "build/eco1/src/rtl/sram_2p_64x64.v",
    "build/eco1/src/rtl/sram_1p_256x256.v",
    "build/eco1/src/rtl/beam_stop.v",
    "build/eco1/src/rtl/ring_calc.v",
    "build/eco1/src/rtl/cordic_angle.v",
    "build/eco1/src/rtl/fft_cmul.v",
    "build/eco1/src/rtl/fft_stage.v",
    "build/eco1/src/rtl/fft_twiddle.v",
    "build/eco1/src/rtl/reset_ctrl.v",
    "build/eco1/src/rtl/apb_if.v",
    "build/eco1/src/rtl/core_regs.v",
    "build/eco1/src/rtl/pix_rx.v",
    "build/eco1/src/rtl/remap_lane.v",
    "build/eco1/src/rtl/bin_merge.v",
    "build/eco1/src/rtl/bin_bank.v",
    "build/eco1/src/rtl/xform_ctrl.v",
    "build/eco1/src/rtl/fft_sdf.v",
    "build/eco1/src/rtl/spec_sep.v",
    "build/eco1/src/rtl/corr_div.v",
    "build/eco1/src/rtl/run_accum.v",
    "build/eco1/src/rtl/result_tx.v",
    "build/eco1/src/rtl/xcc_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcc_tb",
    "files": [
      "build/eco1/src/tb/xcc_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=two_runs",
      "+test=beamstop_gap",
      "+test=outside_center",
      "+test=framing",
      "+test=registers",
      "+test=stream_reset",
      "+test=divider_reset",
      "+test=apb_reset",
      "+test=random_reset +seed=1",
      "+test=random_reset +seed=2",
      "+test=sum_saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco1/src/model/xcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/1250/config.mk",
    "sdc": [
      "constraints/1250/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
