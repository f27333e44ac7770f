// Lane read requests

module hxe_lane_request (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       valid_q,
  input  logic       frame_start_q,
  input  logic       drain_start_q,
  input  logic       drain_ready_q,
  output logic       read_valid,
  output logic [9:0] read_address,
  output logic       pixel_issue,
  output logic       drain_issue
);

  logic [9:0] pixel_count;
  logic [9:0] pixel_index;
  logic [9:0] drain_pointer;
  logic [9:0] drain_index;

  // Number beats from the frame marker
  assign pixel_index = frame_start_q ? 10'd0 : pixel_count;

  // Restart the drain at its start pulse
  // A request in the same cycle reads pixel 0.
  assign drain_index = drain_start_q ? 10'd0 : drain_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_count <= '0;
      drain_pointer <= '0;
    end else begin
      if (valid_q) begin
        pixel_count <= pixel_index + 10'd1;
      end
      if (drain_ready_q) begin
        drain_pointer <= drain_index + 10'd1;
      end else if (drain_start_q) begin
        drain_pointer <= '0;
      end
    end
  end

  // Give beats priority over drain requests
  assign pixel_issue = valid_q;
  assign drain_issue = drain_ready_q & ~valid_q;
  assign read_valid = valid_q | drain_ready_q;
  assign read_address = valid_q ? pixel_index : drain_index;

  // Check that beats and drain requests never meet
  // The check starts after the first reset, because at the top this reset
  // comes from a synchronizer that a simulation can start released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(valid_q && drain_ready_q));
    end
  end

endmodule
