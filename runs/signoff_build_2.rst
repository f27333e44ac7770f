Whole sign-off builds, signoff-build-2 and signoff-build-3
==========================================================

signoff-build-2
---------------

``make signoff`` was started on a fresh clone of commit ``e2b561a`` with
``build/`` a new, empty link under ``/var/cache``, at 8 threads for the
lane's build and 11 for the top's, 4 for the lane's checks and 8 jobs for
the top's sign-off, as ``make/signoff.mk`` sets them. It ran to its end in
3 hours 15 minutes. The step summary that it printed::

   kit                  pass     0 min 01 s
   lane-handoff         pass    67 min 01 s
   skew-lane            pass     0 min 19 s
   signoff-lane         FAIL    16 min 27 s
   scan-shift-lane      pass     0 min 23 s
   check-floorplan      pass     0 min 02 s
   four-state           pass     0 min 01 s
   antenna-lane         pass     5 min 24 s
   cts-top              pass     9 min 17 s
   route-top            pass    29 min 14 s
   final-top            pass     2 min 41 s
   eco-top              pass    50 min 43 s
   top-handoff          pass     1 min 14 s
   signoff-top          FAIL    14 min 15 s
   check-floorplan-top  pass     0 min 02 s
   scan-shift-top       pass     1 min 37 s
   skew-top             pass     0 min 40 s
   antenna-top          pass    14 min 51 s
   check-withdrawn      pass     0 min 04 s
   flat-timing          pass     1 min 34 s
   check-em             pass     0 min 49 s
   check-ir-split       pass     0 min 00 s
   handoff              pass     0 min 01 s
   check-handoff        pass     0 min 33 s
   SIGNOFF BUILD FAIL: 2 of 24 steps failed

Every layout step and every one of the project's scripts passed. The two
sign-off runs failed as follows::

   FAIL  gatesim      4 of 8 items passed, 457 s
           fail final/test=drain: fails from seed1, seed2, seed3, ones: BENCH FAIL [43480]
             hxe_lane_tb.u_lane_check: in reset drain_valid 0 stat_processed 0
             stat_collision 0 stat_overflow 0 scan_out 3, ...
   SIGNOFF FAIL hxe_lane (not signed off): 29 passed; failed: gatesim; ...

   FAIL  levels       0 of 1 items passed, 0 s
           fail hxe_lane: build/signoff/hxe_lane/report.json says FAIL
   SIGNOFF FAIL hxe_top (not signed off): 30 passed; failed: levels; ...

Cause and fix
~~~~~~~~~~~~~

The lane's port check in the bench holds every lane output at its reset
value while ``rst_n`` is low, as the interface table's column "In reset"
gave it, and that column gave ``scan_out`` 0. The RTL ties ``scan_out`` to
0, so the RTL and the synthesized netlist pass. In the final netlist each
``scan_out`` bit is the last flip-flop of its chain, which need not have a
reset, and it read 1 or 3 in reset in four of the eight final-netlist runs.
No other output was reported. The top failed only because its ``levels``
check reads the lane's sign-off verdict.

The column was wrong for the netlist: a scan output has no functional
value, and the bench reads it only while shifting (``make scan-shift-lane``
and ``make scan-shift-top`` pass). Commit ``db27e5e`` gives ``scan_out``
no defined value in reset in the interface table at both levels and leaves
it out of the lane's reset check; ``drain_valid`` and the three ``stat_*``
outputs are still checked. The change is in the testbench and the
documents only, so no database depends on it.

Sign-off runs on the same databases with the fixed bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run`` of both levels was repeated at commit ``db27e5e`` on the
databases of signoff-build-2::

   PASS  gatesim      8 of 8 items passed, 538 s
   SIGNOFF PASS hxe_lane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   PASS  gatesim      22 of 22 items passed, 386 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS hxe_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The mutant scores are unchanged: the lane keeps its three survivors of
