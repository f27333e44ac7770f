Height accuracy of the engine
=============================

The reference model implements the lane update, both CORDICs and the
refinement bit for bit, so the accuracy figures below are those of the
engine. They come from synthetic interferograms run through the model. A pixel
sees a background near 2,048 counts, a Gaussian envelope of width sigma
(frames) centred on the surface at frame z, fringes of four frames per period,
and Gaussian noise of 4 counts rms. Scans are 128 frames long and z lies
between frames 48 and 80. Three modulation levels are used:

.. list-table::
   :header-rows: 1

   * - Level
     - Fringe amplitude A (counts)
     - Peak envelope Ep (about A\ :sup:`2` / 256)
   * - full
     - 1,800
     - 12,700
   * - low
     - 300
     - 350
   * - floor
     - 150
     - 88, just above the default ``MOD_THRESHOLD`` of 64

Heights and errors are in frames. A centroid error is given as a fraction of
the fringe period. The fringe order comes out right while the centroid error
stays below half a period. The design target is a quarter period, which
leaves margin for noise.
You can repeat every figure with ``python3 model/studies.py``, which runs in
about 10 seconds.

Recommended settings
--------------------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - ``FILTER`` low-pass shift a
     - 2
     - half the height error of a = 1, and a lag that varies less with sigma
       than at a = 3
   * - ``FILTER`` background shift b
     - 4
     - the reset value, not swept here
   * - ``FILTER`` moment shift m
     - 3
     - the wider moment window keeps the centroid within a quarter period at
       full modulation, where m = 2 is at the limit
   * - ``LAG``
     - 0x2B9 (2.72 frames) for a = 2, m = 3
     - midrange of the centroid lag at full modulation, see the next table
   * - ``EDGE_FRAMES``
     - 12
     - flags every wrong order near the first or last frame for sigma up to 12
   * - ``REFINE_BITS``
     - 14 at four frames per fringe
     - its phase step equals the height's 12 fractional bits, and 16 and 18
       give no visible gain, see Height resolution

The reset values of ``FILTER``, ``LAG`` and ``EDGE_FRAMES`` are the values
above. ``LAG`` belongs to the filter setting. If you change a or m, take the
value from the following table, because without the lag every height comes out
about one fringe high at a = 2.

Centroid and fringe order
-------------------------

The centroid is the running peak plus the moment offset M1/M0, minus
``LAG``. Each setting below was swept over sigma 3 to 12 with 24 surfaces per
sigma and level (240 surfaces). ``LAG`` was set to the midrange of the raw
centroid lag at full modulation, and the errors were then measured on fresh
surfaces.

.. list-table::
   :header-rows: 1

   * - a, m
     - ``LAG``
     - Worst centroid error, full / low / floor (period)
     - Wrong orders of 240, full / low / floor
     - Height error rms (frames)
   * - 1, 3
     - 0x0EA (0.91)
     - 0.144 / 0.453 / 0.518
     - 0 / 0 / 2
     - 0.129
   * - 2, 3
     - 0x2B9 (2.72)
     - 0.191 / 0.409 / 0.510
     - 0 / 0 / 1
     - 0.064
   * - 2, 2
     - 0x2C2 (2.76)
     - 0.245 / 0.576 / 0.663
     - 0 / 2 / 14
     - 0.064
   * - 3, 3
     - 0x4DA (4.85)
     - 0.383 / 0.485 / 0.600
     - 0 / 0 / 14
     - 0.036

At full modulation the error stays below a quarter period with m = 3 at a = 1
and a = 2. At low modulation no setting meets a quarter period. The order is
still right at A = 300 with m = 3, but at the floor a few surfaces in 240 come
out one fringe off. The wide envelopes set the worst case, as the next table
shows for the recommended setting. The mean error moves by about 0.15 period
between sigma 3 and sigma 12 because the lag of the low-pass depends on the
envelope width, and a single ``LAG`` cannot follow it.

.. list-table:: Centroid error per sigma at a = 2, m = 3 (period, min / mean / max)
   :header-rows: 1

   * - Sigma
     - Full modulation
     - Low modulation
   * - 3
     - -0.19 / -0.15 / -0.12
     - -0.23 / -0.17 / -0.14
   * - 6
     - -0.15 / -0.07 / -0.03
     - -0.17 / -0.10 / +0.03
   * - 9
     - -0.12 / -0.05 / +0.10
     - -0.18 / -0.07 / +0.11
   * - 12
     - -0.11 / +0.00 / +0.19
     - -0.17 / -0.03 / +0.22

