=======================================
Run r22: the speed grade at 1.25 GHz
=======================================

r22 was the first implementation of the grade: revision 2 synthesized
whole at 800 ps and taken through release 1.0's floorplan, placement,
tree, routing and ECO scripts with the settings of ``flow/1250/config.mk``
(``make eco-1250``), seven threads, in an empty build folder. It was then
handed off (``make handoff-1250``) and signed off at the level
``xcc_engine_1250``.

Stages
======

Synthesis gave exactly release 1.1's netlist at 889 ps (``cmp`` of the
two ``1_2_yosys.v`` files): 81,834 cells, 75.8% RVT and 24.2% LVT. ABC's
speed script maps each kept unit for its best delay and passes the
period to no step that changes the mapping, so the whole gain at 800 ps
came from placement, the tree and the repairs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (min)
     - Figure
   * - synthesis
     - 2.3
     - 81,834 cells, the netlist of release 1.1
   * - floorplan
     - 1.7
     - release 1.1's outline, macros and pins
   * - placement
     - 11.8
     - WNS -76.6 ps, TNS -9.6 ns at SS (ideal clocks, flow's view)
   * - tree and repair
     - 10.1
     - groups balanced within 534.5 to 557.9 ps; setup -0.63 ps, hold
       +9.47 ps; 967 Vt swaps and 2,064 hold buffers
   * - global route and repair
     - 17.0
     - 19.28% of the resources, no overflow; setup -0.05 ps (one
       endpoint); 989 Vt swaps (RVT and LVT only), 441 hold buffers
   * - detailed route
     - 27.3
     - 415,401 um, 869,346 vias; violations 24,866, 3,386, 2,101, 47,
       7, 6, 6, 0
   * - ECO
     - about 20
     - before: setup -13.0 ps and hold -5.2 ps on the extracted wires;
       17 clock delay stages, 5 Vt swaps, 46 hold buffers, 165 nets
       rerouted, 0 router violations

Timed under the grade's constraints as sign-off reads them, the placed
database missed 571 endpoints (lanes -76.6 ps, divider -55.0 ps,
running sums -41.5 ps, FFT -32.1 ps), and the tree's database three, at
-0.6 ps (``make grade-measure``). The tree's repair with SLVT took in the
rest. No class of r21 (release 1.1 at 800 ps) failed on the tree's
database, so none needed the RTL.

The pre-route step of the grade (``flow/1250/pre_global_route.tcl``)
removed two tree buffers that the spread-leaf and balance steps had left
without a load::

    Unloaded buffer removed: delaybuf_16_clk (BUFx12_ASAP7_75t_L) on delaynet_16_clk
    Unloaded buffer removed: clkbuf_3_0_0_pclk (BUFx12_ASAP7_75t_L) on clknet_3_0_0_pclk
    Unloaded buffers removed: 2

The ECO's leaf balance ran with a 44 ps window, 10 ps under the grade's
skew target, and its repair with SLVT admitted::

    ECO before: worst setup slack -13.0 ps, worst hold slack -5.2 ps
    ECO: 17 clock leaves to delay
    [INFO RSZ-0051] Resized 5 instances: 0 up, 0 up match, 0 down, 5 VT
    [INFO RSZ-0032] Inserted 46 hold buffers.
    ECO: 165 nets changed by the edits and the repair
    ECO: router violations after the route: 0

.. image:: r22_routed.png

The grade's ECO database (``make picture PICTURE_ODB=`` the grade's
``6_final.odb``), one colour a unit: the units stand where release 1.1's
do, in the same zones around the same macros.

Margins by class
================

On the ECO database with its own extraction, ``make grade-measure
MEASURE_SLACK_MAX=30`` lists 550 endpoints within 30 ps of failing at SS.
The worst of the classes that the plan named::

    MEASURE CLASS      9      4.5      136.8  u_regs -> u_lane_1
    MEASURE CLASS     39      6.0      914.9  u_lane_0 -> u_lane_0
    MEASURE CLASS     28      6.3      560.3  u_bank_2 -> u_bank_2
    MEASURE CLASS    129      8.2     3063.7  u_fft -> u_fft
    MEASURE CLASS      6      8.6       96.1  port -> u_tx
    MEASURE CLASS     65      9.7     1326.2  macro fakeregfile_128x64 -> u_bank_1
    MEASURE CLASS     84     10.5     2049.9  u_regs -> u_regs
    MEASURE CLASS     79     14.6     1920.5  u_div -> u_div
    MEASURE CLASS     12     14.9      257.0  macro fakeregfile_128x64 -> u_bank_0
    MEASURE CLASS     42     22.1     1144.0  macro fakeram7_256x256 -> u_accum

The bank accumulate loop (design review G-1) closed with the release's
macro clocks: the macro to write register paths have +9.7 ps or more, and
the forwarding register ``from_held`` to the write register +6.3 ps. The
review's bar of +20 ps for the loop is not met, so the loop is the
grade's thinnest class after ``core_regs`` into the lanes. The feed of
the macros from the write gates' net was not needed and not tried.
``m_axis_tready`` (G-2) has +8.6 ps, through two SLVT gates.

Sign-off
========

