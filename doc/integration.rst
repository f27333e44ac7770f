==========================================
Height extraction engine integration notes
==========================================

``hxe_top`` is one height extraction engine as a hard block on IHP SG13G2. It
takes the camera's fringe stream, four 12-bit pixels per ``clk`` cycle at
115 MHz, and after each scan returns one 24-bit height and one 8-bit quality
code per pixel on a valid/ready stream. It is configured over an AXI4-Lite
slave on ``aclk``, which runs at half the core rate. Inside, four copies of the
hardened lane ``hxe_lane`` stand in a 2 x 2 array around a central spine that
holds the top's own logic, and every signal pin sits at the foot of the spine
on the south edge.

The views and figures in this document come from signoff-build-5, a whole
``make signoff`` at commit ``6f95cfa`` (record Whole sign-off builds,
signoff-build-4 and signoff-build-5, section signoff-build-5). Its lane is the
same layout as in signoff-build-2. Its top differs from that of
signoff-build-2 from the clock tree's group order on, and a third closing
round (variant ``eco3``) adds antenna diodes to it. signoff-build-7, a whole
``make signoff`` of ``304064f`` from an empty folder, made every one of
these databases and views again byte for byte and passed all 24 steps, with
SIGNOFF PASS at both levels (record Whole sign-off builds, signoff-build-6
and signoff-build-7), so the figures below stand for the signed-off block.
Figures that were not re-read on signoff-build-5 are marked in the text as
those of signoff-build-2. The
``aclk``/``clk`` crossing skew meets the project's target of 150 ps, with
0.128 ns at slow and 0.070 ns at fast on the worst register pair
(``make skew-top`` of signoff-build-5 and signoff-build-7). Two items remain
open (see Open items): the top's aspect ratio of 1.37 : 1 against about
1.3 : 1, and the customer's answer on how the aspect ratios are read.
The ports, registers and protocols are specified in the
Height extraction engine interface, and the function in the Height extraction
engine specification.

Release 1.1 narrows the top to a die of 3,518.88 x 2,661.12 um with a core
of 3,478.56 x 2,615.76 um (1.32985 : 1), on a 379.68 um spine, from
signoff-build-11 (record signoff-build-11: release 1.1 signed off). Its
lanes, pins, pin order, supply pins, clocks, modes and port budgets are
those described below, and its lane views are the same files. The top's
figures below (abstract outline, Liberty arcs, clock arrivals, IR, EM and
crossing skew) were read on release 1.0's layout and have not been re-read
on release 1.1, apart from these. In signoff-build-11 the top's setup slack
is +0.1035 ns at slow and its hold slack +0.063 ns at fast, the worst
crossing skew is 0.134 ns at slow and 0.038 ns at fast, the IR drop 0.31%
(0.87% with the lane's), and the worst electromigration ratio 0.436 on
Metal1. ``make check-handoff`` passed on release 1.1's hand-off.

The present layout, signoff-build-13, has not been released. It keeps
release 1.1's die, pins, pin order, supply pins and lane views, and changes
the top's netlist for the core reset timing that the interface
specification gives in its Resets table. The top's hand-off views come from
its fourth closing round (variant ``eco4``), which repairs setup against the
kit's cell Liberty as well as the platform's. In signoff-build-13 the top's
setup slack is +0.233 ns at slow and its hold slack +0.065 ns at fast,
and with the kit's revision 0.1.4 of the cell Liberty its setup is
+0.014 ns.

Hand-off
========

``make handoff`` collects the views into ``build/handoff`` from the routed
results of both levels and from their sign-off runs. It rebuilds nothing but
the constraints, so ``make lane-handoff``, ``make top-handoff`` and both
sign-off runs must have run first. A missing view, or a file that differs from the one that sign-off
judged, stops the collection before the manifest is written.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (in ``hxe_top/`` and ``hxe_lane/``)
     - Contents
   * - ``NAME.gds``
     - Layout. The top's layout contains the lanes and the SRAM macros in full.
   * - ``NAME.lef``
     - Abstract with the signal and supply pins
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - Timing model of each corner, each written in a session of its own
   * - ``NAME.v``
     - Netlist of the routed block, with its antenna diodes
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - Sign-off's extraction of each corner (maximum RC at slow, minimum at
       fast), on the names of ``NAME.v``
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - Constraints of the functional and scan shift modes for the routed
       netlist, which stand alone (see Port budgets)
   * - ``pin_order.txt`` (top only)
     - The order of the top's pins on the south edge, west to east

