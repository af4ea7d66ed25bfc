=====================================
r07: frozen RTL to GDS
=====================================

Run r07 took the frozen RTL (82,395 cells) with the fixed outline from a
fresh clone through every stage. It was restarted from the floorplan three
times, each time for a cause that the run itself showed:

1. The first detailed route stopped in its first iteration on the pins of
   every bank buffer:

   .. code-block:: text

      [ERROR DRT-0255] Maze Route cannot find path of net u_bank_0/ram_b_rd_data\[16\] in worker of routeBox ( 71820 31920 ) ( 75810 35910 ).
      Failed to find a path between pin u_bank_3/u_buf_a.u_ram/rdata_out[31] and source aps:

   The macros' pins carry the track offset inside the macro, and the
   buffers' origins, flush with the core edges, put their M4 pins 6 nm off
   the track rows. A first guess, a 3 um row keep-out beside the macros,
   was placed but not routed: it pushed ``core_regs`` across the die and
   placed WNS fell to -287.8 ps (``u_regs/cmd_addr`` to ``ack_rdata``, 1,118
   ps of mostly wire and buffers), so it was reverted. Every macro now
   moves by less than a pitch onto the M4 and M5 tracks
   (``flow/macros.tcl``), and detailed routing passes its first iteration.

2. The CI floorplan check found bank channels of 14.91 um against 15 um at
   the first zone split, which had held the bank zone at exactly four
   columns and channels. The split keeps 1.5 um for the rounding of the
   zone edges now.

Placement and clock tree
========================

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Parasitics
   * - detailed placement, ideal clocks
     - -15.5
     - -32.9
     -
     - placement
   * - after the tree, balance and repair
     - +0.1
     - 0
     - +9.0
     - placement
   * - after global route and its repair
     - -0.6
     - -1.2
     -
     - global route

Zone density at global placement: input 47.0%, banks 45.5%, transform
52.5%, accumulate 47.0%, block 48.6%. The tree repair inserted 4,049 hold
buffers and the global-route repair 122 more. The branch balance put the
groups of ``clk`` sinks between 557 and 681 ps at the slow corner, against a
target of 564 ps.

Global route, with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              657993        225053           34.20%             0 /  0 /  0
   M3              887832        296702           33.42%             0 /  0 /  0
   M4              691524         81736           11.82%             0 /  0 /  0
   M5              713964         48361            6.77%             0 /  0 /  0
   M6              509398         60157           11.81%             0 /  0 /  0
   M7              539602          4346            0.81%             0 /  0 /  0
   Total          4000313        716355           17.91%             0 /  0 /  0

.. image:: r07_place.png
