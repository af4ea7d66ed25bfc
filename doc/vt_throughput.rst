==========================================
xcc_engine threshold mix and throughput
==========================================

The engine is mapped to RVT and LVT, and SLVT enters only where timing
repair after the clock tree needs it. This report gives the threshold mix of
the routed engine with the cell area, leakage and worst slack that go with
it, by unit and for the two arithmetic blocks that were expected to want
SLVT (the twiddle multiplier and the squarers), and the throughput of the
sustained workload. Each table names the database, run and commit it comes
from.

Limits
======

- SLVT at most 35% and RVT at least 30% of the standard cells. Taps, fill,
  decap and the ten macros are left out.
- Setup and hold are met at SS and FF with this mix in place.
- With the sustained workload each frame is taken in within 8,600 cycles,
  no frame waits for its transform, and each frame's transforms end before
  the next frame has been taken in.

How the figures are made
========================

``make vt-report`` runs ``scripts/vt_report.tcl`` on the ECO database in
three OpenROAD sessions (SS, FF and TT), runs the workload on the RTL, and
``scripts/vt_report.py`` puts the results into the tables below. The same
target reads the sign-off run of that database for the workload on the
final netlist and for the power.

- A cell's flavour is the suffix of its master (``_R``, ``_L``, ``_SL``).
- A unit is the first part of the flat instance name, so
  ``u_fft/u_cmul_64/_06093_`` counts in ``u_fft``. Clock tree buffers, port
  buffers and the repair and hold buffers carry no unit name and are counted
  in the row ``unnamed``.
- ``fft_cmul`` is every cell under ``u_fft/u_cmul_64``, the one
  ``fft_cmul`` instance. The rotation at L = 16 is built from shifts and
  adds inside ``fft_sdf`` and stays in ``u_fft``.
- ``squarers`` are the registers of ``spec_sep``'s ``g_square`` block
  (``partial_sum``, ``partial_carry``, ``square``), the tie cells that stand
  for their constant bits, and the logic in front of these registers traced
  back to the nearest register. The gates of the carry-save tree carry no
  name of their own, so they are found by tracing.
- Leakage is OpenSTA's instance power at TT (0.70 V, 25 C), its leakage
  part, as the sign-off power check computes it at its default corner. It
  is not the sum of Liberty's ``cell_leakage_power``.
- Slack is timed by OpenSTA on the routed database and its SPEF from the
  flow's extraction, with the func constraints as sign-off reads them
  (``scan_en`` held at 0, propagated clocks, port budgets from the mean
  clock arrival). A group's figure is the worst slack over the pins of its
  cells, clock pins left out. Sign-off extracts the layout again, so its
  figures can differ from these by a few ps. The release note quotes
  sign-off's.
- A slack marked (m) belongs to a path that starts or ends at a macro.
  The macros have a typical Liberty view only, so such a figure is an
  estimate, and so is the macros' leakage.

Threshold mix
=============

Source: run r17, ECO database (stages to the route of commit 543275c, ECO
of commit 19cf562), ``make vt-report``.

.. list-table::
   :header-rows: 1

   * - Group
     - Vt
     - Cells
     - Cell area (um2)
     - Leakage at TT (uW)
   * - block
     - RVT
     - 71,543 (80.7%)
     - 9,884.3 (81.3%)
     - 7.89 (27.3%)
   * - 
     - LVT
     - 17,032 (19.2%)
     - 2,257.8 (18.6%)
     - 20.12 (69.6%)
   * - 
     - SLVT
     - 62 (0.1%)
     - 10.2 (0.1%)
     - 0.89 (3.1%)
   * - fft_cmul
     - RVT
     - 4,381 (73.3%)
     - 566.8 (70.4%)
     - 0.44 (19.7%)
   * - 
     - LVT
     - 1,589 (26.6%)
     - 236.6 (29.4%)
     - 1.70 (75.7%)
   * - 
     - SLVT
     - 7 (0.1%)
     - 1.5 (0.2%)
     - 0.10 (4.7%)
   * - squarers
     - RVT
     - 2,921 (80.9%)
     - 390.4 (80.9%)
     - 0.31 (30.8%)
   * - 
     - LVT
     - 690 (19.1%)
     - 92.0 (19.1%)
     - 0.70 (69.2%)
   * - 
     - SLVT
     - 0 (0.0%)
     - 0.0 (0.0%)
     - 0.00 (0.0%)

