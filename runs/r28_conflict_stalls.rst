==================================================
Run r28: conflict stalls that follow one another
==================================================

r28 checked the interface specification's conflict-stall rules on the RTL
where stalls come close together: conflicting beats back to back, and a
stall that meets a beat left in the skid buffer by the stall before. No
RTL, constraint, flow or test changed, and no flow stage ran.

We wrote a stand-alone bench of the engine (889 ps ``clk``, 10 ns
``pclk``) that programs a case over APB, writes ``START`` and streams the
case's beats, with ``tvalid`` high whenever a beat is left or at random
70% or 75%, and ``m_axis_tready`` high. Beside it, a predictor applies the
interface specification's rules to the beats that the port accepts and
compares, edge by edge, ``s_axis_tready``, the saturation events behind
``BIN_SUM_SAT`` and ``BIN_COUNT_SAT``, and the rise of ``m_axis_tvalid``.
The reference model gave each beat's conflict and saturating updates. The
bench, the predictor and the cases are not kept in the repository, so these
figures can only be measured again by writing them anew.

Cases
=====

- ``ring3``: ``CENTER_X`` = (127 + D) x 16, ``CENTER_Y`` = 127 x 16 + 8,
  ``THRESHOLD`` 4j to 4j + 3 = 256 (D + 0.5 + 2j)^2 + 64 for j = 0 to 3.
  Rings 12 and 8, 8 and 4, and 4 and 0 meet inside beats 61, 62 and 63 of
  the last lines, so three conflicting beats come back to back, the last
  three of the frame among them. Run with D = 8, 20 and 47, with bad
  pixels, with 40 beats without ``tuser`` ahead of the frame or 64 after
  it, as a run of two frames, and as two frames with 4 to 14 beats without
  ``tuser`` between them.
- ``sat``: center 40 lines below the module, rings 0, 4, 8 and 12 meeting
  at radii 44.5, 47.5 and 120, every pixel at 4,095 counts, so that the
  bins of ring 8 saturate before the lines where the rings meet. 4,458
  saturating updates, five of them from the odd pixel of a conflicting
  beat. Also run with 10% bad pixels.
- The committed cases ``beamstop_gap``, ``saturation``, ``two_runs``
  (first run), ``outside_center`` and ``far_center``.

Every case ran on the RTL of release 1.0 and on release 1.1's patched RTL
(the RTL of releases 1.2 and 1.3).

Findings
========

In ``ring3`` with D = 20 at full rate, the three conflicting beats of line
123 are accepted at edges 10024 to 10026 and ``s_axis_tready`` is low at
10036, 10038 and 10040, two edges apart:

.. code-block:: text

   P33 conflicting beat 7933 (line 123 beat 61) accepted at edge 10024
   P33 conflicting beat 7934 (line 123 beat 62) accepted at edge 10025
   P33 conflicting beat 7935 (line 123 beat 63) accepted at edge 10026
   P33 tready low at edge 10036
   P33 tready low at edge 10038
   P33 tready low at edge 10040

The third beat's stall comes at the 14th edge after it, not the 13th that
the old reading gives. The stall at 10036 delays it by one edge, so it
sits in the lanes where a beat accepted at 10027 would be, and the stall
at 10038 is then 11 edges after it and delays it again. The same holds
for every beat, conflicting or not. With every earlier delay counted into
the acceptance edge, all stall edges, saturation events and readout
starts agree.

In the last frame's last three beats (L - 2 to L, L = 10294) the readout
starts 4,616 edges after L: 4,613 for a one-frame run, one for each of the
stalls at L + 10 and L + 12, which both fall in between once L counts as
accepted one edge later, and one for L's own stall.

Three consecutive conflicts also stall the port at edges where no beat
was accepted two edges before (10038 and 10040 above), because the beat
that the previous stall met still waits in the skid buffer. The skid
buffer keeps that beat only while beats arrive at every edge, and it takes
no beat without ``tuser`` that arrives while the engine waits for a
``tuser`` beat. In port terms a beat waits there at a conflict stall's
edge k when the conflict stall at k - 2 held the port low for a beat
accepted at k - 4 or for one waiting in the skid buffer, and a beat was
accepted at k - 3, beats without ``tuser`` before a frame start not
counted.

The shorter rule "the port stalled at k - 2 and a beat other than one
without ``tuser`` was accepted at k - 3" fails in one case. With the
frame's last three beats conflicting (L = 10294), eight beats without
``tuser`` after it and the next frame's first beat at L + 9, the port
stalls at L + 10 for the beat without ``tuser`` accepted at L + 8, which
never enters the skid buffer, and stays high at L + 12:

.. code-block:: text

   P33 conflicting beat 8191 (line 127 beat 63) accepted at edge 10294
   P33 tready low at edge 10304
   P33 MISMATCH tready at edge 10306: low 0, predicted 1 (stall 1)
   P33 tready low at edge 10308

Results
=======

.. list-table::
   :header-rows: 1

   * - Cases
     - Runs
     - Stall edges
     - ``tready`` low
     - Saturation event edges
     - Mismatches
     - Readout starts as predicted
   * - ``ring3`` (D = 8, 20, 47, bad pixels, lead, tail, two frames), full rate and 70% (two seeds)
     - 42
     - 840
     - 608
     - none
     - 0
     - 42
   * - ``ring3`` two frames, 4 to 14 beats without ``tuser`` between them, full rate
     - 22
     - 792
     - 712
     - none
     - 0
     - 22
   * - ``sat`` and ``sat`` with bad pixels, full rate and 70% (two seeds)
     - 12
     - 168
     - 142
     - 50,940
     - 0
     - 12
   * - committed cases, full rate and 75%
     - 20
     - 1,480
     - 1,276
     - 504
     - 0
     - 20

Counts are over both RTLs, which gave the same edges. ``tready`` was
compared at every edge from the 131st after the first accepted beat to the
40th after the last, and saturation events at every edge after the first
accepted beat.

Each part of the rules was seen to fail when left out or changed:

.. list-table::
   :header-rows: 1

   * - Rule as changed
     - Case
     - Result
   * - a delayed beat judged at its own acceptance edge
     - ``ring3`` D = 20, ``sat``
     - 8 ``tready`` mismatches; 1 saturation event; readout start one
       edge early
   * - no skid-buffer rule
     - ``ring3`` D = 20, ``sat``
     - 8 and 1 ``tready`` mismatches
   * - beats without ``tuser`` counted at k - 3
     - ``ring3`` with 64 beats without ``tuser`` after the frame
     - 1 mismatch, at L + 12
   * - the shorter rule above
     - ``ring3`` with 8 beats without ``tuser`` between frames
     - 1 mismatch, at L + 12

The interface specification's Pixel stream section now counts a delayed
beat as accepted later and gives the skid-buffer condition in port terms.
The sentences on the stall edge, the saturation bits and the readout start
are unchanged.

The odd pixel of a conflicting beat that saturates a bin, which r27 did
not reach, sets its event one edge after the even pixel's, as the
specification gives.

Not checked: a conflict stall that meets the wait for a free frame buffer,
runs with ``m_axis_tready`` low, gate-level netlists, and ``pclk`` phases
other than one.
