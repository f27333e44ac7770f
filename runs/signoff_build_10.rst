signoff-build-10: release 1.1's top signed off, hand-off read-back failing
=========================================================================

signoff-build-10 is a ``make signoff`` of commit ``87375f3`` from a clean
clone into an empty build folder, started at 08:08 and ended after 3 hours
42 minutes. It builds the 379.68 um spine (core 1.32985 : 1) with the long
clock wires cut at 400 um (``87375f3``) and lane pin diodes beside the pins
(``a2418d4``), as described in ``runs/top_closing_1_1.rst``. 23 of 24
steps passed::

   lane-handoff         pass    59 min 34 s
   signoff-lane         pass    16 min 11 s
   cts-top              pass     7 min 49 s
   route-top            pass    36 min 15 s
   eco-top              pass    78 min 26 s
   signoff-top          pass    11 min 11 s
   check-floorplan-top  pass     0 min 05 s
   scan-shift-top       pass     2 min 03 s
   skew-top             pass     0 min 43 s
   antenna-top          pass    16 min 55 s
   flat-timing          pass     1 min 38 s
   check-em             pass     0 min 51 s
   check-ir-split       pass     0 min 00 s
   handoff              pass     1 min 32 s
   check-handoff        FAIL     1 min 05 s
   SIGNOFF BUILD FAIL: 1 of 24 steps failed

The lane's routed database has signoff-build-8's SHA-1 (87cb8662), and
its sign-off passed. The top's sign-off passed all 31 checks::

   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults
   setup_slack_ns=0.1035 hold_slack_ns=0.062823 cell_area_um2=7.3599e+05
   wire_length_um=2.3711e+06 power_mw=292.97 synth_cells=31623

The clocks check passed with the worst clock pin at 81.8 ps at typical
(top-eco-b1, whose databases equal this build's up to the first round).
The strict antenna deck passed on the top.

The hand-off read-back fails on the two AXI ready inputs::

   FAIL s_axi_bready hold at slow: timed on the board, no path in sign-off
   FAIL s_axi_rready hold at slow: timed on the board, no path in sign-off
   FAIL s_axi_rready hold at fast: timed on the board, no path in sign-off
   FAIL hxe_top func slow hold: s_axi_bready has a worst path here only
   FAIL hxe_top shift slow hold: s_axi_bready has a worst path here only
   HANDOFF CHECK FAIL: 5 findings

Not yet diagnosed: the stand-alone constraints time a hold path from these
two ports that sign-off's run does not report. ``runs/signoff.csv`` was not
renewed with ``--record`` from this build.
