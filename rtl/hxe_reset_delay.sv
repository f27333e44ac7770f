// Core reset delay

module hxe_reset_delay (
  input  logic clk,
  input  logic synchronized_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] stages;

  // Pass assertion and release alike through two more flip-flops
  always_ff @(posedge clk) begin
    stages <= {stages[0], synchronized_rst_n};
  end

  // Hold the reset released in test mode so that the chains can shift
  assign rst_n = stages[1] | test_mode;

endmodule
