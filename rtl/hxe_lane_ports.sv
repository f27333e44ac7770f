// Lane input port registers

module hxe_lane_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_pixel,
  input  logic        in_frame_start,
  input  logic        in_line_start,
  input  logic        in_first_frame,
  input  logic [11:0] in_frame,
  input  logic [15:0] in_cos,
  input  logic [15:0] in_sin,
  input  logic [2:0]  cfg_lowpass_shift,
  input  logic [3:0]  cfg_background_shift,
  input  logic [1:0]  cfg_moment_shift,
  input  logic        drain_start,
  input  logic        drain_ready,
  output logic        valid_q,
  output logic [11:0] pixel_q,
  output logic        frame_start_q,
  output logic        line_start_q,
  output logic        first_frame_q,
  output logic [11:0] frame_q,
  output logic [15:0] cos_q,
  output logic [15:0] sin_q,
  output logic [2:0]  lowpass_shift_q,
  output logic [3:0]  background_shift_q,
  output logic [1:0]  moment_shift_q,
  output logic        drain_start_q,
  output logic        drain_ready_q
);

  // Register control inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      frame_start_q <= 1'b0;
      drain_start_q <= 1'b0;
      drain_ready_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      frame_start_q <= in_frame_start;
      drain_start_q <= drain_start;
      drain_ready_q <= drain_ready;
    end
  end

  // Register data and configuration inputs
  always_ff @(posedge clk) begin
    pixel_q <= in_pixel;
    line_start_q <= in_line_start;
    first_frame_q <= in_first_frame;
    frame_q <= in_frame;
    cos_q <= in_cos;
    sin_q <= in_sin;
    lowpass_shift_q <= cfg_lowpass_shift;
    background_shift_q <= cfg_background_shift;
    moment_shift_q <= cfg_moment_shift;
  end

endmodule
