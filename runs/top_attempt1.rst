Top at 1.33 : 1, floorplan alone
================================

The first release 1.1 attempt narrows the top's spine from 480 um to 380 um
(``TOP_LANE_SPINE=380``) on the netlist of release 1.0 (commit ``2577d9e``)
and re-sizes the placement bands for the density that this needs. The
outline is 3,519.36 x 2,661.12 um of die and 3,479.04 x 2,615.76 um of
core (1.33 : 1), within release 1.0's footprint. Both runs used the lane
views of signoff-build-8, 4 threads, and were judged at placement, clock
tree and global route. Neither routes, so the attempt fails.

.. image:: hxe_top_attempt1_congestion.png
   :alt: top-place-a1b after the clock tree, with the routing cells that
         global routing left overflowed drawn in red over the spine's lower
         half and the south lanes

The picture is top-place-a1b after the clock tree, with the 16,991
routing cells that global routing left overflowed at its 25th extra
iteration (``make picture-congestion-top``).

top-place-a1a
-------------

At the plan's density of 0.75 the bands did not fit the spine::

   [ERROR FLW-0941] the spine has no room for its regions at density 0.75

The three bands hold 757,035 um\ :sup:`2` before repair (port buffers and
scan flip-flops included), 34,600 um\ :sup:`2` more than the plan's
figure, and at 0.75 they need 2,689 um of a 2,615.76 um core. At 0.78
(``PLACE_DENSITY=0.80``) they reach y = 2,611.98 um. Placement and repair
ended at +0.041 ns and 787,043 um\ :sup:`2` of cells in 1,017,047
um\ :sup:`2` of rows (77.4%), and a global route of the placed database
(ideal clocks, scratch session) had no overflow with Metal2 at 55.37%. The
clock tree then added 915 hold buffers, and legalization failed::

   [INFO DPL-0035]  u_pixel_pins/beat_data\[0\]$_DFF_P_
   [INFO DPL-0035]  u_stream_split/data_delay\[9\]\[1\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

The 87 cells left over are the foot's (pin registers, stream delay,
counters, AXI slave), whose band had no free row within the legalizer's
reach of 100 rows.

top-place-a1b
-------------

Two changes followed from a1a, both in the flow and off by default:

- Tie cells shared by eight pins (``TOP_TIE_FANOUT=8``). The flow's own
  repair gave each of the 6,256 tied pins a tie cell of its own, almost all
  on ``RESET_B`` of scan flip-flops without a reset. Sharing leaves 781
  cells and takes the bands to 712,698 um\ :sup:`2`.
- A density for each band (``TOP_REGION_DENSITY="0.70 0.76 0.76"``), so
  that the foot keeps room for the tree's hold buffers. The bands end at
  y = 2,577.96 um.

Placement and repair ended at +0.619 ns (the flow's repair report) with
748,605 um\ :sup:`2` in the rows (73.6%). The clock tree and its repair
(952 hold buffers) legalized, at 853,372 um\ :sup:`2` (83.9%). Global
routing did not converge. After 99 extra iterations in four rounds (33
minutes) it still reported about 10,500 overflowed routing cells, and the
run was stopped::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_result_queue\/g_slot\[19\].slot_clock
   [INFO GRT-0102] Start extra iteration 12/30

The overflow lies between y = 400 and 1,400 um, most of it from 600 to
1,100 um, which is the result queue's band (672.84 to 1,122.66 um) and the
foot of the middle band. Wires that find no room in the spine detour over
the south lanes, where the abstracts leave no capacity (``capacity:0``
cells from x = 800 to 2,700 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-build-8)
     - top-place-a1a
     - top-place-a1b
   * - Spine (um)
     - 480
     - 380
     - 380
   * - Band densities (foot, queue, middle)
     - 0.64
     - 0.78
     - 0.70, 0.76, 0.76
   * - Tie cells
     - 6,121
     - 6,121
     - 781
   * - Placed cells (um2), share of rows
     - 787,145, 61.6%
     - 787,043, 77.4%
     - 748,605, 73.6%
   * - After the clock tree (um2), share of rows
     - 895,062, 70.0%
     - legalization failed
     - 853,372, 83.9%
   * - Hold buffers of the tree's repair
     - 1,093
     - 915
     - 952
   * - Global route
     - no overflow, Metal2 53.50%
     - not reached
     - no convergence, 10,502 to 16,991 cells overflowed

Cause and next step
-------------------

The narrower spine leaves the result queue's 40 slots and their 40 to 1
read multiplexer, which are wire-bound, at 0.76 in 375 um of width. The
queue is the largest candidate of the area audit (top-audit-1), so the
second attempt replaces it in the RTL with a skid at the pins, and keeps
the shared tie cells. The clock tree also adds about 105,000 um\ :sup:`2`
at both spine widths, most of it in 1,890 ``sg13g2_buf_16`` cells, because
the tree builder has no buffer list and clusters 8 sinks (``CTS_CLUSTER_SIZE``).
A smaller clock buffer is a flow candidate for the third attempt. It was
not tried here, because it moves the crossing skew that release 1.0 closed.

Not run: detailed routing, extraction and sign-off of either run, and a
timing report after the clock tree.