The block holds 88,637 standard cells, 0.1% of them SLVT and 80.7% RVT,
against at most 35% and at least 30%. The twiddle multiplier has seven
SLVT cells and the squarers none. The ten macros add 1,289 uW of leakage
at TT by their typical views (estimate), against 28.9 uW for all standard
cells. LVT gives 70% of the standard cells' leakage with 19% of the cells;
the row ``unnamed`` holds the clock tree, whose BUFx12 buffers are LVT, and
the repair and hold buffers.

By unit
-------

Source: run r17, ECO database (stages to the route of commit 543275c, ECO
of commit 19cf562), ``make vt-report``. Shares are of the unit's standard
cells, slack is in ps, and (m) marks an estimate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - RVT / LVT / SLVT (% of cells)
     - Area RVT / LVT / SLVT (um2)
     - Leakage RVT / LVT / SLVT at TT (uW)
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - block
     - 88,637
     - 80.7 / 19.2 / 0.1
     - 9,884.3 / 2,257.8 / 10.2
     - 7.89 / 20.12 / 0.89
     - +3.6
     - +17.4
     - +204.9
     - +5.7
   * - u_accum
     - 5,785
     - 86.7 / 13.1 / 0.2
     - 776.0 / 77.3 / 1.1
     - 0.63 / 0.66 / 0.17
     - +13.9 (m)
     - +26.7
     - +286.3 (m)
     - +5.7
   * - u_apb
     - 86
     - 100.0 / 0.0 / 0.0
     - 31.3 / 0.0 / 0.0
     - 0.02 / 0.00 / 0.00
     - +383.2
     - +51.2
     - +641.1
     - +12.2
   * - u_bank_0
     - 2,054
     - 86.5 / 13.5 / 0.0
     - 213.7 / 31.3 / 0.0
     - 0.17 / 0.27 / 0.00
     - +31.8 (m)
     - +39.7
     - +297.2 (m)
     - +6.2 (m)
   * - u_bank_1
     - 2,187
     - 87.4 / 12.6 / 0.0
     - 223.6 / 30.6 / 0.0
     - 0.18 / 0.26 / 0.00
     - +71.5 (m)
     - +41.4
     - +315.0 (m)
     - +6.1 (m)
   * - u_bank_2
     - 2,136
     - 87.1 / 12.9 / 0.0
     - 219.8 / 30.6 / 0.0
     - 0.18 / 0.26 / 0.00
     - +81.5 (m)
     - +34.9
     - +321.9 (m)
     - +6.2 (m)
   * - u_bank_3
     - 2,041
     - 86.4 / 13.6 / 0.0
     - 212.5 / 31.3 / 0.0
     - 0.17 / 0.28 / 0.00
     - +70.8
     - +31.1
     - +340.3 (m)
     - +7.4
   * - u_div
     - 8,888
     - 81.1 / 18.7 / 0.1
     - 1,096.9 / 182.0 / 3.5
     - 0.83 / 1.28 / 0.25
     - +20.1
     - +17.4
     - +372.4
     - +7.1
   * - u_fft
     - 22,410
     - 77.4 / 22.6 / 0.0
     - 2,759.3 / 666.9 / 2.0
     - 2.12 / 4.76 / 0.14
     - +12.4
     - +31.1
     - +367.1
     - +7.4
   * - u_lane_0
     - 9,877
     - 81.2 / 18.7 / 0.1
     - 1,004.5 / 225.7 / 1.8
     - 0.79 / 1.62 / 0.15
     - +21.8
     - +21.8
     - +424.0
     - +6.1
   * - u_lane_1
     - 9,813
     - 81.0 / 18.9 / 0.1
     - 995.8 / 226.3 / 0.8
     - 0.78 / 1.63 / 0.06
     - +6.1
     - +26.0
     - +410.1
     - +6.3
   * - u_merge
     - 729
     - 80.4 / 19.6 / 0.0
     - 83.7 / 17.6 / 0.0
     - 0.07 / 0.13 / 0.00
     - +77.7
     - +34.9
     - +461.8
     - +6.9
   * - u_pix_rx
     - 547
     - 96.2 / 3.8 / 0.0
     - 84.6 / 2.3 / 0.0
     - 0.07 / 0.02 / 0.00
     - +63.0
     - +34.1
     - +387.8
     - +6.1
   * - u_regs
     - 4,931
     - 85.4 / 14.5 / 0.0
     - 601.8 / 81.4 / 0.1
     - 0.47 / 0.70 / 0.02
     - +3.6
     - +21.8
     - +376.9
     - +6.1
   * - u_reset
     - 9
     - 100.0 / 0.0 / 0.0
     - 3.3 / 0.0 / 0.0
     - 0.00 / 0.00 / 0.00
     - +18.6
     - +30.4
     - +365.9
     - +9.5
   * - u_sep
     - 7,390
     - 84.7 / 15.3 / 0.0
     - 852.7 / 141.0 / 0.0
     - 0.68 / 1.09 / 0.00
     - +18.6
     - +45.7
     - +365.9
     - +6.7 (m)
   * - u_tx
     - 701
     - 79.2 / 20.8 / 0.0
     - 98.8 / 16.4 / 0.0
     - 0.07 / 0.19 / 0.00
     - +5.7
     - +25.2
     - +204.9
     - +7.4
   * - u_xform
     - 1,894
     - 83.4 / 16.6 / 0.1
     - 231.3 / 31.9 / 0.1
     - 0.19 / 0.25 / 0.01
     - +31.8 (m)
     - +17.4
     - +297.2 (m)
     - +7.6
   * - unnamed
     - 7,159
     - 68.1 / 31.8 / 0.1
     - 394.8 / 465.1 / 0.8
     - 0.46 / 6.73 / 0.09
     - +5.7
     - +28.9
     - +204.9
     - +6.1 (m)
   * - fft_cmul
     - 5,977
     - 73.3 / 26.6 / 0.1
     - 566.8 / 236.6 / 1.5
     - 0.44 / 1.70 / 0.10
     - +12.4
     - +39.9
     - +424.0
     - +8.9
   * - squarers
     - 3,611
     - 80.9 / 19.1 / 0.0
     - 390.4 / 92.0 / 0.0
     - 0.31 / 0.70 / 0.00
     - +50.3
     - +51.7
     - +441.9
     - +12.9

