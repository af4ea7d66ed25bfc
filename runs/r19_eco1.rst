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
``eco/eco1.tcl`` then edits release 1.0's ECO database. Its log::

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

Three tries came before this one, each stopped before or after the route:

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