The netlist and the extractions come from the sign-off run and not from the
flow, because the flow's netlist leaves out the antenna diodes through which
some extracted nets reach their loads.

``manifest.json`` lists every file with its SHA-256, the commit of the
checkout that collected it and whether that tree was clean, the variant folder
of the routed results, and the name and verdict of that level's sign-off run.
It also gives, for each level, clock and corner, the mean clock arrival at the
registers from sign-off's report.

The hand-off of signoff-build-5 is collected after both sign-off runs, and
its manifest had not been written when this document was brought up to date.
The mean clock arrivals below are therefore taken from the top's sign-off
report of signoff-build-5.

Outline, pins and layers
========================

The top's die is 3,619.20 x 2,661.12 um with a core of 3,578.88 x 2,615.76 um
(``hxe_top.lef`` and ``make check-floorplan-top`` of signoff-build-5). This
abstract is the same file as that of signoff-build-2. It obstructs every layer
from Metal1 to TopMetal2 over the die up to y = 2,639.07 um, and your routing
and grid must go around the block. Signals are routed on Metal1 to Metal5 at
both levels. The top carries power on TopMetal1 and TopMetal2, and the lane on
Metal5 and TopMetal1. Sign-off of signoff-build-5 found no net above Metal5.

All 222 signal pins are on the south edge, on Metal2, 0.20 um wide and 1.00 um
deep, at a pitch of 1.44 um (``hxe_top.lef`` of signoff-build-5). They follow
``flow/pin_order.txt`` from west to east, and both streams are in the pixel
receiver's order.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Group
     - Pins
     - x on the south edge (um)
   * - ``clk``, ``aclk``, ``rst_n``, ``aresetn``
     - 4
     - 1,650.14 to 1,654.66
   * - Fringe input
     - 51
     - 1,655.90 to 1,728.10
   * - Result stream
     - 35
     - 1,729.34 to 1,778.50
   * - AXI4-Lite write address, data and response
     - 59
     - 1,779.74 to 1,863.46
   * - AXI4-Lite read address and data
     - 53
     - 1,864.70 to 1,939.78
   * - Scan
     - 20
     - 1,941.02 to 1,968.58

Each lane has 211 signal pins on Metal3 on its own east edge (``hxe_lane.lef``
of signoff-build-5, the same layout as in signoff-build-2). The east column is
mirrored, so all four lanes face the spine. The lane pins are joined inside the
top and you do not connect them.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 9 13 9 24 15 15 15

   * - Clock
     - Functional
     - Shift
     - Source
     - Liberty insertion, slow (min, max)
     - Liberty insertion, fast (min, max)
     - Mean arrival at registers, slow and fast
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns
     - Your core clock
     - 0.992, 3.284 ns
     - 0.508, 1.511 ns
     - 3.300, 1.450 ns
   * - ``aclk``
     - 17.39 ns
     - 40 ns
     - ``clk`` divided by 2 outside the block, rising with every other rising
       edge of ``clk`` at the pins
     - 3.322, 3.397 ns
     - 1.436, 1.471 ns
     - 3.423, 1.474 ns

The insertion delays are the rising-edge ``min_clock_tree_path`` and
``max_clock_tree_path`` of the clock pins in ``hxe_top_slow.lib`` and
``hxe_top_fast.lib`` of signoff-build-5. The mean arrivals are the sign-off
figures of signoff-build-5, and every port budget counts from them.

The short ``min_clock_tree_path`` of ``clk`` ends at the lanes' clock pins,
which the top taps early to make up for the lanes' own trees.
``report_clock_latency`` in OpenSTA, on the slow netlist and extraction of
signoff-build-5, finds the earliest ``clk`` sink at ``u_lane0/clk``. Balance
the registers that talk to the block's ports against ``max_clock_tree_path`` or
the mean arrival. A tree builder that balances on the middle of the min and max
paths (2.138 ns at slow in signoff-build-5) would clock the block's registers
about 1.2 ns after yours. The top met the same effect with the lane views
(record Top clock trees, section Stock tree).

