====
Runs
====

Every run below was made at 889 ps at the slow corner (SS, RVT and LVT
in synthesis, SLVT admitted only in the repair after the clock tree), with
scan flops and chains, except r21 and r22, which are at the 1.25 GHz
grade's 800 ps (SLVT also admitted in r22's ECO repair), and r24 to r26,
whose grade and release 1.3 are at 800 ps. Placed timing is OpenSTA on the placed database with
ideal clocks, 27 ps of setup uncertainty, 5% derates and placement
parasitics. Timing after the tree is the flow's own, with propagated clocks
and placement parasitics at both corners. Routed figures are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Synthesis
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold count
     - Overflow
     - DRC
     - Cells
     - Die (um)
   * - r01
     - a283541
     - per module
     - detailed placement
     - -191.3
     - -56.0
     - 41
     - 
     - 
     - 89,808
     - 353.5 x 91.6
   * - r02
     - 9c2a369
     - flat
     - detailed placement
     - -176.9
     - -128.3
     - 50
     - 
     - 
     - 79,470
     - 343.6 x 89.1
   * - r03
     - 9c2a369
     - flat, large units kept
     - detailed placement
     - -123.0
     - -21.0
     - 22
     - 
     - 
     - 82,727
     - 347.5 x 90.1
   * - r04
     - 029f3b9
     - flat, every large unit and the FFT's butterflies kept
     - detailed placement
     - -87.5
     - -1.7
     - 21
     - 
     - 
     - 86,836
     - 351.6 x 91.1
   * - r05
     - older than 9c2a369 (left in the build folder)
     - flat, large units kept
     - clock tree, stopped in global route
     - -214.0 after the tree
     - -193.4
     - 
     - 
     - 
     - 79,049
     - 
   * - r06
     - a4d6a04 (RTL of r04)
     - as r04, region guides
     - clock tree, stopped in global route
     - -43.7 placed, -8.3 after the tree
     - -1.9 placed, -0.01 after the tree
     - 
     - 
     - 
     - 86,836
     - 
   * - r07
     - e703840 (frozen RTL 9108557)
     - as r04
     - see r07_frozen.rst
     - -15.5 placed, +0.1 after the tree, -0.6 at global route
     - -0.03 placed, 0 after the tree
     - 
     - 0
     - 
     - 82,395
     - 347.2 x 89.9
   * - r08
     - 01e9210 (frozen RTL 9108557)
     - as r04
     - routed and finished, sign-off before the ECO, see r08_routed.rst
     - -15.5 placed, -19.4 routed (sign-off, SS)
     - -0.03 placed, -0.04 routed
     - 21 routed (sign-off, FF)
     - 0
     - 0 (router and sign-off DRC)
     - 82,395
     - 347.2 x 89.9
   * - r09
     - e973a8f (frozen RTL, denser grid)
     - as r04
     - global route, stopped there to free memory for the r08 ECO
     - -13.3 placed, -1.6 at global route
     - -0.03 placed, -0.01 at global route
     -
     - 0 (18.5% usage)
     -
     - 82,395
     - 347.2 x 89.9
   * - r10
     - 113708d (as r09)
     - as r04
     - detailed route, stopped after 15 minutes for r11
     - -1.6 at global route
     - -0.01 at global route
     -
     - 0 (18.5% usage)
     -
     - 82,395
     - 347.2 x 89.9
   * - r11
     - f9aeb9d, ECO 67ba950 (frozen RTL)
     - as r04
     - routed, ECO, hand-off views, whole sign-off, see r11_routed.rst
     - -3.9 at global route, -5.7 routed, +5.9 after the ECO (sign-off, SS)
     - 0 after the ECO
     - 0 after the ECO (sign-off, every corner)
     - 0 (18.47% usage)
     - 0 (router, ECO route and sign-off DRC)
     - 82,395
     - 347.2 x 89.9
   * - r13
     - 091a4b1, tree script 9c5c713 (frozen RTL)
     - as r04
     - ``make signoff`` from a fresh clone: routed, ECO, hand-off, whole sign-off, own scripts (r13_r14_clock.rst)
     - -0.1 after the ECO (sign-off, SS)
     - -0.0001 after the ECO
     - 1 at FF after the ECO (-0.55 ps, sign-off)
     - 0 (18.50% usage)
     - 0 (router, ECO route and sign-off DRC)
     - 82,395
     - 347.2 x 89.9
   * - r14
     - 6b149d7, ECO f7c2150
     - as r04 (r13's placement)
     - routed, ECO (router's count 237 after its route), hand-off, whole sign-off, own scripts (r13_r14_clock.rst)
     - -2.8 routed (flow's final report), +4.6 after the ECO (sign-off, SS)
     - 0 after the ECO
     - 0 after the ECO (sign-off, every corner)
     - 0 (18.40% usage)
     - 0 routed; 237 by the router's count after the ECO route, 0 in sign-off's routing and DRC checks
     - 82,395
     - 347.2 x 89.9
   * - r15
     - c85a264, ECO a979605 and e969791
     - die four to one, port buffers beside their pins
     - ``make signoff`` from a fresh clone: routed, ECO, hand-off, whole sign-off, own scripts (r15_outline.rst)
     - -5.7 routed (flow's final report), +4.5 after the ECO (sign-off, SS)
     - 0 after the ECO
     - 0 in func mode after the ECO; in shift mode one scan output at -95.5 ps (SS)
     - 0 (19.29% usage)
     - 0 (router, ECO route by the router's count, and sign-off DRC)
     - 82,395
     - 346.7 x 86.7
   * - r16
     - f1bb29c with ce3fd3b and 3aa9157, ECO 19cf562
     - as r15
     - ``make signoff`` from a fresh clone to the ECO, then continued from its ECO: ECO, hand-off, whole sign-off, own scripts (r16_r17_routed.rst)
     - +2.57 routed (flow's final report), +3.65 after the ECO (sign-off, SS)
     - 0 after the ECO
     - 0 after the ECO (sign-off, every corner and mode)
     - 0 (19.08% usage)
     - 0 (router, ECO route by the router's count, and sign-off DRC)
     - 82,385
     - 346.7 x 86.7
   * - r17
     - 543275c, ECO 19cf562
     - as r15
     - ``make signoff`` from a fresh clone: routed, ECO, hand-off, whole sign-off, own scripts; release sign-off run (r16_r17_routed.rst)
     - +2.57 routed (flow's final report), +3.65 after the ECO (sign-off, SS)
     - 0 after the ECO
     - 0 after the ECO (sign-off, every corner and mode)
     - 0 (19.08% usage)
     - 0 (router, ECO route by the router's count, and sign-off DRC)
     - 82,385
     - 346.7 x 86.7
   * - r18
     - 97b848e
     - as r15
     - ``make signoff`` from a fresh clone: routed, ECO, hand-off, whole sign-off; own scripts without a result (r16_r17_routed.rst)
     - +3.65 after the ECO (sign-off, SS), as r17
     - 0 after the ECO
     - 0 after the ECO (sign-off, every corner and mode)
     - 0 (19.08% usage)
     - 0 (router, ECO route and sign-off DRC)
     - 82,385
     - 346.7 x 86.7
   * - r19
     - 0b12d14
     - as r15
     - release 1.0 rebuilt on a new machine from an empty build folder: routed, ECO, hand-off, whole sign-off, own scripts (r19_eco1.rst)
     - +3.65 after the ECO (sign-off, SS), as r17
     - 0
     - 0 (sign-off, every corner and mode)
     - 
     - 0
     - 82,385
     - 346.7 x 86.7
   * - r19 ECO
     - eco/rtl.patch, ECO c2f2205
     - patched RTL, as r15
     - functional ECO of release 1.1 on r19's ECO database, hand-off, whole sign-off and release run, own scripts (r19_eco1.rst)
     - +1.17 (sign-off, SS)
     - 0
     - 0 (sign-off, every corner and mode)
     - 
     - 0 (router and sign-off DRC)
     - 81,834
     - 346.7 x 86.7
   * - r20
     - cdfe06b
     - as r19, and the patched RTL as r19 ECO
     - ``make signoff`` from a fresh clone through both levels: release 1.0's stages, ECO, hand-off, whole sign-off, own scripts, then release 1.1's ECO, hand-off, whole sign-off, own scripts; release run of 1.1 (r20_fresh_clone.rst)
     - +3.65 (1.0) and +1.17 (1.1), sign-off, SS, as r19
     - 0
     - 0 (sign-off, every corner and mode)
     - 
     - 0 (router and sign-off DRC)
     - 82,385 (1.0), 81,834 (1.1)
     - 346.7 x 86.7
   * - r21
     - release 1.1 (r20's database)
     - as r20
     - release 1.1's ECO database timed at 800 ps under the grade's constraints (r21_release11_at_800.rst)
     - -87.8 (SS, 1,795 endpoints)
     - -69.9
     - 
     - 
     - 
     - 81,834
     - 346.7 x 86.7
   * - r22
     - patched RTL, flow and grade settings of d4c71c2
     - patched RTL at 800 ps (the netlist of r19 ECO)
     - the grade from synthesis to its ECO, hand-off, whole sign-off (``--record`` and ``--release``), own scripts (r22_grade_1250.rst)
     - -76.6 placed, +4.5 after the ECO (sign-off, SS)
     - -9.6 placed, 0 after the ECO
     - 0 after the ECO (sign-off, every corner and mode)
     - 0 (19.28% usage)
     - 0 (router, ECO route and sign-off DRC)
     - 81,834
     - 346.7 x 86.7
   * - r24
     - 2982667 (releases 1.0 and 1.1 as r20, the grade as r22)
     - as r20 and r22
     - ``make signoff`` from a fresh clone through all three levels: release 1.0 and the grade side by side to their hand-offs, release 1.0's and 1.1's sign-offs and own scripts, release 1.1's ECO and hand-off, the grade's sign-off and own scripts (r24_fresh_clone.rst)
     - +3.65 (1.0), +1.17 (1.1), +4.5 (1.2), sign-off, SS, as r20 and r22
     - 0
     - 0 (sign-off, every corner and mode)
     - 
     - 0 (router and sign-off DRC)
     - 82,385 (1.0), 81,834 (1.1 and 1.2)
     - 346.7 x 86.7
   * - r25
     - release 1.2's ECO database of r24, spare stage of this commit
     - as r22
     - spare clusters placed (140 clusters, 2,424 spares); eight tries of routing the tie nets round release 1.2's wires stopped on DRT-1231 or M2 shorts; the ninth routed every signal net again, then hand-off, ``--record`` sign-off (29 groups passed, ``rebuilt`` before the views were committed) and own scripts (r25_spare.rst)
     - +3.1 (sign-off, SS)
     - 0
     - 0 (sign-off, every corner and mode)
     - 
     - 0 (router and sign-off DRC)
     - 81,834
     - 346.7 x 86.7
   * - r26
     - 2a431b5 (releases 1.0 and 1.1 as r20, the grade as r22, release 1.3 as r25)
     - as r20 and r22
     - ``make signoff`` from a fresh clone through all four levels: release 1.0 and 1.1 beside the grade, the spare stage and the spare level's sign-off, then the grade's sign-off and own scripts (r26_fresh_clone.rst)
     - +3.65 (1.0), +1.17 (1.1), +4.5 (1.2), +3.1 (1.3), sign-off, SS, as r20, r22 and r25
     - 0
     - 0 (sign-off, every corner and mode)
     - 
     - 0 (router and sign-off DRC)
     - 82,385 (1.0), 81,834 (1.1 to 1.3)
     - 346.7 x 86.7
   * - r27
     - 31b9462 (release 1.0, and 1.1 as patched)
     - none
     - RTL simulation only: the top testbench with a latency monitor, for the interface timing (r27_interface_timing.rst)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r28
     - d5f525b (release 1.0, and 1.1 as patched)
     - none
     - RTL simulation only: a stand-alone bench with a predictor of the conflict-stall rules (r28_conflict_stalls.rst)
     - 
     - 
     - 
     - 
     - 
     - 
     - 

Cells are the synthesized count, buffers and ties included. The hold count
is the number of endpoints below zero at the fast corner before the clock
tree, which repairs them.

Run r12 was ``make signoff`` from a fresh clone. It repeated r11 up to
its ECO route and was ended there (see r11_routed.rst).

``signoff.csv`` holds the figures of the last whole sign-off run, written by
``signoff run --record`` within ``make signoff``. It comes from run r17,
which ended ``SIGNOFF PASS``. Run r15 ended ``SIGNOFF FAIL`` on one scan
output's hold in shift mode and a stale pending row, and run r11's second
whole run, which ended ``SIGNOFF PASS``, is in r11_routed.rst.

Run r16 started ``make signoff`` from a fresh clone of f1bb29c (new chain
order and tree settings); ce3fd3b (LVT tree) was pulled in before its tree
stage and 3aa9157 (ECO and pending list only) during its global route. Its tree stage
balanced the groups within 539.3 to 564.4 ps and ended with setup 0.00 ps
and hold +9.02 ps (5,100 hold buffers). Its clock figures on the tree
database, with placement parasitics at SS, were 43.3 ps of clk skew and
535.1 / 554.5 / 578.4 ps of insertion (min, mean, max). Global route used
19.08% of the resources with no overflow and ended with setup +0.03 ps and
483 hold buffers. Detailed routing went 24010, 3081, 2203, 77, 1, 1 and 0
violations, 411,342 um of wire, in 62 minutes and 14.7 GB. The flow's final
report on the routed database gave WNS +2.57 ps and TNS 0, and 131 slew
violations, all on the constant nets inside the FFT stages that the ECO
sizes. The run was in its ECO (setup +2.6 ps and hold -8.7 ps before the
repair, on the extracted wires) when the session ended, so it has no
sign-off. Its stages 1 to 6 are stamped and can be continued from the ECO.

Run r13 was the first complete ``make signoff`` from a fresh clone.

Run r16 was then continued from its ECO, and run r17 was ``make signoff``
from a fresh clone of 543275c with the ECO script of 19cf562. Both ended
``SIGNOFF PASS`` with every own script passing; ``signoff.csv`` now comes
from r17 (r16_r17_routed.rst). The release sign-off run on r17's build
folder ended ``SIGNOFF PASS`` with 30 groups, and release 1.0 is r17's
database.

Records: ``r01_first_placement.rst``, ``r02_r03_mapping.rst``, ``r04_kept_units.rst``,
``r05_first_tree.rst``, ``r06_regions_and_tree.rst``, ``r07_frozen.rst``,
``r08_routed.rst``, ``r11_routed.rst``, ``r13_r14_clock.rst``,
``r15_clock.rst``, ``r15_outline.rst``, ``r16_r17_routed.rst``,
``r19_eco1.rst``, ``r20_fresh_clone.rst``, ``r21_release11_at_800.rst``,
``r22_grade_1250.rst``, ``r23_fresh_clone_partial.rst``,
``r24_fresh_clone.rst``, ``r25_spare.rst``, ``r26_fresh_clone.rst``,
``r27_interface_timing.rst``, ``r28_conflict_stalls.rst``.

Run r18 was ``make signoff`` from a fresh clone of 97b848e on eight
threads, with empty build and home folders. It rebuilt r17's database:
every ECO line was r17's, the netlist, LEF, Liberty views and scan chain
order were byte-identical, the SPEF differed only in its date line and the
GDS only in its time stamps. Sign-off ended ``SIGNOFF PASS`` (28 groups)
with r17's recorded figures, and the own scripts have no result.

Run r19 rebuilt release 1.0 on a new machine, from an empty build folder
and 0b12d14's sources, with the same figures and byte-identical views, and
made release 1.1 by a functional ECO on it in separate make calls.
Both levels ended ``SIGNOFF PASS``, and ``signoff.csv`` holds the rows of
both.

Run r20 was one ``make signoff`` from a fresh clone of cdfe06b through both
levels, in 201.5 minutes. It ended ``SIGNOFF PASS`` at both, with every
own script passing, left ``signoff.csv`` unchanged and rebuilt both
levels' views byte-identical.

Run r21 timed release 1.1's routed database at the grade's 800 ps to
find what each part of the implementation had to give, and found no
class that needed the RTL. Run r22 built the grade from synthesis to its
ECO database on seven threads. Its stages ran once up to the tree and
were then started again from synthesis after an edit to the grade's
configuration changed the synthesis stage's stamp; the second pass
repeated the first exactly (placement -76.61 ps, tree -0.63 ps and
2,064 hold buffers), and its figures are the ones given. ``signoff.csv``
now also holds the rows of ``xcc_engine_1250`` from r22's ``--record``
run.

Run r23 started ``make signoff`` of all three levels from a fresh clone
of 173b157 and was stopped during release 1.0's sign-off. Up to there
every stage repeated r20 and r22 exactly, the grade's hand-off was
byte-identical to r22's, and the two flows side by side took no longer
than each alone.

Run r24 was one ``make signoff`` of all three levels from a fresh clone
of 2982667, in 207 minutes. It ended ``SIGNOFF PASS`` at ``xcc_engine``,
``xcc_engine_eco1`` and ``xcc_engine_1250`` with every own script
passing, rewrote ``signoff.csv`` unchanged and rebuilt the views of all
three levels byte-identical to the committed ones. ``signoff run signoff/xcc_engine_1250.toml --release`` on
r24's build folder then ended ``SIGNOFF PASS`` (30 groups, ``rebuilt``,
``frozen``, ``equiv`` and ``record`` among them; ``lock`` not applicable
in the clone) in 21 minutes.

Run r26 was one ``make signoff`` of all four levels from a fresh clone of
2a431b5, in 235 minutes. It ended ``SIGNOFF PASS`` at ``xcc_engine``,
``xcc_engine_eco1``, ``xcc_engine_spare`` and ``xcc_engine_1250`` with
every own script passing, rewrote ``signoff.csv`` unchanged and rebuilt
the views of all four levels byte-identical to the committed ones; the
spare stage run by make repeated r25's route line for line.
``signoff run signoff/xcc_engine_spare.toml --release`` on r26's build
folder then ended ``SIGNOFF PASS`` (31 groups, ``lock``, ``rebuilt``,
``frozen``, ``equiv`` and ``record`` among them) in 24 minutes.

Run r27 ran no flow stage. It measured the interface latencies on the RTL
of releases 1.0 and 1.1 with a monitor beside the top testbench, for the
interface specification and the specification's run control
(``r27_interface_timing.rst``).

Run r28 ran no flow stage. It checked the conflict-stall rules of the
interface specification on the RTL of releases 1.0 and 1.1 where stalls
follow one another, with a bench and a predictor beside it
(``r28_conflict_stalls.rst``).

``make signoff`` of release 1.0 alone from a fresh clone took 199 minutes
in r13 and 265 minutes in r18, on the machines of those runs. In r15, with
no non-default rule on the clock nets, detailed routing took 56 minutes and
14.5 GB (29.4 GB in r13), and the run reached the ECO in 155 minutes on a
machine shared with other runs. r17 reached the ECO in about 2 h 20 min
(detailed routing 50 minutes, 14.5 GB), and its release sign-off run took
46 minutes. r22 took the grade's stages to the ECO database in about 100
minutes on seven threads (synthesis and floorplan 4, placement 12, tree
10, global route 17, detailed route 27, final reports and ECO about 32),
its hand-off in about 5, its ``--record`` sign-off in 30 and its own
scripts in about 11. Both levels of r20 took 201.5 minutes and all three
levels of r24 took 207 minutes, and all four levels of r26 235 minutes,
with the time of every part in their records.
