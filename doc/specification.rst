=====================================
xcc_engine specification
=====================================

The engine takes one detector module's 128 x 128 pixel frames, sums each
frame's pixels into 1,024 polar bins (16 rings of 64 angles), and
transforms every ring twice to get its angular power spectrum and its
normalized angular autocorrelation. Both are added to running sums over a
run of frames, and the sums are streamed out when the run ends. The chip
carries eight copies of the engine, one for each module, and the engine is
hardened once as one flat macro.

This document is the contract between the units. Numbers that verification
needs are given here once. The ports, registers and results seen from
outside are tabulated in the interface specification, and the review
findings are kept in the design review table.

This is revision 2, for release 1.1, which is a functional ECO on release
1.0, for release 1.2, its speed grade at 1.25 GHz (see Speed grade at
1.25 GHz), and for release 1.3, the grade with spare cells (see Spare
cells). The implementation figures below are those of release 1.0.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release
     - Change
   * - 1
     - 1.0
     - first release
   * - 2
     - 1.1
     - error interrupt (see Interrupt)
   * - 2
     - 1.2
     - speed grade, ``clk`` at 800 ps, function unchanged
   * - 2
     - 1.3
     - release 1.2 with spare cells, function unchanged

Clocks, sizes and rates
=======================

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Core clock ``clk``
     - 1.125 GHz (889 ps) in mode ``func``, 100 MHz in mode ``shift``
   * - APB clock ``pclk``
     - 100 MHz, asynchronous to ``clk``
   * - Pixel rate
     - two 16-bit pixels a beat, one beat a cycle, 2.25 Gpixel/s
   * - Frame
     - 128 lines of 64 beats, 8,192 beats
   * - Bins
     - ``ANGLES`` = 64 angles by ``RINGS`` = 16 rings, 1,024 bins
   * - Frame period
     - 8,192 cycles plus bank-conflict stalls, at most 8,600 with the
       sustained workload

Size
----

The sizing parameter ``ANGLES`` is fixed at 64, the planned value, with
``RINGS`` = 1024 / ``ANGLES``. The statement of work accepts 32 to 128 after
a trial synthesis, but 64 was fixed without a trial synthesis at 32 or at
128. The estimate at the end of this section, worked from the unit counts
below, is all that stands for that trial. The planned size was an estimate
of about 50,000 cells. The synthesized netlist has
82,385 standard cells and the ten macros (run r07; the synthesis report's
82,395 counts the macros as cells), which is 65% over the estimate and within the locked ceiling of
100,000. The outline was sized from this count at RTL freeze, and no function
was cut or added to move it.

The count by unit below is from the synthesis report of run r15 (commit
c85a264), in which every unit is kept as a module of its own. A unit's count
covers all its instances and includes its macros and flops. Scan, the clock
tree and repair come later.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Flops
   * - ``pix_rx``
     - 1
     - 633
     - 158
   * - ``remap_lane`` (``cordic_angle``, ``ring_calc``)
     - 2
     - 20,374
     - 1,126
   * - ``bin_merge``
     - 1
     - 707
     - 128
   * - ``bin_bank`` (two macros each)
     - 4
     - 6,612
     - 976
   * - ``xform_ctrl``
     - 1
     - 2,149
     - 358
   * - ``fft_sdf`` (``fft_cmul``, six ``fft_stage``)
     - 1
     - 23,313
     - 3,599
   * - ``spec_sep`` (spectrum buffer)
     - 1
     - 7,447
     - 804
   * - ``corr_div``
     - 1
     - 9,051
     - 1,429
   * - ``run_accum`` (running-sum macro)
     - 1
     - 5,084
     - 1,133
   * - ``result_tx``
     - 1
     - 754
     - 167
   * - ``core_regs``
     - 1
     - 5,927
     - 878
   * - top level (``apb_if``, ``reset_ctrl``)
     - 1
     - 344
     - 95
   * - Total
     -
     - 82,395
     - 10,851

The FFT and the two remap lanes hold 43,687 cells, 53% of the total. In the
FFT the complex multiplier alone is 6,137 cells, and each lane's CORDIC is
5,676. Buffers and inverters from the mapping make up 15,043 of the cells.

We keep ``ANGLES`` at 64 for these reasons:

- A frame takes 8,192 cycles however the 1,024 bins are split, so the choice
  moves the size and never the throughput.
- At 32 the FFT loses one of its six stages and half of its delay lines, but
  ``RINGS`` doubles to 32, and so do the ring thresholds and the comparators
  of both lanes. The estimate below gives no saving.
- At 128 a ring's spectrum (128 complex words of 44 bits) no longer fits the
  64x64 spectrum buffer, and the FFT gains a stage. By the same counts
  (estimate), the 64 added words of delay line (2,816 flops) alone cancel
  the 2,800 cells saved by eight fewer comparators in each lane and 256
  fewer threshold bits, before a seventh butterfly, a third twiddle rotation
  and a spectrum buffer of twice the depth, which the table cannot price.

The estimate at 32 angles is worked from the run r15 counts above. It is
not a synthesis result.

.. list-table::
   :header-rows: 1

   * - Change at 32 angles
     - Derived from
     - Cells (estimate)
   * - FFT delay lines cut from 63 to 31 words of 44 bits
     - The lines hold 32 + 16 + 8 + 4 + 2 + 1 words, 2,772 of the FFT's
       3,599 flops, at one cell a bit.
     - -1,408
   * - One of the FFT's six butterflies removed
     - The FFT less its multiplier (6,137) and its delay lines is 14,404
       cells, and a sixth of that bounds one butterfly.
     - up to -2,400
   * - 16 more ring comparators in each lane
     - 32 comparators at about 125 cells each
     - +4,000
   * - 16 more 32-bit ring thresholds in ``core_regs``
     - The thresholds are 512 of its 878 flops. Doubling them adds 512 flops
       with their load and read selects, about three cells a bit.
     - +1,500
   * - Net
     -
     - about +1,700

The estimate assumes the following:

- The twiddle multiplier (``fft_cmul``) and the constant rotation keep their
  size. A 32-point radix-2^2 FFT still needs one general rotation
  and one constant rotation (at L = 8 in place of L = 16).
- The six butterflies share the 14,404 cells with the constant rotation, the
  twiddle table and the controls, so a butterfly is smaller than 2,400 cells
  and the FFT's saving is overstated rather than understated.
- The table does not split ``ring_calc`` from its lane, so the comparator is
  counted from its structure. A 32-bit compare tree as ``ring_calc`` builds
  it takes 32 XNOR and 32 AND cells at the leaves, 31 tree nodes of about two
  cells each and one result flop, about 125 cells.
- Every other unit keeps its size, because it works per bin or per ring word
  and the bin count, the banks and the macros do not change. Scan, the clock
  tree and repair grow with the cells.

By this estimate 32 angles would add about 1,700 cells (2% of the 82,385),
not save them. The comparators would have to map to half the assumed size
before 32 saved anything, and even then about 300 cells.

Data flow
=========

Pixels enter ``pix_rx``, which checks the framing, counts lines and beats
and gives each pixel its coordinates. The even pixel of a beat goes to
remap lane 0 and the odd pixel to lane 1. Each lane computes the squared
radius, the ring, the angle bin and the drop decision. ``bin_merge`` merges
a pair that hits one bin and sends each update to the bank that owns the
bin. The four ``bin_bank`` units add the updates into the active frame
buffer.

