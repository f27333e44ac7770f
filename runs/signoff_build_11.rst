signoff-build-11: release 1.1 signed off, every step passing
=============================================================

signoff-build-11 is a ``make signoff`` from a clean clone of ``a2ca77f`` into
an empty build folder on a new machine, started at 23:22 and ended after 4
hours 39 minutes. At 01:14, while the lane's checks ran and before the top's
routing had ended, the clone was fast-forwarded to ``6ad7da2``. The commits
between change documents and the hand-off read-back (``scripts/check_handoff``,
``scripts/handoff_sdc.tcl`` and a new case of ``make test-handoff-views``),
which only ``check-handoff`` runs, so every other step ran on the same
inputs. All 24 steps passed::

   lane-handoff         pass    82 min 32 s
   signoff-lane         pass    19 min 40 s
   antenna-lane         pass     7 min 19 s
   cts-top              pass     8 min 35 s
   route-top            pass    41 min 45 s
   eco-top              pass    97 min 21 s
   signoff-top          pass    12 min 54 s
   scan-shift-top       pass     2 min 19 s
   antenna-top          pass    18 min 52 s
   flat-timing          pass     2 min 07 s
   handoff              pass     2 min 03 s
   check-handoff        pass     2 min 28 s
   SIGNOFF BUILD PASS: 24 steps

The other twelve steps took under a minute each. Two CI runs, a short
sign-off run and the read-back trials below shared the machine for part of
the time, and the steps took longer than in signoff-build-10. The thread
counts are pinned, and the figures equal signoff-build-10's.

The lane's routed database has the SHA-1 of signoff-build-8 and -10
(87cb8662). The top's sign-off gives the figures of signoff-build-10::

   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults
   setup_slack_ns=0.1035 hold_slack_ns=0.062823 cell_area_um2=7.3599e+05
   wire_length_um=2.3711e+06 power_mw=292.97 synth_cells=31623

Hand-off read-back
------------------

In signoff-build-10 ``make check-handoff`` failed on the AXI ready inputs
(``runs/signoff_build_10.rst``). Sign-off's timing table lists one path for
each endpoint, its worst, and a port only where it starts such a path. At
``s_axi_bvalid`` the worst hold path starts at the flip-flop's own output in
sign-off (+0.851 ns) and at ``s_axi_bready`` in the read-back (+0.794 ns).
At ``s_axi_rvalid`` sign-off's worst starts at ``arvalid_q``. The board,
which times every port, found paths from both inputs, and the check required
every port to be listed on both sides or on neither. Commit ``6ad7da2``
compares such a port at its endpoint instead::

   s_axi_bready hold at slow: board 1.063 ns, flat 0.794 ns to u_axi_slave/s_axi_bvalid$_DFF_PN0_/D, where sign-off's worst is 0.851 ns from u_axi_slave/s_axi_bvalid$_DFF_PN0_/Q
   s_axi_rready hold at slow: board 1.119 ns, flat 0.848 ns to u_axi_slave/s_axi_rvalid$_DFF_PN0_/D, where sign-off's worst is 0.813 ns from u_axi_slave/arvalid_q$_DFF_PN0_/Q
   s_axi_rready hold at fast: board 0.404 ns, flat 0.281 ns to u_axi_slave/s_axi_rvalid$_DFF_PN0_/D, where sign-off's worst is 0.286 ns from u_axi_slave/arvalid_q$_DFF_PN0_/Q
   hxe_top func slow hold: s_axi_bready has a worst path here only, 0.7944 ns to u_axi_slave/s_axi_bvalid$_DFF_PN0_/D, where the other side's worst is 0.8505 ns from u_axi_slave/s_axi_bvalid$_DFF_PN0_/Q
   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing, sdc

Before the build, the new comparison was tried on the lane's sign-off run of
this build: a copy of its tables without the rows that start at input ports
failed on each such port ("which the other side does not time"), and a copy
in which one port's rows were given another start passed and printed the
comparison. After the build, ``make test-handoff-views`` on this hand-off
failed as expected on all 10 altered copies, among them the top's sign-off
tables without the endpoints reached from input ports (505 findings).

Other figures
-------------

============================  ==========================================================
Check                         signoff-build-11
============================  ==========================================================
Top core, die                 3,478.56 x 2,615.76 um (1.32985 : 1), die 3,518.88 x 2,661.12 um
Clock pin slew, top           81.8 ps at typical, 0 of 6,130 pins over 150 ps
Crossing skew, slow           -0.134 to +0.016 ns (``aclk`` to ``clk``), -0.028 to +0.079 ns
Crossing skew, fast           -0.028 to +0.033 ns, -0.038 to +0.020 ns
Flat timing                   setup +0.1035 ns slow, hold +0.0535 ns fast, both modes
IR drop                       top 0.3149% (VDD), with the lane's 0.8698% of 3%
Electromigration, top         worst Metal1 segment at 0.436 of its limit
Strict antenna deck, top      0 gate shapes reported
Scan shift, top               9 chains (2,719 or 2,720 flops through the lanes, and 341)
Withdrawn macro               0 instances, 0 references in 98 inputs
============================  ==========================================================

The worst flat hold path (+0.0535 ns) lies inside ``u_lane0``, at the scan
input of ``u_ports/drain_start_q``.

The top's figures in ``runs/signoff.csv`` were renewed from this build with
``signoff run signoff/hxe_top.toml --record`` into a folder of its own: SIGNOFF
PASS with the same figures. The lane's rows were not rewritten, since its
databases and figures equal those already recorded.
