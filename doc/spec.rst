=========================================
Height extraction engine specification
=========================================

The height extraction engine turns the fringe stream of a coherence-scanning
camera into one height and one quality code per pixel. While the objective
scans in z, the engine demodulates every sample against the nominal fringe
phase of its frame, follows the envelope peak of every pixel and collects
envelope moments around that peak. When the scan ends, it reads every pixel's
state out through one refinement unit. That unit combines the envelope
centroid with the fringe phase at the peak into a 24-bit height and an 8-bit
quality code.

One engine covers 4,096 pixels of the region of interest (ROI), and the ASIC
carries four engines for a 16,384-pixel ROI. The engine is built on IHP SG13G2
for a 115 MHz core clock and is configured over AXI4-Lite. Its ports and
registers are specified in the interface specification of the engine.

Levels, clocks and modes
========================

The top level, ``hxe_top``, holds its own logic and four instances
(``u_lane0`` to ``u_lane3``) of the lane partition ``hxe_lane``. The lane is
one RTL module, hardened once and placed four times with no parameter
override. Each lane keeps a 128-bit state word for each of its 1,024 pixels in
four single-port 512x64 SRAM macros (``RM_IHPSG13_1P_512x64_c2_bm_bist``), so
the engine contains 16 macros.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - Core clock ``clk``
     - 8.695 ns (115 MHz), an input of both levels
   * - AXI clock ``aclk``
     - 17.39 ns, an input of the top only. It is ``clk`` divided by 2 outside
       the block, and its rising edges coincide with every other rising edge
       of ``clk``.
   * - Resets
     - ``rst_n`` for the core and ``aresetn`` for AXI, both active low
   * - Functional mode ``func``
     - ``test_mode`` = 0 and ``scan_en`` = 0
   * - Scan shift mode ``shift``
     - ``test_mode`` = 1 and ``scan_en`` = 1, with ``clk`` and ``aclk`` each
       driven at 25 MHz (40 ns)
   * - Corners
     - Setup at slow (1.08 V, 125 C). Hold at slow and at fast (1.32 V, -55 C).
   * - Uncertainty
     - 260 ps for setup and 50 ps for hold, with 5% OCV
   * - Refinement precision
     - Parameter ``REFINE_BITS`` (P) of the top, 14 by default, 14 to 18
       accepted. It sets height resolution and top size, not throughput.

Every figure in this document is for the slow corner unless it says otherwise.

The lanes use ``clk`` alone. All ``aclk`` logic sits at the foot of the spine
in the top. The two clocks are synchronous, so the paths between them are
timed and carry no synchronizers. Configuration crosses once, from the
``aclk`` register file into ``clk`` shadow registers next to it, and status
returns the same way. No ``aclk`` path reaches a lane.

Data flow
=========

The data moves through the engine in the following steps.

1. The pixel receiver presents one beat per cycle with four 12-bit pixels and
   frame and line markers. The stream has no ready signal, and the engine
   never stalls it.
2. The top registers the beat at its pins and gives pixel ``i`` of the beat to
   lane ``i``. A lane therefore sees ROI pixels ``4k + i`` in raster order and
   numbers them ``k`` = 0 to N - 1, where N is the configured number of beats
   per frame.
3. The top's phase generator presents the cosine and sine of the frame's
   nominal fringe phase, the frame index ``f`` and the first-frame flag with
   every beat that it forwards.
4. Each lane reads pixel ``k``'s state word, demodulates the sample, updates
   the word and writes it back within 16 cycles.
5. After the scan's last frame, the top drains the lanes round robin (lane 0
   pixel 0, lane 1 pixel 0, and so on to lane 3 pixel N - 1) over a drain bus
   of 4 x 128 bits, so that results leave in ROI raster order.
6. The refinement unit takes one pixel per cycle, computes its height and
   quality code and sends them on the result stream under valid/ready flow
   control.

The engine processes four pixels per cycle (460 Mpixel/s), sustained through
any blanking, because every lane reads and writes one pixel in every cycle and
nothing in the stream path can stall. The drain also runs at one pixel per
cycle while ``res_ready`` stays high.

Scans
=====

You set the frame length N (``BEATS``), the number of frames
(``SCAN_FRAMES``, up to 4,096), the phase, filter and refinement registers,
and then write ``CONTROL.arm``. If the engine is idle, the shadow registers
load from the register file at once and the engine is armed. The scan starts
at the next frame marker, and that frame has ``f`` = 0. Every later marker
advances ``f`` by one, whether its frame is processed or not, so ``f`` stays
aligned with the objective's z position.

A frame normally ends with its N-th beat. When the scan's last frame
(``f`` = ``SCAN_FRAMES`` - 1) has ended, the top waits until the lanes have
written back (at least 24 cycles after the last beat reached them) and starts
the drain. In single mode
the engine then ignores frames until you arm it again. In continuous mode
(``CONTROL.continuous``) the next scan starts, with ``f`` = 0, at the first
marker after the previous scan's last frame, and it uses the same shadow
values.

The shadow registers never change during a scan or its drain. A value that you
write during a scan therefore reaches the engine at the next arm.

The nominal phase of frame ``f`` is ``(PHASE0 + f * PHASE_STEP) mod 65536`` in
units of 1/65536 turn. The top computes the cosine and sine of frame ``f`` at
its marker, one CORDIC iteration per cycle, and delays the beats by 16 cycles
on their way to the lanes. Every beat therefore carries its own frame's
values, including the beats of a 16-beat frame with no blanking and of a scan
whose first marker follows the arm at once.

Lane pipeline and state store
=============================

State word
----------

Each pixel's 128-bit word holds the fields below, from the least significant
bit. The envelope at the peak is not stored. It is recomputed every frame from
the I and Q at the peak, which are 16 bits wide so that an 18-bit refinement
still improves the phase. No field overflows at full scale over 4,096 frames,
and the moment fields saturate as a safeguard.

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 40

   * - Bits
     - Field
     - Format
     - Content
   * - [15:0]
     - ``lp_i``
     - signed 16
     - low-passed I
   * - [31:16]
     - ``lp_q``
     - signed 16
     - low-passed Q
   * - [45:32]
     - ``background``
     - unsigned 14, 12.2 fixed point
     - background estimate
   * - [57:46]
     - ``peak_frame``
     - unsigned 12
     - frame index of the envelope peak
   * - [73:58]
     - ``peak_i``
     - signed 16
     - I at the peak
   * - [89:74]
     - ``peak_q``
     - signed 16
     - Q at the peak
   * - [107:90]
     - ``m0``
     - unsigned 18
     - weighted envelope sum
   * - [127:108]
     - ``m1``
     - signed 20
     - weighted envelope sum times frame offset from the peak

Banks
-----

