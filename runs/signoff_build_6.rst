Whole sign-off builds, signoff-build-6 and signoff-build-7
==========================================================

signoff-build-6
---------------

``make signoff`` was started on a fresh clone of commit ``c92d809`` with
``build/`` a new, empty link under ``/var/cache``, with the thread counts
that ``make/signoff.mk`` sets. It ended after 2 hours 1 minute with 10 of
24 steps failed. Its step summary::

   kit                  pass     0 min 00 s
   lane-handoff         pass    65 min 58 s
   skew-lane            pass     0 min 26 s
   signoff-lane         pass    19 min 44 s
   scan-shift-lane      pass     0 min 24 s
   check-floorplan      pass     0 min 01 s
   four-state           pass     0 min 01 s
   antenna-lane         pass     6 min 21 s
   cts-top              pass    11 min 35 s
   route-top            pass    32 min 57 s
   final-top            pass     3 min 16 s
   eco-top              FAIL     0 min 26 s
   top-handoff          FAIL     0 min 25 s
   signoff-top          FAIL     4 min 12 s
   check-floorplan-top  pass     0 min 02 s
   scan-shift-top       pass     2 min 01 s
   skew-top             FAIL     0 min 01 s
   antenna-top          FAIL     0 min 01 s
   check-withdrawn      pass     0 min 02 s
   flat-timing          FAIL     0 min 00 s
   check-em             FAIL     0 min 24 s
   check-ir-split       FAIL     0 min 00 s
   handoff              FAIL     0 min 00 s
   check-handoff        FAIL     0 min 00 s
   SIGNOFF BUILD FAIL: 10 of 24 steps failed

The lane's sign-off passed::

   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first failure is the top's closing rounds, which stopped at once::

   make[3]: *** No rule to make target '.../hxe_top/eco2/6_final.gds', needed by 'build/antenna/hxe_top_eco2.lyrdb'.  Stop.

Every later top step reads the third round's database, which was never
made, and failed for that reason alone (the top's sign-off with
``SIGNOFF FAIL hxe_top``, 6 passed).

Cause and fix
~~~~~~~~~~~~~

Commit ``208a9a9`` added the third round and set ``TOP_ECO2``, the second
round's folder, beside it, below the second round's rule. make expands a
rule's target when it reads the rule, so that rule's target became
``/6_final.gds`` and no rule made the second round's database. The
step-by-step builds and signoff-build-5 had that database already, so only
an empty folder could show the fault. Commit ``46d6e21`` sets ``TOP_ECO2``
ahead of the rules. With it, ``make -n`` of the third round's GDS in
signoff-build-6's folder lists the first, second and third rounds in order,
and so does the same dry run in an empty clone once a stand-in for the
routed top's database is present.

Same databases as signoff-build-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Compared by SHA-1 with signoff-build-5's folder (whose lane was built in
signoff-build-4 from an empty folder):

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - Lane ``base``, ``eco`` and ``eco2`` final databases (``eco2``:
       ``87cb8662``), final netlist, abstract and fast Liberty
     - equal
   * - Top clock tree (``4_1_cts.odb``, ``f24d3553``)
     - equal
   * - Top global route (``5_1_grt.odb``, ``062feb93``) and final database
       before the rounds (``ab97964b``)
     - equal

signoff-build-7
---------------

``make signoff`` was started on a fresh clone of commit ``304064f`` (the
fix, and the crossing hold report outside the build) with ``build/`` a new,
empty link under ``/var/cache``, with the thread counts that
``make/signoff.mk`` sets. It ran 3 hours 55 minutes, and every step passed.
This is the first whole ``make signoff`` from an empty folder to pass
every step. Its step summary::

   kit                  pass     0 min 00 s
   lane-handoff         pass    67 min 24 s
   skew-lane            pass     0 min 20 s
   signoff-lane         pass    17 min 08 s
   scan-shift-lane      pass     0 min 23 s
   check-floorplan      pass     0 min 02 s
   four-state           pass     0 min 00 s
   antenna-lane         pass     5 min 33 s
   cts-top              pass     8 min 52 s
   route-top            pass    32 min 12 s
   final-top            pass     2 min 55 s
   eco-top              pass    92 min 59 s
   top-handoff          pass     0 min 59 s
   signoff-top          pass    11 min 09 s
   check-floorplan-top  pass     0 min 01 s
   scan-shift-top       pass     1 min 34 s
   skew-top             pass     0 min 37 s
   antenna-top          pass    13 min 14 s
   check-withdrawn      pass     0 min 03 s
   flat-timing          pass     1 min 23 s
   check-em             pass     0 min 47 s
   check-ir-split       pass     0 min 00 s
   handoff              pass     0 min 01 s
   check-handoff        pass     0 min 30 s
   SIGNOFF BUILD PASS: 24 steps

