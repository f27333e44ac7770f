// Reset synchronizer

module hxe_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // Sample the raw reset on this clock, for assertion and release alike
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  // Hold the reset released in test mode so that the chains can shift
  assign rst_n = second_stage | test_mode;

endmodule