When a frame is complete, ``xform_ctrl`` reads the finished buffer one ring
at a time in natural angle order, clears it behind the read, and feeds the
ring to ``fft_sdf`` as one complex block. The spectrum goes into the
spectrum buffer inside ``spec_sep``, which separates the intensity and mask
spectra in place, squares them, and feeds the two power spectra back into
the same FFT. The second pass gives both autocorrelations. ``corr_div``
divides the intensity correlation by the mask correlation, and
``run_accum`` adds the quotients and the intensity power spectrum to the
running sums. At the end of a run ``result_tx`` streams the sums.

Coordinates and remap
=====================

Coordinates
-----------

Pixel ``x`` is the column (0 to 127) and ``y`` the line (0 to 127). Beat
``b`` of line ``y`` carries pixel ``x = 2b`` in ``tdata[15:0]`` and pixel
``x = 2b + 1`` in ``tdata[31:16]``. A pixel holds its 12-bit count in bits
11:0 and the bad-pixel flag in bit 15. Bits 14:12 are ignored.

The beam center ``(cx, cy)`` is given in signed Q12.4 (16 bits, -2048.0 to
2047.9375 pixels), so that a center outside the module can be programmed.
With ``x`` and ``y`` taken at their pixel index,

.. code-block:: text

   dx = 16*x - cx          17-bit signed, units of 1/16 pixel
   dy = 16*y - cy
   r2 = dx*dx + dy*dy      32-bit unsigned, units of 1/256 pixel squared

Ring
----

Sixteen thresholds ``T[0]`` to ``T[15]`` (32-bit unsigned, same units as
``r2``) bound the rings from outside. The ring is the number of thresholds
that satisfy ``T[i] <= r2``. A pixel whose count is 16 lies outside the
outermost ring and is dropped. Thresholds are normally ascending, but the
rule above holds for any values.

Angle bin
---------

The angle is ``atan2(dy, dx)`` measured by a CORDIC in vectoring mode with
12 iterations. The lane's first pipeline stage forms the offsets and the
half turn, the second does iteration 0, the next five do iterations 1 to 10,
two a stage, and the last does iteration 11, so a pixel leaves the lane
after eight advancing cycles. Angles are binary fractions of a turn in
16 bits (65,536 units a turn).

.. code-block:: text

   if dx < 0:  X = -dx, Y = -dy, Z = 32768     (turn by half a turn)
   else:       X =  dx, Y =  dy, Z = 0
   for i in 0 .. 11:                           X, Y are 19-bit signed
       if Y >= 0:  X, Y, Z = X + (Y >>> i), Y - (X >>> i), Z + A[i]
       else:       X, Y, Z = X - (Y >>> i), Y + (X >>> i), Z - A[i]
   angle = (Z mod 65536) >> 10                 6 bits, 0 to 63
   A[i] = round(atan(2**-i) * 65536 / (2*pi))  nearest integer