The height error, once the order is right, comes from the phase. It is set by
the low-pass filter and not by the refinement. The one-pole low-pass leaves a
residue of the double-frequency term of the demodulation (1/7 of the signal at
a = 2), which moves the phase at the peak by up to about 0.1 frame. This is why
a = 3 gives the smallest height error despite its poorer centroid.

Height resolution
-----------------

The height leaves the engine with 12 fractional bits (0.00024 frames). At
four frames per fringe, a phase of ``REFINE_BITS`` = 14 bits already has the
same step. The vectoring CORDIC shifts I and Q left by ``REFINE_BITS`` - 12
guard bits before it iterates, so its rounding error is about
1 / (2 pi r 2\ :sup:`P-12`) of a turn, where r is the magnitude of I and Q
(about 3,600 at full and 600 at low modulation). This is below one step of the
angle wherever r exceeds about 650, and the precision therefore sets the
CORDIC's resolution.

The table shows 200 surfaces of sigma 6 at a = 2, m = 3. The CORDIC error is
measured against the exact arctangent of the same stored I and Q at the peak.
The refinement error compares the height with the one that exact arithmetic
gives for the same stored word and fringe order, so it is the part of the
height error that ``REFINE_BITS`` controls.

.. list-table::
   :header-rows: 1

   * - ``REFINE_BITS``
     - Phase step (frames)
     - CORDIC error rms / worst, full (frames)
     - CORDIC error rms / worst, low (frames)
     - Refinement error rms, full / low (frames)
     - Height error rms (frames)
     - Height spread over noise (frames rms)
   * - 14
     - 0.00024
     - 0.00027 / 0.00068
     - 0.00032 / 0.00084
     - 0.00027 / 0.00032
     - 0.068
     - 0.00065
   * - 16
     - 0.00006
     - 0.00007 / 0.00019
     - 0.00009 / 0.00023
     - 0.00011 / 0.00012
     - 0.068
     - 0.00068
   * - 18
     - 0.00002
     - 0.00002 / 0.00005
     - 0.00002 / 0.00007
     - 0.00014 / 0.00014
     - 0.068
     - 0.00070

From 14 to 16 bits the refinement error falls to less than half. Beyond 16
bits it no longer falls, because the phase term of the height is truncated to
the output's 12 fractional bits, which costs up to one step (0.00014 frames
rms). The height error against the surface does not change with the
precision. The systematic phase error of the low-pass is about 250 times the
refinement error at 14 bits, and the spread under noise alone is more than twice it. At four
frames per fringe, 16 and 18 bits therefore buy nothing that you can measure.
The phase step in frames grows with the fringe period, so each doubling of the
period in frames needs one more bit of ``REFINE_BITS`` to keep the
0.00024-frame step.

Surfaces near the scan's ends
-----------------------------

Near the first frame the envelope is cut off and the first-frame restart takes
the background from a sample that still carries fringes, so the centroid
shifts. Near the last frame the envelope is cut off on the other side. The
table gives, for full modulation without noise at a = 2, m = 3, the positions
at which the order is wrong and the ``EDGE_FRAMES`` that flags all of them.

.. list-table::
   :header-rows: 1

   * - Sigma
     - Wrong order near the start (z)
     - ``EDGE_FRAMES`` needed
     - Wrong order near the end of 128 frames (z)
     - ``EDGE_FRAMES`` needed
   * - 3
     - none
     - 0
     - 125.00 to 127.00
     - 2
   * - 6
     - -1.00 to 2.75
     - 8
     - 123.50 to 127.00
     - 3
   * - 9
     - -1.00 to 5.25
     - 10
     - 121.75 to 127.00
     - 4
   * - 12
     - -1.00 to 7.00
     - 12
     - 120.25 to 127.00
     - 6

Outside these ranges every height is within 0.36 frames of the surface. A
surface between frames -1 and 0.25 with sigma 3 gives a negative height, which
is clamped to 0 with the clamp flag, as are heights from 4,096 frames up,
which are clamped to 0xFFFFFF. The reset ``EDGE_FRAMES`` of 12 flags every
wrong order for sigma up to 12. A smaller value leaves unflagged the wrong
orders of every width for which the table needs more than that value.
