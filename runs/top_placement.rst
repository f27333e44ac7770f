Top placement
=============

The top was placed with the lane views of lane-place-2 (abstract and timing
models from the placed lane), so every figure below that crosses a lane pin
is an estimate. Timing is read at the slow corner with the functional
constraints as signoff reads them (``scan_en`` and ``test_mode`` held by case
analysis), ideal clocks and placement parasitics. The flow's own report frees
the two test ports and is quoted separately where it differs. Every run used
``make place-top NUM_CORES=4``. top-place-2 and top-place-3 were rerun from
the first placement step that their change touched, on the synthesis and
floorplan of top-place-1.

Spine size
----------

The top netlist at ``REFINE_BITS`` = 14, with scan flip-flops and port
buffers, holds 37,948 instances and 718,664 um\ :sup:`2` of cells. A 320 um
spine holds about 837,000 um\ :sup:`2` of rows, which would be 86% full
before any repair buffer, so the placer could not have met the plan's
density. The spine
was widened to 480 um (``TOP_LANE_SPINE``). The core is now 3,577.92 x
2,615.76 um, 1.37 : 1, and the cells fill 60% of the spine's rows after
repair.

Placement guidance
------------------

``flow/hxe_top/regions.tcl`` finds the spine between the lanes' pin edges and
fences its logic by instance name into bands stacked from the pins upwards,
each sized from its cells' area at a density of 0.64:

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Instances
     - y (um)
   * - ``spine_foot``
     - pin registers, port buffers, AXI slave, resets, register file,
       shadows, frame control, phase generator, stream split, counters
     - 7,672
     - 22.68 to 597.24
   * - ``spine_queue``
     - result queue
     - 4,921
     - 597.24 to 982.80
   * - ``spine_middle``
     - ``u_spine1``, ``u_spine3``, drain gather, refinement
     - 25,298
     - 982.80 to 2,392.74

The middle band is as close to the channel between the south and north lanes
(y = 1,329) as the lower bands allow. Repair buffers and resized cells join
the nearest band before legalization, and the fences are released after
detailed placement so that the clock tree's buffers can be legalized.

Scan
----

The stitch after global placement gave eight ``clk`` chains of 829 or 830
top flip-flops, each continuing through one lane chain to its ``scan_out``,
and one ``aclk`` chain of 341 flip-flops on ``scan_in[8]``. A walk of the
placed database from each ``scan_in`` confirmed the order::

   chain 2: 829 top flops, then {u_lane1 chain 0}, last element u_lane1/scan_out[0], ends at scan_out[2]
   chain 8: 341 top flops, then {}, last element u_regfile/period[7]$_DFF_PN0_, ends at scan_out[8]

No top chain ends on a synchronizer stage. The stitch leaves behind the tie
cells that held the lanes' ``scan_in`` pins low, at the lanes' edges outside
every row. Detailed placement first stopped on them::

   [INFO DPL-0035]  u_lane3_17
   [ERROR DPL-0036] Detailed placement failed.

They drive nothing, so ``join_regions.tcl`` removes them before legalization
(8 cells).

top-place-1
-----------

Foot and middle bands only, repair_design alone after global placement
(3,353 buffers in 460 nets). Setup missed by 2.84 ns at 135 endpoints, all
inside the top::

   Startpoint: u_pixel_pins/beat_valid$_DFF_PN0_
   Endpoint: u_phase_gen/z[13]$_DFF_PN0_
     8    0.07    0.42    0.57    9.33 ^ u_phase_gen/fanout6098/X (sg13g2_buf_1)
     ...
                                 -2.84   slack (VIOLATED)

The path runs through about 30 gates of the frame control, mapped for
area, and then through a chain of five ``sg13g2_buf_1`` fanout buffers that
repair_design built on the phase generator's load enable (1.6 ns). In a
scratch session, repair_timing on this placement reached +0.01 ns with 14
buffers and 12 resized cells, so the miss came from the missing setup repair,
not from the RTL or the wire. ``repair_place.tcl`` now runs that repair after repair_design.

top-place-2
-----------

