// Lane drain reply

module hxe_lane_drain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         drain_issue,
  input  logic [127:0] word_r2,
  output logic         drain_valid,
  output logic [127:0] drain_data
);

  logic drain_issue_q;
  logic drain_r0;
  logic drain_r1;
  logic drain_r2;
  logic clk_reply;

  // Follow each request through the store
  // The reply leaves its output register five edges after the request enters its port register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_issue_q <= 1'b0;
      drain_r0 <= 1'b0;
      drain_r1 <= 1'b0;
      drain_r2 <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      drain_issue_q <= drain_issue;
      drain_r0 <= drain_issue_q;
      drain_r1 <= drain_r0;
      drain_r2 <= drain_r1;
      drain_valid <= drain_r2;
    end
  end

  // Hold the reply word between replies
  hxe_clock_gate u_gate_reply (
    .clk       (clk),
    .enable    (drain_r2),
    .test_mode (test_mode),
    .gated_clk (clk_reply)
  );

  always_ff @(posedge clk_reply) begin
    drain_data <= word_r2;
  end

endmodule