The functional constraints declare ``aclk`` at its pin as ``clk`` divided by 2.
Sign-off therefore timed every crossing with the rising edges of both clocks
together at the pins. The Liberty views carry no path between the clocks, and
a chip-level run on them cannot see a phase error. Make the rising edge of
``aclk`` reach its pin together with that of ``clk``. Any lag of ``aclk``
comes straight off the hold slack of the ``clk`` to ``aclk`` crossings. The
worst of them (``u_shadow/overrun_history[1]`` to
``u_regfile/overrun_sticky``) has +0.121 ns at the fast corner in the timing
table of the top's functional sign-off of signoff-build-5. The check of this
path on the hand-off netlist with OpenSTA was not repeated on signoff-build-5.

Port timing
===========

The budgets are the specification's. A budget is the time outside the block,
counted from the mean clock arrival at the block's registers for the port's
clock. If your registers are balanced to the block's, your launch register and
wires may take up to the budget before an input pin, and your wires and capture
register get the budget after an output pin. A minimum of 0 means that data
launched on the same edge meets hold.

.. list-table::
   :header-rows: 1
   :widths: 20 38 10 32

   * - Interface
     - Ports
     - Clock
     - Outside the block (max, min)
   * - Fringe input
     - ``pix_valid``, ``pix_frame_start``, ``pix_line_start``,
       ``pix_data[47:0]``
     - ``clk``
     - 3.5 ns, 0 ns
   * - Result stream
     - ``res_valid``, ``res_height[23:0]``, ``res_quality[7:0]``,
       ``res_last`` out, ``res_ready`` in
     - ``clk``
     - 3.5 ns, 0 ns both ways
   * - AXI4-Lite
     - ``s_axi_*``
     - ``aclk``
     - 8.7 ns, 0 ns both ways
   * - Scan data
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - Half the period (4.35 ns functional, 20 ns in shift), 0 ns
   * - Scan data
     - ``scan_in[8]``, ``scan_out[8]``
     - ``aclk``
     - Half the period (8.695 ns functional, 20 ns in shift), 0 ns
   * - Test mode
     - ``scan_en``, ``test_mode``
     - ``clk``
     - 0 ns, 0 ns
   * - Resets
     - ``rst_n``, ``aresetn``
     - none
     - Asynchronous, with at most 8.695 ns from the pin to the synchronizer

``scan_en`` and ``test_mode`` get the whole period inside because they change
only between shift and capture, with idle tester cycles around the change.

Every ``pix_*``, ``res_*`` and ``s_axi_*`` input goes through a buffer or a
delay cell into its first flip-flop, and every such output comes from a
flip-flop through a buffer. The exceptions are ``res_ready``, ``s_axi_bready``
and ``s_axi_rready``, which steer their output registers in the same cycle. The
fringe input has no ready and cannot be stalled. Sign-off assumed an
``sg13g2_buf_4`` driving each input and 10 fF on each output. The largest input
loads in ``hxe_top_slow.lib`` of signoff-build-5 are ``clk`` (204.4 fF) and
``scan_in[2]`` (175.6 fF). ``s_axi_awprot`` and ``s_axi_arprot`` are not
connected inside, and ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are tied to 0.

The Liberty views of signoff-build-5 give these arcs. They count from the clock
at the pin and include the insertion delay. Ranges cover every pin of the group
and both edges of the data. Clock-to-output is read from the delay tables at
10 fF, interpolated linearly between their 1.0 and 23.4 fF points.

.. list-table::
   :header-rows: 1
   :widths: 34 30 18 18

   * - Ports
     - Arc
     - Slow (ns)
     - Fast (ns)
   * - ``pix_*``
     - Setup to ``clk``
     - -1.860 to -1.581
     - -0.899 to -0.816
   * - ``pix_*``
     - Hold to ``clk``
     - 1.678 to 1.938
     - 0.846 to 0.931
   * - ``res_ready``
     - Setup to ``clk``
     - -0.394 to -0.314
     - -0.390 to -0.373
   * - ``res_ready``
     - Hold to ``clk``
     - 2.156 to 2.239
     - 1.063 to 1.089
   * - ``res_valid``, ``res_height``, ``res_quality``, ``res_last``
     - ``clk`` to output
     - 3.711 to 4.044
     - 1.635 to 1.749
   * - ``s_axi_*`` inputs
     - Setup to ``aclk``
     - -2.386 to -2.094
     - -1.046 to -0.948
   * - ``s_axi_*`` inputs
     - Hold to ``aclk``
     - 2.188 to 2.464
     - 0.982 to 1.078
   * - ``s_axi_*`` outputs
     - ``aclk`` to output
     - 3.964 to 4.097
     - 1.694 to 1.740

Port budgets
============

