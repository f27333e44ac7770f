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
