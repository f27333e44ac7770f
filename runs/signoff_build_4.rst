Whole sign-off builds, signoff-build-4 and signoff-build-5
==========================================================

signoff-build-4
---------------

``make signoff`` was started on a fresh clone of commit ``20e5c8c`` with
``build/`` a new, empty link under ``/var/cache``, with the thread counts
that ``make/signoff.mk`` sets. The commit orders the crossing pairs by pin
names (review row S16), writes the lane's views to a folder of their own
and replaces them only on a change of content (S17), and lets the top's
second round repair hold until its own extraction shows 0.055 ns (S18). The
run took 3 hours 28 minutes. Its step summary::

   kit                  pass     0 min 01 s
   lane-handoff         pass    60 min 30 s
   skew-lane            pass     0 min 20 s
   signoff-lane         pass    16 min 28 s
   scan-shift-lane      pass     0 min 21 s
   check-floorplan      pass     0 min 02 s
   four-state           pass     0 min 01 s
   antenna-lane         pass     5 min 36 s
   cts-top              pass     9 min 30 s
   route-top            pass    28 min 23 s
   final-top            pass     2 min 58 s
   eco-top              pass    54 min 48 s
   top-handoff          pass     1 min 08 s
   signoff-top          pass    12 min 19 s
   check-floorplan-top  pass     0 min 02 s
   scan-shift-top       pass     1 min 34 s
   skew-top             pass     0 min 40 s
   antenna-top          FAIL    14 min 55 s
   check-withdrawn      pass     0 min 03 s
   flat-timing          pass     1 min 27 s
   check-em             pass     0 min 53 s
   check-ir-split       pass     0 min 00 s
   handoff              pass     0 min 01 s
   check-handoff        pass     0 min 32 s
   SIGNOFF BUILD FAIL: 1 of 24 steps failed

Both sign-off runs passed::

   SIGNOFF PASS hxe_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults

The one failure is the strict antenna deck on the top's final GDS::

   hxe_top gate shape at 2036.3, 1078.1 um: cumulative ratio 260.8 (Ant.b_Metal3), over the limit
   hxe_top gate shape at 2042.5, 1051.4 um: cumulative ratio 226.1 (Ant.b_Metal3), over the limit
   antenna: 4 gate shapes reported, 4 over 200, 4 over 220

Cause and fix
~~~~~~~~~~~~~

Both shapes are the inputs of two delay cells, ``hold11367`` and
``hold11361``, that the second round's hold repair put on
``lane2_drain_data[109]``, a net that ``u_lane2`` drives. The routing step
puts a diode beside every top gate that a lane drives, but these gates came
later. The lane's driver is joined to the net only through the lane's own
metal, which the deck does not credit at the top, and the flow's
``check_antennas`` does not see the lane's side at all. The second round
places diodes only at the gates that the deck reported on its input, so it
could not catch gates that it made itself.

Commit ``208a9a9`` adds a third round at the top (variant ``eco3``). It
reads the deck's report on the second round's GDS, puts a diode at each
reported gate before any parasitics are set, repairs only what falls under
the second round's accepted figures, and leaves the crossing trim alone.
Sign-off now judges ``eco3``. The first attempt stopped at once
(``invalid command name "NULL"`` at the first diode), because the name
``antenna_eco_diode_0`` was taken by the second round's diode and
``dbInst_create`` returned no instance. Commit ``6f95cfa`` numbers a round's
diodes on from the highest taken. The lane's and the second round's diodes
keep their names, so neither layout changes.

Same databases as the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every database below was compared by SHA-1 with the one that an earlier
build made. The lane's flow did not change since ``e2b561a``, and the top's
flow did not change through its first round except for the order of the
crossing pairs.

.. list-table::
   :header-rows: 1

   * - Database
     - signoff-build-4 against
     - Result
   * - Lane ``base``, ``eco`` and ``eco2`` final databases, final netlist,
       abstract and fast Liberty
     - signoff-build-2 (clean clone of ``e2b561a``, empty folder)
     - equal
   * - Top synthesis, floorplan and placement
     - signoff-build-3
     - equal
   * - Top clock tree (``4_1_cts.odb``, SHA-1 ``f24d3553``)
     - signoff-build-3, and two runs of the clock tree step at 3 threads
       from signoff-build-3's placement with the name order
     - equal
   * - Top global and detailed route, final database
     - signoff-build-3
     - equal
   * - Top first round (``eco/6_final.odb``)
     - signoff-build-3
     - equal

