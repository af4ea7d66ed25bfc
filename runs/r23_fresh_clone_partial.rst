===============================================
Run r23: make signoff of three levels, partial
===============================================

r23 started one ``make signoff`` in a fresh clone of commit 173b157, with
empty build and home folders and a bare environment, at 17:03:12. It ran
release 1.0's stages on eight threads and the grade's on seven side by
side, as the target now does. It was stopped by the end of the working
session while release 1.0's sign-off was running, so it gives no verdict
and no whole time.

Times from the start:

.. list-table::
   :header-rows: 1

   * - Point
     - Release 1.0 (min)
     - Release 1.0 alone in r20 (min)
     - Grade (min)
   * - tree database
     - 24.2
     - 23.4
     - 27.6
   * - routed database
     - 57.7
     - 58.9
     - 70.0
   * - ECO database and GDS
     - 80.8
     - 87.4
     - 96.4
   * - hand-off written
     - 83
     - 90.0
     - 100.3

Running beside each other cost neither flow measurable time: release
1.0 reached each point within a few minutes of r20, where it ran alone,
and the grade's detailed route took 26.7 minutes against r22's 27.3.

Every stage repeated its run exactly. Placement gave -49.10 ps (release
1.0) and -76.61 ps (grade), the trees 0.00 and -0.63 ps with 5,100 and
2,064 hold buffers, the detailed routes the same violation counts on
every iteration as r20 and r22, and the grade's ECO the same lines as
r22's (before -13.0 ps and -5.2 ps, 0 router violations, after 32.3 ps
and -48.0 ps on global-route parasitics). The grade's hand-off is
byte-identical to r22's: the LEF and the three Liberty views (and so to
``views/1250/``), the netlist, the scan chain order and all six
stand-alone constraint files.

Not reached: release 1.0's sign-off verdict and own scripts, release
1.1's ECO and sign-off, and the grade's sign-off in this run. From r20's
part times release 1.1 would end at about 203 minutes, and the grade's
hand-off again, sign-off and own scripts would add about 45, so the whole
run would take about four hours and ten minutes, under the plan's five
hours. That is an estimate until one such run ends.