earlier runs, and no mutant touches ``scan_out``.

Closing rounds against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each pass of a round judges its routed result on its own extraction,
made in a session of its own (review row S14). Sign-off's figures for the
first rounds come from ``signoff run --only slack -D variant=eco`` on the
same build; those for the second rounds from the whole runs above. Setup is
the functional mode's worst at slow, hold the worst at fast.

.. list-table::
   :header-rows: 1

   * - Round
     - Before, on sign-off's extraction of the input (ns)
     - Round's final figure (ns)
     - Sign-off (ns)
     - Difference (ns)
     - Changed nets, extracted / estimated wire (fF)
   * - Lane round 1
     - setup -0.76, hold 0.00
     - setup +0.145, hold +0.046 (pass 2)
     - setup +0.145, hold +0.041
     - 0.000, 0.005
     - pass 1: 395 nets, 11,848 / 10,955; pass 2: 9 nets, 580 / 570
   * - Lane round 2
     - setup +0.15, hold +0.05
     - setup +0.203, hold +0.046 (pass 1)
     - setup +0.203, hold +0.040
     - 0.000, 0.006
     - 193 nets, 9,828 / 10,730
   * - Top round 1
     - setup -0.40, hold -0.01
     - setup +0.147, hold +0.050 (pass 1)
     - setup +0.147, hold +0.050
     - 0.000, 0.000
     - 69 nets, 6,320 / 5,610
   * - Top round 2
     - setup +0.15, hold +0.05
     - setup +0.149, hold +0.048 (pass 1)
     - setup +0.149, hold +0.048
     - 0.000, 0.000
     - 51 nets, 5,614 / 5,296

Every round's figure lies within 6 ps of sign-off's. The lane's second
round still estimates its pre-route repair with the platform's wire
capacitance scaled by 1.4, the 90th percentile of sign-off's extraction over
the estimate on all of the first round's changed nets above 10 fF, as the
Makefile states. That factor now steers only the repair; the
round's judgement is its extraction, on which the 193 changed nets carried
0.92 times the scaled estimate (9,828 of 10,730 fF), that is 1.28 times the
unscaled one.

The lane's rounds gave the same figures, to the fF and the changed-net
count, as the rounds run step by step with ``make eco-lane`` in the build of
signoff-build-1 with commit ``1c5ea81`` (``runs/signoff_build.rst``). That
build folder was lost with the machine, so the databases themselves were
not compared.

Crossing skew
~~~~~~~~~~~~~

``make skew-top`` on the sign-off extraction of each run, with the current
script. Before is top-eco-7 (flow of ``b42dd2e``); after is
signoff-build-2, with the crossing group's own tree and the rounds' clock
trim (review row S12). The trim of round 1 took one stage out of the group
tree and three out of the ``aclk`` chain, and round 2 added one on
``aclk``.

.. list-table::
   :header-rows: 1

   * - Pairs
     - Corner
     - Before: range (ns), over 150 ps
     - After: range (ns), over 150 ps
   * - ``aclk`` to ``clk``, 434 register pairs
     - slow
     - -0.393 to +0.038, 257
     - -0.069 to +0.080, 0
   * - ``clk`` to ``aclk``, 214 register pairs
     - slow
     - +0.214 to +0.384, 214
     - +0.023 to +0.063, 0
   * - ``aclk`` to ``clk``
     - fast
     - -0.147 to +0.091, 0
     - +0.010 to +0.086, 0
   * - ``clk`` to ``aclk``
     - fast
     - +0.060 to +0.141, 0
     - -0.035 to -0.012, 0
   * - Shadow clock gate, 2 pairs, reported apart
     - slow
     - -0.838 to -0.829; enable setup 1.265, hold 1.489
     - -0.797 to -0.792; enable setup 1.611, hold 1.885
   * - Shadow clock gate
     - fast
     - not recorded
     - -0.303 to -0.301; enable setup 5.850, hold 0.705

