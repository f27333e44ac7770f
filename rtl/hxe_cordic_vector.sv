// Pipelined vectoring CORDIC

module hxe_cordic_vector #(
  parameter int BITS = 16
) (
  input  logic                   clk,
  input  logic signed [15:0]     in_i,
  input  logic signed [15:0]     in_q,
  output logic signed [BITS-1:0] angle
);

  import hxe_cordic_pkg::*;

  // Scale by P - 12 guard bits so that the precision sets the phase resolution, and keep
  // two integer bits above the scaled 16-bit inputs for the CORDIC gain
  localparam int GUARD = BITS - 12;
  localparam int WIDTH = 18 + GUARD;
  localparam logic signed [BITS:0] HALF_TURN = (BITS+1)'(1) <<< (BITS - 1);

  logic signed [WIDTH-1:0] x [BITS+1];
  logic signed [WIDTH-1:0] y [BITS+1];
  logic signed [BITS:0]    z [BITS+1];

  // Fold the left half-plane by a half turn
  always_ff @(posedge clk) begin
    if (in_i < 0) begin
      x[0] <= -(WIDTH'(in_i) <<< GUARD);
      y[0] <= -(WIDTH'(in_q) <<< GUARD);
      z[0] <= (in_q < 0) ? -HALF_TURN : HALF_TURN;
    end else begin
      x[0] <= WIDTH'(in_i) <<< GUARD;
      y[0] <= WIDTH'(in_q) <<< GUARD;
      z[0] <= '0;
    end
  end

  // Rotate towards the x axis, one iteration per stage
  for (genvar step = 0; step < BITS; step++) begin : g_step
    localparam logic signed [BITS:0] ANGLE = (BITS+1)'(atan_angle(BITS, step));

    always_ff @(posedge clk) begin
      if (y[step] >= 0) begin
        x[step+1] <= x[step] + (y[step] >>> step);
        y[step+1] <= y[step] - (x[step] >>> step);
        z[step+1] <= z[step] + ANGLE;
      end else begin
        x[step+1] <= x[step] - (y[step] >>> step);
        y[step+1] <= y[step] + (x[step] >>> step);
        z[step+1] <= z[step] - ANGLE;
      end
    end
  end

  // Wrap to a signed angle in turns
  assign angle = z[BITS][BITS-1:0];

endmodule
