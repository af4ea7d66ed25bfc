============================================================
r13 and r14: make signoff from a fresh clone, leaf feed fixed
============================================================

r13: make signoff from a fresh clone
====================================

Run r13 was ``make signoff`` in a fresh clone of commit 091a4b1 with an
empty build folder and an empty home folder, on eight threads, on a newly
set-up machine. Before its tree stage started, the clone was pulled to
commit 9c5c713, which changed only the tree stage's script, for the reason
below. It ran every stage from synthesis to the hand-off views and the
whole ``signoff run --record``, then the own scripts, in 199 minutes.

The tree stage called ``::clock_arrival::latencies``, which the OpenROAD on
this machine does not have (no such namespace, and no file of the flow
defines it). ``flow/post_cts.tcl`` now reads the clock arrivals itself
(``clock_latencies``): the latest arrival at every flop and macro clock pin
over the loaded corners, which is the slow corner's.

Synthesis gave 82,385 cells by sign-off's count (82,395 in the synthesis
report), as in r07 and r11. Stage times and peaks (``Elapsed time`` lines
of the flow's logs):

.. code-block:: text

   1_2_yosys         2:19   0.5 GB
   3_3_place_gp      8:07   2.0 GB
   4_1_cts           7:54   2.3 GB
   5_1_grt          16:27   3.3 GB   no overflow, 18.50% usage
   5_2_route      1:02:25  29.4 GB   24975 violations first, 0 last
   6_report          6:29   3.7 GB

Its ECO stage made the same kinds of edits as r11's (six constant drivers,
eight ``scan_out`` buffers and six delay buffers on ``scan_out[2]``, 74 nets
changed, the non-default rule taken off 98 clock nets, one net rerouted
after DRT-1231) and routed to 0 violations. The flow's final report on the
ECO database read a worst setup slack of -0.11 ps.

Sign-off ended:

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 345 s
         fail setup/func/SS: -0.000105 ns (at least 0), u_accum/u_sums.u_ram/rd_out[235] to u_accum/write_data[243]$_DFF_P_/D; 1 of 22559 endpoints miss, by 0.000105 ns in all
         fail hold/func/FF: -0.00055 ns (at least 0), s_axis_tdata[31] to u_pix_rx/in_data[31]$_DFF_P_/D; 1 of 22544 endpoints miss, by 0.00055 ns in all
         fail hold/shift/FF: -0.00055 ns (at least 0), s_axis_tdata[31] to u_pix_rx/in_data[31]$_DFF_P_/D; 1 of 22533 endpoints miss, by 0.00055 ns in all
   SIGNOFF FAIL xcc_engine (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's folder, since
the locked copy it compares with lies beside the project. Every other check
passed. The own scripts: scan shift, reset unknowns (netlist and RTL) and
the Vt mix (SLVT 0.2%, RVT 83.0%) passed; the clock figures failed with
88.1 ps of skew and 656.8 ps of latest insertion (mean 612.0 ps).

Diagnosis and fix. The ECO repaired setup with no margin and hold with
3 ps, on the extraction of the routed database, and its own route moved
both paths by a fraction of a picosecond. The same input hold path passed
by only 1.2 ps in r11. ``flow/eco.tcl`` now repairs with 3 ps of setup and
6 ps of hold margin (commit f7c2150).

Clock spread of r13
-------------------

Latest arrival at SS at every clk flop of the r13 ECO database, grouped by
the clock gate above it (``scripts/clock_figures.tcl`` of commit 6b149d7
on the r13 databases), the widest groups:

.. code-block:: text

   GROUP u_fft/u_gate.u_icg          n  3599 min 593.1 mean 609.5 max 621.0 spread 27.8
   GROUP u_div/u_block_gate.u_icg    n    72 min 587.7 mean 612.3 max 648.8 spread 61.1 latest behind clkbuf_split_9
   GROUP u_xform/u_gate.u_icg        n   195 min 568.7 mean 606.7 max 655.7 spread 87.0 latest behind clkbuf_split_43
   GROUP ungated                     n  1315 min 569.1 mean 622.6 max 656.8 spread 87.7

At the tree stage the latest groups were two leaf groups behind such
buffers (646.8 and 651.2 ps), which set the balance target to 651.2 ps
against 612 ps for the rest, so every other group was delayed towards them.

r14: leaf groups fed at the depth of their neighbours
=====================================================

Run r14 took r13's placed database (same stage inputs, kept by their
hashes) through ``make signoff`` on eight threads with the tree stage of
commit 6b149d7 and the ECO margins of commit f7c2150. Its detailed route
was held for 17 minutes while r13's ECO route ran, since two routes do not
fit in memory.

Tree trials
-----------

Four versions of the spread-leaf step were tried on the r13 placement, each
as the tree stage alone on four threads, and judged by
``scripts/clock_figures.tcl`` on the tree database (SS, placement
parasitics, so the figures carry no verdict):

.. list-table::
   :header-rows: 1

   * - Leaf group buffer
     - Balance target
     - clk insertion min / mean / max
     - flop skew
   * - below the leaf driver (r13)
     - 651.2 ps
     - 618.7 / 658.1 / 715.1 ps
     - 96.3 ps
   * - sibling of the leaf driver
     - 612.1 ps
     - 585.6 / 610.2 / 680.8 ps
     - 95.2 ps
   * - sibling with a repeater every 60 um
     - 660.6 ps
     - 589.9 / 659.6 / 732.5 ps
     - 142.6 ps
   * - sibling, or for a group more than 80 um from the sibling's feed, the
       first buffer below the gate with a repeater every 60 um, balanced on
       its own (r14)
     - 612.1 ps
     - 581.1 / 610.2 / 645.0 ps
     - 63.8 ps

