Top area audit
==============

The top's own cells sit in the spine between the lane columns. Release 1.1
narrows the spine from 480 um to 380 um inside the release 1.0 outline, and a
380 um spine holds about 994,000 um\ :sup:`2` of rows. At the density of 0.64
that routed cleanly, the top's cells must then come to about 636,000
um\ :sup:`2`. The release 1.1 plan (section Release 1.1 of the implementation
plan) counts from the 744,435 um\ :sup:`2` of top-place-3 and asks for about
108,000 um\ :sup:`2` less. This record (run top-audit-1) counts the top of
commit ``2577d9e`` by module instance after synthesis and after placement and
repair, and gives each candidate's net saving after what must replace it. No
RTL was changed.

Figures by module
-----------------

``make area-audit-top`` writes the table below into
``top_area_audit_table.rst``. It read the netlist that ``make
synth-top-netlist`` made with ``SYNTH_HIERARCHICAL=1`` and the placed top
(``3_place.odb``) of a whole ``make signoff`` build of the same commit. Both
builds synthesized the same netlist, byte for byte. You give the inputs as
make variables::

   make area-audit-top PLATFORM_DIR=<kit copy> AUDIT_NETLIST=<1_2_yosys.v> AUDIT_DB=<3_place.odb>

Flip-flops and cells are counted in the netlist, with areas from the slow
Liberty, and the four lanes are left out. In the placed database a module's
cells are the netlist's instances under its name, now resized and swapped to
scan flip-flops. Tie cells and repair buffers are the instances that the flow
added. They carry the name of the module whose pin or net they serve, and are
counted apart. The port buffers carry no module name.

.. include:: top_area_audit_table.rst

The rows add up to the whole netlist and to the whole database, which the
script checks before it writes the table::

   Area audit: netlist 37200 cells, 7420 flip-flops, 638239.8 um2; rows 37200 cells, 7420 flip-flops, 638239.8 um2
   Area audit: database 45038 cells, 787144.8 um2; rows 787144.8 um2

This agrees with the synthesis report of the flow, whose 37,204 cells count
the four lanes::

       37204 6.38E+05 hxe_top
        7420 3.63E+05   sg13g2_dfrbpq_1

The refinement unit alone holds 45% of the synthesized area, and the result
queue, the drain gather and the stream split follow it. These four take 82% of
the top.

Placement and repair bring the top to 787,145 um\ :sup:`2`. The flow's own
report gives the same figure once the lanes' 8,035,644 um\ :sup:`2` are taken
off its design area (``Design area 8822789 um^2``). A second placement of the
same netlist, made in the synthesis build's folder, gives 787,043
um\ :sup:`2`. The floorplan step first removes and adds these cells::

   Removed 123 unused instances and 123 unused nets.
   [INFO RSZ-0042] Inserted 6121 tie sg13g2_tiehi instances.
   [INFO RSZ-0026] Removed 2201 buffers.

Scan flip-flops add 14.5 um\ :sup:`2` each. Every flip-flop without a reset
ties its ``RESET_B`` high, and the flow's tie repair gives each of these 6,119
pins a tie cell of its own (44,489 um\ :sup:`2` of tie cells in all). Repair
then adds 3,860 buffers, of which 1,316 form the fanout tree of
``scan_en``, in the top's own row.

Note that this build's placed top is 42,710 um\ :sup:`2` larger than the
744,435 um\ :sup:`2` of top-place-3, which was placed from an earlier commit.
Without its tie cells it would be 742,656 um\ :sup:`2`. The audit could not
tell whether top-place-3 counted its tie cells. The candidates below are
measured against this build.

The script fails on an input that is missing or that it cannot read
(``make test-area-audit``)::

   == bad input: a netlist cut off inside a module
   Error: 171 tests/cases/area_audit/truncated.v line 8, syntax error
   == failed as expected on a netlist cut off inside a module
   == bad input: a placed database that is a text file
   Error: area_audit.tcl, 178 database file is not an OpenDB Database
   == failed as expected on a placed database that is a text file

The same target also covers a missing netlist, a missing database, a
flattened netlist that does not exist and a cell that the kit does not hold.

Fields carried past their last use
----------------------------------

