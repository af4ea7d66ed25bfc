======================================
Run r19: release 1.0 again, ECO to 1.1
======================================

Release 1.0 rebuilt
===================

r19 ran the stages of release 1.0 (commit 0b12d14's RTL, constraints, flow
and ECO script) from an empty build folder on a new machine, eight threads.
The stages to the ECO database took 89 minutes (detailed route 20
minutes). ``make handoff-base`` wrote LEF and Liberty views byte-identical
to those committed under ``views/``, ``signoff run signoff/xcc_engine.toml
--record`` (seven cores, 37 minutes) ended ``SIGNOFF PASS`` (29 groups)
and left ``runs/signoff.csv`` unchanged, and every own script passed::

    SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
    VT MIX PASS: SLVT 0.1% (at most 35%), RVT 80.7% (at least 30%)
    CLOCK FIGURES PASS: slow corner
    CLOCK FIGURES PASS: fast corner

ECO stage
=========

``make eco1`` applies ``eco/rtl.patch`` to a copy of the RTL, synthesizes
the copy with release 1.0's settings, and lists the fan-in cones of the five
registers that revision 2 adds or changes (``error_flag``, ``error_enable``,
``irq``, ``ack_rdata[0]``, ``ack_rdata[1]``) with ``eco/cone_patch.py``.
``eco/eco1.tcl`` then edits release 1.0's ECO database, and
``eco/eco1_setup.tcl`` fixes setup on the extracted wires. Their logs::

    ECO1 before: worst setup slack 3.6 ps, worst hold slack 5.7 ps
    ECO1: 302 cells in the cones of 5 registers
    ECO1: new register u_regs/error_flag$_SDFF_PP0_, SDFHx1_ASAP7_75t_R
    ECO1: new register u_regs/error_enable$_SDFFE_PP0P_, SDFHx1_ASAP7_75t_R
    ECO1: u_regs/_00857_ read at its copy u_regs/net12006 (driver slack 181.0 ps, 4.6 um from u_regs/irq)
    ECO1: 16 load buffers on release nets that the cones read at two pins or more
    ECO1: u_regs/error_flag$_SDFF_PP0_ in chain 2 ahead of u_regs/frames\[3\]$_SDFFE_PP0P_ (0.6 um away), clock leaf clknet_delay_400
    ECO1: u_regs/error_enable$_SDFFE_PP0P_ in chain 1 ahead of u_regs/center_x\[15\]$_SDFFE_PP0P_ (6.3 um away), clock leaf clknet_delay_183
    ECO1: flops per chain 1353 1353 1353 1352 1352 1352 1352 1352
    ECO1: 320 new cells placed, largest move from the initial place 9.0 um
    ECO1: 410 nets to route
    ECO1: router violations after the route: 0
    ECO1 after the route, extracted: worst setup slack -21.4 ps, worst hold slack 5.4 ps
    ECO1 after Vt swap round 1 (16 cells): worst setup slack 1.2 ps, worst hold slack 5.4 ps

The 320 new cells are the 302 gates of the cones, the two new scan flops and
16 load buffers. The cones read 21 release nets at a buffered copy, of
which ``u_regs/_00857_`` (the output of ``cmd_addr[0]``) is one. No cell of release 1.0 was moved or removed. The old
gates of the three replaced cones stay in place with no load.

Four tries came before this one, each stopped before or after the route
or at sign-off:

- The new flops first took the leaf of ``u_regs/irq``. The shift path from
  ``error_flag`` into its chain successor on another leaf then missed hold
  by 4.6 ps at FF (61 ps of skew), so each new flop now takes its
  successor's leaf, provided that leaf reaches the ``clk`` port through
  buffers alone (design review E14).
- The cones read release 1.0's nets at their sources. After the route the
  read path into ``ack_rdata[12]`` fell from +13.4 to -21.2 ps at SS, 13 ps
  of it at ``u_regs/cmd_addr[0]``, whose flop gained a load. The cones now
  read a buffered copy with 50 ps of slack where one exists, and one load
  buffer takes a net that they read at two pins or more.