Worst paths
-----------

Source: run r17, ECO database (stages to the route of commit 543275c, ECO
of commit 19cf562), ``make vt-report``.

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
     - From
     - To
   * - setup SS
     - +3.65
     - ``u_regs/cmd_addr[1]$_DFFE_PP_/QN``
     - ``u_regs/ack_rdata[30]$_SDFFCE_PP0P_/D``
   * - hold SS
     - +17.36
     - ``u_xform/_3399_/QN``
     - ``u_div/g_stage[11].valid_q$_SDFF_PP0_/SI``
   * - setup FF
     - +204.88
     - ``m_axis_tready``
     - ``u_tx/next_ring[0]$_SDFFE_PP0P_/D``
   * - hold FF
     - +5.70
     - ``u_accum/power_pend[140]$_DFF_P_/QN``
     - ``u_accum/gather[6].corr_held[0]$_DFF_P_/SI``

These are in mode func, and equal sign-off's func figures of the same
database to within 0.05 ps (setup +3.65 ps at SS and +204.9 ps at FF, hold
+17.4 ps at SS and +5.7 ps at FF, release sign-off run on r17's build
folder). Sign-off also timed mode shift, where every setup slack was
+272.4 ps or more.

Throughput
==========

The sustained workload (``+test=workload``) streams four frames of
``tests/cases/workload`` back to back, with ``s_axis_tvalid`` high whenever
a beat is left and ``m_axis_tready`` always high. The testbench prints the
figures below as ``FIGURE`` lines. Frame intake runs from a frame's first
beat to the next frame's first beat (to its own last beat for the last
frame), and the longest of the four is given. Conflict and transform stalls
are read from ``CONFLICT_CYCLES`` and ``STALL_CYCLES``, the transform time
from ``XFORM_CYCLES`` (the last frame's), all over APB. Readout runs from the
first to the last result beat.

.. list-table::
   :header-rows: 1

   * - Workload on
     - Frame intake (cycles)
     - Conflict stalls
     - Transform stalls
     - Transform of a frame
     - Readout
     - Frames
   * - RTL, commit 1a29546
     - 8,251
     - 236
     - 0
     - 4,596
     - 1,536
     - 4
   * - final netlist, run r17
     - 8,251
     - 236
     - 0
     - 4,596
     - 1,536
     - 4
   * - limit
     - 8,600
     -
     - 0
     - one frame
     -
     - at least 4

On the RTL every frame took exactly 8,251 cycles (first beats at cycles
2,325, 10,576, 18,827 and 27,078), which is the 8,192 beats plus 59 conflict
stalls a frame. The transform of a frame takes 4,596 cycles, so it ends
3,655 cycles before the next frame has been taken in, and no frame waited
for a frame buffer. The RTL run was made with Icarus Verilog as ``make
vt-report`` runs it.

Final netlist
-------------

The testbench runs on the final netlist in the sign-off run, whose gate
simulation builds the netlist with Verilator, cells without delay, and whose
power check runs the workload on it to count the switching activity. The
row above is read from that run's log (``build/signoff/xcc_engine/activity``),
so ``make vt-report`` runs no netlist simulation of its own. In the sign-off
run on r17's build folder the workload took 70 s on the ECO netlist
(Verilator's wall time) and gave every figure of the RTL run, cycle for
cycle.

With Icarus Verilog, as the project's own netlist simulations run, the
workload on the placed netlist of run r15 (about 80,000 cells, flops through
their delay wrappers) reached 9.86 us of simulated time, about 11,100
``clk`` cycles, in about seven minutes. The whole workload is 37.5 us, so
it would take about half an hour on that netlist and longer on the final
one with its clock tree and repair cells.

Power and switching activity
============================

Source: release sign-off run on r17's ECO database (``signoff`` power
check).

The power figure uses the switching activity of the whole workload run on
the final netlist, counted per net without cell delays (so glitches are
left out), at the SDC's period of ``clk`` (889 ps) and ``pclk`` (10 ns), in
mode func at TT with the extracted parasitics. Sign-off requires the
activity of at least 95% of the pins, clock pins included, to come from
that run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT
     - 97.45 mW
   * - Leakage at TT
     - 1.325 mW
   * - Macros, with the stated macro powers
     - 72.64 mW
   * - Clock network
     - 10.74 mW
   * - Pins annotated from the workload
     - 100% of 311,415
   * - Workload length
     - 37,522 ns

The macros count with their Liberty power plus 1.2 mW for each two-port
macro and 3 mW for the 256 x 256, as the targets state, so the power and the
static drop that follows from it are estimates. Of the 1.325 mW of leakage,
1.289 mW is the macros' typical views, and the 88,637 standard cells leak
28.9 uW at TT, of which SLVT cells give 0.9 uW.

Regenerating
============

.. code-block:: text

   make vt-report VT_RUN=NAME                  ECO database, its SPEF and its sign-off run
   make vt-report VT_SIGNOFF=                  without the sign-off figures
   make vt-report OWN_ODB=... OWN_SPEF=...     another database

The target fails when a limit above is missed or an input is missing, after
it has written ``build/vt_report/vt_throughput.txt``.

Release 1.2, speed grade at 1.25 GHz
====================================

Source: run r22, the grade's ECO database (flow and scripts of commit
d4c71c2), ``make vt-report-1250 VT_RUN=r22``, which runs the same scripts
under the grade's constraints (800 ps), the workload on the revision 2
RTL, and the grade's sign-off run for the final netlist and the power.
The tables below are its output as written.

