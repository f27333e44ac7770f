// Height extraction lane

module hxe_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [11:0]  in_pixel,
  input  logic         in_frame_start,
  input  logic         in_line_start,
  input  logic         in_first_frame,
  input  logic [11:0]  in_frame,
  input  logic [15:0]  in_cos,
  input  logic [15:0]  in_sin,
  input  logic [2:0]   cfg_lowpass_shift,
  input  logic [3:0]   cfg_background_shift,
  input  logic [1:0]   cfg_moment_shift,
  input  logic         drain_start,
  input  logic         drain_ready,
  output logic         drain_valid,
  output logic [127:0] drain_data,
  output logic         stat_processed,
  output logic         stat_collision,
  output logic         stat_overflow,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic         valid_q;
  logic [11:0]  pixel_q;
  logic         frame_start_q;
  logic         line_start_q;
  logic         first_frame_q;
  logic [11:0]  frame_q;
  logic [15:0]  cos_q;
  logic [15:0]  sin_q;
  logic [2:0]   lowpass_shift_q;
  logic [3:0]   background_shift_q;
  logic [1:0]   moment_shift_q;
  logic         drain_start_q;
  logic         drain_ready_q;

  logic         read_valid;
  logic [9:0]   read_address;
  logic         pixel_issue;
  logic         drain_issue;

  logic [127:0] word_r2;
  logic         writeback_valid;
  logic [9:0]   writeback_address;
  logic [127:0] writeback_data;
  logic         buffer_collision;
  logic         buffer_overflow;

  // Tie off scan outputs
  // The flow swaps in scan flops and stitches the chains to these ports.
  assign scan_out = 2'b00;

  hxe_lane_ports u_ports (
    .clk                  (clk),
    .rst_n                (rst_n),
    .in_valid             (in_valid),
    .in_pixel             (in_pixel),
    .in_frame_start       (in_frame_start),
    .in_line_start        (in_line_start),
    .in_first_frame       (in_first_frame),
    .in_frame             (in_frame),
    .in_cos               (in_cos),
    .in_sin               (in_sin),
    .cfg_lowpass_shift    (cfg_lowpass_shift),
    .cfg_background_shift (cfg_background_shift),
    .cfg_moment_shift     (cfg_moment_shift),
    .drain_start          (drain_start),
    .drain_ready          (drain_ready),
    .valid_q              (valid_q),
    .pixel_q              (pixel_q),
    .frame_start_q        (frame_start_q),
    .line_start_q         (line_start_q),
    .first_frame_q        (first_frame_q),
    .frame_q              (frame_q),
    .cos_q                (cos_q),
    .sin_q                (sin_q),
    .lowpass_shift_q      (lowpass_shift_q),
    .background_shift_q   (background_shift_q),
    .moment_shift_q       (moment_shift_q),
    .drain_start_q        (drain_start_q),
    .drain_ready_q        (drain_ready_q)
  );

  hxe_lane_request u_request (
    .clk           (clk),
    .rst_n         (rst_n),
    .valid_q       (valid_q),
    .frame_start_q (frame_start_q),
    .drain_start_q (drain_start_q),
    .drain_ready_q (drain_ready_q),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .pixel_issue   (pixel_issue),
    .drain_issue   (drain_issue)
  );

  hxe_lane_store u_store (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .writeback_valid   (writeback_valid),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data),
    .word_r2           (word_r2),
    .buffer_collision  (buffer_collision),
    .buffer_overflow   (buffer_overflow)
  );

  hxe_lane_update u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .lowpass_shift     (lowpass_shift_q),
    .background_shift  (background_shift_q),
    .moment_shift      (moment_shift_q),
    .pixel_issue       (pixel_issue),
    .pixel_address     (read_address),
    .pixel             (pixel_q),
    .first_frame       (first_frame_q),
    .frame             (frame_q),
    .cos_value         (cos_q),
    .sin_value         (sin_q),
    .word_r2           (word_r2),
    .writeback_valid   (writeback_valid),
    .writeback_address (writeback_address),
    .writeback_data    (writeback_data)
  );

  hxe_lane_drain u_drain (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .drain_issue (drain_issue),
    .word_r2     (word_r2),
    .drain_valid (drain_valid),
    .drain_data  (drain_data)
  );

  hxe_lane_status u_status (
    .clk              (clk),
    .rst_n            (rst_n),
    .writeback_valid  (writeback_valid),
    .buffer_collision (buffer_collision),
    .buffer_overflow  (buffer_overflow),
    .stat_processed   (stat_processed),
    .stat_collision   (stat_collision),
    .stat_overflow    (stat_overflow)
  );

endmodule