Pixel ``k`` lives in bank ``k[0]`` at word ``k[9:1]``, so even and odd pixels
are in separate banks. A bank is two ``hxe_sram_512x64`` wrappers side by side,
for the low and high 64 bits, which share address and controls, so that one
bank access moves 128 bits. Each bank does one read or one write per cycle. The
wrapper ties the BIST inputs inactive, ``A_DLY`` to 1 as the macro's datasheet
recommends, and the bit mask to all ones.

Schedule
--------

Edge R is the SRAM clock edge that samples the read address of a pixel. The
read data is registered at R+1 in flip-flops next to the DOUT pins with no
logic in front of them. The write-back of the same pixel happens at edge R+L,
with L odd and at most 15. The lane uses L = 13. The next read of a pixel comes
at least 16 cycles after the previous one (N is at least 16), so it sees the
update through the SRAM or through the collision buffer.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Work
   * - R-2
     - Beat or drain request captured in the lane's input register
   * - R-1
     - Address and controls registered at the macro inputs
   * - R
     - SRAM samples the read address. A collision buffer hit and its data are
       captured.
   * - R+1
     - Read data registered at the DOUT pins
   * - R+2
     - Buffered data selected on a hit
   * - R+3
     - Background update, AC sample and the weight for the distance from the
       stored peak
   * - R+4, R+5
     - Demodulation multiplies (13 x 16 bits)
   * - R+4 to R+7
     - Old moments rescaled and shifted for a possible peak move, in parallel
   * - R+6
     - Low-pass filter
   * - R+7, R+8
     - Envelope of the new I and Q, and envelope at the stored peak
   * - R+9
     - Peak compare, weighted moment input
   * - R+10, R+11
     - Moments settled for a moved or a kept peak
   * - R+12
     - Word registered at the macro inputs
   * - R+13
     - Write-back (L = 13)

A drain request follows the same path to edge R+2, and its word leaves the lane
at R+3. The cycle counts at the lane ports are given in the interface
specification.

Collision buffer
----------------

With a steady stream and odd L, the write-back of a cycle always goes to the
other bank than that cycle's read. After an odd number of blank cycles inside
the L-cycle window, a read and a write-back fall on the same bank. The
collision buffer resolves this. It has two entries, each of a pixel address
and a 128-bit word, and it follows these rules.

* The read wins, and the write-back enters the buffer. It takes a slot that
  was free before the edge. A slot whose entry leaves on the same edge takes a
  new entry only from the next edge on.
* A write-back to an address that is already buffered replaces that entry,
  even when its bank is free. It counts as a write-back to its bank, so no
  entry of that bank is written on that edge.
* An entry is written to its bank on an edge at which that bank has neither a
  read nor a write-back. Each bank takes at most one entry per edge, and both
  banks can take one on the same edge. The order among the entries of one bank
  is free, because they hold different pixels. The lane writes the
  lowest-numbered slot first.
* Every read, from the pipeline or from the drain, compares its address with
  every entry. The hit and the buffered word are taken at edge R, the edge at
  which the SRAM samples the read address. The buffered word then passes
  through as many registers as SRAM data and is selected at R+2, so replies
  keep their order.
* A write-back that needs a slot and finds none free is lost. It sets the
  sticky overflow status and counts in ``BUFFER_OVERFLOWS``. The requirement
  is that this never happens.

An entry is never written to its bank on the edge at which that bank samples a
read address, because the bank is busy then. An entry can, however, leave the
buffer at edge R and reach its bank at R+1, after the SRAM has sampled the
read address and will return the old word. A compare taken after edge R would
miss it, so the hit is taken at edge R.

N must be even, because the frame boundary must keep the bank alternation.
With even N an entry is always written on the edge after it enters, so the
buffer holds at most one entry at the end of a cycle and two within one. Two
entries are needed because a freed slot is taken again only from the next
edge. Odd N reaches seven entries at the end of a cycle and eight within one.
The document State-store models of the engine gives the argument and the runs
that prove these figures.

At even N no read finds its pixel in the buffer and no write-back finds its
address there, because every entry has left long before its pixel comes
round again. The compare, the forwarding path and the replacement are
therefore never used through ``hxe_top``, and no entry ever waits for a
write-back in its bank. They are kept, because the store requirement has
every later read check the buffer and the lane, which has no N, accepts frames
of any length. The lane testbench
covers them with frames of 17 to 23 beats.

Lane update
===========

The update is bit exact, and the reference model implements exactly the same
arithmetic. All values are two's complement, ``>>>`` is an arithmetic (floor)
shift and ``>>`` a logical shift of an unsigned value. The inputs for one pixel
are the sample x (unsigned 12 bits), the frame index f, the cosine c and sine
s (signed Q1.14), the first-frame flag F and the filter shifts a, b and m. The
old word gives I, Q, B, fp, Ip, Qp, M0 and M1, which are ignored when F is set.

::

    if F:  B_old = x << 2 ; I_old = 0 ; Q_old = 0
    else:  B_old, I_old, Q_old from the word

    B_new = B_old + (((x << 2) - B_old) >>> b)
    ac    = x - (B_old >> 2)                  # signed 13, old background
    di    = (ac * c) >>> 12
    dq    = (ac * s) >>> 12
    I_new = I_old + ((di - I_old) >>> a)
    Q_new = Q_old + ((dq - Q_old) >>> a)

    env(i, q) = min(65535, (i*i + q*q) >> 10)
    e     = env(I_new, Q_new)
    em    = e >> 3                            # 13-bit moment input

    W[0] = 65536
    W[d] = W[d-1] - (W[d-1] >> m)   for d = 1 .. 31
    W[d] = 0                        for d >= 32

    if F:
        fp = f ; Ip, Qp = I_new, Q_new ; M0 = em ; M1 = 0
    else:
        Ep = env(Ip_old, Qp_old)
        d  = (f - fp_old) mod 4096
        w  = W[min(d, 32)]
        if e > Ep:                            # peak moves to this frame
            M0 = ((w * M0_old) >> 16) + em
            M1 = (w * (M1_old - min(d, 32) * M0_old)) >>> 16
            fp = f ; Ip, Qp = I_new, Q_new
        else:
            t  = (w * em) >> 16
            M0 = M0_old + t
            M1 = M1_old + t * min(d, 31)

    M0 = sat(M0, 0, 2**18 - 1)
    M1 = sat(M1, -(2**19 - 1), 2**19 - 1)
    write back {M1, M0, Qp, Ip, fp, B_new, Q_new, I_new}

Moment rule
-----------

The moments must be computed in one pass yet be centred on the final peak,
which is not known until the scan ends. Each frame's envelope is weighted by
r\ :sup:`|d|`, where d is its distance in frames from the running peak and
r = 1 - 2\ :sup:`-m`. The table W holds these weights in units of 1/65536.
Frames after the peak add their weighted envelope to M0 and its product with
d to M1.

