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
   * - lane-route-2
     - ``hxe_lane``
     - GDS, views, sign-off
     - -0.650 (sign-off); +0.03 (flow)
     - -1.47 (sign-off)
     - -0.046 fast (sign-off, 34 input-port registers)
     - 0
     - 0 (sign-off DRC, no marker in the deck's reports)
     - 573,358 um2 of cells, 60.3% with the SRAMs
     - Lane routing and sign-off
   * - lane-eco-1
     - ``hxe_lane``
     - closing round, GDS, sign-off
     - -0.105 (sign-off)
     - -0.11 (sign-off)
     - +0.037 fast (sign-off)
     - 0
     - 0 (sign-off DRC)
     - 574,831 um2 of cells, 60.3% with the SRAMs
     - Lane routing and sign-off
   * - lane-eco-2
     - ``hxe_lane``
     - closing round, GDS, views, sign-off
     - +0.031 (sign-off)
     - 0
     - +0.038 fast (sign-off)
     - 0
     - 0 (sign-off DRC), LVS clean
     - 575,000 um2 of cells, 60.4% with the SRAMs
     - Lane routing and sign-off
   * - lane-route-3
     - ``hxe_lane``
     - rebuilt from a clean folder to GDS; same timing as lane-route-2
     - -0.65 (closing round, before its edits)
     - -1.47
     - -0.07 fast
     - 0
     - 0 router violations
     - not read
     - Lane routing and sign-off
   * - lane-eco-3
     - ``hxe_lane``
     - first closing round of lane-route-3
     - +0.05 (round's own figures)
     - 0
     - +0.04
     - 0
     - 0 router violations, 0 antenna nets
     - not read
     - Lane routing and sign-off
   * - lane-eco-4
     - ``hxe_lane``
     - second closing round, GDS, views, whole sign-off (SIGNOFF PASS)
     - +0.027 (sign-off)
     - 0
     - +0.039 fast (sign-off)
     - 0
     - 0 (sign-off DRC), LVS clean
     - 575,005 um2 of cells
     - Lane routing and sign-off
   * - lane-route-4
     - ``hxe_lane``
     - rebuilt from a clean folder on the frozen RTL to GDS
     - -0.08 (flow, routed); -0.76 (closing round, before its edits)
     - -0.08 (flow)
     - not read
     - 0
     - 0 router violations, 0 antenna nets
     - not read
     - Lane routing and sign-off
   * - lane-eco-5
     - ``hxe_lane``
     - first closing round of lane-route-4, 395 nets routed again
     - +0.08 (round's own figures); -0.195 (sign-off parasitics)
     - not read
     - +0.04
     - 0
     - 0 router violations, 0 antenna nets
     - not read
     - Lane routing and sign-off
   * - lane-eco-6
     - ``hxe_lane``
     - second closing round, GDS, views, sign-off stopped before DRC;
       not adopted
     - -0.263 (sign-off, 1 endpoint)
     - -0.263
     - not read
     - 0
     - 0 router violations, LVS clean
     - not read
     - Lane routing and sign-off
   * - lane-eco-7
     - ``hxe_lane``
     - second closing round again with the wire estimate scaled by 1.4,
       GDS, views, whole sign-off (SIGNOFF PASS)
     - +0.202 (sign-off)
     - 0
     - +0.040 fast (sign-off)
     - 0
     - 0 (sign-off DRC), LVS clean
     - 579,991 um2 of cells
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
   * - top-place-4
     - ``hxe_top``
     - detailed placement, repair (RTL ``f0f2903``, lane views of
       lane-eco-2)
     - +0.17 (ideal clocks)
     - 0
     - +0.22
     - not run
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-route-1
     - ``hxe_top``
     - clock tree, repair, global route; stopped in the incremental route
       after repair
     - +0.023 (flow, global route, after repair)
     - not read
     - +0.100 (flow)
     - 0, then overflow over the result queue after repair
     - not run
     - not read
     - Top clock trees, Top routing and sign-off trials
   * - top-route-2
     - ``hxe_top``
     - clock tree, repair; global route stopped
     - +0.503 (flow, after the tree)
     - 0
     - +0.150 (flow)
     - 1,515 at 0.4 on Metal2, 555 at 0.25
     - not run
     - not read
     - Top clock trees, Top routing and sign-off trials
   * - top-route-3
     - ``hxe_top``
     - detailed routing; stopped in the antenna round
     - -0.772 (flow, global route, no repair)
     - -30.9
     - -0.010 (flow)
     - 0
     - 0 router violations before the antenna round; sign-off not run
     - 876,720 um2 of top cells, 66% of the spine's rows; die 3,618.24 x
       2,661.12 um
     - Top routing and sign-off trials
   * - top-route-4
     - ``hxe_top``
     - clock tree, repair; global route stopped (RTL ``f0f2903``)
     - +0.348 (flow, after the tree, 0.4 ns margin)
     - 0
     - +0.100 (flow)
     - 13,337 after 5 extra iterations, rising
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-place-5
     - ``hxe_top``
     - detailed placement, repair (RTL ``811c401``, binary read pointer)
     - +0.094 (ideal clocks)
     - 0
     - +0.22
     - not run
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-route-5
     - ``hxe_top``
     - clock tree, global and detailed routing, fill, GDS (RTL ``811c401``);
       four closing-round tries, none routed
     - -3.191 (sign-off, maximum RC)
     - -170.1
     - +0.016 fast (sign-off)
     - 0 (5% kept on Metal4)
     - 0 router violations; DRC and LVS clean; 124 antenna nets
     - 878,532 um2 of top cells; die 3,618.24 x 2,661.12 um
     - Top routing and sign-off trials
   * - top-place-6
     - ``hxe_top``
     - detailed placement, repair (RTL ``0b36ff0`` with the last frame index registered only)
     - +0.147 (ideal clocks)
     - 0
     - not read
     - not run
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-place-7
     - ``hxe_top``
     - detailed placement, repair (RTL ``0b36ff0``, shift result queue)
     - +0.187 (ideal clocks)
     - 0
     - not read
     - not run
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-place-8
     - ``hxe_top``
     - detailed placement, repair (RTL ``2787a00``)
     - +0.242 (ideal clocks)
     - 0
     - not read
     - not run
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-place-9
     - ``hxe_top``
     - detailed placement, repair (RTL ``cd8e4bd``)
     - +0.110 (ideal clocks)
     - 0
     - not read
     - not run
     - not run
     - not read
     - Top routing and sign-off trials
   * - top-route-6
     - ``hxe_top``
     - clock tree, global and detailed routing of top-place-9; lost with
       its machine during the antenna repair
     - not read
     - not read
     - not read
     - 0 (5% kept on Metal4)
     - 0 router violations
     - not read
     - Top routing and sign-off trials
   * - top-route-7
     - ``hxe_top``
     - rebuilt from a clean folder to GDS (top-place-10, +0.079 ns with
       ideal clocks); whole sign-off of the routed database
     - -0.249 (sign-off)
     - -1.683
     - -0.024 fast (sign-off)
     - 0 (5% kept on Metal4)
     - 0 router violations, DRC and LVS clean, 1 antenna net
     - 886,720 um2 of top cells
     - Top routing and sign-off trials
   * - top-eco-1
     - ``hxe_top``
     - first closing round, incremental legalization, 136 nets routed again
     - -0.089 (sign-off)
     - -0.233
     - met (sign-off)
     - not run
     - 0 router violations, 0 antenna nets
     - not read
     - Top routing and sign-off trials
   * - top-eco-2
     - ``hxe_top``
     - second closing round with scan port buffers, 117 nets routed again
     - -0.054 (sign-off)
     - -0.054
     - met (sign-off)
     - not run
     - 0 antenna nets, LVS clean, DRC not read
     - not read
     - Top routing and sign-off trials
   * - top-eco-3
     - ``hxe_top``
     - second closing round of top-route-7 run again with estimated new
       nets and resizer port buffers, 139 nets routed again
     - -0.013 (sign-off)
     - -0.013
     - +0.046 fast (sign-off)
     - not run
     - 0 router violations, 0 antenna nets
     - not read
     - Top rebuild with word-mapped register arrays
   * - top-route-8
     - ``hxe_top``
     - rebuilt from synthesis with word-mapped register arrays, to GDS
       (top-place-11, +0.26 ns with ideal clocks); the machine was
       replaced during its second closing round
     - -0.27 (global route); +0.19 (flow, routed)
     - -0.70 (global route)
     - not read
     - 0
     - 0 router violations, 0 antenna nets
     - 8,933,102 um2 with the lanes, 95% of the core
     - Top rebuild with word-mapped register arrays
   * - top-eco-4
     - ``hxe_top``
     - first closing round of top-route-8, 26 nets routed again
     - +0.09 (round's own figures)
     - 0
     - +0.05
     - not run
     - 0 router violations, 0 antenna nets
     - not read
     - Top rebuild with word-mapped register arrays
   * - top-route-9
     - ``hxe_top``
     - rebuilt from a clean folder on the frozen RTL and the views of
       lane-eco-7, to GDS (top-place-12, +0.38 ns with ideal clocks)
     - -0.18 (global route); +0.07 (flow, routed)
     - -0.83 (global route)
     - not read
     - 0
     - 0 router violations, 0 antenna nets
     - 8,933,318 um2 with the lanes, 95% of the core
     - Top rebuild with word-mapped register arrays
   * - top-eco-6
     - ``hxe_top``
     - first closing round of top-route-9, 63 nets routed again
     - +0.15 (round's own figures); -0.33 (sign-off parasitics)
     - not read
     - +0.05
     - not run
     - 0 router violations, 0 antenna nets
     - not read
     - Top rebuild with word-mapped register arrays
   * - top-eco-7
     - ``hxe_top``
     - second closing round with 13 scan port buffers, GDS, views, whole
       sign-off (SIGNOFF PASS)
     - +0.101 (sign-off)
     - 0
     - +0.054 fast (sign-off)
     - not run
     - 0 (sign-off DRC), LVS clean
     - 898,460 um2 of top cells
     - Top rebuild with word-mapped register arrays
   * - top-route-10
     - ``hxe_top``
     - crossing group tree, ``aclk`` chain of 25 stages, global and
       detailed route (build lost)
     - -0.18 (global route)
     - -0.75
     - not read
     - 0
     - 0 antenna nets, router violations not read
     - not read
     - Whole sign-off build, signoff-build-1
   * - top-eco-8
     - ``hxe_top``
     - first round, stopped in pass 2 (signal 11 in buffer removal)
     - -0.489 (``test_mode`` to lane resets, untimed in every mode)
     - not read
     - not read
     - not run
     - not run
     - not read
     - Whole sign-off build, signoff-build-1
   * - top-eco-9
     - ``hxe_top``
     - first round with clock trim, pass 1 (machine replaced in pass 2)
     - -0.034 (own extraction, functional)
     - not read
     - +0.058 (own extraction)
     - not run
     - not run
     - not read
     - Whole sign-off build, signoff-build-1
   * - signoff-build-1
     - both
     - ``make signoff`` from a clean clone of ``e1013be``, stopped in the
       lane's second round (DRT-1010)
     - +0.145 lane round 1 (own extraction, functional)
     - 0
     - +0.046 lane round 1 (own extraction)
     - not run
     - not run
     - not read
     - Whole sign-off build, signoff-build-1
   * - signoff-build-2
     - both
     - ``make signoff`` from a clean clone of ``e2b561a``: both levels to
       GDS, all project checks pass; sign-off failed on the bench's
       ``scan_out`` reset check and passes at ``db27e5e`` on the same
       databases
     - lane +0.203, top +0.149 (sign-off)
     - 0
     - lane +0.040, top +0.048 (sign-off, fast)
     - 0
     - 0
     - lane 579,998 um2, top 902,018 um2 of cells
     - Whole sign-off builds, signoff-build-2 and signoff-build-3
   * - signoff-build-3
     - both
     - ``make signoff`` at ``14bd53a`` in signoff-build-2's folder: lane
       reused, top rebuilt and different from the clock tree on; both
       sign-off runs pass, ``check-handoff`` fails on a tree modified by
       ``--record``
     - lane +0.203, top +0.105 (sign-off)
     - 0
     - lane +0.040, top +0.037 (sign-off, fast)
     - 0
     - 0
     - top 901,887 um2 of cells
     - Whole sign-off builds, signoff-build-2 and signoff-build-3
   * - signoff-build-4
     - both
     - ``make signoff`` from a clean clone of ``20e5c8c`` into an empty
       folder: 23 of 24 steps pass, both sign-off runs pass, the strict
       antenna deck finds two top gates at 261 and 226; lane equal to
       signoff-build-2, top equal to signoff-build-3 through its first round
     - lane +0.203, top +0.104 (sign-off)
     - 0
     - lane +0.040, top +0.065 (sign-off, fast)
     - 0
     - 0
     - top 902,241 um2 of cells
     - Whole sign-off builds, signoff-build-4 and signoff-build-5
   * - signoff-build-5
     - both
     - ``make signoff`` at ``6f95cfa`` in signoff-build-4's folder: lane and
       top up to the second round reused, third round at the top; 23 of 24
       steps pass, the top's sign-off fails having started before the
       lane's had ended, and passes when run again on the same databases
     - lane +0.203, top +0.104 (sign-off)
     - 0
     - lane +0.040, top +0.065 (sign-off, fast)
     - 0
     - 0
     - top 902,252 um2 of cells
     - Whole sign-off builds, signoff-build-4 and signoff-build-5
   * - signoff-build-6
     - both
     - ``make signoff`` from a clean clone of ``c92d809`` into an empty
       folder: lane equal to signoff-build-5 and its sign-off passes; top
       equal through routing, then no make rule for the second round's
       database, so the rounds and the 9 steps after them fail
     - lane +0.203 (sign-off); top not reached
     - 0
     - lane +0.040 (sign-off, fast)
     - 0
     - 0
     - not read
     - Whole sign-off builds, signoff-build-6 and signoff-build-7
   * - signoff-build-7
     - both
     - ``make signoff`` from a clean clone of ``304064f`` into an empty
       folder: all 24 steps pass, SIGNOFF PASS at both levels; every
       database equal to signoff-build-5's
     - lane +0.203, top +0.104 (sign-off)
     - 0
     - lane +0.040, top +0.065 (sign-off, fast)
     - 0
     - 0
     - top 902,252 um2 of cells
     - Whole sign-off builds, signoff-build-6 and signoff-build-7
   * - top-audit-1
     - ``hxe_top``
     - synthesized netlist and placed database of ``2577d9e`` counted by
       module instance (no flow run)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 638,240 um2 synthesized, 787,145 um2 placed and repaired
     - Top area audit
   * - signoff-build-8
     - both
     - ``make signoff`` of ``2577d9e`` from an empty folder, 24 of 24 steps
     - lane +0.203, top +0.104
     - 0
     - lane +0.040, top +0.065 (fast)
     - 0
     - 0
     - databases equal to signoff-build-7's
     - signoff-build-8 and the release 1.0.1 hand-off
   * - top-place-a1a
     - ``hxe_top``
     - clock tree, legalization failed (380 um spine, bands at 0.78)
     - +0.041 (placement)
     - 0
     - not read
     - 0 on the placed database
     - not run
     - 787,043 um2 placed, 77.4% of the rows
     - Top at 1.33 : 1, floorplan alone
   * - top-place-a1b
     - ``hxe_top``
     - global route, stopped without convergence (380 um spine, shared
       tie cells, bands at 0.70, 0.76 and 0.76)
     - +0.619 (placement)
     - 0
     - not read
     - 10,502 to 16,991 routing cells
     - not run
     - 748,605 um2 placed, 853,372 um2 after the clock tree
     - Top at 1.33 : 1, floorplan alone
   * - top-place-a2
     - ``hxe_top``
     - global route, no overflow (380 um spine, result skid of ``ae9b8a5``,
       shared tie cells, bands at 0.64)
     - -3.18 (global route)
     - -18.48
     - not read
     - 0, Metal2 at 55.33%
     - not run
     - 632,667 um2 placed, 723,931 um2 after the clock tree
     - Top at 1.33 : 1, with the result skid
   * - top-audit-2
     - ``hxe_top``
     - synthesized netlist of the result skid counted by module instance
       (no flow run after synthesis)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 539,757 um2 synthesized
     - Result skid
   * - top-place-a3
     - ``hxe_top``
     - global route, no overflow (380 um spine, reference adder of
       ``141962c``, delay buffers taken out ahead of the top's branches)
     - -0.05 (global route)
     - -0.09
     - -0.07 (scan input, fast)
     - 0, Metal2 at 55.30%
     - not run
     - 633,619 um2 placed, 722,255 um2 after the clock tree
     - Top at 1.33 : 1, attempt 3
   * - top-place-a4
     - ``hxe_top``
     - clock tree (379.68 um spine, delay buffers taken out)
     - +0.18 (placement)
     - 0
     - not read
     - not run
     - not run
     - 633,705 um2 placed, 727,992 um2 after the clock tree
     - Top at 1.33 : 1, attempt 3
   * - top-place-a4b
     - ``hxe_top``
     - global route, no overflow (top-place-a4's placement, release 1.0's
       clock tree finish)
     - -0.41 (global route)
     - -1.95
     - not read
     - 0, Metal2 at 55.74%
     - not run
     - 730,405 um2 after the clock tree
     - Top at 1.33 : 1, attempt 3
   * - signoff-build-9
     - both
     - ``make signoff`` of ``4bc302f``; top's closing rounds run again at
       ``477f1bd`` and ``4c606c3``; top sign-off fails clock slew
     - +0.059 (sign-off)
     - 0
     - +0.064 (sign-off, fast)
     - 0
     - 0
     - 739,212 um2 of top cells
     - signoff-build-9: the top at 1.32985 : 1
   * - top-place-a5
     - ``hxe_top``
     - global route, no overflow (Booth multipliers)
     - -0.35 (global route)
     - -2.89
     - not read
     - 0
     - not run
     - not read
     - Top at 1.33 : 1, attempt 3
   * - top-place-a6
     - ``hxe_top``
     - detailed placement failed (timing-driven global placement,
       DPL-0017)
     - not reached
     - not reached
     - not read
     - not run
     - not run
     - not read
     - Top at 1.33 : 1, attempt 3
   * - top-place-a7
     - ``hxe_top``
     - global route with repair, no overflow (top-place-a4b's tree)
     - +0.30 (global route)
     - 0
     - +0.09 (worst listed path)
     - 0
     - not run
     - not read
     - Top at 1.33 : 1, attempt 3
   * - top-cts-b1
     - ``hxe_top``
     - clock tree of ``87375f3`` (clock wires cut at 400 um) on
       signoff-build-9's placement
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - Release 1.1 top: clock slew, lane pin diodes and setup
   * - top-grt-b1
     - ``hxe_top``
     - global route with repair on top-cts-b1, no overflow
     - +0.28 (global route)
     - 0
     - 0 violations
     - 0
     - not run
     - not read
     - Release 1.1 top: clock slew, lane pin diodes and setup
   * - signoff-build-11
     - ``hxe_top``
     - GDS after the third closing round, SIGNOFF PASS, all 24 steps
     - +0.1035 (sign-off)
     - 0
     - +0.063 (fast, sign-off)
     - 0
     - 0
     - 735,993 um\ :sup:`2` of cells
     - signoff-build-11: release 1.1 signed off, every step passing
   * - signoff-build-12, round 2
     - ``hxe_top``
     - second closing round, extracted, before the third round's change
     - -0.685 (round's extraction)
     - -6.81
     - +0.065 (fast, round's extraction)
     - 0
     - not run
     - not read
     - signoff-build-12: the top laid out again for the core reset behind the AXI port
   * - signoff-build-12
     - ``hxe_top``
     - GDS after the third closing round, SIGNOFF PASS, 23 of 24 steps (``check-handoff`` failed)
     - +0.147 (sign-off)
     - 0
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 733,818 um\ :sup:`2` of cells
     - signoff-build-12: the top laid out again for the core reset behind the AXI port
   * - signoff-build-12, round 4
     - ``hxe_top``
     - GDS after the fourth closing round on signoff-build-12's third, SIGNOFF PASS, HANDOFF CHECK PASS
     - +0.233 (sign-off); +0.014 with the kit's cell Liberty
     - 0
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 734,010 um\ :sup:`2` of cells
     - signoff-build-13: the top closed against the kit's cell Liberty
   * - signoff-build-13
     - ``hxe_top``
     - GDS after the fourth closing round, SIGNOFF PASS, all 24 steps from an empty folder
     - +0.233 (sign-off); +0.014 with the kit's cell Liberty
     - 0
     - +0.065 (fast, sign-off)
     - 0
     - 0
     - 734,010 um\ :sup:`2` of cells
     - signoff-build-13: the top closed against the kit's cell Liberty

The lane runs from lane-cts-1 on start from the placed database of
lane-place-2, at 4 to 8 threads, and give the flow's slack over the slow and
fast corners with propagated clocks.

``make ci-flow`` rebuilds lane-place-2 from a clean folder in about 9 minutes.
The picture of lane-place-2 is ``hxe_lane_placed.png`` (``make
picture-lane``), that of the routed lane of signoff-build-2, the same layout as in
signoff-build-5, is ``hxe_lane_routed.png`` (``make picture-lane-routed``),
and that of the routed top of signoff-build-13 is ``hxe_top_routed.png``
(``make picture-top`` on the trial's fourth-round database, which equals
signoff-build-13's byte for byte). The top's layout and timing figures in
``signoff.csv`` come from ``signoff run --only
size,parasitics,placement,routing,power,slack --record`` on
signoff-build-13, and the lane's from the same command on signoff-build-7,
whose lane is the same layout.
The earlier top runs used the lane views and thread counts that their
records name. top-route-9 and its rounds ran at 11 threads on the views of
lane-eco-7. The hand-off collected from lane-eco-7 and top-eco-7 and its
read-back are recorded in ``handoff.rst``; that of signoff-build-2 in
``signoff_build_2.rst``.