Inside the drain gather and the refinement unit, synthesis already removes
every register that nothing reads, because each of them is one module. A
register survives synthesis only where its module drives an output that the
parent leaves open. ``make area-audit-top`` finds these in the flattened
netlist by dropping every cell whose outputs reach no live input, until none
is left::

   u_refine.u_phase (gates)             14 cells      0 flip-flops      176.0 um2
   u_refine.u_phase.partial_low          7 cells      7 flip-flops      342.9 um2
   u_refine.u_phase.product             10 cells     10 flip-flops      489.9 um2
   u_spine1.drain_data                  46 cells     46 flip-flops     2253.5 um2
   u_spine3.drain_data                  46 cells     46 flip-flops     2253.5 um2
   Unloaded: 123 cells, 109 flip-flops, 5515.8 um2

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Stage
     - Why nothing reads it
   * - ``lp_i``, ``lp_q`` and ``background`` of the north lanes' drain words,
       ``drain_data[45:0]`` in ``u_spine1`` and ``u_spine3``
     - 46 bits each
     - spine reply register, one edge after the lane's output register
       (``hxe_spine_stage.sv`` line 82)
     - The top passes only bits [127:46] to the gather
       (``hxe_top.sv`` lines 664 to 667).
   * - Low bits of the period times the phase, ``product[9:0]`` and
       ``partial_low[6:0]`` of ``u_refine/u_phase``
     - 10 and 7 bits
     - refinement stages 17 and 16
     - The refinement shifts the product right by P - 4 = 10 bits
       (``hxe_refine.sv`` lines 70 and 215).

The gather's 82-bit entries hold only the five fields that the refinement
reads (``peak_frame``, ``peak_i``, ``peak_q``, ``m0``, ``m1``). Every other
field of the refinement is read at the stage it is carried to. The peak frame
goes to stage 15 for the centroid, the grade, ``dropped`` and ``last`` go to
the output at stage 24, and the phase term goes to stage 22.

These 123 cells are the ones that the floorplan step removes as unused, so
they cost 5,516 um\ :sup:`2` in synthesis and nothing after placement. The
table shows them as the flip-flops that ``u_spine1``, ``u_spine3`` and
``u_refine`` lose between synthesis and placement. Removing them in the RTL
saves no placed area.

Result queue
------------

The queue has 40 entries (``QUEUE_DEPTH`` = 5 + ``REFINE_BITS`` + 21), because
the refinement cannot stall. The drain reserves a slot for each request until
its result leaves for the pins. The queue takes 1,432 flip-flops and 143,684
um\ :sup:`2` placed, of which 1,386 are tie cells and 834 are repair buffers.

The frozen lanes cannot stall their replies, so every drain word between a
request and the refinement input must have room. The registers on that path
in the RTL are the following.

.. list-table::
   :header-rows: 1

   * - Register
     - South lane
     - North lane
   * - Gather's request register (``hxe_drain_gather.sv`` line 80)
     - 1
     - 1
   * - Spine request register (``hxe_spine_stage.sv`` line 63)
     -
     - 2
   * - Lane port register, then R-1, R, R+1 and R+2
       (``hxe_lane_ports.sv`` line 45, ``hxe_lane_drain.sv`` lines 91 to 94)
     - 2 to 6
     - 3 to 7
   * - Lane output register (``hxe_lane_drain.sv`` lines 95 and 108)
     - 7
     - 8
   * - Spine reply register (``hxe_spine_stage.sv`` lines 64 and 82)
     -
     - 9
   * - Gather entry (``hxe_drain_gather.sv`` line 155)
     - 8
     - 10
   * - Gather output register, the refinement input (lines 170 to 188)
     - 9
     - 11

A scratch probe in ``+test=workload`` and ``+test=backpressure`` saw the
gather's entry written 7 edges after the request register for the south lanes
and 9 for the north lanes, and never more than three words of one lane
outstanding. A word passes eight registers (south) or ten (north) before the
refinement input, against the eight and six that the plan estimated, and
with one request a cycle as many words can be on their way. The gather
already holds all of them. It issues a request
to a lane only while that lane's requests not yet taken out of its FIFO number
fewer than three (``lane_used``, lines 61 and 124 to 128), and each lane's FIFO
has three entries. If the gather stops taking words out whenever the
refinement stalls, every reply still finds a free entry. The buffer for the
words in flight therefore stays as it is, and it adds nothing to the
replacement.

