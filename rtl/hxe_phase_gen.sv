// Fringe phase and rotation CORDIC

module hxe_phase_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic [15:0]        phase0,
  input  logic [15:0]        phase_step,
  input  logic               restart,
  input  logic               advance,
  input  logic               marker,
  input  logic               open_ready,
  input  logic               compute_restart,
  input  logic [11:0]        frame,
  input  logic               first,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic [11:0]        result_frame,
  output logic               result_first
);

  import hxe_cordic_pkg::*;

  // Start after the first iteration, which from x = 9949, y = 0 and z >= 0 always rotates forward
  localparam logic signed [16:0] START_XY = 17'sd9949;
  localparam logic signed [16:0] LIMIT = 17'sd16384;

  logic [15:0]        phase;
  logic [15:0]        frame_phase;
  logic [15:0]        start_phase;
  logic               compute;
  logic signed [16:0] x;
  logic signed [16:0] y;
  logic signed [15:0] z;
  logic [1:0]         quadrant;
  logic [11:0]        frame_held;
  logic               first_held;
  logic [3:0]         step;
  logic               running;
  logic               finishing;
  logic               state_clock;
  logic               result_clock;

  logic signed [15:0] angle [16];
  logic signed [16:0] cosine_full;
  logic signed [16:0] sine_full;

  // Step the phase at every marker of the scan
  assign frame_phase = restart ? phase0 : phase + phase_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
    end else if (restart | advance) begin
      phase <= frame_phase;
    end
  end

  // Compute a kept frame's phase from its marker
  assign compute = marker & open_ready;

  // Start a computed frame from registers only
  // compute_restart equals restart whenever compute is set, and it is decoded
  // from the frame control's state, so the start value is ready early.
  assign start_phase = compute_restart ? phase0 : phase + phase_step;

  // Build the angle table for 16-bit precision
  for (genvar index = 0; index < 16; index++) begin : g_angle
    assign angle[index] = 16'(atan_angle(16, index));
  end

  // Iterate once per cycle, only while busy and in reset
  hxe_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (compute | running | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (state_clock)
  );

  always_ff @(posedge state_clock or negedge rst_n) begin
    if (!rst_n) begin
      x <= '0;
      y <= '0;
      z <= '0;
      quadrant <= 2'd0;
      frame_held <= 12'd0;
      first_held <= 1'b0;
      step <= 4'd0;
      running <= 1'b0;
    end else if (compute) begin
      x <= START_XY;
      y <= START_XY;
      z <= $signed({2'b00, start_phase[13:0]}) - angle[0];
      quadrant <= start_phase[15:14];
      frame_held <= frame;
      first_held <= first;
      step <= 4'd1;
      running <= 1'b1;
    end else begin
      if (z >= 0) begin
        x <= x - (y >>> step);
        y <= y + (x >>> step);
        z <= z - angle[step];
      end else begin
        x <= x + (y >>> step);
        y <= y - (x >>> step);
        z <= z + angle[step];
      end
      step <= step + 4'd1;
      running <= step != 4'd15;
    end
  end

  // Mark the cycle after the last iteration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finishing <= 1'b0;
    end else begin
      finishing <= running & (step == 4'd15);
    end
  end

  // Map the quadrant and limit to +-1.0 in Q1.14
  always_comb begin
    case (quadrant)
      2'd0: begin
        cosine_full = x;
        sine_full = y;
      end
      2'd1: begin
        cosine_full = -y;
        sine_full = x;
      end
      2'd2: begin
        cosine_full = -x;
        sine_full = -y;
      end
      default: begin
        cosine_full = y;
        sine_full = -x;
      end
    endcase
  end

  // Hold the result and its frame for the lanes while the next frame's phase is computed
  hxe_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (finishing | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      cosine <= 16'sd0;
      sine <= 16'sd0;
      result_frame <= 12'd0;
      result_first <= 1'b0;
    end else begin
      result_frame <= frame_held;
      result_first <= first_held;
      cosine <= (cosine_full > LIMIT) ? 16'sd16384 : (cosine_full < -LIMIT) ? -16'sd16384 : cosine_full[15:0];
      sine <= (sine_full > LIMIT) ? 16'sd16384 : (sine_full < -LIMIT) ? -16'sd16384 : sine_full[15:0];
    end
  end

  // A kept frame starts at least 16 cycles after the previous one, so the iteration is free
  assert property (@(posedge clk) disable iff (!rst_n) !(compute && (compute_restart != restart)));
  assert property (@(posedge clk) disable iff (!rst_n) !(compute & running));

endmodule
