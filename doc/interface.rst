==========================
xcc_engine interface
==========================

The engine is seen from outside through one pixel stream in, one result
stream out, an APB3 register port and the scan ports. Every rule that a
testbench needs to check these is given here. The arithmetic behind the
results is in the specification.

This is revision 2 of the interface. It adds the error interrupt and leaves
the ports, the result stream and every other register as they were.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Change
   * - 1
     - 1.0
     - first release, ``ID`` reads 0x58434301
   * - 2
     - 1.1
     - error interrupt: ``IRQ_STATUS`` bit 1 ``ERROR``, ``IRQ_ENABLE`` bit 1,
       ``ID`` reads 0x58434302

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - 
     - west
     - core clock, 1.125 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - west
     - two pixels, even in 15:0, odd in 31:16
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - beat accepted when valid and ready, driven by a flip-flop
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a line (beat 63)
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - two 32-bit sums
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - beat accepted when valid and ready
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a run
   * - ``pclk``
     - in
     - 1
     - 
     - east
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - east
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - east
     - byte address, bits 1:0 ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - ``pclk``
     - east
     - APB3 control
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - east
     - write data
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - east
     - read data, valid with ``pready``
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - east
     - end of access
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - east
     - access refused, valid with ``pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - east
     - level interrupt, ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - west
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - east
     - chain outputs

Every input is budgeted from the mean clock arrival at the registers:
pixel stream 310 ps, result stream 445 ps, APB 4.5 ns, scan 4.5 ns (shift
mode only). Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs see
5 fF.

Pixel stream
============

A pixel holds a 12-bit count in bits 11:0 and the bad-pixel flag in bit
15. A frame is 128 lines of 64 beats. ``s_axis_tuser`` marks its first beat
and ``s_axis_tlast`` the last beat of each line. The engine counts beats
and uses ``tuser`` and ``tlast`` only to check the framing, as the
specification describes. ``s_axis_tready`` is low:

- during a core reset, from 3 ``clk`` edges after ``rst_n`` falls, and
  during the 128-cycle bank clear that follows. It rises at the 133rd
  ``clk`` edge after ``rst_n`` rises, when the bank clear ends.
- for one cycle after a beat whose two pixels hit different bins of one
  bank, at the 12th ``clk`` edge after that beat is accepted, one edge
  later for each conflict stall in between. The port stalls there only
  when a beat of any kind was accepted two edges before, or when a beat
  waits in the skid buffer at that edge. One waits there when a conflict
  stall held the port low two edges before, for a beat accepted four edges
  before or one waiting in the skid buffer, and a beat was accepted three
  edges before. Beats without ``tuser`` that arrive while the engine
  waits for a ``tuser`` beat do not count in that rule.
- while the first beat of a taken frame waits for a free frame buffer.

A conflict stall's edge is the one at which it holds ``s_axis_tready`` low,
or would hold it low, as above. The stall comes in between for every beat
accepted from 11 to 2 edges before that edge, and for the beat accepted at
the edge just before it when the port stalled. A beat that earlier
conflict stalls have delayed by n edges counts here as accepted n edges
later. The stall also delays the conflicting beat's own odd pixel by one
edge.

Result stream
=============

At the end of a run the engine sends 1,024 beats, ring by ring from ring 0,
each ring as 32 correlation beats and then 32 power beats.

.. list-table::
   :header-rows: 1

   * - Beat in ring
     - ``tdata[31:0]``
     - ``tdata[63:32]``
   * - ``i`` = 0 to 31
     - correlation sum of lag ``2i``, signed
     - correlation sum of lag ``2i + 1``
   * - ``i`` = 32 to 63
     - power sum of frequency ``2(i - 32)``, unsigned
     - power sum of frequency ``2(i - 32) + 1``

``m_axis_tlast`` is set on beat 1,023 only. A correlation sum is the sum
over the run of Q8.16 quotients, so its units are 2^-16 of the scaled
ratio that ``CORR_SCALE`` sets. ``tvalid`` stays
high and ``tdata`` stays stable until the beat is accepted.

``m_axis_tvalid`` rises at the 4,614th ``clk`` edge after the last beat of
the run's last frame is accepted, or at the 4,613th when the run has one
frame, one edge later for each conflict stall in between, the last beat's
own included.

Registers
=========

