Lane placement
==============

lane-place-1
------------

The first placement of the full lane missed setup by 2.23 ns, with 3,754
violating endpoints and a TNS of -3,336 ns. Two kinds of path made up the
report. The first ran from the ``scan_en`` and ``rst_n`` ports, which had half
the period as input delay, through eight levels of ``sg13g2_buf_1`` fanout
buffers to the scan enables and reset pins of about 4,000 flip-flops::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_update/u_moment/m1_r3[0]$_DFF_P_
     4.35    4.35 ^ input external delay
     ...
    10.23   data arrival time
    -2.23   slack (VIOLATED)

The second ran from the lane's input valid register through the bank select of
the store into the write-data registers of the SRAMs, which were fixed in the
channels beside the macro pins (slack -0.77 ns, six fanout buffers in a row).

Cause and fix. The mode ports are static in each mode, so the budget of half a
period was wrong for them. They now arrive with the clock edge and keep the
whole period, and signoff's case analysis holds them in each mode. Only the
read-data registers stay fixed in the channels, because the SRAM read path has
about 1.1 ns left and no room for wire. The address and write-data registers
are placed freely, which shortened the select paths and lengthens the wire to
the SRAM inputs, where hold needs delay anyway.

lane-place-2
------------

The same RTL with the fixes above met setup at placement::

   Startpoint: u_ports/valid_q (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_store/g_bank[0].data_q[108]$_DFF_P_
     7.562   data arrival time
     7.858   data required time
     0.296   slack (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-place-1
     - lane-place-2
   * - Setup WNS (ns)
     - -2.23
     - +0.30
   * - Setup TNS (ns)
     - -3,336
     - 0
   * - Violating endpoints
     - 3,754
     - 0
   * - Shift-mode setup WNS (ns)
     - not read
     - +0.49
   * - Recovery slack (ns)
     - -0.65
     - +1.15

What is still open. Hold misses by up to 0.53 ns at 134 SRAM data inputs,
because the SRAM needs 0.85 to 1.05 ns of hold at the slow corner and clocks
are still ideal. The plan covers this with the macros' clock pins clocked at
least 0.5 ns early and hold repair after the tree, which have not run yet. One
SRAM data input misses the slew limit by 0.01 ns. A scratch global route of
this placement had no overflow at 21% usage (Metal2 31.7%, Metal3 34.3%).
Nothing past placement has run.
