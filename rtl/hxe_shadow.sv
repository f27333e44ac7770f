// Configuration shadows and status crossing

module hxe_shadow (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register file, aclk domain
  input  logic        arm_request,
  input  logic        clear_request,
  input  logic [10:0] beats,
  input  logic [12:0] scan_frames,
  input  logic [15:0] phase0,
  input  logic [15:0] phase_step,
  input  logic [2:0]  lowpass_shift,
  input  logic [3:0]  background_shift,
  input  logic [1:0]  moment_shift,
  input  logic [15:0] period,
  input  logic [15:0] period_recip,
  input  logic [19:0] z0,
  input  logic [11:0] lag,
  input  logic [15:0] mod_threshold,
  input  logic [7:0]  edge_frames,
  input  logic [7:0]  order_margin,
  input  logic [15:0] timeout,

  // core side
  input  logic        shadow_load,
  input  logic        overrun,
  input  logic        overflow,
  output logic        arm,
  output logic        clear,
  output logic        core_alive,
  output logic        overrun_event,
  output logic        overflow_event,

  // shadows
  output logic [10:0] beats_shadow,
  output logic [12:0] scan_frames_shadow,
  output logic [15:0] phase0_shadow,
  output logic [15:0] phase_step_shadow,
  output logic [2:0]  lowpass_shift_shadow,
  output logic [3:0]  background_shift_shadow,
  output logic [1:0]  moment_shift_shadow,
  output logic [15:0] period_shadow,
  output logic [15:0] period_recip_shadow,
  output logic [19:0] z0_shadow,
  output logic [11:0] lag_shadow,
  output logic [15:0] mod_threshold_shadow,
  output logic [7:0]  edge_frames_shadow,
  output logic [7:0]  order_margin_shadow,
  output logic [15:0] timeout_shadow
);

  logic arm_seen;
  logic clear_seen;
  logic [1:0] overrun_history;
  logic [1:0] overflow_history;
  logic shadow_clock;

  // Turn each aclk request into one clk pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_seen <= 1'b0;
      clear_seen <= 1'b0;
    end else begin
      arm_seen <= arm_request;
      clear_seen <= clear_request;
    end
  end

  assign arm = arm_request & ~arm_seen;
  assign clear = clear_request & ~clear_seen;

  // Tell the aclk domain that the core is out of reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  // Stretch event pulses over two cycles so that the next aclk edge sees them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_history <= '0;
      overflow_history <= '0;
    end else begin
      overrun_history <= {overrun_history[0], overrun};
      overflow_history <= {overflow_history[0], overflow};
    end
  end

  assign overrun_event = |overrun_history;
  assign overflow_event = |overflow_history;

  // Load the shadows at arm, and run the clock in reset to load the reset values
  hxe_clock_gate u_gate (
    .clk       (clk),
    .enable    (shadow_load | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (shadow_clock)
  );

  always_ff @(posedge shadow_clock or negedge rst_n) begin
    if (!rst_n) begin
      beats_shadow <= 11'd16;
      scan_frames_shadow <= 13'd64;
      phase0_shadow <= 16'd0;
      phase_step_shadow <= 16'd16384;
      lowpass_shift_shadow <= 3'd2;
      background_shift_shadow <= 4'd4;
      moment_shift_shadow <= 2'd3;
      period_shadow <= 16'h0400;
      period_recip_shadow <= 16'h4000;
      z0_shadow <= 20'd0;
      lag_shadow <= 12'h2B9;
      mod_threshold_shadow <= 16'd64;
      edge_frames_shadow <= 8'd12;
      order_margin_shadow <= 8'd16;
      timeout_shadow <= 16'd1024;
    end else begin
      beats_shadow <= beats;
      scan_frames_shadow <= scan_frames;
      phase0_shadow <= phase0;
      phase_step_shadow <= phase_step;
      lowpass_shift_shadow <= lowpass_shift;
      background_shift_shadow <= background_shift;
      moment_shift_shadow <= moment_shift;
      period_shadow <= period;
      period_recip_shadow <= period_recip;
      z0_shadow <= z0;
      lag_shadow <= lag;
      mod_threshold_shadow <= mod_threshold;
      edge_frames_shadow <= edge_frames;
      order_margin_shadow <= order_margin;
      timeout_shadow <= timeout;
    end
  end

endmodule
