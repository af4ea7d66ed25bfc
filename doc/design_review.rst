=============
Design review
=============

The plan was reviewed before design work by readers who had no part in it
and were given only the requirements and the plan. Each finding below came
with a failing case worked through the plan. A second round on the plan
added R2-1 to R2-3. R3-1 came from the first global route at the frozen
outline, not from a review, and changed the floorplan. R3-2 came from the
LEF abstract of the routed block. The table gives the fix, or the reason for none, and
the test or run that covers it. A test named here is a run of the top-level
testbench (``+test=NAME``), a unit bench under ``tb/unit``, or a flow run
recorded under ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - DR-1
     - A ring of 56 bins of 16 pixels with an 8-bin beam-stop gap: one
       requantization shift sized for the intensity spectrum rounds the mask
       power spectrum to zero, and every normalized correlation is zero.
     - serious
     - The mask count enters as count << 12. Each power value is stored as
       mantissa and exponent, and the divider applies the exponent
       difference. Quotient clamped with a sticky bit, zero for a mask
       correlation of zero or below.
     - model figures report; ``+test=beamstop_gap``; ``corr_div`` unit vectors
       with a mask correlation of -1, 0 and 1 against numerators of plus
       and minus 2^21
   * - DR-2
     - ``rst_n`` held for 1 us while an APB write to a core register is
       pending gives a lost, doubled or wrongly reported access.
     - serious
     - The core side of the handshake is reset by ``presetn`` synchronized
       into ``clk`` and acts only on a rising request seen after its reset.
       In core reset or bank clear it answers with the error bit. The
       APB-side holds have no reset.
     - ``+test=apb_reset`` (``rst_n`` at its minimum length at each
       ``clk`` offset 0 to 12 against a write and a read);
       ``+test=random_reset``; unit bench ``apb_regs_tb``
   * - DR-3
     - A second run armed during frame 4 of a 4-frame run clears the sums
       while frame 4 is still in transform, or while the readout is held.
     - serious
     - ``START`` is taken only when idle, else ``pslverr`` and no effect.
       ``BUSY`` shows from the command to the last beat.
     - ``+test=two_runs``
   * - DR-4
     - The transform zone holds 17,500 cells at 61% of its free area at
       synthesis, about 80% after scan and repair.
     - serious
     - Zones moved: input 0 to 52, banks 52 to 147, transform 147 to 232,
       accumulate and output 232 to 320 um, with ``corr_div`` under the
       running-sum macro. The split is recomputed at RTL freeze from the
       synthesized areas.
     - zone density report at global placement, runs r01 and r02
   * - DR-5
     - One read port and a shared squarer pair give one power value every
       two cycles, so the second pass cannot be fed in natural order from
       a stream.
     - moderate
     - In-place separation writes both words of a pair back, and the
       second pass then reads the buffer in natural order. The FFT is fed
       contiguous blocks with zeros behind the last.
     - ``+test=workload`` (``transform_stall_cycles``); unit bench
       ``spec_sep_tb``
   * - DR-6
     - Second-pass lags leave in bit-reversed order, so gathered words
       hold lags by class and a natural-order beat needs two words.
     - moderate
     - Correlation sums stay in FFT order in memory and the readout reads
       two words for a correlation beat, about 1,536 cycles a run.
     - ``+test=workload`` (beat-by-beat compare, readout cycles)
   * - DR-7
     - After a random power-up, gated registers keep stale values through
       reset because their gate's enable is itself in reset.
     - moderate
     - The reset leaf is ORed into every clock gate's enable.
     - ``+test=random_reset`` (both resets from random register states);
       ``+test=divider_reset`` (``rst_n`` in each of 24 cycles while
       second-pass words reach the divider, ``STATUS`` read after each);
       the four-state simulation from all-X and the gate-level runs from
       random starts are not run yet
   * - DR-8
     - A beat is accepted at the edge where ``pix_rx`` enters reset, and a
       master already in its access phase when ``apb_if`` leaves reset is
       never served.
     - moderate
     - ``s_axis_tready`` and ``pready`` close one register ahead of their
       logic. ``apb_if`` takes an access with ``psel`` high whatever
       ``penable`` is.
     - ``+test=stream_reset`` (``rst_n`` at 8 offsets while streaming);
       ``+test=apb_reset`` (``presetn`` released with ``psel`` high)
   * - DR-9
     - The locked size of 100,000 cells lets synthesis reach 150,000
       against an estimate of 50,000.
     - moderate
     - No change. The bar is a ceiling against runaway synthesis. The
       design is held to the estimate by ``ANGLES`` and the 54% outline,
       and the first count is recorded against 50,000.
     - first synthesis run record
   * - DR-10
     - The chip's grid adds drop to the block's own 3%.
     - moderate
     - No change. This work hardens the engine alone, with 3% per rail from
       its own supply pins. The integration notes give the measured drop.
     - IR drop at sign-off
   * - R2-1
     - A ring valid only at angles 0 to 15: at lag 32 the true mask
       correlation is zero, but rounding residue of +3 with the numerator
       left by the zeroed DC term gives a quotient near -325, which clamps
       to -128 and enters the sums.
     - serious
     - The map of non-empty bins is kept for each ring, and the quotient
       is forced to zero at every lag with no mask overlap, in the model
       and in ``corr_div``.
     - ``+test=beamstop_gap``; ``corr_div`` unit vectors with empty overlap
   * - R2-2
     - The block exponent needs the maximum over all 64 power values, but
       separation writes words before it has seen them all. A fixed 22-bit
       window loses weak rings, and a running exponent leaves one ring at
       several scales.
     - serious
     - Each power value is stored with its own 6-bit exponent (56 of the
       64 bits), and the second-pass read aligns every value to the ring's
       largest exponent.
     - ``spec_sep`` unit vectors (weak ring, full-scale ring, all zero);
       ``+test=workload``
   * - R2-3
     - Geometry written during a run lands at an arbitrary pixel, so one
       frame is binned with two geometries without any status.
     - moderate
     - ``FRAMES``, ``CENTER_X``, ``CENTER_Y``, ``THRESHOLD`` and ``STOP``
       are locked from the accepted ``START`` to the last readout beat.
       Writes meanwhile end with ``pslverr`` and no effect.
     - ``+test=registers``
   * - R3-1
     - The running-sum macro turned (R90) has ``rd_out[0]`` 24 nm from the
       end of a VSS bar on M4, reachable only along M4's non-preferred
       direction, and the router stops with no access point for it.
     - serious
     - At the frozen outline the core is 85.6 um tall, so the 84 um macro
       stands upright (MY) against the north edge with its pins facing
       east, and the accumulate units sit east of it.
     - runs r05 and r06 (failure), r07 (global route)
   * - R3-2
     - The chip places the die, not the core. With a 2.16 um margin on
       every side, the frozen core of 342.85 x 85.59 um gave a die of
       347.17 x 89.91 um, 3.86 to 1 against four to one, and a column of
       eight engines 35 um taller than planned.
     - moderate
     - The margin is two rows (0.54 um) on the north and south edges, which
       carry no pins, and 1.944 um on the east and west edges. The core,
       zones, macros and pins keep their places in the core, and the die is
       346.734 x 86.670 um, 4.001 to 1.
     - ``make check-floorplan`` in CI (die ratio 3.96 to 4.04, area at most
       31,214 um2); run r15

