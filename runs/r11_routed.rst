===========================================
r11: spread leaves, ECO route, sign-off run
===========================================

Run r11 took the placed database of r09 (same inputs as commit e973a8f,
eight threads) through a new clock tree stage, routing, the ECO stage and a
whole ``signoff run`` in func and shift at SS, TT and FF. Its scripts are
those of commit f9aeb9d, with the ECO of commit 67ba950. Run r10 was r09
continued into detailed routing with the old tree. It was stopped after 15
minutes of routing, once the r11 tree was better, since two routes do not
fit in memory.

Clock tree
==========

On r08 the ``clocks`` check read 179 ps of slew at TT (limit 60 ps) on 188
register clock pins, all below the gates ``u_div/u_block_gate`` and
``u_xform/u_gate``. The tree builder clusters sinks only on the larger
trees. Below a gate with 73 or 195 registers it builds an H-tree alone, and
its lowest branches drove registers far from the branch point:

.. code-block:: text

   clknet_3_0_0_u_div\/block_clk   BUFx12  fan   8  hpwl 201.6 um
   clknet_3_4_0_u_div\/block_clk   BUFx12  fan   9  hpwl 165.5 um
   clknet_4_3_0_u_xform\/gated_clk BUFx12  fan   7  hpwl 131.7 um

``flow/post_cts.tcl`` now groups the registers of every clock net whose
span with its driver exceeds 30 um (groups within 20 um, at most 16
registers) and puts a tree buffer at the centre of each group that lies
more than 20 um from the driver. In r11 that was 34 nets and 44 buffers.

The branch balance also overshot. Its first pass assumed 20 ps a buffer
where a buffer gives 29 ps, and later passes could only add buffers, so
groups ended between 557 and 681 ps in r08 (macro ``u_sep/u_spectrum`` 126 ps
late). The first pass now uses 29 ps, and later passes also remove buffers:

.. code-block:: text

   Delay per buffer: 28.9 ps
   Balance target 613.0 ps, groups from 598.9 to 631.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r11
   * - Clock pin slew at TT (``signoff``)
     - 179 ps, 188 pins over 60 ps
     - 34.6 ps, 0 pins over
   * - Group means after the balance (SS, placement wires)
     - 557 to 681 ps
     - 599 to 631 ps
   * - clk flop arrivals, routed (SS, ``scripts/clock_figures.tcl``)
     - 98.6 ps skew, 682.0 ps latest
     - 99.7 ps skew (567.7 to 667.3 ps), mean 609.5 ps

The balance moved the group means together, but the routed spread of the
flop arrivals did not fall. Own clock figures therefore still miss their
targets of 60 ps and 650 ps. They were not analysed further in this run.

Route
=====

Global route used 18.47% of the resources with no overflow (WNS -3.9 ps,
TNS -16.8 ps). Detailed routing took 47 minutes and 28.5 GB on eight
threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 24313.
   [INFO DRT-0199]   Number of violations = 3243.
   [INFO DRT-0199]   Number of violations = 2225.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 414492 um.

The flow's final report on the routed base read setup WNS -5.7 ps (one
endpoint), 24 hold endpoints at the fast corner (worst -25.6 ps,
``u_xform/map_held[50]`` to ``u_div/block_map[50]``, whose clock now comes
through a spread-leaf buffer at the end of a 157 ps input slew), and the 131
slew misses on constant nets already known from r08.

ECO
===

The ECO of r08 had legalized every cell, so 1,532 nets changed and its
route stayed at 347 violations. Two changes made the ECO route converge:

- Every unchanged cell is locked while the new and resized cells are
  legalized, and hold is repaired with 3 ps of margin on the extracted
  wires instead of 10 ps. On r11: 38 hold buffers, one Vt swap, six
  constant-net drivers sized up, eight scan output buffers and six delay
  buffers on ``scan_out[2]``, and 111 nets routed again.
- The tree's non-default rules (double spacing on 98 root nets) are taken
  off before routing. With them, the router checked the finished clock
  wires at the clock gates' M1 pins beside the rails against double
  spacing. The first ECO attempt on r11 still had them and read 444
  violations after the first pass and 386 in the second, when it was
  stopped. Without them:

.. code-block:: text

   ECO: 111 nets changed by the edits and the repair
   ECO: non-default rule taken off 98 nets
   [INFO DRT-0199]   Number of violations = 114.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage took about 20 minutes. The flow's final report on the ECO
