======================
Design review findings
======================

The table lists every fault found in the engine's plan with a concrete failing
case (R1 to R13 before design work, S1 to S25 in later passes, R14 to R18
from the review of release 1.1), with its fix
and the test or run that covers it. Testbench runs are named by their
``+test=`` argument, as runs of the top testbench or of the lane testbench.
Murphi runs carry their name under ``make model`` and are described in
State-store models of the engine. Model studies are named by their section in
Height accuracy of the engine. A check marked "to be run" belongs to the flow
or to sign-off and has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 29

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Moments re-based on a peak move (M1 -= d x M0) keep frames that have
       left the window and lose frames before a restart. With sigma 10,
       W = 4 and four frames per fringe, the centroid is 35.16 for a true
       40.06, one fringe off. M0 and M1 also overflow 16 bits at full scale.
     - serious
     - One-pass moment rule with weights r\ :sup:`|d|` around the running
       peak, rescaled on a peak move, over a 31-frame window. M0 and M1 sized
       at 18 and 20 bits from the full-scale worst case, with saturation.
     - Height accuracy of the engine, section Centroid and fringe order. Top
       ``+test=envelope`` (model case ``envelope_wide``, sigma 10 to 12 and
       the surface at 40.06) and ``+test=workload`` against the model. Lane
       ``+test=arithmetic`` (M0 and M1 saturation).
   * - R2
     - The envelope of low-passed I and Q lags the surface. With sigma 6, four
       frames per fringe and a = 2, a surface at 40.00 reads one fringe high.
     - serious
     - Configured ``LAG`` subtracted from the centroid before the order
       decision only.
     - Height accuracy of the engine, section Centroid and fringe order.
       Top ``+test=filters`` (model cases ``filters_a1`` and ``filters_a3``
       with ``LAG`` set, including the surface at 40.00).
   * - R3
     - A scan delimited only by counting frames shifts by one frame after a
       late drain or a core reset, and the first-frame rule then reads the old
       scan's state.
     - serious
     - Arm starts a scan at the next marker. Every marker counts in ``f``.
       First-frame flag on the first processed frames. Dropped pixels flagged.
     - Top ``+test=drain_hold`` (drain held past the next scan's first frame
       by ``res_ready`` low) and ``+test=core_reset`` (core reset in
       mid-scan, then a new arm), both against the model.
   * - R4
     - Nothing checks the frame length. At N = 16 a spurious marker at beat 6
       reads pixel 0 again before its write-back, and N = 1,100 maps two
       pixels to one word.
     - serious
     - ``BEATS`` refuses odd N and N outside 16 to 1,024. A frame that starts
       early is dropped whole, beats past N are dropped, and both are counted.
     - Top ``+test=frames`` (model cases ``frame_errors_early`` and
       ``frame_errors_late``) and ``+test=registers`` (illegal N written and
       read back). Murphi run ``murphi_cycles_early_frame``.
   * - R5
     - The AXI port, reset only by ``aresetn``, accepts writes while the core
       shadows are in reset, and both resets reach registers of the other
       domain asynchronously.
     - serious
     - No new AXI transfer while either domain is in reset. Both resets
       synchronized for assertion and release. Shadows load at each arm.
     - Top ``+test=core_reset`` and ``+test=axi_reset``. Four-state
       simulation after reset (``make four-state``).
   * - R6
     - Shift mode does not shift. ``scan_en``, ``test_mode`` and ``rst_n``
       registered at the lane pins become chain flip-flops, ``aclk`` as a
       divided ``clk`` is 80 ns in shift, and one chain mixes both clocks.
     - serious
     - Those pins are not registered. The shift constraints give ``aclk`` its
       own 40 ns clock. The ``aclk`` registers have a chain of their own.
     - Scan shift simulation through every chain (``make scan-shift-lane``),
       run on the placed lane. The top's chains are to be run.
       Sign-off timing in the shift mode, to be run.
   * - R7
     - The ``aclk`` to ``clk`` crossing has no skew budget. Lane registers at
       about 1.1 ns, top registers at about 1.6 ns and a small ``aclk`` tree
       at about 0.4 ns make every crossing bit need about 0.9 ns of hold
       padding.
     - serious
     - ``aclk`` tree built to the insertion delay of ``clk`` at the crossing
       registers, with a target skew of 150 ps. Crossing registers kept at the
       foot of the spine.
     - Skew script at the crossing registers, to be run. Hold slack of the
       crossing paths in sign-off timing, to be run.
   * - R8
     - The lane ratio and the top ratio are read in opposite senses. Under one
       convention for both, one outline misses by a factor of 1.4 to 1.7.
     - serious
     - Kept, because one convention for both needs about 40% more die area
       left empty. Stated as an open question for the customer. The lane
       outline is a floorplan parameter.
     - Lane ratio in the floorplan check (``make check-floorplan``). Top
       ratio in the floorplan check and the README entry, to be run and
       written.
   * - R9
     - A collision buffer of four entries was planned, while blanking searches
       at N = 16 and 20 and L = 11, 13 and 15 never exceed one entry at the
       end of a cycle and two within it. Odd N reaches eight.
     - minor
     - Two entries, the depth that the cycle-level model proves for even N.
       Even N enforced.
     - Murphi runs ``murphi_cycles_n16_l11`` to ``murphi_cycles_n20_l15``,
       ``murphi_cycles_depth1`` and ``murphi_cycles_reuse_depth1``. Top
       ``+test=workload`` (random blanking at N = 16, buffer overflows
       reported). Lane ``+test=collisions`` and ``+test=odd``.
   * - R10
     - ``REFINE_BITS`` cannot change height resolution while the phase comes
       from 12-bit I and Q at the peak, because 1/2,047 rad is coarser than a
       14-bit phase.
     - minor
     - I and Q at the peak widened to 16 bits. The envelope at the peak is
       recomputed from them.
     - Height accuracy of the engine, section Height resolution.
   * - R11
     - The read-path margin was overstated. 8.695 - 6.99 - 0.26 - 0.32 leaves
       1.1 ns, about 1.0 ns with derate on the unshared clock branches.
     - minor
     - Margin restated. Macro clock specified at least 0.5 ns early at slow.
     - Routed timing of the read registers and the skew script's
       macro-to-register offset, to be run.
   * - R12
     - ``cfg_*`` and ``stat_*`` to the north lanes break the rule of at most
       1,500 um of wire per cycle.
     - minor
     - Every signal to or from the north lanes passes the mid-spine register
       stage.
     - Placed timing of the top, to be run.
   * - R13
     - A 12.12 height cannot hold positions below 0 or at 4,096 and above. A
       peak at frame 1 with the nearest fringe at -0.2 reads 4,095.8.
     - minor
     - Height clamped and flagged in the quality code.
     - Top ``+test=envelope`` (model case ``scan_edges``, surfaces near the
       first and the last frame).
   * - S1
     - At N = 16, a second scan's frame 0 ends after 10 beats and frame 1 is
       dropped as early. Frame 2 is processed without the first-frame flag,
       so pixels 10 to 15 keep the previous scan's higher peak and report the
       previous part's height.
     - serious
     - The first-frame flag stays set on every processed frame of a scan
       until one of them has completed all N beats.
     - Top ``+test=frames`` (model case ``first_frame_short``, and a short
       first frame after a scan with higher peaks).
   * - S2
     - A core reset alone discarded an AXI transfer that was already
       accepted, so the master, which was not reset, waits for its response
       forever.
     - serious
     - Only ``aresetn`` clears AXI transfer state. A core reset blocks new
       transfers and completes every accepted one.
     - Top ``+test=core_reset`` (a read and a write accepted and unanswered
       across a core reset, and a reset between AW and W).
   * - S3
     - At N = 16 and 100 frames, frame 99 delivers 15 beats and the camera
       then stays silent. The frame never ends, so the drain never starts.
     - serious
     - A frame also ends after ``TIMEOUT`` cycles without a beat. Its missing
       pixels are counted as dropped and the drain starts.
     - Top ``+test=frames`` (a short last frame closed by the timeout, then
       the drain).
   * - S4
     - During a drain at N = 1,024, software writes N = 16 and a new period
       and arms. The shadows reload at once, so the remaining heights use the
       wrong period and the drain ends at the wrong pixel.
     - serious
     - An arm while the engine is busy is pending. The shadows load after the
       scan's last result has left the engine.
     - Top ``+test=drain_hold`` (new N and period written and armed during
       the drain) and ``+test=continuous`` (the same during a scan), both
       against the model.
   * - S5
     - In continuous mode, three frames of the next sweep arrive during a
       held drain. One rule gives the fourth frame ``f`` = 0, another
       ``f`` = 3.
     - serious
     - The next scan starts with ``f`` = 0 at the first marker after the last
       frame, even during the drain. Frames during the drain are dropped but
       count in ``f``.
     - Top ``+test=continuous`` (drain held by ``res_ready`` low over three
       frames of the next scan, ``f`` and results against the model).
   * - S6
     - A valid/ready drain handshake through the lane and spine registers
       shows a north lane's old pixel as valid again when the round robin
       returns, so the pixel is taken twice.
     - serious
     - ``drain_ready`` is a one-cycle request for one pixel and
       ``drain_valid`` its one-cycle reply at a fixed latency. The top
       reserves room for every outstanding reply.
     - Top ``+test=workload``, ``+test=backpressure`` and ``+test=random``.
       Lane ``+test=drain`` (one reply per request at a fixed latency, in
       order). Murphi run ``murphi_messages_early_hit_data``.
   * - S7
     - The plan gives the top seven ``clk`` chains, each a segment of the
       top's own registers followed by one lane chain. Four lanes of two
       chains each have eight lane chains, so one lane chain would have no
       port, while ``scan_in[8:0]`` with one ``aclk`` chain leaves room for
       eight ``clk`` chains.
     - minor
     - Fixed in the specification. The top has eight ``clk`` chains on
       ``scan_in[7:0]`` and the ``aclk`` chain on ``scan_in[8]``, and its
       flow settings ask for the same.
     - Chain count of the top in the floorplan check, to be run. Scan shift
       simulation through every chain, to be run.
   * - S8
     - The plan sizes the top's spine at 320 um for about 15,000 top cells.
       The synthesized top has about 32,000 cells of 719,000 um\ :sup:`2`,
       which fill a 320 um spine to 86% before repair, and placement cannot
       legalize it.
     - serious
     - Release 1.0: the spine is 480 um wide and the top core 3,577.92 x
       2,615.76 um (1.37 : 1 against about 1.3 : 1). Release 1.1: the
       result skid (rows R15 and R17) and shared tie cells take the top's
       cells to a 379.68 um spine and a core of 3,478.56 x 2,615.76 um
       (1.32985 : 1).
     - Top placement run top-place-3 (60% of the spine's rows after repair).
       Release 1.1: top-place-a4 and signoff-build-9, ``make
       check-floorplan-top``. The wire per cycle is row S9.
   * - S9
     - The plan registers every signal to or from the north lanes at mid
       spine, but not the paths inside the spine. In top-place-3, 706
       endpoints carry more than 1,500 um of wire in one cycle: 550 from the
       refinement unit at mid spine into the result queue's 40 entries, 96
       from the north lanes' status pulses through the counters' adders at
       the foot, 31 from the shadow registers into the refinement unit.
     - minor
     - The result queue registers each result at its input and holds one
       more credit for the extra cycle in flight. The status pulses are
       registered at the foot before the counters, and the refinement unit
       registers its settings, which are static while it computes.
     - Top ``+test=workload`` and ``+test=backpressure`` (queue credits),
       ``+test=registers`` (counters). Top placement after the change, in
       the top's run records.
   * - S10
     - The result queue selects its head by a binary read pointer. In
       top-route-3 each pointer bit fans out through its decode to the
       40 entries' 1,320 bits, ten fanout buffers deep, and the path into
       the result registers misses setup by 0.772 ns at global route.
     - serious
     - A one-hot read pointer (placed in top-place-4) was tried and taken
       back. Its AND-OR selection has no locality, so the queue's nets
       longer than 150 um grew from 381 to 1,707 and global routing of
       top-route-4 diverged over the queue (13,337 overflowed cells after
       5 extra iterations, against 37 in top-route-3). Repair after the tree
       with 0.4 ns of setup margin did not close the binary pointer's path
       either: routed in top-route-5, it misses by 3.191 ns. The queue now
       shifts its entries toward slot 0 on each pop and writes behind the
       last one, so the head is always slot 0 and no multiplexer spans the
       queue. A spare output register takes the one result popped while the
       pins stall, so the pop decision reads registers only and the ready
       pin reaches the output stage alone.
     - Top ``+test=workload`` and ``+test=backpressure``, the four-state
       check. Sign-off timing of the routed top (top-route-5 before the
       change, the next top run after it).
   * - S11
     - Routed, top-route-5 also misses setup off the result queue. The
       scan's last-frame compare subtracts one from the shadowed frame count
       and compares it with the frame index in the same cycle, and the frame
       logic and the phase generator follow it (-1.340 ns at slow). The
       status counters add the lanes' pulses and carry across 32 bits in one
       cycle (-1.032 ns). The refinement unit subtracts the lag and the phase
       reference from the centroid in one three-input adder (-0.189 ns).
       Placed again after the first fixes, the frame's beat count and idle
       timeout, compared as an increment and a compare, left +0.147 ns; the
       decision that a kept frame opens, which passes the scan's end and
       next state before the phase generator's selects, +0.263 ns from the
       beat's valid bit; and the envelope at the peak, one 15-row square
       tree after the wire from the drain gather, +0.187 ns.
     - minor
     - The last frame index, last beat and last idle cycle are registered
       from the shadowed settings, which change only at an arm, two cycles
       or more before a scan's first frame can end. The counters register
       their increment ahead of the adder. The refinement unit adds the
       static lag and phase reference once, into a register. The phase
       generator is told of a kept frame by a short form of the decision (a
       marker while no frame is open, no drain is busy and the scan is armed
       or running). It equals the long form, because no end condition holds
       while no frame is open. The generator ANDs the marker with that state
       itself, since synthesis merged the two forms inside the frame
       control, and takes its start value from the same state. The envelope
       registers the magnitudes of I and Q, sums the low and high rows of
       each square in separate registers and adds the four halves, one stage
       longer, and the quality grade is taken one stage later to match.
     - Assertions in the frame control compare each registered limit with
       its setting in every scanning cycle, and the short form of a kept
       frame's opening with the long one in every cycle, in every top bench
       run (seen to fail on a last beat taken two below the count and on a
       short form without the drain term). Top ``+test=registers``
       (counters) and the reference cases (heights and quality). Sign-off
       timing of the next top run.
   * - S12
     - On top-eco-7 at slow the ``aclk`` registers' clock pins arrive at
       3.514 to 3.596 ns, the ``clk`` counters, frame control and phase
       generator at 3.176 to 3.342 ns, the shadow registers up to 3.528 ns
       and the shadow clock gate at 2.735 ns, so 257 of 434 ``aclk`` to
       ``clk`` register pairs and all 214 ``clk`` to ``aclk`` pairs lie over
       the 150 ps that crossing bits need to go without hold padding.
     - serious
     - The ungated ``clk`` crossing registers get a tree of their own from
       the shadow gate's clock net, with stages ahead of it chosen against
       the gated registers' mean arrival, and each closing round trims both
       that tree and the ``aclk`` chain on extracted parasitics. The shadow
       clock gate is kept and its pairs are reported apart with the setup
       and hold slack at its enable, for the reason given in the
       specification's clocking section.
     - ``make skew-top`` at both corners in signoff-build-2: register
       pairs at -0.069 to +0.080 ns and +0.023 to +0.063 ns at slow,
       +0.010 to +0.086 ns and -0.035 to -0.012 ns at fast, none over
       150 ps; the gate's pairs at -0.797 ns with 1.611 ns setup and
       1.885 ns hold slack at its enable.
   * - S13
     - A stricter copy of the kit's antenna deck finds six gates on
       top-eco-7 at ratios of 200.1 to 203.3 against 200. Two lie in the
       lane (an SRAM's ``A_BM[11]`` tied high and its ``A_DIN[38]``), and
       four in the top at flops fed from the lanes' ports or from long
       nets. The flow's own check credits the driver's diffusion, which the
       deck does not, so it never flags them.
     - minor
     - Each closing round reads the strict deck's report of its input and
       puts a diode beside each reported gate before any parasitics are
       set. ``make antenna-lane`` and ``make antenna-top`` run the deck on
       each level's final GDS and fail above a ratio of 220, listing every
       gate above 200.
     - ``make test-antenna`` (reports of a clean and a failing GDS), and
       ``make antenna-lane`` and ``make antenna-top`` in signoff-build-2,
       after two diodes in the lane and three in the top: no gate reported
       at either level.
   * - S14
     - The closing rounds judged the nets that they changed on the
       placement estimate. The top's first round read +0.15 ns where
       sign-off then read -0.33 ns. After the rounds took their own
       extraction in, the extractor's rewritten wires stopped the next
       round's router (DRT-1010 in signoff-build-1).
     - serious
     - Each pass of a round extracts its routed result with the kit's rules
       and the technology's cut resistances, at 1.12 and 0.88 times nominal
       capacitance for the slow and fast corners, and repairs again while
       it misses. The extraction runs on a copy in a session of its own, so
       the round's database keeps the router's wires. Setup is repaired
       with ``test_mode`` and ``scan_en`` held at 0.
     - signoff-build-2: each of the four rounds' final figures lies within
       6 ps of sign-off's setup and hold on the same database
       (``runs/signoff_build_2.rst``).
   * - S15
     - The interface table gave ``scan_out`` the value 0 in reset at both
       levels, from the RTL's tie. In the final netlist each bit is the last
       flip-flop of a scan chain, which need not have a reset, and the lane
       bench's port check failed four of the eight final-netlist runs on it
       in signoff-build-2.
     - minor
     - The table gives ``scan_out`` no defined value in reset and says that
       it is read only while shifting; the lane bench's reset check covers
       ``drain_valid`` and the ``stat_*`` outputs and leaves ``scan_out``
       out.
     - Lane gate-level runs on the final netlist of signoff-build-2 (8 of
       8 pass at ``db27e5e``), ``make scan-shift-lane`` and ``make
       scan-shift-top``.
   * - S16
     - The top's crossing group tree took its register order from
       ``lsort`` on OpenSTA pin handles, whose text is a memory address.
       signoff-build-2 and signoff-build-3 placed the top identically but
       grouped the free ``clk`` crossing registers differently, and sign-off
       setup moved from +0.149 to +0.105 ns.
     - serious
     - ``crossing_pairs`` orders the pairs by the names of their clock
       pins, so that registers at one coordinate keep the same order.
     - Two clock tree runs from signoff-build-3's placement and
       signoff-build-4's own give the same database (SHA-1
       ``f24d3553``), and signoff-build-4 repeats signoff-build-3's top
       byte for byte through routing and its first closing round
       (``runs/signoff_build_4.rst``).
   * - S17
     - The lane's view step rewrote identical views on every run, and their
       new dates made a later ``make`` build the top again from synthesis
       (signoff-build-3).
     - minor
     - The views are written to a folder of their own and replace those
       beside the database only where their content differs.
     - The ``lane-handoff`` step of signoff-build-5 reports every view
       unchanged and leaves their dates, and the top's steps up to its
       second round then find their databases up to date
       (``runs/signoff_build_4.rst``).
   * - S18
     - The top's second closing round stopped once its extraction showed no
       miss, and so kept a result-queue hold path that routing had left at
       +0.048 ns against the +0.054 ns held before (signoff-build-2).
     - minor
     - The second round repairs hold to 0.065 ns and repairs again on its
       own extraction, up to three passes, until that shows 0.055 ns of hold
       and 0.1 ns of setup.
     - signoff-build-4: the round's second pass read hold +0.065 ns and
       setup +0.104 ns on its extraction, and sign-off read the same
       (``runs/signoff_build_4.rst``).
   * - S19
     - The top's second round puts hold delay cells on nets that a lane
       drives, after the routing step has placed the diodes for those nets.
       The strict antenna deck found two such cells on
       ``lane2_drain_data[109]`` at ratios of 261 and 226 against 200
       (signoff-build-4).
     - minor
     - A third round at the top puts a diode at each gate that the strict
       deck reports on the second round's layout, and repairs nothing that
       holds the second round's accepted figures.
     - ``make antenna-top`` in signoff-build-5: no gate reported.
   * - S20
     - The top's second closing round had no make rule in an empty build:
       its folder's variable was set below the rule, and make expands a
       rule's target as it reads it. Only signoff-build-6, the first empty
       build since the third round came in, could show it.
     - serious
     - The variable is set ahead of the rounds' rules.
     - ``make -n`` of the third round's GDS lists all three rounds in
       signoff-build-6's folder and in an empty clone with a stand-in for
       the routed top
       (``runs/signoff_build_6.rst``).
   * - S21
     - Once the refinement stalls on its gated clock (R15), the paths from
       its settings copies on ``clk`` into its stages cross from the free to
       the gated branch. The 26-bit subtraction of the lag and phase
       reference from the peak frame read -3.18 ns at global route
       (top-place-a2), a ripple of 26 gates spread over 230 um.
     - serious
     - The negated reference is registered once from the static settings,
       and only its upper 14 bits are added to the frame number, which has
       no bits below 12 (commit ``141962c``, specification section
       Refinement).
     - The locked bench and the back-pressure bench at ``141962c``. Global
       route timing of top-place-a3 and top-place-a4b
       (``runs/top_attempt3.rst``), and the top's sign-off in
       signoff-build-9.
   * - S22
     - A 380 um spine rounds to a core 3,479.04 um wide, 1.33003 : 1, above
       the release's 1.33 : 1.
     - minor
     - The spine is 379.68 um, one site narrower (1.32985 : 1).
     - ``make check-floorplan-top`` on top-place-a3 (fails) and top-place-a4
       (passes), and ``make test-floorplan-top`` with a core one site wider.
   * - S23
     - On the 379.68 um spine the tree builder puts the branch buffers of
       the spine's register tree near its south end, and its own wire
       repair cuts only wires above 1,156 um. One level-6 net ran about
       1,400 um to its loads, and sign-off read 350.22 ps of clock slew at
       ``u_spine1/lane_in_frame[9]`` against 150 ps (signoff-build-9).
     - serious
     - The top's tree finish first buffers every clock wire longer than
       400 um (commit ``87375f3``), before the lane, crossing and aclk
       stages are set.
     - top-cts-b1: worst clock pin 0.090 ns at typical at the placement
       estimate (``runs/top_closing_1_1.rst``). Sign-off's clocks check on
       the routed top: to be run.
   * - S24
     - A closing round puts the diode of a hardened block's pin at the
       block's south or north edge. A lane's pins face east or west, so two
       diodes of ``u_lane1`` stood 70 um from their pins and the strict
       antenna deck kept both gates at 254.5 (signoff-build-9).
     - minor
     - At the top, the diode goes outside the block's edge nearest to the
       pin, in the row at the pin's height (commit ``a2418d4``); the lane's
       rounds are unchanged.
     - The placement checked on top-cts-b1's database with a report of
       those two gates (``runs/top_closing_1_1.rst``). ``make antenna-top``
       in signoff-build-10: 0 gates over the limit.
   * - S25
     - The AXI port takes a transfer after the core has entered reset. With
       ``aresetn`` high, ``rst_n`` captured low at an ``aclk`` edge P and
       AW and W of ``CONTROL.arm`` waiting, the engine enters reset at
       R = P + 1 and the handshake comes at R + 1. The write gets OKAY, but
       the arm reaches a frame controller in reset and is lost. Handshakes
       can come up to R + 4, because the port sees the reset through
       ``core_alive`` and ``core_up``.
     - serious
     - Fixed. The AXI ready registers take the synchronized core reset,
       and the engine takes it through two more ``clk`` flip-flops
       (``hxe_reset_delay``), for assertion and release alike. With C the
       edge at which the pins capture ``rst_n`` low, the ready outputs are
       low after the first ``aclk`` edge after C + 1 and the engine enters
       reset just after C + 3, so a ready raised before is taken at C + 3 at
       the latest and the outputs stay on ``aclk`` registers. The
       specification's reset timing moved by two ``clk`` edges, and the top
       testbench's core-reset expectations with it (specification, section
       Resets).
     - ``+test=reset_transfers``: a ``CONTROL`` arm and, apart, a
       ``STATUS`` read first presented at every ``aclk`` edge from C - 9 to
       C + 6, at both phases, with ready high and low at that edge. It
       checks that no handshake comes after C + 3 until the release, that
       each transfer is answered, and ``STATUS`` after the release. On the
       RTL before the fix it fails on "AXI ready high while the core domain
       is in reset", and with that check taken out of a copy on "AR
       handshake at C+4, after the engine's reset edge C+3". An arm that
       takes effect after a reset of three cycles or less is not tested.
   * - R14
     - Cosine and sine computed a frame ahead are late for a scan's first
       frame. At N = 16 without blanking, the arm loads the shadows at one
       edge and the next marker can reach the pin register at the next, so
       most beats of the first frame would see stale values. The same holds
       after a core reset with an arm pending, and in continuous mode.
     - serious
     - The 16-cycle stream delay stays, so no first frame is early. The
       locked bench keeps at least 18 edges between a shadow load and the
       next marker, but the interface lets a marker follow an arm at once,
       and the generator needs 16 edges.
     - ``make arm-marker-distance`` (18 edges at the closest over the locked
       bench's 49 armed scans) and the area audit (``runs/top_area_audit.rst``).
       No RTL change, so no new case.
   * - R15
     - A two-entry skid in place of the 40-entry result queue loses drain
       words. The lanes cannot hold their replies back, and eight to ten
       registers lie between a drain request and the refinement input. A
       one-cycle dip of ``res_ready`` loses a pixel, a longer one up to
       eight, and ``res_last`` comes early.
     - serious
     - The gather's FIFOs of three entries per lane keep every word in
       flight, because a lane gets a request only while fewer than three of
       its words wait in its FIFO. Without a grant from the result queue the
       gather takes no word out and issues no request, and the refinement
       stops as a whole on its clock gate.
     - Top ``+test=backpressure`` and ``+test=drain_hold``, and the
       back-pressure bench ``hxe_top_stall_tb`` (runs ``n16``,
       ``n1024_short`` and ``n1024_long``), which holds ``res_ready`` low for
       1, 2, 8 and 20 cycles at every phase of a drain at N = 16 and at the
       first, middle and last rounds of lanes at N = 1,024, against the
       model. ``make test-stall-bench`` shows it failing on a skid that
       loses a word and on an early ``res_last``.
   * - R17
     - With the ready signal registered twice to reach the refinement unit
       at mid spine, two skid entries overflow, because the pipeline still
       moves at c + 1 and c + 2 after ``res_ready`` falls at c.
     - minor
     - The skid holds one entry plus one for each register in the grant and
       result paths, four in all, besides its spare and output registers. It
       grants a step only while its entries can take the result of every
       step already granted.
     - As R15, and the queue's assertion that its entries never overflow.
   * - R16
     - A band under the south lanes makes the die 64.26 um taller than
       release 1.0's (2,725.38 against 2,661.12 um), although its area fits
       the locked limit, so the top no longer fits its footprint on the chip.
     - serious
     - Each die dimension stays within release 1.0's. The spine alone sets
       the aspect, and no band is placed under the lanes.
     - ``make check-floorplan-top`` judges the die against 3,619.20 x
       2,661.12 um, and ``make test-floorplan-top`` shows it failing on a die
       one row taller.
   * - R18
     - A band under the south lanes would take only about 84,000 of the
       top's 744,000 um\ :sup:`2`, leaving the spine near 0.70.
     - minor
     - The band is dropped (R16).
     - None needed.