Release 1.1, interface revision 2
=================================

Release 1.1 adds the error interrupt as a functional ECO on the routed
database of release 1.0. We reviewed it as a change to the architecture:
the patch to ``core_regs`` (``eco/rtl.patch``), the ECO stage
(``eco/eco1.tcl``) and the revision 2 text of the specification, the
interface specification and the integration notes. Each case was worked
through ``reset_ctrl``, ``apb_if`` and the patched ``core_regs`` cycle by
cycle. The register, interrupt and reset cases were also simulated in
Icarus with a directed bench around those three modules, and release 1.0's
testbench and ``apb_regs_tb`` were run unchanged on the patched RTL. A
monitor on the six sticky event sources ran with ``+test=registers`` and
``+test=framing``, and one on the saturation outputs of ``run_accum`` with
``run_accum_tb``. Each reported a source held high behind a closed clock
gate on a deliberately broken copy (``write_valid`` taken out of the bank's
gate enable, ``corr_sat`` made to hold itself).

Rows marked "none" are cases that hold. Their last column names the test
that must cover them. The testbench of revision 2 is written from the
interface specification and applied by ``eco/tb.patch``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - ``ERROR`` and ``RUN_DONE`` set. A framing error reaches
       ``sticky_event`` at the edge that also registers ``take`` for a
       write of 0x2 to ``IRQ_STATUS``. At the next edge ``error_flag`` is
       (1 and not 1) or 1, so it stays set, and ``RUN_DONE`` stays set.
       With the event one edge earlier ``ERROR`` is cleared while
       ``FRAMING_ERROR`` stays set in ``STATUS``. One edge later it is
       cleared and set again. Holds, as the rule for ``RUN_DONE``.
     - none
     - No change. ``ERROR`` and the ``STATUS`` bits take the same
       ``sticky_event`` register against the same ``write_ok``, so they
       agree on which events met the clear.
     - unit bench ``apb_regs_tb``: an event armed on the core's ``take``
       at offsets -1, 0 and +1 against a write of 0x2, ``IRQ_STATUS``
       read as 0x1, 0x3 and 0x3
   * - E2
     - A write of 0x1 taken at the edge of an error event: ``RUN_DONE``
       cleared and ``ERROR`` set, whether it was set before or not. A
       write of 0x3 with an error event leaves 0x2, and with a
       ``RUN_DONE`` event leaves 0x1. A write of 0x2 leaves ``RUN_DONE``,
       0x3 clears both, 0xFFFFFFFC changes nothing. A ``STATUS`` write
       never changes ``ERROR``, and an ``IRQ_STATUS`` write never changes
       ``STATUS``. Holds.
     - none
     - No change. ``error_clear`` and ``run_done_clear`` decode bits 1 and
       0 of one write on their own.
     - ``apb_regs_tb``: writes of 0x1, 0x2, 0x3 and 0xFFFFFFFC with both
       flags set, and 0x1 and 0x3 with an error or a ``RUN_DONE`` event
       armed on ``take``; ``+test=registers``: ``IRQ_STATUS`` under the
       full mask after each write
   * - E3
     - "Sets, or sets again": ``error_flag`` takes the OR of
       ``sticky_event``, not the rise of ``sticky``, so an event whose bit
       is already set sets ``ERROR`` again. A source held high as a level
       would set it in every cycle and make it impossible to clear. Each
       of the six sources is a registered pulse per event (``pix_rx`` per
       accepted beat, ``bin_bank`` per add, ``corr_div`` per quotient,
       ``run_accum`` per word added), and the gated ones are clocked in the
       cycle after they rise (``write_valid``, ``out_valid``, ``port_en``
       in the gate enables). Holds. The monitors found no source high
       behind a closed gate in ``+test=registers`` (49 saturation trains,
       14 clamp trains), ``+test=framing`` and ``run_accum_tb`` (48
       correlation and 48 power sum saturations, one cycle each).
     - none
     - No change. A later change to a gate enable of ``bin_bank``,
       ``corr_div`` or ``run_accum`` must keep the source's clock running
       in the cycle after a pulse.
     - ``+test=sum_saturation``: ``ERROR`` cleared alone after the first
       saturating frame is set again by the next one while ``STATUS`` is
       never cleared; after the run, ``ERROR`` cleared with no traffic
       stays clear
   * - E4
     - The read mux returns ``{30'd0, error_flag, run_done_flag}`` and
       ``{30'd0, error_enable, irq_enable}``, and a write keeps only bits
       1:0 of ``IRQ_ENABLE``. 0xFFFFFFFF read back as 0x3, 0xFFFFFFFC as 0,
       and ``IRQ_STATUS`` read 0x3 after a write of 0xFFFFFFFC. Holds.
     - none
     - No change.
     - ``+test=registers``: readback with the ``IRQ_ENABLE`` mask 0x3;
       ``apb_regs_tb``: 0xFFFFFFFE written to ``IRQ_ENABLE`` reads 0x2
   * - E5
     - ``rst_n`` alone for 16 ``clk`` cycles with ``ERROR`` set and
       ``IRQ_ENABLE`` at 0x3. The reset leaf rises at the third ``clk``
       edge, and ``error_flag``, both enables and the ``clk`` register of
       ``irq`` fall at the fourth. The pin falls 26.5 ns later. An access
       set up at the first ``pclk`` edge after ``rst_n`` rises ends with
       ``pslverr`` and reads 0 (bank clear). After the clear ``IRQ_STATUS``,
       ``IRQ_ENABLE`` and ``STATUS`` read 0 and ``irq`` stays low. Holds, as
       the interface specification states.
     - none
     - No change. Firmware enables ``ERROR`` again after every core reset,
       as the integration notes say.
     - ``+test=apb_reset``: ``rst_n`` at its minimum length with
       ``ERROR`` pending and enabled, ``irq`` low within 40 ns of the reset
       leaf, an access at the first ``pclk`` edge after the reset ends with
       ``pslverr``, then ``IRQ_STATUS`` and ``IRQ_ENABLE`` read 0
   * - E6
     - ``rst_n`` in mid-frame while the source keeps streaming. After the
       bank clear every remaining beat of that frame is accepted while
       ``pix_rx`` waits for ``tuser``, and each one sets ``FRAMING_ERROR``
       and ``ERROR``, up to 8,191 cycles in a row. Firmware that enables
       ``ERROR`` right after the reset takes an interrupt at once, and
       cannot clear ``ERROR`` until the next frame start.
     - moderate
     - No RTL change. This follows from the framing rules of release 1.0
       and the "sets again" rule. The interface specification (Firmware
       use) tells firmware to clear ``STATUS`` bits 13:8 and ``ERROR``
       before it sets bit 1 of ``IRQ_ENABLE``.
     - ``+test=stream_reset``: ``rst_n`` at beat 517 with the stream going
       on, ``STATUS`` reads ``FRAMING_ERROR`` and ``IRQ_STATUS`` reads
       ``ERROR`` after the next frame start, and a clear of both then holds
   * - E7
     - ``presetn`` alone for 4 ``pclk`` cycles with ``ERROR`` pending and
       enabled. The pin falls at the fourth ``pclk`` edge after
       ``presetn`` falls. ``ERROR`` and ``IRQ_ENABLE`` are kept, since they
       are reset by ``rst_n`` only. The pin rises again at the fourth
       ``pclk`` edge after ``presetn`` rises, the edge at which an access
       already presented on ``psel`` is taken, and that access reads 0x2
       without ``pslverr``. Holds, as specified.
     - none
     - No change. The integration notes tell firmware that an APB reset
       alone keeps the enables and ``ERROR``, so ``irq`` shows a pending
       source again.
     - ``+test=apb_reset``: ``presetn`` at its minimum length with
       ``ERROR`` pending and enabled, ``irq`` low during the reset and high
       again after it, ``psel`` high at release, the access reads 0x2 and
       ``IRQ_ENABLE`` reads 0x2
   * - E8
     - The ``irq`` crossing. Its source is the single flop ``u_regs.irq``
       in ``clk``, followed by a ``sync_2ff`` and the output flop in
       ``pclk``, so the pin cannot glitch, and a level cannot be missed.
       Over 200 events at a drifting clock phase the pin rose 22.3 to
       32.2 ns after the event input. It fell at the same ``pclk`` edge as
       ``pready`` of the clearing write every time, because the core
       answers within about four ``clk`` cycles, well inside one ``pclk``
       period. A source set and then disabled within one or two ``clk``
       cycles gives a pin pulse of one ``pclk`` period or none, and the
       handler then finds no enabled bit. Holds.
     - none
     - No change. The interface specification gives 20 to 40 ns from the
       ``clk`` register and a fall within two ``pclk`` cycles of the end of
       the clearing write, both with margin.
     - ``+test=framing``: ``irq`` high within four ``clk`` cycles and
       40 ns of the first misplaced beat accepted, and low by two ``pclk``
       cycles after ``pready`` of the clearing write
   * - E9
     - A handler clears ``FRAMING_ERROR`` in ``STATUS`` first. Before its
       write of 0x2 to ``IRQ_STATUS`` a bin saturates, which sets
       ``BIN_SUM_SAT`` and ``ERROR``, and the write then clears ``ERROR``.
       Simulated: ``STATUS`` reads 0x100 with ``IRQ_STATUS`` at 0 and
       ``irq`` low, so the saturation raises no interrupt.
     - moderate
     - No RTL change. The interface specification (Firmware use) gives
       the order: clear ``ERROR``, read ``STATUS``, write back the bits
       read. With that order the same event keeps ``irq`` high.
     - ``apb_regs_tb``: both orders with an event between the two writes,
       outcomes as the interface specification states
   * - E10
     - Release 1.0's testbench on the patched RTL: ``+test=registers``
       ends with 7 misses, among them ``IRQ_STATUS`` read 0x3 where 0x1 is
       expected after the saturation run, and ``+test=framing`` with 2.
       ``ERROR`` shows in ``IRQ_STATUS`` after any sticky event whether it
       is enabled or not. Release 1.0 firmware that compares
       ``IRQ_STATUS`` with 1, or waits for it to read 0 after clearing bit
       0, misreads or hangs. The integration notes say that such firmware
       sees no change while it writes 0 to bit 1.
     - moderate
     - No RTL change. Masking the read by the enable would hide events
       from polling firmware. The integration notes must say that bit 1
       reads 1 after any sticky event, so firmware for release 1.0 must
       test bit 0 alone.
     - ``+test=framing`` with ``IRQ_ENABLE`` at 0x1: ``irq`` follows
       ``RUN_DONE`` alone and ``IRQ_STATUS`` reads 0x3
   * - E11
     - ``ID`` reads 0x58434302. Its consumers are ``core_regs`` (in the
       patch), ``ID_VALUE`` in ``tb/xcc_tb.v`` and in ``apb_regs_tb``, the
       model, the register and revision tables of the interface
       specification and the integration notes. Release 1.0's benches on
       the patched RTL miss on every ``ID`` read (3 in
       ``+test=registers``, 12 in ``+test=stream_reset``, 11 in
       ``apb_regs_tb``). ``reset_x_tb`` reads ``ID`` without judging its
       value. The ECO's ``design.json``, its sign-off configuration and the
       limits do not name it.
     - moderate
     - ``eco/tb.patch`` sets ``ID_VALUE`` to 0x58434302 in both benches,
       and the release notes gain an entry for 1.1. ``reset_x_tb``, the
       sign-off files and release 1.0's cases need no change.
     - ``+test=registers``: ``ID`` at reset, at a byte address and after
       refused writes; ``apb_regs_tb`` ``ID`` reads
   * - E12
     - Release 1.0's cases are frozen in ``tests/cases``, and their
       ``summary.txt`` gives ``irq_status 0x1`` for ``framing``,
       ``saturation`` and ``sum_saturation``, where revision 2 reads 0x3.
       The revision 2 bench reads these files through ``eco/design.json``.
     - moderate
     - The bench derives ``ERROR`` from ``status_sticky``: any sticky bit
       set at the end of a run means ``ERROR`` is set, because these cases
       do not clear it before the end of the run. The model of revision 2 keeps ``ERROR`` for
       its own checks.
     - ``+test=framing``, ``+test=registers`` and ``+test=sum_saturation``
       expect 0x3 at the end of the run
   * - E13
     - E1, E2 and E9 need an event on the exact ``clk`` edge of the core's
       ``take``, which only ``apb_regs_tb`` can arm. ``make unit``
       compiles ``rtl/`` of release 1.0, and the sign-off bench runs
       ``xcc_tb`` alone, so no run checks these cases on revision 2.
       Release 1.0's ``apb_regs_tb`` on the patched RTL ends with 17 of 833
       checks failed (11 ``ID``, 5 ``IRQ_STATUS``, 1 ``IRQ_ENABLE``).
     - moderate
     - ``eco/tb.patch`` updates ``apb_regs_tb``, and make runs it on
       ``build/eco1/src`` in ``own-checks-eco1`` and in CI.
     - ``apb_regs_tb`` on ``build/eco1/src``, all checks passing
   * - E14
     - ``eco/eco1.tcl`` gives each new flop the ``CLK`` net of its chain
       successor, the nearest ``clk`` flop in a short chain. The chain
       order file marks every flop of the ``clk`` domain as ``clk``,
       including those behind a ``clock_gate``, and ``run_accum``,
       ``corr_div`` and ``result_tx`` sit by ``core_regs``. With a
       successor in ``run_accum``, ``error_flag`` is clocked only while
       ``control_clk`` runs, so a framing error between runs is not taken,
       a write 1 to clear is lost, and ``irq`` follows a stale ``ERROR``.
     - serious
     - A successor qualifies only when its ``CLK`` net reaches the ``clk``
       port through buffers and inverters, and the new flop takes that
       net with the ``SI`` and ``SE`` nets. The leaf of ``u_regs/irq`` was
       tried first, but it left the shift path into a successor on another
       leaf 4.6 ps short of hold at FF (61 ps of skew), so each new flop
       shares its successor's leaf. The stage tests its clock trace on
       ``u_regs/irq`` (ungated) and on a ``run_accum`` clock gate (gated)
       before it is used.
     - a check on the ECO database that the clock pins of both new flops
       reach ``clk`` through buffers only; ``+test=framing`` on the ECO
       netlist with framing errors while no run is active
   * - E15
     - Scan of the new flops. Both are ``SDFH``. Their functional reset is
       in the ``D`` logic, so shift mode has no reset to hold, and in
       capture it comes from the reset leaf, itself a scan flop. Each goes
       into a chain that is a flop short, ahead of a ``clk`` flop whose
       predecessor is a ``clk`` flop, so never beside a lockup latch nor at
       a chain end. Release 1.0's 10,817 flops (one chain of 1,353, seven
       of 1,352) become 10,819 (three of 1,353, five of 1,352). The two
       chains that grow change their inversion, which the new chain order
       file carries. Holds. ``check_floorplan.tcl``, which checks lockup
       latches, chain ends and the order of bands, is not run on the ECO
       database.
     - none
     - No change to the plan. The chain count in the integration notes
       becomes 10,819 for release 1.1. Make runs the scan checks of
       ``check_floorplan.tcl`` on the ECO database.
     - ``own-checks-eco1`` scan shift on the ECO netlist with the new
       chain order file (8 chains of 1,352 to 1,353 flops); the scan
       checks of ``check_floorplan.tcl`` on the ECO database

Release 1.2, speed grade at 1.25 GHz
====================================

The grade's plan (the specification's section Speed grade at 1.25 GHz,
with run r21's measurement of release 1.1 at 800 ps) was reviewed before
the grade's implementation by a reader who had no part in it and was
given only the requirements and the plan. Each case was recomputed from
r21's paths, the grade's constraints and the kit's Liberty. The plan was
then fixed as below. G-1 to G-5 are faults, and the rows marked "none"
are cases that held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G-1
     - Bank accumulate loop, ``u_bank_0/u_buf_b.u_ram`` to
       ``write_a_data[41]`` in r21: the macro is clocked at 556.7 ps
       (late) and the gated write register at 468.3 ps (early), and the
       two share only the root buffer (8.6 ps of pessimism removed).
       Nominally the macro is 37.3 ps late, and the 5% derate on two
       unshared branches adds 51 ps. Balanced to the register, the loop
       still leaves +5.8 ps, so the plan's 509 ps is about 468 ps, and
       ten stages of 45 ps give -4 ps. Feeding the macro from a clock
       gate's output would lose the read in a cycle after an idle one.
     - serious
     - The loop's budget counts the derate on the unshared tree. A
       macro's clock is never taken from a gate's output. The grade
       keeps the release's macro clocks and checks the loop from the
       tree on; if it fails after routing, each bank's macros are fed
       from the net that feeds that bank's write-register gates.
     - grade's timing after the tree and after routing (loop classes of
       ``make grade-measure``); ``signoff`` timing at SS
   * - G-2
     - Port budgets: ``m_axis_tready`` to ``u_tx/next_ring[0]`` in r21
       gets 213.3 ps from the port to D, against the plan's 280 ps,
       because the plan left out the derate between the reference
       register and the port register (about 51 ps) and the 40 ps
       window. The hold and port buffers take 72.6 ps and the four
       gates 221.5 ps. The result outputs get 235 to 277 ps and the
       pixel inputs 323 to 359 ps, against 330 and 410 ps.
     - minor
     - Budgets restated with both terms. ``m_axis_tready``'s gates take
       SLVT and the first gate's load is split in repair.
     - ``signoff`` port and timing groups at SS and FF
   * - G-3
     - Register to register: the plan's 650 ps used an SLVT flop's
       clock-to-output (55 ps) where the flops are RVT (96 to 98 ps at
       SS), and no clock derate. r21's worst register paths leave 514 to
       582 ps nominal.
     - minor
     - Restated as about 580 ps.
     - grade's timing after the tree
   * - G-4
     - Hold after an SLVT swap: one launching flop swapped from RVT to
       SLVT is 14.0 ps faster at FF, more than the flow's 10 ps hold
       margin. A scan step on one leaf with +27.7 ps falls to +13.7 ps,
       and to -1.3 ps if its capturing leaf also gets an ECO clock stage.
     - minor
     - Every repair runs setup first and hold at FF last, and no Vt swap
       follows its hold repair.
     - ``signoff`` hold at FF and TT; the ECO log's hold at FF after its
       last edit
   * - G-5
     - Crossing and reset bounds: the plan said every bound ends at a
       synchronizer's first stage. Six of the eleven do not: the request
       fields end at ``core_regs`` (needs the request's wire plus two
       ``clk`` periods), the acknowledge fields at ``apb_if`` (two
       ``pclk`` periods), and ``scan_in``, ``scan_out`` and the lockup
       latches bound nothing in mode ``func``.
     - minor
     - Bounds tabulated with their end points and what the logic
       needs. Each stays at one core period, tighter than its need.
     - ``signoff`` crossings and timing groups
   * - G-6
     - Vt cap: the twiddle multiplier and the squarers held 9,588 of
       release 1.0's 88,637 cells (10.8%), under the 35% cap even in
       SLVT. Synthesis leaves 75.8% RVT against the 30% floor. Holds.
     - none
     - No change.
     - own Vt check on the grade's routed database
   * - G-7
     - Static drop at the grade's power: 1.89% x 889/800 = 2.10%;
       leakage stays near 1 mW even at 35% SLVT, and SLVT's higher
       internal power adds at most about 8%, so the drop stays at or
       below 2.3%. Holds.
     - none
     - No change.
     - ``signoff`` power and IR groups
   * - G-8
     - Skew and insertion targets of 54 ps and 585 ps against release
       1.1's 52.2 and 564.3 ps: 1.8 ps and 20.7 ps of room. The rule
       that scales them is the plan's own. Throughput: 8,192 cycles of
       800 ps are 6.55 us, every latency is in cycles. The flow's
       eleven-cycle scan multicycle is 8.8 ns at 800 ps and leaves
       4.27 ns. Synthesis at 800 ps gives the same netlist, as ABC's
       speed script has no delay target. Holds.
     - none
     - No change.
     - ``scripts/clock_figures.tcl`` on the grade; bench
       ``+test=workload``

