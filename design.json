{
  "top": "xcc_engine",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_2p_128x64.v",
    "rtl/sram_2p_64x64.v",
    "rtl/sram_1p_256x256.v",
    "rtl/beam_stop.v",
    "rtl/ring_calc.v",
    "rtl/cordic_angle.v",
    "rtl/fft_cmul.v",
    "rtl/fft_stage.v",
    "rtl/fft_twiddle.v",
    "rtl/reset_ctrl.v",
    "rtl/apb_if.v",
    "rtl/core_regs.v",
    "rtl/pix_rx.v",
    "rtl/remap_lane.v",
    "rtl/bin_merge.v",
    "rtl/bin_bank.v",
    "rtl/xform_ctrl.v",
    "rtl/fft_sdf.v",
    "rtl/spec_sep.v",
    "rtl/corr_div.v",
    "rtl/run_accum.v",
    "rtl/result_tx.v",
    "rtl/xcc_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "tb/xcc_tb.v"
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
  "model": "model/xcc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
