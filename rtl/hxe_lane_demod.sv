// Demodulation and low-pass of one channel

module hxe_lane_demod (
  input  logic               clk,
  input  logic               test_mode,
  input  logic               valid_r3,
  input  logic               valid_r4,
  input  logic               valid_r5,
  input  logic [2:0]         lowpass_shift,
  input  logic signed [12:0] ac_r3,
  input  logic signed [15:0] carrier_r3,
  input  logic signed [15:0] old_r3,
  output logic signed [15:0] new_r6
);

  logic               clk_r4;
  logic               clk_r5;
  logic               clk_r6;
  logic signed [8:0]  carrier_low;
  logic signed [7:0]  carrier_high;
  logic signed [20:0] product_low_r4;
  logic signed [20:0] product_high_r4;
  logic signed [15:0] old_r4;
  logic signed [28:0] difference_full;
  logic signed [16:0] difference_r5;
  logic signed [15:0] old_r5;
  logic signed [16:0] new_full;

  hxe_clock_gate u_gate_r4 (
    .clk       (clk),
    .enable    (valid_r3),
    .test_mode (test_mode),
    .gated_clk (clk_r4)
  );

  hxe_clock_gate u_gate_r5 (
    .clk       (clk),
    .enable    (valid_r4),
    .test_mode (test_mode),
    .gated_clk (clk_r5)
  );

  hxe_clock_gate u_gate_r6 (
    .clk       (clk),
    .enable    (valid_r5),
    .test_mode (test_mode),
    .gated_clk (clk_r6)
  );

  // Split the carrier into two byte products
  assign carrier_low = signed'({1'b0, carrier_r3[7:0]});
  assign carrier_high = signed'(carrier_r3[15:8]);

  always_ff @(posedge clk_r4) begin
    product_low_r4 <= 21'(ac_r3) * 21'(carrier_low);
    product_high_r4 <= 21'(ac_r3) * 21'(carrier_high);
    old_r4 <= old_r3;
  end

  // Subtract the old value in the product sum
  // Taking old << 12 inside the floor shift gives exactly ((ac * carrier) >>> 12) - old.
  assign difference_full = 29'(product_low_r4) + (29'(product_high_r4) <<< 8) - (29'(old_r4) <<< 12);

  always_ff @(posedge clk_r5) begin
    difference_r5 <= 17'(difference_full >>> 12);
    old_r5 <= old_r4;
  end

  // Apply the low-pass step
  assign new_full = 17'(old_r5) + (difference_r5 >>> lowpass_shift);

  always_ff @(posedge clk_r6) begin
    new_r6 <= new_full[15:0];
  end

endmodule
