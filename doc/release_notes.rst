==========================
xcc_engine release notes
==========================

Release 1.0 is the angular cross-correlation engine hardened as one flat
ASAP7 macro at 1.125 GHz with ten SRAM macros, from the ECO database of run
r17. Its stages to the route are those of commit 543275c, its ECO that of
commit 19cf562, and its views are committed under ``views/`` in commit
9cb2822. The chip places eight copies. How to place, power, clock,
constrain, reset and test them is in the integration notes, and the
threshold mix and throughput are in the threshold mix and throughput
report.

Release 1.3
===========

Release 1.3 is release 1.2 with tied spare cells in its free sites, so that
a late fix can be made in metal alone with the base layers of all eight
copies kept. Its sign-off level is ``xcc_engine_spare``, whose locked
limits are the grade's. The plan is in the specification (Spare cells) and
its review in the design review (S-1 to S-11). It comes from run r25 on
run r24's build folder, and its views are committed under
``views/spare/``.

Changes
-------

- 140 clusters in free sites of release 1.2, each with one ``SDFHx1``, two
  inverters, two buffers, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
  ``OAI21x1``, ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``AO22x1`` in RVT,
  an ``INVx1``, ``BUFx2``, ``NAND2x1`` and ``AO22x1`` in LVT, and one
  ``TIELOx1`` that holds every input. The 22 clusters of the ``core_regs``
  grid also hold an ``AO22x1`` and a ``NAND2x1`` in SLVT. That is 2,424
  spares, 2.6% of the standard cells, every kind within 18.6 um of every
  standard cell (``make spare-report`` on the placed database).
- No cell of release 1.2 moves, goes or changes size, and the clock tree,
  chains and constraints are release 1.2's. Every signal net was routed
  again with the spares in place (62,586 nets changed), and fill round
  the clusters is placed again.
- A read data bit of ``core_regs`` with less slack than an SLVT mux stage
  cannot take a new stage in metal alone, and a change to it needs the
  base layers.

Status
------

Routed round release 1.2's wires, the tie nets stopped the router
(DRT-1231 and M2 shorts) in eight tries of run r25, so the stage routes
every signal net again from new guides, which ended with no violation.
``signoff run signoff/xcc_engine_spare.toml --record`` then passed 29
groups, ``frozen`` among them, and failed ``rebuilt`` alone, which ran
before the views were committed, and ``--only rebuilt`` passed. The
``--release`` run then ended ``SIGNOFF PASS`` (31 groups). Every own
script passed on the database. Setup at SS is +3.1 ps (release 1.2:
+4.5 ps), hold at FF +5.0 ps (+5.1 ps), power 106.07 mW and leakage
1.351 mW (1.350 mW).

Run r26, one ``make signoff`` of all four levels from a fresh clone of
commit 2a431b5 with empty build and home folders, ran the committed spare
stage through make. Its route repeated r25's line for line (0 violations,
416,187 um), the views came out byte-identical to ``views/spare/``, and
``runs/signoff.csv`` was rewritten unchanged. It ended ``SIGNOFF PASS`` at
all four levels, every own script passed on all four databases, and the
whole run took 235 minutes on 15 cores. ``signoff run
signoff/xcc_engine_spare.toml --release`` on its build folder then ended
``SIGNOFF PASS`` (31 groups) in 24 minutes
(``runs/r26_fresh_clone.rst``).

Release 1.2
===========

Release 1.2 is a speed grade of release 1.1: interface revision 2 with
``clk`` at 800 ps (1.25 GHz), for a chip that reads its modules at
2.5 Gpixel/s. The function, every cycle count and the register map are
release 1.1's, so a frame takes 8,192 cycles plus conflict stalls
(6.55 us). It drops into the chip floorplan in place of release 1.1. Its
views are committed under ``views/1250/``, and its sign-off level is
``xcc_engine_1250``. It comes from run r22, built from commit d4c71c2
(``make eco-1250``), and its views are those of the same commit. The plan
and its review are in the specification (Speed grade at 1.25 GHz) and the
design review (G-1 to G-8).

Changes
-------

- ``clk`` runs at 800 ps in mode ``func``. Scan shift and ``pclk`` stay
  at 10 ns. Every bound of one core period in the constraints is 800 ps
  (``constraints/1250``).
