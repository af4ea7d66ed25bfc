====
Runs
====

Every run below was made at 889 ps at the slow corner (SS, RVT and LVT,
SLVT on the dont_use list) through detailed placement with scan flops and
chains. Timing is OpenSTA on the placed database with ideal clocks, 27 ps of
setup uncertainty, 5% derates and placement parasitics. Routing has not
been run yet, so the overflow and DRC columns are empty.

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

Cells are the synthesized count, buffers and ties included. The hold count
is the number of endpoints below zero at the fast corner before the clock
tree, which repairs them.

Records: ``r01_first_placement.rst``, ``r02_r03_mapping.rst``, ``r04_kept_units.rst``.
