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

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [32:0]            entry [DEPTH + 1];
  logic [COUNT_WIDTH-1:0] count;
  logic                   pop;
  logic                   output_free;
  logic                   spare_valid;
  logic [32:0]            spare;
  logic                   ready_q;
  logic                   valid_q;
  logic                   last_q;
  logic                   push_q;
  logic [32:0]            push_value_q;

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

  // Take the head into the output stage while its spare register is empty
  // The decision uses registers only, so the ready pin never reaches the
  // entries. The spare holds the one result taken while the pins stall.
  assign pop = (count != '0) & ~spare_valid;

  // Shift the entries toward slot 0 on each pop and write behind the last one
  // Slot 0 is the head, so no read multiplexer spans the queue.
  assign entry[DEPTH] = push_value_q;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clock;
    logic        shift;
    logic        write;
    logic [32:0] value;

    assign shift = pop & (count > COUNT_WIDTH'(slot));
    assign write = push_q & (pop ? (count == COUNT_WIDTH'(slot + 1)) : (count == COUNT_WIDTH'(slot)));

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (shift | write),
      .test_mode (test_mode),
      .gated_clk (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      value <= write ? push_value_q : entry[slot + 1];
    end

    assign entry[slot] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (push_q & ~pop) begin
      count <= count + 1'b1;
    end else if (pop & ~push_q) begin
      count <= count - 1'b1;
    end
  end

  // Drive the result pins from registers, with the ready pin acting at this edge
  assign output_free = ~res_valid | res_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_height <= 24'd0;
      res_quality <= 8'd0;
      res_last <= 1'b0;
    end else if (output_free) begin
      res_valid <= spare_valid | pop;
      if (spare_valid) begin
        res_height <= spare[23:0];
        res_quality <= spare[31:24];
        res_last <= spare[32];
      end else if (pop) begin
        res_height <= entry[0][23:0];
        res_quality <= entry[0][31:24];
        res_last <= entry[0][32];
      end
    end
  end

  // Park a popped result in the spare while the pins hold the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (output_free) begin
      spare_valid <= 1'b0;
    end else if (pop) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop & ~output_free) begin
      spare <= entry[0];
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
