// Envelope of an I/Q pair

module hxe_lane_envelope (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               valid_in,
  input  logic               valid_products,
  input  logic signed [15:0] i_in,
  input  logic signed [15:0] q_in,
  output logic [15:0]        envelope
);

  logic        clk_products;
  logic        clk_envelope;
  logic [14:0] i_ones;
  logic [14:0] q_ones;
  logic        i_large;
  logic        q_large;
  logic        i_negative;
  logic        q_negative;
  logic [12:0] i_small;
  logic [12:0] q_small;
  logic [11:0] i_high_square;
  logic [12:0] i_cross;
  logic [13:0] i_low_square;
  logic [11:0] q_high_square;
  logic [12:0] q_cross;
  logic [13:0] q_low_square;
  logic [26:0] i_square;
  logic [26:0] q_square;
  logic [27:0] power;

  hxe_clock_gate u_gate_products (
    .clk       (clk),
    .enable    (valid_in),
    .test_mode (test_mode),
    .gated_clk (clk_products)
  );

  hxe_clock_gate u_gate_envelope (
    .clk       (clk),
    .enable    (valid_products),
    .test_mode (test_mode),
    .gated_clk (clk_envelope)
  );

  // Take one's complement magnitudes
  // A magnitude of 8,192 or more saturates the envelope on its own, so only 13 bits are squared.
  // For a negative value the square of |x| = ones + 1 is ones^2 + 2*ones + 1.
  assign i_ones = i_in[14:0] ^ {15{i_in[15]}};
  assign q_ones = q_in[14:0] ^ {15{q_in[15]}};

  // Square magnitudes by halves
  always_ff @(posedge clk_products) begin
    i_large <= |i_ones[14:13];
    q_large <= |q_ones[14:13];
    i_negative <= i_in[15];
    q_negative <= q_in[15];
    i_small <= i_ones[12:0];
    q_small <= q_ones[12:0];
    i_high_square <= 12'(i_ones[12:7]) * 12'(i_ones[12:7]);
    i_cross <= 13'(i_ones[12:7]) * 13'(i_ones[6:0]);
    i_low_square <= 14'(i_ones[6:0]) * 14'(i_ones[6:0]);
    q_high_square <= 12'(q_ones[12:7]) * 12'(q_ones[12:7]);
    q_cross <= 13'(q_ones[12:7]) * 13'(q_ones[6:0]);
    q_low_square <= 14'(q_ones[6:0]) * 14'(q_ones[6:0]);
  end

  // Sum the squares, scale and saturate
  assign i_square = (27'(i_high_square) << 14) + (27'(i_cross) << 8) + 27'(i_low_square) + (i_negative ? 27'({i_small, 1'b1}) : 27'd0);
  assign q_square = (27'(q_high_square) << 14) + (27'(q_cross) << 8) + 27'(q_low_square) + (q_negative ? 27'({q_small, 1'b1}) : 27'd0);
  assign power = 28'(i_square) + 28'(q_square);

  always_ff @(posedge clk_envelope) begin
    if (i_large | q_large | (|power[27:26])) begin
      envelope <= 16'hFFFF;
    end else begin
      envelope <= power[25:10];
    end
  end

endmodule
