=============================================
Run r27: interface latencies in simulation
=============================================

r27 measured, on the RTL, the edge counts that the interface specification
gave only as "a few cycles" or not at all, and the points where its text
and the specification's run control did not match the design. No RTL,
constraint, flow or test changed, and no flow stage ran.

We ran the top testbench (``tb/xcc_tb.v``, 889 ps, seed 1) with a monitor
module beside it as a second top level. The monitor counted ``clk`` and
``pclk`` edges and printed the edge of each event, from the port handshakes
to the registers inside ``pix_rx``, ``bin_merge``, ``xform_ctrl`` and
``core_regs``. It ran on release 1.1's patched RTL (the RTL of releases
1.2 and 1.3 too) with ``workload``, ``two_runs``, ``beamstop_gap`` (valid
70%, ready 55%), ``framing``, ``registers``, ``sum_saturation`` and the
cases ``saturation``, ``far_center`` and ``outside_center``, and on release
1.0's RTL with ``beamstop_gap`` and ``framing``. A small stand-alone bench
of the engine made APB reads back to back and with idle cycles between
them at seven ``pclk`` phases, and ``CONTROL`` writes while idle and while
busy at one. Neither the monitor nor that bench is kept in the repository, so
these figures can only be measured again by writing them anew.

Lines from the monitor, from ``workload`` (the first seven),
``beamstop_gap`` (the next two) and ``sum_saturation`` (the last):

.. code-block:: text

   PROBE xform launched at 35340, ended at 39936: 4596 edges, XFORM_CYCLES 4596
   PROBE edge 39942 m_axis_tvalid rises, 4614 edges after the last frame-end beat at 35328, 0 holds since
   PROBE edge 41477 last result beat accepted
   PROBE edge 41478 busy -> 0
   PROBE edge 41480 run_done_flag set
   PROBE edge 41481 clk irq register -> 1
   PROBE3 conflicts with hold raised at 10 + predicted delay: 236, otherwise 0
   PROBE hold combo acc_h=0 skid_after_h=0 tready_low_h+2=0 : 37
   PROBE hold combo acc_h=1 skid_after_h=0 tready_low_h+2=1 : 87
   PROBE hold combo acc_h=0 skid_after_h=1 tready_low_h+2=1 : 20

Here an edge is numbered where a register takes its new value, and a beat
is accepted at the edge that samples ``tvalid`` and ``tready`` high.

.. list-table::
   :header-rows: 1

   * - Item
     - Documents before
     - Design, measured
   * - ``BUSY`` and ``RUN_DONE`` after the last result beat (edge A)
     - both at the accept
     - ``BUSY`` clear at A+1, ``RUN_DONE`` set at A+3, ``clk`` interrupt
       register at A+4, in every run of both releases
   * - ``START`` or locked write at A+1
     - taken (engine idle once the last beat is accepted)
     - refused, since ``BUSY`` is still set (from ``core_regs``, not
       simulated)
   * - Conflict stall at ``s_axis_tready``
     - low for one cycle after the beat
     - hold raised 10 edges after the beat plus one for each stall that
       held it back (236 of 236 in ``workload``, 124 of 124 in
       ``beamstop_gap``); ``tready`` low at the 12th edge only when a beat
       was accepted at the 10th (87) or one waited in the skid buffer
       (20), otherwise high (37)
   * - ``CONFLICT_CYCLES``
     - conflict stall cycles
     - one per conflicting beat, so above the port's stall cycles when the
       input has gaps
   * - APB access
     - ``pready`` a few ``pclk`` cycles after the setup phase
     - ends 4 edges after the setup phase, 5 when the setup phase directly
       follows the previous access, at every phase tried
   * - ``s_axis_tready`` after ``rst_n`` rises
     - after the 128-cycle bank clear
     - rises at the 133rd edge
   * - ``FRAMING_ERROR``, ``FRAMES_DONE``
     - not given
     - third edge after the beat, in every frame
   * - ``BIN_SUM_SAT``, ``BIN_COUNT_SAT``
     - not given
     - 15th edge after the beat (``saturation``: two events)
   * - ``m_axis_tvalid`` after the last beat of the last frame
     - not given
     - 4,614 edges, 4,613 in one-frame runs (``framing``), because a run's
       first frame skips the running-sum reads
   * - ``XFORM_CYCLES``
     - cycles of the last frame's transform
     - edges from launch to end: 4,595 for a run's first frame, 4,596 for
       later ones
   * - ``CONTROL`` write of 0 while busy
     - unclear
     - no ``pslverr``, ``BUSY`` stays set

Two counts depend on more than the event itself. The readout starts 4,614
edges after the last beat in runs of more than one frame and 4,613 in a
run of one frame. An APB access whose setup phase directly follows the
previous access waits one more edge for the previous acknowledge to fall,
and this holds in normal operation, not only after ``presetn``. Both are in
the interface specification as measured.

The interface specification (Pixel stream, Result stream, Registers and
Interrupt) and the specification (Run control) were changed to these
figures.

Not checked in simulation: a saturation caused by the odd pixel of a
conflicting beat (taken from ``bin_merge``), a ``START`` that reaches the
core at the edge where ``BUSY`` clears (taken from ``core_regs`` and
``xform_ctrl``), a synchronizer that misses an edge (it cannot miss in
a zero-delay simulation), and ``pclk`` phases other than seed 1 in the top
testbench.
