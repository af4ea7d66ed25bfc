=======================================
Run r25: spare clusters on release 1.2
=======================================

r25 ran the spare stage (``flow/spare/spare.tcl``, ``make spare``) on
release 1.2's ECO database from run r24's build folder, in nine tries.
Each try placed the clusters of the specification's Spare cells section,
tied them and started the detailed route. The first eight, on seven
threads, routed the tie nets round the wires of release 1.2 and never
finished. The ninth, on eight threads, routed every signal net again from
new guides with the spares in place and ended with no violation.

Placement
=========

The placement part of the stage ran first on its own
(``SPARE_STOP_BEFORE_ROUTE=1``, about eight minutes)::

    SPARE before: worst setup slack 4.5 ps, worst hold slack 5.1 ps
    SPARE: 92183 standard cells in release 1.2
    SPARE: 41 max-delay endpoints within 15 ps
    SPARE: 274 min-delay endpoints within 10 ps
    SPARE: 1179 cells on those paths kept clear
    SPARE: grid of 21 by 5, pitch 16.33 by 17.12 um
    SPARE: 100 grid targets
    SPARE: 22 targets added for u_regs
    SPARE: 15 targets added for u_accum
    SPARE: 2 targets added for u_tx
    SPARE: cell at 130.84 68.44 is 20.41 um from a cluster, one added there
    SPARE: 140 clusters

The first placements found no critical path, because the slack bound was
given in seconds where the session's unit is the picosecond, and the
second grid took every half cell with 50 cells of a unit (43 clusters
added). The bound is now in ps, and a half cell needs its unit's cells to
make a quarter of its standard cells as well (39 added).

``make spare-report`` on the placed database of the final script (excerpt)::

    cell                     Vt     count  farthest_um
    SDFHx1                   RVT      140        18.09
    TIELOx1                  RVT      140        17.93
    XOR2x1                   RVT      140        17.25
    OAI22x1                  RVT      140        18.60
    AO22x1                   LVT      140        17.66
    AO22x1                   SLVT      22        11.29
    NAND2x1                  SLVT      22        10.99
    SPARE CELLS: 2424 spare cells and 140 tie cells in 140 clusters (140 complete), 2.63% of 92183 standard cells
    SPARE REPORT PASS: every kind within 20 um of every standard cell, every spare tied

Every kind lies within 18.6 um of every standard cell, and the SLVT kinds
within 11.3 um of every ``ack_rdata`` register. The 2,424 spares are 2.6%
of the standard cells, against the plan's estimate of 1.8%, because the
``core_regs`` and result path grids added 39 clusters to the 100 of the
first grid. The picture shows the clusters in black over the units:

.. image:: r25_spare_clusters.png

Route
=====

Every try stopped in the router's third iteration, on a pin of release
1.2 beside a cluster that it found without an access point. Its first
iterations gave the same counts each time::

    [INFO DRT-0199]   Number of violations = 1679.
    [INFO DRT-0199]   Number of violations = 769.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_tx/low_hold\[22\]$_DFF_P_/SE does not have access point

Most of the first iteration's violations are M2 shorts (601) and
rechecks round the new pins. The release's own ECO route on the same
database had 365 in its first iteration and reached none in six.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Result
   * - 1
     - spares beside cells of release 1.2, fill in place
     - DRT-1231 on ``u_tx/low_hold[22]`` SE; with its cell's nets
       removed, on ``u_pix_rx/in_user`` D in the next attempt
   * - 2
     - one free site between a spare and any other cell
     - the same pin
   * - 3
     - every fill cell removed before the route, as in the ECO stages
     - the same pin
   * - 4
     - three free sites between cells
     - the same pin
   * - 5
     - one tie cell for each spare, beside it
     - the same pin, then ``u_pix_rx/in_user`` D and
       ``u_regs/stops[116]`` SI
   * - 6
     - rounds of two iterations (``-droute_end_iter 1``)
     - 769 violations after the first round and 1,516 after the second,
       so the rounds do not converge
   * - 7
     - spares kept a row and four sites from every scan flop
     - the same pin and ``u_fft/line_8[93]`` SI
   * - 8
     - the wires of the net on each such pin removed, then the full
       route again (the stage as committed)
     - DRT-1231 on ``u_tx/low_hold[22]`` SE, then on ``u_pix_rx/in_user``
       D; the third attempt passed the third iteration but stayed at
       1,533 violations from its sixth iteration to its 64th, 1,003 of
       them M2 shorts between the tie nets and nets of release 1.2

The failing pins are scan flop inputs 2 to 3 um from a cluster, whose
nets the router did not have to change. ``pin_access`` in a session of
their own gives each of them one preferred access point, with and without
the spares, so the access points exist. The wires that the release's
route left on those pins are what the router cannot take up: once the
net's wires are removed, the pin routes. The next attempt then stops on
another such pin, and each attempt costs a full route of about ten
minutes.

That attempt went on to write its database, and the session's timing
on its extraction, shorts and all, read a worst setup slack of +4.5 ps
and a worst hold slack of +4.9 ps over both corners, against +4.5 and
+5.1 ps before the spares.