The grade holds 92,183 standard cells, 1.8% of them SLVT and 79.6% RVT,
against at most 35% and at least 30%. The twiddle multiplier has 277
SLVT cells (4.3% of its 6,398) and the squarers none, so the units that
were expected to want SLVT took little of it. The repairs met 800 ps
with threshold swaps and sizing: 967 swaps after the tree, where SLVT is
admitted, and 989 after global routing, where it is not (run r22). The SLVT cells are
1.8% of the cells and 44.6% of the standard cells' leakage. Leakage of
the standard cells at TT is 50.4 uW, against 28.9 uW in release 1.0, and
the macros add 1,289 uW as before.

.. list-table::
   :header-rows: 1

   * - Group
     - Vt
     - Cells
     - Cell area (um2)
     - Leakage at TT (uW)
   * - block
     - RVT
     - 73,391 (79.6%)
     - 9,919.2 (79.7%)
     - 8.00 (15.9%)
   * - 
     - LVT
     - 17,125 (18.6%)
     - 2,251.3 (18.1%)
     - 19.89 (39.5%)
   * - 
     - SLVT
     - 1,667 (1.8%)
     - 268.4 (2.2%)
     - 22.49 (44.6%)
   * - fft_cmul
     - RVT
     - 4,547 (71.1%)
     - 562.1 (66.5%)
     - 0.45 (7.0%)
   * - 
     - LVT
     - 1,574 (24.6%)
     - 231.6 (27.4%)
     - 1.67 (25.9%)
   * - 
     - SLVT
     - 277 (4.3%)
     - 51.2 (6.1%)
     - 4.32 (67.1%)
   * - squarers
     - RVT
     - 2,820 (77.8%)
     - 376.7 (77.4%)
     - 0.30 (26.9%)
   * - 
     - LVT
     - 804 (22.2%)
     - 110.3 (22.6%)
     - 0.82 (73.1%)
   * - 
     - SLVT
     - 0 (0.0%)
     - 0.0 (0.0%)
     - 0.00 (0.0%)

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - RVT / LVT / SLVT (% of cells)
     - Area RVT / LVT / SLVT (um2)
     - Leakage RVT / LVT / SLVT at TT (uW)
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - block
     - 92,183
     - 79.6 / 18.6 / 1.8
     - 9,919.2 / 2,251.3 / 268.4
     - 8.00 / 19.89 / 22.49
     - +4.5
     - +20.7
     - +148.7
     - +5.1
   * - u_accum
     - 6,375
     - 84.3 / 10.0 / 5.7
     - 794.2 / 62.6 / 42.2
     - 0.66 / 0.53 / 4.09
     - +16.4
     - +20.7
     - +226.0 (m)
     - +6.1
   * - u_apb
     - 86
     - 100.0 / 0.0 / 0.0
     - 31.3 / 0.0 / 0.0
     - 0.02 / 0.00 / 0.00
     - +344.2
     - +47.6
     - +548.6
     - +11.5
   * - u_bank_0
     - 2,261
     - 87.1 / 12.0 / 0.9
     - 227.4 / 30.2 / 2.2
     - 0.19 / 0.26 / 0.22
     - +14.9 (m)
     - +34.1
     - +244.3 (m)
     - +6.1
   * - u_bank_1
     - 2,224
     - 87.6 / 12.2 / 0.1
     - 226.3 / 30.3 / 0.3
     - 0.19 / 0.26 / 0.04
     - +9.7 (m)
     - +27.9
     - +236.1 (m)
     - +7.3
   * - u_bank_2
     - 2,225
     - 87.4 / 12.1 / 0.5
     - 225.8 / 29.9 / 1.3
     - 0.19 / 0.25 / 0.11
     - +6.3
     - +38.2
     - +253.1 (m)
     - +9.0 (m)
   * - u_bank_3
     - 2,124
     - 86.8 / 12.7 / 0.6
     - 218.3 / 29.8 / 1.5
     - 0.18 / 0.25 / 0.14
     - +21.6
     - +27.0
     - +257.0 (m)
     - +6.0
   * - u_div
     - 9,275
     - 78.9 / 17.5 / 3.7
     - 1,060.8 / 177.3 / 75.5
     - 0.81 / 1.25 / 5.64
     - +8.1
     - +26.2
     - +371.2
     - +7.1
   * - u_fft
     - 23,053
     - 76.5 / 21.7 / 1.8
     - 2,758.1 / 657.5 / 71.0
     - 2.14 / 4.71 / 5.83
     - +8.2
     - +25.7
     - +311.4
     - +6.0
   * - u_lane_0
     - 10,481
     - 80.6 / 17.4 / 2.0
     - 1,028.7 / 223.0 / 32.1
     - 0.82 / 1.61 / 2.71
     - +6.0
     - +27.9
     - +368.1
     - +6.2
   * - u_lane_1
     - 10,405
     - 80.4 / 17.7 / 2.0
     - 1,015.2 / 224.1 / 32.4
     - 0.81 / 1.61 / 2.73
     - +4.5
     - +25.5
     - +369.4
     - +5.1
   * - u_merge
     - 729
     - 80.4 / 19.6 / 0.0
     - 83.8 / 17.6 / 0.0
     - 0.07 / 0.13 / 0.00
     - +21.1
     - +24.3
     - +391.7
     - +6.0
   * - u_pix_rx
     - 551
     - 96.0 / 3.6 / 0.4
     - 84.9 / 2.3 / 0.1
     - 0.07 / 0.02 / 0.01
     - +51.6
     - +42.1
     - +278.7
     - +8.2
   * - u_regs
     - 5,052
     - 78.7 / 21.0 / 0.3
     - 583.0 / 116.1 / 1.2
     - 0.47 / 0.96 / 0.09
     - +4.5
     - +35.2
     - +342.7
     - +5.1
   * - u_reset
     - 9
     - 88.9 / 0.0 / 11.1
     - 2.9 / 0.0 / 0.4
     - 0.00 / 0.00 / 0.03
     - +46.4
     - +49.3
     - +352.5
     - +10.0
   * - u_sep
     - 7,591
     - 83.5 / 16.3 / 0.2
     - 852.8 / 160.0 / 1.7
     - 0.68 / 1.21 / 0.14
     - +20.0
     - +44.9
     - +340.2 (m)
     - +6.0
   * - u_tx
     - 705
     - 79.0 / 20.6 / 0.4
     - 98.9 / 16.3 / 0.3
     - 0.07 / 0.19 / 0.03
     - +8.6
     - +29.0
     - +148.7
     - +9.4
   * - u_xform
     - 1,935
     - 83.3 / 15.8 / 0.9
     - 233.3 / 31.1 / 2.3
     - 0.19 / 0.25 / 0.20
     - +21.6
     - +20.7
     - +264.4 (m)
     - +6.0
   * - unnamed
     - 7,102
     - 68.5 / 31.0 / 0.5
     - 393.6 / 443.4 / 4.0
     - 0.45 / 6.41 / 0.50
     - +5.5
     - +29.0
     - +148.7
     - +5.1
   * - fft_cmul
     - 6,398
     - 71.1 / 24.6 / 4.3
     - 562.1 / 231.6 / 51.2
     - 0.45 / 1.67 / 4.32
     - +9.7
     - +26.2
     - +365.4
     - +6.5
   * - squarers
     - 3,624
     - 77.8 / 22.2 / 0.0
     - 376.7 / 110.3 / 0.0
     - 0.30 / 0.82 / 0.00
     - +22.3
     - +55.4
     - +380.3
     - +8.2