Every port budget counts from the block's mean clock arrival at its own
registers, not from the clock pin. The constraints in ``constraints/`` get that
arrival from the sign-off command's procedure ``at_mean_arrival``, which they
source from the sign-off installation, so they cannot be read without it.
``make handoff`` therefore writes the handed-off ``NAME_func.sdc`` and
``NAME_shift.sdc`` itself (``make handoff-sdc``, ``scripts/write_handoff_sdc``).
Each contains the same clocks, uncertainty, derates, case analysis, drivers,
loads, port groups, budgets and exceptions as the file it is written from, in
the same order and with the same comments. Two lines differ. The ``source``
line becomes ``set_propagated_clock [all_clocks]``, because the file is for
the routed netlist, and each call of ``at_mean_arrival`` becomes the register
clock pin that it returned::

   set outside [list -clock clk -reference_pin [get_pins {u_update/u_moment/m0_r5[2]$_DFF_P_/CLK}]]

Each port delay is then given with ``-reference_pin`` on that pin, and your
timer counts the delay from the propagated clock arrival at the pin. An input
delay of 3.5 ns means data at the pin 3.5 ns after the edge reaches the
reference register, which is about 3.29 + 3.5 ns after the edge at the
``clk`` pin of the top at slow. A pin is handed off, not a number, because its
arrival follows the clock tree in your own session, at your corners and with
your parasitics. The files source nothing and call only OpenSTA's own
commands.

The reference register is the one whose arrival lies nearest the clock's mean
at both slow and fast. ``scripts/write_handoff_sdc`` sources the constraints in
an OpenROAD session that holds the routed database as sign-off exported it,
with sign-off's slow extraction (maximum RC) and fast extraction (minimum RC)
loaded together, and takes the pin that ``at_mean_arrival`` picks there. The
first lines of each file name the script and make target, the commit, the
routed database and sign-off run, and for each clock the pin with the mean
arrival and the pin's own arrival at both corners.

``make handoff`` of ``61f8e9b`` on signoff-build-8 chose these pins, the same in both modes, on
the sign-off runs of the whole ``make signoff`` at ``2577d9e``.

.. list-table::
   :header-rows: 1
   :widths: 12 8 46 17 17

   * - Level
     - Clock
     - Reference pin
     - Mean arrival, slow / fast (ns)
     - At the pin, slow / fast (ns)
   * - ``hxe_top``
     - ``clk``
     - ``u_drain_gather/g_lane[0].g_slot[1].value[57]$_DFF_P_/CLK``
     - 3.3005 / 1.4501
     - 3.2929 / 1.4585
   * - ``hxe_top``
     - ``aclk``
     - ``u_regfile/edge_frames[1]$_DFF_PN0_/CLK``
     - 3.4232 / 1.4741
     - 3.4213 / 1.4740
   * - ``hxe_lane``
     - ``clk``
     - ``u_update/u_moment/m0_r5[2]$_DFF_P_/CLK``
     - 1.8876 / 0.8155
     - 1.8872 / 0.8156

No register of the top lies within 8 ps of the mean of ``clk`` at both
corners. Sign-off's sessions load one corner each, so they pick a register
nearest the mean at that corner alone, and a different one at slow and at
fast.

Resets
======

``rst_n`` resets the core (``clk``) domain and ``aresetn`` the AXI (``aclk``)
domain. Both are active low and asynchronous at the pin. Each passes through
its own two-flip-flop synchronizer on its own clock, and that clock must keep
running while the reset is asserted. The assertion and the release reach the
logic at the second edge of that clock after the pin changes, except that
the engine behind the AXI port takes the core reset two ``clk`` edges later,
so that the port has closed first. The lanes get this delayed core reset from
the top. The interface specification, section Resets, gives the edges. Either reset can be asserted alone, also
in mid-traffic. The top testbench covers both cases (``+test=core_reset`` and
``+test=axi_reset``, which pass in the sign-off of signoff-build-5).

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Port
     - ``rst_n`` low alone
     - ``aresetn`` low alone
   * - Fringe input
     - Beats are ignored and not counted.
     - Not affected
   * - Result stream
     - ``res_valid`` is low. Results inside the engine are lost.
     - Not affected
   * - AXI port
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low.
       Transfers already accepted complete, and their responses are held until
       taken.
     - Every ready and valid output is low, and transfers in progress are
       abandoned.
   * - Register file
     - Keeps its values
     - Returns to its reset values
   * - Engine
     - Returns to idle. The scan, the drain and a pending arm are cancelled
       and the counters are cleared. The sticky status bits are kept.
     - Keeps running on its shadow registers. ``CONTROL.continuous`` returns
       to 0, and the sticky status bits are cleared.

