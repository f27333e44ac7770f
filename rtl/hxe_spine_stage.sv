// Spine register stage for a north lane

module hxe_spine_stage (
  input  logic         clk,
  input  logic         rst_n,

  // from the foot of the spine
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

  // to and from the lane
  output logic         lane_in_valid,
  output logic [11:0]  lane_in_pixel,
  output logic         lane_in_frame_start,
  output logic         lane_in_line_start,
  output logic         lane_in_first_frame,
  output logic [11:0]  lane_in_frame,
  output logic [15:0]  lane_in_cos,
  output logic [15:0]  lane_in_sin,
  output logic [2:0]   lane_cfg_lowpass_shift,
  output logic [3:0]   lane_cfg_background_shift,
  output logic [1:0]   lane_cfg_moment_shift,
  output logic         lane_drain_start,
  output logic         lane_drain_ready,
  input  logic         lane_drain_valid,
  input  logic [127:0] lane_drain_data,
  input  logic         lane_stat_processed,
  input  logic         lane_stat_collision,
  input  logic         lane_stat_overflow
);

  // Register the control signals in both directions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_in_valid <= 1'b0;
      lane_in_frame_start <= 1'b0;
      lane_drain_start <= 1'b0;
      lane_drain_ready <= 1'b0;
      drain_valid <= 1'b0;
      stat_processed <= 1'b0;
      stat_collision <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      lane_in_valid <= in_valid;
      lane_in_frame_start <= in_frame_start;
      lane_drain_start <= drain_start;
      lane_drain_ready <= drain_ready;
      drain_valid <= lane_drain_valid;
      stat_processed <= lane_stat_processed;
      stat_collision <= lane_stat_collision;
      stat_overflow <= lane_stat_overflow;
    end
  end

  // Register the data in both directions
  always_ff @(posedge clk) begin
    lane_in_pixel <= in_pixel;
    lane_in_line_start <= in_line_start;
    lane_in_first_frame <= in_first_frame;
    lane_in_frame <= in_frame;
    lane_in_cos <= in_cos;
    lane_in_sin <= in_sin;
    lane_cfg_lowpass_shift <= cfg_lowpass_shift;
    lane_cfg_background_shift <= cfg_background_shift;
    lane_cfg_moment_shift <= cfg_moment_shift;
    drain_data <= lane_drain_data;
  end

endmodule
