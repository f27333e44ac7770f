// Two-stage signed multiplier

module hxe_multiplier #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW = B_WIDTH / 2;
  localparam int HIGH = B_WIDTH - LOW;

  logic signed [A_WIDTH+LOW:0]    partial_low;
  logic signed [A_WIDTH+HIGH-1:0] partial_high;

  // Multiply by the low half, unsigned, and the high half, signed
  always_ff @(posedge clk) begin
    partial_low <= a * $signed({1'b0, b[LOW-1:0]});
    partial_high <= a * $signed(b[B_WIDTH-1:LOW]);
  end

  // Add the halves
  always_ff @(posedge clk) begin
    product <= (A_WIDTH+B_WIDTH)'(partial_low) + ((A_WIDTH+B_WIDTH)'(partial_high) <<< LOW);
  end

endmodule
