// Saturating event counter

module hxe_counter #(
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [31:0]                value
);

  logic [INCREMENT_WIDTH-1:0] increment_q;
  logic [32:0]                sum;

  // Register the increment ahead of the adder
  // The increments are sums of the lanes' pulses, so the sum and the carry
  // across 32 bits do not fit one cycle together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= '0;
    end else begin
      increment_q <= increment;
    end
  end

  // Stop at the largest value
  assign sum = {1'b0, value} + 33'(increment_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (clear) begin
      value <= 32'd0;
    end else if (increment_q != '0) begin
      value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
