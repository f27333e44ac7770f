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

``make signoff`` on a fresh clone of commit ``304064f`` (the fix, and the
crossing hold report outside the build), with ``build/`` a new, empty link
under ``/var/cache``, started at 07:00.