With siblings alone, the latest group was a sibling 150 um from its feed,
with 164 ps of slew at its input and 78 ps of delay through it. Repeaters
ahead of every far sibling added stages and made the latest groups later.
A first version of the r14 scheme fed the far groups from the gate's own
output, and the weak gate slowed its whole branch (target 804 ps). The
leaf balance inside each gated branch was also tried on top of the
repeaters: its second pass kept chasing the branch's latest leaf (610
buffers) and the target rose to 682.9 ps. It was dropped.

Tree and route
--------------

.. code-block:: text

   Spread leaves: 34 nets split, 44 buffers, 25 of them siblings of their driver, 19 fed from their gate through 23 repeaters
   Delay per buffer: 32.9 ps
   Balance target 612.1 ps, groups from 596.4 to 640.9 ps

Global route: 18.40% usage, no overflow, WNS +0.06 ps after its repair.
Detailed route: 24454, 3319, 2173, 61, 5, 5 and 0 violations, 413,148 um
of wire. The flow's final report on the routed database: WNS -2.81 ps,
TNS -4.72 ps.

Own clock figures on the routed database before the ECO (the ECO keeps
every clock net as routed), SS, extracted:

.. code-block:: text

   clk   slow: 10728 flop and 19 macro clock pins, insertion delay min 545.5 mean 568.6 max 611.4 ps, flop skew 65.9 ps
   GROUP u_fft/u_gate.u_icg          n  3599 min 548.2 mean 563.8 max 573.8 spread 25.6
   GROUP u_div/u_block_gate.u_icg    n    72 min 559.3 mean 597.5 max 608.2 spread 48.9
   GROUP ungated                     n  1315 min 545.5 mean 576.6 max 598.1 spread 52.6
   GROUP u_xform/u_gate.u_icg        n   195 min 549.5 mean 583.4 max 611.4 spread 61.9
   FAIL: clk skew 65.9 ps over 60 ps

Against r13 on the same placement, the latest insertion fell from 656.8 to
611.4 ps (limit 650 ps) and the skew from 88.1 to 65.9 ps (limit 60 ps).
The rest of the skew lies inside ``u_xform/u_gate``, the ungated tree and
``u_div/u_block_gate``, whose latest registers sit behind delay chains of
the balance: the chains move a group by its mean, and the spread inside a
group stays.

ECO route
---------

With 3 ps of setup and 6 ps of hold margin, the ECO's repair put in 73
hold buffers (14 in r13) and changed 186 nets (74 in r13). Its detailed
route stopped twice on DRT-1231 (pins of ``u_lane_1/u_ring/low_y_q[19]``
and ``u_fft/line_16[451]``), whose nets were then routed again, and the
third attempt ran all 64 iterations without moving its violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 626.
   ...
   [INFO DRT-0199]   Number of violations = 237.
   Viol/Layer          M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      5      0      4      0
   EOL                  5      0      5      0      0      0      0
   Metal Spacing        7      0     10      0      0      0      0
   Short               41      2     61      0      3      0      7
   eolKeepOut          48      0     36      0      0      0      3

The violations lie on signal nets (``u_regs/net12220`` in 25 of them,
``u_fft/u_stage_32/_1144_`` in 21, ``u_tx/_0138_`` in 20). Their cause has
not been found: the router's later iterations took 0 s each and did not
rip them up. The ECO script lets a route that ends with violations go on to
fill and the hand-off, so sign-off sees them.

Sign-off of r14
---------------

The whole ``signoff run --record`` on r14's ECO database (the ``make
signoff`` of r14, 190 minutes in all with the 17 minutes of holding) ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 262 s
   FAIL  electrical   11 of 13 items passed, 252 s
         fail slew/func/SS: 1 pins over; worst output844/Y 0.3707 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst output844/Y 0.3707 ns (at most 0.32)
   PASS  routing      6 of 6 items passed, 915 s
   PASS  drc          3 of 3 items passed, 944 s
   PASS  lvs          7 of 7 items passed, 388 s
   SIGNOFF FAIL xcc_engine (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv`` and the run's report): setup +4.6 ps at SS,
+139.2 ps at TT and +197.3 ps at FF in func, +240.1 ps or better in
shift; hold +6.4, +7.8 and +6.0 ps; clock pin slew 32.9 ps; IR drop
1.89%; 96.4 mW at TT; 413,208 um of wire; sign-off's router violation
count 0, DRC 0. The ECO's margins closed both slack misses of r13.

``output844`` is the APB output buffer of ``prdata[19]``. It stands at
x = 177 um in r13 and r14 alike, about 170 um from its pin on the east
edge, so the pin's slew follows how that one wire is routed: it passed in
r13 and r11 and was 371 ps in r14. The ECO stage repairs no slew; that,
or a port buffer placed by its pin, is the next change.

Own scripts on the ECO database: scan shift PASS (8 chains of 1352 to
1353 flops), reset unknowns PASS on the netlist and the RTL, Vt mix PASS
(SLVT 0.2%, RVT 82.8%), clock figures FAIL on skew alone (65.9 ps, limit
60 ps; insertion 611.4 ps, limit 650 ps), utilization 53.4%.

Picture of the ECO database: ``r14_routed.png``.
