signoff-build-13: the top closed against the kit's cell Liberty
===============================================================

signoff-build-12 signed off both levels but failed the hand-off read-back.
``make check-handoff`` times the hand-off with the kit's cell Liberty,
revision 0.1.4, and the top's setup there was 0.346 ns below sign-off's,
against the 0.300 ns that the check allows::

   FAIL hxe_top func slow setup WNS -0.1985 ns against sign-off's 0.1474 ns, -0.3459 beyond 0.300

Cause
-----

The flow and sign-off read revision 0.1.3 of the cell Liberty from the
flow's platform. Revision 0.1.4 keeps the first delay table of every cell
but gives most input pins a wider capacitance range, and OpenSTA takes the
upper end for setup. Each stage then drives a slightly heavier load. Timed
stage by stage in one OpenSTA session on signoff-build-12's hand-off, the
worst path with revision 0.1.4 loses 10 to 20 ps at each of its 30 stages::

   Startpoint: u_refine/period_q[8]$_DFF_P_
   Endpoint: u_refine/u_order/partial_high[23]$_DFF_P_
   arrival at the D pin   10.892 ns (0.1.3)   11.211 ns (0.1.4)
   slack                  +0.167 ns           -0.198 ns

So a path loses about 4% of its data delay, and the refinement unit's
multiplies, the longest paths of the top, lose the most:

=============================================  ==========  ==========
Endpoint (signoff-build-12)                    0.1.3 (ns)  0.1.4 (ns)
=============================================  ==========  ==========
``u_frame_ctrl/forward_line_start``            +0.147      -0.098
``u_refine/u_order/partial_high[23]``          +0.167      -0.198
``u_refine/product_low[32]``                   +0.176      -0.143
``u_refine/u_order/partial_high[21]``          +0.252      -0.116
``u_refine/u_order/partial_high[22]``          +0.278      -0.089
``u_refine/product_high[32]``                  +0.298      -0.116
=============================================  ==========  ==========

Seven endpoints miss with revision 0.1.4, for a TNS of -0.78 ns.

Fix
---

Commit ``c7dbcc4`` adds a fourth closing round at the top (variant
``eco4``) on the third round's database. It times a third corner, ``kit``,
with the kit's slow cell Liberty and the slow corner's parasitics, next to
the flow's slow and fast corners. The round repairs setup to 0.1 ns at both
slow corners and stops once its own extraction shows no setup miss at
either. Sign-off and its Liberty are unchanged.

The round's first try stopped in the global router when the repair removed
a buffer on a routed net::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Its first repair therefore leaves buffers in place, as the later passes of
every top round already did.

Trial on signoff-build-12
-------------------------

The round was first run on signoff-build-12's third-round database in that
build's folder, with the top's 11 threads::

   ECO: setup by corner slow 0.147 kit -0.198
   ECO: pass 1 extracted, 214 changed nets with 7445 fF of wire against 6221 fF estimated, setup -0.156 ns (functional), hold 0.065 ns
   ECO: pass 2 extracted, 54 changed nets with 1698 fF of wire against 1417 fF estimated, setup -0.105 ns (functional), hold 0.065 ns
   ECO: pass 3 extracted, 14 changed nets with 459 fF of wire against 236 fF estimated, setup 0.014 ns (functional), hold 0.065 ns
   ECO: setup by corner slow 0.233 kit 0.014

The first repair upsized 11 cells, added 5 buffers and swapped the pins of
6 cells, and one hold buffer went onto a scan path. Sign-off, the views and
the read-back on that database::

   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults
   setup_slack_ns=0.23282 hold_slack_ns=0.064553
   hxe_top  func  slow setup    0.0143    0.2328 -0.2185    210    0.9866    1.1635 -0.1770  res_ready ok
   hxe_top  func  fast hold     0.0267    0.0646 -0.0379    207    0.0267    0.0734 -0.0564  scan_in[3] ok
   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing, sdc

Flat timing gave +0.203 ns of setup at slow (the lane's own worst path) and
+0.040 ns of hold at fast, the crossing skew and its 145 hold cells were as
in signoff-build-12, and the strict antenna deck reported no gate on the
round's GDS (``make antenna-top``).

The build from an empty folder
------------------------------

``make signoff`` of ``7fb8a42`` (the round above, the corrected reset
statements and the testbench window for resets of three cycles or less) ran
in a clean clone into an empty build folder, with the lane at 8 threads and
the top at 11. It took 5 hours 0 minutes, and every step passed::

   lane-handoff         pass    80 min 12 s
   signoff-lane         pass    21 min 50 s
   route-top            pass    36 min 43 s
   eco-top              pass   130 min 13 s
   signoff-top          pass    12 min 17 s
   antenna-top          pass    17 min 31 s
   check-handoff        pass     2 min 19 s
   SIGNOFF BUILD PASS: 24 steps

   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults
   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing, sdc

The build repeated the earlier databases byte for byte (SHA-1): the lane's
routed database, netlist, abstract and Liberty views equal signoff-build-11's
(the GDS files differ by checksum and were not compared further), and the
top's routed database and the databases of closing rounds 1 to 4 equal
signoff-build-12's and the trial's. Round 4's ``ECO:`` lines are the
trial's.

=============================  ====================  ====================
Figure                         signoff-build-12      signoff-build-13
=============================  ====================  ====================
Top setup, sign-off            +0.147 ns             +0.233 ns
Top setup, kit's Liberty       -0.199 ns             +0.014 ns
Top hold at fast, sign-off     +0.065 ns             +0.065 ns
Top hold at fast, kit's        +0.025 ns             +0.027 ns
Top cell area                  733,818 um2           734,010 um2
Top power                      291.65 mW             291.65 mW
Flat timing, setup and hold    +0.147 / +0.038 ns    +0.203 / +0.040 ns
Clock pin slew, top            70.7 ps               71.4 ps
``make check-handoff``         FAIL                  PASS
Steps of ``make signoff``      23 of 24              24 of 24
=============================  ====================  ====================

Flat timing is now bound by the lane's own worst path (+0.203 ns, as in the
lane's sign-off). The other figures equal signoff-build-12's: crossing skew
at slow -0.036 to +0.094 ns (``aclk`` to ``clk``, 434 pairs) and -0.107 to
-0.030 ns (217 pairs), at fast -0.001 to +0.068 ns and -0.073 to -0.026 ns,
145 hold cells on the crossings, IR drop 0.324% at the top and 0.879% with
the lane's, worst electromigration ratio 0.470 on the top's Metal1, no gate
in the strict antenna deck at either level, 9 scan chains shifting, 0
references to the withdrawn macro in 98 inputs, coverage 98.6% and 96.6%,
and mutants 28 of 30 and 16 of 20.

Not run: ``make test-handoff-views`` on this hand-off, and any hold or
setup analysis with the kit's Liberty beyond ``make check-handoff``. No
test holds ``rst_n`` low for three cycles or less, so the testbench window
for such a reset is exercised by no committed run.