- The grade is synthesized whole from the revision 2 RTL and placed,
  clocked and routed anew, so its netlist, placement, tree and routing are
  its own. Outline, pins, pin order and port names are release 1.1's
  (sign-off's ``frozen`` group against release 1.1's ECO database), and
  the LEF abstract differs only in its obstruction rectangles.
- The Liberty views, the stand-alone constraints, the power and the
  static drop change at the chip (integration notes, Release 1.2).
- The grade's netlist holds no cell without a load (``make
  own-unloaded``). Release 1.1's replaced cones are not in it.
- No RTL change was needed. Release 1.1 timed at 800 ps missed 1,795
  endpoints, the worst at -87.8 ps (run r21, ``make grade-measure``).
  Synthesis at 800 ps gives release 1.1's netlist exactly, and the tree's
  repair with SLVT, the global-route repair and the ECO closed every class.

Status
------

On run r22's build folder, ``signoff run signoff/xcc_engine_1250.toml
--record`` passed every group but ``rebuilt``, which ran before the
views were committed, and ``--release`` then ended ``SIGNOFF PASS`` (31
groups, ``rebuilt``, ``frozen``, ``equiv`` and ``record`` among them).
Every own script passed on the grade's ECO database: scan shift through
the eight chains, four-state reset on the netlist and the revision 2 RTL,
threshold mix, clock figures at SS and FF, router count, no unloaded
cell, the floorplan and scan check, and the stand-alone constraints
against the grade's own (``runs/r22_grade_1250.rst``). Run r24,
one ``make signoff`` in a fresh clone of commit 2982667 with empty build
and home folders, built and signed off all three levels in 207 minutes:
``SIGNOFF PASS`` at ``xcc_engine`` (28 groups), ``xcc_engine_eco1`` (29)
and ``xcc_engine_1250`` (29), every own script passing on the three
databases, ``runs/signoff.csv`` rewritten unchanged and the hand-off
views of all three levels byte-identical to the committed ones
(``runs/r24_fresh_clone.rst``). ``signoff run signoff/xcc_engine_1250.toml --release`` on
r24's build folder then ended ``SIGNOFF PASS`` (30 groups, ``rebuilt``,
``frozen``, ``equiv`` and ``record`` among them; ``lock`` not applicable
in the clone) in 21 minutes.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification of the grade
     - Release 1.2 (r22)
   * - Core clock at SS, routed
     - 800 ps, setup met
     - WNS +4.5 ps, TNS 0
   * - Setup at TT and FF, and in mode shift
     - no miss
     - +97.9 and +148.7 ps; shift +198.7 ps or more
   * - Hold at SS, TT and FF
     - no miss
     - +20.7, +13.9 and +5.1 ps
   * - Registers on port paths (SS)
     - within 40 ps of the mean
     - ``clk`` 10.6 ps, ``pclk`` 23.1 ps
   * - Clock pin slew at TT
     - 60 ps
     - 45.7 ps
   * - Static drop
     - 3% per rail
     - VDD 2.06%, VSS 1.75% (estimate)
   * - Power at TT, workload
     - none
     - 106.07 mW, 1.35 mW of it leakage (estimate)

Release 1.1
===========

Release 1.1 is release 1.0 with the error interrupt of interface revision
2, made as a functional ECO on release 1.0's ECO database (run r19) from
commit c2f2205 (``eco/``, ``make eco1``), and made again with the same
result in run r20 from a fresh clone of cdfe06b. Its views are committed
under ``views/eco1/`` in commit c2f2205. The sections after this one
describe release 1.0, which stands as it was and is still rebuilt by
``make signoff``.

Changes
-------

- ``IRQ_STATUS`` bit 1 ``ERROR`` is set by every event that sets, or sets
  again, one of the sticky ``STATUS`` bits 13:8, and is cleared by writing
  1 to it. ``IRQ_ENABLE`` bit 1 enables it onto ``irq``. ``ID`` reads
  0x58434302. The interface specification (Interrupt) gives the outcomes
  where an event, a clear and a reset meet, and the order of clears.
