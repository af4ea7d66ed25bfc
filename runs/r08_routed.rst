=====================================
r08: first routed design and sign-off
=====================================

Run r08 rebuilt the frozen RTL from a fresh clone of commit 01e9210 on a new
machine, with ``make handoff NUM_CORES=8``. Its inputs equal those of r07,
and placement repeated r07 to the picosecond (WNS -15.49 ps, TNS -32.93 ps,
global route at 17.91% usage with no overflow), so runs at a fixed thread
count repeat exactly.

Detailed route
==============

Detailed routing took 55 minutes on eight threads and 28 GB, and ended
clean after seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 23344.
   [INFO DRT-0199]   Number of violations = 2815.
   [INFO DRT-0199]   Number of violations = 1802.
   [INFO DRT-0199]   Number of violations = 37.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 415011 um.

The flow's final report, with the extracted SPEF at both corners, read a
setup WNS of -19.4 ps (TNS -44.7 ps, five endpoints, ``u_bank_0/xf_data_buf``
to ``u_xform/fft_in_re[4]``) and a hold WNS of -11.5 ps.

Sign-off of the routed database, before the ECO
===============================================

The whole ``signoff run`` took 23 minutes on the base ``6_final.odb`` and
``6_final.gds``, in func and shift at SS, TT and FF, and its figures are in
``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL xcc_engine (not signed off): 23 passed; failed: ir, slack,
   clocks, electrical; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

DRC (3 of 3), LVS (7 of 7), routing, equivalence, gate-level simulation
(22 of 22), crossings, structure, placement, macros, grid, power
(97.0 mW at TT), coverage, mutants and goals passed. The lock check found no
locked files from the run's folder, so it was not applicable there. The
misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack setup/func/SS
     - -19.4 ps, 5 endpoints
     - bank buffer read data to the FFT input register (below)
   * - slack hold, func and shift
     - -11.5 ps at FF, 21 endpoints
     - scan-in pins of the divider's registers
   * - slack output_hold/shift
     - -87.3 ps at SS, -41.9 ps at FF, ``scan_out[2]``
     - the chain that the pclk flops close leaves ``u_apb.pslverr``
       about 250 ps of tree ahead of the mean arrival of clk, and the flow's
       SDC has no hold from pclk to the scan outputs
   * - electrical slew
     - 131 pins at 418 ps against 320 ps
     - four FFT stages whose rotate input is tied at the top keep an
       inverter of the tie driving 31 loads, and repair_design skips
       constant nets
   * - electrical port_buffers
     - 8 scan outputs
     - the chains are stitched after the ports are buffered
   * - clocks slew/TT
     - 179 ps against 60 ps, 188 pins
     - eight leaf nets of the gated trees of ``u_xform`` and ``u_div``
       with 19 to 21 fF of wire and up to 25 registers
   * - ir
     - VDD 3.57%, VSS 3.06% against 3%
     - local drop at the spectrum buffer and the bank 3 buffers

Worst paths by class, from the sign-off reports:

.. list-table::
   :header-rows: 1

   * - Class
     - Slack
     - Path
   * - core setup, SS
     - -19.4 ps
     - ``u_bank_0/xf_data_buf`` to ``u_xform/fft_in_re[4]``
   * - macro read, SS
     - -9.9 ps
     - ``u_bank_0/u_buf_a.u_ram`` to ``u_xform/map_held[63]``
   * - crossings and resets (max delay), SS
     - +218.6 ps
     - ``rst_n`` to ``u_reset.u_sync_core.meta``
   * - APB, SS
     - +4,861 ps
     - ``psel`` to ``u_apb.req_wdata[4]``
   * - core hold, FF
     - -11.5 ps
     - ``u_xform/map_build[17]`` to the scan-in of ``u_div/g_stage[4].g_carry.remainder_q[16]``
   * - output hold, shift, SS
     - -87.3 ps
     - ``u_apb.pslverr`` to ``scan_out[2]``

The worst setup path, clock buffers left out:

