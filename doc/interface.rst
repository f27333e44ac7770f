==========================================
Height extraction engine interface
==========================================

``hxe_top`` has four interfaces, all on its south edge: the fringe input, the
result output, the AXI4-Lite configuration port and the scan port. Each of its
four lanes, ``hxe_lane``, connects to the top through ports on the lane's east
edge. The resets ``rst_n`` and ``aresetn`` are active low, and every other
signal is active high. The engine's function, arithmetic and frame rules are
given in the engine specification.

Top ports
=========

Every ``pix_*``, ``res_*`` and ``s_axi_*`` output comes straight from a
flip-flop, and every such input goes straight into one, except ``res_ready``,
``s_axi_bready`` and ``s_axi_rready``. These three steer their output
registers in the same cycle, as a valid/ready handshake without a skid buffer
requires. The column "In reset" gives an output's value while its domain is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 24 7 7 8 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - In reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - Core clock, 8.695 ns
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI clock, ``clk`` divided by 2, rising with every other rising edge of
       ``clk``
   * - ``rst_n``
     - in
     - 1
     -
     -
     - Core reset, asynchronous at the pin
   * - ``aresetn``
     - in
     - 1
     -
     -
     - AXI reset, asynchronous at the pin
   * - ``pix_valid``
     - in
     - 1
     - clk
     -
     - Beat valid
   * - ``pix_data``
     - in
     - 48
     - clk
     -
     - Pixel ``i`` of the beat in bits [12i+11:12i], unsigned
   * - ``pix_frame_start``
     - in
     - 1
     - clk
     -
     - First beat of a frame, qualified by ``pix_valid``
   * - ``pix_line_start``
     - in
     - 1
     - clk
     -
     - First beat of a line, qualified by ``pix_valid``. It is passed to the
       lanes and not used by the computation.
   * - ``res_valid``
     - out
     - 1
     - clk
     - 0
     - Result valid
   * - ``res_ready``
     - in
     - 1
     - clk
     -
     - Receiver ready
   * - ``res_height``
     - out
     - 24
     - clk
     - 0
     - Height, unsigned 12.12 frames
   * - ``res_quality``
     - out
     - 8
     - clk
     - 0
     - Quality code
   * - ``res_last``
     - out
     - 1
     - clk
     - 0
     - Last result of a drain
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1
     - aclk
     - awready 0
     - Write address handshake
   * - ``s_axi_awaddr``
     - in
     - 12
     - aclk
     -
     - Write byte address
   * - ``s_axi_awprot``
     - in
     - 3
     - aclk
     -
     - Ignored
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1
     - aclk
     - wready 0
     - Write data handshake
   * - ``s_axi_wdata``
     - in
     - 32
     - aclk
     -
     - Write data
   * - ``s_axi_wstrb``
     - in
     - 4
     - aclk
     -
     - Byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1
     - aclk
     - bvalid 0
     - Write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - aclk
     - 0
     - OKAY (0) or SLVERR (2)
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1
     - aclk
     - arready 0
     - Read address handshake
   * - ``s_axi_araddr``
     - in
     - 12
     - aclk
     -
     - Read byte address
   * - ``s_axi_arprot``
     - in
     - 3
     - aclk
     -
     - Ignored
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1
     - aclk
     - rvalid 0
     - Read data handshake
   * - ``s_axi_rdata``
     - out
     - 32
     - aclk
     - 0
     - Read data
   * - ``s_axi_rresp``
     - out
     - 2
     - aclk
     - 0
     - OKAY (0) or SLVERR (2)
   * - ``scan_en``
     - in
     - 1
     -
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     -
     - Test mode. It forces every synchronized reset inactive and every clock
       gate open.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     -
     - undefined
     - Scan chains. Bits [7:0] are ``clk`` chains and bit 8 the ``aclk``
       chain. The RTL ties ``scan_out`` to 0. In the netlist each bit is the
       last flip-flop of its chain, which need not have a reset, so
       ``scan_out`` has no defined value in reset and is read only while
       shifting.

The top has one parameter, ``REFINE_BITS`` (14 by default, 14 to 18). The lanes
are instantiated with no parameter override.

Fringe input
------------

