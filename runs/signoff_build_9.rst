signoff-build-9: the top at 1.32985 : 1
=======================================

signoff-build-9 is a ``make signoff`` of commit ``4bc302f`` from a clean
clone into an empty build folder, started at 01:03. It builds release
1.1's top on the 379.68 um spine (``runs/top_attempt3.rst``) around the
lane of release 1.0.

Lane
----

The lane's steps passed as in signoff-build-8::

   lane-handoff         pass    61 min 01 s
   signoff-lane         pass    15 min 45 s
   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its routed database is signoff-build-8's (SHA-1 of ``eco2/6_final.odb``
87cb8662), and its abstract, the Liberty of each corner and the netlist
are the same files byte for byte. The GDS differs only in the dates of
its library and structure headers: ``make compare-lane-gds`` (commit
``b4428b9``) compares all 3,720,833 records with those dates blanked and
finds them equal. The lane's sign-off figures are release 1.0's (setup
+0.203 ns, hold +0.040 ns at fast, 21,969 cells).

Top
---

The top's steps up to routing passed. Placement and the clock tree equal
top-place-a4b's (SHA-1 of ``4_1_cts.odb`` b3871675 in both, at 11 and 4
threads), global routing read -0.41 ns with no overflow, and detailed
routing ended with 0 violations::

   cts-top              pass     6 min 39 s
   route-top            pass    41 min 00 s
   final-top            pass     2 min 25 s

The closing rounds stopped twice on an antenna diode whose supply pins lay
on the wrong rails, and both times the round's final report failed::

   [WARNING PSM-0039] Unconnected instance antenna_eco_diode_5/VDD at location (1648.560um, 1081.080um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The second round had created ``antenna_eco_diode_5`` in R0 beside a cell
in an MX row, and the incremental legalizer left it there. Commit
``477f1bd`` gives each diode its row's orientation, and the second and
third rounds were run again in the same folder. The third round then
stopped the same way on ``antenna_eco_diode_8``, which the legalizer had
moved from its MX row into the R0 row below without flipping it. Commit
``78bfe40`` flips every movable cell into its row's orientation after each
round's legalizing, and ``4c606c3`` puts a flipped cell back at its
location, because the flip alone had moved the diode into the next row and
the round failed once more. On the third round's database the flip turns
that diode and no other cell, so the first two rounds' databases were kept:
the date of ``flow/common/eco.tcl`` was set back so that make ran only the
third round again. signoff-build-9 is therefore not one ``make signoff`` of
one commit from the closing rounds on. Commit ``21755a4`` applies both
corrections only where a level keeps its cells in place (the top), so the
lane's rounds, which legalize every cell, run as in release 1.0.

The rounds' own extractions read, at slow for setup and fast for hold::

   round 1, pass 2: setup +0.044 ns, hold +0.046 ns
   round 2, pass 3: setup +0.077 ns, hold +0.064 ns
   round 3, pass 3: setup +0.059 ns, hold +0.064 ns

The third round's rerun, with the diode flipped in place, read the same
(its passes: +0.059, +0.075 and +0.059 ns of setup, +0.064 ns of hold).
The second round's first repair stopped at +0.082 ns against its 0.1 ns
margin on ``u_refine/u_order/partial_high[23]``, the order-by-period
multiplier of the refinement, so the top ends below release 1.0's +0.10
ns. Commit ``2f48d05`` repairs timing at global route for the next build
(``runs/top_attempt3.rst``, top-place-a7).

Sign-off
--------

The top's sign-off ran on the third round's database with ``--record``
(``signoff run signoff/hxe_top.toml -j 8 --record``) and fails one check::

   FAIL  clocks       14 of 16 items passed, 256 s
         fail slew/func/typ_1p20V_25C: 350.22 ps (at most 150), u_spine1/lane_in_frame[9]$_DFF_P_/CLK; 2 of 6130 pins over
   SIGNOFF FAIL hxe_top (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record

The two pins hang on the leaf that the tree builder spread over the spine,
behind a buffer that the flow put on its long wire (top-place-a4b in
``runs/top_attempt3.rst``: 2.307 ns at that leaf against 1.516 ns at the
earliest ``u_spine1`` register). The next build must split that leaf.
DRC, LVS, routing, sign-off's antenna check, IR, electrical, slack,
corners, equivalence, the bench, coverage and mutants pass::

   figures: bench_pixels_per_cycle=4 bench_dropped_pixels=0 bench_buffer_overflows=0 bench_cycles=2175 synth_cells=31623 die_area_um2=9.3642e+06 core_area_um2=9.0991e+06 cell_area_um2=7.3921e+05 wire_length_um=2.3854e+06 power_mw=292.11 period_ns=8.695 setup_slack_ns=0.058728 hold_slack_ns=0.064297 timed_endpoints=26515 exceptions=8 excepted_endpoints=8 max_delays_ns=48.695

Setup is +0.059 ns and hold +0.064 ns at fast, against release 1.0's
+0.104 and +0.065 ns. The run wrote these figures to ``runs/signoff.csv``,
which is committed so that the next build is judged against release 1.1's
top and not release 1.0's (whose synthesis had 37,200 cells). Release
1.0's own figures stay in that file at ``02c4191``.

``make check-floorplan-top`` passes (core 1.32985 : 1, die 3,518.88 x
2,661.12 um within the footprint), and ``make scan-shift-top`` shifts all
nine chains (2,719 or 2,720 flops on ``clk`` through the lanes, 341 on
``aclk``). The routed picture is ``hxe_top_1_1_routed.png`` (``make
picture-top``).

The strict antenna deck (``make antenna-top``) fails on the third round's
GDS::

   hxe_top gate shape at 1502.5, 1411.6 um: cumulative ratio 254.5 (Ant.b_Metal3), over the limit
   hxe_top gate shape at 1502.5, 1413.6 um: cumulative ratio 254.5 (Ant.b_Metal3), over the limit
   FAIL 2 gate shapes over a cumulative ratio of 220

Both lie inside ``u_lane1``, on nets that the second and third rounds
gave diodes (``lane1_in_sin[5]`` and ``lane1_in_sin[9]``). A round puts
the diode of a block's pin at the block's south or north edge, which
suits a memory with its pins on one long edge but, for a lane whose pins
face east, leaves the diode far from the pin. The diode must go beside the
pin, outside the lane's east edge. Not run on this build: ``make
skew-top``, ``make flat-timing``, ``make check-em``, ``make
check-ir-split``, the hand-off and its read-back.
