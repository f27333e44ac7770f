// Lane state store

module hxe_lane_store #(
  parameter int BUFFER_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         read_valid,
  input  logic [9:0]   read_address,
  input  logic         writeback_valid,
  input  logic [9:0]   writeback_address,
  input  logic [127:0] writeback_data,
  output logic [127:0] word_r2,
  output logic         buffer_collision,
  output logic         buffer_overflow
);

  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [9:0]              entry_address [BUFFER_DEPTH];
  logic [127:0]            entry_data    [BUFFER_DEPTH];

  logic [1:0]              bank_read;
  logic [1:0]              bank_target;
  logic [1:0]              bank_write;
  logic [1:0]              bank_retire;
  logic [1:0]              bank_access;
  logic [1:0]              bank_store;
  logic [BUFFER_DEPTH-1:0] retire_candidate [2];
  logic [BUFFER_DEPTH-1:0] retire_select    [2];
  logic [8:0]              retire_address   [2];
  logic [127:0]            retire_data      [2];
  logic [8:0]              bank_address_next [2];
  logic [127:0]            bank_data_next    [2];

  logic [BUFFER_DEPTH-1:0] writeback_match;
  logic                    writeback_collides;
  logic                    writeback_buffered;
  logic [BUFFER_DEPTH-1:0] free_select;
  logic [BUFFER_DEPTH-1:0] entry_load;
  logic [BUFFER_DEPTH-1:0] entry_clear;

  logic [1:0]              bank_enable_q;
  logic [1:0]              bank_write_q;
  logic [1:0]              bank_read_r0;
  logic [127:0]            read_data_q [2];

  logic                    read_valid_issue;
  logic [9:0]              read_address_issue;
  logic [BUFFER_DEPTH-1:0] forward_match;
  logic [127:0]            forward_data;
  logic                    forward_load;
  logic                    read_valid_r0;
  logic                    read_bank_r0;
  logic                    forward_hit_r0;
  logic [127:0]            forward_data_r0;
  logic                    read_valid_r1;
  logic                    read_bank_r1;
  logic                    forward_hit_r1;
  logic [127:0]            forward_data_r1;
  logic                    clk_forward_r0;
  logic                    clk_forward_r1;
  logic                    clk_word_r2;

  // Decode requests per bank
  assign bank_read[0] = read_valid & ~read_address[0];
  assign bank_read[1] = read_valid & read_address[0];
  assign bank_target[0] = writeback_valid & ~writeback_address[0];
  assign bank_target[1] = writeback_valid & writeback_address[0];

  // Match write-back against buffered addresses
  always_comb begin
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      writeback_match[entry] = entry_valid[entry] & (entry_address[entry] == writeback_address);
    end
  end

  // Divert colliding write-backs to the buffer
  assign writeback_collides = |(bank_read & bank_target);
  assign writeback_buffered = writeback_valid & (writeback_collides | (|writeback_match));
  assign bank_write = writeback_buffered ? 2'b00 : bank_target;

  // Retire entries to idle banks
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        retire_candidate[bank][entry] = entry_valid[entry] & (entry_address[entry][0] == bank[0]);
      end
      retire_select[bank] = retire_candidate[bank] & (~retire_candidate[bank] + 1'b1);
      bank_retire[bank] = ~bank_read[bank] & ~bank_target[bank] & (|retire_candidate[bank]);
      retire_address[bank] = '0;
      retire_data[bank] = '0;
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (retire_select[bank][entry]) begin
          retire_address[bank] = retire_address[bank] | entry_address[entry][9:1];
          retire_data[bank] = retire_data[bank] | entry_data[entry];
        end
      end
    end
  end

  // Choose bank operations
  // The address and data selects use the write-back's target bank, not the
  // final write decision, to keep the collision compare off the 128-bit data
  // path. A targeted bank never retires, so the stored value is the same.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_access[bank] = bank_read[bank] | bank_write[bank] | bank_retire[bank];
      bank_store[bank] = bank_write[bank] | bank_retire[bank];
      if (bank_read[bank]) begin
        bank_address_next[bank] = read_address[9:1];
      end else if (bank_target[bank]) begin
        bank_address_next[bank] = writeback_address[9:1];
      end else begin
        bank_address_next[bank] = retire_address[bank];
      end
      bank_data_next[bank] = bank_target[bank] ? writeback_data : retire_data[bank];
    end
  end

  // Allocate or replace an entry
  assign free_select = ~entry_valid & (entry_valid + 1'b1);
  assign entry_load = !writeback_buffered ? '0 : (|writeback_match) ? writeback_match : free_select;
  assign entry_clear = (bank_retire[0] ? retire_select[0] : '0) | (bank_retire[1] ? retire_select[1] : '0);
  assign buffer_collision = writeback_buffered & (|entry_load);
  assign buffer_overflow = writeback_buffered & ~(|entry_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_clear) | entry_load;
    end
  end

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic         clk_entry;
    logic [9:0]   address_q;
    logic [127:0] data_q;

    hxe_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .test_mode (test_mode),
      .gated_clk (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      address_q <= writeback_address;
      data_q <= writeback_data;
    end

    assign entry_address[entry] = address_q;
    assign entry_data[entry] = data_q;
  end

  // Issue bank operations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q <= '0;
      bank_read_r0 <= '0;
    end else begin
      bank_enable_q <= bank_access;
      bank_write_q <= bank_store;
      bank_read_r0 <= bank_enable_q & ~bank_write_q;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic         clk_address;
    logic         clk_data;
    logic         clk_read;
    logic [8:0]   address_q;
    logic [127:0] data_q;
    logic [127:0] read_data;
    logic [127:0] read_data_bank_q;

    hxe_clock_gate u_gate_address (
      .clk       (clk),
      .enable    (bank_access[bank]),
      .test_mode (test_mode),
      .gated_clk (clk_address)
    );

    hxe_clock_gate u_gate_data (
      .clk       (clk),
      .enable    (bank_store[bank]),
      .test_mode (test_mode),
      .gated_clk (clk_data)
    );

    always_ff @(posedge clk_address) begin
      address_q <= bank_address_next[bank];
    end

    always_ff @(posedge clk_data) begin
      data_q <= bank_data_next[bank];
    end

    hxe_sram_512x64 u_low (
      .clk        (clk),
      .enable     (bank_enable_q[bank]),
      .write      (bank_write_q[bank]),
      .address    (address_q),
      .write_data (data_q[63:0]),
      .read_data  (read_data[63:0])
    );

    hxe_sram_512x64 u_high (
      .clk        (clk),
      .enable     (bank_enable_q[bank]),
      .write      (bank_write_q[bank]),
      .address    (address_q),
      .write_data (data_q[127:64]),
      .read_data  (read_data[127:64])
    );

    // Register read data at the pins
    hxe_clock_gate u_gate_read (
      .clk       (clk),
      .enable    (bank_read_r0[bank]),
      .test_mode (test_mode),
      .gated_clk (clk_read)
    );

    always_ff @(posedge clk_read) begin
      read_data_bank_q <= read_data;
    end

    assign read_data_q[bank] = read_data_bank_q;
  end

  // Track reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_issue <= 1'b0;
      read_valid_r0 <= 1'b0;
      read_valid_r1 <= 1'b0;
      forward_hit_r0 <= 1'b0;
      forward_hit_r1 <= 1'b0;
    end else begin
      read_valid_issue <= read_valid;
      read_valid_r0 <= read_valid_issue;
      read_valid_r1 <= read_valid_r0;
      forward_hit_r0 <= forward_load;
      forward_hit_r1 <= forward_hit_r0;
    end
  end

  always_ff @(posedge clk) begin
    read_address_issue <= read_address;
    read_bank_r0 <= read_address_issue[0];
    read_bank_r1 <= read_bank_r0;
  end

  // Compare the read with the buffer in the cycle that ends with the macro sampling its address
  // An entry of the read's bank can retire on that edge and reach the macro one edge later, so a
  // compare taken any later would miss it while the macro returns the old word.
  always_comb begin
    forward_data = '0;
    for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
      forward_match[entry] = read_valid_issue & entry_valid[entry] & (entry_address[entry] == read_address_issue);
      if (forward_match[entry]) begin
        forward_data = forward_data | entry_data[entry];
      end
    end
  end

  assign forward_load = |forward_match;

  hxe_clock_gate u_gate_forward_r0 (
    .clk       (clk),
    .enable    (forward_load),
    .test_mode (test_mode),
    .gated_clk (clk_forward_r0)
  );

  hxe_clock_gate u_gate_forward_r1 (
    .clk       (clk),
    .enable    (forward_hit_r0),
    .test_mode (test_mode),
    .gated_clk (clk_forward_r1)
  );

  always_ff @(posedge clk_forward_r0) begin
    forward_data_r0 <= forward_data;
  end

  always_ff @(posedge clk_forward_r1) begin
    forward_data_r1 <= forward_data_r0;
  end

  // Select buffered or macro data
  hxe_clock_gate u_gate_word_r2 (
    .clk       (clk),
    .enable    (read_valid_r1),
    .test_mode (test_mode),
    .gated_clk (clk_word_r2)
  );

  always_ff @(posedge clk_word_r2) begin
    if (forward_hit_r1) begin
      word_r2 <= forward_data_r1;
    end else begin
      word_r2 <= read_data_q[read_bank_r1];
    end
  end

  // Check schedule invariants after the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!(read_valid && writeback_valid && read_address == writeback_address));
      assert ((forward_match & (forward_match - 1'b1)) == '0);
      assert ((writeback_match & (writeback_match - 1'b1)) == '0);
      assert ((bank_read & bank_write) == 2'b00);
    end
  end

endmodule
