// Result skid and output stream

module hxe_result_queue #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // refinement result
  input  logic        push,
  input  logic [23:0] push_height,
  input  logic [7:0]  push_quality,
  input  logic        push_last,
  output logic        room,

  // result stream pins
  output logic        res_valid,
  input  logic        res_ready,
  output logic [23:0] res_height,
  output logic [7:0]  res_quality,
  output logic        res_last,

  // events
  output logic        result_taken,
  output logic        last_result_taken
);

  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic [32:0]            entry [DEPTH + 1];
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH+1:0] reserved;
  logic                   stored;
  logic                   head_valid;
  logic [32:0]            head;
  logic                   pop;
  logic                   leave;
  logic                   enter;
  logic                   output_free;
  logic                   spare_valid;
  logic [32:0]            spare;
  logic [1:0]             room_delay;
  logic                   ready_q;
  logic                   valid_q;
  logic                   last_q;
  logic                   push_q;
  logic [32:0]            push_value_q;

  // Register each result at the queue's input
  // The refinement unit sits at mid spine, so the result crosses the spine
  // to this register and reaches the entries in the next cycle.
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

  // Take the head from slot 0, or from the input register while the slots are empty
  // The decision uses registers only, so the ready pin never reaches the
  // entries. The spare holds the one result taken while the pins stall.
  assign stored = count != '0;
  assign head_valid = stored | push_q;
  assign head = stored ? entry[0] : push_value_q;
  assign pop = head_valid & ~spare_valid;
  assign leave = pop & stored;
  assign enter = push_q & ~(pop & ~stored);

  // Shift the entries toward slot 0 on each pop and write behind the last one
  assign entry[DEPTH] = push_value_q;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_clock;
    logic        shift;
    logic        write;
    logic [32:0] value;

    assign shift = leave & (count > COUNT_WIDTH'(slot));
    assign write = enter & (leave ? (count == COUNT_WIDTH'(slot + 1)) : (count == COUNT_WIDTH'(slot)));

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
    end else begin
      count <= count_next;
    end
  end

  always_comb begin
    count_next = count;
    if (enter & ~leave) begin
      count_next = count + 1'b1;
    end else if (leave & ~enter) begin
      count_next = count - 1'b1;
    end
  end

  // Grant a refinement step while the entries can take every granted result
  // A grant reaches the refinement two edges later through the gather's copy,
  // and its result reaches the entries two edges after that, so the grants of
  // the last three cycles are still owed a place.
  assign reserved = (COUNT_WIDTH+2)'(count_next) + (COUNT_WIDTH+2)'(room) + (COUNT_WIDTH+2)'(room_delay[0]) + (COUNT_WIDTH+2)'(room_delay[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b0;
      room_delay <= 2'b00;
    end else begin
      room <= reserved < (COUNT_WIDTH+2)'(DEPTH);
      room_delay <= {room_delay[0], room};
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
        res_height <= head[23:0];
        res_quality <= head[31:24];
        res_last <= head[32];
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
      spare <= head;
    end
  end

  // Count the handshakes from registered copies of the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      ready_q <= res_ready;
      valid_q <= res_valid;
      last_q <= res_last;
    end
  end

  assign result_taken = ready_q & valid_q;
  assign last_result_taken = result_taken & last_q;

  // Grants keep the entries from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(enter & ~leave & (count == COUNT_WIDTH'(DEPTH))));

endmodule