.. code-block:: text

   Startpoint: u_bank_0/xf_data_buf$_DFFE_PP_
   Endpoint: u_xform/fft_in_re[4]$_DFF_P_
     1    1.3329    0.0244    0.0270    0.4777 ^ u_bank_0/u_gate_pipe.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                    0.0256    0.0011    0.5939 ^ u_bank_0/xf_data_buf$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    11    8.1764    0.1358    0.1414    0.7354 ^ u_bank_0/xf_data_buf$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    10    6.3143    0.0542    0.0795    0.8149 ^ u_bank_0/place12104/Y (BUFx2_ASAP7_75t_R)
    40   27.1225    0.1473    0.0928    0.9077 ^ u_bank_0/place12103/Y (BUFx3_ASAP7_75t_R)
     1    0.6089    0.0183    0.0769    0.9847 ^ u_bank_0/_1820_/Y (AND2x2_ASAP7_75t_R)
     1   12.5553    0.1964    0.1024    1.0871 ^ u_bank_0/_1821_/Y (AO21x1_ASAP7_75t_R)
     1    0.4023    0.0382    0.0337    1.1208 v u_xform/_2223_/Y (NAND2x1_ASAP7_75t_R)
     1    3.5096    0.0371    0.0757    1.1966 v u_xform/_2224_/Y (OA211x2_ASAP7_75t_R)
     1    2.4931    0.0328    0.0480    1.2446 v u_xform/_2225_/Y (OR3x1_ASAP7_75t_L)
     1    7.7482    0.1214    0.0525    1.2970 ^ u_xform/_2226_/Y (AOI21x1_ASAP7_75t_L)
     1    0.5350    0.0162    0.0351    1.3321 ^ u_xform/_2227_/Y (AO21x1_ASAP7_75t_L)
                                        1.3321   data arrival time
                    0.0220    0.0019    1.3510 ^ u_xform/fft_in_re[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0270    1.3240   clock uncertainty
                              0.0229    1.3469   clock reconvergence pessimism
                             -0.0341    1.3127   library setup time
                                       -0.0194   slack (VIOLATED)

The bank's select register drives 40 loads through two placement buffers,
and the bank output crosses the channel into the transform zone.

Global route, unchanged from r07 (no overflow):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              657993        225053           34.20%             0 /  0 /  0
   M3              887832        296702           33.42%             0 /  0 /  0
   M4              691524         81736           11.82%             0 /  0 /  0
   M5              713964         48361            6.77%             0 /  0 /  0
   M6              509398         60157           11.81%             0 /  0 /  0
   M7              539602          4346            0.81%             0 /  0 /  0
   Total          4000313        716355           17.91%             0 /  0 /  0

Own scripts on the same database (``make -k own-checks`` with the base
paths):

.. code-block:: text

   SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
   RESET X PASS: six control outputs known at every clk edge from the end of their reset to 1000 cycles after both
   VT MIX PASS: SLVT 0.3% (at most 35%), RVT 82.9% (at least 30%)
   clk   slow: 10728 flop and 19 macro clock pins, insertion delay min 525.8 mean 586.7 max 682.0 ps, flop skew 98.6 ps
   pclk  slow: 89 flop and 0 macro clock pins, insertion delay min 222.3 mean 231.6 max 321.2 ps, flop skew 99.0 ps
   utilization 53.8%: cells 12303.3 um2 and taps 138.2 um2 over 23105.4 um2 (core 29344.2 less macros with halos 6238.8)
   FAIL: clk skew 98.6 ps over 60 ps
   FAIL: clk insertion delay 682.0 ps over 650 ps

Zone density after routing: input 49.7%, banks 53.0%, transform 55.2%,
accumulate 53.8%.

.. image:: r08_routed.png

Fixes
=====

- ``flow/eco.tcl`` first stopped on ``invalid command name "sta::corners"``:
  this OpenSTA names its corners scenes, so the extraction is read for each
  of ``sta::scenes``.
- The first ECO route stopped in its third iteration:

  .. code-block:: text

     [ERROR DRT-1231] Pin u_lane_0/ring_pipe\[9\]$_DFF_P_/SI does not have access point

  The ECO now removes that cell's wires and routes again, and moves the
  cell two sites if it stops the router a second time.
- The ECO sizes up the drivers of constant nets with eight or more loads,
  buffers every ``scan_out`` beside its pin, and puts six BUFx2 ahead of the
  ``scan_out[2]`` buffer for its shift-mode output hold.
- The static drop is a grid matter, so the grid was rebuilt alone on the
  routed database (``pdngen -ripup`` and the changed ``flow/pdn.tcl``) and
  only the ``ir`` check run on the result:

  .. list-table::
     :header-rows: 1

     * - Grid
       - VDD
       - VSS
     * - as r08 (M5 at 5.4 um, M7 links at 20 um)
       - 3.57%
       - 3.06%
     * - M7 links at 10 um
       - 2.85%
       - 2.73%
     * - M5 and M6 straps over the macros in their own grid
       - not in one piece
       - not in one piece
     * - M7 links at 10 um and M5 at 2.7 um
       - 1.90%
       - 1.61%

  The last grid is in ``flow/pdn.tcl`` now. It takes effect from the
  floorplan, so r08's database keeps the old grid.
- Restarting r08 for the ECO rebuilt global placement. Every kept file had
  been touched within one kernel tick, so ``3_2_place_iop.odb`` came out
  newer than ``3_3_place_gp.odb``. The run was stopped before it wrote a
  database, and ``scripts/stage_stamps.sh`` now gives kept files dates 10 ms
  apart in their recorded order.

ECO result
==========

The third ECO run made its edits (six constant-net drivers sized up, eight
scan output buffers, six delay buffers on ``scan_out[2]``), inserted 192 hold
buffers and touched 1,532 nets. Its route stopped once more on DRT-1231,
passed after the cell's wires were removed, and then stayed at 347
violations for 60 iterations (304 metal spacing, 27 shorts, 12 end-of-line
keep-out), mostly clock nets against the M1 and M2 rails. The flow's final
report on it read setup WNS 0 (+1.75 ps). The hand-off views were written
from it, but it is not clean, so sign-off was not run on it in full.

Not done in this run
====================

- The clock-pin slew at the typical corner is not fixed. The likely cause
  is the sink clustering of the small gated trees, which spreads a leaf
  over a long wire.
