====================================
Run r21: release 1.1 timed at 800 ps
====================================

Before any change for the speed grade, release 1.1's routed database was
timed at the grade's period. ``make grade-measure`` loads r20's ECO
database of release 1.1 with its SPEF at SS alone, reads
``constraints/1250/func.sdc`` (800 ps, every one-period bound at 800 ps)
as sign-off reads the mode, with the tree built and propagated clocks,
and lists every failing setup endpoint by class (``scripts/grade_measure.tcl``).
A class is the unit of the start point and of the end point, a port, or
a macro by its master. The run took one minute on four threads.

Result
======

Release 1.1 misses 1,795 endpoints at 800 ps. The worst is 87.8 ps out,
11% of the period, and the total is -69.9 ns::

    MEASURE period of clk 800.0 ps, corner slow
    tns max -69894.6
    wns max -87.8
    MEASURE failing setup endpoints 1795
    MEASURE CLASS    450    -87.8   -17518.2  u_regs -> u_regs
    MEASURE CLASS    116    -82.9    -3895.7  u_lane_1 -> u_lane_1
    MEASURE CLASS     17    -82.3     -784.5  port -> u_tx
    MEASURE CLASS    321    -76.6   -12932.4  u_fft -> u_fft
    MEASURE CLASS    253    -75.1   -14531.0  macro fakeram7_256x256 -> u_accum
    MEASURE CLASS      1    -69.4      -69.4  u_reset -> u_sep
    MEASURE CLASS    274    -68.9   -11385.7  u_div -> u_div
    MEASURE CLASS    114    -67.2    -3392.7  u_lane_0 -> u_lane_0
    MEASURE CLASS      3    -60.8     -113.1  u_regs -> u_div
    MEASURE CLASS      2    -58.2     -114.3  macro fakeregfile_128x64 -> u_xform
    MEASURE CLASS     25    -57.9     -755.3  u_regs -> u_lane_1
    MEASURE CLASS     77    -56.5    -2202.2  u_sep -> u_sep
    MEASURE CLASS      2    -55.5      -61.8  u_xform -> u_xform
    MEASURE CLASS      1    -51.9      -51.9  u_reset -> u_div
    MEASURE CLASS      1    -51.9      -51.9  u_reset -> u_xform
    MEASURE CLASS     18    -51.6     -430.6  u_regs -> u_lane_0
    MEASURE CLASS     63    -33.3    -1068.5  macro fakeregfile_128x64 -> u_bank_0
    MEASURE CLASS      8    -29.6     -121.6  u_xform -> u_fft
    MEASURE CLASS      3    -25.2      -57.4  u_reset -> u_fft
    MEASURE CLASS      5    -19.7      -64.4  u_pix_rx -> u_lane_1
    MEASURE CLASS      7    -18.0     -101.8  u_bank_3 -> u_bank_3
    MEASURE CLASS      5    -12.7      -56.9  macro fakeregfile_128x64 -> u_bank_1
    MEASURE CLASS      4    -11.6      -29.5  u_lane_0 -> u_merge
    MEASURE CLASS      7     -9.5      -24.9  u_bank_0 -> u_xform
    MEASURE CLASS     17     -9.1      -76.0  macro fakeregfile_128x64 -> u_bank_2
    MEASURE CLASS      1     -2.8       -2.8  u_pix_rx -> u_lane_0
    MEASURE Vt of the cell stages on the worst 400 paths: 2372 RVT, 2960 LVT, 75 SLVT
    MEASURE HISTOGRAM   -90 to   -80 ps     23
    MEASURE HISTOGRAM   -80 to   -70 ps     61
    MEASURE HISTOGRAM   -70 to   -60 ps    234
    MEASURE HISTOGRAM   -60 to   -50 ps    323
    MEASURE HISTOGRAM   -50 to   -40 ps    272
    MEASURE HISTOGRAM   -40 to   -30 ps    247
    MEASURE HISTOGRAM   -30 to   -20 ps    234
    MEASURE HISTOGRAM   -20 to   -10 ps    180
    MEASURE HISTOGRAM   -10 to     0 ps    221

Classes
=======

- ``core_regs`` (450 endpoints, -87.8 ps). The address register
  ``cmd_addr`` drives 66 loads through two buffers (132 ps clock-to-output
  at 121 ps slew, then 78 and 128 ps), and the decode and read mux drive
  10 to 14 fF of wire with RVT OR3x1 and OA211x2 (90 to 101 ps a stage).
  The paths were repaired only to 889 ps, so sizing, buffering and LVT
  take them in.
- Remap lane CORDIC stages (230, -82.9 ps). Seventeen stages, 5 RVT and
  12 LVT on the worst.
- ``m_axis_tready`` into ``result_tx`` (17, -82.3 ps). The input reaches
  the first gate 73 ps after the port (a hold buffer and the port
  buffer), and a NOR2x1 then drives 14 loads at 150 ps slew.
- FFT, divider and separation (672, -76.6 ps). Adders and the twiddle
  multiplier, mostly RVT and LVT.
- Running-sum macro into ``run_accum`` (253, -75.1 ps). After the macro's
  240 ps read (10% derate), 535 ps of RVT logic with a BUFx3 driving 20
  loads.
- Reset tree (6, -69.4 ps) and ``core_regs`` to the lanes (43, -57.9 ps).
  Fanout buffered for 889 ps.
- Bank macro into the bank's write register, the accumulate loop (85,
  -33.3 ps). The macro's clock arrives at 556.7 ps and the gated write
  register's at 468.3 ps, so 88 ps of the loop go to the clock tree::

                    50.1    4.3  556.7 ^ u_bank_0/u_buf_b.u_ram/rclk (fakeregfile_128x64)
         2    5.1    9.1  239.8  796.5 v u_bank_0/u_buf_b.u_ram/rdata_out[28] (fakeregfile_128x64)
                    16.8    1.0 1268.3 ^ u_bank_0/write_a_data[41]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                             -33.3   slack (VIOLATED)

Of the cell stages on the worst 400 paths, 44% are RVT and 55% LVT, and
1% SLVT. No class runs through logic that the architecture fixes beyond
the two accumulate loops, and no class was found that needs the RTL.

Not checked here: hold at FF (the database was repaired for 889 ps, and
hold does not depend on the period), mode shift, and the other corners.
