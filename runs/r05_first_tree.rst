=====================================
r05: first clock tree and global route
=====================================

Run r05 took the flow on from placement through the clock tree into global
routing, with the stock tree builder (``BUFx12`` only, clock wires estimated
on M5), the macro clock pins hung on the nearest leaf net after the tree,
and timing repair after the constraints were read again with the tree
built. Note that the run started from a synthesis result left in the build
folder by an older RTL (79,049 cells, before commit 9c2a369), so its slack
figures are not those of the current netlist. What it showed about the tree
and the router holds for any netlist.

It stopped in global routing:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_accum.u_sums.u_ram/rd_out[0] (fakeram7_256x256).

and after the tree and its repair it left:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 41 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1316 sinks.
   [INFO RSZ-0032] Inserted 9629 hold buffers.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   worst slack max -214.03
   worst slack min -129.46

Causes
======

- The tree builder counts the 41 clock gates as macro sinks. It builds one
  tree to the gates and another to the 1,316 ungated registers, and balances
  the two only by a few delay buffers at the top. Branch means at the slow
  corner ran from 471 to 572 ps, and every sink from 304 to 579 ps.
- A macro hung on a leaf net 35 to 43 um away loaded that leaf to 100 ps of
  slew. The worst setup path ran from a bank buffer clocked at 595 ps
  through the accumulate loop into a write register clocked 200 ps earlier.
- The worst hold miss was the SI pin of the first flop of a chain, whose
  scan_in had the pixel stream's 310 ps budget and a one-period bound, so
  hold buffers would have broken setup.
- The turned 256x256 has its pin squares 0.144 um apart along its south
  edge, off the M5 track grid, and one of them had no access point.

Fixes
=====

- ``flow/post_cts.tcl`` gives every macro its own clock buffer, fed from the
  net ahead of the nearest leaf buffer of the ungated tree, and then
  balances the tree. Each clock-gate branch, each leaf buffer's group of
  registers and each macro that is clocked earlier than the latest group
  gets a chain of ``BUFx2`` ahead of it, in two passes (21 ps a buffer at the
  slow corner, measured in the first pass).
- The scan ports keep their 4.5 ns shift budgets in the flow's func
  variant, with eleven-cycle multicycles, so their hold can be repaired.
- ``flow/macros.tcl`` moves the turned macro east onto the M5 track grid.

The tree change was judged on the r05 placement, without timing repair,
with OpenSTA at the slow corner and placement parasitics:

.. list-table::
   :header-rows: 1

   * -
     - stock tree
     - balanced
   * - clk sinks, earliest (ps)
     - 304
     - 560
   * - clk sinks, mean (ps)
     - 519
     - 598
   * - clk sinks, latest (ps)
     - 579
     - 666
   * - skew, all sinks (ps)
     - 275
     - 107
   * - means of the gate branches and the ungated tree (ps)
     - 471 to 572
     - 585 to 609

The latest sink after balancing is the scan lockup latch (662 ps), which
clocks only the step into the ``pclk`` chain. The balancing costs about
80 ps of mean insertion delay. The router error was not run again on r05.