Registers are 32 bits at word addresses. Bits not listed read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - R
     - 0x58434302
     - engine identifier
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START``: 1 starts a run, and a write of 0 has no effect and
       ends without ``pslverr``; reads 0
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY`` (read only); sticky, write 1 to clear: bit 8
       ``BIN_SUM_SAT``, 9 ``BIN_COUNT_SAT``, 10 ``QUOT_CLAMP``, 11
       ``CORR_SUM_SAT``, 12 ``POWER_SUM_SAT``, 13 ``FRAMING_ERROR``.
       ``FRAMING_ERROR`` is set at the third ``clk`` edge after the
       offending beat is accepted. ``BIN_SUM_SAT`` and ``BIN_COUNT_SAT`` are
       set at the 15th ``clk`` edge after the beat is accepted, one edge
       later for each conflict stall in between
   * - 0x00C
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bit 0 ``RUN_DONE``, bit 1 ``ERROR``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables ``RUN_DONE`` and bit 1 enables ``ERROR`` onto ``irq``
   * - 0x014
     - ``FRAMES``
     - RW, locked in a run
     - 0
     - bits 15:0, frames in a run (0 counts as 1)
   * - 0x018
     - ``CENTER_X``
     - RW, locked in a run
     - 0
     - bits 15:0, beam center column, signed Q12.4
   * - 0x01C
     - ``CENTER_Y``
     - RW, locked in a run
     - 0
     - bits 15:0, beam center line, signed Q12.4
   * - 0x020 + 4i
     - ``THRESHOLD[i]``, i = 0 to 15
     - RW, locked in a run
     - 0
     - outer bound of ring ``i`` in squared radius, units of 1/256
       pixel squared
   * - 0x060 + 4k
     - ``STOP[k]``, k = 0 to 3
     - RW, locked in a run
     - 0
     - beam-stop rectangle: 6:0 ``X0``, 14:8 ``X1``, 22:16 ``Y0``, 30:24
       ``Y1``, 31 enable
   * - 0x070
     - ``CORR_SCALE``
     - RW, locked in a run
     - 0
     - bits 4:0, scale of the normalized correlation, which is the ratio
       of the intensity to the mask correlation times 2^(CORR_SCALE - 24)
   * - 0x080
     - ``STALL_CYCLES``
     - R
     - 0
     - cycles the intake was held at a frame boundary in this run,
       saturating
   * - 0x084
     - ``CONFLICT_CYCLES``
     - R
     - 0
     - beats in this run whose two pixels hit different bins of one bank,
       whether or not ``s_axis_tready`` fell for them, saturating
   * - 0x088
     - ``FRAMES_DONE``
     - R
     - 0
     - bits 15:0, frames taken in this run. A frame is counted at the
       third ``clk`` edge after its first beat is accepted.
   * - 0x08C
     - ``XFORM_CYCLES``
     - R
     - 0
     - bits 15:0, ``clk`` cycles of the last frame's transform, from the
       edge that launches it, after the frame's last bin update has been
       issued, to the edge that ends it, once its last quotient has settled
       and its running-sum writes have ended

An access ends with ``pslverr`` and has no effect when:

- the address is not in the table, or a read-only register is written;
- a 1 is written to ``START`` while ``BUSY`` is set;
- a register marked locked in a run is written while ``BUSY`` is set;
- the core is in reset or in its bank clear.

The ``ID`` reset value reads as ASCII ``XCC`` and version 2. Revision 1
(release 1.0) reads 0x58434301.

An APB access takes the four-phase handshake into ``clk`` and back.
``pready`` rises at the third ``pclk`` edge after the setup phase, so the
access ends at the fourth. It ends one edge later when the acknowledge's
synchronizer misses, and one edge later when its setup phase directly
follows the end of the previous access, because the request then waits for
the previous acknowledge to fall. The master must hold the access as APB3
requires.

Interrupt
=========

``irq`` is a level, high while a bit of ``IRQ_STATUS`` and its enable in
``IRQ_ENABLE`` are both set. ``BUSY`` is cleared at the first ``clk`` edge
after the edge that accepts the last result beat of a run, and ``RUN_DONE``
is set two edges after that, the third edge after the accept. ``START`` is
taken, and the locked registers can be written, once ``BUSY`` is clear. An
access that the core takes at the edge where ``BUSY`` clears is still
refused. ``ERROR`` is set by every event that sets one of the sticky
``STATUS`` bits 13:8, and also by one whose bit is already set, at the same
``clk`` edge as that bit. Each is cleared by writing 1 to it.

The OR of the enabled bits is registered in ``clk`` and reaches the pin
through a two-flop synchronizer and an output register in ``pclk``. With
the flag that makes five stages, two in ``clk`` and three in ``pclk``. The
``clk`` register follows the flag one ``clk`` edge later, and the pin
follows that register at the third ``pclk`` edge after it changes, 20 to
40 ns later. Here and below, a count of edges through a synchronizer can be
one edge more when its first stage misses the edge.

A write 1 to clear takes effect at the ``clk`` edge at which the core raises
its acknowledge, and the acknowledge reaches ``pready`` through the same
count of ``pclk`` stages. ``irq`` therefore falls within two ``pclk`` cycles
of the end of the clearing write, unless another enabled bit holds it, and
it is low before any later access ends.

Firmware use
------------