signoff-build-3 ran with the handle order and still made this tree.
signoff-build-2's tree is different (its first round's netlist drives
``crossing_clk_buf_0_0`` from ``crossing_clk_buf_1_2`` where the others use
``crossing_clk_buf_1_1``). The handle order gave two trees in two runs,
and the three runs with the name order all gave signoff-build-3's. The lane of signoff-build-4 is
therefore the same layout as that of signoff-build-2, and its top the same
as signoff-build-3's up to the second round, which changed with S18.

Closing rounds against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is the functional mode's worst at slow, hold the worst at fast. The
lane's rounds are the same databases as those of signoff-build-2, so their
figures are those in ``runs/signoff_build_2.rst``.

.. list-table::
   :header-rows: 1

   * - Round
     - Round's final figure (ns)
     - Sign-off (ns)
     - Changed nets, extracted / estimated wire (fF)
   * - Top round 1
     - setup +0.106, hold +0.034 (pass 2)
     - setup +0.106, hold +0.034
     - pass 1: 60 nets, 5,155 / 4,462; pass 2: 11 nets, 321 / 279
   * - Top round 2
     - setup +0.104, hold +0.065 (pass 2)
     - setup +0.104, hold +0.065
     - pass 1: 111 nets, 7,768 / 6,900; pass 2: 10 nets, 300 / 242

The second round's first pass read hold +0.042 ns on its extraction, under
the 0.055 ns that it now accepts, so it repaired again and its second pass
read +0.065 ns. Sign-off agrees to the picosecond on both rounds. The
first round's sign-off figure comes from ``signoff run --only slack -D
variant=eco`` on the same build.

Figures of signoff-build-4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- Lane: setup +0.203 ns at slow, hold +0.184 ns slow and +0.040 ns fast,
  IR 0.555%, as in signoff-build-2.
- Top (``eco2``): setup +0.104 ns at slow, hold +0.175 ns slow and
  +0.065 ns fast, IR 0.308%, 0.863% with the lane's.
- Flat timing, both modes: setup +0.104 ns at slow, hold +0.056 ns at fast
  (a lane scan path), 0 failing endpoints.
- Electromigration: TopMetal1 at 0.077 and TopMetal2 at 0.060 of the
  limit, every segment and via within it.
- Scan shift: 8 ``clk`` chains of 2,867 or 2,868 flops and 1 ``aclk``
  chain of 341, all shift.
- Hand-off read back: ``HANDOFF CHECK PASS: manifest, gds, netlists, pins,
  timing``.

Crossing skew, ``make skew-top`` on sign-off's extraction of ``eco2``:

.. list-table::
   :header-rows: 1

   * - Pairs
     - Corner
     - signoff-build-2: range (ns), over 150 ps
     - signoff-build-4: range (ns), over 150 ps
   * - ``aclk`` to ``clk``, 434 register pairs
     - slow
     - -0.069 to +0.080, 0
     - -0.128 to +0.045, 0
   * - ``clk`` to ``aclk``, 214 register pairs
     - slow
     - +0.023 to +0.063, 0
     - +0.038 to +0.128, 0
   * - ``aclk`` to ``clk``
     - fast
     - +0.010 to +0.086, 0
     - -0.013 to +0.070, 0
   * - ``clk`` to ``aclk``
     - fast
     - -0.035 to -0.012, 0
     - -0.049 to +0.008, 0
   * - Shadow clock gate, 2 pairs, reported apart
     - slow
     - -0.797; enable setup 1.611, hold 1.885
     - -0.836; enable setup 1.374, hold 1.967

Hold buffers on the crossing paths are 158 and 1. The worst pair is
0.128 ns at slow, against 150 ps.

signoff-build-5
---------------

``make signoff`` was run at commit ``6f95cfa`` in the same clone, brought
to that commit with a clean tree, and in signoff-build-4's folder, so that
make redid only what the change touched. Its step summary::

   kit                  pass     0 min 00 s
   lane-handoff         pass     0 min 44 s
   skew-lane            pass     0 min 19 s
   signoff-lane         pass    15 min 35 s
   scan-shift-lane      pass     0 min 24 s
   check-floorplan      pass     0 min 02 s
   four-state           pass     0 min 00 s
   antenna-lane         pass     5 min 18 s
   cts-top              pass     0 min 05 s
   route-top            pass     0 min 06 s
   final-top            pass     0 min 21 s
   eco-top              pass     9 min 47 s
   top-handoff          pass     1 min 06 s
   signoff-top          FAIL    46 min 10 s
   check-floorplan-top  pass     0 min 02 s
   scan-shift-top       pass     2 min 18 s
   skew-top             pass     0 min 46 s
   antenna-top          pass    20 min 01 s
   check-withdrawn      pass     0 min 07 s
   flat-timing          pass     2 min 02 s
   check-em             pass     0 min 59 s
   check-ir-split       pass     0 min 00 s
   handoff              pass     0 min 01 s
   check-handoff        pass     0 min 36 s
   SIGNOFF BUILD FAIL: 1 of 24 steps failed

