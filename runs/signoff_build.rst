Whole sign-off build, signoff-build-1
=====================================

``make signoff`` was started on a fresh clone of commit ``e1013be`` with
``build/`` a new, empty link, at 8 threads for the lane's build and 11 for
the top's, as ``make/signoff.mk`` sets them. It stopped in the lane's second
closing round after 51 minutes, so neither level reached sign-off. The step
summary that it printed::

   kit                  pass     0 min 01 s
   lane-handoff         FAIL    51 min 51 s
   skew-lane            FAIL     0 min 00 s
   signoff-lane         FAIL     1 min 03 s
   scan-shift-lane      pass     0 min 20 s
   check-floorplan      pass     0 min 01 s
   four-state           pass     0 min 00 s
   antenna-lane         FAIL     0 min 02 s
   cts-top              FAIL     0 min 47 s
   ...
   check-handoff        FAIL     0 min 00 s
   SIGNOFF BUILD FAIL: 19 of 24 steps failed

Every step after ``lane-handoff`` that failed did so for want of the lane's
routed database and views (``there is no file .../hxe_lane/eco2/6_final.odb``
at sign-off, ORD-0007 in the skew script). The passes of ``scan-shift-lane``,
``check-floorplan`` and ``four-state`` rest on the placed lane and the RTL,
and ``check-withdrawn`` on the netlists and GDS files that existed.

Lane rounds
-----------

Synthesis, placement, the tree and routing of the lane took the first part of
the 51 minutes. The first closing round ran as intended on its own extraction:

.. list-table::
   :header-rows: 1

   * - Lane round 1
     - Setup (ns, functional)
     - Hold (ns)
     - Changed nets, extracted / estimated wire (fF)
   * - before, on sign-off's extraction of the routed lane
     - -0.76 (TNS -3.14)
     - 0.00
     -
   * - pass 1, on its own extraction
     - -0.195 (TNS -0.29)
     - +0.046
     - 395 nets, 11,848 / 10,955
   * - pass 2, on its own extraction
     - +0.145
     - +0.046
     - 9 nets, 580 / 570

The changed nets of pass 1 carried 8% more wire capacitance in the
extraction than in the placement estimate, which the in-round extraction now
accounts for instead of a fixed factor. Sign-off's figures for this round
were not taken, because the run stopped before the lane's sign-off.

The second round put its two antenna diodes in (SRAM pins ``A_BM[11]`` and
``A_DIN[38]``), repaired 12 slew, 1 fanout and 19 capacitance misses on its
scaled estimate, and then stopped in its first detailed route::

   ECO: 193 nets to route again
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(43.82, 202.55) end=(44.16, 203.28), layer Metal2 on net net2053
   ...
   Error: eco.tcl, 365 DRT-1010

Cause and fix
-------------

The 36 reported wires run to SRAM pins and to the lane's east ports, and none
is non-orthogonal. Written out as DEF, ``net2053`` of the routed base lane
reads ``Metal2 ( 43820 202550 0 ) ( * 203280 ) NEW Metal2 ( 43820 203280 ) (
44160 * )``. After the first round the same wire reads ``Metal1 ( 48960
228060 ) Via1_YY ( 44160 * ) ( * 203280 ) ( 43820 * ) ( * 202550 0 )``, one
path ending in a point with an extension after a jog. Reading the base lane
and running ``extract_parasitics`` alone gives exactly that second form, so
the extractor rewrites every wire of the database that it reads. The router
in the same session keeps its own copy of the wires and is not affected,
which is why the first round's second pass routed cleanly. The router of a
new session reads the rewritten paths and misreads the last segment's end.

From commit ``1c5ea81`` each pass writes a copy of the routed round and
extracts it in a child session (``flow/common/extract.tcl``), so the round's
own database keeps the router's wires. Read back after the child's
extraction, ``net2053`` of the base lane keeps its original form, and the
child's SPEF has the same nets and size as the in-session extraction.

Top runs on the new trees
-------------------------

Before signoff-build-1 the top was run step by step on the views of
lane-eco-7, with the crossing group's own tree and the clock trim of the
closing round. Their build folder was lost with the machine, so only the
figures read from their logs at the time stand here, and no sign-off run was
made on them.

.. list-table::
   :header-rows: 1

   * - Run
     - What it showed
   * - top-route-10
     - The tree step put 3 stages ahead of the crossing group, which moved
       the group's offset against the gated shadow registers from -0.361 to
       -0.160 ns to +0.009 to +0.063 ns at slow. The ``aclk`` chain of 25
       stages was estimated at +0.022 to +0.130 ns against ``clk`` at slow
       and -0.218 to -0.103 ns at fast. Global route gave -0.18 ns setup
       (TNS -0.75) with no overflow, and detailed route took 66 minutes at
       5 threads with no antenna violation.
   * - top-eco-8
     - The first round's setup repair chased a path from ``test_mode``
       through the reset synchronizers' bypass to the lanes' ``rst_n``
       (-0.489 ns), which no mode times, and the second pass stopped with
       signal 11 in the resizer's buffer removal. From ``e1013be`` setup is
       repaired and judged with ``test_mode`` and ``scan_en`` held at 0, and
       the top's second pass keeps its buffers.
   * - top-eco-9
     - Setup on sign-off's extraction of top-route-10 was -0.44 ns (result
       queue). The trim took one stage off the group tree and three off the
       ``aclk`` chain, for a predicted offset of -0.078 to +0.085 ns at
       slow and -0.084 to -0.003 ns at fast. Pass 1 read -0.034 ns setup
       and +0.058 ns hold on its own extraction, with 5,507 fF of wire on
       its 50 changed nets against 4,641 fF estimated. The machine was
       replaced during pass 2.

Still open
----------

The lane's two rounds were then run again in the same build folder with
commit ``1c5ea81``. Round 1 gave the same figures as before (+0.145 ns
setup, +0.046 ns hold on its own extraction), and round 2 routed without
DRT-1010 and read, after one pass with its two diodes, +0.203 ns setup and
+0.046 ns hold on its own extraction, with 9,828 fF of wire on its 193
changed nets against 10,730 fF estimated at 1.4 times the platform's wire
capacitance. Neither the lane's sign-off nor the strict deck was run on
this result.
``make signoff`` has to run again from a clean clone of
the fixed commit. It takes about five hours, so it must start at the
beginning of a session.