``>>>`` is an arithmetic shift right (floor). ``Z`` is kept modulo 65,536.
The table ``A`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10,
5. A pixel exactly at the center gets whatever angle the iterations give,
and is binned normally.

Drop
----

A pixel is dropped, so that it updates no bin, when any of these holds:

- its bad-pixel flag is set;
- it lies inside an enabled beam-stop rectangle ``k`` (0 to 3), meaning
  ``X0[k] <= x <= X1[k]`` and ``Y0[k] <= y <= Y1[k]``;
- its ring count is 16;
- its frame is not taken into a run (see Run control).

Bins, banks and merge
=====================

A bin is ``(ring, angle)``. Its bank, word address and half are

.. code-block:: text

   bank = (angle + ring) mod 4
   j    = angle >> 2                  0 to 15
   addr = ring * 8 + (j >> 1)         7 bits
   half = j & 1                       0: bits 27:0, 1: bits 55:28

A half word holds the bin's intensity sum in its low 20 bits and its
valid-pixel count in its high 8 bits. Bits 63:56 of a word are zero.

Within one beat the two pixels are merged as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Updates
     - Intake
   * - Neither pixel kept
     - none
     - no stall
   * - One pixel kept
     - one update, intensity = count, count increment 1
     - no stall
   * - Both kept, same bin
     - one update, intensity = sum of both counts (13 bits), increment 2
     - no stall
   * - Both kept, different banks
     - two updates in the same cycle
     - no stall
   * - Both kept, same bank, different bins
     - even pixel's update first, odd pixel's one cycle later
     - one stall cycle, counted as a conflict

Sums saturate at 1,048,575 and counts at 255. An add whose true result
exceeds the limit sets the sticky bit ``BIN_SUM_SAT`` or ``BIN_COUNT_SAT``.
A result that lands exactly on the limit sets nothing. The same rule holds
for every saturating sum and for the quotient clamp.

Accumulate loop
---------------

Each bank has two two-port 128 x 64 macros, one for each frame buffer.
Every update carries the buffer bit of its frame, so the updates of a new
frame go to the other buffer from its first beat on, while the last
updates of the previous frame drain.

An update is registered at bank entry (edge 0). The entry register drives
the macro's read address, and the macro reads at edge 1. The added word is
registered at edge 2 in the write register, which drives the macro's write
port, and the macro writes at edge 3. A bin is therefore written three
edges after it enters, within the five allowed. Updates to one bin on
consecutive cycles issue with no stall.

The read data is replaced by the word in the write register when it holds
the same word of the same buffer, else by the word written at the previous
edge (held one more cycle in a second register), else the macro's data is
used. Forwarding compares the whole word address, and writes always write
the whole word, so a read and a write of one word at the same edge is
never relied on.

After a core reset all eight macros are cleared in 128 cycles, and
``s_axis_tready`` stays low until the clear ends.

Frame sequencing
================

``pix_rx`` counts beats. A frame is exactly 8,192 beats and starts with a
beat whose ``s_axis_tuser`` is set. The rules are:

- After reset, and after each complete frame, ``pix_rx`` waits for a
  ``tuser`` beat. Beats without ``tuser`` that arrive while it waits are
  accepted, discarded and counted as framing errors.
- Within a frame the position comes from the counters. A ``tuser`` beat
  within a frame, or a ``tlast`` that does not match beat 63 of a line (or
  its absence there), sets the sticky ``FRAMING_ERROR`` bit and changes
  nothing else.
- The 8,192nd beat ends the frame.

A frame is taken when a run is active and still needs frames at the moment
its first beat is accepted. Beats of frames that are not taken are
accepted and discarded.

Two frame buffers alternate. The transform of frame ``n`` reads the buffer
that frame ``n`` filled, while frame ``n + 1`` fills the other one. A taken
frame may start only when its buffer is free, meaning the transform of
frame ``n - 1`` has finished and cleared it. Until then ``pix_rx`` holds the
first beat of frame ``n + 1`` (``s_axis_tready`` low), and every cycle of
that hold is counted in ``STALL_CYCLES``. With the planned rates the hold
never happens.

Transform
=========

Per ring the 64 bins enter the FFT in natural angle order as one complex
word. The real part is the bin's intensity sum and the imaginary part its
count shifted left by 12, so both channels span about 20 bits and the mask
channel keeps its precision.

FFT arithmetic
--------------

FFT words are 22-bit two's complement. The FFT is a 64-point radix-2^2
decimation-in-frequency transform with 16-bit twiddles, built as a
single-path delay-feedback pipeline. Its arithmetic is defined by the
following index form, which the pipeline computes exactly.

.. code-block:: text

   block of L samples, first call L = 64 on the whole ring
   BF2I:   for n in 0 .. L/2-1:
               y[n]       = half(x[n] + x[n+L/2])
               y[n+L/2]   = half(x[n] - x[n+L/2])
   BF2II:  for h in 0, 1 and n in 0 .. L/4-1:
               a = y[h*L/2 + n]
               b = y[h*L/2 + n + L/4]
               if h == 1: b = -j*b              (re, im) -> (im, -re)
               z[h*L/2 + n]       = half(a + b)
               z[h*L/2 + n + L/4] = half(a - b)
   twiddle (L = 64 and L = 16 only):
               for h, q in 0, 1 and n3 in 0 .. L/4-1:
                   p = h*L/2 + q*L/4 + n3
                   z[p] = cmul(z[p], W[(64/L) * n3 * (h + 2*q)])
   recurse on each quarter z[q*L/4 .. q*L/4 + L/4 - 1] with L/4

   half(v)    = round half to even of v / 2, per component
   W[m]       = c[m] - j*s[m], c[m] = round(16384*cos(2*pi*m/64)),
                s[m] = round(16384*sin(2*pi*m/64)), 16-bit signed (Q2.14)
   cmul(z, W) = (sat(rne14(zr*c + zi*s)), sat(rne14(zi*c - zr*s)))
   rne14(v)   = round half to even of v / 16384
   sat(v)     = v limited to -2**21 .. 2**21 - 1

The output at position ``p`` (0 to 63, in time order) is frequency
``k = bitrev6(p)``. Every stage halves, so the transform is scaled by 1/64.
``W[0]`` is exactly 16384, so the unrotated samples pass the multiplier
unchanged. ``half`` limits its result to ``2**21 - 1``, because
``half(2**22 - 1)`` rounds up to ``2**21``. Pixel data never reaches that
corner, since the first-pass inputs are below ``2**20``.

The FFT is fed contiguous blocks of 64 samples and runs on every cycle
while a block is inside it, with zeros pushed in behind the last block,
because a single-path delay-feedback pipeline needs following samples to
move a block out. Its registers are clock gated only when it is empty.

Separation and power spectra
----------------------------

The first-pass output ``Y[k]`` is written to the spectrum buffer at
address ``k``. For each ``k`` with ``m = (64 - k) mod 64`` the separation
forms, in integers,

.. code-block:: text

   sr = Yr[k] + Yr[m]      di = Yi[k] - Yi[m]
   si = Yi[k] + Yi[m]      dr = Yr[k] - Yr[m]
   vI = sr*sr + di*di      4 * |intensity spectrum|^2, 46 bits unsigned
   vM = si*si + dr*dr      4 * |mask spectrum|^2
   vI = 0 when k == 0      intensity DC term zeroed

``vI`` and ``vM`` are even in ``k``, so one pair ``(k, 64 - k)`` gives the
value for both words. The buffer has one read port, so the pair is read on
two consecutive cycles. One squarer pair serves both spectra on alternate
cycles, and both results are written to words ``k`` and ``64 - k``
through the write port, which the separation otherwise leaves idle. The
words are read in the order 0, (1, 63), (2, 62), ..., (31, 33), 32.

Each power value is stored as a mantissa and its own exponent, because the
ring's block exponent is only known once every value has been formed.

.. code-block:: text

   float(v):  v == 0:  mant = 0, exp = -32
              else:    e = bitlen(v) - 21                (-20 .. 25)
                       mant = v >> e if e >= 0 else v << -e    (2**20 .. 2**21-1)
   word:      [21:0] mant_I  [27:22] exp_I  [49:28] mant_M  [55:50] exp_M
              [63:56] zero; exponents 6-bit two's complement

While the words are written back, the ring's largest exponents ``EI`` and
``EM`` are kept (``-32`` when a spectrum is all zero).

Second pass
-----------

The power spectra are read in natural order into the same FFT, each value
aligned to its ring's largest exponent, so that the ring's largest value
lies at full scale:

.. code-block:: text

   re[k] = mant_I[k] >> (EI - exp_I[k])      0 when the shift is 22 or more
   im[k] = mant_M[k] >> (EM - exp_M[k])

Both power spectra are real and even, so the output at position ``p`` holds
the intensity autocorrelation ``CI`` in its real part and the mask
autocorrelation ``CM`` in its imaginary part, at lag ``bitrev6(p)``.

Normalized correlation
----------------------

For each lag the quotient is signed Q8.16 (24 bits), truncated toward zero:

.. code-block:: text

   s = 16 + EI - EM + SCALE
   q = sign(CI) * floor(|CI| * 2**s / CM)       (2**s with s < 0 is a right shift
                                                 of |CI| before the division)
   q = 0                   when CM <= 0, or the lag has no mask overlap
   q limited to -2**23 .. 2**23 - 1, setting the sticky bit QUOT_CLAMP

``SCALE`` is the register ``CORR_SCALE`` (0 to 31). The count enters the
first pass at 2^12 times the weight of an intensity count, and both
correlations are products of two spectra, so with ``SCALE`` at 0 the
quotient is the ratio of the two correlations times 2^-24. Weak data then
truncates to zero. ``SCALE`` moves the ratio up to where the expected
intensity puts it, and the quotient is the ratio times 2^(SCALE - 24).

A lag ``t`` has mask overlap when some angle ``n`` has a non-zero count
both at ``n`` and at ``(n + t) mod 64`` in the ring. Without overlap the
true mask correlation is zero and the computed one is rounding residue, so
the quotient is forced to zero. The map of non-empty bins is taken while
the ring is read from the banks.

Power sums
----------

The power sums take the intensity power at one fixed scale, not the ring's
normalized one, so that sums from different frames add:

.. code-block:: text

   pw[k] = floor(mant_I[k] * 2**(exp_I[k] - 16))    (0 when mant_I is 0)

``pw`` is below 2**30.

Running sums
============

One single-port 256 x 256 macro holds 2,048 sums of 32 bits. Word ``w``
holds eight sums, sum ``i`` in bits ``32*i + 31 : 32*i``.

.. list-table::
   :header-rows: 1

   * - Words
     - Contents
   * - ``16*r + 0`` to ``16*r + 7``
     - ring ``r`` correlation sums, word ``p >> 3``, sum ``p & 7``, for
       second-pass output position ``p`` (lag ``bitrev6(p)``)
   * - ``16*r + 8`` to ``16*r + 15``
     - ring ``r`` power sums, word ``8 + (k >> 3)``, sum ``k & 7``, for
       frequency ``k``

Correlation sums are signed and power sums unsigned, both saturating at
their 32-bit limits with the sticky bits ``CORR_SUM_SAT`` and
``POWER_SUM_SAT``. Each producer gathers eight values and the word is read,
added and written once a ring. In the first frame of a run the values are
written without the read, which clears the previous run's sums.

Readout
-------

After the last frame of a run has been transformed, ``result_tx`` streams
1,024 beats of 64 bits, ring by ring from ring 0. Each ring gives 32
correlation beats and then 32 power beats. Beat ``i`` of either kind holds
index ``2i`` in ``tdata[31:0]`` and ``2i + 1`` in ``tdata[63:32]``, where
the index is the lag for correlation beats and the frequency for power
beats. ``m_axis_tlast`` marks the last beat of the run. A correlation beat
reads two words (lags ``2i`` and ``2i + 1`` lie 32 positions apart), so a
run takes about 1,536 cycles with ``m_axis_tready`` high.

Run control
===========

A run is started by writing 1 to ``START`` in ``CONTROL``. The command is
taken only when the engine is idle, which means that ``BUSY`` is clear. A
command that the core takes at the edge where ``BUSY`` clears is still
refused. A refused command ends with ``pslverr`` and has no effect.

- At the accepted command ``BUSY`` is set and the counters ``STALL_CYCLES``,
  ``CONFLICT_CYCLES`` and ``FRAMES_DONE`` are cleared.
- The run takes the next ``FRAMES`` frames whose first beat is accepted
  after the command (0 counts as 1).
- After the last frame's transform the sums are streamed.
- ``BUSY`` is cleared at the first ``clk`` edge after the edge that accepts
  the last beat, and ``RUN_DONE`` is set in ``IRQ_STATUS`` two edges after
  that, the third edge after the accept.

From the accepted command until ``BUSY`` clears, writes to ``FRAMES``,
``CENTER_X``, ``CENTER_Y``, ``THRESHOLD``, ``STOP`` and ``CORR_SCALE`` end
with ``pslverr`` and have no effect, so that one run has one geometry.

Interrupt
---------

``irq`` is the OR of the ``IRQ_STATUS`` bits that ``IRQ_ENABLE`` enables,
registered in ``clk`` and then taken into ``pclk`` by a two-flop
synchronizer and an output register. Revision 2 adds ``ERROR`` as bit 1 of
both registers. Every event that sets a sticky ``STATUS`` bit, or finds it
already set, sets ``ERROR`` at the same edge, so ``ERROR`` tells that an
event occurred since it was last cleared and ``STATUS`` tells which.
``ERROR`` is cleared by writing 1 to it, and an event in the cycle of that
write keeps it set. Its latency, its outcomes against the resets and the
order of clears for firmware are in the interface specification.

Resets and the clock-domain crossings
=====================================

Every functional flip-flop has a synchronous reset or none, because no
ASAP7 scan flip-flop has an asynchronous one. Each reset input goes through
its own two-stage synchronizer and a registered reset tree. The reset leaf
is ORed into every clock gate's enable, so gated registers are clocked
during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n``
     - every core unit, the registers and counters in ``clk``, the bank
       clear; not the core side of the APB handshake
     - 16 ``clk`` cycles (14.2 ns)
   * - ``presetn``
     - ``apb_if``, and the core side of the handshake through its own
       synchronizer in ``clk``
     - 4 ``pclk`` cycles (40 ns), which covers 16 ``clk`` cycles

``rst_n`` alone:

- ``s_axis_tready`` is closed by the first reset-tree stage, one register
  ahead of ``pix_rx``, so no beat is accepted at the edge where the logic
  enters reset. It is low 3 ``clk`` edges after ``rst_n`` falls and stays
  low until the 128-cycle bank clear that follows the reset has ended.
- The configuration, counters, sticky bits, interrupt flags and enables,
  and sums state are reset. A run
  in progress is abandoned without ``RUN_DONE``. ``m_axis_tvalid`` falls
  with the reset.
- An APB access in flight is not changed by the core reset. While the core
  is in reset or in its bank clear, the core side of the handshake answers
  every request with the error bit and does nothing, so the access ends
  with ``pslverr`` and no effect.

``presetn`` alone:

- ``pready`` is closed one register ahead of ``apb_if``. After its reset,
  ``apb_if`` waits until the synchronized acknowledge is low before its
  first request, and it takes an access whose ``psel`` is already high,
  whatever ``penable`` is.
- The core side of the handshake is reset by ``presetn`` synchronized into
  ``clk``. It acts only on a rising request seen after its own reset, since
  its history flip-flop resets to 1. An access interrupted by ``presetn``
  either took effect in full or did not happen.
- ``irq`` is low from the reset until the pending state is seen again in
  ``pclk``. The registers in ``clk``, ``ERROR`` and ``IRQ_ENABLE`` among
  them, keep their values, and events during the reset still set
  ``ERROR``.

Crossings
---------

``apb_if`` holds address, write data and direction in its own registers,
without reset, raises a request and waits for an acknowledge, each through
a ``sync_2ff``. The acknowledge carries the read data and the error bit as
bundled data, held stable by the core while the acknowledge is high. The
other crossings are the interrupt level into ``pclk`` and the reset
synchronizers.

Scan and clock gating
=====================

Full scan uses eight chains of equal length (within one flip-flop),
stitched by location from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge. The scan ports are timed against
``clk``, so every chain starts and ends on a ``clk`` flip-flop. The few
``pclk`` flip-flops sit inside one chain where its west-to-east order
reaches them, with a lockup latch at each change of clock:
``scan_lockup_clk`` ahead of them and ``scan_lockup_pclk`` behind them. In
shift mode ``clk`` and ``pclk`` are driven with one 100 MHz waveform. Each
latch runs on the clock of the flip-flop ahead of it and is transparent
while that clock is low, so a bit passes it at the falling edge and the
flip-flop behind it is not exposed to the skew between the two clock
trees. Bank and transform registers are clock gated through
``clock_gate``, whose test enable is ``scan_en``. During shift the macros'
read and write enables are held off by ``scan_en``.

Floorplan and implementation
============================

The RTL is frozen. The outline, the zone split and the budgets below were
fixed from the frozen RTL's synthesis, and from here on an RTL change needs
a reason from a report, a review or a failing test, given in its commit.

Outline and zones
-----------------

The synthesized netlist holds 15,868 um2 of cells and macros (82,385
standard cells and the ten macros, run r07). At a starting utilization of 54% and four times as long
as tall, the core is 342.846 x 85.590 um. The die is the outline that the
chip places, and it must be four times as long as tall (3.96 to 4.04) and no
larger than the 31,214 um2 set at RTL freeze. Its margin around the core is
two rows (0.540 um) on the north and south edges and 1.944 um, a whole
number of sites and of M1 and M3 tracks, on the east and west edges, so the
die is 346.734 x 86.670 um (30,051 um2, 4.001 to 1). The long north and
south edges abut the sibling engines and carry no pins. Their margin holds
no cell, but the router may run signal wires in it, up to 0.108 um from the
die edge (24 nets in the south margin of run r15). The supply grid reaches at most 23 nm past the
core edge into it (the outer half of the edge rail on M1 and M2, and via
enclosures on M3 and M5), and the M9 supply pins end there. The running-sum
macro and the bank buffers stand against the core edge, 0.54 um from the die
edge.

The core is split along x into four zones in data-flow order. Each zone is
as wide as its macros plus its cells at one common density (53%), except
the bank zone, which is held at four columns of a bank buffer (8.36 um) and
a logic channel of at least 15 um each.

.. list-table::
   :header-rows: 1

   * - Zone
     - x in the core (um)
     - Contents
   * - input
     - 0 to 56.8
     - ``pix_rx``, both remap lanes, ``bin_merge``
   * - banks
     - 56.8 to 151.1
     - four columns, buffer A against the north edge (R0) and buffer B
       against the south edge (MX), pins west, each bank's logic in the
       channel west of its column
   * - transform
     - 151.1 to 250.7
     - ``xform_ctrl``, ``fft_sdf``, ``spec_sep`` around the spectrum buffer
       on the south edge
   * - accumulate
     - 250.7 to 342.8
     - the running-sum macro upright and mirrored (MY) against the north
       edge with its pins facing east, ``corr_div`` and ``run_accum`` east
       of it, ``result_tx``, ``apb_if``, ``core_regs`` and the reset tree by
       the east pins

During the first spread of global placement, region guides hold each lane
in one half of the input zone, each bank's logic in its channel, and the
transform and accumulate units in their zones. They are removed before the
timing-driven passes, so that buffers and later repair cells are placed
freely. Every macro origin sits on the M4 and M5 track grid, within one
track of its edge, because the macros' pins carry the track offset and
fall between tracks otherwise.

The plan had the running-sum macro turned (R90), because it is 84 um tall.
The frozen core is 85.6 um tall, so it stands upright. Turned, one of its
pin squares lies 24 nm from the end of a VSS bar and can be reached only
along M4's non-preferred direction, and the router found no access point
for it.

Pins and routing
----------------

The pixel stream, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in`` are on the
west edge, and the result stream, the APB port, ``pclk``, ``presetn``,
``irq`` and ``scan_out`` are on the east edge, all on M4. Each ``scan_in[k]``
and ``scan_out[k]`` sits in the middle of band ``k`` of eight horizontal
bands, so every chain runs straight across. Signals are routed on M2 to M7.

Power grid
----------

M1 and M2 rails, M5 straps on a 2.7 um pitch, M6 straps on a 5.4 um pitch,
short M7 links on a 10 um pitch, and M8 and M9 straps on a 20 um pitch carry
the supplies, with the block's supply pins on M9. The macros' M4 supply pins
are joined from the M5 straps. Static drop is at most 3% per rail with 1.2 mW
per two-port macro and 3 mW for the 256x256, measured from the block's own
pins. With M5 at 5.4 um and the M7 links at 20 um, run r08 measured 3.57%
beside the spectrum buffer. With the grid above, run r11 measured 1.90% on
VDD and 1.61% on VSS, at the same buffer.
The chip's grid budget must add the block's measured drop to its own.

Clocking
--------

``clk`` has one tree of LVT buffers (``BUFx12``) for the registers and the
40 clock gates. Each macro is clocked by a buffer of its own, fed from the
net ahead of the nearest leaf of the ungated tree, so that it sees the same
insertion delay as the registers around it. ``pclk`` has a small tree of its
own.

The tree builder clusters no sinks below a gate with 200 registers or
fewer, and there its lowest branches can drive registers spread along
100 to 200 um of the strip. Its branch points are placed without regard to
the macros and moved off them by the detailed placement, because a branch
placed around the full-height running-sum macro ends at the macro's edge,
far from the registers on its other side. Each split of a branch may take
up to 80% of its sinks. After the tree, every group of registers that
lies more than 20 um from its leaf driver gets a tree buffer at its centre,
so that the clock pins see short wires and the slew limit of 60 ps at TT.
That buffer is a sibling of the leaf driver, fed from the driver's own
input, so that the group keeps the depth of the registers left on the
driver. A group more than 80 um from that input's driver is fed from the
first buffer below its clock gate, with a tree buffer every 60 um on the
way, and is balanced as a group of its own.

The tree builder also balances the gates' branches against the ungated
registers only coarsely. After the tree, every group of sinks (a gate's
branch, a leaf buffer's registers, a far group fed from below its gate, or
a macro) that is clocked earlier than
the latest group gets a chain of tree buffers ahead of it. Three passes
correct each chain by its measured delay per buffer, adding or removing
buffers. The far groups fed from below a gate move with that gate's chain,
so they are balanced in two further passes once the gates' chains are
fixed.

That balance rests on placement estimates of the wires. After routing, the
ECO stage reads the clock arrivals at SS on the extracted wires and gives
every leaf buffer whose earliest ``clk`` register lies more than 50 ps
before the latest one a tree buffer (BUFx12, LVT, about 24 ps) ahead of its
registers' clock pins, as long as the leaf does not become the latest. Its
timing repair then runs on the new arrivals.

The targets at the slow corner are a skew of at most 60 ps between the
``clk`` registers and an insertion delay of at most 650 ps, which the chip's
tree has to match. Registers on port paths must lie within 30 ps of the
mean arrival, from which the port budgets count.

Timing budgets and margins
--------------------------

- Setup uncertainty 27 ps and hold uncertainty 8 ps on both clocks, and 5%
  derates early and late on cells and wires (10% on the macros, which have
  only a typical view).
- Port budgets count from the mean clock arrival at the registers: pixel
  inputs 310 ps, result outputs 445 ps, APB 4.5 ns in and out.
- The placed netlist must reach a setup WNS of -44 ps or better at the slow
  corner with ideal clocks, as room for the tree and the repair after it.
- Hold is repaired at the fast corner with 10 ps beyond the hold
  uncertainty, to cover the step from estimated to extracted parasitics.
- The flow times func mode with ``scan_en`` free, so that the shift paths
  get hold repair. There the scan ports keep their 4.5 ns shift budgets,
  and their paths and ``scan_en`` get eleven core cycles. These multicycles
  exist only in the flow. Sign-off holds ``scan_en`` by case analysis in
  each mode.

Threshold voltages
------------------

Synthesis maps to RVT and LVT. SLVT is admitted only for the timing repair
after the clock tree. On the routed design at most 35% of the cells may be
SLVT and at least 30% must be RVT, fill, taps and decaps left out.

Speed grade at 1.25 GHz
=======================

Release 1.2 is a second speed grade of revision 2, for a chip that reads
its modules at 2.5 Gpixel/s. ``clk`` runs at 800 ps in mode ``func``. The
function, every cycle count and the interface are those of revision 2,
so a frame still takes 8,192 cycles plus conflict stalls (6.55 us). The
grade drops into the chip floorplan in place of release 1.1, with the
same outline, pins, pin order and port names, so that only its Liberty
views, constraints, power and GDS change at the chip.

The grade is synthesized whole from the revision 2 RTL at the new period
and implemented with release 1.0's floorplan, grid, tree and repair
scripts, with the settings that differ kept in the grade's own
configuration. Its constraints are release 1.0's with the period and
every bound that stands for one core period at 800 ps.

Release 1.1 at 800 ps
---------------------

Release 1.1's routed database, timed on its extracted wires with the
grade's constraints, misses 1,795 setup endpoints at SS, worst -87.8 ps
and total -69.9 ns (run r21). No class lies more than 11% of the period
out, and none runs through logic that the architecture fixes beyond the
accumulate loops:

.. list-table::
   :header-rows: 1

   * - Class (start to end)
     - Endpoints
     - Worst (ps)
     - Cause on the worst path
   * - ``core_regs`` address to threshold and read data registers
     - 450
     - -87.8
     - ``cmd_addr`` fans out to 66 loads through two buffers, and the
       read mux drives long wires with RVT cells
   * - remap lane CORDIC stages
     - 230
     - -82.9
     - 17 stages, mapped for 889 ps
   * - ``m_axis_tready`` to ``result_tx``
     - 17
     - -82.3
     - a hold buffer and a port buffer (73 ps) ahead of a NOR2x1 that
       drives 14 loads at 150 ps slew
   * - FFT, divider, separation
     - 672
     - -76.6
     - adders and the twiddle multiplier, mapped for 889 ps
   * - running-sum macro to ``run_accum``
     - 253
     - -75.1
     - 535 ps of RVT logic after the macro's 240 ps (derated) read
   * - reset tree to FFT, divider, separation, transform control
     - 6
     - -69.4
     - reset fanout buffered for 889 ps
   * - bank macro to bank write register (accumulate loop)
     - 85
     - -33.3
     - the macro is clocked 88 ps after the gated write register

The table holds the main classes, and the run record lists all 26.
LVT and SLVT in repair, sizing and buffering of the long wires and the
tree's macro clocks each take part of this, and no class needs the RTL
on these figures.

Clock and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Grade
   * - ``clk`` period, mode ``func``
     - 889 ps
     - 800 ps
   * - ``clk`` in mode ``shift``, ``pclk``
     - 10 ns
     - 10 ns
   * - Uncertainty setup / hold, derates
     - 27 / 8 ps, 5% (10% on macros)
     - unchanged
   * - Register to register, logic after clock-to-output and setup
     - about 670 ps
     - about 580 ps
   * - Pixel inputs (310 ps), logic to the first register
     - about 440 ps (400)
     - about 360 ps (320)
   * - Result outputs (445 ps), clock-to-output and wire
     - about 370 ps (320)
     - about 280 ps (235)
   * - ``m_axis_tready`` (445 ps), logic to the first register
     - about 310 ps (275)
     - about 230 ps (200)
   * - Port registers from the mean arrival (sign-off)
     - 44.5 ps (5%)
     - 40 ps (5%)
   * - Crossing and reset bounds
     - 889 ps
     - 800 ps
   * - Skew of the ``clk`` registers, insertion delay at SS
     - 60 ps, 650 ps
     - 54 ps, 585 ps

The logic budgets subtract the setup uncertainty, about 35 ps of setup,
about 100 ps of clock-to-output of an RVT scan flop at SS, and the 5%
late derate, and on the port paths also the derate on the tree between
the register that sets the mean arrival and the port register (about
51 ps on a 510 ps insertion). The figure in brackets is for a port
register at the edge of the 40 ps window. The result outputs' figure is
the whole time from the mean arrival to the external delay,
clock-to-output included. ``m_axis_tready`` is the tightest port: release
1.1 spends 73 ps of its 200 to 230 ps on a hold buffer and the port
buffer, so its gates take SLVT and the load of its first gate is split.
The Clocking section's 30 ps window for the port registers is the
release's own design target, inside sign-off's 5%.

The skew and insertion targets keep release 1.0's shares of the period
(6.75% and 73%), because the chip's tree is built to the same proportions
at either grade. Release 1.1 measured 52.2 ps and 564.3 ps, so the tree's
structure stays and only its balance is checked against the tighter skew.

Every bound of one core period stays at one period, now 800 ps. Each is
tighter than what the logic behind it needs:

.. list-table::
   :header-rows: 1

   * - Bound
     - Ends at
     - What the logic needs
   * - ``rst_n``, ``presetn``
     - first stage of each reset synchronizer
     - settling before the second stage, one period of the capturing
       clock
   * - ``pclk`` to ``u_sync_req``, ``clk`` to ``u_sync_ack`` and
       ``u_sync_irq``
     - first stage of the synchronizer
     - the same
   * - request fields (``req_addr``, ``req_write``, ``req_wdata``)
     - ``core_regs`` command registers
     - the request's own wire plus two ``clk`` periods (1.6 ns)
   * - acknowledge fields (``ack_rdata``, ``ack_error``)
     - ``apb_if`` read data and error registers
     - the acknowledge's own wire plus two ``pclk`` periods (20 ns)
   * - ``scan_in`` and ``scan_out`` in mode ``func``, the lockup latches
     - SI pins and the scan outputs
     - nothing in mode ``func``, the shift timing is mode ``shift``'s

The bank accumulate loop runs from the macro's clock through its read
(218 ps in the macro's typical view, 240 ps with the 10% derate),
forwarding mux and adder to the write register, in one period. It has
800 - 27 - 24 - 240 = 509 ps less the derate on the tree branches that
the macro's clock and the write register's clock do not share, about
10% of the unshared insertion. In release 1.1 the two share only the
root buffer, the macro is clocked 37 ps (nominal) after the gated write
register, and the unshared derate takes another 51 ps, so the loop
failed by 33 ps at 800 ps (run r21). A macro's clock is never taken from
a clock gate's output, since the gate is closed in a cycle with no
update and a read in that cycle would be lost. The grade keeps the
release's macro clocks, fed ahead of the nearest ungated leaf and
balanced to the latest group, and the loop is checked at every stage
from the tree on. If it fails after routing, each bank's macros are fed
from the net that feeds that bank's write-register clock gates, so that
the two clocks share most of the tree. The registers that select the
macro's data over the forwarded words (``from_ram_a``, ``from_ram_b``)
drive the same mux into the write register, a register path of the loop
that the repair takes like any other.

Threshold voltages
------------------

Synthesis maps to RVT and LVT, with RVT named first, so flops, tie cells
and clock gates are RVT. ABC's speed script maps each kept unit for its
best delay whatever the target, so synthesis at 800 ps gives exactly
release 1.1's netlist at 889 ps (81,834 cells, 75.8% RVT, run r22), and
the whole gain has to come from the implementation. SLVT stays on the dont_use list
through synthesis and placement and is admitted for the timing repair
after the tree, as in release 1.0, and for the grade's ECO repair. Each
repair runs setup first and hold at the fast corner last, and no Vt swap
follows its hold repair. An SLVT launching flop is 14 ps faster at FF
than an RVT one, more than the 10 ps hold margin of the flow, so a swap
after the hold repair could open a hold miss. The
cap (SLVT at most 35%, RVT at least 30%) is checked on the routed
design. The 10,819 flops alone are 12% of the cells and synthesis leaves
three quarters RVT, so the RVT floor leaves room for every repair. The twiddle multiplier (6,137
cells) and the squarers are the units most likely to take SLVT. Together
they held 9,588 of release 1.0's 88,637 routed cells (11%), so even
wholly in SLVT they stay far under the cap, which therefore never forces
a cell of theirs back to RVT, and no recovery step moves one back after
repair.

Clock tree, floorplan and power
-------------------------------

The tree is release 1.0's: LVT ``BUFx12`` buffers, the macros hung on the
leaves, and the balance after the tree and after routing. The ECO's leaf
balance keeps every leaf within 44 ps of the latest, 10 ps under the
grade's skew target, as the release's 50 ps window is under its 60 ps.
Tree buffers that the spread-leaf step leaves without a load are removed
before the global route, so the grade's netlist holds no cell without a
load. The floorplan
is release 1.1's, with the macros where they stand and the pins
unchanged, because no class above runs through a macro's placement.

Dynamic power rises with the clock by 889/800, 11%, and leakage with the
share of LVT and SLVT cells. Release 1.0 drew 97.5 mW at TT with the
workload's activity and dropped 1.89% on its grid at SS, so the grade's
drop is estimated at about 2.2%, under the 3% limit, on the same grid and
with the same macro powers.

Spare cells
===========

Release 1.3 is release 1.2 with spare cells in its free sites, so that a
late functional fix can be made in metal alone, with the base layers of all
eight copies kept. Every cell of release 1.2 stays where it is, the
outline, pins, pin order and port names are unchanged, and the clock tree,
scan chains and timing paths do not see the spares. Release 1.3 is the
database that a later metal-only change starts from.

Mix
---

Release 1.1's functional change is the only fix made on this design so
far. Its cones were synthesized anew, 302 gates, and it added two flops
and 16 load buffers, then swapped 16 cells of the read mux to LVT to close
setup (run r19). The gates of the cones by kind were:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Of which LVT
   * - buffers (``BUFx2`` 87, ``BUFx3`` 23, ``BUFx4f`` 6, ``BUFx6f`` 4)
     - 120
     - 99
   * - inverters (``INVx1``, ``INVx2``)
     - 43
     - 5
   * - ``NAND2``, ``NAND3``
     - 30
     - 2
   * - ``NOR2``
     - 8
     - 0
   * - ``AND2`` to ``AND5``, ``OR2`` to ``OR4``
     - 41
     - 15
   * - ``AO``, ``OA``, ``AOI`` and ``OAI`` gates
     - 59
     - 10
   * - ``XOR2``
     - 1
     - 0

A fix made in metal does not rebuild a cone. It rewires the logic that is
there and adds a few gates. The scan flop has only a ``QN`` output and no
reset, and every register of ``core_regs`` has a synchronous reset and an
enable, so one new register bit is a flop, an inverter for ``QN``, an
inverter for the enable, an ``AOI22x1`` and a ``NOR2x1`` (reset and hold
in one stage), and a gate to read it back. A register of more than one
bit takes one cluster a bit. A select is an ``AO22`` with an inverter,
because the library has no two-input mux, a counter fix an ``XOR2`` and a
carry gate, and a decode fix a ``NAND2``, ``NOR2`` or an ``AOI``/``OAI``
gate. Release 1.1's 16 load buffers show that a new load on a busy net
needs a buffer, and its LVT swaps that a fix in a register read path needs
fast cells. A cluster therefore holds one of each cell below:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Vt
     - Use
   * - flop
     - ``SDFHx1``
     - RVT
     - a register fix, the same scan flop as every other flop
   * - inverter
     - ``INVx1``, ``INVx2``
     - RVT
     - polarity, select of a mux, a stronger copy
   * - buffer
     - ``BUFx2``, ``BUFx4f``
     - RVT
     - a new load on a busy net, a long metal-only wire
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - RVT
     - decode, enables, any gate by composition
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - RVT
     - an enable or a condition in one stage
   * - XOR
     - ``XOR2x1``
     - RVT
     - counters, compares, parity
   * - mux
     - ``AO22x1``
     - RVT
     - two-way select with an inverter
   * - LVT share
     - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``AO22x1``
     - LVT
     - a fix on a path with little slack, such as the register read mux
   * - tie
     - ``TIELOx1``
     - RVT
     - holds every input of the cluster

That is 17 spare cells and one tie cell, 140 sites (7.6 um of row). Gates
are of the smallest drive that the library offers at full height, apart
from the second inverter and buffer, and the LVT share is a quarter of the
logic spares, against release 1.2's 18.6% of LVT cells (run r24).

Count and spread
----------------

A fix that uses a spare runs a wire from its source to the spare and one
back to its load, each about as long as the distance to the cluster. At SS
an ``INVx1`` (RVT) drives 6.4 ps/fF and a ``BUFx2`` 3.2 ps/fF (the kit's
Liberty), and a signal wire is 0.173 fF/um (the platform's signal RC), so
each um of distance costs about 1.1 ps on each leg with an x1 driver. Wire
resistance adds under 1 ps at these lengths. The covering distance is set
at 20 um (Manhattan, cell centre to the farthest cell of the cluster).

A fix through one spare at that distance costs the path the two legs and
the spare's own delay. From the Liberty at SS, with a 20 ps input slew,
one flop pin of load and the 5% derate:

.. list-table::
   :header-rows: 1

   * - Spare
     - Own delay (ps)
     - Fix at 20 um (ps)
   * - ``INVx1``
     - 13 to 15
     - about 61
   * - ``NAND2x1``
     - 14 to 20
     - about 67
   * - ``XOR2x1``
     - 15 to 38
     - about 77
   * - ``AO22x1`` (RVT)
     - 32 to 42
     - about 87
   * - ``AO22x1`` (SLVT)
     - 19 to 26
     - about 65

A path with that much slack takes the fix from any cluster. A tighter one
needs a nearer cluster, an LVT or SLVT spare, or a spare buffer on the
long leg (11 ps of wire at 20 um, plus its own 30 ps). Half the distance
would save about 22 ps of wire, but with the 3 um spread it needs a grid
of about 13 by 47, six times the clusters. Twice the distance would make a
typical fix cost over 100 ps, more than most register paths of the grade
have.

Clusters are placed at the centres of a grid over the core, 5 rows high
and as many columns as keep half the cell's Manhattan diagonal 3 um under
the covering distance, so that a cluster may spread 3 um round its centre.
On the core of 342.846 by 85.590 um that is 21 columns of 16.326 um and
rows of 17.118 um, a half diagonal of 16.72 um. A grid cell that holds no
standard cell gets no cluster. ``core_regs`` (where release 1.1's fix
landed) and the result path (``run_accum`` and ``result_tx``) get a second
grid of half the pitch over their own cells, with a cluster wherever a
half cell holds at least 50 of their cells, making a quarter of its
standard cells, and no other cluster stands within a quarter pitch. A
standard cell that is still farther than 20 um from a complete cluster
then gets a cluster at its own place, farthest first, and the stage stops
if that cluster cannot be completed within 20 um of the cell. The count
follows from this rule and is not a target. It must reach 1% of the
standard cells, the usual figure for spares.

The register paths of ``core_regs`` have little slack at 800 ps. In
release 1.2, 402 endpoints inside the unit have less than 70 ps at SS, the
worst +10.5 ps (``make grade-measure`` with ``MEASURE_SLACK_MAX=70`` on the
ECO database of run r24), and the read path ends in an LVT gate beside
each ``ack_rdata`` flop. The clusters of the ``core_regs``
grid therefore also hold an ``AO22x1`` and a ``NAND2x1`` in SLVT, and every
``ack_rdata`` register must lie within 20 um of both. A read-back
term joins the read mux at an input whose own slack covers the spare,
never after the last stage. A read data bit whose slack is under the SLVT
mux's figure above cannot take a new stage in metal alone, and a change to
it needs the base layers.

Free sites
----------

A site is free when it holds fill or decap. Release 1.2 has 108,764 fill
and decap cells, and cells and macros take 60.8% of its core (run r24). Each
spare takes the free position nearest its cluster's centre, with one free
site between it and any other cell. Fill comes out before the route, as
in the ECO stages, and the flow's fill step puts it back after, round the
clusters. Every signal net is then routed again from new guides with the
spares in place and the clock nets' wires kept, because the tie nets
routed round the old wires left the router stuck (run r25). No spare goes within one row and two sites of a cell on a path
with less than 15 ps of setup slack or 10 ps of hold slack, because the
router moves wires beside new pins. Where a region has no free sites near
a cluster's centre, as at a macro or in the packed transform region, the
cluster's cells go to the nearest free sites, at the region's edge, and
the covering check counts the distance to the farthest of them.

Tie-off and names
-----------------

Each cluster has one ``TIELOx1``, which serves that cluster alone, and
every input of the cluster goes to it. For the flop that is ``CLK``,
``SE``, ``SI`` and ``D``, so it is on no clock and in no chain. A tie
drives 40 pins, about 33 fF at SS (46 pins in a ``core_regs`` cluster),
and its Liberty sets no load limit. Outputs are left open. Cells are named
``spare_cNNN_KIND`` (for example ``spare_c012_nand2``, and
``spare_c012_tie`` for the tie cell) and the tie nets ``spare_cNNN_low``,
because a net may not share its name with a cell in the netlist. The project's own checks know the spares by that name
alone: the unloaded-cell check and the flop count of the floorplan and
scan check leave out ``spare_*``.

A metal-only change
-------------------

A change on release 1.3 disconnects the spare cells that it uses from their
tie net and wires them on the signal layers. It can rewire any net. It
cannot add a port, move a pin, change a macro, add a clock gate, or use
more flops in one place than the nearest clusters hold. A spare flop that
a change uses takes its clock from the nearest leaf of its domain that
reaches the clock port through buffers only, never from behind a clock
gate. It joins one of the five chains that are a flop short, ahead of a
``clk`` flop of that chain on the same ungated leaf, never beside a lockup
latch or at a chain end, and the chain order file follows. A change that
needs more new flops than there are short chains near it is not made in
metal. The change is judged against release 1.3 with ``[frozen]``
keeping ``base_layers`` (the same cells in the same places, fill too).

Units
=====

Every unit runs on ``clk`` with a synchronous active-high reset ``rst`` from
the core reset tree, except ``apb_if``. Bus widths below are exact.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_pix_rx``
     - ``pix_rx``
     - AXI4-Stream slave, framing, coordinates, frame take, skid buffer
   * - ``u_lane_0``, ``u_lane_1``
     - ``remap_lane`` (``ring_calc``, ``cordic_angle``, ``beam_stop``)
     - ring, angle bin and drop of one pixel
   * - ``u_merge``
     - ``bin_merge``
     - merge, bank crossbar, conflict stall
   * - ``u_bank_0`` to ``u_bank_3``
     - ``bin_bank``
     - accumulate loop, transform read and clear, init clear
   * - ``u_xform``
     - ``xform_ctrl``
     - frame and ring sequencing, FFT input and output, run control
   * - ``u_fft``
     - ``fft_sdf`` (``fft_stage``, ``fft_twiddle``, ``fft_cmul``)
     - 64-point FFT for both passes
   * - ``u_sep``
     - ``spec_sep``
     - spectrum buffer, separation, squares, float encode, second-pass feed
   * - ``u_div``
     - ``corr_div``
     - normalized correlation
   * - ``u_accum``
     - ``run_accum``
     - running sums, readout reads
   * - ``u_tx``
     - ``result_tx``
     - result stream
   * - ``u_apb``, ``u_regs``
     - ``apb_if``, ``core_regs``
     - APB slave in ``pclk``, registers and counters in ``clk``

The macros are instantiated through wrappers, at these paths:
``u_bank_N/u_buf_a/u_ram`` and ``u_bank_N/u_buf_b/u_ram``
(``sram_2p_128x64``, buffer A holds even frames), ``u_sep/u_spectrum/u_ram``
(``sram_2p_64x64``) and ``u_accum/u_sums/u_ram`` (``sram_1p_256x256``).

Unit ports
----------

The ports between units are listed here so that each unit can be built and
tested alone. Names are from the receiving side where they differ.

``pix_rx``: ``s_axis_*``; ``frame_ready`` in (a taken frame may start);
``take_frames`` in (a run needs frames); ``init_busy`` in (bank clear in
progress, intake closed); ``rst_early`` in (first reset-tree stage, closes
``tready``); ``hold`` in (conflict stall, registered in ``bin_merge``);
out per cycle: ``pair_valid``, ``pair_x[6:0]`` (even pixel's ``x``),
``pair_y[6:0]``, ``pair_pix0[15:0]``, ``pair_pix1[15:0]``, ``pair_keep``
(frame taken), ``pair_buf`` (buffer bit), ``pair_end`` (last beat of a
taken frame); ``frame_taken`` pulse; ``stall_cycle`` pulse; ``framing_error``
pulse.

``remap_lane``: ``in_valid``, ``in_x[6:0]``, ``in_y[6:0]``, ``in_pix[15:0]``,
``in_keep``, configuration ``center_x[15:0]``, ``center_y[15:0]``,
``thresholds[511:0]`` (``T[i]`` in bits ``32i+31:32i``), ``stops[127:0]``
(register ``STOP[k]`` in bits ``32k+31:32k``); ``advance`` in; out
``out_valid`` (kept), ``out_ring[3:0]``, ``out_angle[5:0]``,
``out_count[11:0]``, after a fixed number of advancing cycles, ``LATENCY``.

``bin_merge`` to bank ``b``: ``upd_valid``, ``upd_addr[6:0]``, ``upd_half``,
``upd_buf``, ``upd_sum[12:0]``, ``upd_count[1:0]``; to ``xform_ctrl``:
``frame_done`` pulse and ``frame_done_buf`` after the last update of a taken
frame has been issued; ``conflict_cycle`` pulse.

``bin_bank``: the update ports; ``xf_buf`` (buffer under transform);
``xf_rd_en``, ``xf_rd_addr[6:0]``, ``xf_rd_data[63:0]`` (valid one cycle
after the request, straight from the macro); ``xf_clr_en``,
``xf_clr_addr[6:0]``; ``init_en``, ``init_addr[6:0]`` (writes zero to both
macros); ``scan_en``; out ``sum_sat``, ``count_sat`` pulses.

``fft_sdf``: ``in_valid``, ``in_re[21:0]``, ``in_im[21:0]``, ``in_first``
(sample 0 of a block; a block starts only when the FFT is empty or exactly
64 cycles after the previous block started); ``scan_en``; out ``out_valid``, ``out_first``,
``out_pos[5:0]`` (time position, frequency or lag ``bitrev6(pos)``),
``out_re[21:0]``, ``out_im[21:0]``, ``busy`` (a block is inside).

``spec_sep``: pass-1 writes ``wr_valid``, ``wr_addr[5:0]``, ``wr_re[21:0]``,
``wr_im[21:0]``; ``start`` (all 64 written); out ``feed_valid``,
``feed_first``, ``feed_re[21:0]``, ``feed_im[21:0]`` (64 consecutive
cycles), ``power_valid``, ``power_k[5:0]``, ``power_value[31:0]``,
``exp_i[5:0]``, ``exp_m[5:0]`` (held from the first feed cycle to the next
``start``), ``done`` pulse after the last feed sample; ``scan_en``.

``corr_div``: ``in_valid``, ``in_pos[5:0]``, ``in_ci[21:0]``,
``in_cm[21:0]``, ``exp_i[5:0]``, ``exp_m[5:0]``, ``scale[4:0]``, ``mask_map[63:0]``
(captured with the sample at ``in_pos`` 0 of each block); out ``q_valid``, ``q_pos[5:0]``, ``q[23:0]``, fixed
latency; ``clamp`` pulse; ``scan_en``.

``run_accum``: ``first_frame`` (held for the frame); ``power_valid``,
``power_ring[3:0]``, ``power_k[5:0]``, ``power_value[31:0]``;
``corr_valid``, ``corr_ring[3:0]``, ``corr_pos[5:0]``, ``corr_q[23:0]``; ``ro_req``, ``ro_addr[7:0]``, out ``ro_data[255:0]``
(valid two cycles after the request, taken only while idle); ``idle``;
``corr_sat``, ``power_sat`` pulses; ``scan_en``.

``result_tx``: ``start`` pulse; ``ro_*`` to ``run_accum``; ``m_axis_*``;
``done`` pulse when the last beat is accepted.