- With both fixes, placement estimates showed no loss (-1.1 ps, as on
  release 1.0's database), but the route still left -21.4 ps on the same
  read paths, on wires of release nets that the router moved beside the new
  cells. The stage now extracts the routed design and swaps every RVT logic
  cell on a path with less than 1 ps of slack to its LVT twin, which has
  the same footprint and pins. One round swapped 16 cells of the read mux
  and its address buffers.
- That stage first swapped the cells in the ECO session itself, after
  extracting there, and wrote the database after the swaps. Extraction
  drops the router's patches from the database in memory, and sign-off's
  routing group then failed on 25,429 minimum-area and 4,908 corner-spacing
  misses on M2 to M4, with 12 wires missing from the GDS. The ECO session
  now writes its database before it extracts, and the swaps run in a second
  session on that database with the extraction read from SPEF, which a
  swap of threshold flavour leaves valid.

ECO timing
==========

Worst paths on the ECO database, flow extraction (the same as sign-off's
on release 1.0):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (ECO database)
     - Release 1.1 (ECO1 database)
   * - Setup, SS
     - +3.65 ps, ``u_regs/ack_rdata[30]``
     - +1.17 ps, ``u_regs/ack_rdata[30]``
   * - Hold, FF
     - +5.70 ps, ``u_accum/gather[6].corr_held[0]`` (scan in)
     - +5.40 ps, ``u_bank_2/u_buf_b.u_ram/waddr_in[5]``
   * - New registers, setup SS
     - 
     - +17.5 ps into ``ack_rdata[0]``, +60.6 ps into ``ack_rdata[1]``
   * - Router violations
     - 0
     - 0

The next setup paths after ``ack_rdata[30]`` are ``ack_rdata[25]``
(+2.48 ps) and ``thresholds[464]`` (+2.86 ps, +7.81 ps in release 1.0),
all in the read mux and the threshold writes of ``core_regs`` beside the
new cells.

The picture (``make picture-eco1``, ``r19_eco1_routed.jpg``) shows the
routed layout round the new cells, which are selected (yellow). They sit
in two groups in the south bank channels either side of a bank buffer,
where ``core_regs`` lies, with a few load buffers beside far copies.

Own scripts on the ECO database
===============================

``make own-checks-eco1`` passed every script::

    SCAN SHIFT PASS: 8 chains of 1352 to 1353 flops, 1609 cycles
    RESET X PASS: six control outputs known at every clk edge from the end of their reset to 1000 cycles after both
    VT MIX PASS: SLVT 0.1% (at most 35%), RVT 80.6% (at least 30%)
    clk   slow: 10730 flop and 19 macro clock pins, insertion delay min 512.1 mean 533.6 max 564.3 ps, flop skew 52.2 ps
    clk   fast: 10730 flop and 19 macro clock pins, insertion delay min 307.0 mean 323.3 max 347.9 ps, flop skew 40.9 ps
    CLOCK FIGURES PASS: slow corner
    CLOCK FIGURES PASS: fast corner
    router violations 0
    PASS: floorplan and scan targets

The reset X line is printed twice, once for the netlist and once for the
patched RTL. The floorplan and scan check followed the eight chains on the
ECO database (lockup latches, chain ends, lengths within one flop).
The clk skew at SS rose from 49.6 to 52.2 ps, from the two new flops and
the wires moved round them.

Stand-alone constraints
=======================

``make handoff-sdc`` wrote the six files from the ECO database.
``make handoff-sdc-check`` timed each against release 1.0's constraints
with the sign-off helper, and every port slack agreed within 0.5 ps::

    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_func_ss.sdc, 390 port slacks within 0.5 ps of constraints/func.sdc, block setup 1.17 ps, hold 18.17 ps
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_func_tt.sdc, 390 port slacks within 0.5 ps of constraints/func.sdc, block setup 135.25 ps, hold 13.26 ps
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_func_ff.sdc, 390 port slacks within 0.5 ps of constraints/func.sdc, block setup 205.37 ps, hold 5.40 ps
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_shift_ss.sdc, 248 port slacks within 0.5 ps of constraints/shift.sdc, block setup 266.78 ps, hold 38.63 ps
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_shift_tt.sdc, 248 port slacks within 0.5 ps of constraints/shift.sdc, block setup 433.34 ps, hold 20.56 ps
    HANDOFF SDC CHECK PASS: build/handoff/eco1/constraints/xcc_engine_shift_ff.sdc, 248 port slacks within 0.5 ps of constraints/shift.sdc, block setup 521.97 ps, hold 7.16 ps

In mode shift 160 port checks are untimed under both sets. Of these, 158
are untimed because OpenSTA passes no rising edge through a clock gate
whose test enable is held at 1, and two are the hold checks of ``rst_n``
and ``presetn``, which the constraints make false in both modes (run r22's
probe, ``make shift-gate-probe``).
``make handoff-sdc-negative`` on the same files passed: each of the six
doctored files (the helper's source line kept, clk's late arrival 20 ps
up, FF numbers labelled SS, a hold budget dropped, release 1.0's
``u_regs?ack_`` patterns kept, no file) failed the check for its own
reason.

Sign-off
========

``signoff run signoff/xcc_engine_eco1.toml --record`` (eleven cores, 26
minutes) and then ``--release`` on the same build folder::

    SIGNOFF PASS xcc_engine_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS xcc_engine_eco1: 31 passed; not applicable: antenna, levels, faults

Its own figures for the ECO: ``cells_added`` 320, ``cells_moved`` 0,
``cells_removed`` 0, ``cells_resized`` 16, ``nets_rerouted`` 477. The
equivalence check proved the ECO netlist against the resynthesized patched
RTL, and the gate-level simulations ran the revision 2 testbench on it (24
of 24). Before and after, at sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup SS / TT / FF (func)
     - +3.65 / +135.3 / +204.9 ps
     - +1.17 / +135.3 / +205.4 ps
   * - Hold SS / TT / FF
     - +17.4 / +12.8 / +5.7 ps
     - +18.2 / +13.3 / +5.4 ps
   * - Port registers, clk at SS
     - 16.9 ps
     - 17.8 ps
   * - Placed cells
     - 88,637
     - 88,957
   * - Wire
     - 411,489 um
     - 414,822 um
   * - Power at TT
     - 97.45 mW
     - 97.46 mW

Not checked in r19: one ``make signoff`` from a fresh clone through both
levels. The parts above were run as separate make calls in one checkout.