The stream has no ready signal and is never stalled. A beat is taken in every
``clk`` cycle in which ``pix_valid`` is high, and ``pix_frame_start`` and
``pix_line_start`` are read only with a valid beat. The beat index counts
valid beats from the last beat with ``pix_frame_start``, which has index 0.
Which beats are processed, dropped or ignored is set by the frame rules of the
engine specification.

Result stream
-------------

* A result is transferred at a rising edge of ``clk`` at which ``res_valid``
  and ``res_ready`` are both high.
* Once ``res_valid`` is high, it stays high, and ``res_height``,
  ``res_quality`` and ``res_last`` stay stable, until the result is
  transferred.
* ``res_valid`` does not wait for ``res_ready``. You may raise and lower
  ``res_ready`` in any cycle, and ``res_valid`` may be low between results.
* Results come in ROI raster order (lane 0 pixel 0, lane 1 pixel 0, up to
  lane 3 pixel N - 1). ``res_last`` is high with the 4N-th result of a drain
  and low with every other result.
* While ``res_ready`` is low, the drain stops issuing requests and no result
  is lost, however long it stays low. Frames that arrive while the drain is
  held up are handled as the table under Where requests meet states.

AXI4-Lite port
--------------

* The slave handles one write and one read at a time, independently of each
  other.
* It accepts AW and W together or in either order. Once it has both, it
  accepts no further AW or W until a later ``aclk`` edge than the one at which
  that write's response is taken.
* Each ready output is raised for one cycle at a time, so a master that holds
  its valid high is accepted within two ``aclk`` cycles.
* The write takes effect at the end of the ``aclk`` cycle that follows the
  handshake of the later of AW and W. ``s_axi_bvalid`` then rises and stays
  high until ``s_axi_bready``.
* A read samples the register in the cycle that follows its AR handshake.
  ``s_axi_rvalid`` stays high until ``s_axi_rready``, and no further AR is
  accepted before a later ``aclk`` edge than the one at which R is taken.
* A write with all four strobes set writes the whole register. Partial strobes
  write only the selected bytes, and the range checks below apply to the value
  that results. A write with no strobe set to ``CONTROL``, ``STATUS`` or a
  configuration register changes nothing and gets OKAY.
* A refused write, a write to a read-only register (except the W1C bits of
  ``STATUS``) and a write to an unmapped address get SLVERR and change nothing.
  Only a refused write sets ``STATUS.config_error``. A write to ``STATUS`` gets
  OKAY and acts only on its W1C bits.
* A read of an unmapped address returns 0 with SLVERR. Unused bits of a mapped
  register read 0.
* Registers are matched on the whole 12-bit byte address, so an address with
  bits [1:0] other than 0 is unmapped.

Registers
=========

The register file, including the three sticky ``STATUS`` bits, is in the
``aclk`` domain. The configuration registers (``BEATS`` to ``TIMEOUT``) are
copied into ``clk`` shadow registers when an arm takes effect, and the engine
uses only the shadows. The counters, ``FRAME`` and ``STATUS`` bits [2:0] are in
the ``clk`` domain and are read through a timed path.

