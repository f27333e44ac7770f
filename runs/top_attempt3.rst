Top at 1.33 : 1, attempt 3
==========================

The third release 1.1 attempt takes the result skid of attempt 2
(``runs/top_attempt2.rst``) with the refinement's reference adder cut to
14 bits, and judges it at placement, clock tree and global route on two
spines: 380 um (top-place-a3) and 379.68 um (top-place-a4), one site
narrower, which is the narrowest that the floorplan check passes. The lane
views are signoff-build-8's, and every run used 4 threads.

Change after attempt 2
----------------------

Attempt 2 read -3.18 ns at global route from ``u_refine/reference_q`` (on
``clk``) to ``u_refine/centroid_base`` (on the refinement's gated clock), a
26-gate ripple subtractor. Commit ``141962c`` registers the negated sum of
the lag and the phase reference once from the static settings. The frame
number has no bits below 12, so the low 12 bits of the centroid base are
those of the registered term and a 14-bit adder forms the rest. The sum is
the same. The locked bench (15 of 15), the back-pressure bench
(``make stall-bench``), coverage (98.4% of lines, 96.4% of branches) and
mutants (28 of 30, 16 of 20, the same six survivors) pass on it
(``signoff run signoff/hxe_top.toml --only
lock,design,bench,coverage,mutants``).

top-place-a3: 380 um spine
--------------------------

Settings as committed in ``dda4545`` (``TOP_LANE_SPINE`` 380,
``TOP_TIE_FANOUT`` 8, bands at 0.64, ``PLACE_DENSITY`` 0.72), with the
clock tree finish of ``e12acce``, which also took the tree builder's delay
buffers out ahead of the top's branches::

   Top core 3479.04 x 2615.76 um (1.33:1) from lanes of 1549.44 x 1296.54 um
   Ties: 610 cells added, 632 tie cells of at most 8 pins each
   Region spine_foot: 6868 instances, 171749 um2, x 1572.00 to 1947.36, y 22.68 to 740.88
   Region spine_queue: 794 instances, 20232 um2, x 1572.00 to 1947.36, y 740.88 to 827.82
   Region spine_middle: 23012 instances, 419264 um2, x 1572.00 to 1947.36, y 827.82 to 2574.18
   [INFO RSZ-0038] Inserted 2792 buffers in 444 nets.

Placement ended at +0.29 ns (the flow's detailed placement report) with
633,619 um\ :sup:`2` in 1,017,047 um\ :sup:`2` of rows (62.3%). The clock
tree finish took 45 delay buffers out in eight rounds, until the lanes'
boundary read -0.014 ns of hold on the way in and +0.002 ns on the way out
(from +0.188 and -0.218 ns). The repair after the tree ended at +0.122 ns
against its 0.4 ns margin and added 1,106 hold buffers, at 722,255
um\ :sup:`2` (71.0%).

Global routing converged with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          197639        109303           55.30%             0 /  0 /  0
   Metal3          277412         98324           35.44%             0 /  0 /  0
   Metal4          311317        100599           32.31%             0 /  0 /  0
   Metal5          340568          4169            1.22%             0 /  0 /  0

Its timing report reads -0.05 ns of setup (TNS -0.09 ns), from
``u_pixel_pins/beat_valid`` to ``u_frame_ctrl/overrun``, and -0.07 ns of
hold at fast on a scan input (``scan_in[4]``), which the second closing
round buffers. The centroid path of attempt 2 is gone from the report.

But the 380 um spine rounds to a core of 3,479.04 um, 1.33003 : 1, and
``make check-floorplan-top`` fails it against 1.33 : 1::

   FAIL core 3479.04 x 2615.76 um, width:height 1.33003 above 1.33 (planned about 1.3); die 3519.36 x 2661.12 um

top-place-a4: 379.68 um spine
-----------------------------

Commit ``8c29189`` narrows the spine by one site. The floorplan check
passes::

   ok   core 3478.56 x 2615.76 um, width:height 1.32985, at most 1.33 (planned about 1.3); die 3518.88 x 2661.12 um
   ok   die 3518.88 x 2661.12 um within the footprint of 3619.20 x 2661.12 um
   ok   spine 379.68 um between the pin edges (setting 379.68 um)
   ok   channel between u_lane0 and u_lane1 20.00 um, no cells (at most 40 um)

Placement ended at +0.18 ns with 633,705 um\ :sup:`2` in 1,015,792
um\ :sup:`2` of rows (62.4%). The tree builder left the lanes' boundary
further apart than on top-place-a3, +0.208 ns in and -0.589 ns out. Twelve
rounds of delay buffer removal brought them only to -0.168 and -0.198 ns,
because the branches ran out of delay buffers unevenly. The repair after
the tree then ended at -0.143 ns against its margin (0.27 ns worse than on
top-place-a3) and added 1,499 hold buffers. Commit ``4bc302f`` takes the
removal back, so the finish only adds stages, as in release 1.0.

The same placement with that finish (top-place-a4b) left the boundary at
+0.208 ns in and -0.589 ns out, as the tree builder made it. The repair
after the tree ended at +0.211 ns against its margin and added 1,461 hold
buffers, at 730,405 um\ :sup:`2` (71.9%). Global routing converged with no
overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          196911        109754           55.74%             0 /  0 /  0
   Metal3          277412        100369           36.18%             0 /  0 /  0
   Metal4          310949        104006           33.45%             0 /  0 /  0
   Metal5          340568          6479            1.90%             0 /  0 /  0

Its timing report reads -0.41 ns of setup (TNS -1.95 ns), from
``u_refine/period_q[15]`` (on ``clk``) to
``u_refine/u_order/partial_high[23]``, the order-by-period multiplier's
high partial product on the gated clock (69 gates). Release 1.0 read -0.11
ns at global route (signoff-build-8) and closed at +0.104 ns after its
closing rounds, which repair against sign-off's extraction.

The top's registers arrive over a wider range than in release 1.0 at the
fast corner (placement parasitics): ``u_spine1`` from 1.516 to 2.308 ns on
top-place-a4b, against 1.612 to 1.685 ns in signoff-build-8. The latest
leaf sits behind a buffer that the flow put on a long clock wire
(``wire2996``, 1.700 ns at its output, 2.307 ns at the leaf's). The
project sets no skew limit inside one clock. The crossing pairs between
``aclk`` and ``clk`` are balanced by the finish and trimmed by each closing
round, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-build-8)
     - top-place-a2
     - top-place-a3
     - top-place-a4b
   * - Spine (um), core aspect
     - 480, 1.37
     - 380, 1.33003
     - 380, 1.33003
     - 379.68, 1.32985
   * - Placed (um2), share of rows
     - 787,145, 61.6%
     - 632,667, 62.2%
     - 633,619, 62.3%
     - 633,705, 62.4%
   * - Setup at placement (ns)
     - not read
     - +0.017
     - +0.29
     - +0.18
   * - Lane boundary hold before repair, in / out (ns)
     - -0.005 / +0.081
     - +0.200 / -0.268
     - -0.014 / +0.002 (after removal)
     - +0.208 / -0.589
   * - Hold buffers after the tree
     - 1,093
     - 1,156
     - 1,106
     - 1,461
   * - After the clock tree (um2), share of rows
     - 895,062, 70.0%
     - 723,931, 71.2%
     - 722,255, 71.0%
     - 730,405, 71.9%
   * - Global route
     - no overflow, Metal2 53.50%
     - no overflow, Metal2 55.33%
     - no overflow, Metal2 55.30%
     - no overflow, Metal2 55.74%
   * - Setup WNS at global route (ns)
     - -0.11
     - -3.18
     - -0.05
     - -0.41

Setup at global route
---------------------

Three runs on the 379.68 um spine looked for the cause of top-place-a4b's
-0.41 ns, judged at global route with 4 threads:

* top-place-a5 maps the top's multipliers to Booth multipliers (Yosys
  ``booth`` in the synthesis hook, on all six of them). The area stayed
  within 800 um\ :sup:`2`, but global route read -0.35 ns (TNS -2.89 ns)
  from ``u_refine/distance[2]`` to ``u_refine/product_low[33]``.
* top-place-a6 turns on timing-driven global placement. Legalization then
  failed (``[ERROR DPL-0017] cannot place instance u_refine/_6408_``).
* top-place-a7 repairs timing at global route (``SKIP_INCREMENTAL_REPAIR``
  = 0) on top-place-a4b's tree. The repair resized 70 cells, added 12
  buffers and 115 hold buffers, and the incremental global route ended
  without overflow. Its timing report reads +0.30 ns of setup with no
  failing endpoint, and +0.09 ns on the worst hold path it lists.

Release 1.0 skipped that repair because its buffers landed over the
40-entry result queue and global routing overflowed there. The skid has
removed that crowding, so commit ``2f48d05`` repairs at global route
again. A detailed route and the closing rounds with it have not been run
yet.

Verdict
-------

The recovered netlist routes at 1.32985 : 1 with no overflow. signoff-build-9,
a ``make signoff`` of ``4bc302f``, built it to GDS (``runs/signoff_build_9.rst``).
Its closing rounds needed two corrections to their antenna diodes, and the
top's sign-off then failed only clock slew at 2 of 6,130 pins, with +0.059
ns of setup. The attempt is not closed: the long clock leaf, the setup
margin (repair at global route, top-place-a7) and a whole ``make signoff``
remain.
