// Drain requests and gather

module hxe_drain_gather #(
  parameter int LANE_DEPTH = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // control
  input  logic        start,
  input  logic [10:0] beats,
  input  logic [10:0] min_beats,
  output logic        done,
  output logic        idle,

  // lanes, with the north replies already through the spine
  output logic        lane_drain_start,
  output logic [3:0]  lane_drain_ready,
  input  logic [3:0]  reply_valid,
  input  logic [81:0] reply_data [4],

  // refinement steps granted by the result queue
  input  logic        room,
  output logic        advance,

  // refinement input
  output logic        out_valid,
  output logic [11:0] out_peak_frame,
  output logic [15:0] out_peak_i,
  output logic [15:0] out_peak_q,
  output logic [17:0] out_m0,
  output logic [19:0] out_m1,
  output logic        out_dropped,
  output logic        out_last
);

  localparam int COUNT_WIDTH = $clog2(LANE_DEPTH + 1);
  localparam int POINTER_WIDTH = (LANE_DEPTH > 1) ? $clog2(LANE_DEPTH) : 1;

  logic [12:0]              issue_left;
  logic [1:0]               issue_lane;
  logic [12:0]              pop_left;
  logic [1:0]               pop_lane;
  logic [9:0]               pop_pixel;
  logic [10:0]              replies_left;
  logic                     last_reply;
  logic [COUNT_WIDTH-1:0]   lane_used [4];
  logic [COUNT_WIDTH-1:0]   fill [4];
  logic [POINTER_WIDTH-1:0] write_pointer [4];
  logic [POINTER_WIDTH-1:0] read_pointer [4];
  logic [81:0]              entry [4][LANE_DEPTH];
  logic [81:0]              head [4];
  logic [81:0]              selected;

  logic                     issue;
  logic                     pop;
  logic [3:0]               issue_select;
  logic [3:0]               pop_select;
  logic                     stage_clk;

  // Copy the result queue's grant next to the refinement
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= room;
    end
  end

  // Request the next pixel in raster order while its lane has room and the pipeline moves
  assign issue = (issue_left != 13'd0) & (lane_used[issue_lane] < COUNT_WIDTH'(LANE_DEPTH)) & advance;
  assign issue_select = issue ? (4'b0001 << issue_lane) : 4'b0000;

  // Take the replies back in the same order
  assign pop = (pop_left != 13'd0) & (fill[pop_lane] != '0) & advance;
  assign pop_select = pop ? (4'b0001 << pop_lane) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_drain_start <= 1'b0;
      lane_drain_ready <= 4'b0000;
      issue_left <= 13'd0;
      issue_lane <= 2'd0;
      pop_left <= 13'd0;
      pop_lane <= 2'd0;
      pop_pixel <= 10'd0;
    end else begin
      lane_drain_start <= start;
      lane_drain_ready <= issue_select;
      if (start) begin
        issue_left <= {beats, 2'b00};
        issue_lane <= 2'd0;
        pop_left <= {beats, 2'b00};
        pop_lane <= 2'd0;
        pop_pixel <= 10'd0;
      end else begin
        if (issue) begin
          issue_left <= issue_left - 13'd1;
          issue_lane <= issue_lane + 2'd1;
        end
        if (pop) begin
          pop_left <= pop_left - 13'd1;
          pop_lane <= pop_lane + 2'd1;
          if (pop_lane == 2'd3) begin
            pop_pixel <= pop_pixel + 10'd1;
          end
        end
      end
    end
  end

  // End the drain at lane 3's last reply, when the lanes have been read
  // Lane 3 gets the last request and a north lane answers last, so its N-th
  // reply is the drain's last. Done follows it by one edge, as it followed the
  // last word into the refinement while the pipeline moves.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replies_left <= 11'd0;
      last_reply <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start) begin
        replies_left <= beats;
      end else if (reply_valid[3]) begin
        replies_left <= replies_left - 11'd1;
      end
      last_reply <= reply_valid[3] & (replies_left == 11'd1);
      done <= last_reply;
    end
  end

  // Hold the next drain back until every word of this one has left
  assign idle = pop_left == 13'd0;

  // Keep one gather FIFO per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_used[lane] <= '0;
        fill[lane] <= '0;
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
      end else begin
        if (issue_select[lane] & ~pop_select[lane]) begin
          lane_used[lane] <= lane_used[lane] + 1'b1;
        end else if (pop_select[lane] & ~issue_select[lane]) begin
          lane_used[lane] <= lane_used[lane] - 1'b1;
        end
        if (reply_valid[lane] & ~pop_select[lane]) begin
          fill[lane] <= fill[lane] + 1'b1;
        end else if (pop_select[lane] & ~reply_valid[lane]) begin
          fill[lane] <= fill[lane] - 1'b1;
        end
        if (reply_valid[lane]) begin
          write_pointer[lane] <= (write_pointer[lane] == POINTER_WIDTH'(LANE_DEPTH - 1)) ? '0 : write_pointer[lane] + 1'b1;
        end
        if (pop_select[lane]) begin
          read_pointer[lane] <= (read_pointer[lane] == POINTER_WIDTH'(LANE_DEPTH - 1)) ? '0 : read_pointer[lane] + 1'b1;
        end
      end
    end

    for (genvar slot = 0; slot < LANE_DEPTH; slot++) begin : g_slot
      logic        slot_clock;
      logic [81:0] value;

      hxe_clock_gate u_gate (
        .clk       (clk),
        .enable    (reply_valid[lane] & (write_pointer[lane] == POINTER_WIDTH'(slot))),
        .test_mode (test_mode),
        .gated_clk (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        value <= reply_data[lane];
      end

      assign entry[lane][slot] = value;
    end

    assign head[lane] = entry[lane][read_pointer[lane]];

    // A lane never returns more replies than it was asked for
    assert property (@(posedge clk) disable iff (!rst_n) !(reply_valid[lane] & (fill[lane] == COUNT_WIDTH'(LANE_DEPTH))));
  end

  // Register the gathered pixel for the refinement, as its first stage
  assign selected = head[pop_lane];

  hxe_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_dropped <= 1'b0;
      out_last <= 1'b0;
    end else begin
      out_valid <= pop;
      out_dropped <= {1'b0, pop_pixel} >= min_beats;
      out_last <= pop_left == 13'd1;
    end
  end

  always_ff @(posedge stage_clk) begin
    out_peak_frame <= selected[11:0];
    out_peak_i <= selected[27:12];
    out_peak_q <= selected[43:28];
    out_m0 <= selected[61:44];
    out_m1 <= selected[81:62];
  end

endmodule