.. list-table::
   :header-rows: 1
   :widths: 9 19 10 16 46

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x48584501
     - Engine identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000000
     - [0] ``arm``, [1] ``continuous``, [2] ``clear_counters``
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0x00000000
     - [0] ``busy``, [1] ``draining``, [2] ``arm_pending``, [3] ``overrun``,
       [4] ``buffer_overflow``, [5] ``config_error``
   * - 0x00C
     - ``BEATS``
     - RW
     - 0x00000010
     - [10:0] N, even, 16 to 1,024
   * - 0x010
     - ``SCAN_FRAMES``
     - RW
     - 0x00000040
     - [12:0] frames per scan, 1 to 4,096
   * - 0x014
     - ``PHASE0``
     - RW
     - 0x00000000
     - [15:0] phase of frame 0, 1/65536 turn
   * - 0x018
     - ``PHASE_STEP``
     - RW
     - 0x00004000
     - [15:0] phase step per frame, 1/65536 turn (reset is four frames per
       fringe)
   * - 0x01C
     - ``FILTER``
     - RW
     - 0x00000342
     - [2:0] low-pass shift a (1 to 7, reset 2), [7:4] background shift b
       (1 to 15, reset 4), [9:8] moment shift m (1 to 3, reset 3)
   * - 0x020
     - ``PERIOD``
     - RW
     - 0x00000400
     - [15:0] fringe period T, unsigned 8.8 frames (reset 4.0)
   * - 0x024
     - ``PERIOD_RECIP``
     - RW
     - 0x00004000
     - [15:0] R = round(65536 / T), unsigned 0.16 (reset 1/4)
   * - 0x028
     - ``Z0``
     - RW
     - 0x00000000
     - [19:0] phase reference, signed 12.8 frames
   * - 0x02C
     - ``LAG``
     - RW
     - 0x000002B9
     - [11:0] centroid lag, unsigned 4.8 frames (reset 2.72, for a = 2 and
       m = 3)
   * - 0x030
     - ``QUALITY``
     - RW
     - 0x100C0040
     - [15:0] MOD_THRESHOLD (reset 64), [23:16] EDGE_FRAMES (reset 12),
       [31:24] ORDER_MARGIN in 1/256 period (reset 16)
   * - 0x034
     - ``TIMEOUT``
     - RW
     - 0x00000400
     - [15:0] frame timeout in ``clk`` cycles, 0 (disabled) or 16 to 65,535
   * - 0x040
     - ``FRAME``
     - RO
     - 0x00000000
     - [11:0] frame index ``f`` of the current scan, or of the last one until
       the next scan's first marker
   * - 0x044
     - ``PROCESSED_PIXELS``
     - RO
     - 0x00000000
     - Pixels written back by the lanes
   * - 0x048
     - ``DROPPED_PIXELS``
     - RO
     - 0x00000000
     - Pixels dropped in scans
   * - 0x04C
     - ``BUFFER_COLLISIONS``
     - RO
     - 0x00000000
     - Write-backs that entered a collision buffer
   * - 0x050
     - ``BUFFER_OVERFLOWS``
     - RO
     - 0x00000000
     - Write-backs lost to a full collision buffer
   * - 0x054
     - ``OVERRUN_FRAMES``
     - RO
     - 0x00000000
     - Frames dropped because their marker arrived during a drain
   * - 0x058
     - ``RESULTS``
     - RO
     - 0x00000000
     - Results transferred on the result stream

Control
-------

Writing 1 to ``arm`` arms the engine (see Arm). Writing 1 to
``clear_counters`` clears every counter at the first ``clk`` edge at which the
write is seen. Both bits read 0. ``continuous`` is stored and read back, and
the engine reads it at the end of each scan's last frame. It uses the value
that has taken effect in the register file by the ``clk`` edge at which the
pins capture the beat or marker that ends that frame, or its ``TIMEOUT``-th
cycle without a beat. The three bits of one write act independently.

Status
------

``busy`` is set while the engine is armed or scanning. ``draining`` is set
from the end of a scan's last frame until the last result of every scan that
has ended has been transferred. Note that the lanes take frames again as soon
as they have been read, which can be before ``draining`` clears.
``arm_pending`` is set while an arm waits. These three bits are
read only. ``overrun`` is set by a frame marker that a drain keeps from being
processed (see Where requests meet), ``buffer_overflow`` by a write-back lost
to a full collision buffer, and ``config_error`` by a refused write. These
three bits are sticky and are cleared by writing 1 to them.

Range checks
------------

A write to ``BEATS`` with an odd N, or N below 16 or above 1,024, a write to
``SCAN_FRAMES`` of 0 or above 4,096, a write to ``FILTER`` with any field 0 and
a write to ``TIMEOUT`` of 1 to 15 are refused. A shorter timeout would break
the 16-cycle revisit rule, as the engine specification explains under Frame
length. The register keeps its old value, the response is SLVERR and
``STATUS.config_error`` is set. Bits outside a register's fields are ignored on
a write. The other registers take any value.

Counters
--------

The six counters are 32 bits wide and saturate at 2\ :sup:`32` - 1. They are
cleared by a core reset and by ``clear_counters``. ``DROPPED_PIXELS`` counts as
the engine specification's section Dropped pixels states.

Lane ports
==========