No port accepts a transfer while the logic behind it is in reset. After either
reset ends, an access that you present in the first cycle is accepted once the
ready outputs rise, and it completes normally. The Height extraction engine
interface, section Resets, gives the details, and the Height extraction engine
specification, section Resets, the reasons.

Power
=====

The supply pins of the abstract are TopMetal2 straps. They run horizontally
across the whole die, 6.0 um wide, with VSS and VDD alternating every 30 um.
The first VSS strap is centred at y = 52.68 um and the first VDD strap at 82.68
um, and each net repeats every 60 um, up to 2,602.68 um for VDD and 2,632.68 um
for VSS. That gives 43 VDD and 44 VSS straps (``hxe_top.lef`` of
signoff-build-5, ``flow/hxe_top/pdn.tcl``). Below them, TopMetal1 straps 4.0 um
wide at a 50 um pitch stand in the spine only. Over the lanes the TopMetal2
straps join the lanes' own TopMetal1 supply pins, which are also 4.0 um wide at
a 50 um pitch.

Feed both ends of every TopMetal2 strap, at the west and the east die edge.
Your grid cannot cross the block, because the abstract obstructs TopMetal2 over
the die. Sign-off's static IR analysis placed ideal supplies on every strap at
x = 3.0 um and x = 3,615.24 um (86 VDD and 88 VSS points). A strap fed at one
end only will drop more than the figures below, and the drop of your own grid
up to those points is not in them.

The 3% static drop of each rail is split into 1.5% for the top and 1.5% for
each lane, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - VDD
     - VSS
     - Run
   * - ``hxe_lane``, fed over its TopMetal1 pins
     - 0.043% (0.514 mV)
     - 0.555% (6.66 mV)
     - signoff-build-5 (same layout as signoff-build-2), sign-off ``ir``
   * - ``hxe_top``, lanes as blocks
     - 0.308% (3.69 mV)
     - 0.302% (3.62 mV)
     - signoff-build-5, sign-off ``ir``

``make check-ir-split`` of signoff-build-5 adds the worst drop of each level,
0.555% and 0.308%, to 0.863% against 3%.

The workload run draws 291.7 mW at the typical corner for the whole block,
lanes included (signoff-build-5, sign-off ``power``). One lane draws
59.33 mW in its own sign-off run of signoff-build-5 (``test=collisions``).
The worst segment carries 0.256 of its DCCURRENTDENSITY limit in the top
(Metal1), 0.077 on TopMetal1 and 0.060 on TopMetal2, and 0.306 in the lane
(Metal1), by ``make check-em`` on signoff-build-5.

Scan
====

Every flip-flop is a mux-D scan flip-flop. For shift, hold ``test_mode`` and
``scan_en`` at 1 and drive ``clk`` and ``aclk`` at 25 MHz (40 ns).
``test_mode`` forces every synchronized reset inactive and every clock gate
open. No chain mixes the two clocks, and no chain ends on a synchronizer's
first stage.

.. list-table::
   :header-rows: 1
   :widths: 24 10 46 20

   * - Ports
     - Clock
     - Content, from ``scan_in``
     - Flip-flops
   * - ``scan_in[0]`` to ``scan_out[0]``
     - ``clk``
     - Top segment, then ``u_lane0`` chain 0
     - 2,867
   * - ``scan_in[1]`` to ``scan_out[1]``
     - ``clk``
     - Top segment, then ``u_lane0`` chain 1
     - 2,867
   * - ``scan_in[2]`` to ``scan_out[2]``
     - ``clk``
     - Top segment, then ``u_lane1`` chain 0
     - 2,867
   * - ``scan_in[3]`` to ``scan_out[3]``
     - ``clk``
     - Top segment, then ``u_lane1`` chain 1
     - 2,868
   * - ``scan_in[4]`` to ``scan_out[4]``
     - ``clk``
     - Top segment, then ``u_lane2`` chain 0
     - 2,867
   * - ``scan_in[5]`` to ``scan_out[5]``
     - ``clk``
     - Top segment, then ``u_lane2`` chain 1
     - 2,867
   * - ``scan_in[6]`` to ``scan_out[6]``
     - ``clk``
     - Top segment, then ``u_lane3`` chain 0
     - 2,867
   * - ``scan_in[7]`` to ``scan_out[7]``
     - ``clk``
     - Top segment, then ``u_lane3`` chain 1
     - 2,868
   * - ``scan_in[8]`` to ``scan_out[8]``
     - ``aclk``
     - AXI slave and register file
     - 341

