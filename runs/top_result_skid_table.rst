.. Written by make area-audit-top from 1_2_yosys.v

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Flip-flops
     - Cells
     - Synthesis (um2)
   * - u_refine
     - hxe_refine
     - 2,387
     - 20,424
     - 284,597
   * - u_drain_gather
     - hxe_drain_gather
     - 1,160
     - 2,953
     - 73,910
   * - u_stream_split
     - hxe_stream_split
     - 960
     - 1,112
     - 48,724
   * - u_phase_gen
     - hxe_phase_gen
     - 132
     - 1,592
     - 20,068
   * - u_regfile
     - hxe_regfile
     - 183
     - 1,182
     - 17,935
   * - u_result_queue
     - hxe_result_queue
     - 243
     - 820
     - 17,050
   * - u_frame_ctrl
     - hxe_frame_ctrl
     - 145
     - 946
     - 14,081
   * - u_axi_slave
     - hxe_axi_slave
     - 156
     - 480
     - 10,716
   * - u_spine1
     - hxe_spine_stage
     - 203
     - 204
     - 9,952
   * - u_spine3
     - hxe_spine_stage
     - 203
     - 204
     - 9,952
   * - u_shadow
     - hxe_shadow
     - 184
     - 238
     - 9,375
   * - u_dropped_counter
     - hxe_counter
     - 45
     - 247
     - 4,140
   * - u_collision_counter
     - hxe_counter
     - 35
     - 192
     - 3,168
   * - u_overflow_counter
     - hxe_counter
     - 35
     - 192
     - 3,168
   * - u_processed_counter
     - hxe_counter
     - 35
     - 192
     - 3,168
   * - u_overrun_counter
     - hxe_counter
     - 33
     - 183
     - 2,959
   * - u_result_counter
     - hxe_counter
     - 33
     - 183
     - 2,959
   * - u_pixel_pins
     - hxe_pixel_pins
     - 51
     - 52
     - 2,506
   * - u_axi_reset
     - hxe_reset_sync
     - 2
     - 6
     - 131
   * - u_core_reset
     - hxe_reset_sync
     - 2
     - 6
     - 131
   * - hxe_top
     - (top glue)
     - 12
     - 70
     - 1,067
   * - Total
     - 
     - 6,239
     - 31,478
     - 539,757