When the peak moves forward by d frames, the old moments are rescaled by
r\ :sup:`d` and shifted by d. This is exact for frames before the old peak,
whose distance to the new peak grows by exactly d. Frames between the old and
the new peak are under-weighted, because their distance shrinks while the
rule treats it as growing. This is the accepted approximation of the rule.
A frame more than 31 frames after the running peak adds nothing, and a peak
move of 32 frames or more clears the old moments. The window is therefore 31
frames after the peak, and frames more than 31 frames before it keep only
weights below r\ :sup:`32`. The centroid is ``fp + M1 / M0``.

With m at most 3, M0 stays below 2 x 8 x 8,191 and M1 below 56 x 8,191 in
magnitude, so both fit their fields without saturating. The centroid error
must stay below a quarter fringe period at full and at low modulation over a
sweep of envelope widths and peak positions. The document Height accuracy of
the engine gives the figures that the reference model reaches.

First frame
-----------

On the first processed frame of a scan the lane ignores the word it reads and
starts the state from the sample. The store therefore needs no clearing pass.
The top keeps this flag set on every processed frame of a scan until one
processed frame of that scan has completed all N beats. A short first frame
therefore cannot leave some pixels with the previous scan's peak and moments.

Phase generator
===============

The top turns the phase of each frame into cosine and sine by a 16-iteration
rotation CORDIC. The angle table is shared with the refinement unit.

::

    ATAN24[i] = round(atan(2^-i) / (2*pi) * 2^24)      i = 0 .. 23
    ATAN_P[i] = (ATAN24[i] + 2^(23-P)) >> (24-P)         precision P

    p = phase (16 bits) ; q = p >> 14 ; z = p & 0x3FFF
    x, y = 9949, 0          # 16384 times the inverse CORDIC gain
    for i in 0 .. 15:
        if z >= 0: x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN_16[i]
        else:      x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN_16[i]
    (c, s) = (x, y), (-y, x), (-x, -y) or (y, -x) for q = 0, 1, 2 or 3
    cos, sin = sat(c, -16384, 16384), sat(s, -16384, 16384)

The 24 table constants are typed into the RTL, and a test checks them against
the reference model, which generates them.

Refinement
==========

The refinement unit works at precision P = ``REFINE_BITS`` with F = P - 6
fractional bits for the centroid offset. It finds the centroid offset by a
pipelined divider and the phase at the peak by a pipelined vectoring CORDIC.
It then picks the fringe order that brings
``period * (order + phase) + z0`` nearest to the corrected centroid. The
configuration comes from the shadow registers.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Symbol
     - Register
     - Format
   * - T
     - ``PERIOD``
     - unsigned 16, 8.8 frames
   * - R
     - ``PERIOD_RECIP``
     - unsigned 16, 0.16, which you set to round(65536 / T in frames)
   * - Z0
     - ``Z0``
     - signed 20, 12.8 frames
   * - LAG
     - ``LAG``
     - unsigned 12, 4.8 frames
   * - MOD_THRESHOLD
     - ``QUALITY`` [15:0]
     - unsigned 16, compared with the envelope at the peak
   * - EDGE_FRAMES
     - ``QUALITY`` [23:16]
     - unsigned 8, frames
   * - ORDER_MARGIN
     - ``QUALITY`` [31:24]
     - unsigned 8, 1/256 of a period
   * - S
     - ``SCAN_FRAMES``
     - frames per scan

The vectoring CORDIC takes the I and Q at the peak and returns theta, the
phase in units of 2\ :sup:`-P` turn. Its P - 12 guard bits let
``REFINE_BITS`` set the phase resolution.

::

    x, y = Ip, Qp ; z = 0                  # z signed, P+1 bits
    if x < 0:                              # fold by a half turn
        x, y = -x, -y
        z = -(2^(P-1)) if Qp < 0 else 2^(P-1)
    x, y = x << G, y << G                  # G = P - 12 guard bits
    for i in 0 .. P-1:                     # x, y carry 2 extra integer bits
        if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + ATAN_P[i]
        else:      x, y, z = x - (y >>> i), y + (x >>> i), z - ATAN_P[i]
    theta = ((z + 2^(P-1)) mod 2^P) - 2^(P-1)

The height follows from the word and theta. Heights, centroids and phases in
frames carry 12 fractional bits.

