=========================================
r01: first placement at 889 ps
=========================================

The first full synthesis and placement of the complete RTL, with the
clock at 889 ps from the start. Synthesis was hierarchical (one ABC mapping
per module) at the slow corner with RVT and LVT, floorplan at 54% and four
to one, scan flops swapped in after the floorplan, timing-driven global
placement, chains stitched, detailed placement.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells at synthesis
     - 89,808 (16,388 um2 with macros, 11,114 um2 of logic)
   * - Die
     - 353.5 x 91.6 um, core 349.2 x 87.2 um
   * - Placed cells
     - 95,144, 12,439 um2, SLVT 3.9% (floorplan repair), LVT 17.4%
   * - WNS / TNS at SS, ideal clocks
     - -191 ps / -56.0 ns
   * - Hold violations (placement estimate)
     - 41

Worst slack by unit, from the placed database (endpoint unit):

.. code-block:: text

   s_axis_tvalid -> u_pix_rx        42     -87.2  s_axis_tvalid -> u_pix_rx/skid[27]/D
   u_accum -> u_accum              181     -45.3  u_accum/job_corr -> u_accum/power_sat/D
   u_div -> u_div                  266    -191.3  u_div/a_pos[5] -> u_div/b_zero/D
   u_fft -> u_fft                  182     -87.8  u_fft/rotate_4 -> u_fft/line_4[23]/D
   u_lane_0 -> u_lane_0            138    -146.2  u_cordic/pipe[2].x_q[8] -> pipe[3].x_q[18]
   u_sep -> u_sep                  109    -129.1  u_spectrum/u_ram/rdata_out[22] -> operand_b[18]
   u_xform -> u_div                  7     -15.6  -> u_div/block_shift[1]

Zone density at global placement:

.. code-block:: text

   zone         x_from    x_to   cells  cell_um2  free_um2  density
   input           2.2    58.9   15290    2273.9    4948.2    46.0%
   banks          58.9   162.6   24292    3147.5    6180.0    50.9%
   transform     162.6   255.3   34522    4380.8    7668.4    57.1%
   accumulate    255.3   351.3   21039    2636.1    5434.3    48.5%

Diagnosis
=========

- ``corr_div`` did the lag overlap (bit reverse, 64-bit rotate, AND, OR
  reduction) in one stage, and each divider stage chained two 22-bit
  compare-subtracts.
- The CORDIC stages chained two 19-bit iterations.
- ``spec_sep`` added straight behind the spectrum macro's 240 ps read.
- ``pix_rx`` took ``s_axis_tvalid`` into the enables of 73 flops, which the
  310 ps input budget does not allow.
- The placer put half of the FFT in the input zone and the remap lanes in
  the accumulate zone. The lanes are pulled east by the 512 configuration
  bits from ``core_regs``, which sits beside the APB pins.
- The cell count is 1.8 times the 50,000 estimate. The FFT alone is
  24,700 cells (two Booth multipliers of 6,400 and 2,772 delay-line flops)
  and each remap lane 10,300.

Fix
===

Each failing stage was restructured in the RTL with its function and
latency unchanged (``corr_div`` radix-4 stages with the three candidate
differences in parallel and a split overlap stage, speculative CORDIC
second iteration on 17-bit words, a register behind the spectrum macro,
``pix_rx`` input registers loaded every cycle). The results are in run r02.

``ANGLES`` stays at 64. At 32 the FFT would shrink by one stage and half of
its delay lines, but the ring count doubles to 32, and so do the thresholds
and the comparators of both lanes. The estimated saving is small against
the 40,000 cells over the estimate, and 32 was not synthesized.
