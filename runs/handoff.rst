Hand-off read-back of lane-eco-7 and top-eco-7
==============================================

``make handoff`` collected the views of lane-eco-7 and top-eco-7 and of their
whole sign-off runs at commit ``001a585`` from a clean tree, 23 files in all.
Every file that sign-off had judged (both GDS files and the lane's abstract
and Liberty, which the top's run read) had the checksum that the sign-off
report records. ``make check-handoff`` then read the hand-off back and passed
all five stages::

   hxe_top.gds: 3619.20 x 2661.12 um, 4 of hxe_lane, RM_IHPSG13_1P_512x64_c2_bm_bist merged
   ok   hxe_top linked: 49533 leaf instances, 4 of hxe_lane
   ok   hxe_lane linked: 32294 leaf instances, 4 of RM_IHPSG13_1P_512x64_c2_bm_bist
   ok   222 signal pins on Metal2 at the south edge in the pin order, 1.440 um apart, x 1650.240 to 1968.480 um
   ok   supply pin VDD: 43 straps on TopMetal2 from the west to the east edge
   ok   supply pin VSS: 44 straps on TopMetal2 from the west to the east edge
   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing

Boundary timing
---------------

The board's worst slack per port group, from the top's Liberty, is compared
with sign-off's figure for the same ports in the functional mode. The limit
is 0.514 ns at slow and 0.221 ns at fast (15% of the ``aclk`` mean arrival of
3.427 and 1.474 ns).

.. list-table::
   :header-rows: 1

   * - Group
     - Check
     - Slow, Liberty / sign-off (ns)
     - Difference
     - Fast, Liberty / sign-off (ns)
     - Difference
   * - ``pix_*``
     - setup
     - 3.267 / 3.076
     - +0.191
     - 4.317 / 4.179
     - +0.138
   * - ``pix_*``
     - hold
     - 0.954 / 0.723
     - +0.232
     - 0.296 / 0.267
     - +0.028
   * - ``res_ready``
     - setup
     - 2.010 / 1.620
     - +0.390
     - 3.803 / 3.676
     - +0.127
   * - ``res_ready``
     - hold
     - 0.713 / 0.545
     - +0.167
     - 0.179 / 0.145
     - +0.034
   * - result outputs
     - setup
     - 4.008 / 3.618
     - +0.390
     - 4.490 / 4.487
     - +0.004
   * - result outputs
     - hold
     - 0.855 / 0.773
     - +0.082
     - 0.397 / 0.235
     - +0.162
   * - AXI inputs
     - setup
     - 6.938 / 6.745
     - +0.193
     - 7.845 / 7.747
     - +0.099
   * - AXI inputs
     - hold
     - 0.742 / 0.498
     - +0.244
     - 0.251 / 0.171
     - +0.080
   * - AXI outputs
     - setup
     - 7.876 / 7.564
     - +0.312
     - 8.175 / 8.103
     - +0.072
   * - AXI outputs
     - hold
     - 0.691 / 0.568
     - +0.123
     - 0.289 / 0.191
     - +0.098
   * - ``scan_in``
     - setup
     - 1.433 / 1.029
     - +0.404
     - 3.006 / 2.942
     - +0.064
   * - ``scan_in``
     - hold
     - 0.632 / 0.439
     - +0.193
     - 0.137 / 0.106
     - +0.032
   * - ``scan_out``
     - setup
     - 2.497 / 2.031
     - +0.466
     - 3.199 / 3.197
     - +0.002
   * - ``scan_out``
     - hold
     - 0.934 / 0.821
     - +0.114
     - 0.505 / 0.361
     - +0.144

Every group passes, but the Liberty is better than sign-off in all 28
comparisons, and the largest difference (``scan_out`` setup at slow, 0.466 ns)
uses 91% of the limit. On ``res_height[9]`` at slow, a session on the routed
top with the flow's own extraction and the views' constraints put the output
at the pin 0.23 ns earlier than sign-off's path does, so about 0.23 ns of the
0.39 ns there comes from the extraction. The rest lies between the model and
the session that wrote it and was not traced. Writing the views from
sign-off's extraction of each corner would remove the first part, which
needs ``make top-handoff`` to run again and was not done.

Bad inputs
----------

``make test-handoff`` failed as expected on all 13 of its faults in about
4 seconds. ``make test-handoff-views`` failed as expected on all five of its
cases in about 40 seconds. The fast Liberty replaced by the slow one,
relabelled, missed the limit in 13 of 14 fast comparisons, by up to 2.49 ns.

Not checked
-----------

The lane's abstract and Liberty were checked for presence, naming and
linking only. The typical corner and the shift mode were not compared. The
hand-off constraints source the sign-off command's ``sdc.tcl``, which a reader
outside the project does not have. ``make test-checks`` as a whole was not run
with this change; its new part ``make test-handoff`` was.