Macros: 10, leakage at TT 1289.0 uW from their typical-only Liberty views (estimate).

.. list-table::
   :header-rows: 1

   * - Check
     - Worst slack (ps)
     - From
     - To
   * - setup SS
     - +4.50
     - ``u_regs/thresholds[65]$_SDFFE_PP0P_/QN``
     - ``u_lane_1/u_ring/beyond[2]$_DFF_P_/D``
   * - hold SS
     - +20.74
     - ``u_xform/div_ring[3]$_SDFFE_PP0P_/QN``
     - ``u_accum/write_data[163]$_DFF_P_/SI``
   * - setup FF
     - +148.66
     - ``m_axis_tready``
     - ``u_tx/u_gate_out.u_icg/ENA``
   * - hold FF
     - +5.07
     - ``u_regs/center_x[3]$_SDFFE_PP0P_/QN``
     - ``u_lane_1/u_ring/radius_sq[18]$_DFF_P_/SI``

(m): the worst path starts or ends at a macro, whose Liberty view is typical only,
so the figure is an estimate.

.. list-table::
   :header-rows: 1

   * - Workload on
     - Frame intake (cycles)
     - Conflict stalls
     - Transform stalls
     - Transform of a frame
     - Readout
     - Frames
   * - RTL
     - 8,251
     - 236
     - 0
     - 4,596
     - 1,536
     - 4
   * - final netlist
     - 8,251
     - 236
     - 0
     - 4,596
     - 1,536
     - 4

Power 106.07 mW at TT in mode func, leakage 1.350 mW, from the run test=workload on the final netlist (34030 ns); 100.00% of 318,681 pins annotated (at least 95%).