Both sign-off runs passed, the top's after the lane's::

   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults

The project's own scripts, from their step logs::

   FLAT TIMING PASS hxe_top hxe_top_func slow / fast, hxe_top_shift slow / fast
   == levels together: 0.8628 % (at most 3.00)
   IR SPLIT PASS
   EM PASS: every segment and via within DCCURRENTDENSITY AVERAGE (both levels)
   antenna: 0 gate shapes reported, 0 over 200, 0 over 220 (both levels)
   Skew report: pass (both corners)
   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing

Same databases as signoff-build-5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Compared by SHA-1 with signoff-build-5's folder, every database that the
hand-off and sign-off read is equal: the lane's ``base``, ``eco`` and
``eco2`` final databases, its netlist, abstract, slow and fast Liberty; the
top's clock tree (``f24d3553``), its first, second and third rounds' final
databases (``eco3``: ``c82cc273``), its final netlist, abstract and fast
Liberty. The figures are therefore those of signoff-build-5, read again:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-build-7
   * - Lane setup, slow (sign-off)
     - +0.203 ns
   * - Lane hold, slow and fast (sign-off)
     - +0.184 ns, +0.040 ns
   * - Top setup, slow (sign-off)
     - +0.104 ns
   * - Top hold, slow and fast (sign-off)
     - +0.175 ns, +0.065 ns
   * - Flat timing, both modes
     - setup +0.104 ns slow, hold +0.056 ns fast
   * - IR drop, lane and top
     - 0.555% (VSS) and 0.308% (VDD), 0.863% together
   * - Electromigration, worst segment against its limit
     - lane Metal1 0.306, top Metal1 0.256
   * - Crossing skew, slow
     - -0.128 to +0.045 ns (434 pairs), +0.038 to +0.128 ns (214 pairs), 0
       over 150 ps
   * - Crossing skew, fast
     - -0.013 to +0.070 ns, -0.049 to +0.008 ns
   * - Shadow clock gate pairs
     - -0.836 ns, enable setup 1.374 ns and hold 1.967 ns slack
   * - Hold delay cells on crossing paths
     - 158 (``aclk`` to ``clk``) and 1
   * - Placed cells and cell area
     - lane 32,291 and 579,998 um2; top 49,703 and 902,252 um2
   * - DRC, LVS, strict antenna deck
     - 0, clean, 0 gates at both levels

Crossing hold delay cells
~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-crossing-hold`` on signoff-build-7's final top, at fast on
sign-off's extraction::

   crossing aclk to clk at the fast corner: 158 hold buffers
     cells: sg13g2_dlygate4sd3_1 158
     delay: 0.254 to 0.315 ns
     hold slack with the buffer: 0.250 to 0.388 ns
     hold slack less the buffer's delay: -0.009 to 0.078 ns
   crossing clk to aclk at the fast corner: 1 hold buffers
     hold slack less the buffer's delay: 0.038 to 0.038 ns

On the path with the least left (``u_regfile/phase0[6]`` to
``u_shadow/phase0_shadow[6]``, through ``hold10571``) the hold check puts
the launch clock pin at 1.394 ns and the capture clock pin at 1.598 ns,
where the skew script gives at most 0.070 ns for any pair. The 5% derate
takes the launch early and the capture late, and no common clock path
takes that back, since ``aclk`` and ``clk`` enter at ports of their own.
Without its cell each path would keep less than the top's 0.054 ns hold
margin, and one would miss by 9 ps, so the cells stay (the specification,
section Clock trees). The report was seen to fail on a missing extraction.

``runs/signoff.csv`` holds both levels' figures from ``signoff run --only
size,parasitics,placement,routing,power,slack --record`` on
signoff-build-7's databases.