::

    Ep     = env(Ip, Qp)
    offset = 0 if M0 == 0 else sign(M1) * ((|M1| << F) // M0)
    offset = sat(offset, -(2^(P-1)), 2^(P-1) - 1)
    zc     = (fp << 12) + (offset << (12 - F)) - (LAG << 4)
    pz     = (T * theta) >>> (P - 4)
    u      = zc - (Z0 << 4) - pz
    prod   = u * R                         # 28 fractional bits
    n      = (prod + 2^27) >>> 28          # nearest fringe order
    frac   = (prod >>> 16) & 0xFFF         # fraction of u / T
    h      = (Z0 << 4) + pz + n * (T << 4)

    clamp  = h < 0 or h > 2^24 - 1 ; h = sat(h, 0, 2^24 - 1)
    near   = |frac - 2048| < (ORDER_MARGIN << 4)
    level  = min(7, bitlen(Ep) >> 1)      # bitlen(0) = 0
    low    = Ep < MOD_THRESHOLD
    edge   = fp < EDGE_FRAMES or fp > S - 1 - EDGE_FRAMES

The unit forms ``(fp << 12) - (LAG << 4) - (Z0 << 4)`` first. The settings
are static while results are computed, so ``-(LAG << 4) - (Z0 << 4)`` is
registered once on ``clk``. ``fp << 12`` has no bits below 12, so the low 12
bits of the sum are those of the registered term and a 14-bit adder gives
the rest.

The height ``h`` is sent on ``res_height`` as an unsigned 12.12 frame
position. It cannot hold a position below frame 0 or at frame 4,096 and above,
so such a height is clamped and flagged. The quality code on ``res_quality``
has the following bits.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Name
     - Set when
   * - [7:5]
     - ``level``
     - modulation level from the envelope at the peak, 0 to 7
   * - [4]
     - ``low``
     - the envelope at the peak is below MOD_THRESHOLD
   * - [3]
     - ``edge``
     - the peak lies within EDGE_FRAMES of the scan's first or last frame
   * - [2]
     - ``near``
     - the order decision lies within ORDER_MARGIN of its half-period
       boundary (ORDER_MARGIN = 0 never sets it)
   * - [1]
     - ``clamp``
     - the height was clamped
   * - [0]
     - ``dropped``
     - the pixel missed a sample in the scan (see Dropped pixels)

Centroid lag
------------

The envelope comes from low-passed I and Q, so it lags the surface by the
filter's group delay. With an envelope sigma of 6 frames, four frames per
fringe, a = 2 and m = 3, the reference model puts the centroid of a surface at
frame 40.00 near 42.4, and the uncorrected height comes out at 44.0, one
fringe off. With the reset ``LAG`` of 2.72 frames, the height comes out at
39.98. The unit therefore subtracts the configured ``LAG`` from the centroid
before the order decision. The lag is not applied to Z0, which stays the phase
reference, nor to the height itself. The document Height accuracy of the
engine gives ``LAG`` for the other filter settings.

Drain and result stream
=======================

The top sends ``drain_start`` to all lanes and then requests one pixel at a
time from each lane with a one-cycle ``drain_ready`` pulse. Every request gets
exactly one one-cycle ``drain_valid`` reply a fixed number of cycles later, in
request order, and a lane cannot hold a reply back. Each lane's replies go into
a gather FIFO of three entries in the top, and the top requests a pixel from a
lane only while fewer than three of that lane's requests wait to be taken out
of its FIFO. Every reply therefore finds a free entry. The north lanes
(``u_lane1`` and ``u_lane3``) see every signal through one extra register stage
in the spine, in both directions, and the FIFOs absorb the longer round trip.

The gather takes the words out of the FIFOs in raster order, one per cycle,
into its output register, which is the refinement unit's input. The result
queue at the pins grants the refinement pipeline one step per cycle. Without a
grant the pipeline stops as a whole: the gather's output register and every
stage of the refinement unit keep their contents, and the gather takes no word
out and issues no request. Replies that are already on their way still enter
the FIFOs. A result is passed to the pins only from a stage that has just
advanced, so a stopped result is never sent twice.

The pipeline stops on two clock gates behind the clock gate wrapper, one for
the refinement unit and one for the gather's output register, both enabled by
the gather's registered copy of the grant. Enables would put a multiplexer in
front of each of the 2,341 flip-flops behind the gates (about 42,400
um\ :sup:`2` at 18.1 um\ :sup:`2` each), against 31 um\ :sup:`2` for each
gate. The unit's copies of its settings stay on the free-running clock,
because they are static during a drain.

The grant takes two registers to reach the pipeline, and a result takes one
more to reach the queue, so the queue keeps room for every step that it has
granted but whose result it has not yet seen.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Place
     - Role
   * - Grant (``room``)
     - result queue, pins
     - ready path, set from the queue's entries after each edge
   * - Grant copy (``advance``)
     - drain gather, mid spine
     - ready path, enables both clock gates
   * - Result input register
     - result queue, pins
     - result path, one cycle of wire from the refinement unit

A grant made at edge t moves the pipeline at edge t + 2, and its result
reaches the queue's entries at edge t + 4. The queue grants a step only while
its entries after the edge, plus the grants of the last three cycles, plus
this one, number at most its depth. The queue therefore needs one entry plus
one for each register in the ready and result paths, four in all, to keep one
result per cycle while ``res_ready`` stays high. A result goes straight from
the input register to the output stage when the entries are empty. Behind the
entries a spare register takes the one result that leaves them in the cycle
in which the pins stall, so the decision to take a result out reads registers
only and ``res_ready`` reaches the output stage alone. However long
``res_ready`` stays low, no result is lost or repeated, and the results stay
in raster order.

``res_last`` marks the 4N-th result of a drain. While ``res_ready`` stays
high, the drain issues one request per cycle and takes 4N cycles plus its
pipeline latency. The shortest retrace, from the end of a scan's last frame to the
first marker of the next scan whose frame is still processed, is therefore 4N
cycles plus the pipeline latency. That latency covers the pin registers, the
wait of at least 24 cycles for the lanes' write-backs, the lane's drain latency
and the spine stage of the north lanes, and it is 53 cycles in the RTL. The
next scan's first marker must therefore come at least 4N + 53 cycles after the
end of a scan's last frame (its N-th beat, the marker that ends it, or its
``TIMEOUT``-th cycle without a beat), which is 117 cycles at N = 16, or its
frame is dropped.

Frames out of the ordinary
==========================

Frame length
------------

A frame ends at the first of the following events.

* Its N-th beat arrives.
* A frame marker arrives.
* ``TIMEOUT`` cycles pass without a beat while it has fewer than N beats.
  The frame ends in the ``TIMEOUT``-th consecutive cycle without a beat, and
  a marker in the next cycle opens the next frame as usual. ``TIMEOUT`` = 0
  disables this.

You must set ``TIMEOUT`` longer than any blanking inside a frame. The register
refuses the values 1 to 15. A frame closed by such a timeout after its first
beat would let the next frame read pixel 0 again before its write-back is
visible. With L = 13 a timeout of 12 loses an update this way and 13 is safe,
and refusing every value below 16 covers any L up to 15.

A frame is processed, that is, its beats are forwarded to the lanes, only if it
belongs to a scan, no drain holds the lanes (see Frames during a drain), and it
did not start early. A marker
that arrives while the current frame has fewer than N beats ends that frame,
and the new frame starts early and is dropped whole. Its pixels would
otherwise be read again before their last write-back. For example, at N = 16 a
spurious marker on the sixth beat would read pixel 0 again five cycles after
its previous read. Beats that arrive after a frame has ended and before the next marker are
dropped. The timeout lets the scan's last frame end even when it is short and
no marker follows it during the retrace.

Frames are tracked only within a scan. A frame outside a scan therefore never
makes the next frame start early, and the marker that starts a scan always
opens a frame that is not early.

Dropped pixels
--------------

Only frames of a scan count dropped pixels. At the end of each frame the top
adds 4 x (N - beats processed) to ``DROPPED_PIXELS``, which is 4N for a frame
dropped whole. It adds 4 for every beat that arrives while no frame of the scan
is open, which includes beats after a frame closed by the timeout. Beats before
a scan's first marker are not counted either. Beats after
the scan's last frame are not counted, because the scan is over. The top also keeps ``min_beats``, the smallest number of beats
processed in any frame of the scan (0 for a frame dropped whole). The result of
pixel ``k`` (beat index ``k``) carries the ``dropped`` quality bit if
``k`` >= ``min_beats``. A pixel that no frame of the scan processed has no
defined height, and its result always carries the bit.

Frames during a drain
---------------------

A drain ends at two different moments. For the frames, it holds the lanes from
the end of the scan's last frame until the top has received the last of the
4N lane replies, that is, until the lanes have been read. No frame whose
marker arrives in that time is processed. The hold starts at the end of the
last frame and not at ``drain_start``, because a frame that started during the
wait for the lanes' write-backs would otherwise overwrite pixels before the
drain reads them.

