Top routing and sign-off trials
===============================

The top was routed on the synthesis and placement of commit ``5cc217c``
(registered queue input, status pulses and refinement settings), with the
lane views of lane-route-1, at 8 threads. Its clock trees are described in
the record "Top clock trees". Every run below starts from the same placed
database and was made in a build variant of its own (``FLOW_VARIANT``), so
that each stage's database stays.

Power grid
----------

The grid of top-place-3 laid its TopMetal2 straps in three pieces: one
macro grid over each lane column, at offsets counted from each lane's own
corner, and the spine's core grid between them, 2 um short of the west
column and 39 um short of the east one. No strap ran from the west to the
east die edge, where the top is fed. ``flow/hxe_top/pdn.tcl`` now lays the
TopMetal2 straps in the core grid across the whole die, keeps the TopMetal1
straps inside the spine (9 pairs at 50 um), and joins the lanes' TopMetal1
pins to TopMetal2 with a macro grid that has connections only. The feed
points are listed under ``[power]`` in ``signoff/hxe_top.toml``.

Global routing
--------------

Global routing first used the lane's layer adjustments (0.65 on Metal2, 0.5
on Metal3, 0.15 above). It had not converged when it was stopped. After 15
of its 30 extra iterations, 1,229 global routing cells still overflowed, 94% of them
vertical and all but 66 between y = 600 and 800 um, which is the result
queue's band of the spine::

   violation type: Vertical congestion
   srcs: net:scan_frames_shadow\[12\] net:z0_shadow\[5\] net:u_result_queue/net7215 ...
   comment: capacity:17 usage:19 overflow:2
   bbox = (1756.8000, 640.8000) - (1764.0000, 648.0000) on Layer -

The spine's 480 um are the only routing room between the lanes. The queue
(40 entries, each behind its own clock gate, and a 40-way read multiplexer)
is its densest band, and the signals between the foot and the middle band
(shadows, stream, drain data) cross it. With 0.4 on Metal2, 0.3 on Metal3 and
0.15 above (``flow/hxe_top/fastroute.tcl``), global routing converged
without overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - Metal2
     - 232,425
     - 124,966
     - 53.8%
   * - Metal3
     - 338,655
     - 116,996
     - 34.6%
   * - Metal4
     - 316,768
     - 98,251
     - 31.0%
   * - Metal5
     - 413,114
     - 18,189
     - 4.4%

Each repair that the flow runs after global routing then brought the
overflow back over the queue. Timing repair at global-route parasitics
(152 setup endpoints, WNS to +0.023 ns, 210 hold buffers) was followed by an
incremental global route that had to drop the clock nets' spacing rule and
was still overflowing after 8 extra iterations. Antenna repair at global
route (91 violations, 161 diodes) ended the same way. Both repairs are now
off at global route (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``):
timing is repaired after the tree, and antennas after detailed routing.

Before global routing, ``flow/hxe_top/global_route.tcl`` puts an
``sg13g2_antennanp`` beside each lane input (308) and beside each top gate
that a lane output drives (653), because the lanes' abstracts carry no
antenna figures.

Repair margins
--------------

top-route-2 took the lane's repair margins (0.5 ns setup, 0.15 ns hold, 20%
slew and capacitance) from the same placement. Repair after the tree met
them with 28 setup buffers but added 2,367 hold buffers, 974 more than
top-route-1, most of them on scan inputs of the queue's entries, which the
flow times at the core clock because it leaves ``scan_en`` free. Global
routing then kept 1,515 overflowed cells at 0.4 on Metal2 and 555 at 0.25,
so the run was stopped and the margins went back to 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1
     - top-route-2
     - top-route-3
   * - Setup and hold margin (ns)
     - 0.1, 0.1
     - 0.5, 0.15
     - 0.1, 0.1
   * - Hold buffers after the tree
     - 1,393
     - 2,367
     - 1,393
   * - Global route overflow
     - 0, then overflow after repair
     - 1,515 (0.4 on Metal2), 555 (0.25)
     - 0
   * - Stage reached
     - global route, stopped
     - global route, stopped
     - detailed routing, stopped in the antenna round

