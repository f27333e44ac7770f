Lane clock tree
===============

The three runs below start from the placed lane of lane-place-2 and take it
through the clock tree and global routing at 4 to 8 threads. The memories'
clock pins are taken off ``clk`` before the tree is built and hung on an early
tap of the tree after it (``flow/hxe_lane/memory_clock_off.tcl`` and
``memory_clock_on.tcl``). Timing is then repaired at the slow and fast corners
with a setup margin of 0.2 ns and a hold margin of 0.1 ns. The runs differ only
in how the memories' branch reaches its tap. Because the kit copy was rebuilt
after lane-place-2, the stages were run with the flow's ``do-`` targets
(``do-4_1_cts do-4_cts do-5_1_grt``) on that placed database, so that make did
not rebuild synthesis and placement.

lane-cts-1
----------

Each channel's two memories got one ``sg13g2_buf_8`` in the channel, fed from
the nearest tree net whose arrival left the 0.5 ns offset plus 0.35 ns. Both
banks took ``u_store/delaynet_22_clk``, 296 um from bank 0 and 761 um from
bank 1. After the tree, ``scripts/report_skew.tcl`` read at placement
parasitics::

   registers 3992, insertion delay mean 2.194 ns, earliest 1.990 ns, latest 2.335 ns, skew 0.345 ns
   memory u_store/g_bank[1].u_low/u_macro/A_CLK arrival 1.563 ns, 0.631 ns ahead of the registers' mean

Hold repair after the tree added 536 buffers and met both corners. At global
route, 272 endpoints missed hold again, nearly all of them bank 1 memory
inputs::

   [INFO RSZ-0046] Found 272 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -0.329 | -13.062 | u_store/g_bank[1].u_high/u_macro/A_DIN[43]
          40 |       0 |      59 |            0 |    +0.1% |  -0.121 |  -5.685 | u_store/g_bank[1].u_low/u_macro/A_ADDR[0]

Repair at global route placed about ten buffers a minute, so the run was
stopped after 20 minutes.

lane-cts-2
----------

A larger allowance (0.6 ns) moved both taps to the root net ``clknet_0_clk``,
796 and 981 um from the channels. At placement parasitics the memories led
the registers by 1.08 to 1.11 ns at the slow corner, but global route again
found 279 hold misses on bank 1 (-0.388 ns at ``A_DIN[58]``). A global route
of the same database in a session of its own showed the cause. The channel's
one buffer carried the whole wire from the root, and its delay grew from
0.48 ns at placement to 1.10 ns at global route, while the root net's load
went from 0.234 to 0.452 pF::

   placement     0.052    0.074    0.482    1.150 ^ memory_clock_buf_1/X (sg13g2_buf_8)
   global route  0.053    0.104    1.099    1.799 ^ memory_clock_buf_1/X (sg13g2_buf_8)
   placement     0.542   slack (MET)       u_store/g_bank[1].u_low/u_macro/A_DIN[58] hold
   global route -0.151   slack (VIOLATED)

Cause and fix. A long clock wire without repeaters is estimated far too
fast at placement, so the offset that the tree step saw was lost once the
wire was routed. The branch is now a chain of ``sg13g2_buf_8`` repeaters,
one for every 150 um from the tap, laid up the logic region and then along
the channel. The tap is the nearest net whose arrival plus 0.1 ns a stage
still leaves the 0.5 ns offset and 0.15 ns.

lane-cts-3
----------

Bank 0 took ``u_store/delaynet_22_clk`` with two repeaters and bank 1 the
root net with seven. Global route then had 91 hold misses, which repair
cleared in under a minute, and no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-cts-1
     - lane-cts-2
     - lane-cts-3
   * - Memory lead over register mean, slow (ns)
     - 0.742 / 0.631
     - 1.108 / 1.079
     - 0.744 / 0.640
   * - Memory lead over register mean, fast (ns)
     - 0.272 / 0.182
     - 0.414 / 0.390
     - 0.319 / 0.315
   * - Register skew, slow / fast (ns)
     - 0.345 / 0.265
     - 0.345 / 0.267
     - 0.345 / 0.259
   * - Hold buffers after the tree
     - 536
     - 430
     - 459
   * - Hold misses found at global route
     - 272 (-0.329 ns)
     - 279 (-0.388 ns)
     - 91
   * - Setup / hold WNS after global route repair (ns)
     - stopped
     - stopped
     - +0.151 / +0.091
   * - Global route overflow
     - 0
     - 0
     - 0

Memory leads are given for bank 0 and bank 1, at placement parasitics after
the tree. The slack after global route is the flow's, over both corners. The
skew of 0.345 ns at the slow corner comes from the 44 clock gates, whose
branches the tree builder balances only coarsely. It has not been reduced.