The last reply is lane 3's reply for pixel N - 1, because it is requested last
and the north lanes answer last, so the gather counts lane 3's replies to find
it. The result queue may still hold the gather's last words back at that
moment. A drain therefore starts only once the gather has passed every word of
the drain before it to the refinement unit, so two drains never share the
gather.

``STATUS.draining`` and a pending arm follow the result stream instead.
``draining`` is set from the end of a scan's last frame until the last result
of every scan that has ended has been transferred, and a pending arm waits for
the same moment. A frame whose marker arrives after the lanes have been read
is therefore processed as usual, although ``draining`` may still read 1. The
shortest retrace under Drain and result stream counts to the moment the lanes
have been read.

In continuous mode the next scan starts during the drain, at the first marker
after the previous scan's last frame. A marker that ends the last frame early
is that first marker. Frames whose markers arrive before the lanes have been
read are dropped whole. They count in ``f`` and in ``DROPPED_PIXELS`` and set
the overrun status, and the next scan's results then carry the ``dropped``
bit.

That next scan can end before the lanes have been read, when ``res_ready``
holds the drain back for a whole scan. Its own drain is then queued and starts
once the running drain has read the lanes and its last word has left the
gather. Every frame of the queued scan was
dropped, so every one of its results carries the ``dropped`` bit. Continuous
mode stops there and the engine goes idle, so later markers are ignored and
not counted. ``CONTROL.continuous`` keeps its value, and you arm the engine
again to restart. At most one drain is ever queued, because no scan can start
while the engine is idle.

In single mode, frames after a scan are ignored and not counted. A marker
while an arm is pending and no scan runs sets the overrun status, and its
frame is lost. The interface specification gives the counts of each case.

Arm while busy
--------------

If you write ``CONTROL.arm`` while a scan, a drain or results are still in
the engine, the arm is pending. It takes effect, loading the shadow registers
and arming the engine, once the last result of every scan that has ended has
been transferred on the result stream and no scan runs. A pending arm also
ends continuous mode after the current scan, and it cancels a continuous scan
that is still waiting for its first marker. A scan therefore keeps one
configuration from its first frame to its last result.

Resets
======

Each reset passes through its own synchronizer (``hxe_reset_sync``) on its
own clock, which runs during reset. The synchronizer is two flip-flops whose
data input is the raw reset, so the reset is synchronous both for assertion and
for release, and no register sees an asynchronous edge from the other domain.
The synchronized resets drive the asynchronous reset pins of their own
domain's registers and are timed for recovery and removal. The core's
synchronized reset reaches the engine through two more flip-flops
(``hxe_reset_delay``), for assertion and release alike, so that the AXI port
closes before the engine enters reset. The lanes receive this delayed reset
on their ``rst_n`` port and do not synchronize it again. Each domain learns the other domain's reset state only through a timed
register path. In ``shift`` mode ``test_mode`` forces every synchronized reset
inactive and every clock gate open.

A core reset alone returns the engine to idle. It cancels the running scan,
the drain and any pending arm, clears the lanes' pipelines and collision
buffers, discards the results inside the engine and clears the counters. The
sticky status bits are kept. ``res_valid`` stays low and beats are ignored
while the engine is in reset. The SRAM contents are kept, but the first-frame
rule restarts every pixel at the next scan. The register file keeps its
values.

Take C as the ``clk`` edge at which the pins capture ``rst_n`` low and E as
the edge at which they capture it high again. The engine enters reset just
after edge C + 3, and it leaves reset just after edge E + 3, so E + 4 is its
first working edge. A one-edge ``rst_n`` pulse resets it for one cycle. The
AXI port takes the synchronized reset two edges earlier, at its ready
registers. The ready outputs leave those registers at an ``aclk`` edge and
are sampled by the master at the next one, so a ready raised before the
port has seen the reset is taken at edge C + 3 at the latest, at either
phase of ``aclk``, and no AW, W or AR handshake comes while the engine is in
reset. After a reset of more than three cycles the port then accepts nothing
until the release has crossed back through ``core_up``, an ``aclk`` register
of the core's ``core_alive``. It completes every transfer that it has
accepted and holds the response until it is taken. Unless the reset is so
short that the arm reaches the engine after the release, a core reset cancels
an arm whose write is accepted before the engine enters reset, as it cancels
a pending arm. The interface specification gives the edges of the ready
outputs in its Resets table and the cases at the boundary in its table Where
requests meet.

An overrun is stretched over two ``clk`` cycles on its way to the ``aclk``
register file, and one that has not reached it when the engine enters reset
is lost. Only a frame marker that the pins capture at the edge at which they
capture ``rst_n`` low, or later, can lose its overrun this way (table Where
requests meet).

An AXI reset alone returns the register file and the AXI port to their reset
values, with every ready and valid output low, and clears the sticky status
bits. The core keeps running a scan, drain or result stream with its shadow
values. Because ``CONTROL.continuous``
returns to 0, continuous mode ends after the current scan. The next arm loads
the register file as it then stands.

Scan test
=========

Every flip-flop is a mux-D scan flip-flop. Each lane has two chains on
``scan_in[1:0]`` and ``scan_out[1:0]``. In the top, each of ``scan_in[7:0]``
feeds a segment of the top's own ``clk`` registers followed by one lane chain,
and ``scan_in[8]`` with ``scan_out[8]`` carries the ``aclk`` registers alone,
so no chain mixes the two clocks. The top therefore has eight ``clk`` chains
and one ``aclk`` chain. No chain ends on a synchronizer's first stage. In the
RTL the scan outputs are tied to 0 and the scan inputs are not read, because
the flow swaps in scan flip-flops and stitches the chains.
``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan data are not
registered at the lane pins, because a register there would break shifting.
In ``shift`` both clocks run at 40 ns, so the ``shift`` constraints declare
``aclk`` as its own 40 ns clock instead of a divided ``clk``.

Floorplan
=========

Lane
----

The lane outline follows from the macros, an estimate of the cell area and
the specification's 52% utilization at 1.2 : 1, where the lane is 1.2 times as
wide as it is tall.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Macros, 4 x 784.48 x 191.34 um
     - 600,410 um\ :sup:`2`
   * - Scan flip-flops, about 2,300 x 63.5 um\ :sup:`2`
       (``sg13g2_sdfrbpq_1``)
     - 146,000 um\ :sup:`2`
   * - Other cells, about 12,700 at an assumed mean of 18 um\ :sup:`2`
     - 229,000 um\ :sup:`2`
   * - Total at 100%
     - 975,400 um\ :sup:`2`
   * - Core at 52%, 975,400 / 0.52
     - 1,875,800 um\ :sup:`2`
   * - Height, sqrt(1,875,800 / 1.2)
     - 1,250 um
   * - Width, 1.2 x 1,250
     - 1,500 um

