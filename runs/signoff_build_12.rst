signoff-build-12: the top laid out again for the core reset behind the AXI port
===============================================================================

Commit ``31aee79`` delays the engine's core reset by two ``clk`` flip-flops
behind the AXI port (review row S25), so the top had to be synthesized and
laid out again. The lane's RTL, constraints and flow settings are unchanged,
so its databases were taken over from signoff-build-11 and not built again.

The build ran in a clean clone of ``31aee79`` in a new build folder that held
only the kit copy and signoff-build-11's lane results. The clone's files were
dated before those results, so make took the lane's steps as done, and
``lane-handoff`` wrote the same four views ("Views: hxe_lane.lef unchanged",
and the same for the three Liberty files). The clone was moved to ``5913c0e``
(testbench and documents) while the top was routing, and to ``2b58e02`` for
the third closing round below. That commit changes ``flow/common/eco.tcl``,
which the lane's closing rounds also run. Its new code acts only where a
round sets ``ECO_ROOM``, which the lane's rounds do not, so they were not run
again.

First pass: the divider misses by 0.69 ns
-----------------------------------------

The top synthesized to 31,564 cells against signoff-build-11's 31,623, and
placed, built its trees and routed with figures close to that build's. The
first two closing rounds then ended far from closure::

   round 1: before -1.10 ns, pass 1 -1.084 ns, pass 2 -0.542 ns (extracted)
   round 2: before -0.54 ns, pass 1 -0.616 ns, pass 2 -0.626 ns, pass 3 -0.685 ns

All 17 missing endpoints are ``u_refine/u_divider/remainder[1][*]``, from
``divisor[0][0]``, the first stage of the divider, whose compare and select
span the whole remainder in one cycle::

   Startpoint: u_refine/u_divider/divisor[0][0]$_DFF_P_
   Endpoint: u_refine/u_divider/remainder[1][0]$_DFF_P_
     2    0.033    0.486    0.538    7.317 v u_refine/u_divider/_2871_/Y (sg13g2_nand3_1)
     2    0.039    0.333    0.461    7.778 ^ u_refine/u_divider/_2878_/Y (sg13g2_nand3_1)
                                    -0.685   slack (VIOLATED)

The same path in signoff-build-11 takes 5.46 ns from clock pin to data pin,
against 8.59 ns here, with the same cells. Here its nets carry 2 to 3 times the
capacitance (0.007 to 0.019 pF there, 0.022 to 0.039 pF here). The cause is
placement density. The global placer packed the divider more tightly in this
run (the 10th to 90th percentile of its cells at y = 1,852 to 2,257 um, against 1,761 to 2,276 um), and the
clock tree and its repairs then filled the rest.

Share of an 80 x 80 um window at the divider's compare chain taken by cells:

=============================  ==================  ==================
Stage                          signoff-build-11    signoff-build-12
=============================  ==================  ==================
After placement                0.49 to 0.50        0.77
After the clock tree           0.61 to 0.64        0.97
=============================  ==================  ==================

In the full area the incremental legalizer put each pass's new buffers up to
128 um from their nets, and the path read worse once routed, while the
round's estimate said +0.115 ns.

The fix and the third round
---------------------------

Commit ``2b58e02`` lets the top's third round legalize the cells within 20 um
of each cell that the repair adds or resizes, with every other cell locked
(``ECO_ROOM``). The round also removed two runs of 5 and 4 resizer buffers in
series that rounds 1 and 2 had left on the divider's side loads. The third round
that the first run had started without the change was stopped before its
first pass ended, and the round was run again::

   ECO: 9 buffers in series removed
   ECO: 4 changed cells, 437 cells free to move within 20 um of them
   ECO: pass 1 extracted, 81 changed nets with 3664 fF of wire against 2696 fF estimated, setup -0.567 ns (functional), hold 0.065 ns
   ECO: pass 2 extracted, 114 changed nets with 3253 fF of wire against 3326 fF estimated, setup -0.039 ns (functional), hold 0.065 ns
   ECO: pass 3 extracted, 15 changed nets with 709 fF of wire against 578 fF estimated, setup 0.147 ns (functional), hold 0.065 ns

