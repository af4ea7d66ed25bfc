=====================================================
Run r20: one make signoff of both levels from a clone
=====================================================

r20 was one ``make signoff`` in a fresh clone of commit cdfe06b, with an
empty build folder, an empty home folder and a bare environment (``PATH``,
``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT``, ``LANG``), on r19's machine with
eight threads for the flow and every core for the sign-off runs. It ran
release 1.0's stages, ECO, hand-off, ``signoff run signoff/xcc_engine.toml
--record`` and the own scripts, then release 1.1's patched copy, ECO,
hand-off, ``signoff run signoff/xcc_engine_eco1.toml --record`` and
``make own-checks-eco1``. It ended with exit status 0 after 12,092 s
(201.5 minutes)::

    SIGNOFF PASS xcc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    make signoff rc=0 after 12092 s

The ``lock`` group had no locked limits to compare in the clone's folder
and was not applicable there; in the working checkout it passes, which
gave r19's 29 and 30 groups. ``runs/signoff.csv`` in the clone was
unchanged by both ``--record`` runs, so both levels repeated r19's
recorded figures exactly.

Time by part
============

Times are from the databases' and logs' dates.

.. list-table::
   :header-rows: 1

   * - Part
     - Ended at (min)
     - Took (min)
   * - synthesis
     - 2.1
     - 2.1
   * - floorplan and placement (with scan)
     - 16.0
     - 13.9
   * - clock tree
     - 23.4
     - 7.4
   * - global route
     - 34.6
     - 11.2
   * - detailed route
     - 58.9
     - 24.3
   * - fill, final report, ECO stage, its report and GDS
     - 87.4
     - 28.5
   * - release 1.0 hand-off (GDS, LEF, three Liberty views, netlist, SPEF)
     - 90.0
     - 2.6
   * - ``signoff run signoff/xcc_engine.toml --record``
     - 118.9
     - 28.9
   * - own scripts on release 1.0
     - 128.6
     - 9.7
   * - patched copy, its synthesis and cones
     - 131.3
     - 2.7
   * - ``make eco1`` (ECO, setup swaps, report, GDS)
     - 155.7
     - 24.4
   * - release 1.1 hand-off and stand-alone constraints
     - 160.5
     - 4.8
   * - ``signoff run signoff/xcc_engine_eco1.toml --record``
     - 190.5
     - 30.0
   * - ``make own-checks-eco1``
     - 201.5
     - 11.0

Detailed routing went 24010, 3081, 2203, 77, 1, 1 and 0 violations,
411,342 um of wire: the counts and length of r16 (runs/README.rst).

Release 1.0
===========

Release 1.0's LEF and Liberty views, netlist and scan chain order were
byte-identical to r19's, and sign-off's ``rebuilt``
group held the views equal to those under ``views/``::

    ECO before: worst setup slack 2.6 ps, worst hold slack -8.7 ps
    ECO: 131 slew and capacitance violations before repair
    ECO: 0 slew and capacitance violations after repair
    ECO: router violations after the route: 0
    PASS  rebuilt      4 of 4 items passed, 0 s
    SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
    VT MIX PASS: SLVT 0.1% (at most 35%), RVT 80.7% (at least 30%)
    CLOCK FIGURES PASS: slow corner
    CLOCK FIGURES PASS: fast corner

Release 1.1
===========

``make eco1`` printed r19's lines (``runs/r19_eco1.rst``)::

    ECO1 before: worst setup slack 3.6 ps, worst hold slack 5.7 ps
    ECO1: 302 cells in the cones of 5 registers
    ECO1: flops per chain 1353 1353 1353 1352 1352 1352 1352 1352
    ECO1: 320 new cells placed, largest move from the initial place 9.0 um
    ECO1: 410 nets to route
    ECO1: router violations after the route: 0
    ECO1 after the route, extracted: worst setup slack -21.4 ps, worst hold slack 5.4 ps
    ECO1 after swap round 1 (16 cells): worst setup slack 1.2 ps, worst hold slack 5.4 ps

Its LEF and Liberty views, netlist, scan chain order and the six
stand-alone constraint files were byte-identical to r19's. The SPEF
differed in its date line only, and the GDS of either level only in the
records that hold time stamps (the library header and the 207 structure
headers; every other record of the 12.7 million was equal). Sign-off and
the own scripts::

    PASS  frozen       5 of 5 items passed, 290 s
    PASS  equiv        6 of 6 items passed, 332 s
    PASS  gatesim      24 of 24 items passed, 1804 s
        note: cells_added = 320, with no bound
        note: nets_rerouted = 477, with no bound
    SIGNOFF PASS xcc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
    VT MIX PASS: SLVT 0.1% (at most 35%), RVT 80.6% (at least 30%)
    CLOCK FIGURES PASS: slow corner
    CLOCK FIGURES PASS: fast corner
    PASS: floorplan and scan targets
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_func_ss.sdc, 390 port slacks within 0.5 ps of constraints/func.sdc, block setup 1.17 ps, hold 18.17 ps
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_func_ff.sdc, 390 port slacks within 0.5 ps of constraints/func.sdc, block setup 205.37 ps, hold 5.40 ps

The four other constraint files (func TT and shift at each corner) passed
the same check.

Release run
===========

``signoff run signoff/xcc_engine_eco1.toml --release`` on r20's build
folder, from the working checkout (cdfe06b; only documents and the
pending list changed since), took 28 minutes on every core::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 292 s
    PASS  gatesim      24 of 24 items passed, 1700 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS xcc_engine_eco1: 31 passed; not applicable: antenna, levels, faults
