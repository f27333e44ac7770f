Top clock trees
===============

The top has two clock trees. ``clk`` reaches about 6,800 top flip-flops, 54
clock gates and the four lanes' clock pins, and ``aclk`` reaches the 341
flip-flops of the AXI slave and the register file at the foot of the spine.
Both were built on the lane views of lane-route-1. The lanes' own tree puts
their registers 1.96 ns after the lane's clock pin at the slow corner and
0.89 ns at the fast one (mean of 3,992 registers, ``scripts/report_skew.tcl``
on the routed lane), so the top's registers that talk to lane ports must be
clocked that much later than the lane pins.

Stock tree
----------

A first tree was built on the placement of top-place-3 with the flow's
settings alone (``CTS_CLUSTER_SIZE`` 8, ``CTS_BUF_DISTANCE`` 100). The tree
builder reads the lanes' timing views, which carry a clock tree path of
0.88 ns (the memories' early tap) to 1.78 ns at the slow corner. It put the
lanes and the clock gates on one tree and the registers on another, and
delayed the register tree by 11 ``sg13g2_buf_16`` to balance the two::

   [INFO CTS-0011]  Clock net "clk" for macros has 58 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 4073 sinks.

The lanes' pins then saw the clock at 1.62 to 1.70 ns and the top's registers
at about 3.0 ns, 1.4 ns apart at the slow corner and 0.47 ns at the fast one.
That is less than the lanes' own latency, because the tree builder balances
on the middle of the views' earliest and latest clock paths. Hold into the
lanes' inputs missed by 0.11 ns before repair, since the fast view asks for
up to 0.65 ns of hold (``in_pixel``), and ``aclk`` stayed at its own small
tree, 1.2 ns against 3.25 ns for ``clk``.

Finish script
-------------

``flow/hxe_top/clock_tree.tcl`` runs after the tree builder and before
repair:

1. It walks ``clk`` from the port and finds the branches that lead to top
   sinks only (9 in top-route-1), below the points where the lanes' branches
   leave.
2. It adds one ``sg13g2_buf_8`` ahead of every such branch at a time, until
   the worst hold slack into the lanes' data inputs has caught up with the
   worst hold slack out of their outputs, over both corners.
3. It pairs the registers across the ``aclk`` and ``clk`` crossing through
   their logic cones and adds a chain of ``sg13g2_buf_8`` ahead of the
   ``aclk`` tree. The first stage only takes the port's load off the input
   driver and adds almost nothing, the second is measured, and the count is
   the one with the least pair skew at either corner, on the latest
   arrivals.
4. It legalizes the stages, measures again and adds or removes stages until
   the count no longer changes, because legalizing spreads the stacked
   stages and their wires add delay.

top-route-1 ran steps 1 to 3, with the count taken from the middle of the
early and late arrivals, and top-route-3 reuses its tree. top-route-2 ran
the present script on the same placement. Their logs read::

   Clock tree: 9 top branches of clk below the lanes' tap, lane hold slack in -0.159 ns, out 0.270 ns
   Clock tree: 5 stages ahead of the top's clk sinks, lane hold slack in 0.043 ns, out 0.023 ns
   Clock tree: 718 crossing register pairs, aclk minus clk -2.536 to -2.309 ns slow, -1.272 to -1.108 ns fast
   Clock tree: one stage on aclk adds 0.094 ns slow, 0.041 ns fast
   Clock tree: 27 stages on aclk, aclk minus clk -0.097 to 0.125 ns slow, -0.213 to -0.049 ns fast

and, for top-route-2 from its fourth line on::

   Clock tree: one stage on aclk adds 0.099 ns slow, 0.043 ns fast
   Clock tree: 27 stages on aclk, aclk minus clk 0.068 to 0.300 ns slow, -0.138 to 0.040 ns fast
   Clock tree: 26 stages on aclk, aclk minus clk -0.032 to 0.200 ns slow, -0.182 to -0.003 ns fast

Repair after the tree of top-route-1 then fixed setup on 33 endpoints and
added 1,393 hold buffers, most of them on the scan inputs that the flow
leaves free.

A buffer stage adds 0.094 ns at the slow corner and 0.041 ns at the fast one
(0.44), while ``clk``'s tree scales by about 0.48 between the corners, so no
stage count puts ``aclk`` on ``clk`` at both. With the 0.23 ns spread of
``clk``'s crossing registers on top of that, the best count leaves about
0.2 ns of pair skew. A delay cell (``sg13g2_dlygate4sd3_1``) measured on a
scratch tree added 0.615 and 0.265 ns, which scales the same way and gives
nothing better.

Results
-------

Skew script on the trees after repair (``4_cts.odb``, placement parasitics,
latest arrivals, ``scripts/report_skew.tcl`` with ``SKEW_CROSSING=aclk``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-1, slow
     - top-route-1, fast
     - top-route-2, slow
     - top-route-2, fast
   * - ``clk`` registers, mean insertion (ns)
     - 3.905
     - 1.868
     - 3.905
     - 1.868
   * - ``clk`` register skew (ns)
     - 0.502
     - 0.370
     - 0.502
     - 0.370
   * - Lane clock pins (ns)
     - 1.523 to 1.646
     - 0.883 to 1.026
     - 1.523 to 1.646
     - 0.883 to 1.026
   * - ``aclk`` registers, mean insertion (ns)
     - 3.997
     - 1.781
     - 3.898
     - 1.737
   * - Pair skew ``aclk`` to ``clk``, registers and gates (ns)
     - -1.003 to -0.068
     - -0.276 to 0.138
     - -0.903 to 0.032
     - -0.232 to 0.182
   * - Pair skew ``clk`` to ``aclk`` (ns)
     - 0.089 to 0.300
     - -0.126 to 0.011
     - -0.010 to 0.200
     - -0.169 to -0.033
   * - Pairs over 150 ps
     - 566 of 721
     - 3
     - 4
     - 119

The lanes' pins lead the registers' mean by 2.26 to 2.38 ns at the slow
corner and 0.84 to 0.99 ns at the fast one.

The widest pairs end on the clock gate of the shadow registers
(``u_shadow/u_gate``, 3.04 ns at slow), whose enable comes from the register
file. A gate's enable has a whole cycle either way, so the finish script
leaves gates out, but the skew script counts them.

top-route-5 tree
----------------

The tree of top-route-5 was built on top-place-5 with the same script. Its
log reads::

   Clock tree: 9 top branches of clk below the lanes' tap, lane hold slack in 0.076 ns, out 0.269 ns
   Clock tree: 2 stages ahead of the top's clk sinks, lane hold slack in 0.165 ns, out 0.182 ns
   Clock tree: 718 crossing register pairs, aclk minus clk -2.578 to -2.106 ns slow, -1.298 to -1.036 ns fast
   Clock tree: one stage on aclk adds 0.099 ns slow, 0.043 ns fast
   Clock tree: 24 stages on aclk, aclk minus clk -0.176 to 0.277 ns slow, -0.249 to 0.005 ns fast

Each corner was then timed in a session of its own on the same database with
placement parasitics. At the slow corner 253 of the 718 pairs are over
150 ps, and at the fast corner 70. All 70 at the fast corner, and 86 of those
at the slow one, run from one configuration register of the register file
(``u_regfile/continuous``) into the phase generator's state registers
(``u_phase_gen/z[*]``). These sit behind the phase generator's clock gate,
which the tree builder's latency balancing put behind a chain of 14
``sg13g2_buf_16`` (``u_phase_gen/delaybuf_86_clk`` to ``_99_clk``), and the
finish script's two stages come on top of that:

.. list-table::
   :header-rows: 1

   * - Registers at the crossing
     - Clock arrival, slow (ns)
     - Clock arrival, fast (ns)
   * - ``aclk``: register file, AXI slave
     - 3.645 to 3.711
     - 1.600 to 1.680
   * - ``clk``: shadows, counters, frame control
     - 3.388 to 3.609
     - 1.609 to 1.768
   * - ``clk``: phase generator behind its gate
     - up to 3.880
     - up to 1.918

Without the gated branch, one stage fewer on ``aclk`` would leave every pair
within about -0.06 to +0.11 ns at slow and -0.12 to -0.04 ns at fast. The
tree builder's ``-balance_levels`` option was tried on the same placement and
gave the same arrivals to the picosecond. A trial on the same placement, with a step (not yet in the flow) that takes
the balancing buffers next to each clock gate out until the gate's crossing
registers are no later than the others, took out 4 ahead of the phase
generator's gate and 1 ahead of the shadow registers' gate. With 23 stages
on ``aclk`` the pairs then spanned -0.059 to 0.171 ns at slow (2 over
150 ps, both into one early counter bit, ``u_processed_counter/value[4]``)
and -0.193 to -0.048 ns at fast (54 over). What is left is mostly the
corners: ``aclk``'s chain sits at the foot and is made of cells alone, while
``clk`` runs from its pin up the spine to its root buffer at y = 1,070 um and
back down to the foot over long wires, whose delay scales less between the
corners than a cell's, so the two cannot meet at both corners with
buffers alone. A chain that follows ``clk``'s trunk up the spine and back
would carry the same share of wire.


What is still open
------------------

* The 150 ps target of the crossing is not met (0.2 to 0.3 ns between
  registers, up to 1.0 ns to the shadow gate at slow). Closing it needs the
  crossing registers of ``clk`` balanced more tightly than the tree builder
  does, or a stage that scales between the corners like ``clk``'s tree.
* The lanes sit 2.3 ns ahead of the registers' mean at slow, 0.3 ns more than
  their own latency, because the stage count is set by hold at the fast
  corner.