Two placement changes were tried on copies and dropped before routing. An
instance padding of one site on the divider's cells left the global placer's
result unchanged, since the global placer does not read it. A placement
density of 0.66 in place of 0.72 spread the divider (0.64 to 0.85 after
placement), but the tree again took the densest window to 0.95.

Sign-off
--------

``make signoff`` was then run again in the same clone at ``2b58e02``, with
every build step up to date. 23 of the 24 steps passed::

   signoff-lane         pass    14 min 56 s
   signoff-top          pass    10 min 54 s
   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults
   synth_cells=31564 cell_area_um2=7.3382e+05 wire_length_um=2.3608e+06 power_mw=291.65
   setup_slack_ns=0.14739 hold_slack_ns=0.064627

   check-handoff        FAIL     2 min 14 s
   SIGNOFF BUILD FAIL: 1 of 24 steps failed

The hand-off read-back failed on two findings. One was this build's own
doing: the layout picture had been written into the clone before
``handoff`` ran, so the manifest recorded a modified tree. With the picture
restored, ``make handoff`` and ``make check-handoff`` were run again, and one
finding stands::

   FAIL hxe_top func slow setup WNS -0.1985 ns against sign-off's 0.1474 ns, -0.3459 beyond 0.300
   HANDOFF CHECK FAIL: 1 findings

The read-back times the hand-off netlist, extraction and constraints with the
kit's cell Liberty, revision 0.1.4, while the flow and sign-off use
revision 0.1.3 from the flow's platform. The same session with revision
0.1.3 gives a setup WNS of +0.147394 ns, sign-off's figure, so the
constraints agree. With 0.1.4 the worst path is
``u_refine/u_order/partial_high[23]`` (-0.198 ns), and the gap of 0.346 ns is
above the 0.300 ns that the check allows for the revision (0.252 ns at the
top when that allowance was set). The item stands in ``signoff/pending``.

Other figures
-------------

============================  ==========================================================
Check                         signoff-build-12
============================  ==========================================================
Top core, die                 3,478.56 x 2,615.76 um (1.32985 : 1), die 3,518.88 x 2,661.12 um
Hold, top                     +0.209 ns slow, +0.065 ns fast (sign-off)
Clock pin slew, top           70.7 ps at typical, 0 of 6,132 pins over 150 ps
Crossing skew, slow           -0.039 to +0.094 ns (``aclk`` to ``clk``, 434 pairs), -0.107 to -0.030 ns (217 pairs)
Crossing skew, fast           -0.003 to +0.068 ns, -0.073 to -0.026 ns
Hold cells on crossings       145 (139 in signoff-build-11)
Flat timing                   setup +0.147 ns slow, hold +0.038 ns fast, both modes
IR drop                       top 0.324% (VSS), with the lane's 0.879% of 3%
Electromigration, top         worst Metal1 segment at 0.470 of its limit
Strict antenna deck, top      0 gate shapes reported
Scan shift, top               9 chains (2,719 or 2,720 flops through the lanes, and 341)
Withdrawn macro               0 instances, 0 references in 98 inputs
Coverage, mutants (top)       98.6% lines, 96.6% branches; 28 of 30, 16 of 20
============================  ==========================================================

The ``clk`` to ``aclk`` pairs are three more than in signoff-build-11: the
synchronized core reset now reaches the three AXI ready registers. The worst
flat hold path (+0.038 ns) runs from ``pix_valid`` to
``u_pixel_pins/beat_valid``.

Not run in this build: a ``make signoff`` from an empty folder. The lane's
databases come from signoff-build-11, and the top's closing rounds ran in
three parts (rounds 1 and 2 in the first run, round 3 on its own, the checks
in the second run). ``make test-handoff-views`` at ``0e52a01`` on this
hand-off failed as expected on all 10 altered copies. Because the unaltered
hand-off also fails one comparison, a copy's failure shows its own fault only
where its findings name it (the copy without the input-port endpoints gave
507 findings against the one of the unaltered hand-off).

The top's figures in ``runs/signoff.csv`` were renewed from this build with
``signoff run signoff/hxe_top.toml --record`` into a folder of its own:
SIGNOFF PASS with the same figures. The lane's rows were not rewritten, since
its databases and figures equal those already recorded.
