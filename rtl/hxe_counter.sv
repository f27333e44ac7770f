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

  logic [32:0] sum;

  // Stop at the largest value
  assign sum = {1'b0, value} + 33'(increment);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= 32'd0;
    end else if (clear) begin
      value <= 32'd0;
    end else if (increment != '0) begin
      value <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

endmodule