Every lane input except ``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and
``scan_in`` is registered in the first flip-flop after the pin. Every lane
output except ``scan_out`` comes straight from a flip-flop. The top drives the
inputs as this table states, and the lane does not check them.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 10 51

   * - Port
     - Dir
     - Width
     - In reset
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, already synchronized by the top
   * - ``in_valid``
     - in
     - 1
     -
     - A processed beat for this lane
   * - ``in_pixel``
     - in
     - 12
     -
     - The lane's pixel of the beat, unsigned
   * - ``in_frame_start``
     - in
     - 1
     -
     - First processed beat of a processed frame (beat index 0)
   * - ``in_line_start``
     - in
     - 1
     -
     - Passed through, not used by the computation
   * - ``in_first_frame``
     - in
     - 1
     -
     - The word read is ignored and the state restarts from the sample. Valid
       with every beat.
   * - ``in_frame``
     - in
     - 12
     -
     - Frame index ``f``, valid with every beat
   * - ``in_cos``, ``in_sin``
     - in
     - 16 each
     -
     - Cosine and sine of the frame's phase, signed Q1.14, valid with every
       beat
   * - ``cfg_lowpass_shift``
     - in
     - 3
     -
     - a, 1 to 7
   * - ``cfg_background_shift``
     - in
     - 4
     -
     - b, 1 to 15
   * - ``cfg_moment_shift``
     - in
     - 2
     -
     - m, 1 to 3
   * - ``drain_start``
     - in
     - 1
     -
     - One-cycle pulse that sets the drain pointer to pixel 0
   * - ``drain_ready``
     - in
     - 1
     -
     - One-cycle request for exactly one pixel, the next one of the drain
   * - ``drain_valid``
     - out
     - 1
     - 0
     - One-cycle reply, one for each request, in request order
   * - ``drain_data``
     - out
     - 128
     -
     - State word of the replied pixel, with the collision buffer forwarded.
       It is defined only with ``drain_valid``.
   * - ``stat_processed``
     - out
     - 1
     - 0
     - One pulse for each pixel written back
   * - ``stat_collision``
     - out
     - 1
     - 0
     - One pulse for each write-back that entered the collision buffer
   * - ``stat_overflow``
     - out
     - 1
     - 0
     - One pulse for each write-back lost to a full collision buffer
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - undefined
     - Scan chains, as at the top. The RTL ties ``scan_out`` to 0; in the
       netlist it has no defined value in reset.

The lane numbers the beats of a frame ``k`` = 0, 1, ... from the beat with
``in_frame_start``, and it needs no N because the top never sends more than N
beats in a frame. ``cfg_*`` are static while a scan or drain runs, because the
top changes them only while the engine is idle. The top sends drain requests
only when no beat is in the lane's pipeline, and never requests more pixels
than the frame has.

Lane timing
-----------

Take edge E as the ``clk`` edge at which a lane input register captures
``in_valid`` or ``drain_ready``. The lane then acts at the following edges.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - Edge
   * - SRAM samples the read address (edge R of the schedule)
     - E + 2
   * - SRAM writes the updated word of a beat
     - E + 15
   * - ``drain_valid`` and ``drain_data`` of a request leave the output
       register (drain latency 5)
     - E + 5

