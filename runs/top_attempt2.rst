Top at 1.33 : 1, with the result skid
=====================================

The second release 1.1 attempt places the top with the result skid in
place of the 40-entry result queue (``runs/top_result_skid.rst``) on the
380 um spine of the first attempt, with shared tie cells
(``TOP_TIE_FANOUT=8``) and every band at release 1.0's density of 0.64.
The RTL is that of commit ``ae9b8a5``, the lane views are signoff-build-8's,
and the run (top-place-a2) used 4 threads. It was judged at placement, clock
tree and global route.

.. image:: hxe_top_attempt2_placed.png
   :alt: top-place-a2 after global routing: four lanes in a 2 x 2 array
         with the 380 um spine between the columns

The picture is top-place-a2's global route database (``scripts/layout_picture.py``
on its DEF, as ``make picture-top`` does for the routed top).

Placement
---------

The three bands hold 610,307 um\ :sup:`2` before repair, against 757,035
um\ :sup:`2` with the queue and the flow's own tie cells::

   Ties: 610 cells added, 632 tie cells of at most 8 pins each
   Region spine_foot: 6868 instances, 171749 um2, x 1572.00 to 1947.36, y 22.68 to 740.88
   Region spine_queue: 794 instances, 20232 um2, x 1572.00 to 1947.36, y 740.88 to 827.82
   Region spine_middle: 22873 instances, 418326 um2, x 1572.00 to 1947.36, y 827.82 to 2570.40

Placement and repair (2,785 buffers in 443 nets) ended at +0.017 ns with
632,667 um\ :sup:`2` in 1,017,047 um\ :sup:`2` of rows (62.2%). The clock
tree and its repair added 1,156 hold buffers and legalized at 723,931
um\ :sup:`2` (71.2%). The repair after the tree left one endpoint short of
its 0.4 ns margin (WNS +0.370 ns).

Global route
------------

Global routing converged after 4 extra iterations in 3 minutes 50 seconds,
with no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          197639        109351           55.33%             0 /  0 /  0
   Metal3          277412         99890           36.01%             0 /  0 /  0
   Metal4          311317        101872           32.72%             0 /  0 /  0
   Metal5          340568          5111            1.50%             0 /  0 /  0

Its timing report (the flow's, estimated global route parasitics, slow
corner, propagated clocks) reads -3.18 ns, TNS -18.48 ns. The worst path
runs from a settings copy of the refinement, which stays on ``clk``, to the
first stage of the centroid, which is now on the refinement's gated clock::

   Startpoint: u_refine/reference_q[5]$_DFF_P_
   Endpoint: u_refine/centroid_base[24]$_DFF_P_
      3.39    u_refine/reference_q[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     14.33    data arrival time (26 gates of a ripple subtractor)
             -3.18   slack (VIOLATED)

The launch clock arrives at 3.39 ns and the capture clock at 3.10 ns, so
the clocks cost only 0.29 ns. The subtractor's 26 gates take 10.9 ns, at
0.3 to 0.6 ns per gate, spread over 230 um at the spine's east edge. The path was not traced further in this run. The clock tree also left
the lanes' boundary at -0.268 ns of hold on the way out (release 1.0: +0.174
ns before repair).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-build-8)
     - top-place-a1b
     - top-place-a2
   * - Spine (um)
     - 480
     - 380
     - 380
   * - Bands before repair (um2)
     - 757,035
     - 712,698
     - 610,307
   * - Placed (um2), share of rows
     - 787,145, 61.6%
     - 748,605, 73.6%
     - 632,667, 62.2%
   * - After the clock tree (um2), share of rows
     - 895,062, 70.0%
     - 853,372, 83.9%
     - 723,931, 71.2%
   * - Global route
     - no overflow, Metal2 53.50%
     - no convergence
     - no overflow, Metal2 55.33%
   * - Setup WNS at global route (ns)
     - not read in this build
     - not reached
     - -3.18

Verdict and next step
---------------------

The recovered netlist routes at 1.33 : 1 with the density of release 1.0,
so the area target of the attempt is met. Timing is not nearly met, so
detailed routing was not started. The next run must first close the paths
between the refinement's settings copies on ``clk`` and its gated stages:
its 26-bit subtractor is mapped for area as a ripple chain and spread out
by placement. Not run: detailed routing, extraction, sign-off and a
full timing report of this database.
