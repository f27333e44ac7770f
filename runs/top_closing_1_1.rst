Release 1.1 top: clock slew, lane pin diodes and setup
======================================================

signoff-build-9 (``runs/signoff_build_9.rst``) left three items on release
1.1's top: sign-off's clock slew at two pins, two lane gates over the strict
antenna deck's limit, and +0.059 ns of setup against release 1.0's +0.10 ns.
The runs below are scratch runs in a clean clone of ``b68485a`` with the
changes of this record copied in, on a lane built there by ``make
lane-handoff`` at 8 threads. That lane's routed database has the same SHA-1
(``eco2/6_final.odb`` 87cb8662) as signoff-build-8's and -9's, and the top's
placement and tree before the change (``4_1_cts.odb`` b3871675) are
signoff-build-9's.

Clock slew
----------

Sign-off read 350.22 ps at ``u_spine1/lane_in_frame[9]`` (typical corner,
limit 150 ps). On the tree of signoff-build-9 at the placement estimate the
worst clock pins read::

   0.824 ns  u_spine1/lane_in_frame[9]          net2995, driver wire2995 at (1730, 907), sink at (1621, 1886)
   0.489 ns  u_drain_gather/lane_drain_ready[3] net2998, driver wire2998 at (1695, 926), sink at (1794, 1372)
   0.226 ns  u_spine3/lane_in_sin[9]            clknet_6_54_0_clk_regs, driver at (1589, 953), sink at (1835, 1240)

The spine's ``clk_regs`` tree has its level 5 and 6 branch buffers between
y = 330 and 1,000 um, near the spine's south end, while its leaves reach
y = 2,117 um. The tree builder's own wire repair cuts only wires above
1,156 um, and placed one buffer (``wire2995``) about 740 um (Manhattan)
from the branch buffer, which then drives three leaf buffers and one
register up to 1,400 um away. The fault is in the wire, not in the leaf: re-running the
resizer's clock wire repair with a shorter limit on that tree gives, at the
typical corner and the placement estimate:

.. list-table::
   :header-rows: 1

   * - Longest wire (um)
     - Nets cut
     - Buffers
     - Worst clock pin (ns)
     - Pins over 0.12 ns
   * - 1,156 (tree builder)
     - --
     - --
     - 0.824
     - 5
   * - 800
     - 11
     - 13
     - 0.291
     - 5
   * - 600
     - 19
     - 27
     - 0.226
     - 3
   * - 500
     - 27
     - 46
     - 0.148
     - 2
   * - 400
     - 34
     - 64
     - 0.095
     - 0
   * - 300
     - 53
     - 121
     - 0.095
     - 0
   * - 200
     - 85
     - 242
     - 0.075
     - 0

Commit ``87375f3`` runs the repair at 400 um (``TOP_CLOCK_MAX_WIRE``) first
in the top's tree finish, so that the lane offset, the crossing group and
the aclk stages are measured with the new buffers. top-cts-b1 (clock tree
of that commit, 11 threads, from the same placement) inserted 65 buffers
in 34 nets. Its worst clock pin reads 0.090 ns at typical and 0.116 ns at
slow at the placement estimate (``u_spine3/lane_in_sin[9]``, now behind
``wire3018``), and ``u_spine1/lane_in_frame[9]`` 0.079 ns. The crossing
group took two stages and aclk 20, ending at aclk minus clk -0.046 to
+0.126 ns at slow and -0.139 to -0.017 ns at fast. Routed slew is read by
sign-off on the next build.

top-grt-b1, global routing with repair on top-cts-b1 at 6 threads, reads
+0.28 ns of setup with no failing endpoint, 0 hold violations, no overflow
and 3,154,305 um of global route, against +0.30 ns on the tree of
signoff-build-9 (top-place-a7). The repair resized 57 cells up and added 3
buffers and 46 hold buffers; the last paths it worked on were
``u_refine/product_high[32]`` and ``u_frame_ctrl/overrun``.

Lane pin diodes
---------------

The closing rounds put an antenna diode for a pin of a hardened block at the
block's south or north edge, below or above the pin. That suits a memory,
whose pins lie on one long edge, but a lane's data pins face the spine on
its east (or, mirrored, west) edge, so the diodes of ``lane1_in_sin[5]`` and
``[9]`` stood at the lane's south-east corner, about 70 um from the pins,
and the two gates kept a ratio of 254.5. Commit ``a2418d4`` puts the diode
outside the edge nearest to the pin, in the row at the pin's height, where
a level keeps its cells in place (the top). The lane's rounds keep release
1.0's rule, so that the lane does not change.

Checked on top-cts-b1's database with an antenna report that names the two
gate shapes of signoff-build-9 (1,502.5, 1,411.6 and 1,502.5, 1,413.6 um):
both diodes are placed at x = 1,569.6 um, ``u_lane1``'s east edge, at
y = 1,406.16 um in an MX row; with the level's cells not kept in place they
are placed as before, at 1,569.24, 1,335.44 um below the lane's south edge.
Whether the strict deck then passes is read on the next build.

Routing and closing rounds
--------------------------

top-eco-b1 routed top-grt-b1 at 6 threads and ran the three closing rounds
at 6 threads (``make eco-top``). Detailed routing ended with 0 violations.
Its routed database and its first round's database have the same SHA-1
as those of signoff-build-10, which routed at 11 threads (``6_final.odb``
53c7bf86, ``eco/6_final.odb`` 9f327eaa). The rounds' own extractions read,
at slow for setup and fast for hold::

   round 1, pass 1: setup -0.955 ns, hold +0.054 ns  (43 nets routed again)
   round 1, pass 2: setup -0.362 ns, hold +0.054 ns  (5 nets)
   round 2, pass 1: setup +0.085 ns, hold +0.067 ns  (61 nets, two diodes)
   round 2, pass 2: setup +0.104 ns, hold +0.063 ns  (12 nets)
   round 3, pass 1: setup +0.104 ns, hold +0.063 ns  (no diode, no change)

The first round began at -0.15 ns of setup on sign-off's parasitics,
repaired four slew, two fanout and two capacitance faults (9 buffers in 7
nets, 4 cells resized) and setup (+0.225 ns on its estimate). On its own
extraction after routing, ``u_drain_gather/pop_pixel[4]`` read -0.955 ns,
and the round ended at -0.362 ns; the second round brought the top to
+0.104 ns. The strict antenna deck on the first round's layout found the two
gates of ``lane1_in_sin[5]`` and ``[9]`` at 266.4, the second round put
their diodes beside the pins on ``u_lane1``'s east edge, and the deck on
the second round's layout found no gate (``scripts/check_antenna_report``:
0 gate shapes reported), so the third round added none.

Sign-off's clocks check on the third round's database (``signoff run
signoff/hxe_top.toml --only clocks``) passes all 16 items, with the worst
clock pin at 81.8 ps at typical (limit 150 ps).
