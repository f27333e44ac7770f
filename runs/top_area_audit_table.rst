.. Written by make area-audit-top from 3_place.odb and its netlist

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Flip-flops
     - Cells
     - Synthesis (um2)
     - Placed flip-flops
     - Placed cells (um2)
     - Tie cells
     - Repair buffers
     - Placed total (um2)
   * - u_refine
     - hxe_refine
     - 2,386
     - 20,481
     - 285,143
     - 2,369
     - 306,349
     - 2,351 / 17,063
     - 603 / 4,393
     - 327,804
   * - u_result_queue
     - hxe_result_queue
     - 1,432
     - 6,566
     - 116,265
     - 1,432
     - 127,572
     - 1,386 / 10,059
     - 834 / 6,053
     - 143,684
   * - u_drain_gather
     - hxe_drain_gather
     - 1,153
     - 2,885
     - 72,704
     - 1,153
     - 87,997
     - 1,066 / 7,737
     - 244 / 1,771
     - 97,504
   * - u_stream_split
     - hxe_stream_split
     - 960
     - 1,112
     - 48,724
     - 960
     - 62,345
     - 864 / 6,271
     - 21 / 152
     - 68,768
   * - u_phase_gen
     - hxe_phase_gen
     - 132
     - 1,592
     - 20,068
     - 132
     - 20,661
     - 0 / 0
     - 96 / 697
     - 21,357
   * - u_regfile
     - hxe_regfile
     - 183
     - 1,182
     - 17,935
     - 183
     - 20,098
     - 0 / 0
     - 86 / 624
     - 20,722
   * - u_frame_ctrl
     - hxe_frame_ctrl
     - 145
     - 934
     - 14,025
     - 145
     - 15,796
     - 2 / 15
     - 32 / 232
     - 16,043
   * - u_axi_slave
     - hxe_axi_slave
     - 156
     - 480
     - 10,716
     - 156
     - 12,538
     - 110 / 798
     - 38 / 276
     - 13,612
   * - u_spine1
     - hxe_spine_stage
     - 203
     - 204
     - 9,952
     - 157
     - 9,970
     - 149 / 1,081
     - 0 / 0
     - 11,052
   * - u_spine3
     - hxe_spine_stage
     - 203
     - 204
     - 9,952
     - 157
     - 9,970
     - 149 / 1,081
     - 0 / 0
     - 11,052
   * - u_shadow
     - hxe_shadow
     - 184
     - 238
     - 9,375
     - 184
     - 12,039
     - 1 / 7
     - 0 / 0
     - 12,046
   * - u_dropped_counter
     - hxe_counter
     - 45
     - 247
     - 4,140
     - 45
     - 4,681
     - 0 / 0
     - 6 / 44
     - 4,725
   * - u_collision_counter
     - hxe_counter
     - 35
     - 192
     - 3,168
     - 35
     - 3,600
     - 0 / 0
     - 6 / 44
     - 3,643
   * - u_overflow_counter
     - hxe_counter
     - 35
     - 192
     - 3,168
     - 35
     - 3,600
     - 0 / 0
     - 5 / 36
     - 3,636
   * - u_processed_counter
     - hxe_counter
     - 35
     - 192
     - 3,168
     - 35
     - 3,600
     - 0 / 0
     - 5 / 36
     - 3,636
   * - u_overrun_counter
     - hxe_counter
     - 33
     - 183
     - 2,959
     - 33
     - 3,402
     - 0 / 0
     - 5 / 36
     - 3,438
   * - u_result_counter
     - hxe_counter
     - 33
     - 183
     - 2,959
     - 33
     - 3,402
     - 0 / 0
     - 4 / 29
     - 3,431
   * - u_pixel_pins
     - hxe_pixel_pins
     - 51
     - 52
     - 2,506
     - 51
     - 3,239
     - 48 / 348
     - 0 / 0
     - 3,587
   * - u_axi_reset
     - hxe_reset_sync
     - 2
     - 6
     - 131
     - 2
     - 152
     - 2 / 15
     - 0 / 0
     - 167
   * - u_core_reset
     - hxe_reset_sync
     - 2
     - 6
     - 131
     - 2
     - 152
     - 2 / 15
     - 0 / 0
     - 167
   * - hxe_top
     - (top glue)
     - 12
     - 69
     - 1,052
     - 12
     - 1,154
     - 0 / 0
     - 1,875 / 14,510
     - 15,664
   * - port buffers
     - 
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 194 / 1,408
     - 1,408
   * - Total
     - 
     - 7,420
     - 37,200
     - 638,240
     - 7,311
     - 712,315
     - 6,130 / 44,489
     - 4,054 / 30,340
     - 787,145