top-route-3
-----------

top-route-3 starts from the tree of top-route-1 and routes with both repairs
off at global route. Global routing converged without overflow (the table
above). At global-route parasitics, without repair, the flow read setup
WNS -0.772 ns (TNS -30.9 ns, 112 endpoints) and hold WNS -0.010 ns (3
endpoints) over both corners. The worst setup paths run from the queue's
read pointer through the 40-way read multiplexer into the result registers
at the spine's foot. On the same database with placement parasitics at the
slow corner::

   Startpoint: u_result_queue/read_pointer[0]$_DFFE_PN0P_
   Endpoint: u_result_queue/res_quality[6]$_DFFE_PN0P_
     2    0.047    0.309    0.529    4.353 ^ u_result_queue/read_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     4    0.078    0.496    0.548    4.901 ^ u_result_queue/fanout7675/X (sg13g2_buf_1)
     ...
     8    0.084    0.535    0.585   10.278 ^ u_result_queue/fanout6704/X (sg13g2_buf_1)
                                    -0.376   slack (VIOLATED)

Ten of the path's levels are ``sg13g2_buf_1`` fanout buffers that repair
built on the pointer's decode for the fanout limit of 8, about 5 ns in all.

Detailed routing took 18 minutes for its first pass and converged slowly::

   [INFO DRT-0199]   Number of violations = 22159.
   [INFO DRT-0199]   Number of violations = 10416.
   [INFO DRT-0199]   Number of violations = 9849.
   [INFO DRT-0199]   Number of violations = 469.
   [INFO DRT-0199]   Number of violations = 77.
   [INFO DRT-0199]   Number of violations = 30.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 28.

The last 28 were Metal2 shorts and spacing faults at four places in the
spine, (1,645, 795) and (1,796, 651) over the queue, (1,720, 1,820) in the
middle band and (1,810, 459) at the foot. The stubborn-tile passes took them
to 2 and then to none, after 81 minutes in all::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:05:12, elapsed time = 01:15:07, memory = 3147.52 (MB), peak = 4017.57 (MB)

The routed top has 2,620,440 um of signal wire (Metal2 890,501, Metal3
850,183, Metal4 748,229, Metal5 131,526) and 338,440 vias. The antenna check
after routing then found 102 nets over the limit, and repair added 182
diodes. The detailed route that follows the repair ended its first pass
with 4,640 violations. The run was stopped there because it could not reach
the GDS in the time left, so no routed database was written.

An early sign-off run on the globally routed database
(``--early``, ``build/signoff/top_route3_early``) ended in SIGNOFF PARTIAL.
It passed lock, exceptions, constrained and sdc, with 30,666 timed endpoints
and a note that ``rst_n`` and ``aresetn`` are timed by their set_max_delay
alone. On the same database, with the configuration's paths pointed at this
run and at the lane views of lane-route-1, the checks that need no wiring
passed: grid (7 of 7 items, both nets fed at the TopMetal2 strap ends on the
die's west and east edges), macros (7 of 7) and placement (3 of 3, cell area
876,720 um2).

.. list-table::
   :header-rows: 1

   * - Figure (top-route-3)
     - Value
   * - Setup WNS / TNS at global route, flow, no repair (ns)
     - -0.772 / -30.9
   * - Hold WNS at global route, flow (ns)
     - -0.010
   * - Global route overflow
     - 0
   * - Router violations after detailed routing
     - 0 (before antenna repair)
   * - Antenna violations after detailed routing
     - 102 nets, 182 diodes added
   * - Standard cells at global route (um2)
     - 876,724, 66% of the spine's rows
   * - Die (um)
     - 3,618.24 x 2,661.12

top-place-4
-----------