- Ports, pins, pin order and outline are release 1.0's, and no cell of
  release 1.0 was moved or removed (sign-off's ``frozen`` group). The LEF
  abstract differs from release 1.0's only in its first line.
- Two scan flops join chains 1 and 2, which now hold 1,353 flops like chain
  0 (10,819 in all), and release 1.1's chain order file gives their places.
- The constraints handed off with release 1.1 stand alone: the clock
  arrivals that the port budgets count from are numbers for each mode and
  corner, written by ``make handoff-sdc`` from the ECO database
  (integration notes, Constraints in release 1.1). ``make
  handoff-sdc-check`` matched every port slack to release 1.0's
  constraints with the sign-off helper within 0.5 ps.

Status
------

On run r19's build folder, ``signoff run signoff/xcc_engine_eco1.toml
--record`` ended ``SIGNOFF PASS`` (30 groups, ``frozen`` and ``equiv``
among them), ``--release`` ended ``SIGNOFF PASS`` (31 groups), and every
own script passed on the ECO database (scan shift through the eight
chains, four-state reset on the netlist and the patched RTL, threshold
mix, clock figures, router count, the floorplan and scan check, and the
stand-alone constraints against release 1.0's). Release 1.0 was rebuilt in
the same run, byte-identical in its views, and ended ``SIGNOFF PASS``
again. Run r20 then ran one ``make signoff`` in a fresh clone of commit
cdfe06b, with empty build and home folders: release 1.0 and release 1.1
both ended ``SIGNOFF PASS`` (28 and 29 groups; the lock group has nothing
to compare in a clone's folder and passes in the working checkout), every
own script passed on both databases, the recorded figures were r19's
exactly, and both levels' views, netlists, chain orders and stand-alone
constraints were byte-identical to r19's. The whole run took 201.5
minutes on eight threads (``runs/r20_fresh_clone.rst``), and ``--release``
on its build folder ended ``SIGNOFF PASS`` (31 groups).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.1
   * - Core clock at SS, routed
     - 889 ps, setup met
     - WNS +1.17 ps, TNS 0
   * - Setup at TT and FF, and in mode shift
     - no miss
     - +135.3 and +205.4 ps; shift +276.0 ps or more
   * - Hold at SS, TT and FF
     - no miss
     - +18.2, +13.3 and +5.4 ps
   * - Clock skew and insertion delay (``clk`` flops, SS)
     - 60 ps and 650 ps
     - 52.2 ps and 564.3 ps (FF 40.9 and 347.9 ps)
   * - Registers on port paths (SS)
     - within 44.5 ps of the mean
     - ``clk`` 17.8 ps, ``pclk`` 12.2 ps
   * - Clock pin slew at TT
     - 60 ps
     - 46.7 ps
   * - Static drop
     - 3% per rail
     - VDD 1.89% (estimate)
   * - Power at TT, workload
     - none
     - 97.46 mW (estimate)
   * - Cells moved and removed by the ECO
     - 0
     - 0 (320 added, 16 resized, 477 nets rerouted)

Every other figure of release 1.0's table below holds for release 1.1 as
well (sign-off record, rows ``xcc_engine_eco1`` of ``runs/signoff.csv``).

ECO
---

``make eco1`` resynthesizes the patched RTL with release 1.0's settings
and takes the fan-in cones of the five registers that revision 2 adds or
changes into release 1.0's ECO database. It adds 320 cells (302 gates of
the cones, two scan flops and 16 load buffers) in free sites beside
``core_regs``, each new flop on the ungated clock leaf of its chain
successor, and routes the new and changed nets incrementally with no
router violation. The route left -21.4 ps of setup on read paths of
``core_regs`` beside the new cells, and 16 cells of those paths were
swapped from RVT to their LVT twins, which have the same footprint. The
run record is ``runs/r19_eco1.rst``.

.. image:: ../runs/r19_eco1_routed.jpg

The picture (``make picture-eco1``) is r19's routed ECO database round the
new cells, which are selected (yellow outlines). They form two groups in
the south bank channels either side of a bank buffer, where ``core_regs``
lies.

Known weaknesses of release 1.1
-------------------------------

- The setup margin at SS is +1.17 ps, against +3.65 ps in release 1.0,
  after the 16 swaps. The ECO's route moved release wires, which
  placement estimates did not show.
- The ECO takes in the resynthesized cones whole (302 gates, mostly a
  second read mux for two bits of the read data), and the replaced cones
  stay in place with no load.
- The exact-cycle cases of revision 2 are tested by the unit bench of the
  register file only, which sign-off's mutants and coverage do not use.
- In mode shift the stand-alone constraints rest on the ungated registers,
  since OpenSTA passes no edge through a clock gate whose test enable is
  held at 1, and 160 of 408 port checks are untimed under both sets.
- ``ERROR`` is set again by every event, so a run of repeated events (a
  saturated bin updated in every cycle) keeps it set while it lasts. The
  interface specification (Firmware use) gives the workaround.

Release 1.0
===========

Release 1.0 is r17's ECO database, handed off through the views committed
in 9cb2822 and the documents of 31c315b.

.. image:: ../runs/r17_routed.png

The picture (``make picture``) is r17's ECO database, one colour per unit:
the two remap lanes (greens) in the input zone at the west end, the eight
bank buffers in four columns with their logic in the channels, the FFT
(purple) and the separation (cyan) around the spectrum buffer, the
running-sum macro upright at the start of the accumulate zone, and the
divider and the accumulator east of it, beside the result and APB pins.

Status
------

``make signoff`` of run r17, from a fresh clone with an empty build folder,
ended ``SIGNOFF PASS`` (27 groups), and every own script passed (scan
shift, four-state reset, threshold mix, clock figures, router count after
the ECO route). ``signoff run signoff/xcc_engine.toml --release`` on the
same build folder, from a checkout of commit 1a29546, ended ``SIGNOFF
PASS``: 30 groups passed, the lock and the rebuilt views among them, and
four were not applicable (frozen, antenna, levels, faults).

Of the rows in ``signoff/pending``, one concerns release 1.0, and it is
no target: the cell count of 82,385 at synthesis is well above the statement
of work's estimate of about 50,000, within the locked ceiling of 100,000.

Contents
========

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Made by
   * - Layout
     - ``build/handoff/xcc_engine.gds``
     - ``make handoff``
   * - LEF abstract
     - ``build/handoff/xcc_engine.lef``, committed as ``views/xcc_engine.lef``
     - ``make handoff``, ``make views``
   * - Liberty at SS, TT and FF
     - ``build/handoff/xcc_engine_{slow,typ,fast}.lib``, committed under
       ``views/``
     - ``make handoff``, ``make views``
   * - Netlist
     - ``build/handoff/xcc_engine.v``
     - ``make handoff``
   * - Parasitics
     - ``build/handoff/xcc_engine.spef``
     - ``make handoff``
   * - Constraints
     - ``build/handoff/constraints/``, from ``constraints/``
     - ``make handoff``
   * - Scan chain order
     - ``build/handoff/xcc_engine_scan_chains.txt``
     - ``make handoff``
   * - Threshold mix and throughput report
     - ``doc/vt_throughput.rst``
     - ``make vt-report``
   * - Integration notes
     - ``doc/integration.rst``
     - ``make check-lef``, ``make view-timing``, ``make margin-wires``

GDS, netlist and SPEF are not kept in the repository. They are rebuilt
from a checkout by ``make signoff``, or ``make handoff`` once the flow has
run. Sign-off holds the committed views equal to the ones that ``make
handoff`` rebuilds (its ``rebuilt`` check, which passed 4 of 4 in the
release run), and ``make check-lef`` reads the LEF as the chip does.

Targets and results
===================

Sign-off figures are from the release run on r17's build folder, and the
own figures from r17's ``make signoff`` unless named otherwise.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Source
   * - Core clock at SS, routed
     - 889 ps, setup met
     - WNS +3.65 ps, TNS 0
     - sign-off
   * - Setup at TT and FF, and in mode shift
     - no miss
     - +135.3 and +204.9 ps; shift +272.4 ps or more
     - sign-off
   * - Hold at SS, TT and FF
     - no miss
     - +17.4, +12.8 and +5.7 ps
     - sign-off
   * - Clock skew and insertion delay (``clk`` flops, SS)
     - 60 ps and 650 ps
     - 49.6 ps and 564.5 ps (FF 41.1 and 349.8 ps)
     - ``scripts/clock_figures.tcl``
   * - Registers on port paths (SS)
     - within 44.5 ps of the mean
     - ``clk`` 16.9 ps, ``pclk`` 12.0 ps
     - sign-off
   * - Clock pin slew at TT
     - 60 ps
     - 46.7 ps
     - sign-off
   * - Slew and capacitance
     - Liberty limits
     - none over
     - sign-off
   * - Static drop
     - 3% per rail
     - VDD 1.89% (13.2 mV), VSS 1.60% (11.2 mV)
     - sign-off (estimate)
   * - Power at TT, workload
     - none
     - 97.45 mW
     - sign-off (estimate)
   * - Threshold mix, routed
     - SLVT at most 35%, RVT at least 30% of cells
     - SLVT 0.1%, RVT 80.7% of 88,637
     - ``make vt-report``
   * - Frame intake, sustained workload
     - at most 8,600 cycles
     - 8,251 on the RTL and on the final netlist
     - testbench
   * - Transform stalls
     - 0
     - 0 on the RTL and on the final netlist
     - testbench
   * - Transform of a frame
     - before the next frame ends
     - 4,596 cycles on the RTL and on the final netlist
     - testbench
   * - Bin update
     - at most 5 cycles, no stall back to back
     - 3 edges
     - unit testbench ``bin_bank_tb``
   * - Outline
     - four to one, at most 31,214 um2
     - 346.734 x 86.670 um, 4.0006 to 1, 30,051 um2
     - sign-off
   * - Utilization
     - 54% at the start
     - 53.2% routed, cells and taps over the core less the macros
     - ``scripts/clock_figures.tcl``
   * - DRC, LVS
     - clean
     - clean
     - sign-off
   * - Cells
     - about 50,000 (estimate)
     - 82,385 at synthesis; 88,637 standard cells routed, 76,288 of them
       without buffers and ties
     - sign-off, ``make vt-report``

Estimates
=========

- The ten SRAM macros have one Liberty view, at TT, used at every corner
  with 10% derates. Every timing figure through a macro, in sign-off and in
  the three Liberty views, is an estimate.
- Power and static drop take the macros' power from their typical views
  plus 1.2 mW for each two-port macro and 3 mW for the 256 x 256, as the
  targets state.
- Power counts activity without cell delays, so glitches are left out.
- The kit ships no layout for the macros, so their three cells in the GDS
  are empty.
- The static drop holds every M9 pin at the ideal supply and rests on the
  workload's activity. With OpenSTA's default activity at SS the standard
  cells draw 229 mW instead of 24.8 mW, and the drop on VDD is 11.5%
  (``make ir-sources``; 16.9% in the flow's final report, at 304 mW).

Known weaknesses
================

- The clock leaf balance is a fix in the ECO, after the route. It delays
  the 54 ``clk`` leaves that arrived more than 50 ps before the latest flop
  by one LVT buffer each, from the measured arrivals of this one database,
  so another route may need a different set.
- The views are written in func mode. Shift-mode timing of the scan ports
  at the chip rests on the block's budgets of 4.5 ns, not on the views.
- The views carry no derates. On the two port paths that ``make
  view-timing`` compares, the slow view was 31.5 and 13.8 ps more
  optimistic than the block's own timing with its 5% derates.
- The constraints take the mean clock arrival from the sign-off tool's
  helper, which the chip's timing sessions must load as well.
- The router runs 19 nets in the south die margin and two in the north
  one, the nearest wire edge 0.216 um from the die edge, so the LEF
  obstructions cover the whole height less 0.211 um south and 0.427 um
  north.
- Copies stacked at exactly the die height put their pins off the chip's M4
  track grid, since 86.670 um is not a whole number of 0.048 um tracks.
- The cell count is well above the estimate of about 50,000, within the
  locked ceiling of 100,000. Only ``ANGLES = 64`` is built, fixed without a
  trial synthesis at 32 or 128 (specification, Size).
- Two mutants survive the top-level testbench within sign-off's bars, and
  both are equivalent. Inverting one address bit of the bank clear after
  reset (``bin_bank``, ``init_addr[5]``) only reorders the 128 clear
  writes, each still writes zero once, and nothing else writes the buffer
  during the clear. Losing the reset of ``spec_sep``'s ``feed_first``
  differs only in the cycle after the first reset edge, and the pulse it
  leaves writes one entry of ``xform_ctrl``'s tag store, which the first
  block writes again before any read.
- A third mutant, a reset value of 1 for the valid flag of ``corr_div``'s
  seventh stage (``g_stage[7].valid_q``), survived once the timing changes
  of commit 9108557 moved the cycle at which a stale quotient sits there.
  It is now caught by ``+test=divider_reset``, which resets the core in
  each of 24 cycles while ring 1's second-pass words of ``far_center``
  reach the divider. With that reset value, 4 of the 24 resets let a
  clamped quotient out, and ``STATUS`` reads ``QUOT_CLAMP`` after the bank
  clear. The window is a fixed cycle count after the last beat, so a
  change to the transform schedule can move it away again.