The shorts that remain lie where a cluster's tie net crosses wires of
release 1.2 on M2 (for example ``spare_c101_tie`` against
``thresholds[11]`` and ``thresholds[12]``), so 40 tie pins a cluster in
the packed regions ask more of M2 than the router frees by moving the
old wires. The ninth try took the second of the two courses that were left: it
keeps every cell of release 1.2 in place and the clock nets' wires, and
routes every other signal net again from new guides with the spares in
place (the first course would have placed the clusters where M2 is least
used). It removed the wires of 90,516 signal nets, and the router then
went::

    [INFO DRT-0199]   Number of violations = 24339.
    [INFO DRT-0199]   Number of violations = 2752.
    [INFO DRT-0199]   Number of violations = 1472.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    SPARE: router violations after the route: 0
    SPARE after the route, extracted: worst setup slack 3.1 ps, worst hold slack 5.0 ps

in 15 min 56 s of detailed routing, with 416,187 um of wire (release 1.2:
415,463 um) and no DRT-1231. The session's timing over both corners fell
1.4 ps in setup from release 1.2's +4.5 ps. This is the stage as
committed.

Netlist names
=============

The first sign-off run on that database stopped in ``structure`` and
``crossings``, because each tie net had its tie cell's name, which the
netlist cannot hold::

    ERROR: Cannot add cell `\spare_c000_tie' because a signal with the same name was already created

The stage now names the tie nets ``spare_cNNN_low``. The 140 nets of the
ninth try's database were renamed so in place, without a new route, and
the flow's final report and GDS merge were run again on it. That is the
database signed off below.

Sign-off
========

``signoff run signoff/xcc_engine_spare.toml -j 7 --record`` on that
database (26 minutes) passed 29 groups and failed ``rebuilt`` alone,
which ran before the views under ``views/spare/`` were committed.
``signoff run --only rebuilt`` then passed 4 of 4 items::

    SIGNOFF FAIL xcc_engine_spare (not signed off): 29 passed; failed: rebuilt; not applicable: antenna, levels, faults, record
    PASS  rebuilt      4 of 4 items passed, 0 s

``frozen`` passed 7 of 7 items against release 1.2's ECO database, with
2,564 cells added and none moved, removed or resized, and 62,586 nets
rerouted. The LEF's outline and pins equal release 1.2's, and only its
obstructions differ (0.211 um free at the south edge, against 0.175 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r22)
     - Release 1.3 (r25)
   * - Setup at SS / TT / FF, func (ps)
     - +4.5 / +97.9 / +148.7
     - +3.1 / +98.0 / +148.9
   * - Setup at SS, shift (ps)
     - +198.7
     - +198.4
   * - Hold at SS / TT / FF (ps)
     - +20.7 / +13.9 / +5.1
     - +22.3 / +13.5 / +5.0
   * - clk skew and latest insertion at SS, FF (ps)
     - 43.5 and 560.8, 41.4 and 350.5
     - 43.5 and 560.0, 40.9 and 350.0
   * - Power at TT, of it leakage (mW)
     - 106.07, 1.350
     - 106.07, 1.351
   * - Static drop, VDD
     - 2.06%
     - 2.06%
   * - Placed cells, utilization
     - 92,183, 60.8%
     - 94,747, 61.8%
   * - Wire (um)
     - 415,463
     - 416,187

``signoff run signoff/xcc_engine_spare.toml --release`` on the same build
folder, after the views were committed, then ended (14 threads, 25
minutes)::

    SIGNOFF PASS xcc_engine_spare: 31 passed; not applicable: antenna, levels, faults

Every own script passed on the database (``make own-checks-spare``, 9
minutes)::

    SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
    RESET X PASS: six control outputs known at every clk edge from the end of their reset to 1000 cycles after both
    VT MIX PASS: SLVT 1.8% (at most 35%), RVT 79.5% (at least 30%)
    CLOCK FIGURES PASS: slow corner
    CLOCK FIGURES PASS: fast corner
    router violations 0
    UNLOADED CELLS: 2564 cells matching spare_* left out
    UNLOADED CELLS PASS: 91331 cells checked
    PASS: floorplan and scan targets
    SPARE REPORT PASS: every kind within 20 um of every standard cell, every spare tied

The reset check ran on the netlist and on the revision 2 RTL, and the six
stand-alone constraint files matched every port slack of the grade's
constraints within 0.5 ps (390 port checks in ``func``, 250 in
``shift``). The negative runs of the spare report, the floorplan and scan
check and the unloaded-cell check failed as they must, on the placed
database of try 6: an ``XOR2x1`` left in one cluster, an input off its
tie and an output given a load, the spare flops counted (10,959 ``SDFH``
cells against 10,819 in the chains), and the spares counted as unloaded
cells.

Not run
=======

The ninth try was made outside make with the script of the committed
stage (the same text but for its output folder and the tie nets' names),
so no ``make spare`` in a clean checkout has run it yet, and no ``make
signoff`` of the four levels from a fresh clone has been made.

Run r26 later ran the committed stage through make in one ``make
signoff`` of the four levels from a fresh clone; its route repeated the
ninth try's line for line and its views equal the committed ones
(``r26_fresh_clone.rst``).