The worst register pair is 0.080 ns at slow and 0.086 ns at fast, against
150 ps. Hold buffers on the crossing paths: 170 and 1 before, 158 and 0
after, in the two directions. The ``aclk`` to ``clk`` buffers were put in
by the tree step's hold repair, before the rounds' trim brought the pairs
together, and no round takes a hold buffer out.

Antennas
~~~~~~~~

Lane round 2 put diodes at the SRAM pins ``A_BM[11]`` (net ``net1968``)
and ``A_DIN[38]``, and top round 2 at ``u_lane2/in_sin[3]``,
``u_lane2/in_cos[13]`` and the hold delay cell on ``order_margin[7]``, the
gates that the strict deck reported on each round's input. On the final GDS
of both levels the strict deck reports no gate at all::

   antenna: 0 gate shapes reported, 0 over 200, 0 over 220

Other figures
~~~~~~~~~~~~~

- Flat timing of the top with the four lanes' netlists and extractions:
  setup +0.149 ns at slow, hold +0.048 ns at fast, in both modes.
- IR drop: lane 0.555% (VSS), top 0.308% (VDD), 0.863% together, against
  3%.
- Electromigration: worst segment at 0.306 of its limit in the lane and
  0.255 in the top (Metal1), TopMetal1 at 0.077.
- Scan shift: 9 chains of 2,867 or 2,868 ``clk`` flops and 341 ``aclk``
  flops at the top, 2 chains in the lane, all shift.
- Hand-off read back: pins, GDS, netlists, manifest and the boundary timing
  of every port group within tolerance (``HANDOFF CHECK PASS``).

The top's hold at fast is +0.048 ns, 6 ps less than the +0.054 ns of
top-eco-7. Its worst path is inside the result queue (slot 33 to slot 32,
``value[21]``). The second round repairs hold to a 0.05 ns margin on its
estimate and stops when its extraction shows no miss, so it accepts a path
that the routing brought 2 ps under the margin.

signoff-build-3
---------------

``make signoff`` was run again at commit ``14bd53a`` (the corrected bench,
and ``--record`` on both sign-off runs) in signoff-build-2's build folder,
so that make would redo only what the change touched. The step summary::

   kit                  pass     0 min 00 s
   lane-handoff         pass     0 min 46 s
   skew-lane            pass     0 min 19 s
   signoff-lane         pass    16 min 02 s
   scan-shift-lane      pass     0 min 21 s
   check-floorplan      pass     0 min 01 s
   four-state           pass     0 min 01 s
   antenna-lane         pass     5 min 52 s
   cts-top              pass     9 min 40 s
   route-top            pass    30 min 16 s
   final-top            pass     2 min 58 s
   eco-top              pass    55 min 46 s
   top-handoff          pass     1 min 08 s
   signoff-top          pass    12 min 32 s
   check-floorplan-top  pass     0 min 01 s
   scan-shift-top       pass     1 min 34 s
   skew-top             pass     0 min 37 s
   antenna-top          pass    14 min 52 s
   check-withdrawn      pass     0 min 04 s
   flat-timing          pass     1 min 34 s
   check-em             pass     0 min 49 s
   check-ir-split       pass     0 min 00 s
   handoff              pass     0 min 00 s
   check-handoff        FAIL     0 min 33 s
   SIGNOFF BUILD FAIL: 1 of 24 steps failed

The lane was not rebuilt. ``lane-handoff`` took 46 s, and its view step,
which runs every time, wrote views equal by SHA-256 to those in
signoff-build-2's manifest. The lane's sign-off ended in SIGNOFF PASS with 29
checks passed and the same figures as before (setup +0.203 ns, hold
+0.040 ns).

