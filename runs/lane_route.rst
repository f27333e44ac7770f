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