``signoff run signoff/xcc_engine_1250.toml --record`` ran every group.
All passed except ``rebuilt``, which failed because ``views/1250`` did
not exist yet; ``make views-1250`` then copied the views, and the
release run below passed it::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    SIGNOFF FAIL xcc_engine_1250 (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1 (r20)
     - Grade (r22)
   * - Setup at SS, TT, FF (func)
     - +1.17, +135.3, +205.4 ps at 889 ps
     - +4.5, +97.9, +148.7 ps at 800 ps
   * - Hold at SS, TT, FF
     - +18.2, +13.3, +5.4 ps
     - +20.7, +13.9, +5.1 ps
   * - Setup in mode shift, SS
     - +276.0 ps
     - +198.7 ps
   * - Port registers from the mean (clk, SS)
     - 17.8 ps of 44.5
     - 10.6 ps of 40
   * - Clock pin slew at TT
     - 46.7 ps
     - 45.7 ps
   * - Static drop, VDD and VSS
     - 1.89%
     - 2.06% and 1.75%
   * - Power at TT, workload (leakage)
     - 97.46 mW (1.33 mW)
     - 106.07 mW (1.35 mW)
   * - Wire
     - 414,822 um
     - 415,460 um

The worst setup path at SS runs from a ring threshold register in
``core_regs`` to the ring compare of lane 1, and the worst hold at FF
(+5.1 ps) is a scan step into lane 1. The drop rose from 1.89% to 2.06%,
against the plan's estimate of about 2.2%.

The LEF abstract equals release 1.1's in its outline, every pin and the
supply pins. Only the obstruction rectangles differ, because the router
used the long edges' margin differently: they now reach to 0.175 um of
the south edge and 0.517 um of the north edge (``make check-lef`` on the
grade's LEF, ``LEF CHECK PASS``).

Clock gates in mode shift
=========================

``make shift-gate-probe`` on the grade's ECO database, port
``m_axis_tdata[0]``::

    PROBE port m_axis_tdata[0] (output): setup untimed, hold untimed, 158 of 408 port checks untimed
    PROBE gate u_tx/u_gate_out.u_icg (ICGx1_ASAP7_75t_R): ENA X, SE 1, CLK X, CLK rise 388.09 to 437.82 ps, GCLK rise none, fall 5450.14 to 5508.29 ps
    PROBE arc u_tx/u_gate_out.u_icg CLK to GCLK, unconditional: fall, rise, disabled by constant (SE)
    PROBE arc u_tx/u_gate_out.u_icg CLK to GCLK, when ENA+(!ENA*SE): fall, enabled
    PROBE change: test enable freed at u_tx/u_gate_out.u_icg/SE, 10878 other loads of scan_en held at 1: u_tx/m_axis_tdata[0]$_DFF_P_ setup 9374.99 ps, hold 121.60 ps, 24 of 408 port checks untimed
    PROBE change: scan_en left free: u_tx/m_axis_tdata[0]$_DFF_P_ setup 9374.99 ps, hold 121.60 ps, 2 of 408 port checks untimed

In mode func the same port is timed at +171.3 ps of setup and +124.1 ps
of hold at SS. Of the 158 untimed checks in mode shift, 156 sit behind a
gate whose test enable is held at 1, which OpenSTA 3.1.0 passes no
rising edge through, and two are the hold checks of ``rst_n`` and
``presetn``, which the constraints make false. It is OpenSTA's handling
of the ICG's conditional arcs, so it stands in ``signoff/pending`` as a
``tool:`` row. Sign-off times those registers.

Release run and own scripts
===========================

``signoff run signoff/xcc_engine_1250.toml --release -j 8`` on the same
build folder, after ``make views-1250``, took 36 minutes::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 274 s
    PASS  gatesim      24 of 24 items passed, 2170 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS xcc_engine_1250: 31 passed; not applicable: antenna, levels, faults

``make own-checks-1250`` passed on the ECO database::

    SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
    RESET X PASS: six control outputs known at every clk edge from the end of their reset to 1000 cycles after both
    VT MIX PASS: SLVT 1.8% (at most 35%), RVT 79.6% (at least 30%)
    clk   slow: 10730 flop and 19 macro clock pins, insertion delay min 502.9 mean 536.1 max 560.8 ps, flop skew 43.5 ps
    clk limits: skew 54 ps, insertion delay 585 ps
    CLOCK FIGURES PASS: slow corner
    clk   fast: 10730 flop and 19 macro clock pins, insertion delay min 304.0 mean 325.2 max 350.5 ps, flop skew 41.4 ps
    CLOCK FIGURES PASS: fast corner
    router violations 0
    UNLOADED CELLS PASS: 91331 cells checked
    PASS: floorplan and scan targets
    HANDOFF SDC CHECK PASS: build/handoff/1250/constraints/xcc_engine_func_ss.sdc, 390 port slacks within 0.5 ps of constraints/1250/func.sdc, block setup 4.50 ps, hold 20.74 ps

and the five other stand-alone files likewise (250 port slacks in mode
``shift``). The reset check ran on the netlist and on the revision 2 RTL.
``make own-unloaded-negative`` failed release 1.1's database on its five
unloaded cells, as it must.

Not checked in this run
=======================

- ``make signoff`` from a fresh clone through all three levels, and its
  time against the five hours of the plan.
