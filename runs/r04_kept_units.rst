=====================================
r04: every large unit mapped alone
=====================================

Run r04 kept all the large units as modules in synthesis, and inside the
FFT its butterflies (``fft_stage``) apart from its multipliers
(``fft_cmul``), so that ABC maps each against its own worst path (see r03).
``spec_sep``'s normalization length was also marked ``fsm_encoding =
"none"``, because Yosys's FSM extraction picked it up as a state register
once the unit was mapped as a module and left a subtractor with open inputs.

.. code-block:: text

   u_div    -> u_div       1    -0.8  g_stage[4].divisor_q[3] -> g_stage[5].remainder_q[6]
   u_lane_0 -> u_lane_0   30   -87.5  u_cordic/pipe[3].y_q[16] -> pipe[4].x_q[16]
   u_lane_1 -> u_lane_1    4    -7.3  u_cordic/pipe[2].y_q[16] -> pipe[3].x_q[14]
   u_sep    -> u_sep      44   -43.7  step[3] -> spare_a[21]
   u_tx     -> u_tx        1    -2.9  land_index[0] -> m_axis_tdata[60]
   tns max -1749.71
   wns max -87.49

.. list-table::
   :header-rows: 1

   * - 
     - r03
     - r04
   * - WNS (ps)
     - -123.0
     - -87.5
   * - TNS (ns)
     - -21.0
     - -1.7
   * - Failing endpoints
     - 679
     - 80
   * - FFT
     - -123.0
     - met
   * - Cells at synthesis
     - 82,727
     - 86,836
   * - Cell area placed (um2)
     - 11,560
     - 11,705
   * - Vt (cells)
     - 0 SLVT, 10,458 LVT
     - 0 SLVT, 15,189 LVT

Zone density at global placement: input 51.5%, banks 43.7%, transform
53.7%, accumulate 46.1%, block 49.0%. The flow checks (constraints,
macros, supplies), ``signoff run --early`` (placement, constrained, sdc,
exceptions) and the floorplan and scan check pass on this database. The
chains hold 1,349 or 1,350 flops each, 10,798 in all, with one lockup latch
ahead of the ``pclk`` flops.

.. image:: r04_place.png

The remaining misses are the CORDIC of lane 0 (-87.5 ps, lane 1 is at
-7.3 ps with the same netlist) and a ``spec_sep`` stage. Both lanes and
``pix_rx`` still sit east of the banks (picture), so the lane that lies
further from its neighbours pays more wire. Region guides from the
floorplan are the next change. ``OpenDB``'s regions and groups were tried
in a scratch session, but the global placer keeps other cells out of a
group's region, and the bank logic must sit by its macros inside the input
zone, so the regions need their own layout before a run.

Placed WNS still misses the -44 ps target by 44 ps.

A fresh clone of commit 029f3b9 run through ``.ci/run`` with an empty home
folder gave the same WNS (-87.49 ps) and TNS (-1,749.71 ps), so the run
repeats exactly at a fixed thread count. The whole ``make ci`` took about
25 minutes there.
