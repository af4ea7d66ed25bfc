==========================================================
Run r26: one make signoff of all four levels from a clone
==========================================================

r26 was one ``make signoff`` in a fresh clone of commit 2a431b5, with an
empty build folder, an empty home folder and a bare environment (``PATH``,
``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT``, ``PDK``, ``LANG``), on a
machine of the same kind (15 cores, 47 GiB) with nothing else of the
project's running. As the target is written, it made release 1.1's
patched copy, then ran release 1.0's stages and release 1.1's ECO on
eight threads beside the grade's stages, the spare stage and the spare
level's sign-off (``make -k -j2 signoff-releases signoff-grade-side``),
and then the grade's sign-off. It started at 07:00:37 and ended after
235 min 16 s (``time`` gave real 235m15.7s, user 1834m20s), with no
failed make recipe in its log::

    SIGNOFF PASS xcc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_spare: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_1250: 29 passed; not applicable: lock, antenna, levels, faults, record

The ``lock`` group had no locked limits to compare in the clone's folder
and was not applicable there; ``signoff lock`` in the working checkout
gives LOCK PASS (72 locked files, none missing or changed), and the
release run below compared them. The ``record`` group writes and does not
compare: ``runs/signoff.csv`` in the clone was rewritten by the four
``--record`` runs and is byte-identical to the committed file, so each
level repeated its recorded figures (r20 for releases 1.0 and 1.1, r22
for the grade, r25 for release 1.3) exactly.

The hand-off views are byte-identical to the committed ones: the LEF and
the Liberty views at SS, TT and FF of release 1.0 (``views/``), release
1.1 (``views/eco1/``), the grade (``views/1250/``) and release 1.3
(``views/spare/``). Release 1.3's views were committed from run r25,
whose database came from the same script run outside make with its tie
nets renamed afterwards; the stage run by make, which names the tie nets
itself, gave the same views.

Spare stage
===========

``make spare`` ran on eight threads beside release 1.1's ECO and gave
the lines of r25's ninth try::

    SPARE before: worst setup slack 4.5 ps, worst hold slack 5.1 ps
    SPARE: 140 clusters
    SPARE: wires of 90516 signal nets removed
    SPARE: router violations after the route: 0
    SPARE after the route, extracted: worst setup slack 3.1 ps, worst hold slack 5.0 ps

The detailed route went 24339, 2752, 1472, 51, 5, 5 and 0 violations to
416,187 um (r25's), in 20 min 17 s (r25, alone on the machine: 15 min
56 s), with no DRT-1231. ``frozen`` in the level's ``--record`` run
passed 7 of 7 items against release 1.2's ECO database, with
``cells_added = 2564`` and ``nets_rerouted = 62586``, none moved or
removed.

Own scripts
===========

All passed in the same run:

- release 1.0: scan shift (8 chains of 1,352 to 1,353 flops, 1,609
  cycles), four-state reset on the netlist and on the RTL, Vt mix (SLVT
  0.1%, RVT 80.7%), clock figures at SS and FF, router count 0;
- release 1.1: the same scripts (Vt mix SLVT 0.1%, RVT 80.6%), the
  floorplan and scan check, and six of six stand-alone constraint files
  (390 func and 248 shift port slacks within 0.5 ps);
- release 1.3: the same scripts (Vt mix SLVT 1.8%, RVT 79.5%; clk skew
  43.5 ps and latest insertion 560.0 ps at SS, 40.9 and 350.0 ps at FF),
  no unloaded cell among 91,331 with the 2,564 ``spare_*`` cells left
  out by name, the floorplan and scan check with them left out of the
  flop count, six of six stand-alone constraint files (390 func and 250
  shift port slacks within 0.5 ps; block setup +3.13 / +98.03 / +148.85
  ps and hold +22.34 / +13.52 / +4.99 ps in func at SS / TT / FF), and
  the spare report (2,424 spares and 140 tie cells in 140 complete
  clusters, every kind within 20 um of every standard cell, every spare
  tied);
- the grade: the same scripts as release 1.3 but the spare report (Vt
  mix SLVT 1.8%, RVT 79.6%), no unloaded cell among 91,331, and six of
  six stand-alone constraint files.

Times
=====

Points are minutes from the start, read from the dates of the ECO,
hand-off and sign-off files; the stages before the ECO are given by
their logs' elapsed times in minutes, since ``scripts/stage_stamps.sh``
touches the files and logs of a stage whose input hash is unchanged and
they carry the dates of the later sign-off targets.

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.0
     - Release 1.0, r24
     - Grade
     - Grade, r24
   * - tree stage (elapsed)
     - 7.9
     - 7.9
     - 13.3
     - 13.4
   * - global route stage (elapsed)
     - 14.3
     - 13.0
     - 20.4
     - 18.6
   * - detailed route stage (elapsed)
     - 25.6
     - 25.1
     - 28.1
     - 28.9
   * - ECO database
     - 84.7
     - 84.6
     - 100.5
     - 102.7
   * - ECO GDS
     - 90.3
     - 
     - 107.5
     - 
   * - hand-off written
     - 92.6
     - 93.8
     - 107.5 to 108.5
     - 112
   * - ``signoff run --record`` ended
     - 114.8
     - 116.2
     - 222.9
     - 198.4
   * - own scripts ended
     - 121.8
     - 121
     - 231.2
     - 207.0

Release 1.1 followed release 1.0 in the same make: its ECO database at
140.9, GDS at 146.9 and hand-off at 149.5, ``signoff run
signoff/xcc_engine_eco1.toml --record`` to 176.5 and ``make
own-checks-eco1`` to 184.0 (r24: 135.7, 142.1, 167.3 and 174.4). The
spare stage followed the grade's hand-off: its database before
extraction at 137.6, final database at 139.4, GDS at 146.0 and hand-off
at 148.5, its ``--record`` sign-off on seven threads to 185.0 and
``make own-checks-spare`` to 191.4. The grade's sign-off target then
wrote its hand-off again (to 197.6), ran its ``--record`` sign-off in 25
minutes and its own scripts in 8. The whole run took 235 minutes, inside
the five hours of the plan and 28 minutes more than r24's three levels.

Release run
===========

``signoff run signoff/xcc_engine_spare.toml --release -j 14 --out
build/signoff/xcc_engine_spare_release`` then ran from the working
checkout at the same commit, with ``build`` linked to the clone's build
folder, in the same bare environment. It took 23 min 53 s and ended::

    SIGNOFF PASS xcc_engine_spare: 31 passed; not applicable: antenna, levels, faults

``lock`` passed 3 of 3 items against the locked limits, ``rebuilt`` 4 of
4 (the committed views of ``views/spare/``), ``frozen`` 7 of 7 against
release 1.2's ECO database (2,564 cells added, 62,586 nets rerouted),
``equiv`` 6 of 6, ``gatesim`` 24 of 24 and ``record`` 22 of 22; its
figures are r25's (setup +3.13 ps and hold +4.99 ps in the worst corners,
106.07 mW).
