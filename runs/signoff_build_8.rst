signoff-build-8 and the release 1.0.1 hand-off
==============================================

The build machine had been replaced, so no database of earlier builds was
left. signoff-build-8 is a ``make signoff`` of commit ``2577d9e`` from a
clean clone into an empty build folder, started at 19:41 and ended after
4 hours 9 minutes::

   lane-handoff         pass    68 min 16 s
   cts-top              pass    11 min 57 s
   route-top            pass    36 min 33 s
   eco-top              pass    93 min 07 s
   signoff-top          pass    11 min 36 s
   antenna-top          pass    17 min 16 s
   SIGNOFF BUILD PASS: 24 steps

Both sign-off runs pass::

   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults

The databases are byte for byte those of signoff-build-7 and
signoff-build-5 (SHA-1 of the lane's ``eco2/6_final.odb`` 87cb8662, of the
top's ``base/4_cts.odb`` f24d3553 and ``eco3/6_final.odb`` c82cc273), and
every figure of the README's targets table came out the same: lane setup
+0.203 ns and hold +0.040 ns at fast, top setup +0.104 ns and hold +0.065
ns at fast, IR 0.555% and 0.308%, crossing skew -0.128 to +0.045 ns and
+0.038 to +0.128 ns at slow, flat timing met in both modes at both corners.
The top's sign-off bench run printed the workload's figures::

   figures: bench_pixels_per_cycle=4 bench_dropped_pixels=0 bench_buffer_overflows=0 bench_cycles=2175

Release 1.0.1 hand-off
----------------------

Release 1.0.1 hands off constraints that stand alone (``doc/integration.rst``,
section Constraints). ``make handoff``, ``make check-handoff`` and ``make
test-handoff-views`` of commit ``61f8e9b`` ran on signoff-build-8's
databases and sign-off runs. The commits from ``2577d9e`` to ``61f8e9b``
leave the layout as it is: they add the hand-off scripts, the area audit,
the die check of the floorplan, and two flow options that are off by
default, and a placement of the top at ``df06daa`` gave the same
``3_place.odb`` as signoff-build-8 (SHA-1 5b86ab81).

::

   handoff: 23 files and manifest.json in build/handoff
   hxe_top  func  slow setup   -0.1478    0.1042 -0.2521    210    1.5537    1.6678 -0.1141  res_ready ok
   hxe_top  func  fast hold     0.0176    0.0650 -0.0474    208    0.0931    0.1335 -0.0454  scan_in[4] ok
   hxe_lane func  slow setup    0.0442    0.2029 -0.1588    207    0.2671    0.3148 -0.0591  scan_in[1] ok
   hxe_lane func  fast hold     0.0109    0.0404 -0.0295    207    0.0109    0.0404 -0.0365  scan_in[1] ok
   check-handoff: sdc pass
   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing, sdc

The read-back times the hand-off with the kit's cell Liberty (revision
0.1.4), while the flow and sign-off read revision 0.1.3 from the OpenROAD
flow's platform. With the newer views the top's functional setup at slow
is -0.148 ns against sign-off's +0.104 ns. This stays open (README, Open
items). Every one of the nine bad inputs of ``make test-handoff-views``
failed as expected, among them constraints that source the sign-off
installation's file, constraints that call ``at_mean_arrival`` without it,
a fringe input budget of 5.0 ns and a lane budget of 0.5 ns inside.
