Top rebuild with word-mapped register arrays
============================================

Sign-off's comparison of the routed top with its RTL (check ``rtl``) had
failed on every top run so far, with 129 of 6,907 registers of the
refinement unit reported different or unmatched. This record covers the
cause and its fix in synthesis, three changes to the closing round found on
the way, and the top rebuilt from synthesis with them, twice. top-eco-3 and
top-route-8 ran at 8 threads on the views of lane-eco-4, and top-route-9 at
11 threads on those of lane-eco-7. The rebuilt top passes its whole sign-off
run on top-eco-7.

Register names of the refinement unit
-------------------------------------

The check pairs the netlist's registers with the RTL's by name. It reported
on top-eco-2::

   registers: 129 of 6906 registers' next states differ from the RTL:
     u_refine.u_divider.dividend_bits[1][4], u_refine.u_divider.remainder[1][0], ...
   662 registers of the RTL have no partner: u_refine.u_cordic.y[13][18], ...
   594 registers of the final netlist have no partner: u_refine.grade_delay[0][10], ...

Every name involved belongs to an unpacked register array (the CORDIC's
``x``, ``y`` and ``z``, the divider's ``remainder`` and ``dividend_bits``,
the grade delay). Synthesis treats such an array as a memory and merges
its words into wide ports before it maps them to flip-flops, so the
netlist named the flip-flops after the merged words: ``grade_delay[0][19]``
is bit 19 of four 5-bit words taken together, and ``x[0]`` holds 160 bits.
Where such a name also exists in the RTL (``remainder[1][0]``), the check
paired two different registers and found their next states unequal. The
gate-level simulation and the equivalence of the synthesized and final
netlists passed throughout, which fits a naming fault and not a logic one.

``flow/hxe_top/synth_arrays.tcl`` now maps every register array to
flip-flops one word at a time (``memory_collect``, ``memory_map``) right
after the RTL is read, before the memory passes of synthesis. A trial
synthesis named them as the RTL does (``x[10][13]``, ``remainder[10][14]``,
``grade_delay[10][4]``) with the same count of flip-flop lines in the
netlist (7,420). The option ``--no-implicit-memories`` of the SystemVerilog
reader was tried first: it names the flip-flops after one flat vector
(``grade_delay[37]``), which matches the RTL no better. The lane's netlist
already passed this check and was not changed.

Closing round
-------------

Before the rebuild, the second closing round of top-route-7 was run again
as top-eco-3, with the port buffering of commit ``774b497`` and one more
change. The round's resizer had worked on sign-off's parasitics alone and
estimated no wire on the nets that it made or changed::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

This is how top-eco-2 left two new buffers over the 300 fF limit once they
were routed. The round now estimates every net from placement and then
reads sign-off's parasitics over the estimate, so that existing nets keep
the extracted figures and new ones are estimated. On top-eco-1 the worst
slack read -0.09 ns and the TNS -0.23 ns both ways.

top-eco-3 routed 139 nets again (56 minutes for the round, with its
parasitics, report and GDS). A sign-off run of the groups that it changes
(structure, slack, electrical, antenna, routing) gave:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-eco-2
     - top-eco-3
   * - Setup WNS, slow (ns)
     - -0.054 (1 endpoint)
     - -0.013 (1 endpoint, ``period_recip_q[2]`` to ``product_low[18]``)
   * - Hold, every corner
     - met
     - met (+0.046 ns fast)
   * - Capacitance pins over, slow
     - 2 (328.3 fF)
     - 0 (worst 256.2 fF)
   * - Structure
     - 3 ports with two drivers, 3 undriven pins
     - pass

The one remaining path ran through 21 buffers in series, each with a
single load (``u_refine/rebuffer9891`` to ``rebuffer9911``), left by the
setup repairs after the clock tree, and five more added by the round
itself::

     1    5.2565    0.0485    0.1211    9.1196 ^ u_refine/rebuffer9911/X (sg13g2_buf_1)
     1    5.9945    0.0526    0.1186    9.2382 ^ u_refine/rebuffer9910/X (sg13g2_buf_1)
     1    5.0722    0.0474    0.1169    9.3551 ^ u_refine/rebuffer9909/X (sg13g2_buf_1)

