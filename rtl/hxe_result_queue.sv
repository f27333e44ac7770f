// Result queue and output stream

module hxe_result_queue #(
  parameter int DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // refinement result
  input  logic        push,
  input  logic [23:0] push_height,
  input  logic [7:0]  push_quality,
  input  logic        push_last,

  // result stream pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [23:0] res_height,
  output logic [7:0]  res_quality,
  output logic        res_last,

  // events
  output logic        credit_return,
  output logic        result_taken,
  output logic        last_result_taken
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [32:0]              entry [DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [32:0]              head;
  logic                     pop;
  logic                     ready_q;
  logic                     valid_q;
  logic                     last_q;
  logic                     push_q;
  logic [32:0]              push_value_q;

  // Register each result at the queue's input
  // The refinement unit sits at mid spine, so the result crosses the spine
  // to this register and fans out to the entries in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_q <= 1'b0;
    end else begin
      push_q <= push;
    end
  end

  always_ff @(posedge clk) begin
    push_value_q <= {push_last, push_quality, push_height};
  end

  // Store each result in its own gated entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clock;
    logic [32:0] value;

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_q & (write_pointer == POINTER_WIDTH'(slot))),
      .test_mode (test_mode),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= push_value_q;
    end

    assign entry[slot] = value;
  end

  assign head = entry[read_pointer];

  // Move the head to the pins when they are empty or taken, with the ready pin acting at this edge
  assign pop = (count != '0) & (~res_valid | res_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push_q) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (push_q & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push_q) begin
        count <= count - 1'b1;
      end
    end
  end

  // Drive the result pins from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_height <= 24'd0;
      res_quality <= 8'd0;
      res_last <= 1'b0;
    end else if (~res_valid | res_ready) begin
      res_valid <= count != '0;
      if (count != '0) begin
        res_height <= head[23:0];
        res_quality <= head[31:24];
        res_last <= head[32];
      end
    end
  end

  // Count the handshakes from registered copies of the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      ready_q <= res_ready;
      valid_q <= res_valid;
      last_q <= res_last;
      credit_return <= pop;
    end
  end

  assign result_taken = ready_q & valid_q;
  assign last_result_taken = result_taken & last_q;

  // Credits keep the queue from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(push_q & ~pop & (count == COUNT_WIDTH'(DEPTH))));

endmodule