Run r22 covered the rows above on the grade's routed database. The loop
of G-1 met 800 ps with the release's macro clocks, at +6.3 ps from the
forwarding register and +9.7 ps from a macro read at SS, which is under
the +20 ps the review asked of it, so it stands as a known weakness and
the fallback is not built. ``m_axis_tready`` (G-2) has +8.6 ps, and hold
at FF after the last repair is +5.1 ps (G-4). Sign-off's port, clock,
crossing, power and drop groups passed (G-2, G-5, G-7), and the clock
figures were 43.5 ps of skew and 560.8 ps of insertion at SS (G-8).

Spare cells (release 1.3)
=========================

The plan's section Spare cells was reviewed by readers who had no part in
it. They worked each case through the plan and recomputed its figures from
the kit's Liberty at SS and LEF, from release 1.2's routed database with its
extraction at SS and FF, and from a placed trial of the clusters (123
clusters). One tied cluster was also added to release 1.2's database in
memory and timed, to see what the timer makes of it. S-1 to S-7 are
faults, and the rows marked "none" are cases that held.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S-1
     - The budget's cell delays. At SS, with a 20 ps input slew and one
       flop pin of load, the Liberty gives ``INVx1`` 13 to 15 ps,
       ``NAND2x1`` 14 to 20 ps, ``BUFx2`` 30 to 33 ps, ``XOR2x1`` 15 to
       38 ps and ``AO22x1`` (RVT) 32 to 42 ps, before the 5% derate, where
       the plan allows 15 to 30 ps. A register fix through the spare
       ``AO22x1`` at 20 um takes 22 ps on the first leg and 51 to 61 ps for
       the mux driving 20 um and a flop, 77 to 87 ps with the derate, not
       70 ps. A leg driven by a spare ``BUFx2`` costs 11 ps of wire (20 um
       at 3.2 ps/fF), plus the buffer's own 30 ps, not 22 ps. Halving the
       distance does not double the clusters: a 7 um half diagonal needs a
       grid of about 13 by 47, six times as many.
     - moderate
     - The plan gives the budget by cell kind, from the Liberty with the
       derate (about 61 ps for ``INVx1``, 67 ps for ``NAND2x1``, 77 ps
       for ``XOR2x1`` and 87 ps for ``AO22x1`` at 20 um), states the
       claim against those figures, and gives the cluster count against
       distance as six times for half the distance.
     - ``make spare-report`` (covering distance by kind)
   * - S-2
     - A new register read back in ``core_regs`` (a flop, an inverter and
       an ``AO22x1`` spliced after the read mux). At 800 ps the grade's
       ``ack_rdata`` bits have +23.0 ps (bit 23), +27.9 (11), +30.1 (18),
       +31.5 (3), +38.4 (20) and +44.5 ps (5) at SS, and 23 of the 32 are
       under 70 ps. Each bit's last stage is an LVT gate beside its flop
       (``OA21x2`` on 20 bits). In the trial the nearest LVT ``AO22x1`` lies
       4 to 9 um from both, which adds 30 to 45 ps, so bits 23, 11, 18 and
       3 fail on every arc and bits 20 and 5 on the slowest. Even with no
       wire the LVT ``AO22x1`` takes 25 to 33 ps with the derate, more than
       bit 23's slack. A metal-only change cannot swap Vt or size cells,
       which is how release 1.1 closed this path (16 LVT swaps, run r19),
       so "the LVT cells, a buffer or a nearer cluster" do not close it.
     - serious
     - The clusters of the ``core_regs`` grid also hold an ``AO22x1`` and
       a ``NAND2x1`` in SLVT (19 to 26 ps for the ``AO22x1``, before the
       derate). A read-back term joins the read mux at an input whose own
       slack covers the spare, never after the last stage, and a read
       data bit with less slack than the SLVT mux's figure needs the base
       layers for a new stage (specification, Spare cells; release note).
     - ``make spare-report`` (SLVT kinds within 20 um of every
       ``core_regs`` cell); ``signoff`` timing on the spare database
   * - S-3
     - The register fix. ``SDFHx1`` has ``CLK``, ``D``, ``SE``, ``SI`` and
       only a ``QN`` output, with no reset pin, and every register of
       ``core_regs`` has a synchronous reset and an enable
       (``$_SDFFE_PP0P_``). A reset, enabled bit is
       ``NOR2(rst, AOI22(en, wd, en_n, q))``, which needs ``INVx1`` for
       ``en_n``, ``INVx2`` for ``q`` from ``QN``, ``AOI22x1`` and
       ``NOR2x1``, and a further gate to read it back. That is four or
       five gates, not a mux and an inverter. Each further bit needs
       another cluster's flop, and the trial has six spare flops within
       20 um of the read data registers.
     - minor
     - The plan states the register bit as a flop, two inverters, an
       ``AOI22x1`` and a ``NOR2x1``, with a read gate, and a register of
       more than one bit as one cluster a bit. The mix holds one bit a
       cluster as it stands.
     - ``make spare-report`` (spare flops within 20 um of each
       ``core_regs`` register)
   * - S-4
     - Sign-off's ``frozen`` check keeps ``clock_tree`` for release 1.3,
       and that item compares every cell with a clock pin and what drives
       it. Each tied spare flop is therefore a new sink, on its tie net,
       123 in the trial, and the check fails although no tree cell moved.
       The plan's "the clock tree does not see the spares" is true of the
       timer, not of this comparison.
     - moderate
     - The ``[frozen]`` table of the spare level names the spare flops
       (``spare_c*_flop``) under ``except``, with its reason, as the only
       cells with a clock pin that release 1.3 adds.
     - ``signoff`` frozen
   * - S-5
     - The project's own checks on release 1.3. ``check_floorplan.tcl``
       counts every ``SDFH`` cell as a scan flop, so on the trial it finds
       10,819 flops in the chains against 10,942 ``SDFH`` cells and fails.
       The unloaded-cell check finds 2,091 spares with open outputs.
       OpenSTA's ``check_setup -verbose`` lists each tied ``CLK`` as an
       unclocked register pin, which ``flow/check_placed.tcl`` reports as
       a failure. The plan does not say how these checks treat spares.
     - moderate
     - The plan states that the own checks know spares by name alone
       (``spare_*``). The floorplan and scan check leaves them out of its
       flop count, the unloaded check leaves them out, and negative runs
       show both checks failing with the spares counted and the unloaded
       check still failing on release 1.1's unloaded cells.
       ``check_placed.tcl`` runs only on placed databases, which hold no
       spares.
     - ``make own-checks-spare``; ``make own-unloaded-spare-negative``;
       ``make check-floorplan-spare-negative``
   * - S-6
     - A used spare flop joins a chain "ahead of its neighbour on that
       leaf". The grade's chains hold 1,353 flops in three and 1,352 in
       five (10,819), so a flop joined to a long chain gives 1,354 against
       1,352, and the scan check (lengths within one flop) and the eight
       balanced chains fail. A spare flop left out of the chains and
       listed as unscanned breaks full scan.
     - moderate
     - The plan now has a used spare flop join one of the five short
       chains, ahead of a ``clk`` flop of that chain on the same ungated
       leaf, never beside a lockup latch or at a chain end (as E14 and
       E15). A change that needs more flops than there are short chains
       near it is not made in metal, and the unscanned option is gone.
     - scan checks of ``check_floorplan.tcl`` and ``make own-scan`` on
       the ECO database with its chain order file
   * - S-7
     - The count. The grid is 5 by 21, and 100 of its 105 cells hold
       standard cells, so the grid alone gives the plan's "about 100"
       before the ``core_regs`` and result path grids and the cells added
       for cover. Fifteen of the 100 centres lie inside a macro (the eight
       bank macros and the running-sum macro). The trial has 123 clusters,
       2,091 spares and 123 ties (2,214 cells, spares 2.3% of 92,183),
       against 1,700 and 1.8%.
     - minor
     - The plan gives the count as following from the rule, not as a
       target, with a floor of 1%, and the run record gives the count.
     - ``make spare-report``
   * - S-8
     - Covering distance on the real core (342.846 by 85.590 um). Five
       rows of 17.118 um, and columns of at most 16.88 um to keep the half
       diagonal at 17 um, give 21 columns of 16.326 um. The half diagonal
       is 16.72 um, and with 3 um of spread the farthest cell is 19.72 um
       away, under 20 um. In the trial, clusters in the channels between
       bank macros spread up to 11.6 um from their middle, and the added
       clusters took up the rest. The worst cell (``u_xform/_3030_``,
       beside bank 2's buffer A) is 19.9 um from its nearest complete
       cluster. The transform zone is not the
       tight one: it has 11,000 um of free row and 1,583 free runs of a
       flop's 25 sites, the most of any zone. Holds.
     - none
     - No change, except that the step that adds clusters at a cell's own
       place stops with an error when such a cluster cannot be completed
       within 20 um, rather than looping, as the plan now says.
     - ``make spare-report`` (worst covering distance and its cell)
   * - S-9
     - Fill after a spare. ``FILLERxp5`` is one site wide, so every gap
       refills, and the grade already holds 31,000 of them. The kit's deck
       has no width or spacing rule on the Vt layers, only that LVT, SLVT
       and SRAM Vt never overlap, and the grade abuts RVT, LVT and SLVT
       cells and fill and passed DRC. Spares take only fill and decap
       sites, so none of the 4,738 taps moves and the 30 um latch-up rule
       is met as before. The trial removed 2.7% of the decap row (34,628 to
       33,704 um), which the static drop does not count. Holds.
     - none
     - No change. The fill comes out before the route and the flow's
       fill step puts it back after, as in the ECO stages.
     - ``signoff`` drc, placement and ir
   * - S-10
     - Tie cells and the logic checks. One ``TIELOx1`` holds 40 input
       pins (four on the flop, 36 on the 16 gates), 32.5 fF at SS.
       ``TIELOx1`` has no ``max_capacitance``, ``max_fanout`` or timing
       arc in the kit's Liberty, and the grade sets no such limit, so
       ``electrical`` has nothing to judge. The timer reads the tie's
       constant function, so ``CLK`` and ``D`` are 0, and ``constrained``
       and ``crossings`` skip constant clock pins. ``structure`` judges
       constant outputs and unread inputs at the block's ports only, and
       every spare input is driven. ``equiv`` compares only registers that
       an output or a macro can see, which no spare flop is. Holds. The
       plan's "each input goes to its own ``TIELOx1``" reads as one tie
       per pin, against the table's one tie a cluster.
     - none
     - The tie-off now reads one ``TIELOx1`` a cluster, serving that
       cluster alone.
     - ``signoff`` structure, equiv, electrical, constrained and
       crossings
   * - S-11
     - Metal only. Cell pins are on M1 and the router starts at M2, so
       taking an input off its tie net, and wiring a used flop's ``CLK``
       to a leaf, ``SE`` to ``scan_en`` and ``SI`` and ``QN`` into a chain,
       are all cuts and wires on V1 and above. ``base_layers`` compares
       cells and their places, fill included. Holds.
     - none
     - No change.
     - ``signoff`` frozen (``base_layers``) on the ECO database