``ERROR`` tells that a sticky ``STATUS`` bit was set, or set again, since
``ERROR`` was last cleared, and ``STATUS`` tells which. A handler that finds
``ERROR`` set in ``IRQ_STATUS``:

1. writes 0x2 to ``IRQ_STATUS`` to clear ``ERROR``,
2. reads ``STATUS``,
3. writes back to ``STATUS`` exactly the bits 13:8 that it read as 1.

Every event after step 1 sets ``ERROR`` again, even one whose bit is
already set, so ``irq`` rises again and no event goes unseen. The next pass
may find no new bit, when the event only set again a bit that step 3 then
cleared. A bit that was read as 0 and is set between steps 2 and 3 stays
set, because step 3 writes 0 to it.

Clearing ``ERROR`` after ``STATUS`` can miss an event. An event between the
read of ``STATUS`` and the clear of ``ERROR`` then sets ``ERROR`` only for
the clear to remove it, so ``irq`` does not rise for it. Its bit is seen at the next interrupt
at the earliest, and never when it only set again a bit that step 3
clears.

Events that keep coming, such as updates to a bin whose sum has saturated,
set ``ERROR`` again in every such cycle, so it cannot be cleared while they
last. Firmware that must not be held in its handler can clear bit 1 of
``IRQ_ENABLE`` and poll ``STATUS`` until the run ends. Before it sets bit 1,
firmware should clear ``STATUS`` bits 13:8 and ``ERROR``, which may hold
older events, such as framing errors of beats that arrived ahead of the
first frame start after a core reset.

Events, clears and resets
-------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - ``ERROR`` and ``IRQ_ENABLE``
     - ``irq`` with ``ERROR`` enabled
     - ``RUN_DONE`` and ``STATUS`` bits 13:8
   * - Sticky event only
     - ``ERROR`` set at the ``clk`` edge that sets the ``STATUS`` bit,
       whether or not that bit was set before
     - rises one ``clk`` edge and then 20 to 40 ns after ``ERROR``
     - the event's bit set
   * - Write 1 to bit 1 of ``IRQ_STATUS`` only
     - ``ERROR`` cleared at the ``clk`` edge of the acknowledge
     - falls within two ``pclk`` cycles of the end of the write, unless
       ``RUN_DONE`` is set and enabled
     - unchanged, and ``RUN_DONE`` cleared too when bit 0 is also 1
   * - Sticky event and that write in one ``clk`` cycle
     - ``ERROR`` stays set
     - stays high
     - the same rule holds for ``RUN_DONE`` and each sticky bit against
       its own write 1 to clear
   * - Write 1 to bit 1 while ``ERROR`` is clear
     - ``ERROR`` stays clear, and the access ends without ``pslverr``
     - unchanged
     - unchanged
   * - ``rst_n`` alone asserted
     - ``ERROR`` and both enable bits reset at the fourth ``clk`` edge after
       ``rst_n`` falls, one edge after the reset leaf. An event that meets
       the reset is lost. Accesses end with ``pslverr`` until the bank clear
       has ended, and then read 0.
     - falls 20 to 40 ns after the ``clk`` register is reset, and stays low
       until firmware enables a set bit again
     - reset with ``ERROR``
   * - ``presetn`` alone asserted
     - kept, and events during the reset still set ``ERROR``
     - low from the fourth ``pclk`` edge after ``presetn`` falls. From the
       fourth ``pclk`` edge after it rises ``irq`` shows the pending level
       again, at the edge where an access already presented on ``psel`` is
       taken. That access ends normally and reads the values kept.
     - kept
   * - Both asserted
     - reset as for ``rst_n`` alone. An access taken once ``presetn`` has
       ended gets ``pslverr`` until the core reset and its bank clear have
       ended, and then reads 0.
     - low from the earlier of the two times above, and low after both
       resets
     - reset

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two pixels of a beat in one bin
     - one update with both counts and a count of 2, no stall
   * - Two pixels in one bank, different bins
     - even pixel's update first, odd pixel's one cycle later, one stall
       cycle counted in ``CONFLICT_CYCLES``
   * - Updates to one bin or one word on consecutive cycles
     - each adds to the result of the one before, no stall
   * - ``START`` while busy
     - ``pslverr``, no effect, the run in progress goes on
   * - Configuration write while busy
     - ``pslverr``, no effect
   * - APB access while the core is in reset or bank clear
     - ``pslverr``, no effect
   * - Core reset after an access took effect and before ``pready``
     - the access ends without error; the reset then clears the core
       state, that register included
   * - Result stream held by ``m_axis_tready`` low
     - beat held, engine stays busy, no sum lost; frames arriving meanwhile
       are not taken
   * - A taken frame arriving before its buffer is free
     - first beat held, cycles counted in ``STALL_CYCLES``
   * - Sticky event and a write 1 to clear in the same cycle
     - the bit stays set
   * - ``RUN_DONE`` event and its write 1 to clear in the same cycle
     - the bit stays set