After the one-hot read pointer of commit ``f0f2903``, the top was
synthesized and placed again (``make place-top NUM_CORES=5``, lane views of
lane-eco-2) and timed at the slow corner with ideal clocks and placement
parasitics (``scripts/report_placed_timing.tcl``). Setup WNS is +0.166 ns
and TNS 0, against +0.06 ns in top-place-3. The worst path no longer runs
through the read pointer's decode. It now starts at ``res_ready`` (3.5 ns
input delay) and runs through the pop decision into the result registers'
load enable::

   3.582 ^ res_ready (in)
   ...
   7.857 v u_result_queue/res_height[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
   0.166   slack (MET)

The placement has not been taken through the clock trees or routing.

top-route-4
-----------

top-route-4 took top-place-4 through the clock trees (``make cts-top``,
8 threads, 5.6 minutes) with the setup margin of repair raised to 0.4 ns,
because no repair runs after the tree and sign-off's extraction read long
lane paths about 0.4 ns slower than the flow. Repair met the margin with
14 buffers and 41 resized cells and added 1,531 hold buffers.

Global routing did not converge. After 5 extra iterations 13,337 global
routing cells overflowed, against 37 in top-route-3, and the count went on
rising (9,053 after 10, 14,951 after 15), so the run was stopped::

   violation type: Horizontal congestion
   srcs: net:net3959 net:net4143
   comment: capacity:0 usage:2 overflow:2
   bbox = (2138.4000, 684.0000) - (2145.6000, 691.2000) on Layer -

Most overflow lay between y = 400 and 1,000 um, over the result queue and
spilling into the lanes beside it. The queue's own nets and its entries'
outputs were the most frequent sources. The two placements fill the same
bands (the queue's cells from y = 620 to 937 um in both), but the one-hot
AND-OR selection of commit ``f0f2903`` has no locality, where the binary
pointer's multiplexer tree joins neighbouring entries first. Counted on the
two trees' databases:

.. list-table::
   :header-rows: 1

   * - Nets over 150 um (half perimeter)
     - top-route-1 (binary pointer)
     - top-route-4 (one-hot pointer)
   * - All nets
     - 3,044, 894,208 um
     - 4,968, 1,346,520 um
   * - Driven by the result queue
     - 381, 88,645 um
     - 1,707, 381,430 um
   * - Driven by fanout buffers
     - 272, 70,631 um
     - 550, 158,553 um
   * - Total half perimeter of all nets
     - 2,387,361 um
     - 2,824,941 um

The tie cells that hold the queue's unreset scan flops out of reset were
pushed away from their flops as the band filled (net3959 joins a flop at
y = 712 um to its tie cell at y = 501 um). The one-hot pointer was taken
back (review row S10), and the binary pointer's setup path is left to
repair with the larger margin and to the closing round.

top-place-5 and top-route-5
---------------------------

With the binary read pointer back (commit ``811c401``), the top was
synthesized and placed again (top-place-5, ``make place-top``, 8 threads).
With ideal clocks and placement parasitics at the slow corner, setup WNS is
+0.094 ns, TNS 0, on a status counter's adder
(``u_collision_counter/value[14]``), and hold +0.22 ns. The tree and its
repair (``make cts-top``) took 6 minutes: repair met the 0.4 ns setup margin
after resizing 28 cells and adding 12 buffers, and added 1,521 hold buffers.

The first global route of this tree, at 15% kept on Metal4, kept about 430
overflowed cells after 20 extra iterations, all vertical and all in one row
along the result queue's lower edge (y = 600 to 650 um, across the spine),
where the signals between the foot and the middle cross the queue::

   srcs: net:lag_shadow\[0\] net:period_recip_shadow\[4\] net:z0_shadow\[8\] net:u_result_queue/net7266 ...
   comment: capacity:21 usage:22 overflow:1

Dropping the clock net's spacing rule, which the router does by itself, did
not clear them. A scratch global route of the same tree with 5% kept on
Metal4, which carries no pin access, converged without overflow, and
``flow/hxe_top/fastroute.tcl`` now keeps 5% there. The flow's own global
route then gave the same result:

.. list-table::
   :header-rows: 1

   * - Layer
     - Resource
     - Demand
     - Usage
   * - Metal2
     - 234,585
     - 124,612
     - 53.1%
   * - Metal3
     - 342,689
     - 117,765
     - 34.4%
   * - Metal4
     - 368,805
     - 102,157
     - 27.7%
   * - Metal5
     - 418,216
     - 19,853
     - 4.8%

Detailed routing took 92 minutes at 8 threads and ended with no violation::

   [INFO DRT-0199]   Number of violations = 24365.
   [INFO DRT-0199]   Number of violations = 1145.
   [INFO DRT-0199]   Number of violations = 55.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 0.

It laid 2,665,994 um of signal wire (Metal2 896,694, Metal3 858,717, Metal4
768,598, Metal5 141,984) and 344,117 vias. The antenna check that follows
found 124 nets over the limit, which are left to the closing round.

Sign-off checks on the routed top
---------------------------------

The routed database of top-route-5, before any closing round (variant
``base``), was put through sign-off's layout, deck and timing checks in
runs of their own (``signoff run signoff/hxe_top.toml -D variant=base
--only ...``), and through the project's own checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (top-route-5, routed, no closing round)
   * - routing
     - 0 router violations, no opens, shorts or wires outside the die;
       2,665,995 um of wire, 344,117 vias
   * - lvs
     - clean (the lanes as black boxes, passed in their own run)
   * - drc
     - clean, main and extra rules (106 minutes)
   * - grid, macros, placement
     - pass; 46,479 placed cells, 878,532 um2 of cells
   * - power, ir
     - 287.5 mW (235.4 mW of it the four lanes' own runs); drop 0.301% on
       VDD and 0.279% on VSS, at most 1.5%
   * - antenna
     - 124 nets over the limit (``beats_shadow[3]``: ratio 280.2 on Metal4,
       at most 200)
   * - slack, setup at slow
     - -3.191 ns, 225 of 14,684 endpoints, TNS -170.1 ns
   * - slack, hold
     - +0.016 ns at fast; shift mode +17.0 ns setup
   * - flat timing (``make flat-timing``)
     - func slow setup -3.191 ns (222 endpoints); hold +0.0099 ns at fast;
       shift passes
   * - electromigration (``make check-em``)
     - worst Metal1 segment at 0.251 of its limit, TopMetal2 at 0.060
   * - IR split (``make check-ir-split``)
     - top 0.301%, lane 0.583%, 0.884% together against 3%

The setup misses are the result queue's read path. The worst one runs from
``read_pointer[0]`` through ten fanout buffers, most of them
``sg13g2_buf_1`` and ``sg13g2_buf_2`` driving 60 to 160 fF each, and the
40-way multiplexer into ``res_height[9]``::

     2   52.9846    0.3441    0.5567    4.1128 ^ u_result_queue/read_pointer[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     4  161.6254    0.5188    0.5876    4.7003 ^ u_result_queue/fanout7672/X (sg13g2_buf_2)
     4   95.1593    0.6062    0.7153    5.4156 ^ u_result_queue/fanout7671/X (sg13g2_buf_1)
     ...
     1   18.8806    0.3671    0.4733   14.7085 ^ u_result_queue/_3708_/Y (sg13g2_a22oi_1)

Repair after the tree saw this path met with 0.4 ns of margin, because its
placement estimate of these wires is a fraction of the extracted load.

Closing round
-------------

The closing round (``make eco-top``, ``flow/common/eco.tcl``) reads the
routed database and sign-off's extracted parasitics. Its setup repair
resized 141 cells and reached +0.104 ns on its own figures, and hold repair
added 13 buffers. None of its tries reached a routed database:

* The incremental global route of the changed nets was still in its maze
  routing after 25 minutes. A likely cause is that it counts the detailed
  wires of every other net, which take more room than their global routes
  did. The second try routed every net globally again (3 minutes), in the
  expectation that the detailed router would keep the wires that were left.
* The detailed route then stopped in its fourth iteration on a connectivity
  error (``checkConnectivity break, net test_mode``). The round had kept
  the wires of nets whose cells were only resized, because it compared pin
  names and cell places, and a resized cell's pins have other shapes. The
  round now compares the cells' masters too.
* With both fixes, 2,501 nets lost their wires, and the detailed route
  after the full global route did not keep to them. Its first pass ended
  with 19,661 violations, and after 14 passes 559 were left, almost all
  Metal2 and Metal3 shorts, falling by about 30 a pass. The wire had grown
  from 2,665,994 to 3,625,408 um (Metal5 from 141,984 to 412,006 um), so the
  round rerouted most of the top rather than the changed nets. It was
  stopped, and the lane's rounds keep their incremental global route
  (``ECO_GLOBAL_ROUTE``).
* A fourth try, not in the flow, kept the incremental global route but let
  it count every track (layer adjustment 0), since the detailed wires have
  already spent the reserve for pin access. It was still in its maze
  routing after 11 minutes and was stopped.

The routed top therefore stands at top-route-5 before any closing round.
Closing it needs either a round that changes few enough nets for the
incremental route to finish, or a read path that meets setup without one.

What is still open
------------------

* The closing round has given no routed database on the top, so the top's
  whole sign-off run, hand-off views and ``levels`` verdict are still to
  run. Detailed routing of the top takes about 90 minutes at 8 threads.
* The read path of the result queue misses setup by 3.191 ns once routed.
  Resizing against extracted parasitics reached +0.104 ns on the round's own
  figures, but it changes 2,501 nets. A register stage in the RTL (the head
  selected a cycle ahead), or a read pointer decoded in stages, would take
  the path off the table without a large round.
* The result queue's band stays the spine's most congested place. Global
  routing converges only with 5% kept on Metal4.

top-place-6 to top-place-9
--------------------------

Sign-off timing of top-route-5 missed setup on more than the result queue.
Its 225 failing endpoints group as follows (slow corner, extracted):

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ns)
   * - queue's read pointer to the result registers
     - 36
     - -3.191
   * - shadowed frame count through the frame control to the phase
       generator and the frame registers
     - 112
     - -1.340
   * - lanes' status pulses through the counters' adders
     - 65
     - -1.032
   * - lag and phase reference to the refinement unit's centroid
     - 3
     - -0.189
   * - drain gather's peak I to the envelope
     - 6
     - -0.083
   * - ``res_ready`` to the result queue
     - 1
     - -0.058
   * - reciprocal period to the refinement unit's product
     - 2
     - -0.030

All of these had met setup at placement with ideal clocks. Each loses about
1 ns once routed, to longer wires on weak fanout buffers in the spine's foot
and to 0.1 to 0.4 ns of clock skew between the top's own registers. The RTL
was changed so that each of these paths has logic to spare at placement
(review rows S10 and S11), and the top was synthesized and placed again
after each change (``make place-top``, 8 threads, about 12 minutes). The
worst paths with ideal clocks and placement parasitics at the slow corner:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Worst path
     - Slack (ns)
   * - top-place-6
     - commit ``0b36ff0`` with the last frame index registered only
     - frame's idle count to the phase generator
     - +0.147
   * - top-place-7
     - commit ``0b36ff0``
     - drain gather's peak Q to the envelope's square; beat's valid bit to
       the phase generator
     - +0.187; +0.263
   * - top-place-8
     - commit ``2787a00``
     - beat's valid bit to the phase generator; peak I to the envelope
     - +0.242; +0.274
   * - top-place-9
     - commit ``cd8e4bd``
     - reciprocal period to the refinement unit's product
     - +0.110

In top-place-8 the phase generator's path still passed the whole kept-frame
decision, although the RTL gave it a short form. Synthesis had merged the
two equal functions inside the frame control and kept the long structure,
so the generator now ANDs the marker with the ready state itself. With the
shift queue, the result queue's longest path is the push register's fanout
to the entries (+0.425 ns in top-place-8). top-place-6 to top-place-8 were
stopped before their trees.

In top-place-9 the reciprocal multiply (26 x 9 bits in one cycle, its
static operand fanned out by three ``sg13g2_buf_1``) is the worst path. It
was left to repair, since splitting it adds a stage to the refinement
pipeline. The tree and its repair (``make cts-top``, 8 threads, 4.7
minutes) met the 0.4 ns setup margin by resizing 27 cells and adding 27
buffers, and added 1,226 hold buffers (1,521 in top-route-5).

top-route-6
-----------

top-place-9 was routed with antenna repair inside the routing step
(``make route-top``, 8 threads, flow of commit ``d1f615f``). Global routing
took 3.7 minutes and ended without overflow:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
   * - Metal2
     - 52.93%
   * - Metal3
     - 33.61%
   * - Metal4
     - 26.21%
   * - Metal5
     - 1.27%

Detailed routing ended with no violation after about 56 minutes, against
92 minutes for top-route-5. The machine was replaced while the antenna
repair that follows was running, and the build folder went with it, so the
run has no timing, antenna or sign-off figures. The top was built again
from the same commits as top-route-7.

top-place-10 and top-route-7
----------------------------

The top was built again from a clean folder on the views of lane-eco-4
(``make final-top NUM_CORES=8``, RTL of commit ``cd8e4bd``, flow of commit
``a189efe``, whose top steps equal top-route-6's). Placement (top-place-10)
ended at +0.079 ns with ideal clocks and placement parasitics, and the
tree's repair, hold buffers and global route gave exactly the figures of
top-route-6 (27 cells resized, 27 buffers, 1,226 hold buffers, Metal2 at
52.93%, no overflow).

A timing report of the global route (estimated parasitics, slow corner,
propagated clocks) read -0.61 ns on 26 endpoints, TNS -4.21 ns, all in the
refinement unit's products (``product_low``, ``product_high``), the frame
control's ``scan_min_beats`` and three phase bits. Detailed routing took
52 minutes and ended with no violation. Antenna repair then added 101 and
14 diodes in two rounds, each followed by a detailed route of about 10
minutes, and one net was left over the limit. The routing step took 81
minutes in all. The flow's own final report reads setup +0.10 ns, TNS 0.

It laid 2,503,839 um of signal wire (Metal2 886,945, Metal3 843,809, Metal4
730,910, Metal5 42,174) and 335,505 vias, against 2,665,994 um in
top-route-5.

The first whole sign-off run of the top (``signoff run signoff/hxe_top.toml
-D variant=base -j 6``) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Result (top-route-7, routed, no closing round)
   * - slack
     - setup -0.249 ns at slow on 17 of 14,974 endpoints (TNS -1.683 ns),
       from ``beat_valid`` to ``scan_min_beats[6]``; hold -0.024 ns at fast
       on 3 endpoints, from ``scan_in[2]`` to a scan input
   * - antenna
     - 1 net over the limit (ratio 209.78 on Metal4, at most 200)
   * - structure
     - failed on two constant AXI response bits and six unread protection
       inputs; passes with them listed (commit ``ac59d97``)
   * - crossings
     - failed on a shift-mode reset entry that this version of signoff no
       longer searches; passes without it
   * - equiv
     - failed on the lanes' scan inputs, which the stitch rewires; passes
       with them held at 0
   * - gatesim
     - 0 of 22: the lane's schedule assertions fired before the first reset
       from random starts; 22 of 22 with the assertions waiting for a reset
       (commit ``9916844``)
   * - electrical
     - 15 ports meet logic with no buffer: ``scan_in[2]`` to ``scan_in[7]``
       go straight to a flop's scan input, and ``scan_out[0]`` to
       ``scan_out[8]`` straight from a lane or a flop, because the stitch
       joins them after the port buffers are made
   * - placement, grid, routing, power, ir, macros, clocks, sdc,
       constrained, exceptions, corners, bench, coverage
     - pass

Against top-route-5 the routed setup miss fell from -3.191 ns on 225
endpoints to -0.249 ns on 17, and the antenna nets from 124 to 1.

top-eco-1
---------

The closing round now legalizes with ``detailed_placement -incremental``,
which moves only the cells that overlap after the repairs, so only the nets
of new, resized or moved cells lose their wires. A first version that
locked every unchanged cell instead was tried on the routed lane and left a
resized flop over the locked tie cell beside it (``DPL-0005 Overlap check
failed``). On the routed lane the incremental legalization routed 215 nets
again in place of 332, and ended at the same slack.

On top-route-7, with sign-off's parasitics of the routed database (``make
eco-top``, 8 threads, 35 minutes with the parasitics, final report and
GDS)::

   ECO: before
   worst slack max -0.33
   worst slack min -0.01
   [INFO RSZ-0035] Found 10 fanout violations.
   [INFO RSZ-0038] Inserted 13 buffers in 12 nets.
   [INFO RSZ-0051] Resized 8 instances: 8 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 28 hold buffers.
   ECO: 136 nets to route again
   [INFO ANT-0002] Found 8 net violations.
   [INFO GRT-0015] Inserted 8 diodes.
   [INFO ANT-0002] Found 0 net violations.
   ECO: after
   worst slack max 0.09
   worst slack min 0.05

The incremental global route of the 136 nets finished, where that of the
2,501 nets had not ended in 25 minutes, and the detailed route with its
antenna round took most of the round. Sign-off of top-eco-1
(``-D variant=eco``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-route-7
     - top-eco-1
   * - Setup WNS, slow (ns)
     - -0.249 (17 endpoints, TNS -1.683)
     - -0.089 (8 endpoints, TNS -0.233)
   * - Hold WNS, fast (ns)
     - -0.024 (3 endpoints)
     - met
   * - Antenna nets
     - 1
     - 0
   * - Slew / capacitance pins over, slow
     - 0 / 0
     - 28 / 7
   * - Ports with no buffer
     - 15
     - 12

The round made the electrical check worse. OpenROAD's repair counts the
antenna diodes beside each lane pin as fanout, which sign-off does not, so
it found 10 fanout violations and inserted buffers on those nets
(``fanout11141`` drives 431.9 fF, at most 300). These buffers and the
remaining setup misses are what a second round has to mend. The first
sign-off run of top-eco-1 lost its equivalence, size, mutants and one
synthesized-netlist gate-level run, because the Yosys processes of a
mistaken rebuild were stopped while it ran; those checks were run again on
their own.

top-eco-2
---------

The second round (variant ``eco2``, 51 minutes with the parasitics, final
report and GDS) read sign-off's parasitics of top-eco-1, buffered the 12
scan ports that were still joined directly to logic, and kept 20% of slew
and capacitance margin::

   ECO: before
   worst slack max -0.09
   worst slack min 0.03
   ECO: 12 port buffers
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0036] Found 6 capacitance violations.
   [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 15 hold buffers.
   ECO: 117 nets to route again
   [INFO ANT-0002] Found 14 net violations.
   [INFO GRT-0015] Inserted 19 diodes.
   [INFO ANT-0002] Found 0 net violations.
   ECO: after
   worst slack max 0.09
   worst slack min 0.05

Its whole sign-off run (``build/signoff/hxe_top``, ``-j 12``):

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-eco-1
     - top-eco-2
   * - Setup WNS, slow (ns)
     - -0.089 (8 endpoints)
     - -0.054 (1 endpoint, ``state[0]`` to ``scan_min_beats[6]``)
   * - Hold, every corner
     - met
     - met
   * - Slew / capacitance pins over, slow
     - 28 / 7
     - 0 / 2 (``wire11180`` 328.3 fF, ``load_slew11186`` 310.2 fF)
   * - Ports with no buffer
     - 12
     - 0
   * - Structure
     - pass
     - 3 undriven hold-buffer inputs, 3 ports with two drivers

The structure failure is in the written netlist, not in the database. The
round moved each scan input port to a new net and left the old net, which
carries the port's name, inside between the port buffer and the flop. The
hold repair then put a buffer between the port and its port buffer, and
the netlist writer joined the port to the old net of the same name as
well (``scan_in[7]``: port, ``hold11197``, ``port_buffer_2``, net
``scan_in[7]``, flop). Commit ``774b497`` buffers inputs with
``insert_buffer``, which keeps the port on its own net. A trial of it on
top-eco-1 with hold repair after it left no net with two drivers or none,
but the round has not been run again, so top-eco-2 keeps this fault.

The same run passed routing, antenna, LVS (the lanes as black boxes, passed
in their own run), power, IR drop (3.75 mV on VDD, 3.60 mV on VSS), grid,
placement, macros, equivalence, gate-level simulation, mutants, clocks and
the constraint checks. Its ``rtl`` check reports the same 129 registers as
top-route-7. Its DRC had not ended when these records were written.
