// Lane status pulses

module hxe_lane_status (
  input  logic clk,
  input  logic rst_n,
  input  logic writeback_valid,
  input  logic buffer_collision,
  input  logic buffer_overflow,
  output logic stat_processed,
  output logic stat_collision,
  output logic stat_overflow
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_processed <= 1'b0;
      stat_collision <= 1'b0;
      stat_overflow <= 1'b0;
    end else begin
      stat_processed <= writeback_valid;
      stat_collision <= buffer_collision;
      stat_overflow <= buffer_overflow;
    end
  end

endmodule
