// Stream delay and lane split

module hxe_stream_split #(
  parameter int DELAY = 16
) (
  input  logic               clk,
  input  logic               rst_n,

  // kept beat, its pixels and its frame values
  input  logic [47:0]        beat_data,
  input  logic               forward_valid,
  input  logic               forward_frame_start,
  input  logic               forward_line_start,
  input  logic [11:0]        kept_frame,
  input  logic               kept_first,
  input  logic signed [15:0] cosine,
  input  logic signed [15:0] sine,

  // lane inputs, shared but for the pixel
  output logic               lane_valid,
  output logic [47:0]        lane_pixels,
  output logic               lane_frame_start,
  output logic               lane_line_start,
  output logic               lane_first_frame,
  output logic [11:0]        lane_frame,
  output logic [15:0]        lane_cos,
  output logic [15:0]        lane_sin
);

  logic        valid_delay [DELAY];
  logic        frame_start_delay [DELAY];
  logic        line_start_delay [DELAY];
  logic [47:0] pixel_stage;
  logic [47:0] data_delay [DELAY];

  // Align the pixels with the kept beat
  always_ff @(posedge clk) begin
    pixel_stage <= beat_data;
  end

  // Delay the beats while the CORDIC computes the frame's cosine and sine
  for (genvar stage = 0; stage < DELAY; stage++) begin : g_delay
    logic        valid_in;
    logic        frame_start_in;
    logic        line_start_in;
    logic [47:0] data_in;

    if (stage == 0) begin : g_first
      assign valid_in = forward_valid;
      assign frame_start_in = forward_frame_start;
      assign line_start_in = forward_line_start;
      assign data_in = pixel_stage;
    end else begin : g_next
      assign valid_in = valid_delay[stage-1];
      assign frame_start_in = frame_start_delay[stage-1];
      assign line_start_in = line_start_delay[stage-1];
      assign data_in = data_delay[stage-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay[stage] <= 1'b0;
        frame_start_delay[stage] <= 1'b0;
        line_start_delay[stage] <= 1'b0;
      end else begin
        valid_delay[stage] <= valid_in;
        frame_start_delay[stage] <= frame_start_in;
        line_start_delay[stage] <= line_start_in;
      end
    end

    always_ff @(posedge clk) begin
      data_delay[stage] <= data_in;
    end
  end

  // Drive the lanes from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_frame_start <= 1'b0;
      lane_line_start <= 1'b0;
    end else begin
      lane_valid <= valid_delay[DELAY-1];
      lane_frame_start <= frame_start_delay[DELAY-1];
      lane_line_start <= line_start_delay[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    lane_pixels <= data_delay[DELAY-1];
  end

  // Switch the frame values at the first beat of each kept frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_first_frame <= 1'b0;
      lane_frame <= 12'd0;
      lane_cos <= 16'd0;
      lane_sin <= 16'd0;
    end else if (valid_delay[DELAY-1] & frame_start_delay[DELAY-1]) begin
      lane_first_frame <= kept_first;
      lane_frame <= kept_frame;
      lane_cos <= cosine;
      lane_sin <= sine;
    end
  end

endmodule