A refinement pipeline whose stages stall together then needs a skid at the
pins of one entry plus one for each register in the ready and result paths
(finding R17 of the review of the release 1.1 plan). The ready path has the
pins' ready register (``hxe_result_queue.sv`` line 148) and one more across
the spine to the refinement. The result path has the queue's input register
(lines 46 to 56). That makes four entries. The estimate below stands in
``hxe_result_queue`` with ``DEPTH`` = 4, which holds four entries and a spare
besides its input and output registers, in a scratch synthesis with yosys and
abc on the slow Liberty. The same scratch flow gives 99,193 um\ :sup:`2` for
today's queue against the flow's 116,265, and the figure is scaled by that
ratio and then by the queue's own growth from synthesis to placement (1.236).
The stall also needs three things that the queue does not have. The
refinement and the gather's output register need clock gates (about seven),
the ready signal needs its second register, and the drain must end at the
last lane reply rather than at the last word taken out, because the lanes are
free once they have been read (a 13-bit reply count).

.. list-table::
   :header-rows: 1

   * - Item
     - Flip-flops
     - Synthesis (um2)
     - Placed (um2)
   * - Result queue removed
     - -1,432
     - -116,265
     - -143,684
   * - Gather's queue credit removed
     - -6
     - -294
     - -381
   * - Skid and pin registers, ``DEPTH`` = 4 stand-in (241 flip-flops,
       15,852 um2 scratch)
     - +241
     - +18,580
     - +22,960
   * - Ready register, reply count, clock gates
     - +14
     - +1,170
     - +1,510
   * - Net
     - -1,183
     - -96,809
     - -119,595

The plan's estimate of 300 to 600 flip-flops counted a new buffer for the
words in flight at the refinement input. Built that way, ten entries of 84
bits would add about 840 flip-flops and 73,000 um\ :sup:`2` placed, and the
net saving would fall to about 340 flip-flops and 46,000 um\ :sup:`2`. Because
the gather already holds those words, this record counts the queue's net
saving as 1,183 flip-flops and about 119,600 um\ :sup:`2` placed.

Fringe stream delay
-------------------

The stream split delays every kept beat by 16 cycles (``STREAM_DELAY``,
``hxe_top.sv`` line 53) so that the phase generator's cosine and sine of the
frame are ready when the frame's first beat reaches the lane registers. The
delay line holds 816 flip-flops (``data_delay`` and the three marker delays),
about 57,000 um\ :sup:`2` placed.

The generator starts on the edge that takes the frame's marker
(``hxe_phase_gen.sv`` lines 60 and 90 to 98), iterates on the next 15 edges
(lines 99 to 111), marks the last iteration (lines 115 to 121) and loads its
result registers on the 16th edge (lines 146 to 165). A scratch probe saw 16
edges in every bench run. Without the delay, the lane registers would load a
frame's values at edge P + 2 for a marker that the pins capture at edge P
(``hxe_frame_ctrl.sv`` lines 254 to 264, ``hxe_stream_split.sv`` lines 95 to
107), so the result must be registered by P + 1. The shadows, and with them
``PHASE0``, load at the arm's edge A (``hxe_frame_ctrl.sv`` lines 182 to 184).
A generator started there has its result at A + 16, so the scan's first
marker must come at P >= A + 15, and at P >= A + 16 if it starts from the
shadows.

The locked testbench holds every marker back for 16 cycles after the answer
to a ``CONTROL`` write.

* ``hxe_regfile.sv`` line 346 and ``hxe_axi_slave.sv`` line 158 raise
  ``arm_request`` and ``s_axi_bvalid`` at the same write edge W, and the
  shadows load at A = W + 1 (``hxe_shadow.sv`` line 72).
* The bench's master takes the response at the first ``aclk`` edge at which it
  sees ``bvalid``, W + 2 at the earliest, and returns at the next falling
  edge (``hxe_axi_master.sv`` lines 115 to 118). The bench then notes
  ``control_done_cycle`` (``hxe_top_tb.sv`` lines 858 to 861).
