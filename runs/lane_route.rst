Lane routing and sign-off
=========================

lane-route-1
------------

This run continues lane-cts-3 in the same build folder at 8 threads:
detailed routing, antenna repair, fill cells, the final report, the GDS and
the hand-off views. Global routing used adjustments of 0.65 on Metal2, 0.5 on
Metal3 and 0.15 above, on the cells' own tracks, and routed signals on Metal2
to Metal5 only. The router converged in five iterations::

   [INFO DRT-0199]   Number of violations = 12851.
   [INFO DRT-0199]   Number of violations = 4741.
   [INFO DRT-0199]   Number of violations = 4559.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:39:46, elapsed time = 00:22:20, memory = 2191.27 (MB), peak = 2612.14 (MB)

Antenna repair then found 34 nets and needed four more rounds, each with a
detailed route of about five minutes, before ``check_antennas`` was clean
(51 diodes in all after routing, 7 at global route). The whole routing step
took 55 minutes. Fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only.

The full sign-off run (``build/signoff/hxe_lane_full``, 38 minutes, of which
DRC took 36) ended in SIGNOFF FAIL: 25 checks passed, among them drc, lvs,
routing, antenna, grid, ir, power, equiv, rtl, gatesim, clocks and sdc, and
four failed:

* slack: setup at the slow corner, -0.316 ns from ``u_ports/valid_q``
  through the bank select to the write-data register ``g_bank[0].data_q[120]``
  (the path of lane-place-1), 32 endpoints, -3.97 ns in all. The flow's own
  nominal extraction gave +0.09 ns. Hold at the input port registers
  ``u_ports/*``, -0.026 ns at ``cos_q[10]`` at the fast corner (21
  endpoints), -0.016 ns at slow and -0.007 ns at typical.
* electrical: at the slow corner, 10 pins over the slew limit (worst a
  861 um net of an ``sg13g2_a22oi_1`` into ``word_r2[73]``, 2.81 ns against
  2.51 ns, then SRAM data inputs at up to 0.69 ns against 0.595 ns, each driven
  by a write-data register ``sg13g2_sdfrbpq_1`` that also feeds a scan input
  up to 170 um away), and 6 read-data register outputs over 300 fF (worst
  316.5 fF at ``g_bank[0].read_data_bank_q[83]``).
* structure: ``in_line_start`` is an unread input, which the lane's RTL does
  not use and the configuration does not list.
* record: ``runs/signoff.csv`` has no row for the lane yet.

The DRC deck's back-end report (``drc/back.lyrdb``) still holds 1,288
``M2.b`` markers, all on the line y = 644.94 um where the even-high and
odd-low memories stand back to back, which the drc check did not count. They
have not been examined further.

Cause of the timing misses. Each of these passed the flow's last repair, at global-route
parasitics, with margins of 0.2 ns for setup and 0.1 ns for hold and none for
slew or capacitance. Sign-off's slow corner extraction, with maximum RC,
costs the write-data path about 0.4 ns against the flow's nominal extraction.
The extracted parasitics also moved the port registers' clock later than the
reference register at the mean arrival, and lengthened the slews of long nets
on weak drivers.

.. list-table::
   :header-rows: 1

   * - Figure (lane-route-1)
     - Value
   * - Router violations after detailed routing
     - 0
   * - Antenna violations
     - 0
   * - Wire length (um), vias
     - 1,780,966, 192,139
   * - Cell area without fill (um2), utilization
     - 1,147,940, 59%
   * - Setup / hold WNS, flow's final report (ns)
     - +0.088 / -0.025
   * - Detailed routing time, with antenna rounds (min)
     - 22, 55

lane-repair-1
-------------

A repair round was tried on the routed lane in a variant of its own
(``eco``). In one OpenROAD session it read the sign-off run's extracted
parasitics at both corners, removed the fill, repaired slew, capacitance and
fanout with a 15% margin and hold with a 0.06 ns margin, legalized, took the
wires off every net whose pins changed or moved (283 nets), routed them again
and filled::

   [INFO RSZ-0034] Found 29 slew violations.
   [INFO RSZ-0035] Found 2 fanout violations.
   [INFO RSZ-0038] Inserted 28 buffers in 52 nets.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 2 net violations.

Both databases were then timed at each corner alone, on the flow's own
extraction (``6_final.spef``), which the table below compares:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-repair-1
   * - Setup WNS, slow (ns)
     - +0.09
     - -0.33 (TNS -4.73, ``g_bank[0].data_q``)
   * - Hold WNS, slow / fast (ns)
     - -0.02 / -0.03
     - +0.07 / +0.06
   * - Max slew misses, slow
     - 6
     - 1 (``A_DIN[45]``, 0.65 ns)
   * - Fanout misses
     - 1
     - 0
   * - Antenna violations
     - 0
     - 2

The round cost the write-data paths 0.42 ns of setup, because it repaired
slew and hold without a setup check, and it has no antenna repair. It is
not part of the flow. The next attempt should repair setup in the same round
and rerun antenna repair before the fill.

lane-route-2
------------

The RTL of commit ``965885b`` selects the write data and address of each bank
by the write-back's target bank instead of the final write decision, so the
collision compare no longer drives the 128-bit write-data multiplexers. The
same commit parts the two middle memories by one row (3.78 um), because the
deck's back-end report of lane-route-1 held 1,288 ``M2.b`` markers on their
common edge, each a pair of Metal2 edges 0.05 um apart::

   edge-pair: (696.405,644.915;696.605,644.915)|(696.605,644.965;696.405,644.965)

Repair margins went up to 0.5 ns for setup, 0.15 ns for hold and 20% for
slew and capacitance. The lane ran from synthesis to GDS with
``make lane-handoff NUM_CORES=6`` in 68 minutes, of which detailed routing
with two antenna rounds took 41. The outline is unchanged (core
1,528.80 x 1,273.86 um).

Sign-off (``build/signoff/hxe_lane_r2``) passed DRC with no marker in any of
the deck's reports, and LVS. Setup had moved to the read-data multiplexer::

   fail setup/func/slow_1p08V_125C: -0.65047 ns (at least 0),
     u_store/forward_hit_r1$_DFF_PN0_/Q to u_store/word_r2[34]$_DFF_P_/D;
     7 of 8332 endpoints miss, by 1.471 ns in all

Its last two gates drive 218 fF and 113 fF with ``sg13g2_a21oi_1`` and
``sg13g2_a22oi_1`` (slews of 2.77 ns and 1.57 ns), nets that the flow's
estimate had kept under its limits. Hold missed by 0.046 ns at the fast
corner on 34 input-port registers, and 12 slew and 4 capacitance pins were
over their limits.

lane-eco-1 and lane-eco-2
-------------------------

A closing round (``flow/common/eco.tcl``, ``make eco-lane``) now follows
the flow's finish step. It reads sign-off's extracted parasitics of the
routed lane at both corners, repairs slew and capacitance, then setup, then
hold, legalizes, takes the wires off every net whose pins changed or moved,
routes them again with antenna repair, fills and writes a new flow variant,
from which the flow's own final report and GDS steps run. Its timing before
the edits matched sign-off's (setup -0.65 ns, TNS -1.47 ns).

lane-eco-1 (variant ``eco``, from lane-route-2) inserted 12 buffers and 76
hold buffers, resized 7 cells and routed 307 nets again in about 25 minutes::

   [INFO RSZ-0038] Inserted 12 buffers in 29 nets.
   [INFO RSZ-0032] Inserted 76 hold buffers.
   ECO: 307 nets to route again
   [INFO ANT-0002] Found 0 net violations.

Sign-off (``build/signoff/hxe_lane_eco1``) then passed hold at every corner,
and setup missed only on two input-port paths by up to 0.105 ns
(``in_cos[4]`` to ``u_ports/cos_q[4]``), which the round's hold buffers had
lengthened while it was allowed to spend setup down to zero under estimated
wires. Two SRAM data inputs were over their 0.595 ns slew limit (0.647 ns)
and one write-data register drove 353 fF.

lane-eco-2 (variant ``eco2``) repeats the round on lane-eco-1 with sign-off's
parasitics of that variant, 20% slew and capacitance margins, and 0.1 ns of
setup kept while hold is repaired. It inserted 15 buffers and one hold
buffer and routed 76 nets again. The round took 41 minutes, most of them in
detailed routing with two antenna rounds::

   [INFO RSZ-0038] Inserted 15 buffers in 28 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 76 nets to route again
   [INFO ANT-0002] Found 0 net violations.

Sign-off of lane-eco-2 (``build/signoff/hxe_lane``, 45 minutes at ``-j 5``)
met every check. The margins are thin: setup +0.031 ns at the slow corner
and hold +0.038 ns at the fast corner. Its figures are recorded in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-route-1
     - lane-route-2
     - lane-eco-1
     - lane-eco-2
   * - Setup WNS, slow (ns)
     - -0.316
     - -0.650
     - -0.105
     - +0.031
   * - Setup endpoints missing
     - 32
     - 7
     - 2
     - 0
   * - Hold WNS, fast (ns)
     - -0.026
     - -0.046
     - +0.037
     - +0.038
   * - Slew / capacitance pins over, slow
     - 10 / 6
     - 12 / 4
     - 2 / 1
     - 0 / 0
   * - DRC, LVS
     - 0, clean (1,288 ``M2.b`` in the back-end report)
     - 0, clean (no marker)
     - 0, clean
     - 0, clean

lane-route-3, lane-eco-3 and lane-eco-4
---------------------------------------

The build folder was lost with its machine, so the lane was built again
from a clean folder with ``make lane-handoff NUM_CORES=8`` (RTL of commit
``5cc217c``, flow of commit ``a189efe``, whose lane steps equal those of
lane-eco-2). Synthesis, placement, the tree and routing (lane-route-3)
gave the same timing as lane-route-2, as far as it was read: the closing
round read setup -0.65 ns and TNS -1.47 ns before its edits, as it did then,
and made the same first repairs. Synthesis to the
routed lane and its final report took 37 minutes.

The rounds differ a little from lane-eco-1 and lane-eco-2, because the round
now also routes again the nets of resized cells (``runs/top_route.rst``,
closing round). The first try of lane-eco-3 was lost: the round's script
was edited while it ran, and OpenROAD reads a script line by line, so it
stopped at its end with a Tcl error. The second try and lane-eco-4 ran on
the committed script::

   lane-eco-3  [INFO RSZ-0038] Inserted 12 buffers in 29 nets.
               [INFO RSZ-0032] Inserted 76 hold buffers.
               ECO: 332 nets to route again
   lane-eco-4  [INFO RSZ-0038] Inserted 15 buffers in 28 nets.
               [INFO RSZ-0032] Inserted 1 hold buffers.
               ECO: 97 nets to route again

The whole sign-off run of lane-eco-4 (``signoff run signoff/hxe_lane.toml
-j 4 --record``, 37 minutes, alongside the top's flow) ended in SIGNOFF
PASS with 28 checks passed, and wrote its figures to ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-eco-2
     - lane-eco-4
   * - Setup WNS, slow (ns)
     - +0.031
     - +0.027
   * - Hold WNS, fast (ns)
     - +0.038
     - +0.039
   * - Power (mW)
     - 58.84
     - 58.85
   * - Cell area (um2)
     - 575,000
     - 575,005
   * - Wire (um)
     - 1,991,370
     - 1,991,350

The top of top-route-7 is built on the views of lane-eco-4.

lane-route-4, lane-eco-5, lane-eco-6 and lane-eco-7
---------------------------------------------------

The build folder was lost again with its machine, so the lane was built
once more from a clean folder with ``make lane-handoff NUM_CORES=8``, on
the frozen RTL and the flow of commit ``8826fb4``. Synthesis now gives
21,969 cells where it gave 21,931 on the RTL of commit ``5cc217c``, and
the outline follows the netlist, so the die is one site wider (1,549.44 x
1,296.54 um). Synthesis to the routed lane (lane-route-4) took 22 minutes
and its final report read -0.08 ns.

The closing rounds now estimate the nets that they change from placement
and remove runs of resizer buffers in series (``runs/top_rebuild.rst``).
The first round, lane-eco-5, read -0.76 ns before its edits and +0.08 ns
after them, with 20 buffers, 10 resized cells, 58 hold buffers and 395
nets routed again. The second round, lane-eco-6, read -0.195 ns before its
edits on sign-off's parasitics and +0.21 ns after them, but sign-off
failed it::

   fail setup/func/slow_1p08V_125C: -0.26313 ns (at least 0),
     u_store/read_bank_r1$_DFF_P_/Q to u_store/word_r2[0]$_DFF_P_/D;
     1 of 8332 endpoints miss, by 0.2631 ns in all
   fail slew/func/slow_1p08V_125C: 1 pins over; worst
     u_store/g_bank[0].u_high/u_macro/A_DIN[59] 0.6129 ns (at most 0.5952)

The path ends in two gates that drive long nets, an ``sg13g2_a21oi_1`` at
y = 839 um into an ``sg13g2_a22oi_1`` at y = 272 um. The round's report of
that path right after its setup repair showed the cause::

                        Cap     Slew    Delay     Time
   before the repair  0.145    1.427    1.171    7.869 v u_store/_3024_/Y (sg13g2_a21oi_1)
   after the repair   0.105    1.088    0.886    7.617 v u_store/_3024_/Y (sg13g2_a21oi_1)

The resizer swapped the inputs of the second gate, which took the net off
sign-off's parasitics and onto the placement estimate, 40 fF lighter, so
the path read +0.208 ns with no real gain. On lane-eco-5's database the
placement estimate of the nets above 10 fF lay 13% below sign-off's
extraction in total and 43% below at the 90th percentile. Part of that is
sign-off's maximum RC, the kit's nominal capacitance times 1.12.

The second round now scales the estimate's signal wire capacitance by 1.4
(``ECO_WIRE_SCALE``, commit ``b42dd2e``) and was run again from lane-eco-5
as lane-eco-7, with the flow of commit ``b42dd2e``, whose steps before the
second round equal those of ``8826fb4``. It sized the first gate up to ``sg13g2_a21oi_2``, added 28
buffers for slew and capacitance, and routed 194 nets again. The first
round is unchanged, since its own figures had agreed with sign-off's.
The whole sign-off run of lane-eco-7 (``signoff run signoff/hxe_lane.toml
-j 4 --record``, 19 minutes) ended in SIGNOFF PASS with 28 checks passed:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - lane-eco-4
     - lane-eco-6
     - lane-eco-7
   * - Setup WNS, slow (ns)
     - +0.027
     - -0.263
     - +0.202
   * - Hold WNS, fast (ns)
     - +0.039
     - not read
     - +0.040
   * - Slew pins over the limit
     - 0
     - 1
     - 0
   * - Power (mW)
     - 58.85
     - not read
     - 59.33
   * - Static IR drop
     - 0.58%
     - not read
     - 0.55% (6.66 mV)
   * - Cell area (um2)
     - 575,005
     - not read
     - 579,991
   * - Wire (um)
     - 1,991,350
     - not read
     - 1,961,982

The run of lane-eco-6 was stopped once the round was to be run again,
before its DRC and mutants had ended. The lane's own checks on lane-eco-7
passed: ``make skew-lane`` (SRAM clock 0.66 and 0.65 ns ahead of the
registers' mean at slow, 0.31 ns at fast, register skew 0.48 ns at slow),
``make flat-timing-lane`` (setup +0.202 ns at slow, hold +0.040 ns at fast,
both modes) and ``make check-em-lane`` (worst segment at 0.306 of its
limit, on Metal1).

The top's synthesis reads the lane's timing views, so the new views of
lane-eco-7 rebuilt the top from synthesis, which had then reached detailed
routing on those of lane-eco-6.

``make signoff`` was then started from a clean clone of commit ``b124dd9``
with a build folder of its own, at the default 8 threads. Its lane steps
gave files equal to those of lane-route-4 and lane-eco-7, byte for byte,
as their SHA-1 sums show: every stage database from synthesis to the routed
lane except that of global routing, the first round's database, and the
second round's database, netlist and slow timing view. Its sign-off of the
lane ended in SIGNOFF PASS, with 29 checks passed (``record`` compared its
figures with ``runs/signoff.csv``). The build was stopped in the top's
placement.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Outcome
     - Time
   * - ``kit``
     - pass
     - 1 s
   * - ``lane-handoff``
     - pass
     - 67 min
   * - ``skew-lane``
     - pass
     - 32 s
   * - ``signoff-lane``
     - pass
     - 17 min
   * - ``cts-top``
     - stopped in placement
     - not measured