The lengths are those of ``make scan-shift-top`` in signoff-build-5, which
shifted every chain. Each lane chain holds 1,996 flip-flops
(``make scan-shift-lane``), which leaves 871 or 872 in a top segment. Sign-off
of signoff-build-5 met shift timing with 17.411 ns of setup slack at the slow
corner and 0.065 ns of hold at the fast one. The constraints time no capture
mode (``test_mode`` = 1 with ``scan_en`` = 0), and capture timing has not been
checked.

Antennas
========

Neither abstract carries antenna figures (no ``ANTENNAGATEAREA`` or
``ANTENNADIFFAREA``). Your router and antenna checker cannot see the gate
behind an input pin, and the wire that you bring to the pin counts against the
ratio of that gate. They also cannot credit the block's output drivers on an
output net. Put an ``sg13g2_antennanp`` beside each input pin outside the
block, or check the merged chip GDS with the kit's antenna deck, which sees the
gates and drivers.

Inside the block each connected input pin reaches a buffer or a delay cell. The
flow's antenna repair added diodes on four input nets (one each on
``res_ready``, ``scan_in[0]`` and ``scan_in[3]``, and four on ``scan_in[2]``),
and no other pin has one. Each output is driven by a buffer or a tie cell.
These facts come from an OpenROAD query that lists the cells on every port net
of the routed top database (``eco3``) of signoff-build-5.

The top meets the same gap at the lane edges. Before global routing
``flow/hxe_top/global_route.tcl`` places a diode beside each lane input and
beside each top gate that a lane output drives. signoff-build-5 holds 308 and
678 of them (same query). The database also holds 127 diodes from the flow's
antenna repair, 4 that the second closing round placed at gates that the
strict antenna deck reported on its input, and 2 that the third round placed
at the two delay cells on ``lane2_drain_data[109]`` that the deck reported on
the second round's layout. Sign-off's antenna check of signoff-build-5 found
no violation, but it could not judge the lanes' inputs. A stricter copy of the
kit's antenna deck (``make antenna-top``) reports no gate at all on the merged
GDS of signoff-build-5, which includes the lanes.

Reading the views back
======================

``make check-handoff`` reads ``build/handoff`` as you would, with the kit's
technology LEF, cell LEF and Liberty and nothing from the build. It fails
when the hand-off was collected from a tree with changes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Stage
     - What must hold
   * - manifest
     - Every view is present, listed and unchanged. Each Liberty is named for
       its level and corner and is characterized at that corner's voltage and
       temperature, and each extraction is of its own level.
   * - gds
     - The top's layout has the single top cell ``hxe_top`` with four
       ``hxe_lane`` instances, the lane holds four SRAM macros, and both have
       shapes. The withdrawn two-port macro is absent.
   * - netlists
     - The top's netlist links with the lane's Liberty and the kit, the lane's
       with the kit and the SRAM Liberty, with no cell left without a timing
       view. Every corner's extraction reads onto its netlist with every name
       found and no driver partly annotated.
   * - pins
     - Every entry of the pin order is a pin of the top's abstract, on Metal2
       at the south edge, in order at a pitch of 1.44 um, and the abstract has
       no other signal pin. ``VDD`` and ``VSS`` are TopMetal2 straps that run
       from the west to the east edge.
   * - timing
     - The top's Liberty, on a board, meets sign-off's port slacks within the
       tolerance below.
   * - sdc
     - Each level's constraints of both modes read alone in plain OpenSTA, and
       their setup and hold slack at slow and fast agree with that level's
       sign-off run within 0.3 ns.

The board (``scripts/handoff_board.v``) instantiates ``hxe_top`` and is timed
at slow and at fast in an OpenROAD session of its own for each corner. It
declares ``clk`` at 8.695 ns and ``aclk`` as ``clk`` divided by 2, with the
specification's uncertainty, the ``sg13g2_buf_4`` driver and the 10 fF load of
the constraints. Each port group gets its budget from the manifest's mean
arrival, taken 5% late for setup and 5% early for hold, as sign-off takes its
reference register. No derate is set, because the model's arcs already carry
it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Port group
     - Clock
     - Budget
   * - ``pix_*``
     - ``clk``
     - 3.5 ns input delay
   * - ``res_valid``, ``res_height``, ``res_quality``, ``res_last``
     - ``clk``
     - 3.5 ns output delay
   * - ``res_ready``
     - ``clk``
     - 3.5 ns input delay
   * - ``s_axi_*``
     - ``aclk``
     - 8.7 ns input and output delay
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``aclk`` for bit 8
     - half the clock's period

