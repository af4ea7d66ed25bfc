===========================================================
Run r24: one make signoff of all three levels from a clone
===========================================================

r24 was one ``make signoff`` in a fresh clone of commit 2982667, with an
empty build folder, an empty home folder and a bare environment (``PATH``,
``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT``, ``PDK``, ``LANG``), on a newly
started machine of the same kind (15 cores, 47 GiB) with nothing else
running. As the target is written, it made release 1.1's patched copy,
then ran release 1.0's stages on eight threads and the grade's on seven
side by side (``make -k -j2 signoff-releases handoff-1250``), then the
grade's sign-off. It started at 20:19:08 and ended after 207 min 3 s
(``time`` gave real 207m2.6s, user 1414m5s), with no failed make
recipe in its log::

    SIGNOFF PASS xcc_engine: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_1250: 29 passed; not applicable: lock, antenna, levels, faults, record

The ``lock`` group had no locked limits to compare in the clone's folder
and was not applicable there; ``signoff lock`` in the working checkout
gives LOCK PASS (71 locked files, none missing or changed). The
``record`` group writes and does not compare: ``runs/signoff.csv`` in the
clone was rewritten by the three ``--record`` runs and is byte-identical
to the committed file, so each level repeated its recorded figures (r20
for releases 1.0 and 1.1, r22 for the grade) exactly.

Own scripts, all passing in the same run:

- release 1.0: scan shift (8 chains of 1,352 to 1,353 flops, 1,609
  cycles), four-state reset on the netlist and on the RTL, Vt mix (SLVT
  0.1%, RVT 80.7%), clock figures at SS and FF, router count 0;
- release 1.1: the same scripts (Vt mix SLVT 0.1%, RVT 80.6%), the
  floorplan and scan check, and six of six stand-alone constraint files
  (390 func and 248 shift port slacks within 0.5 ps);
- the grade: the same scripts (Vt mix SLVT 1.8%, RVT 79.6%), no unloaded
  cell among 91,331, the floorplan and scan check, and six of six
  stand-alone constraint files (390 func and 250 shift port slacks within
  0.5 ps; block setup +4.50 / +97.92 / +148.66 ps and hold +20.74 /
  +13.90 / +5.07 ps in func at SS / TT / FF).

The hand-off views are byte-identical to the committed ones: the LEF and
the Liberty views at SS, TT and FF of release 1.0 (``views/``), release
1.1 (``views/eco1/``) and the grade (``views/1250/``).

Every stage repeated its earlier run. Release 1.0's detailed route went
24010, 3081, 2203, 77, 1, 1 and 0 violations to 411,342 um (r20's), and
the grade's 24866, 3386, 2101, 47, 7, 6, 6 and 0 to 415,401 um (r22's).

Times
=====

Times are minutes from the start, read from the databases', logs' and
reports' dates and from checks of the build folder during the run; the
flow stages' own elapsed times fill the points whose files were touched
again later (``scripts/stage_stamps.sh`` touches the files of a stage
whose input hash is unchanged, in the order they were made).

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.0
     - Release 1.0, r20
     - Grade
     - Grade, r23
   * - tree database
     - 25
     - 23.4
     - 30
     - 27.6
   * - global route
     - 38
     - 34.6
     - 48
     - 
   * - routed database
     - 64
     - 58.9
     - 77
     - 70.0
   * - ECO database
     - 84.6
     - 
     - 102.7
     - 
   * - hand-off written
     - 93.8
     - 90.0
     - 112
     - 100.3
   * - ``signoff run --record`` ended
     - 116.2
     - 118.9
     - 198.4
     - 
   * - own scripts ended
     - 121
     - 128.6
     - 207.0
     - 

Release 1.1 followed release 1.0 in the same make: its ECO from 122.9
to 135.7 (database) and 142.1 (GDS and hand-off), ``signoff run
signoff/xcc_engine_eco1.toml --record`` to 167.3 and ``make
own-checks-eco1`` to 174.4 (r20: 155.7, 160.5, 190.5 and 201.5). The
grade's sign-off target then wrote its hand-off again (174.4 to 178.1,
the merge and the three abstracts), ran its ``--record`` sign-off in 20
minutes and its own scripts in 9.

Side by side, the stages took longer than in the runs where each flow
had the machine to itself: release 1.0's tree 7.9 minutes (r20 7.4),
global route 13.0 (11.2) and detailed route 25.1 (24.3); the grade's
tree 13.4 (r22 10.1), global route 18.6 (17.0) and detailed
route 28.9 (27.3). Release 1.0's sign-off ran while the grade was still
in its ECO and hand-off. The whole run took 207 minutes, inside the five
hours of the plan and 45 minutes under r23's estimate.

Release run
===========

``signoff run signoff/xcc_engine_1250.toml --release`` on r24's build
folder, in the same bare environment, started after ``make signoff``
ended and took 20 min 37 s::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 1221 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS xcc_engine_1250: 30 passed; not applicable: lock, antenna, levels, faults

Its ``record`` group compared the run's figures with
``runs/signoff.csv`` and passed (setup 4.5 ps, hold 5.073 ps, 106.07
mW, 81,834 cells, 415,463 um of wire; 22 of 22 items). In the working checkout, where the lock
is compared, r22's release run gave the same verdict with 31 groups.