The cell area is an estimate until the first synthesis. About 2,300 flip-flops
come from the pipeline and port registers (about 2,000) and the collision
buffer (about 280). The floorplan scripts take the lane outline as a parameter,
so a different figure after synthesis costs a rerun.

The macros have all their pins on one long edge. They form one column against
the west edge, in this order from south to north.

1. Even bank, low half, mirrored about the x axis (MX), pins up
2. Channel of the even bank
3. Even bank, high half, in R0, pins down
4. Odd bank, low half, in MX, pins up, back to back with the macro below
5. Channel of the odd bank
6. Odd bank, high half, in R0, pins down

The four macros take 4 x 191.34 = 765.36 um of the 1,250 um height. Two
channels of 180 um leave about 62 um at the north and south ends for the
halos and the edge rows. Each channel holds its bank's read-data and
write-data registers under the macro pins. It carries 268 nets east (128 read
data, 128 write data, 9 address bits and 3 controls). On Metal3 and Metal5 at
a pitch of 0.42 um, 180 um gives about 850 horizontal tracks, so the nets use
under a third of them and the rest holds the Metal5 straps and the clock. The
channel's own 268 flip-flops fill only about 12% of it, so routing and the
column height set its width, not cell area.

The update logic fills the region east of the column, 1,500 - 784.48 = 715 um
wide less the macro halo, next to the lane's pins on the east edge. At about
340,000 um\ :sup:`2` of cells outside the channels, this region is filled to
about 40%.

Top
---

The lanes sit as a 2 x 2 array. ``u_lane0`` (south-west) and ``u_lane1``
(north-west) are placed in R0, ``u_lane2`` (south-east) and ``u_lane3``
(north-east) in MY, so that all four pin edges face a central spine. The
south and north lanes of each column are separated by a plain channel of
20 um, below the specification's maximum of 40 um.

The plan gave the spine 320 um, sized for about 15,000 top cells. Release
1.0's top synthesized to 37,200 cells of 638,240 um\ :sup:`2` and placed at
744,435 um\ :sup:`2` after repair, which needed a 480 um spine (core
1.37 : 1). Release 1.1 replaces the 40-entry result queue by a four-entry
skid (Drain and result stream) and lets eight tied pins share one tie cell.
The top's own logic then synthesizes to 31,623 cells of 540,938
um\ :sup:`2` (commit ``141962c``). At the band density of 0.64 that release
1.0 routed, these fit a spine of 379.68 um, one site under 380 um, which
brings the core to 1.33 : 1 or just under.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Value
   * - Core width, 2 x 1,549.44 (lane die) + 379.68
     - 3,478.56 um
   * - Core height, 2 x 1,296.54 (lane die) + 20, on the row grid
     - 2,615.76 um
   * - Aspect ratio of the core, 3,478.56 / 2,615.76
     - 1.32985 : 1
   * - Die, with margins of 20.16 um east and west and 22.68 um north and south
     - 3,518.88 x 2,661.12 um
   * - Top cells after placement and repair (top-place-a4)
     - 633,705 um\ :sup:`2`, 62.4% of the spine's rows

A 380 um spine would round to a core 3,479.04 um wide, 1.33003 : 1, which
is above 1.33 : 1.

The south margin carries the pin row's access routing. The spine holds the
top's logic. The pin registers, the stream splitter, the phase generator and
the register file sit at its south end, next to the pins at the foot of the
spine. The drain gather and the refinement unit sit at mid height, between the
four pin edges. One pipeline register stage at mid height carries every signal
to or from the north lanes (stream, configuration, status and drain). No top
path then carries more than about 1,500 um of wire in one cycle. About 400
nets run up the spine to the north lanes, and the 379.68 um width gives about
790 vertical tracks on each of Metal2 and Metal4 at a pitch of 0.48 um. The
222 top pins take 319.68 um of the spine's foot at a pitch of 1.44 um.

Aspect ratio reading
--------------------

The ratios are read as width to height for the top (1.3 : 1) and as height to
width for the lane (1 : 1.2). Under this reading the 2 x 2 array with a spine
meets both ratios at a sensible density. Under one convention for both, one
outline leaves about 40% more die area empty.

* Width to height for both makes the lane 1,250 um wide and 1,500 um tall.
  The array is then 3,040 um tall, and a top of 1.26 : 1 needs a spine of
  about 1,330 um and about 38% more die area.
* Height to width for both keeps the lane and makes the top 1.3 times as tall
  as it is wide, about 3,320 x 4,320 um, with about 70% more die area.

This reading is an interpretation and is an open question for the customer.
The floorplan check reports both ratios.

Clocking and timing budgets
===========================

Clock trees
-----------

The lane's clock tree is built inside the lane, and the top balances its own
``clk`` registers to the lanes' insertion delay. The ``aclk`` tree is built
with an insertion delay matched to that of ``clk`` at the crossing registers,
with a target skew of 150 ps at the slow and at the fast corner, so that the
crossing bits need no hold padding. The crossing registers stay at the foot
of the spine. The project's skew script reports this skew.

The ``clk`` registers of the crossing fall in two groups. The shadow
registers sit below the shadow clock gate, which gives them a branch of their
own. The counters, frame control, phase generator and the few ungated
shadow registers form the second group. The tree step takes the second group
off the tree builder's leaves, gives it a tree of its own from the gate's
clock net, and puts buffer stages ahead of that tree until the group meets
the gated registers' mean arrival at both corners. The ``aclk`` stages are
then chosen against both groups. Each closing round measures the same
offsets on sign-off's extraction of its input and adds or removes stages at
the end of both chains, because the routed ``aclk`` chain came 0.25 ns later
than the tree step had estimated.

The shadow clock gate stays. Its enable comes from the register file on
``aclk``, and its clock pin leads the shadow registers by the gated branch's
own insertion (about 0.8 ns at the slow corner), so no tree can bring it
within 150 ps of the ``aclk`` registers. An early capture clock costs setup
and cannot cost hold, and the enable has a whole ``clk`` cycle. The skew
script therefore reports the gate's pairs apart from the register pairs,
with the setup and hold slack at its enable, and fails only if either is
negative. Taking the enable from a ``clk`` register instead would change the
RTL after freeze for no timing gain.

The crossing paths from ``aclk`` to ``clk`` still carry hold delay cells,
although every register pair is within 150 ps. The skew script compares the
latest clock arrivals at both ends. A hold check takes the launch clock
early and the capture clock late, each by the 5% derate, and credits no
common path, because ``aclk`` and ``clk`` enter the block at ports of their
own. With about 1.5 ns of insertion at each end at the fast corner, that
adds about 0.15 ns to the skew that hold sees: from
``u_regfile/phase0[6]`` to ``u_shadow/phase0_shadow[6]`` the launch clock
pin is at 1.394 ns and the capture clock pin at 1.598 ns in the hold check,
where the skew script gives at most 0.070 ns for any pair. ``make
report-crossing-hold`` on the final top of signoff-build-5 finds 158 delay
cells (``sg13g2_dlygate4sd3_1``, 0.254 to 0.315 ns each) on those paths
and one on a ``clk`` to ``aclk`` path. Without its cell each path would
keep -0.009 to +0.078 ns of hold slack at fast, below the top's hold margin
of 0.054 ns, so the cells stay. Most of them need less delay than they
give. Fewer of them would need less insertion on the branches that the two
clocks do not share, since the derate's spread grows with it.

