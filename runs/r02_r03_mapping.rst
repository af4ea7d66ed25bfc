=====================================================
r02 and r03: restructured RTL, flat and kept mapping
=====================================================

Run r02 took the RTL after the fixes of r01 through the same flow, with flat
synthesis because Yosys 0.69 stops with a segmentation fault in
``opt_clean`` when every module is kept. Run r03 changed one setting: the
large units are kept as modules (``SYNTH_KEEP_MODULES``) inside the flat
synthesis.

r02
===

The units that had failed by 130 to 190 ps alone now had 90 to 120 ps of
slack when each was synthesized by itself, yet the placed block missed by
177 ps, and every unit failed by about the same amount:

.. code-block:: text

   u_accum  -> u_accum   257  -176.9  u_sums.u_ram/rd_out[64] -> power_sat/D
   u_bank_3 -> u_bank_3   81   -92.0  u_buf_b.u_ram/rdata_out[2] -> write_b_data[12]/D
   u_div    -> u_div     272  -122.7  g_stage[5].partial_q[23] -> g_stage[6].remainder_q[13]
   u_fft    -> u_fft     473  -126.4  u_cmul_64.im_partial[41] -> u_cmul_64.out_im[0]
   u_lane_0 -> u_lane_0  177  -151.4  pipe[3].y_q[16] -> pipe[4].y_q[13]
   u_regs   -> u_lane_1    5  -127.7  thresholds[288] -> u_ring.beyond[9]
   u_sep    -> u_sep     138  -101.8  folded_a[16] -> pp_upper[20]

The flow's ABC script for speed ends each round with ``&nf``, which maps for
the best delay of the worst path and then recovers area on every other path
up to that same delay. The script takes no delay target (the ``-D`` that the
flow passes changed nothing: 520 and 650 ps gave identical netlists), so one
slow unit sets the delay of the whole flat netlist. Adders in units that had
met timing alone came out as ripple chains of MAJ cells.

r03
===

With the eight largest units kept, each is mapped against its own worst
path:

.. code-block:: text

   u_accum  -> u_accum    65   -13.2  u_sums.u_ram/rd_out[109] -> write_data[114]/D
   u_div    -> u_div      18   -13.7  g_stage[7].remainder_q[4] -> g_stage[8].remainder_q[4]
   u_fft    -> u_fft     471  -123.0  line_32[1389] -> u_stage_32.out_im[18]
   u_lane_0 -> u_lane_0   45   -30.2  u_cordic.pipe[2].x_q[12] -> pipe[3].y_q[13]
   u_lane_1 -> u_lane_1   35   -40.9  u_cordic.pipe[0].x_q[5] -> pipe[1].y_q[15]
   u_sep    -> u_sep      45   -35.8  step[3] -> folded_b[16]

.. list-table::
   :header-rows: 1

   * - 
     - r02
     - r03
   * - WNS (ps)
     - -176.9
     - -123.0
   * - TNS (ns)
     - -128.3
     - -21.0
   * - Failing endpoints outside the FFT
     - about 1,500
     - 208
   * - Cells
     - 79,470
     - 82,727

The FFT still fails by 123 ps. Its butterflies share one mapping with its
two multipliers, which are the slowest logic in it, so the same effect
holds inside the FFT.

Placement
=========

.. image:: r03_place.png

The picture (``scripts/layout_picture.py``, one colour per unit) shows the
units far from the data flow. The FFT (purple) fills the input zone and the
north of the bank zone, the remap lanes (greens) lie in the south of the
transform and accumulate zones, and ``core_regs`` (brown) sits at the east
edge beside the APB pins. The lanes are pulled east by the 512 threshold
and 128 beam-stop configuration bits from ``core_regs``, which is also why
``u_regs -> u_lane_1`` failed in r02. The zone densities still lie near the
block's own (48, 48, 55 and 46%), but the zones do not hold the units
planned for them.

Open after r03
==============

- The FFT's submodules (``fft_stage``, ``fft_cmul``) should get their own
  mapping too. A run with them and the remaining mid-size units kept was
  started from the same RTL.
- Units need region guides from the floorplan (lanes, ``pix_rx``,
  ``bin_merge`` and ``core_regs`` west, FFT and separation in the transform
  zone, divider, sums and output east).
- Placed WNS misses the -44 ps target by 79 ps.