The round now removes every run of three or more such buffers before it
repairs (commit ``2a53b44``). On top-eco-3's database that took out 29
buffers in three runs and raised the placement estimate of the worst slack
from +0.10 to +0.40 ns, with ``product_low[18]`` at +2.47 ns.

The first round of the rebuilt top then stopped at its first repair::

   ECO: 0 buffers in series removed
   [ERROR EST-0104] inconsistent parasitics state

The round removed the fill after the placement estimate, so the estimator
held nets changed behind its back. The fill is now removed right after the
database is read (commit ``8826fb4``), and the round went through.

Rebuilt top, first try (top-route-8)
------------------------------------

The top was then built again from synthesis with ``make eco-top
NUM_CORES=8`` on the views of lane-eco-4, with the flow of commit
``8826fb4``. Placement (top-place-11) read +0.26 ns with ideal clocks.
Global routing ended without overflow at -0.27 ns (TNS -0.70 ns), detailed
routing with no violation after 101 minutes, and the flow's final report
read +0.19 ns. Sign-off's comparison with the RTL on this database passed
every item, in 197 s where the earlier runs took 1,700 s. The first closing
round, top-eco-4, read -0.21 ns before its edits and +0.09 ns after them
(hold +0.05 ns), with 9 buffers, 2 resized cells, 3 hold buffers and 26
nets routed again. The machine was replaced while the second round was
routing, and its build folder was lost with it, so none of these databases
reached a whole sign-off run.

Rebuilt top (top-route-9, top-eco-6 and top-eco-7)
--------------------------------------------------

On the new machine the top was built again from synthesis with ``make
eco-top NUM_CORES=11``, on the views of lane-eco-7 and with the flow of
commit ``b42dd2e``. The closing rounds of the top do not scale the wire
estimate. Synthesis to the routed top's final report took 37 minutes, 25 of
them in detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - +0.38 ns with ideal clocks, 94% of the core with the lanes
   * - Clock trees
     - 23 stages on ``aclk``, ``aclk`` minus ``clk`` -0.168 to 0.240 ns
       slow and -0.251 to -0.024 ns fast over 648 crossing pairs; 1,021
       hold buffers
   * - Global routing
     - no overflow, -0.18 ns, TNS -0.83 ns
   * - Detailed routing
     - 213, 15, 7 and 0 violations; 3 antenna nets mended with 6 diodes;
       2,513,938 um of wire, 346,297 vias
   * - Final report (flow)
     - +0.07 ns, 8,933,318 um2 with the lanes, 95% of the core

The first closing round, top-eco-6, read -0.31 ns and hold -0.04 ns on
sign-off's parasitics before its edits. It added 18 buffers and 7 hold
buffers, sized 9 cells, routed 63 nets again and read +0.15 ns after. The
second, top-eco-7, read -0.33 ns before its edits, the same kind of gap
between the round's own estimate and sign-off's extraction that lane-eco-6
showed. It buffered 13 scan ports, added 11 buffers, sized 5 cells, routed
51 nets again and read +0.12 ns after. Sign-off read +0.101 ns.

The whole ``signoff run signoff/hxe_top.toml`` on top-eco-7 (12 minutes at
11 jobs) passed every check. It failed only because ``signoff/pending``
still listed six top items (slack, electrical, structure, rtl, levels,
record) under which nothing failed. Those rows were removed and the run was
repeated with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - top-eco-3
     - top-eco-7
   * - Setup WNS, slow (ns)
     - -0.013 (1 endpoint)
     - +0.101
   * - Hold WNS, fast (ns)
     - +0.046
     - +0.054
   * - Check ``rtl``
     - fail (129 registers)
     - pass
   * - Static IR drop, top's own
     - not run
     - 0.304% (3.65 mV on VDD)
   * - DRC, LVS
     - not run
     - 0, clean
   * - Power (mW), lanes included
     - not run
     - 290.8
   * - Wire (um), vias
     - not read
     - 2,526,577, 347,159

