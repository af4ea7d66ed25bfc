=======================================
Run r25: spare clusters on release 1.2
=======================================

r25 ran the spare stage (``flow/spare/spare.tcl``, ``make spare``) on
release 1.2's ECO database from run r24's build folder, on seven threads,
in several tries. Each try placed the clusters of the specification's
Spare cells section, tied them and started the detailed route. None has
yet reached a routed database, so release 1.3 has no sign-off run.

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
old wires. Two courses are left for the next runs: place the clusters
where M2 above the free sites is least used, with a tie cell beside each
group of spares, or route the whole block again from new guides with the
spares in place, which keeps every cell of release 1.2 where it is but
changes its wires, and then repair timing by threshold swaps alone.

Not run
=======

The spare stage has no routed database yet, so release 1.3 has no
extraction, timing after the route, hand-off, sign-off run or own
scripts, and its views are not committed. ``make signoff`` builds the
spare level after the grade's hand-off and fails there until the stage
routes. Releases 1.0 to 1.2 are untouched by it.
