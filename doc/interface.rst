==========================
xcc_engine interface
==========================

The engine is seen from outside through one pixel stream in, one result
stream out, an APB3 register port and the scan ports. Every rule that a
testbench needs to check these is given here. The arithmetic behind the
results is in the specification.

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

- during a core reset, from 3 ``clk`` edges after ``rst_n`` falls, and for
  the 128-cycle bank clear after it rises;
- for one cycle after a beat whose two pixels hit different bins of one
  bank;
- while the first beat of a taken frame waits for a free frame buffer.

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
     - 0x58434301
     - engine identifier
   * - 0x004
     - ``CONTROL``
     - W
     - 0
     - bit 0 ``START``: 1 starts a run; reads 0
   * - 0x008
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``BUSY`` (read only); sticky, write 1 to clear: bit 8
       ``BIN_SUM_SAT``, 9 ``BIN_COUNT_SAT``, 10 ``QUOT_CLAMP``, 11
       ``CORR_SUM_SAT``, 12 ``POWER_SUM_SAT``, 13 ``FRAMING_ERROR``
   * - 0x00C
     - ``IRQ_STATUS``
     - R, W1C
     - 0
     - bit 0 ``RUN_DONE``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 enables ``RUN_DONE`` onto ``irq``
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
     - conflict stall cycles in this run, saturating
   * - 0x088
     - ``FRAMES_DONE``
     - R
     - 0
     - bits 15:0, frames taken in this run
   * - 0x08C
     - ``XFORM_CYCLES``
     - R
     - 0
     - bits 15:0, cycles of the last frame's transform

An access ends with ``pslverr`` and has no effect when:

- the address is not in the table, or a read-only register is written;
- ``START`` is written while ``BUSY`` is set;
- a register marked locked in a run is written while ``BUSY`` is set;
- the core is in reset or in its bank clear.

The ``ID`` reset value reads as ASCII ``XCC`` and version 1.

An APB access takes the four-phase handshake into ``clk`` and back, so
``pready`` rises a few ``pclk`` cycles after the setup phase. The master
must hold the access as APB3 requires.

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
