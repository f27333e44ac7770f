Runs
====

Each run below was made with the flow of the commit that added its record,
at 4 or 8 threads; a record says where a run restarted from an earlier
stage's database. Timing is at the slow corner (1.08 V, 125 C) with 0.26 ns
of setup uncertainty, 5% derates and placement parasitics, and clocks ideal
unless the stage says otherwise. Hold before the clock tree is shown for
information only, because the plan's early SRAM clock and hold repair come
with the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane-place-1
     - ``hxe_lane``
     - detailed placement
     - -2.23
     - -3,336
     - not read
     - not run
     - not run
     - not read
     - Lane placement
   * - lane-place-2
     - ``hxe_lane``
     - detailed placement, repair
     - +0.30
     - 0
     - -0.53 (134 SRAM data inputs)
     - 0 (scratch global route, 21% usage)
     - not run
     - 1,065,143 um2, 55% of the core
     - Lane placement
   * - lane-cts-1
     - ``hxe_lane``
     - global route, stopped in hold repair
     - +0.204
     - 0
     - -0.121 (bank 1 SRAM inputs, still repairing)
     - 0
     - not run
     - not read
     - Lane clock tree
   * - lane-cts-2
     - ``hxe_lane``
     - global route, stopped in hold repair
     - not read
     - not read
     - -0.388 (bank 1 SRAM inputs, before repair)
     - 0
     - not run
     - not read
     - Lane clock tree
   * - lane-cts-3
     - ``hxe_lane``
     - global route, repair
     - +0.151
     - 0
     - +0.091
     - 0
     - not run
     - 1,147,658 um2, 59% of the core
     - Lane clock tree
   * - lane-route-1
     - ``hxe_lane``
     - GDS, views, sign-off
     - +0.088
     - 0
     - -0.025 (five input port registers)
     - 0
     - 0 (router and sign-off DRC)
     - 1,147,940 um2, 59% of the core
     - Lane routing and sign-off
   * - lane-repair-1
     - ``hxe_lane``
     - routed repair round, not adopted
     - -0.33
     - -4.73
     - +0.06
     - 0
     - 0 router markers, 2 antenna nets
     - not read
     - Lane routing and sign-off
   * - top-floorplan-1
     - ``hxe_top``
     - floorplan and power grid
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - core 3,418.08 x 2,615.76 um
     - Top floorplan
   * - top-place-3
     - ``hxe_top``
     - detailed placement, repair, scan stitched through the lanes
     - +0.06 (lane views estimated)
     - 0
     - +0.22
     - 0 (scratch global route, 24.0% usage)
     - not run
     - 744,435 um2 of top cells, 60% of the 480 um spine; core 3,577.92 x 2,615.76 um
     - Top placement

The lane runs from lane-cts-1 on start from the placed database of
lane-place-2, at 4 to 8 threads, and give the flow's slack over the slow and
fast corners with propagated clocks.

``make ci-flow`` rebuilds lane-place-2 from a clean folder in about 9 minutes.
The picture of lane-place-2 is ``hxe_lane_placed.png`` (``make
picture-lane``).
