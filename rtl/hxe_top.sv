// Height extraction engine

module hxe_top #(
  parameter int REFINE_BITS = 14
) (
  input  logic        clk,
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        aresetn,

  // fringe input
  input  logic        pix_valid,
  input  logic [47:0] pix_data,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,

  // result output
  output logic        res_valid,
  input  logic        res_ready,
  output logic [23:0] res_height,
  output logic [7:0]  res_quality,
  output logic        res_last,

  // configuration
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // Cover the CORDIC's 16 cycles between the frame control and the lane registers
  localparam int STREAM_DELAY = 16;

  // Match the lane's drain reply latency, from its input register to its output register
  localparam int DRAIN_LATENCY = 5;

  // Cover one lane's request round trip through the spine, with a request to it every fourth cycle
  localparam int GATHER_DEPTH = (DRAIN_LATENCY + 9) / 4;

  // Hold one result plus one for each register in the grant and result paths
  // The grant crosses the spine in the result queue's register and the
  // gather's copy, and the result in the queue's input register.
  localparam int RESULT_DEPTH = 4;

  // Start the drain 24 cycles after the last beat reached the lanes, after its write-back
  localparam int DRAIN_WAIT = STREAM_DELAY + 24;

  logic         core_released;
  logic         core_rst_n;
  logic         axi_rst_n;

  logic         beat_valid;
  logic [47:0]  beat_data;
  logic         beat_frame_start;
  logic         beat_line_start;

  logic         write_enable;
  logic [11:0]  write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_error;
  logic [11:0]  read_address;
  logic [31:0]  read_data;
  logic         read_error;

  logic         arm_request;
  logic         clear_request;
  logic         continuous;
  logic [10:0]  beats;
  logic [12:0]  scan_frames;
  logic [15:0]  phase0;
  logic [15:0]  phase_step;
  logic [2:0]   lowpass_shift;
  logic [3:0]   background_shift;
  logic [1:0]   moment_shift;
  logic [15:0]  period;
  logic [15:0]  period_recip;
  logic [19:0]  z0;
  logic [11:0]  lag;
  logic [15:0]  mod_threshold;
  logic [7:0]   edge_frames;
  logic [7:0]   order_margin;
  logic [15:0]  timeout;

  logic         arm;
  logic         clear;
  logic         core_alive;
  logic         overrun_event;
  logic         overflow_event;
  logic [10:0]  beats_shadow;
  logic [12:0]  scan_frames_shadow;
  logic [15:0]  phase0_shadow;
  logic [15:0]  phase_step_shadow;
  logic [2:0]   lowpass_shift_shadow;
  logic [3:0]   background_shift_shadow;
  logic [1:0]   moment_shift_shadow;
  logic [15:0]  period_shadow;
  logic [15:0]  period_recip_shadow;
  logic [19:0]  z0_shadow;
  logic [11:0]  lag_shadow;
  logic [15:0]  mod_threshold_shadow;
  logic [7:0]   edge_frames_shadow;
  logic [7:0]   order_margin_shadow;
  logic [15:0]  timeout_shadow;

  logic         forward_valid;
  logic         forward_frame_start;
  logic         forward_line_start;
  logic [11:0]  kept_frame;
  logic         kept_first;
  logic         phase_restart;
  logic         phase_advance;
  logic         phase_marker;
  logic         phase_open_ready;
  logic         phase_compute_restart;
  logic         drain_start;
  logic [10:0]  drain_min_beats;
  logic         drain_done;
  logic         gather_idle;
  logic         shadow_load;
  logic         engine_active;
  logic         draining;
  logic         arm_pending;
  logic [11:0]  frame_index;
  logic [12:0]  dropped_increment;
  logic         overrun;

  logic [15:0]  cosine;
  logic [15:0]  sine;
  logic [11:0]  result_frame;
  logic         result_first;

  logic         lane_valid;
  logic [47:0]  lane_pixels;
  logic         lane_frame_start;
  logic         lane_line_start;
  logic         lane_first_frame;
  logic [11:0]  lane_frame;
  logic [15:0]  lane_cos;
  logic [15:0]  lane_sin;

  logic         lane_drain_start;
  logic [3:0]   lane_drain_ready;
  logic [3:0]   reply_valid;
  logic [81:0]  reply_data [4];
  logic [3:0]   stat_processed;
  logic [3:0]   stat_collision;
  logic [3:0]   stat_overflow;
  logic [3:0]   stat_processed_q;
  logic [3:0]   stat_collision_q;
  logic [3:0]   stat_overflow_q;

  logic [127:0] lane0_drain_data;
  logic [127:0] lane1_drain_data;
  logic [127:0] lane2_drain_data;
  logic [127:0] lane3_drain_data;
  logic [1:0]   lane0_scan_out;
  logic [1:0]   lane1_scan_out;
  logic [1:0]   lane2_scan_out;
  logic [1:0]   lane3_scan_out;
  logic         lane1_in_valid;
  logic [11:0]  lane1_in_pixel;
  logic         lane1_in_frame_start;
  logic         lane1_in_line_start;
  logic         lane1_in_first_frame;
  logic [11:0]  lane1_in_frame;
  logic [15:0]  lane1_in_cos;
  logic [15:0]  lane1_in_sin;
  logic [2:0]   lane1_lowpass_shift;
  logic [3:0]   lane1_background_shift;
  logic [1:0]   lane1_moment_shift;
  logic         lane1_drain_start;
  logic         lane1_drain_ready;
  logic         lane1_drain_valid;
  logic [127:0] lane1_reply_data;
  logic         lane1_stat_processed;
  logic         lane1_stat_collision;
  logic         lane1_stat_overflow;
  logic         lane3_in_valid;
  logic [11:0]  lane3_in_pixel;
  logic         lane3_in_frame_start;
  logic         lane3_in_line_start;
  logic         lane3_in_first_frame;
  logic [11:0]  lane3_in_frame;
  logic [15:0]  lane3_in_cos;
  logic [15:0]  lane3_in_sin;
  logic [2:0]   lane3_lowpass_shift;
  logic [3:0]   lane3_background_shift;
  logic [1:0]   lane3_moment_shift;
  logic         lane3_drain_start;
  logic         lane3_drain_ready;
  logic         lane3_drain_valid;
  logic [127:0] lane3_reply_data;
  logic         lane3_stat_processed;
  logic         lane3_stat_collision;
  logic         lane3_stat_overflow;

  logic         gather_valid;
  logic [11:0]  gather_peak_frame;
  logic [15:0]  gather_peak_i;
  logic [15:0]  gather_peak_q;
  logic [17:0]  gather_m0;
  logic [19:0]  gather_m1;
  logic         gather_dropped;
  logic         gather_last;
  logic         result_room;
  logic         refine_advance;

  logic         result_valid;
  logic [23:0]  result_height;
  logic [7:0]   result_quality;
  logic         result_last;
  logic         result_taken;
  logic         last_result_taken;

  logic [31:0]  processed_pixels;
  logic [31:0]  dropped_pixels;
  logic [31:0]  buffer_collisions;
  logic [31:0]  buffer_overflows;
  logic [31:0]  overrun_frames;
  logic [31:0]  results;

  // Tie the scan outputs low until the flow stitches the chains
  assign scan_out = 9'd0;

  // Synchronize each reset on its own clock
  hxe_reset_sync u_core_reset (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_released)
  );

  // Reset the engine two cycles after the AXI port closes
  // The AXI ready outputs leave their registers an aclk edge before they are
  // sampled, so the port sees the synchronized reset first and the engine
  // enters reset only once no ready raised before it can still be taken.
  hxe_reset_delay u_core_reset_delay (
    .clk                (clk),
    .synchronized_rst_n (core_released),
    .test_mode          (test_mode),
    .rst_n              (core_rst_n)
  );

  hxe_reset_sync u_axi_reset (
    .clk       (aclk),
    .raw_rst_n (aresetn),
    .test_mode (test_mode),
    .rst_n     (axi_rst_n)
  );

  // Register the fringe stream at the pins
  hxe_pixel_pins u_pixel_pins (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data),
    .pix_frame_start  (pix_frame_start),
    .pix_line_start   (pix_line_start),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_frame_start (beat_frame_start),
    .beat_line_start  (beat_line_start)
  );

  // Serve the register file over AXI4-Lite
  hxe_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .core_released (core_released),
    .core_alive    (core_alive),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  hxe_regfile u_regfile (
    .aclk              (aclk),
    .rst_n             (axi_rst_n),
    .test_mode         (test_mode),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .write_error       (write_error),
    .read_address      (read_address),
    .read_data         (read_data),
    .read_error        (read_error),
    .engine_active     (engine_active),
    .draining          (draining),
    .arm_pending       (arm_pending),
    .frame_index       (frame_index),
    .processed_pixels  (processed_pixels),
    .dropped_pixels    (dropped_pixels),
    .buffer_collisions (buffer_collisions),
    .buffer_overflows  (buffer_overflows),
    .overrun_frames    (overrun_frames),
    .results           (results),
    .overrun_event     (overrun_event),
    .overflow_event    (overflow_event),
    .arm_request       (arm_request),
    .clear_request     (clear_request),
    .continuous        (continuous),
    .beats             (beats),
    .scan_frames       (scan_frames),
    .phase0            (phase0),
    .phase_step        (phase_step),
    .lowpass_shift     (lowpass_shift),
    .background_shift  (background_shift),
    .moment_shift      (moment_shift),
    .period            (period),
    .period_recip      (period_recip),
    .z0                (z0),
    .lag               (lag),
    .mod_threshold     (mod_threshold),
    .edge_frames       (edge_frames),
    .order_margin      (order_margin),
    .timeout           (timeout)
  );

  // Cross the configuration into the core domain at arm
  hxe_shadow u_shadow (
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .test_mode               (test_mode),
    .arm_request             (arm_request),
    .clear_request           (clear_request),
    .beats                   (beats),
    .scan_frames             (scan_frames),
    .phase0                  (phase0),
    .phase_step              (phase_step),
    .lowpass_shift           (lowpass_shift),
    .background_shift        (background_shift),
    .moment_shift            (moment_shift),
    .period                  (period),
    .period_recip            (period_recip),
    .z0                      (z0),
    .lag                     (lag),
    .mod_threshold           (mod_threshold),
    .edge_frames             (edge_frames),
    .order_margin            (order_margin),
    .timeout                 (timeout),
    .shadow_load             (shadow_load),
    .overrun                 (overrun),
    .overflow                (|stat_overflow_q),
    .arm                     (arm),
    .clear                   (clear),
    .core_alive              (core_alive),
    .overrun_event           (overrun_event),
    .overflow_event          (overflow_event),
    .beats_shadow            (beats_shadow),
    .scan_frames_shadow      (scan_frames_shadow),
    .phase0_shadow           (phase0_shadow),
    .phase_step_shadow       (phase_step_shadow),
    .lowpass_shift_shadow    (lowpass_shift_shadow),
    .background_shift_shadow (background_shift_shadow),
    .moment_shift_shadow     (moment_shift_shadow),
    .period_shadow           (period_shadow),
    .period_recip_shadow     (period_recip_shadow),
    .z0_shadow               (z0_shadow),
    .lag_shadow              (lag_shadow),
    .mod_threshold_shadow    (mod_threshold_shadow),
    .edge_frames_shadow      (edge_frames_shadow),
    .order_margin_shadow     (order_margin_shadow),
    .timeout_shadow          (timeout_shadow)
  );

  // Count beats, frames and scans
  hxe_frame_ctrl #(.DRAIN_WAIT(DRAIN_WAIT)) u_frame_ctrl (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .beat_valid            (beat_valid),
    .beat_frame_start      (beat_frame_start),
    .beat_line_start       (beat_line_start),
    .beats                 (beats_shadow),
    .scan_frames           (scan_frames_shadow),
    .timeout               (timeout_shadow),
    .continuous            (continuous),
    .arm                   (arm),
    .forward_valid         (forward_valid),
    .forward_frame_start   (forward_frame_start),
    .forward_line_start    (forward_line_start),
    .phase_restart         (phase_restart),
    .phase_advance         (phase_advance),
    .phase_marker          (phase_marker),
    .phase_open_ready      (phase_open_ready),
    .phase_compute_restart (phase_compute_restart),
    .kept_frame            (kept_frame),
    .kept_first            (kept_first),
    .drain_start           (drain_start),
    .drain_min_beats       (drain_min_beats),
    .drain_done            (drain_done),
    .gather_idle           (gather_idle),
    .last_result_taken     (last_result_taken),
    .shadow_load           (shadow_load),
    .engine_active         (engine_active),
    .draining              (draining),
    .arm_pending           (arm_pending),
    .frame_index           (frame_index),
    .dropped_increment     (dropped_increment),
    .overrun               (overrun)
  );

  // Compute the cosine and sine of each kept frame's phase
  hxe_phase_gen u_phase_gen (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .phase0          (phase0_shadow),
    .phase_step      (phase_step_shadow),
    .restart         (phase_restart),
    .advance         (phase_advance),
    .marker          (phase_marker),
    .open_ready      (phase_open_ready),
    .compute_restart (phase_compute_restart),
    .frame           (kept_frame),
    .first           (kept_first),
    .cosine          (cosine),
    .sine            (sine),
    .result_frame    (result_frame),
    .result_first    (result_first)
  );

  // Delay the kept beats to meet their cosine and sine
  hxe_stream_split #(.DELAY(STREAM_DELAY)) u_stream_split (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .beat_data           (beat_data),
    .forward_valid       (forward_valid),
    .forward_frame_start (forward_frame_start),
    .forward_line_start  (forward_line_start),
    .kept_frame          (result_frame),
    .kept_first          (result_first),
    .cosine              (cosine),
    .sine                (sine),
    .lane_valid          (lane_valid),
    .lane_pixels         (lane_pixels),
    .lane_frame_start    (lane_frame_start),
    .lane_line_start     (lane_line_start),
    .lane_first_frame    (lane_first_frame),
    .lane_frame          (lane_frame),
    .lane_cos            (lane_cos),
    .lane_sin            (lane_sin)
  );

  // Connect the south lanes at the foot of the spine
  hxe_lane u_lane0 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .in_valid             (lane_valid),
    .in_pixel             (lane_pixels[11:0]),
    .in_frame_start       (lane_frame_start),
    .in_line_start        (lane_line_start),
    .in_first_frame       (lane_first_frame),
    .in_frame             (lane_frame),
    .in_cos               (lane_cos),
    .in_sin               (lane_sin),
    .cfg_lowpass_shift    (lowpass_shift_shadow),
    .cfg_background_shift (background_shift_shadow),
    .cfg_moment_shift     (moment_shift_shadow),
    .drain_start          (lane_drain_start),
    .drain_ready          (lane_drain_ready[0]),
    .drain_valid          (reply_valid[0]),
    .drain_data           (lane0_drain_data),
    .stat_processed       (stat_processed[0]),
    .stat_collision       (stat_collision[0]),
    .stat_overflow        (stat_overflow[0]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (2'b00),
    .scan_out             (lane0_scan_out)
  );

  hxe_lane u_lane2 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .in_valid             (lane_valid),
    .in_pixel             (lane_pixels[35:24]),
    .in_frame_start       (lane_frame_start),
    .in_line_start        (lane_line_start),
    .in_first_frame       (lane_first_frame),
    .in_frame             (lane_frame),
    .in_cos               (lane_cos),
    .in_sin               (lane_sin),
    .cfg_lowpass_shift    (lowpass_shift_shadow),
    .cfg_background_shift (background_shift_shadow),
    .cfg_moment_shift     (moment_shift_shadow),
    .drain_start          (lane_drain_start),
    .drain_ready          (lane_drain_ready[2]),
    .drain_valid          (reply_valid[2]),
    .drain_data           (lane2_drain_data),
    .stat_processed       (stat_processed[2]),
    .stat_collision       (stat_collision[2]),
    .stat_overflow        (stat_overflow[2]),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (2'b00),
    .scan_out             (lane2_scan_out)
  );

  // Connect the north lanes through one spine register stage in each direction
  hxe_spine_stage u_spine1 (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .in_valid                  (lane_valid),
    .in_pixel                  (lane_pixels[23:12]),
    .in_frame_start            (lane_frame_start),
    .in_line_start             (lane_line_start),
    .in_first_frame            (lane_first_frame),
    .in_frame                  (lane_frame),
    .in_cos                    (lane_cos),
    .in_sin                    (lane_sin),
    .cfg_lowpass_shift         (lowpass_shift_shadow),
    .cfg_background_shift      (background_shift_shadow),
    .cfg_moment_shift          (moment_shift_shadow),
    .drain_start               (lane_drain_start),
    .drain_ready               (lane_drain_ready[1]),
    .drain_valid               (reply_valid[1]),
    .drain_data                (lane1_drain_data),
    .stat_processed            (stat_processed[1]),
    .stat_collision            (stat_collision[1]),
    .stat_overflow             (stat_overflow[1]),
    .lane_in_valid             (lane1_in_valid),
    .lane_in_pixel             (lane1_in_pixel),
    .lane_in_frame_start       (lane1_in_frame_start),
    .lane_in_line_start        (lane1_in_line_start),
    .lane_in_first_frame       (lane1_in_first_frame),
    .lane_in_frame             (lane1_in_frame),
    .lane_in_cos               (lane1_in_cos),
    .lane_in_sin               (lane1_in_sin),
    .lane_cfg_lowpass_shift    (lane1_lowpass_shift),
    .lane_cfg_background_shift (lane1_background_shift),
    .lane_cfg_moment_shift     (lane1_moment_shift),
    .lane_drain_start          (lane1_drain_start),
    .lane_drain_ready          (lane1_drain_ready),
    .lane_drain_valid          (lane1_drain_valid),
    .lane_drain_data           (lane1_reply_data),
    .lane_stat_processed       (lane1_stat_processed),
    .lane_stat_collision       (lane1_stat_collision),
    .lane_stat_overflow        (lane1_stat_overflow)
  );

  hxe_lane u_lane1 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .in_valid             (lane1_in_valid),
    .in_pixel             (lane1_in_pixel),
    .in_frame_start       (lane1_in_frame_start),
    .in_line_start        (lane1_in_line_start),
    .in_first_frame       (lane1_in_first_frame),
    .in_frame             (lane1_in_frame),
    .in_cos               (lane1_in_cos),
    .in_sin               (lane1_in_sin),
    .cfg_lowpass_shift    (lane1_lowpass_shift),
    .cfg_background_shift (lane1_background_shift),
    .cfg_moment_shift     (lane1_moment_shift),
    .drain_start          (lane1_drain_start),
    .drain_ready          (lane1_drain_ready),
    .drain_valid          (lane1_drain_valid),
    .drain_data           (lane1_reply_data),
    .stat_processed       (lane1_stat_processed),
    .stat_collision       (lane1_stat_collision),
    .stat_overflow        (lane1_stat_overflow),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (2'b00),
    .scan_out             (lane1_scan_out)
  );

  hxe_spine_stage u_spine3 (
    .clk                       (clk),
    .rst_n                     (core_rst_n),
    .in_valid                  (lane_valid),
    .in_pixel                  (lane_pixels[47:36]),
    .in_frame_start            (lane_frame_start),
    .in_line_start             (lane_line_start),
    .in_first_frame            (lane_first_frame),
    .in_frame                  (lane_frame),
    .in_cos                    (lane_cos),
    .in_sin                    (lane_sin),
    .cfg_lowpass_shift         (lowpass_shift_shadow),
    .cfg_background_shift      (background_shift_shadow),
    .cfg_moment_shift          (moment_shift_shadow),
    .drain_start               (lane_drain_start),
    .drain_ready               (lane_drain_ready[3]),
    .drain_valid               (reply_valid[3]),
    .drain_data                (lane3_drain_data),
    .stat_processed            (stat_processed[3]),
    .stat_collision            (stat_collision[3]),
    .stat_overflow             (stat_overflow[3]),
    .lane_in_valid             (lane3_in_valid),
    .lane_in_pixel             (lane3_in_pixel),
    .lane_in_frame_start       (lane3_in_frame_start),
    .lane_in_line_start        (lane3_in_line_start),
    .lane_in_first_frame       (lane3_in_first_frame),
    .lane_in_frame             (lane3_in_frame),
    .lane_in_cos               (lane3_in_cos),
    .lane_in_sin               (lane3_in_sin),
    .lane_cfg_lowpass_shift    (lane3_lowpass_shift),
    .lane_cfg_background_shift (lane3_background_shift),
    .lane_cfg_moment_shift     (lane3_moment_shift),
    .lane_drain_start          (lane3_drain_start),
    .lane_drain_ready          (lane3_drain_ready),
    .lane_drain_valid          (lane3_drain_valid),
    .lane_drain_data           (lane3_reply_data),
    .lane_stat_processed       (lane3_stat_processed),
    .lane_stat_collision       (lane3_stat_collision),
    .lane_stat_overflow        (lane3_stat_overflow)
  );

  hxe_lane u_lane3 (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .in_valid             (lane3_in_valid),
    .in_pixel             (lane3_in_pixel),
    .in_frame_start       (lane3_in_frame_start),
    .in_line_start        (lane3_in_line_start),
    .in_first_frame       (lane3_in_first_frame),
    .in_frame             (lane3_in_frame),
    .in_cos               (lane3_in_cos),
    .in_sin               (lane3_in_sin),
    .cfg_lowpass_shift    (lane3_lowpass_shift),
    .cfg_background_shift (lane3_background_shift),
    .cfg_moment_shift     (lane3_moment_shift),
    .drain_start          (lane3_drain_start),
    .drain_ready          (lane3_drain_ready),
    .drain_valid          (lane3_drain_valid),
    .drain_data           (lane3_reply_data),
    .stat_processed       (lane3_stat_processed),
    .stat_collision       (lane3_stat_collision),
    .stat_overflow        (lane3_stat_overflow),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .scan_in              (2'b00),
    .scan_out             (lane3_scan_out)
  );

  // Keep the state fields that the refinement uses
  assign reply_data[0] = lane0_drain_data[127:46];
  assign reply_data[1] = lane1_drain_data[127:46];
  assign reply_data[2] = lane2_drain_data[127:46];
  assign reply_data[3] = lane3_drain_data[127:46];

  // Request the drain and gather the replies in raster order
  hxe_drain_gather #(.LANE_DEPTH(GATHER_DEPTH)) u_drain_gather (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .start            (drain_start),
    .beats            (beats_shadow),
    .min_beats        (drain_min_beats),
    .done             (drain_done),
    .idle             (gather_idle),
    .lane_drain_start (lane_drain_start),
    .lane_drain_ready (lane_drain_ready),
    .reply_valid      (reply_valid),
    .reply_data       (reply_data),
    .room             (result_room),
    .advance          (refine_advance),
    .out_valid        (gather_valid),
    .out_peak_frame   (gather_peak_frame),
    .out_peak_i       (gather_peak_i),
    .out_peak_q       (gather_peak_q),
    .out_m0           (gather_m0),
    .out_m1           (gather_m1),
    .out_dropped      (gather_dropped),
    .out_last         (gather_last)
  );

  // Turn each pixel's state into a height and a quality code
  hxe_refine #(.BITS(REFINE_BITS)) u_refine (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .advance       (refine_advance),
    .in_valid      (gather_valid),
    .in_peak_frame (gather_peak_frame),
    .in_peak_i     (gather_peak_i),
    .in_peak_q     (gather_peak_q),
    .in_m0         (gather_m0),
    .in_m1         (gather_m1),
    .in_dropped    (gather_dropped),
    .in_last       (gather_last),
    .period        (period_shadow),
    .period_recip  (period_recip_shadow),
    .z0            (z0_shadow),
    .lag           (lag_shadow),
    .mod_threshold (mod_threshold_shadow),
    .edge_frames   (edge_frames_shadow),
    .order_margin  (order_margin_shadow),
    .scan_frames   (scan_frames_shadow),
    .out_valid     (result_valid),
    .out_height    (result_height),
    .out_quality   (result_quality),
    .out_last      (result_last)
  );

  // Hold the results for the output stream and grant the refinement its steps
  hxe_result_queue #(.DEPTH(RESULT_DEPTH)) u_result_queue (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_mode         (test_mode),
    .push              (result_valid),
    .push_height       (result_height),
    .push_quality      (result_quality),
    .push_last         (result_last),
    .room              (result_room),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_height        (res_height),
    .res_quality       (res_quality),
    .res_last          (res_last),
    .result_taken      (result_taken),
    .last_result_taken (last_result_taken)
  );

  // Register the lanes' event pulses at the spine's foot
  // The north lanes' pulses come from the mid-spine stage, so the counters
  // take them one cycle later rather than across the spine and an adder.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_processed_q <= '0;
      stat_collision_q <= '0;
      stat_overflow_q <= '0;
    end else begin
      stat_processed_q <= stat_processed;
      stat_collision_q <= stat_collision;
      stat_overflow_q <= stat_overflow;
    end
  end

  // Count events for the status registers
  hxe_counter #(.INCREMENT_WIDTH(3)) u_processed_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .increment (3'(stat_processed_q[0]) + 3'(stat_processed_q[1]) + 3'(stat_processed_q[2]) + 3'(stat_processed_q[3])),
    .value     (processed_pixels)
  );

  hxe_counter #(.INCREMENT_WIDTH(13)) u_dropped_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .increment (dropped_increment),
    .value     (dropped_pixels)
  );

  hxe_counter #(.INCREMENT_WIDTH(3)) u_collision_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .increment (3'(stat_collision_q[0]) + 3'(stat_collision_q[1]) + 3'(stat_collision_q[2]) + 3'(stat_collision_q[3])),
    .value     (buffer_collisions)
  );

  hxe_counter #(.INCREMENT_WIDTH(3)) u_overflow_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .increment (3'(stat_overflow_q[0]) + 3'(stat_overflow_q[1]) + 3'(stat_overflow_q[2]) + 3'(stat_overflow_q[3])),
    .value     (buffer_overflows)
  );

  hxe_counter #(.INCREMENT_WIDTH(1)) u_overrun_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .increment (overrun),
    .value     (overrun_frames)
  );

  hxe_counter #(.INCREMENT_WIDTH(1)) u_result_counter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .clear     (clear),
    .increment (result_taken),
    .value     (results)
  );

endmodule