The resets, ``scan_en`` and ``test_mode`` are not compared. The resets are
asynchronous and bounded by a maximum delay, and the test ports are constants
in this mode.

Sign-off's figure for a group is the worst slack among the group's ports in
the timing table of its functional run (``timing/func/CORNER/sta.tsv``). The
table's worst output slack must equal the report's ``output_setup`` and
``output_hold`` items. A port must be timed on the board exactly where
sign-off times it.

The board's worst slack of each group must lie within 15% of the later clock's
mean arrival of sign-off's figure, which is 0.51 ns at slow and 0.22 ns at fast
for the mean arrivals of signoff-build-5. The model is written from the flow's
single extraction, while sign-off extracts each corner on its own, and the
difference falls mostly on the clock tree (3.3 ns at slow) and on the wires
between the pins and the pin registers. The figures of the latest read-back are
in ``runs/handoff.rst``.

The sdc stage starts a fresh OpenSTA session (``sta -no_init``) for each
level, mode and timed corner, eight in all. A session loads nothing but the
hand-off netlist of the level, its extraction of the corner (maximum RC at
slow, minimum at fast), the kit's cell Liberty of the corner, the lane's
hand-off Liberty for the top or the kit's SRAM Liberty for the lane, and the
constraints of the mode. The session fails when the constraints source or
load any file, call a command that OpenSTA does not have or define one, or
leave a port delay without a reference pin. It then times as sign-off does,
with on-chip variation and the recovery, removal and clock gating checks,
and the stage compares two figures of each mode, corner and side (setup,
hold) with the sign-off run of the same level:

- the worst slack of the setup or hold checks, against the item
  ``setup/MODE/CORNER`` or ``hold/MODE/CORNER`` of its ``report.json``
- the worst slack of the paths from or to each port, against the same
  figure from its timing table (``timing/MODE/CORNER/sta.tsv``), where a port
  must be timed in both or in neither

Each of them must agree within 0.3 ns. The difference comes almost entirely
from the cell Liberty. The kit in ``$PDK_ROOT`` holds revision 0.1.4 of the
cell library, while the flow and sign-off read revision 0.1.3 from the
OpenROAD flow's platform, and the newer views are slower on both levels'
longest register paths. When the stage is run with the cell views that
sign-off reads, every figure agrees within 0.008 ns, and that remainder is
the difference between the two reference pins above.

The read-back of the hand-off of ``61f8e9b`` (``make check-handoff`` on
signoff-build-8, whose sign-off runs are of ``2577d9e``) gave these setup and hold WNS, each against sign-off's
figure:

.. list-table::
   :header-rows: 1
   :widths: 12 9 9 35 35

   * - Level
     - Corner
     - Check
     - Functional, read-back / sign-off (ns)
     - Shift, read-back / sign-off (ns)
   * - ``hxe_top``
     - slow
     - setup
     - -0.148 / 0.104
     - 17.345 / 17.411
   * - ``hxe_top``
     - slow
     - hold
     - 0.131 / 0.175
     - 0.131 / 0.175
   * - ``hxe_top``
     - fast
     - setup
     - 3.138 / 3.190
     - 18.791 / 18.843
   * - ``hxe_top``
     - fast
     - hold
     - 0.018 / 0.065
     - 0.018 / 0.065
   * - ``hxe_lane``
     - slow
     - setup
     - 0.044 / 0.203
     - 0.267 / 0.315
   * - ``hxe_lane``
     - slow
     - hold
     - 0.137 / 0.184
     - 0.137 / 0.184
   * - ``hxe_lane``
     - fast
     - setup
     - 1.138 / 1.169
     - 1.138 / 1.169
   * - ``hxe_lane``
     - fast
     - hold
     - 0.011 / 0.040
     - 0.011 / 0.040

