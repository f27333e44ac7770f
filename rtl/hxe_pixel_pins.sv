// Fringe input pin registers

module hxe_pixel_pins (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_valid,
  input  logic [47:0] pix_data,
  input  logic        pix_frame_start,
  input  logic        pix_line_start,
  output logic        beat_valid,
  output logic [47:0] beat_data,
  output logic        beat_frame_start,
  output logic        beat_line_start
);

  // Capture the markers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_frame_start <= 1'b0;
      beat_line_start <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
      beat_frame_start <= pix_frame_start;
      beat_line_start <= pix_line_start;
    end
  end

  // Capture the pixels
  always_ff @(posedge clk) begin
    beat_data <= pix_data;
  end

endmodule
