// Configuration and status registers

module hxe_regfile (
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register access
  input  logic        write_enable,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,
  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  // core status, read through timed paths
  input  logic        engine_active,
  input  logic        draining,
  input  logic        arm_pending,
  input  logic [11:0] frame_index,
  input  logic [31:0] processed_pixels,
  input  logic [31:0] dropped_pixels,
  input  logic [31:0] buffer_collisions,
  input  logic [31:0] buffer_overflows,
  input  logic [31:0] overrun_frames,
  input  logic [31:0] results,
  input  logic        overrun_event,
  input  logic        overflow_event,

  // configuration
  output logic        arm_request,
  output logic        clear_request,
  output logic        continuous,
  output logic [10:0] beats,
  output logic [12:0] scan_frames,
  output logic [15:0] phase0,
  output logic [15:0] phase_step,
  output logic [2:0]  lowpass_shift,
  output logic [3:0]  background_shift,
  output logic [1:0]  moment_shift,
  output logic [15:0] period,
  output logic [15:0] period_recip,
  output logic [19:0] z0,
  output logic [11:0] lag,
  output logic [15:0] mod_threshold,
  output logic [7:0]  edge_frames,
  output logic [7:0]  order_margin,
  output logic [15:0] timeout
);

  localparam logic [31:0] ENGINE_ID = 32'h4858_4501;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_BEATS = 12'h00C;
  localparam logic [11:0] ADDRESS_SCAN_FRAMES = 12'h010;
  localparam logic [11:0] ADDRESS_PHASE0 = 12'h014;
  localparam logic [11:0] ADDRESS_PHASE_STEP = 12'h018;
  localparam logic [11:0] ADDRESS_FILTER = 12'h01C;
  localparam logic [11:0] ADDRESS_PERIOD = 12'h020;
  localparam logic [11:0] ADDRESS_PERIOD_RECIP = 12'h024;
  localparam logic [11:0] ADDRESS_Z0 = 12'h028;
  localparam logic [11:0] ADDRESS_LAG = 12'h02C;
  localparam logic [11:0] ADDRESS_QUALITY = 12'h030;
  localparam logic [11:0] ADDRESS_TIMEOUT = 12'h034;
  localparam logic [11:0] ADDRESS_FRAME = 12'h040;
  localparam logic [11:0] ADDRESS_PROCESSED = 12'h044;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h048;
  localparam logic [11:0] ADDRESS_COLLISIONS = 12'h04C;
  localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h050;
  localparam logic [11:0] ADDRESS_OVERRUNS = 12'h054;
  localparam logic [11:0] ADDRESS_RESULTS = 12'h058;

  localparam int WRITABLE = 12;

  logic        overrun_sticky;
  logic        overflow_sticky;
  logic        config_error;

  logic [31:0] control_word;
  logic [31:0] status_word;
  logic [31:0] beats_word;
  logic [31:0] scan_frames_word;
  logic [31:0] phase0_word;
  logic [31:0] phase_step_word;
  logic [31:0] filter_word;
  logic [31:0] period_word;
  logic [31:0] period_recip_word;
  logic [31:0] z0_word;
  logic [31:0] lag_word;
  logic [31:0] quality_word;
  logic [31:0] timeout_word;

  logic [31:0] byte_mask;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic        select_status;
  logic        select_read_only;
  logic        mapped_write;
  logic        refused;
  logic        accepted;
  logic [WRITABLE-1:0] register_select;
  logic [WRITABLE-1:0] register_write;
  logic [WRITABLE-1:0] register_clock;

  // Format the registers as read
  assign control_word = {30'd0, continuous, 1'b0};
  assign status_word = {26'd0, config_error, overflow_sticky, overrun_sticky, arm_pending, draining, engine_active};
  assign beats_word = {21'd0, beats};
  assign scan_frames_word = {19'd0, scan_frames};
  assign phase0_word = {16'd0, phase0};
  assign phase_step_word = {16'd0, phase_step};
  assign filter_word = {22'd0, moment_shift, background_shift, 1'b0, lowpass_shift};
  assign period_word = {16'd0, period};
  assign period_recip_word = {16'd0, period_recip};
  assign z0_word = {12'd0, z0};
  assign lag_word = {20'd0, lag};
  assign quality_word = {order_margin, edge_frames, mod_threshold};
  assign timeout_word = {16'd0, timeout};

  // Decode the write
  always_comb begin
    register_select = '0;
    old_word = '0;
    select_status = 1'b0;
    select_read_only = 1'b0;
    case (write_address)
      ADDRESS_CONTROL: begin
        register_select[11] = 1'b1;
        old_word = control_word;
      end
      ADDRESS_STATUS: begin
        select_status = 1'b1;
      end
      ADDRESS_BEATS: begin
        register_select[0] = 1'b1;
        old_word = beats_word;
      end
      ADDRESS_SCAN_FRAMES: begin
        register_select[1] = 1'b1;
        old_word = scan_frames_word;
      end
      ADDRESS_PHASE0: begin
        register_select[2] = 1'b1;
        old_word = phase0_word;
      end
      ADDRESS_PHASE_STEP: begin
        register_select[3] = 1'b1;
        old_word = phase_step_word;
      end
      ADDRESS_FILTER: begin
        register_select[4] = 1'b1;
        old_word = filter_word;
      end
      ADDRESS_PERIOD: begin
        register_select[5] = 1'b1;
        old_word = period_word;
      end
      ADDRESS_PERIOD_RECIP: begin
        register_select[6] = 1'b1;
        old_word = period_recip_word;
      end
      ADDRESS_Z0: begin
        register_select[7] = 1'b1;
        old_word = z0_word;
      end
      ADDRESS_LAG: begin
        register_select[8] = 1'b1;
        old_word = lag_word;
      end
      ADDRESS_QUALITY: begin
        register_select[9] = 1'b1;
        old_word = quality_word;
      end
      ADDRESS_TIMEOUT: begin
        register_select[10] = 1'b1;
        old_word = timeout_word;
      end
      ADDRESS_ID,
      ADDRESS_FRAME,
      ADDRESS_PROCESSED,
      ADDRESS_DROPPED,
      ADDRESS_COLLISIONS,
      ADDRESS_OVERFLOWS,
      ADDRESS_OVERRUNS,
      ADDRESS_RESULTS: begin
        select_read_only = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // Merge the written bytes into the old value
  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign new_word = (old_word & ~byte_mask) | (write_data & byte_mask);

  // Refuse values outside the legal ranges
  always_comb begin
    refused = 1'b0;
    if (register_select[0]) begin
      refused = new_word[0] | (new_word[10:0] < 11'd16) | (new_word[10:0] > 11'd1024);
    end
    if (register_select[1]) begin
      refused = (new_word[12:0] == 13'd0) | (new_word[12:0] > 13'd4096);
    end
    if (register_select[4]) begin
      refused = (new_word[2:0] == 3'd0) | (new_word[7:4] == 4'd0) | (new_word[9:8] == 2'd0);
    end
    // A timeout under 16 cycles would let a pixel be read again before its write-back
    if (register_select[10]) begin
      refused = (new_word[15:0] != 16'd0) & (new_word[15:0] < 16'd16);
    end
  end

  assign mapped_write = select_status | (|register_select);
  assign accepted = write_enable & mapped_write & ~refused;
  assign write_error = ~mapped_write | refused | select_read_only;
  assign register_write = register_select & {WRITABLE{accepted}};

  // Gate the clock of each configuration register. The gate is also open in reset, because
  // in a two-state simulation the reset may never fall and the reset values must still load.
  for (genvar index = 0; index < WRITABLE; index++) begin : g_gate
    hxe_clock_gate u_gate (
      .clk       (aclk),
      .enable    (register_write[index] | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (register_clock[index])
    );
  end

  // Store the configuration registers
  always_ff @(posedge register_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      beats <= 11'd16;
    end else begin
      beats <= new_word[10:0];
    end
  end

  always_ff @(posedge register_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      scan_frames <= 13'd64;
    end else begin
      scan_frames <= new_word[12:0];
    end
  end

  always_ff @(posedge register_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      phase0 <= 16'd0;
    end else begin
      phase0 <= new_word[15:0];
    end
  end

  always_ff @(posedge register_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      phase_step <= 16'd16384;
    end else begin
      phase_step <= new_word[15:0];
    end
  end

  always_ff @(posedge register_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      lowpass_shift <= 3'd2;
      background_shift <= 4'd4;
      moment_shift <= 2'd3;
    end else begin
      lowpass_shift <= new_word[2:0];
      background_shift <= new_word[7:4];
      moment_shift <= new_word[9:8];
    end
  end

  always_ff @(posedge register_clock[5] or negedge rst_n) begin
    if (!rst_n) begin
      period <= 16'h0400;
    end else begin
      period <= new_word[15:0];
    end
  end

  always_ff @(posedge register_clock[6] or negedge rst_n) begin
    if (!rst_n) begin
      period_recip <= 16'h4000;
    end else begin
      period_recip <= new_word[15:0];
    end
  end

  always_ff @(posedge register_clock[7] or negedge rst_n) begin
    if (!rst_n) begin
      z0 <= 20'd0;
    end else begin
      z0 <= new_word[19:0];
    end
  end

  always_ff @(posedge register_clock[8] or negedge rst_n) begin
    if (!rst_n) begin
      lag <= 12'h2B9;
    end else begin
      lag <= new_word[11:0];
    end
  end

  always_ff @(posedge register_clock[9] or negedge rst_n) begin
    if (!rst_n) begin
      mod_threshold <= 16'd64;
      edge_frames <= 8'd12;
      order_margin <= 8'd16;
    end else begin
      mod_threshold <= new_word[15:0];
      edge_frames <= new_word[23:16];
      order_margin <= new_word[31:24];
    end
  end

  always_ff @(posedge register_clock[10] or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 16'd1024;
    end else begin
      timeout <= new_word[15:0];
    end
  end

  always_ff @(posedge register_clock[11] or negedge rst_n) begin
    if (!rst_n) begin
      continuous <= 1'b0;
    end else begin
      continuous <= new_word[1];
    end
  end

  // Pulse arm and clear for one aclk cycle
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      arm_request <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      arm_request <= accepted & register_select[11] & write_strobe[0] & write_data[0];
      clear_request <= accepted & register_select[11] & write_strobe[0] & write_data[2];
    end
  end

  // Keep the sticky status bits, where a new event wins over a clear
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_sticky <= 1'b0;
      overflow_sticky <= 1'b0;
      config_error <= 1'b0;
    end else begin
      if (overrun_event) begin
        overrun_sticky <= 1'b1;
      end else if (accepted & select_status & write_strobe[0] & write_data[3]) begin
        overrun_sticky <= 1'b0;
      end
      if (overflow_event) begin
        overflow_sticky <= 1'b1;
      end else if (accepted & select_status & write_strobe[0] & write_data[4]) begin
        overflow_sticky <= 1'b0;
      end
      if (write_enable & refused) begin
        config_error <= 1'b1;
      end else if (accepted & select_status & write_strobe[0] & write_data[5]) begin
        config_error <= 1'b0;
      end
    end
  end

  // Select the read data
  always_comb begin
    read_data = '0;
    read_error = 1'b0;
    case (read_address)
      ADDRESS_ID: read_data = ENGINE_ID;
      ADDRESS_CONTROL: read_data = control_word;
      ADDRESS_STATUS: read_data = status_word;
      ADDRESS_BEATS: read_data = beats_word;
      ADDRESS_SCAN_FRAMES: read_data = scan_frames_word;
      ADDRESS_PHASE0: read_data = phase0_word;
      ADDRESS_PHASE_STEP: read_data = phase_step_word;
      ADDRESS_FILTER: read_data = filter_word;
      ADDRESS_PERIOD: read_data = period_word;
      ADDRESS_PERIOD_RECIP: read_data = period_recip_word;
      ADDRESS_Z0: read_data = z0_word;
      ADDRESS_LAG: read_data = lag_word;
      ADDRESS_QUALITY: read_data = quality_word;
      ADDRESS_TIMEOUT: read_data = timeout_word;
      ADDRESS_FRAME: read_data = {20'd0, frame_index};
      ADDRESS_PROCESSED: read_data = processed_pixels;
      ADDRESS_DROPPED: read_data = dropped_pixels;
      ADDRESS_COLLISIONS: read_data = buffer_collisions;
      ADDRESS_OVERFLOWS: read_data = buffer_overflows;
      ADDRESS_OVERRUNS: read_data = overrun_frames;
      ADDRESS_RESULTS: read_data = results;
      default: read_error = 1'b1;
    endcase
  end

endmodule