The top was rebuilt from synthesis, because the rewritten lane views carried
new dates. Synthesis, floorplan and placement repeated signoff-build-2 exactly
(the flow's hash of every stage up to detailed placement is equal), but the clock
tree step did not::

   signoff-build-2:
   Clock tree: 261 free and 177 gated clk crossing registers, free less gated mean -0.363 to -0.163 ns slow, ...
   Clock tree: crossing group built, free less gated mean -0.294 to -0.246 ns slow, -0.135 to -0.085 ns fast
   signoff-build-3:
   Clock tree: 261 free and 177 gated clk crossing registers, free less gated mean -0.363 to -0.163 ns slow, ...
   Clock tree: crossing group built, free less gated mean -0.295 to -0.216 ns slow, -0.134 to -0.063 ns fast

The crossing group's tree differs between the two runs. ``crossing_pairs`` in
``flow/hxe_top/crossing.tcl`` returns the pairs through ``lsort -unique`` on
lists of OpenSTA pin handles, whose text is a memory address, so the order
of the free registers changes from run to run. ``split_by_place`` then sorts
them by one coordinate with a stable sort, and registers at the same
coordinate keep that order and fall into different groups. The order must
come from the pins' names. This was found by reading the code after the run
and has not been changed yet, because it changes the top's layout and needs
a whole ``make signoff`` of its own.

From the tree on, the top of signoff-build-3 is a different layout:

.. list-table::
   :header-rows: 1

   * - Top figure
     - signoff-build-2
     - signoff-build-3
   * - Round 1, own extraction (setup, hold, ns)
     - +0.147, +0.050 (1 pass)
     - +0.106, +0.034 (2 passes)
   * - Round 2, own extraction (setup, hold, ns)
     - +0.149, +0.048
     - +0.105, +0.037
   * - Sign-off (setup at slow, hold at fast, ns)
     - +0.149, +0.048
     - +0.105, +0.037
   * - Crossing pairs at slow, ``aclk`` to ``clk`` and back (ns)
     - -0.069 to +0.080, +0.023 to +0.063
     - -0.130 to +0.046, +0.040 to +0.130
   * - Crossing pairs at fast (ns)
     - +0.010 to +0.086, -0.035 to -0.012
     - -0.012 to +0.071, -0.047 to +0.010
   * - Round 2 antenna diodes
     - 3
     - 4
   * - Cell area (um2), wire length (um)
     - 902,018, 2,541,202
     - 901,887, 2,539,800

Both sign-off runs of signoff-build-3 ended in SIGNOFF PASS (29 checks for
the lane, 30 for the top), and every project script passed: crossing skew
(worst pair 0.130 ns at slow, 0.071 ns at fast), the strict antenna deck (no
gate reported), flat timing (setup +0.105 ns at slow, hold +0.052 ns at fast
in both modes), electromigration, the IR split (0.863%), scan shift and the
floorplan checks. The one failure is ``check-handoff``::

   FAIL the hand-off was collected from a tree with changes (modified)
   check-handoff: manifest FAIL
   check-handoff: gds pass
   check-handoff: netlists pass
   check-handoff: pins pass
   check-handoff: timing pass
   HANDOFF CHECK FAIL: 1 findings

The ``--record`` that ``14bd53a`` gave the build's sign-off runs wrote
``runs/signoff.csv`` into the checkout, so the hand-off was collected from a
modified tree, which the check rightly refuses. ``7e56865`` takes
``--record`` out of the build again. The figures in ``runs/signoff.csv``
come from ``signoff run --record`` on signoff-build-2's databases at
``db27e5e``, and the tables of the README cite signoff-build-2, because it is
the build that started from an empty folder.

Still open
----------

- The top's crossing tree must take its order from pin names, and then one
  whole ``make signoff`` from an empty folder must pass every step and be
  repeated to show the same top.
- The view step should replace a view only when its content changes, so
  that a later ``make`` does not rebuild the top.
- The top's hold at fast is +0.048 ns in signoff-build-2 and +0.037 ns in
  signoff-build-3, under the +0.054 ns of top-eco-7.