The lane's view step wrote the four views again, found each equal to the
one beside the database, and left them and their dates in place::

   Views: hxe_lane.lef unchanged
   Views: hxe_lane_slow.lib unchanged
   Views: hxe_lane_fast.lib unchanged
   Views: hxe_lane_typ.lib unchanged

The top's steps up to its second round therefore found their databases up
to date (``cts-top`` 4 s, ``route-top`` 6 s), which signoff-build-3 could
not (review row S17). The third round put two diodes on
``lane2_drain_data[109]``, beside ``hold11367`` and ``hold11361``, and
read setup +0.104 ns and hold +0.065 ns on its own extraction of the one
net that it routed again (45 fF extracted against 58 fF estimated).

The top's sign-off failed::

   FAIL  drc          3 of 4 items passed, 2762 s
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (3542.55, 2465.24) in hxe_top, ...
   ERROR lvs          10 of 11 items passed, 547 s
           error inside/hxe_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
           fail hxe_lane: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 19 items passed, 0 s
           fail power_mw: 54.404, recorded as 291.72 (within 5.83)
   SIGNOFF FAIL hxe_top (not signed off): 27 passed; failed: drc, lvs, levels, record

With nothing to rebuild, the top reached its sign-off about 3 minutes after
the lane's had started, while the lane's run folder was still empty. The
top's run then found no run that had judged the lanes, so it checked their
layout as its own (the off-grid Metal1 pin shapes lie in the lanes),
compared them at transistor level, and left their power out (54.4 mW
against 291.7 mW). In signoff-build-2 and signoff-build-4 the lane's run
had ended long before. The build's order did not say that the top's
sign-off waits for the lane's, and commit ``45eaa30`` adds that.

The top's sign-off was then run again on the same databases, after the
lane's had passed, and the steps that read it were run again in the same
clone::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS hxe_top: 31 passed; not applicable: frozen, rebuilt, faults

   flat-timing      pass   2 min 03 s   setup +0.104 ns slow, hold +0.056 ns fast, both modes
   check-em         pass   0 min 58 s   top Metal1 0.256, TopMetal1 0.077, TopMetal2 0.060 of the limit
   check-ir-split   pass   0 min 00 s   lane 0.555%, top 0.308%, 0.863% together
   handoff          pass   0 min 01 s
   check-handoff    pass   0 min 37 s   HANDOFF CHECK PASS: manifest, gds, netlists, pins, timing

The second run took 13 minutes (drc 793 s against 2,762 s when it checked
the lanes' layout too). Every step of the build has therefore passed on
these databases, but not within one invocation of ``make signoff``.

Figures of signoff-build-5
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Top
   * - Setup at slow, functional (ns)
     - +0.203
     - +0.104
   * - Hold at slow and fast (ns)
     - +0.184, +0.040
     - +0.175, +0.065
   * - Shift mode setup at slow, hold at fast (ns)
     - +0.315, +0.040
     - +17.411, +0.065
   * - Static IR drop
     - 0.555%
     - 0.308% (0.863% together)
   * - Power at the workload (mW)
     - 59.3
     - 291.7, lanes included
   * - Cells placed, cell area (um2)
     - 32,291, 579,998
     - 49,703, 902,252
   * - Strict antenna deck
     - no gate reported
     - no gate reported
   * - Crossing skew, worst register pair (ns)
     -
     - 0.128 slow, 0.070 fast, 0 of 648 pairs over 0.150

``make skew-top`` in signoff-build-5 read the same crossing figures as in
signoff-build-4, since the third round changed no clock net. The lane's figures are those of
signoff-build-2, from the same databases.

Still open
----------

- No single ``make signoff`` from an empty folder has passed every step.
  The next whole run, at or after ``45eaa30``, must start from an empty
  folder and should rebuild signoff-build-5's databases, since the flow
  that made them has not changed since.
- The top's ``aclk`` to ``clk`` crossing paths carry 158 hold buffers from
  the tree step's hold repair.