With the setup repair, 16 endpoints still missed by up to 0.05 ns, all from
the refinement's result register into the result queue's slots, which were
spread over the foot band with 1,709 um of wire on the worst path. The queue
now has its own band between the foot and the middle band.

top-place-3
-----------

Global placement first stopped on the new band::

   [INFO GPL-0017] Fixed instances area:        70260.826 um^2
   [ERROR GPL-0301] Utilization 103.134 % exceeds 100%.

The placer counts the two channel blockages as fixed area in every region,
though they cover no row, because the row cut already removed the channels'
rows. The regions script now removes those blockages first. The run then met
setup at placement::

   Startpoint: u_refine/height_base_high[0]$_DFF_P_
   Endpoint: u_result_queue/g_slot[17].value[5]$_DFF_P_
                                  0.06   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
     - top-place-3
   * - Setup WNS (ns)
     - -2.84
     - -0.05
     - +0.06
   * - Setup TNS (ns)
     - -183.26
     - -0.60
     - 0
   * - Violating endpoints
     - 135
     - 16
     - 0
   * - Flow report WNS, test ports free (ns)
     - -3.37
     - -0.12
     - -0.15
   * - Hold WNS, slow, ideal clocks (ns)
     - +0.22
     - +0.22
     - +0.22
   * - Worst path into a lane (ns)
     - +1.14
     - not read
     - +1.90
   * - Worst path out of a lane (ns)
     - +2.80
     - not read
     - +3.25
   * - Global route overflow
     - 0 (24.2%)
     - 0 (24.2%)
     - 0 (24.0%, Metal2 48.6%)
   * - Endpoints over 1,500 um
     - 974
     - 868
     - 706

In top-place-3 every failing and near-critical path is inside the top. The
worst paths into the lanes are the synchronized reset (``u_core_reset`` to
``u_lane0/rst_n``, +1.90 ns) and out of the lanes the status pulses into the
counters (+3.25 ns). The flow's own report misses by 0.15 ns only on
``u_lane1/scan_en``, where the lane's view asks for 6.94 ns of setup. That
port is held by case analysis in both signoff modes and runs at 40 ns in
shift. The scratch global route needed four extra iterations and ended with
no overflow. Detailed placement moved no cell by more than 41 um.

The last row counts endpoints whose worst path adds up to more than 1,500 um
from each driver to its load, which includes the detours of fanout trees.
They group as follows in top-place-3:

.. list-table::
   :header-rows: 1

   * - From, to
     - Endpoints
     - Longest (um)
     - Least slack (ns)
   * - refinement result to result queue slots
     - 550
     - 1,973
     - 0.06
   * - ``u_spine1`` status pulses to the three status counters
     - 96
     - 1,824
     - 0.26
   * - shadow registers to the refinement
     - 31
     - 1,931
     - 0.29
   * - synchronized reset to north lanes, spine stages, gather
     - 16
     - 1,994
     - 2.26
   * - stream split and shadows to ``u_spine3``
     - 13
     - 1,868
     - 5.88

Early signoff on this database (``signoff run signoff/hxe_top.toml --early
build/flow/results/ihp-sg13g2/hxe_top/base/3_place.odb -j 4 --out
build/signoff/top_early_place``) gave SIGNOFF PARTIAL: lock, exceptions,
constrained and sdc passed, placement is not applicable on this kit, and it
notes that ``rst_n`` and ``aresetn`` are timed by their set_max_delay alone.

What is still open
------------------

* The spine is 480 um, not the 320 um of the specification's floorplan, and
  the top is 1.37 : 1 against about 1.3 : 1. The specification's table of the
  top outline and its estimate of 15,000 top cells at 25 um\ :sup:`2` need
  updating from this run.
* The plan's limit of about 1,500 um of wire in one cycle is not met on the
  paths in the last table. The refinement result fans out to every queue slot
  in one cycle; a write register at the queue's input would keep the fanout
  inside the queue band. The status pulses from ``u_spine1`` cross the spine
  to the counters in one cycle, and a second register at the foot would
  split that path. Both are RTL changes and have not been made.
* Placement with the routed lane's views, the clock trees, hold repair and
  timing with extracted parasitics have not been run. Shift-mode timing was
  not read.