The largest difference is 0.252 ns (the top's functional setup at slow), and
no port's worst slack differs by more than 0.114 ns (``res_ready`` at slow).

Bad inputs
==========

``make test-handoff`` runs in seconds without a routed build and is part of
``make test-checks``. It writes small stand-ins with
``tests/cases/handoff/write_pins_lef.py`` and ``write_views.py`` and expects
the pin, manifest, layout and collection checks to fail on each fault.
``make test-handoff-views`` needs ``make handoff`` and the top's sign-off run.
It replaces one view of the real hand-off at a time (a Liberty set without the
fast corner, a fast Liberty with the slow corner's timing, two pins swapped,
the lane's extraction in place of the top's, and the lane's sign-off run) and
expects each to fail. It also writes four faulty functional constraint files
from the hand-off's with ``tests/cases/handoff/write_bad_sdc.py`` and expects
the sdc stage to fail on each of them.

On the hand-off of ``61f8e9b`` in signoff-build-8 every one of them failed.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - Fault
     - Level
     - Change
     - Outcome
   * - outside
     - ``hxe_top``
     - ``source /opt/signoff/sdc.tcl`` added ahead of the reference pins
     - Stopped at the ``source`` line at both corners
   * - procedure
     - ``hxe_lane``
     - The reference pin asked of ``at_mean_arrival`` again, without the file
       that defines it
     - Stopped at ``at_mean_arrival``, which OpenSTA does not have
   * - budget
     - ``hxe_top``
     - The fringe input given 5.0 ns outside instead of 3.5 ns
     - 51 fringe ports about 1.55 ns below sign-off at both corners, and the
       setup WNS at fast 0.555 ns below it
   * - inside
     - ``hxe_lane``
     - The registered ports given 0.5 ns inside instead of 2.0 ns
     - 202 ports about 1.55 ns below sign-off, and the setup WNS 1.436 ns
       below it at slow and 1.530 ns at fast

Limits
======

The block is signed off with revision 0.1.3 of the cell Liberty. If you time
release 1.0 or 1.1 with the kit's revision 0.1.4, the top's functional setup
WNS at slow is negative (-0.148 ns against sign-off's +0.104 ns in release
1.0), and the hold WNS at fast is 0.018 ns for the top and 0.011 ns for the
lane against sign-off's 0.065 and 0.040 ns (table in Reading the views
back). Time those releases with revision 0.1.3, as in the OpenROAD flow's
platform. The layout of signoff-build-13 meets setup with either revision
(+0.014 ns at the top and +0.044 ns in the lane with 0.1.4).

The top's Liberty reads better than sign-off at every port group compared, by
up to 0.28 ns at slow and 0.14 ns at fast (``make check-handoff`` in
signoff-build-5). Where your margin at the
top's pins is smaller than that, time the block flat from its netlist and
extractions instead. The lane's abstract and Liberty are checked for presence,
naming and linking only, not for their pins or boundary timing, and the typical
corner is not compared.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Item
     - Figure and cause
     - Run or source
   * - Top aspect
     - Core 3,578.88 x 2,615.76 um, 1.37 : 1 against the specification's
       about 1.3 : 1. The top's own cells (about 719,000 um\ :sup:`2` after
       synthesis) need a spine of 480 um instead of the planned 320 um.
     - signoff-build-5 and signoff-build-7, ``make check-floorplan-top``.
       Design review findings, row S8
   * - Aspect reading
     - The ratios are read as width to height for the top and height to
       width for the lane (1 : 1.2). Under one convention for both, one
       outline leaves about 40% more die area empty. This is an open question
       for the customer. An answer that changes the lane's outline changes
       the top's outline and pins too.
     - Height extraction engine specification, section Aspect ratio reading
   * - Crossing hold delay cells
     - 158 delay cells on ``aclk`` to ``clk`` paths and 1 on a ``clk`` to
       ``aclk`` path. The 5% derate on the clocks' unshared insertion adds
       about 0.15 ns to the skew that hold sees at fast; without its cell
       each path would keep -0.009 to +0.078 ns of hold slack.
     - signoff-build-7, ``make report-crossing-hold``. Height extraction
       engine specification, section Clock trees
   * - Cell Liberty revision
     - Sign-off and the flow read revision 0.1.3 of the cell Liberty, the
       kit holds 0.1.4. With 0.1.4 release 1.0's top has a functional setup
       of -0.148 ns at slow and hold at fast of +0.018 ns (top) and
       +0.011 ns (lane). signoff-build-13's top, repaired against both,
       has +0.014 ns of setup and +0.027 ns of hold at fast.
     - signoff-build-8 and signoff-build-13, ``make check-handoff``
       (section Limits)