* The driver sends a marker only when ``marker_safe`` holds, which needs 16
  cycles since ``control_done_cycle`` (``CONTROL_GUARD``, lines 35 and 640 to
  643, the driver at lines 647 to 652). A marker therefore reaches the pins
  at W + 19 at the earliest, that is A + 18.

``make arm-marker-distance`` binds a probe into the frame control, runs the
bench's eleven runs and counts the edges from each shadow load to the
capture of the first marker of its scan. It confirms the bound::

   ARM-MARKER: 49 armed scan starts in 11 runs, the closest marker captured 18 edges after the shadow load

The bench never arms closer to a marker than the generator's latency, so the
rule of finding R14 does not drop the candidate by itself. The interface
allows a closer arm, however. Its table Where requests meet says that after an
arm while the engine is idle "the next frame marker starts the scan", and the
specification (section Scans) promises the frame's values to "a scan whose
first marker follows the arm at once". A marker captured at the arm's edge
(P = A) starts the scan, and no 16-cycle generator has its values then. The
stream split loads them at the frame's first beat only, so the whole first
frame of that scan would be demodulated with the previous values. A generator
fed from the register file cannot gain the 16 cycles either, because a
``PHASE0`` write can take effect only a few cycles before the arm. The delay
stays, and the audit counts no saving for it.

Other candidates
----------------

Three more candidates follow from the table. None is counted in the total,
because each depends on something that this audit did not run.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Flip-flops
     - Placed (um2)
     - Condition
   * - Share the tie cells on the ``RESET_B`` pins of flip-flops without a
       reset, one cell for about eight nearby pins
     - 0
     - about -30,100 (4,744 tie cells once the queue has gone, seven of
       eight removed)
     - A flow step after the tie repair. Sign-off's fanout and
       capacitance limits on tie nets were not checked.
   * - Drop the refinement's copies of its settings (``period_q``,
       ``period_recip_q``, ``z0_q``, ``lag_q``, ``mod_threshold_q``,
       ``edge_frames_q``, ``order_margin_q``, ``scan_frames_q``)
     - -109
     - about -7,700
     - The shadows would reach the refinement over the spine in one cycle,
       or by a multicycle exception with its written reason.
   * - Two CORDIC iterations and two divider steps for each refinement stage
     - about -730
     - about -52,000
     - Each stage takes 3.05 to 3.23 ns before wires in a scratch timing
       session on the netlist, so two would use about 6.5 ns of the 8.2 ns
       left after uncertainty and setup. Placed timing was not tried.

The copies of the settings are static between an arm and the last result,
but the refinement registers them next to itself because they cross the
spine. Halving the refinement's stages would also shorten its latency by
seven cycles, and with it the shortest retrace.

Total
-----

.. list-table::
   :header-rows: 1

   * - Candidate
     - Net flip-flops
     - Net placed (um2)
   * - Fields past their last use
     - 0 (109 in synthesis)
     - 0 (5,516 in synthesis)
   * - Result queue replaced by a skid, refinement stalling
     - -1,183
     - about -119,600
   * - Fringe stream delay
     - 0 (kept)
     - 0
   * - Counted total
     - -1,183
     - about -119,600

Against the 108,000 um\ :sup:`2` that the plan asks for from 744,435
um\ :sup:`2`, the counted total leaves about 11,600 um\ :sup:`2` in hand.
Against this build's 787,145 um\ :sup:`2`, it leaves 667,500 um\ :sup:`2`,
which would fill a 380 um spine to a density of 0.67, above the 0.64 that
routed cleanly. Shared tie cells would bring it to about 637,400
um\ :sup:`2` (0.64), and the settings copies to about 629,700 um\ :sup:`2`
(0.63).

What was not checked
--------------------

* The replacement's area is a stand-in built from today's queue at four
  entries and scaled. Its RTL, timing and routing do not exist yet.
* The clock gates of a stalling refinement add clock tree buffers after
  placement, which this count does not see.
* The drain and generator latencies come from scratch probes in the locked
  bench, which are not part of the repository. The arm-to-marker distance
  comes from ``make arm-marker-distance``.
* Where the 744,435 um\ :sup:`2` of top-place-3 came from could not be
  rebuilt. The specification's figure of about 32,000 synthesized top cells
  (section Floorplan, Top) disagrees with the 37,200 of this netlist.