One drain request per cycle is accepted without limit, so a lane can reply in
every cycle. The top waits at least 24 cycles after the last beat reached a
lane before it sends ``drain_start``, which covers the 15 cycles of the lane's
pipeline.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address,
resource or cycle.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A read and a write-back on one bank in one cycle
     - The read wins. The write-back enters the collision buffer,
       ``stat_collision`` pulses and ``BUFFER_COLLISIONS`` counts it.
   * - A write-back that finds the collision buffer full
     - The write-back is lost. ``stat_overflow`` pulses,
       ``STATUS.buffer_overflow`` is set and ``BUFFER_OVERFLOWS`` counts it.
       A slot whose entry is written to its bank in the same cycle takes a new
       entry only from the next cycle. A write-back that replaces an entry
       never overflows.
   * - A read, from the pipeline or the drain, of a pixel that is in the
       collision buffer
     - The read returns the buffered word. The hit is taken at the edge at
       which the SRAM samples the read address, so it holds also when the
       entry leaves the buffer on that edge and reaches the SRAM one edge
       later. An entry is never written on the edge of a read of its bank.
   * - A write-back to an address that is already in the collision buffer
     - The write-back replaces the entry, even if its bank is free, and counts
       as a collision. It also counts as a write-back to its bank, so no entry
       of that bank is written in that cycle. With even N it cannot occur,
       because an entry leaves the buffer in the cycle after it enters.
   * - Two buffered entries that wait for the same bank
     - The entry in the lower-numbered slot is written first. The order is
       free, because the two entries hold different pixels. Each bank takes
       at most one entry per cycle, and both banks can take one in the same
       cycle.
   * - A beat and a drain request in the same lane cycle
     - Not allowed. The beat is served, the request gets no reply and an
       assertion fails in simulation.
   * - ``drain_start`` and ``drain_ready`` in the same cycle
     - The request reads pixel 0.
   * - A frame marker in continuous mode while the lanes are still being
       drained, that is, from the end of the scan's last frame until the top
       has received the drain's last lane reply. This includes a marker that
       ends the scan's last frame early.
     - The marker belongs to the next scan and advances ``f`` (to 0 for the
       scan's first frame). Its frame is dropped whole and adds 4N to
       ``DROPPED_PIXELS`` when it ends. It sets ``STATUS.overrun`` and counts
       in ``OVERRUN_FRAMES``. Every result of that scan carries the
       ``dropped`` bit.
   * - A frame marker in continuous mode after the lanes have been read,
       while results of the drain are still leaving
     - The frame is processed as usual, although ``STATUS.draining`` may
       still read 1.
   * - A frame marker while an arm is pending and no scan runs
     - The frame is lost and does not count in ``f`` or ``DROPPED_PIXELS``.
       It sets ``STATUS.overrun`` and counts in ``OVERRUN_FRAMES``.
   * - A frame marker in single mode after a scan, with no arm pending
     - The frame is ignored and counted nowhere.
   * - The end of a scan in continuous mode before the lanes have been read
       for the previous scan
     - The scan's drain is queued and starts once the running drain has read
       the lanes. Every result of the scan carries the ``dropped`` bit. The
       engine goes idle, ``busy`` clears and later markers are ignored and
       not counted. ``CONTROL.continuous`` keeps its value, and the engine
       waits for the next arm. At most one drain is queued.
   * - An AXI write and an AXI read of one register whose handshakes (the
       later of AW and W, and AR) fall in the same ``aclk`` cycle
     - The read returns the old value. A read whose AR handshake comes in a
       later cycle returns the new one.
   * - A write of ``STATUS`` that clears a bit in the cycle in which the
       engine sets it
     - The bit stays set.
   * - A frame marker that sets ``STATUS.overrun``, close to a core reset.
       Take edge M as the ``clk`` edge at which the pins capture the marker
       and edge M + k as edge C, the first one at which they capture
       ``rst_n`` low.
     - The register file takes the overrun at the first ``aclk`` edge from
       M + 3 on. The engine enters reset just after edge M + k + 3 and
       clears an overrun that has not been taken by then.
       ``STATUS.overrun`` is therefore set for k of 1 or more, and for k = 0
       when M is not an ``aclk`` edge. For k = 0 when M is an ``aclk`` edge,
       and for a marker captured after edge C, the overrun is lost and the
       bit keeps the value it had. ``OVERRUN_FRAMES`` reads 0 after the
       reset in every case.
   * - ``clear_counters`` in the cycle in which a counter counts
     - The counter is cleared, and the count of that cycle is lost.
   * - A configuration register written during a scan or drain
     - The register reads back the new value at once. The engine uses it from
       the next arm that takes effect.
   * - A configuration write close to the moment at which an arm takes
       effect
     - The shadows take every write that has taken effect in the register
       file before the ``clk`` edge at which the arm takes effect. A later
       write waits for the next arm.
   * - Arm while the engine is idle
     - The shadows load at once and ``busy`` is set. The next frame marker
       starts the scan.
   * - Arm while the engine is armed and no marker has come yet
     - The shadows load again, and the engine stays armed.
   * - Arm while a scan, a drain or results are in the engine
     - The arm is pending and ``arm_pending`` is set. It takes effect when the
       last result of every scan that has ended has been transferred on the
       result stream and no scan runs. In continuous mode the next scan then
       does not start on its own, and the engine is armed with the new
       shadows instead. A next scan that is already waiting for its first
       marker is cancelled. A second arm while one is pending has no further
       effect.
   * - Drain request and reply
     - Each ``drain_ready`` pulse asks for one pixel. Its ``drain_valid``
       reply comes a fixed 5 cycles after capture, as in Lane timing, with
       one reply for every request and in request order. The top reserves
       room for every reply it has asked for, so ``drain_valid`` is never
       refused.
   * - A core reset while an AXI transfer is accepted but not answered
     - The transfer completes, and its response is held until it is taken.
   * - An AXI transfer presented as the core enters reset (edges C and E
       as in Resets)
     - The last handshake can come at the first ``aclk`` edge after C + 1,
       which is C + 2 when C is an ``aclk`` edge and C + 3 otherwise. The
       engine enters reset just after C + 3, so no handshake comes after
       that until the release. Each accepted transfer completes with its
       usual response. The arm of a write whose later handshake is at
       ``aclk`` edge H is offered to the engine at ``clk`` edges H + 3 and
       H + 4, and the engine takes it at the first of them at which it
       works. An arm taken by C + 3 is cancelled by the reset, and one
       offered only while the engine is in reset is lost, so after a reset
       of more than three cycles the engine is idle. An arm takes effect
       after the release only when E is at or before H.
   * - A core reset after AW is accepted and before W is
     - ``s_axi_wready`` stays low during the reset. W is accepted after the
       reset, and the write completes normally.
   * - A core reset during a scan or drain
     - See Resets.
   * - An AXI reset during a scan or drain
     - See Resets.

Resets
======

Each reset is synchronized by two flip-flops on its own clock, so its
assertion and its release reach the logic at the second edge of that clock
after the pin changes. The engine behind the core reset takes it two
``clk`` edges later, after the AXI port has closed. Take edge C as the
first ``clk`` edge at which the pins capture ``rst_n`` low and edge E as
the first at which they capture it high again. The engine is in reset from
just after C + 3 to just after E + 3. Hold each reset low across at least
one rising edge of its own clock. An access that meets a reset is accepted
later, because every port holds its ready or valid low while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Port
     - ``rst_n`` low (core reset alone)
     - ``aresetn`` low (AXI reset alone)
   * - Fringe input
     - Beats are ignored and not counted.
     - Not affected
   * - Result stream
     - ``res_valid`` is low. Results inside the engine are lost.
     - Not affected
   * - AXI port
     - ``awready``, ``wready`` and ``arready`` are low after the first
       ``aclk`` edge after C + 1 and can rise again at the second ``aclk``
       edge after E + 4 (see Where requests meet). After a reset of three
       cycles or less (E at or before C + 3) they can also rise at the
       ``aclk`` edges from E + 2 to C + 5, so a transfer can be accepted
       from E + 4. Accepted transfers complete and their responses are held
       until taken.
     - Every ready and valid output is low, and transfers in progress are
       abandoned. A write that would take effect at or after the ``aclk``
       edge at which the reset reaches the register file is lost, an arm or
       counter clear included.
   * - Register file
     - Keeps its values
     - Returns to the reset values
   * - Engine
     - Returns to idle. The scan, the drain and a pending arm are cancelled,
       the counters, ``FRAME`` and ``STATUS`` bits [2:0] read 0, and the
       lanes' pipelines and collision buffers are emptied. The shadows return
       to the register reset values. The sticky ``STATUS`` bits are kept,
       but an overrun of the last few cycles can be lost (see Where
       requests meet).
     - Keeps running with its shadow values, and a pending arm is kept.
       ``continuous`` returns to 0, so no scan after the current one starts
       on its own. The sticky ``STATUS`` bits are cleared.

After each reset you can expect the following in the first cycle in which the
pins show the reset released.

* After ``rst_n`` rises, the engine is idle. Beats up to edge E + 3 are
  ignored, ``res_valid`` stays low and the AXI ready outputs rise at the
  second ``aclk`` edge after E + 4, or earlier after a short reset (see the
  table). An AXI access presented in that first cycle is accepted then and
  completes normally. An arm written then takes effect at once. The counters
  read 0, and the register file reads the values written before the reset.
* After ``aresetn`` rises, the AXI ready outputs rise once the synchronized
  reset has released. An access presented in that first cycle is accepted
  then and completes normally. Every register reads its reset value except
  the counters, ``FRAME`` and ``STATUS`` bits [2:0], which show the engine.