SRAM read path
--------------

The read registers must sit at the DOUT pins and take no logic, because the
read path has little margin.

::

      8.695 ns  clock period
    - 6.993 ns  SRAM clock-to-output, 6.66 ns with the 5% derate
    - 0.260 ns  setup uncertainty
    - 0.320 ns  scan flip-flop setup
    = 1.12  ns  left for the DOUT wire and clock skew

About 1.0 ns is left after the derate on the clock branches that the macro and
the register do not share.

Early macro clock
-----------------

The macro's inputs need 0.85 ns (address) to 1.05 ns (data and mask) of hold
at the slow corner and 0.34 to 0.41 ns at the fast one, while their setup
times are negative. The macros' clock pins are therefore clocked at least
0.5 ns earlier than the lane's registers at the slow corner. The hold that is
then left for delay cells on a data pin is small.

::

      1.05 ns  data and mask hold at slow (0.85 ns for the address)
    + 0.05 ns  hold uncertainty
    - 0.50 ns  early macro clock
    - 0.27 ns  smallest clock-to-output of the scan flip-flop at slow
    = 0.33 ns  left for delay cells (0.13 ns on the address)

Without the offset the 304 macro input pins of a lane would each need up to
0.83 ns of delay cells. The offset also adds 0.5 ns to the read path
margin above, and address and data setup keep several ns of slack. The skew
script reports the macro-to-register offset at both corners.

Boundaries and ports
--------------------

Both sides of the lane boundary register at the pin. The boundary budget is
therefore 2.0 ns inside the lane and the rest of the period, 6.695 ns, in the
top. At the top pins the fringe input and the result stream have 3.5 ns of
external delay, which leaves 5.2 ns inside, and the AXI port has 8.7 ns both
ways, which leaves 8.69 ns of the ``aclk`` period. Placed timing at the slow
corner, with scan flip-flops, clock gates, 5% OCV and uncertainty, is held
within 5% of the period from the first placement on.

Power
=====

The lane has Metal1 rails and Metal5 straps, which also cross the macros'
Metal4 supply pins. Its TopMetal1 straps are its supply pins. The top uses
TopMetal1 and TopMetal2 in the spine and only TopMetal2 over the lanes, where
it joins the lanes' TopMetal1 pins. Signals stay on Metal1 to Metal5 at both
levels.

The static drop of the two levels adds, so the 3% rail budget is shared
1.5% to the top and 1.5% to each lane. The top is fed at the ends of its
TopMetal2 straps on the west and east die edges. Electromigration is held to
the DCCURRENTDENSITY limits of the technology LEF by the project's own check.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Estimate
   * - Lane
     - About 15,000 cells (pipeline and port registers about 2,000, collision
       buffer about 280 flip-flops, three to four multipliers, bank
       multiplexers and SRAM hold buffers) and 4 x 150,100 um\ :sup:`2` of
       SRAM
   * - Top
     - About 15,000 cells at ``REFINE_BITS`` = 16, two thirds of them in the
       refinement unit
   * - Engine
     - About 75,000 placed cells and 16 macros

``REFINE_BITS`` is set from the first synthesis count within 14 to 18. The
top's own logic synthesized to 32,003 cells at 14, 33,736 at 16 and 36,888 at
18 (buffers and ties left out), so 14 comes nearest the plan and is the
default. The model studies show no loss of height accuracy at 14.

Those counts are release 1.0's. In release 1.1 the result skid takes the
top's own logic to 31,623 cells, 6,239 flip-flops and 540,938
um\ :sup:`2` (commit ``141962c``), against 37,200 cells, 7,420 flip-flops
and 638,240 um\ :sup:`2` with the result queue (``make area-audit-top``).

Verification
============

A bit-accurate reference model in Python implements this document and gives
the expected results of the testbenches. The lane and top testbenches are
written from this specification by an engineer other than the RTL's author.
The top's workload run uses N = 16 with random blanking through a whole scan
and drain, and reports pixels per cycle, dropped pixels and buffer overflows.

The lane testbench drives and watches the lane's own ports. A checker on them
holds every output that the interface specification gives as 0 in reset to 0
while ``rst_n`` is low, and the testbench asserts ``rst_n`` in the middle of
the stream and of a drain. The top testbench watches the top's ports alone,
because sign-off does not let the design's testbench reach inside the design.
Sign-off also runs it, with its runs ``core_reset`` and ``random``, as a second
testbench in which the same checker is bound to each of ``u_lane0`` to
``u_lane3``. There the testbench also compares the frame index, cosine, sine,
first-frame flag, frame start and pixel of every beat at each lane's ports with
its own scoreboard. The second testbench counts in coverage and mutants.
Sign-off simulates its mutants as one flat module, in which the checkers find
no lane, so for mutants it checks the top's ports only.

A third testbench, ``hxe_top_stall_tb``, tests back-pressure on the result
stream. It plays one short scan again and again and holds ``res_ready`` low
once in each drain, for 1, 2, 8 or 20 cycles. Every drain is compared with the
model's results in raster order, so a lost or repeated result fails, and
``res_last`` must come with the 4N-th result alone. The stall offset counts
cycles from the first result of a drain run with ``res_ready`` high, which the
testbench runs first. In the RTL that drain spans 4N + 2 cycles, because two
cycles without a result follow the first one.

.. list-table::
   :header-rows: 1

   * - Run
     - N
     - Stall lengths
     - Offsets
   * - ``n16``
     - 16
     - 1, 2, 8, 20
     - every offset from the first result to the last, and the 20 before
       the first result (-20 to 65 in the RTL)
   * - ``n1024_short``
     - 1,024
     - 1, 2
     - one round of the four lanes at the start, in the middle and at the end
       of the drain (0 to 3, 2,048 to 2,051 and 4,094 to 4,097 in the RTL)
   * - ``n1024_long``
     - 1,024
     - 8, 20
     - as ``n1024_short``

At N = 1,024 the other offsets are left out to keep the runs short. The
testbench counts in coverage and mutants like the second one. You can also run
it outside sign-off with ``make stall-bench``, and ``make test-stall-bench``
shows that it fails on two faulty result paths.

