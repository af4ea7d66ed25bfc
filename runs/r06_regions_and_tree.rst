=====================================
r06: region guides, balanced tree
=====================================

Run r06 (commit a4d6a04) took the RTL of run r04 (86,836 cells) from a
fresh clone through the flow with the region guides of
``flow/regions.tcl``, the clock tree with its branch balance, and the scan
ports on their shift budgets. It was stopped in global routing by the same
router error as r05, with the running-sum macro now on the M5 track grid:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_accum/u_sums.u_ram/rd_out[0] (fakeram7_256x256).

Placement
=========

The region guides hold the lanes, the bank logic, the transform and the
accumulate units in their zones during the first spread of global
placement, and are removed before the timing-driven passes. Placed WNS at
the slow corner with ideal clocks went from -87.5 ps (r04) to -43.7 ps,
and TNS from -1.75 to -1.94 ns.

.. code-block:: text

   detailed place report_wns
   wns max -43.65

Zone density at global placement: input 48.2%, banks 45.8%, transform
54.3%, accumulate 45.6%, block 48.9%.

Clock tree
==========

After the tree, the balance and the repair at both corners:

.. code-block:: text

   [INFO RSZ-0032] Inserted 5528 hold buffers.
   worst slack max -8.34
   worst slack min 4.11
   tns max -11.97

The first balance let its target follow the latest group after each pass,
and a tree buffer that drives both registers and leaf buffers took its
chain at the input, so its leaves were delayed twice. Group means after the
second pass ran from 634 to 745 ps. The balance now keeps the target of the
first measurement, puts a chain ahead of a group's own registers, and uses
each group's measured delay per buffer (commit c68c0b7).

Router access
=============

Turned (R90), pin ``rd_out[0]`` of the 256x256 lies 24 nm from the end of a
VSS bar on M4, so it can only be left along M4's non-preferred direction.
A trial of ``pin_access`` with via-in-pin on M4 and M5 on the r06 tree
database made every bank buffer's ``rdata_out[0]`` fail the same way, and
those pass upright because they are left westward along M4. At the frozen
outline the core is 85.6 um tall, so the macro now stands upright (MY)
with its pins facing east (review row R3-1). Pin access on the r07
placement passes.

The run was not taken further, and its tree was not timed at sign-off.
