// Lane peak tracking and envelope moments

module hxe_lane_moment (
  input  logic               clk,
  input  logic               test_mode,
  input  logic [10:2]        stage_valid,
  input  logic [1:0]         moment_shift,
  input  logic               first_r2,
  input  logic [11:0]        frame_r2,
  input  logic [11:0]        peak_frame_r2,
  input  logic signed [15:0] peak_i_r2,
  input  logic signed [15:0] peak_q_r2,
  input  logic [17:0]        m0_r2,
  input  logic signed [19:0] m1_r2,
  input  logic [15:0]        envelope_r8,
  input  logic signed [15:0] i_new_r8,
  input  logic signed [15:0] q_new_r8,
  output logic [11:0]        peak_frame_r11,
  output logic signed [15:0] peak_i_r11,
  output logic signed [15:0] peak_q_r11,
  output logic [17:0]        m0_r11,
  output logic signed [19:0] m1_r11
);

  // Build weight tables from the integer recurrence
  function automatic logic [4*32*17-1:0] weight_tables();
    logic [16:0] weight;
    for (int shift = 0; shift < 4; shift++) begin
      weight = 17'd65536;
      for (int distance = 0; distance < 32; distance++) begin
        weight_tables[(shift * 32 + distance) * 17 +: 17] = weight;
        weight = weight - (weight >> shift);
      end
    end
  endfunction

  localparam logic [4*32*17-1:0] WEIGHTS = weight_tables();

  function automatic logic [17:0] saturate_m0(input logic [18:0] value);
    if (value[18]) begin
      saturate_m0 = 18'h3FFFF;
    end else begin
      saturate_m0 = value[17:0];
    end
  endfunction

  function automatic logic signed [19:0] saturate_m1(input logic signed [25:0] value);
    if (value > 26'sd524287) begin
      saturate_m1 = 20'sd524287;
    end else if (value < -26'sd524287) begin
      saturate_m1 = -20'sd524287;
    end else begin
      saturate_m1 = value[19:0];
    end
  endfunction

  logic               clk_r3;
  logic               clk_r4;
  logic               clk_r5;
  logic               clk_r6;
  logic               clk_r7;
  logic               clk_r8;
  logic               clk_r9;
  logic               clk_r10;
  logic               clk_r11;

  logic [11:0]        distance;
  logic               distance_near;

  logic               first_r3;
  logic               first_r4;
  logic               first_r5;
  logic               first_r6;
  logic               first_r7;
  logic               first_r8;
  logic               first_r9;
  logic [11:0]        frame_r3;
  logic [11:0]        frame_r4;
  logic [11:0]        frame_r5;
  logic [11:0]        frame_r6;
  logic [11:0]        frame_r7;
  logic [11:0]        frame_r8;
  logic [11:0]        peak_frame_r3;
  logic [11:0]        peak_frame_r4;
  logic [11:0]        peak_frame_r5;
  logic [11:0]        peak_frame_r6;
  logic [11:0]        peak_frame_r7;
  logic [11:0]        peak_frame_r8;
  logic [11:0]        peak_frame_r9;
  logic [11:0]        peak_frame_r10;
  logic signed [15:0] peak_i_r3;
  logic signed [15:0] peak_i_r4;
  logic signed [15:0] peak_i_r5;
  logic signed [15:0] peak_i_r6;
  logic signed [15:0] peak_i_r7;
  logic signed [15:0] peak_i_r8;
  logic signed [15:0] peak_i_r9;
  logic signed [15:0] peak_i_r10;
  logic signed [15:0] peak_q_r3;
  logic signed [15:0] peak_q_r4;
  logic signed [15:0] peak_q_r5;
  logic signed [15:0] peak_q_r6;
  logic signed [15:0] peak_q_r7;
  logic signed [15:0] peak_q_r8;
  logic signed [15:0] peak_q_r9;
  logic signed [15:0] peak_q_r10;
  logic [17:0]        m0_r3;
  logic [17:0]        m0_r4;
  logic [17:0]        m0_r5;
  logic [17:0]        m0_r6;
  logic [17:0]        m0_r7;
  logic [17:0]        m0_r8;
  logic [17:0]        m0_r9;
  logic [17:0]        m0_r10;
  logic signed [19:0] m1_r3;
  logic signed [19:0] m1_r4;
  logic signed [19:0] m1_r5;
  logic signed [19:0] m1_r6;
  logic signed [19:0] m1_r7;
  logic signed [19:0] m1_r8;
  logic signed [19:0] m1_r9;
  logic signed [19:0] m1_r10;
  logic [16:0]        weight_r3;
  logic [16:0]        weight_r4;
  logic [16:0]        weight_r5;
  logic [16:0]        weight_r6;
  logic [16:0]        weight_r7;
  logic [16:0]        weight_r8;
  logic [4:0]         near_distance_r3;
  logic [4:0]         near_distance_r4;
  logic [4:0]         near_distance_r5;
  logic [4:0]         near_distance_r6;
  logic [4:0]         near_distance_r7;
  logic [4:0]         near_distance_r8;
  logic [4:0]         near_distance_r9;
  logic [4:0]         near_distance_r10;

  logic [22:0]        rebase_r4;
  logic signed [24:0] m1_rebased_r5;
  logic [25:0]        m0_weighted_low_r5;
  logic [25:0]        m0_weighted_high_r5;
  logic [33:0]        m0_weighted;
  logic [17:0]        m0_scaled_r6;
  logic [17:0]        m0_scaled_r7;
  logic [17:0]        m0_scaled_r8;
  logic [24:0]        m1_weighted_low_r6;
  logic [24:0]        m1_weighted_middle_r6;
  logic signed [25:0] m1_weighted_high_r6;
  logic signed [41:0] m1_weighted;
  logic signed [25:0] m1_move_r7;
  logic signed [25:0] m1_move_r8;
  logic signed [25:0] m1_move_r9;
  logic [15:0]        peak_envelope_r8;

  logic               move;
  logic               take;
  logic [12:0]        moment_input;
  logic               take_r9;
  logic               take_r10;
  logic [12:0]        moment_input_r9;
  logic [18:0]        m0_move_r9;
  logic [23:0]        term_low_r9;
  logic [22:0]        term_high_r9;
  logic [28:0]        term_weighted;
  logic [12:0]        term_r10;
  logic [17:0]        m0_take_r10;
  logic signed [19:0] m1_take_r10;
  logic [18:0]        m0_stay;
  logic [17:0]        m1_increment;
  logic signed [25:0] m1_stay;

  // Gate each stage by the valid of the stage before it
  hxe_clock_gate u_gate_r3 (.clk(clk), .enable(stage_valid[2]), .test_mode(test_mode), .gated_clk(clk_r3));
  hxe_clock_gate u_gate_r4 (.clk(clk), .enable(stage_valid[3]), .test_mode(test_mode), .gated_clk(clk_r4));
  hxe_clock_gate u_gate_r5 (.clk(clk), .enable(stage_valid[4]), .test_mode(test_mode), .gated_clk(clk_r5));
  hxe_clock_gate u_gate_r6 (.clk(clk), .enable(stage_valid[5]), .test_mode(test_mode), .gated_clk(clk_r6));
  hxe_clock_gate u_gate_r7 (.clk(clk), .enable(stage_valid[6]), .test_mode(test_mode), .gated_clk(clk_r7));
  hxe_clock_gate u_gate_r8 (.clk(clk), .enable(stage_valid[7]), .test_mode(test_mode), .gated_clk(clk_r8));
  hxe_clock_gate u_gate_r9 (.clk(clk), .enable(stage_valid[8]), .test_mode(test_mode), .gated_clk(clk_r9));
  hxe_clock_gate u_gate_r10 (.clk(clk), .enable(stage_valid[9]), .test_mode(test_mode), .gated_clk(clk_r10));
  hxe_clock_gate u_gate_r11 (.clk(clk), .enable(stage_valid[10]), .test_mode(test_mode), .gated_clk(clk_r11));

  // Look up the distance weight
  assign distance = frame_r2 - peak_frame_r2;
  assign distance_near = ~|distance[11:5];

  always_ff @(posedge clk_r3) begin
    first_r3 <= first_r2;
    frame_r3 <= frame_r2;
    peak_frame_r3 <= peak_frame_r2;
    peak_i_r3 <= peak_i_r2;
    peak_q_r3 <= peak_q_r2;
    m0_r3 <= m0_r2;
    m1_r3 <= m1_r2;
    weight_r3 <= distance_near ? WEIGHTS[{moment_shift, distance[4:0]} * 17 +: 17] : 17'd0;
    near_distance_r3 <= distance_near ? distance[4:0] : 5'd31;
  end

  // Scale M0 by the distance
  always_ff @(posedge clk_r4) begin
    rebase_r4 <= 23'(near_distance_r3) * 23'(m0_r3);
    first_r4 <= first_r3;
    frame_r4 <= frame_r3;
    peak_frame_r4 <= peak_frame_r3;
    peak_i_r4 <= peak_i_r3;
    peak_q_r4 <= peak_q_r3;
    m0_r4 <= m0_r3;
    m1_r4 <= m1_r3;
    weight_r4 <= weight_r3;
    near_distance_r4 <= near_distance_r3;
  end

  // Rebase M1 and start weighting M0
  always_ff @(posedge clk_r5) begin
    m1_rebased_r5 <= 25'(m1_r4) - signed'({2'b00, rebase_r4});
    m0_weighted_low_r5 <= 26'(weight_r4) * 26'(m0_r4[8:0]);
    m0_weighted_high_r5 <= 26'(weight_r4) * 26'(m0_r4[17:9]);
    first_r5 <= first_r4;
    frame_r5 <= frame_r4;
    peak_frame_r5 <= peak_frame_r4;
    peak_i_r5 <= peak_i_r4;
    peak_q_r5 <= peak_q_r4;
    m0_r5 <= m0_r4;
    m1_r5 <= m1_r4;
    weight_r5 <= weight_r4;
    near_distance_r5 <= near_distance_r4;
  end

  // Weight M0 and rebased M1
  assign m0_weighted = 34'(m0_weighted_low_r5) + (34'(m0_weighted_high_r5) << 9);

  always_ff @(posedge clk_r6) begin
    m0_scaled_r6 <= m0_weighted[33:16];
    m1_weighted_low_r6 <= 25'(weight_r5) * 25'(m1_rebased_r5[7:0]);
    m1_weighted_middle_r6 <= 25'(weight_r5) * 25'(m1_rebased_r5[15:8]);
    m1_weighted_high_r6 <= 26'(signed'({1'b0, weight_r5})) * 26'(signed'(m1_rebased_r5[24:16]));
    first_r6 <= first_r5;
    frame_r6 <= frame_r5;
    peak_frame_r6 <= peak_frame_r5;
    peak_i_r6 <= peak_i_r5;
    peak_q_r6 <= peak_q_r5;
    m0_r6 <= m0_r5;
    m1_r6 <= m1_r5;
    weight_r6 <= weight_r5;
    near_distance_r6 <= near_distance_r5;
  end

  // Finish the moved M1
  assign m1_weighted = signed'(42'(m1_weighted_low_r6)) + signed'(42'(m1_weighted_middle_r6) << 8) + (42'(m1_weighted_high_r6) <<< 16);

  always_ff @(posedge clk_r7) begin
    m1_move_r7 <= 26'(m1_weighted >>> 16);
    m0_scaled_r7 <= m0_scaled_r6;
    first_r7 <= first_r6;
    frame_r7 <= frame_r6;
    peak_frame_r7 <= peak_frame_r6;
    peak_i_r7 <= peak_i_r6;
    peak_q_r7 <= peak_q_r6;
    m0_r7 <= m0_r6;
    m1_r7 <= m1_r6;
    weight_r7 <= weight_r6;
    near_distance_r7 <= near_distance_r6;
  end

  // Recompute the peak envelope
  hxe_lane_envelope u_peak_envelope (
    .clk            (clk),
    .test_mode      (test_mode),
    .valid_in       (stage_valid[6]),
    .valid_products (stage_valid[7]),
    .i_in           (peak_i_r6),
    .q_in           (peak_q_r6),
    .envelope       (peak_envelope_r8)
  );

  always_ff @(posedge clk_r8) begin
    m1_move_r8 <= m1_move_r7;
    m0_scaled_r8 <= m0_scaled_r7;
    first_r8 <= first_r7;
    frame_r8 <= frame_r7;
    peak_frame_r8 <= peak_frame_r7;
    peak_i_r8 <= peak_i_r7;
    peak_q_r8 <= peak_q_r7;
    m0_r8 <= m0_r7;
    m1_r8 <= m1_r7;
    weight_r8 <= weight_r7;
    near_distance_r8 <= near_distance_r7;
  end

  // Compare with the peak
  assign move = envelope_r8 > peak_envelope_r8;
  assign take = first_r8 | move;
  assign moment_input = envelope_r8[15:3];

  always_ff @(posedge clk_r9) begin
    take_r9 <= take;
    first_r9 <= first_r8;
    moment_input_r9 <= moment_input;
    m0_move_r9 <= 19'(m0_scaled_r8) + 19'(moment_input);
    m1_move_r9 <= m1_move_r8;
    term_low_r9 <= 24'(weight_r8) * 24'(moment_input[6:0]);
    term_high_r9 <= 23'(weight_r8) * 23'(moment_input[12:7]);
    peak_frame_r9 <= take ? frame_r8 : peak_frame_r8;
    peak_i_r9 <= take ? i_new_r8 : peak_i_r8;
    peak_q_r9 <= take ? q_new_r8 : peak_q_r8;
    m0_r9 <= m0_r8;
    m1_r9 <= m1_r8;
    near_distance_r9 <= near_distance_r8;
  end

  // Settle moved and first-frame moments
  assign term_weighted = 29'(term_low_r9) + (29'(term_high_r9) << 7);

  always_ff @(posedge clk_r10) begin
    term_r10 <= term_weighted[28:16];
    take_r10 <= take_r9;
    m0_take_r10 <= first_r9 ? 18'(moment_input_r9) : saturate_m0(m0_move_r9);
    m1_take_r10 <= first_r9 ? 20'sd0 : saturate_m1(m1_move_r9);
    peak_frame_r10 <= peak_frame_r9;
    peak_i_r10 <= peak_i_r9;
    peak_q_r10 <= peak_q_r9;
    m0_r10 <= m0_r9;
    m1_r10 <= m1_r9;
    near_distance_r10 <= near_distance_r9;
  end

  // Accumulate when the peak stays
  assign m0_stay = 19'(m0_r10) + 19'(term_r10);
  assign m1_increment = 18'(term_r10) * 18'(near_distance_r10);
  assign m1_stay = 26'(m1_r10) + signed'({8'd0, m1_increment});

  always_ff @(posedge clk_r11) begin
    m0_r11 <= take_r10 ? m0_take_r10 : saturate_m0(m0_stay);
    m1_r11 <= take_r10 ? m1_take_r10 : saturate_m1(m1_stay);
    peak_frame_r11 <= peak_frame_r10;
    peak_i_r11 <= peak_i_r10;
    peak_q_r11 <= peak_q_r10;
  end

endmodule