Two Murphi models of the state store run under ``make model`` in
``model/murphi``. One works at message level and treats an event that a state
does not expect as an error. The other runs cycle by cycle with the banks, the
buffer, the schedule, the frame rules and only the bypass stated here, at
N = 16 and 20. Both check data, order, overflow and deadlock. They settled the
buffer depth of two, the allocation, retirement, replacement and compare rules
under Collision buffer, the hold of the lanes from the end of a scan's last
frame and the refused ``TIMEOUT`` values. The document State-store models of
the engine gives their runs and the test that carries each counterexample.

Surviving mutants
-----------------

Sign-off draws 30 mutants of each level's RTL and 20 more of its control
logic. The draw follows from the RTL's text alone, so the runs before and
after the tests of this section drew the same mutants. The figures come from
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbenches
     - Mutants caught
     - Control mutants caught
     - Lines, branches covered
   * - ``hxe_lane``
     - before
     - 28 of 30
     - 18 of 20
     - 97.8%, 94.9%
   * - ``hxe_lane``
     - now
     - 29 of 30
     - 18 of 20
     - 97.8%, 94.9%
   * - ``hxe_top``
     - before
     - 27 of 30
     - 16 of 20
     - 98.4%, 96.1%
   * - ``hxe_top``
     - now
     - 28 of 30
     - 16 of 20
     - 98.4%, 96.1%

Two mutants are caught now. At the lane, ``q_ones[12]`` stuck at 0 in one
operand of the peak envelope's square (``hxe_lane_envelope.sv``) fails the
arithmetic run, which settles I and then Q of every pixel between 4,400 and
8,000, where the peak must stay once the envelope stops rising. At the top,
``overrun_history`` never reset (``hxe_shadow.sv``) fails the ``core_reset``
run, which reads ``STATUS.overrun`` back after markers that the pins capture
from one cycle before to one cycle after ``rst_n`` low (see Resets). The run
with the testbench of commit ``736e471``, on an engine that enters a core
reset two edges later, still catches it.

With the result skid in place of the 40-entry result queue (Drain and result
stream), the top's run gives 28 of 30, 16 of 20, 98.4% of lines and 96.4% of
branches, and every mutant drawn in the changed modules is caught. Its six
survivors are the six of the top below. None of them lies in a module that
the skid changed, so their copies were not run again. The run on commit
``141962c``, whose refinement adds only the upper 14 bits of its reference
(Refinement), gives the same figures and the same six survivors.

Each survivor below was also built as a copy of the RTL outside ``rtl/``, with
the change made on every instance of its module, and run with sign-off's
Verilator options on the lane testbench and on all 11 runs of the top
testbench with the lane checkers bound. Every such run passes unless the row
says otherwise.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - Lane, ``hxe_lane_store.sv``, ``bank_read_r0`` never reset
     - Equivalent. The stale bit loads the read register once inside the
       reset, and every later read loads it again before its data is used.
   * - Lane, ``hxe_lane_store.sv``, ``~bank_read[bank]`` stuck at 1 in the
       retirement of bank 1
     - Equivalent for the lane's inputs. Pixels come in order from 0 in
       every frame and every drain, so bank 1 is never read in two successive
       cycles. Its one buffered entry always leaves in the cycle after it
       enters, when bank 1 is free. The same change on bank 0, which odd
       frames read twice in a row, fails the lane's ``odd`` run.
   * - Lane, ``hxe_lane_store.sv``, ``read_valid_r0`` never reset
     - Equivalent for the lane's inputs. The lane's ``rst_n`` comes from the
       top's synchronizer and stays low across at least one clock edge, which
       clears the stale bit while the next stage is still held in reset.
   * - Top, ``hxe_cordic_vector.sv``, step 10 of x, ``y >= 0`` stuck at 0
     - Equivalent. x changes at that step only if y shifted right by 10 is
       not 0, and an exhaustive run of the arithmetic over every I and Q
       gives at most 596 there.
   * - Top, ``hxe_counter.sv``, increment test stuck at 1
     - Equivalent. With an increment of 0 the counter writes its own value
       back, so the test is a clock enable only.
   * - Top, ``hxe_phase_gen.sv``, ``finishing`` stuck at 1
     - Equivalent. The extra loads of the result registers are overwritten
       before the stream split samples them.
   * - Top, ``hxe_lane_store.sv`` of ``u_lane3``, bank read stuck at 1
     - Equivalent. The extra reads refill the read register outside the
       edge that takes a real read's data.
   * - Top, ``hxe_lane_drain.sv`` of ``u_lane1``, ``drain_valid`` never reset
     - Not visible at the top's ports. The stale reply lasts from the core
       reset to the next edge, when its receivers are in reset. It breaks
       the lane port's rule that the output is 0 in reset. The lane checker
       of the second testbench fails on it in the ``core_reset`` run on the
       RTL, whichever of the four lanes carries it, because that run asserts
       ``rst_n`` at four successive cycles of a full-rate drain. The lane
       testbench's ``drain`` run fails on it too. Sign-off's flat mutant runs
       have no lane for the checker.
   * - Top, ``hxe_phase_gen.sv``, enable of the state clock gate stuck at 1
     - Equivalent at every port. The iteration keeps running, but each kept
       frame restarts it before its result is sampled. The generator's
       assertion that no kept frame starts while it iterates fails on it in
       all 11 runs of the top testbench on the RTL, as sign-off's Verilator
       compiles assertions. Sign-off's mutant runs leave assertions out.

A probe that starts every scan from the stepped phase instead of the
configured start phase passes the design's top testbench. Only the first
frame of a scan uses that phase, and its demodulated sample is 0 under the
first-frame rule, so the results do not change. The lane checker of the
second testbench fails on it in both of its runs, at the first beat of the
scan, where each lane receives the cosine and sine of the stepped phase.

Faults outside the draw
-----------------------

The two faults of the register file below lie outside sign-off's draw. Each
fails the top testbench at the top's ports in the run given, and each of the
two checks in its row fails on it alone. This was seen on a copy of the RTL
with the fault made, run with sign-off's bench options.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Fault
     - Run
     - Checks that fail
   * - The clear of ``STATUS.config_error`` reads
       ``accepted & select_status & write_strobe[0] | write_data[5]``, so
       any write data with bit 5 set clears it
     - ``registers``
     - After a refused write, ``STATUS`` must still show ``config_error``
       after a ``STATUS`` write of bit 5 with byte 0's strobe clear, and
       after a ``STATUS`` write of ``0x18`` followed by a ``PHASE_STEP``
       write of ``0x20``.
   * - ``continuous`` has no reset value
     - ``axi_reset``
     - The run arms a continuous scan and asserts ``aresetn`` during it.
       ``CONTROL`` must read 0 in the first access after the release, and
       ``STATUS`` must show the engine idle once the scan has drained,
       because the reset ended continuous mode.