The project's own checks on top-eco-7 gave these results:

* ``make flat-timing``: setup +0.1008 ns at slow and hold +0.0526 ns at
  fast, both modes, with the four lanes' own netlists and parasitics.
* ``make check-em``: worst segment at 0.247 of its limit (Metal1),
  TopMetal2 at 0.060.
* ``make check-ir-split``: 0.5547% for the lane and 0.3044% for the top,
  0.8592% together, against 1.5% each and 3% together.
* ``make scan-shift-top``: 8 ``clk`` chains of 2,867 or 2,868 flops and
  the ``aclk`` chain of 341 shift.
* ``make skew-top`` fails. At slow, 259 of 436 ``aclk`` to ``clk`` pairs
  and all 214 ``clk`` to ``aclk`` pairs are over 150 ps, and at fast 2 of
  436 are.

The crossing skew at slow reads::

   crossing aclk to clk: 436 pairs, 180 launch clock pins at 3.514 to 3.596 ns,
     432 capture clock pins at 2.735 to 3.528 ns, skew -0.861 to 0.006 ns
   crossing clk to aclk: 214 pairs, 214 launch clock pins at 3.176 to 3.351 ns,
     35 capture clock pins at 3.579 to 3.591 ns, skew 0.239 to 0.404 ns

A copy of the skew script that also printed each unit's range gave, at
slow:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Arrival (ns)
   * - ``aclk`` registers (``u_regfile``, ``u_axi_slave``)
     - 3.514 to 3.596
   * - ``clk`` counters, frame control and phase generator
     - 3.176 to 3.342
   * - ``clk`` shadow registers, behind their clock gate
     - up to 3.528
   * - ``clk`` shadow clock gate
     - 2.735

The routed ``aclk`` chain of 23 stages arrives about 0.25 ns after most of
the ``clk`` crossing registers, where the tree step's placement estimate
had put the pairs at -0.168 to 0.240 ns. Taking two or three stages off
``aclk`` would bring the counters' pairs within the target. It would not
bring all of them, because the ``clk`` side alone spreads over 0.35 ns
without the gate, and the gate, 0.8 ns early, fails at any delay of
``aclk``. Meeting the target needs the ``clk`` tree to balance the
crossing registers, the gated shadow branch included, and the ``aclk``
stages to be chosen on routed parasitics. That remains open.

Antennas across the lane edge
-----------------------------

Sign-off's ``antenna`` check does not judge the lanes' inputs, because the
lane's abstract carries no gate areas. The kit's KLayout antenna deck was
therefore run on top-eco-7's merged GDS in the stricter copy that
``signoff help closing`` gives for this kit, which credits a diode or a
driver only once the metal up to the layer being checked joins it (the copy
is made with ``sed`` from the kit's ``antenna.drc`` under ``build/`` and is
not part of the repository; 21 minutes at 4 threads). It reported six
gates over the ratio of 200 for cumulative metal (rule ``Ant.b``), each with
two gate shapes:

.. list-table::
   :header-rows: 1

   * - Gate shapes at (um)
     - Cumulative ratio
     - Layer that brings most of it
   * - 1,993.6, 503.5
     - 203.3
     - Metal2
   * - 510.5, 194.8
     - 202.7
     - Metal3
   * - 144.8, 454.7
     - 202.0
     - Metal2
   * - 1,702.4, 1,161.2
     - 201.1
     - Metal4
   * - 1,706.7, 541.3
     - 200.5
     - Metal4
   * - 1,906.3, 1,089.2
     - 200.1
     - Metal4

The same notes say that a ratio up to 220 may stand against this limit.
The worst gate is 1.6% over 200. The gates were not traced to their nets,
and no repair was tried.