database read setup WNS +5.9 ps with no setup endpoint below zero, no slew,
capacitance or fanout miss, and one hold endpoint at -0.45 ps at the fast
corner (write data of the spectrum buffer, which carries a 10% derate for
its typical-only view). The ECO script's own closing line ("hold -73.6 ps")
uses global-route estimates of the new wires and is not a result.

Sign-off
========

``signoff run signoff/xcc_engine.toml --record -j 4`` on the ECO database,
55 minutes (beside another route):

.. code-block:: text

   SIGNOFF FAIL xcc_engine (not signed off): 23 passed; failed: ir, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

Each of the four failed only on pending rows with nothing left under them
("nothing fails under the pending row ...: remove the row"). Every timing,
slew, clock and drop item passed. With those rows removed (commit 6a2917e),
the same command on the same databases, 36 minutes on six cores, ended:

.. code-block:: text

   SIGNOFF PASS xcc_engine: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

Its recorded figures equal those of the first run, and the figures below
come from it. The lock check was not applicable because the run's folder
has no locked limits beside it.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Output hold (ps)
   * - func SS
     - +5.9
     - +8.1
     - +111.9
   * - func TT
     - +155.6
     - +5.2
     - +69.4
   * - func FF
     - +220.1
     - +1.2
     - +46.3
   * - shift SS
     - +198.1
     - +8.1
     - +64.2 (``scan_out[2]``)
   * - shift TT
     - +398.7
     - +5.2
     - +42.8 (``scan_out[2]``)
   * - shift FF
     - +509.5
     - +1.2
     - +30.0 (``scan_out[2]``)

No endpoint has negative slack, so TNS is zero in every mode and corner.
Worst paths by class:

- Core setup (SS): ``u_accum/u_sums.u_ram`` read data to
  ``u_accum/write_data[129]``, +5.9 ps, an estimate since the macro's view
  is typical only.
- Hold: ``s_axis_tdata[31]`` to ``u_pix_rx/in_data[31]`` at FF, +1.2 ps;
  between registers ``u_xform/div_ring[3]`` to ``u_accum/corr_pend_addr[7]``,
  +5.2 ps at TT.
- Output hold in shift: ``u_apb.pslverr`` to ``scan_out[2]``, +30.0 ps at FF
  (-87.3 ps at SS on r08).
- Ports: ``m_axis_tvalid`` output setup +188 ps at SS; clk port registers
  within 13.5 ps of the mean (limit 44.5 ps).

Other figures: clock pin slew 34.6 ps at TT, worst data slew 279 ps
(limit 320 ps), IR drop VDD 1.90% and VSS 1.61% at the spectrum buffer
(limit 3%), power 97.7 mW at TT on the workload, DRC 0 of 258 rules, LVS
clean (no shorts, 0 of 89,821 nets open), wire 414,545 um.

Own scripts on the ECO database (``make own-checks``): scan shift PASS
(8 chains of 1352 to 1353 flops), four-state reset PASS on the netlist and
the RTL, Vt mix PASS (RVT 82.9%, LVT 17.0%, SLVT 0.1% of 89,731 cells),
clock figures FAIL (skew 99.7 ps, insertion 667.3 ps), utilization 53.6%.

Clock spread after the ECO
==========================

A short look at the clk arrivals at SS on the ECO database (latest arrival
at each register clock pin, grouped by the clock gate above it) shows where
the 99.7 ps come from:

.. code-block:: text

   GROUP ungated                    n  1315 min 567.7 mean 614.8 max 637.5 spread 69.8
   GROUP u_xform/u_gate.u_icg       n   195 min 569.6 mean 604.7 max 650.0 spread 80.3
   GROUP u_div/u_block_gate.u_icg   n    72 min 584.4 mean 615.5 max 667.3 spread 83.0
   GROUP u_fft/u_gate.u_icg         n  3599 min 594.2 mean 610.1 max 620.3 spread 26.1
   LATE  667.3 u_div/block_map[13]/CLK  behind clkbuf_split_9

The large trees hold within 26 ps. The spread is inside the small groups,
where only some leaves got a spread-leaf buffer, and the balance moves each
group by its mean. Balancing each leaf of those groups is the next change.
It has not been tried.

Reproduction (r12)
==================

``make signoff`` in a fresh clone of commit 7519a41 (later pulled to
67ba950 and 943de46, which changed no stage input), with an empty home folder and
eight threads, built a tree database with the same hash as r11's
(``ff0956c5``). Its global-route database differed in content
(``abc41fff`` against ``c28cf3ac``), but detailed routing gave the same
violation count at all seven iterations and the ECO made the same edits
(same buffer names, 111 nets). A termination signal ended it during the ECO
route, so it produced no sign-off run.
