// Lane update pipeline

module hxe_lane_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [2:0]   lowpass_shift,
  input  logic [3:0]   background_shift,
  input  logic [1:0]   moment_shift,
  input  logic         pixel_issue,
  input  logic [9:0]   pixel_address,
  input  logic [11:0]  pixel,
  input  logic         first_frame,
  input  logic [11:0]  frame,
  input  logic [15:0]  cos_value,
  input  logic [15:0]  sin_value,
  input  logic [127:0] word_r2,
  output logic         writeback_valid,
  output logic [9:0]   writeback_address,
  output logic [127:0] writeback_data
);

  // Pixel sample
  typedef struct packed {
    logic [9:0]  address;
    logic [11:0] pixel;
    logic        first;
    logic [11:0] frame;
    logic [15:0] cos_value;
    logic [15:0] sin_value;
  } sample_t;

  logic               valid_issue;
  logic [11:0]        stage_valid;

  logic               clk_issue;
  logic               clk_r0;
  logic               clk_r1;
  logic               clk_r2;
  logic               clk_r3;
  logic               clk_r4;
  logic               clk_r5;
  logic               clk_r6;
  logic               clk_r7;
  logic               clk_r8;
  logic               clk_r9;
  logic               clk_r10;
  logic               clk_r11;

  sample_t            sample_issue;
  sample_t            sample_r0;
  sample_t            sample_r1;
  sample_t            sample_r2;

  logic [13:0]        background_old;
  logic signed [12:0] ac_r3;
  logic [13:0]        background_base_r3;
  logic signed [14:0] background_step_r3;
  logic signed [15:0] i_old_r3;
  logic signed [15:0] q_old_r3;
  logic signed [15:0] cos_r3;
  logic signed [15:0] sin_r3;
  logic signed [14:0] background_full;

  logic [9:0]         address_r3;
  logic [9:0]         address_r4;
  logic [9:0]         address_r5;
  logic [9:0]         address_r6;
  logic [9:0]         address_r7;
  logic [9:0]         address_r8;
  logic [9:0]         address_r9;
  logic [9:0]         address_r10;
  logic [13:0]        background_r4;
  logic [13:0]        background_r5;
  logic [13:0]        background_r6;
  logic [13:0]        background_r7;
  logic [13:0]        background_r8;
  logic [13:0]        background_r9;
  logic [13:0]        background_r10;
  logic [13:0]        background_r11;
  logic signed [15:0] i_new_r6;
  logic signed [15:0] q_new_r6;
  logic signed [15:0] i_new_r7;
  logic signed [15:0] q_new_r7;
  logic signed [15:0] i_new_r8;
  logic signed [15:0] q_new_r8;
  logic signed [15:0] i_new_r9;
  logic signed [15:0] q_new_r9;
  logic signed [15:0] i_new_r10;
  logic signed [15:0] q_new_r10;
  logic signed [15:0] i_new_r11;
  logic signed [15:0] q_new_r11;
  logic [15:0]        envelope_r8;

  logic [11:0]        peak_frame_r11;
  logic signed [15:0] peak_i_r11;
  logic signed [15:0] peak_q_r11;
  logic [17:0]        m0_r11;
  logic signed [19:0] m1_r11;

  // Advance valid bits
  // Suffix rN marks a register loaded N edges after the macros sample the read address.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_issue <= 1'b0;
      stage_valid <= '0;
    end else begin
      valid_issue <= pixel_issue;
      stage_valid <= {stage_valid[10:0], valid_issue};
    end
  end

  // Gate each stage by the valid of the stage before it
  hxe_clock_gate u_gate_issue (.clk(clk), .enable(pixel_issue), .test_mode(test_mode), .gated_clk(clk_issue));
  hxe_clock_gate u_gate_r0 (.clk(clk), .enable(valid_issue), .test_mode(test_mode), .gated_clk(clk_r0));
  hxe_clock_gate u_gate_r1 (.clk(clk), .enable(stage_valid[0]), .test_mode(test_mode), .gated_clk(clk_r1));
  hxe_clock_gate u_gate_r2 (.clk(clk), .enable(stage_valid[1]), .test_mode(test_mode), .gated_clk(clk_r2));
  hxe_clock_gate u_gate_r3 (.clk(clk), .enable(stage_valid[2]), .test_mode(test_mode), .gated_clk(clk_r3));
  hxe_clock_gate u_gate_r4 (.clk(clk), .enable(stage_valid[3]), .test_mode(test_mode), .gated_clk(clk_r4));
  hxe_clock_gate u_gate_r5 (.clk(clk), .enable(stage_valid[4]), .test_mode(test_mode), .gated_clk(clk_r5));
  hxe_clock_gate u_gate_r6 (.clk(clk), .enable(stage_valid[5]), .test_mode(test_mode), .gated_clk(clk_r6));
  hxe_clock_gate u_gate_r7 (.clk(clk), .enable(stage_valid[6]), .test_mode(test_mode), .gated_clk(clk_r7));
  hxe_clock_gate u_gate_r8 (.clk(clk), .enable(stage_valid[7]), .test_mode(test_mode), .gated_clk(clk_r8));
  hxe_clock_gate u_gate_r9 (.clk(clk), .enable(stage_valid[8]), .test_mode(test_mode), .gated_clk(clk_r9));
  hxe_clock_gate u_gate_r10 (.clk(clk), .enable(stage_valid[9]), .test_mode(test_mode), .gated_clk(clk_r10));
  hxe_clock_gate u_gate_r11 (.clk(clk), .enable(stage_valid[10]), .test_mode(test_mode), .gated_clk(clk_r11));

  // Carry the sample across the store read
  always_ff @(posedge clk_issue) begin
    sample_issue.address <= pixel_address;
    sample_issue.pixel <= pixel;
    sample_issue.first <= first_frame;
    sample_issue.frame <= frame;
    sample_issue.cos_value <= cos_value;
    sample_issue.sin_value <= sin_value;
  end

  always_ff @(posedge clk_r0) begin
    sample_r0 <= sample_issue;
  end

  always_ff @(posedge clk_r1) begin
    sample_r1 <= sample_r0;
  end

  always_ff @(posedge clk_r2) begin
    sample_r2 <= sample_r1;
  end

  // Remove background or restart state
  assign background_old = word_r2[45:32];

  always_ff @(posedge clk_r3) begin
    if (sample_r2.first) begin
      ac_r3 <= '0;
      background_base_r3 <= {sample_r2.pixel, 2'b00};
      background_step_r3 <= '0;
      i_old_r3 <= '0;
      q_old_r3 <= '0;
    end else begin
      ac_r3 <= signed'({1'b0, sample_r2.pixel}) - signed'({1'b0, background_old[13:2]});
      background_base_r3 <= background_old;
      background_step_r3 <= signed'({1'b0, sample_r2.pixel, 2'b00}) - signed'({1'b0, background_old});
      i_old_r3 <= word_r2[15:0];
      q_old_r3 <= word_r2[31:16];
    end
    cos_r3 <= sample_r2.cos_value;
    sin_r3 <= sample_r2.sin_value;
    address_r3 <= sample_r2.address;
  end

  // Update the background estimate
  assign background_full = signed'({1'b0, background_base_r3}) + (background_step_r3 >>> background_shift);

  always_ff @(posedge clk_r4) begin
    background_r4 <= background_full[13:0];
    address_r4 <= address_r3;
  end

  // Demodulate and low-pass I and Q
  hxe_lane_demod u_demod_i (
    .clk           (clk),
    .test_mode     (test_mode),
    .valid_r3      (stage_valid[3]),
    .valid_r4      (stage_valid[4]),
    .valid_r5      (stage_valid[5]),
    .lowpass_shift (lowpass_shift),
    .ac_r3         (ac_r3),
    .carrier_r3    (cos_r3),
    .old_r3        (i_old_r3),
    .new_r6        (i_new_r6)
  );

  hxe_lane_demod u_demod_q (
    .clk           (clk),
    .test_mode     (test_mode),
    .valid_r3      (stage_valid[3]),
    .valid_r4      (stage_valid[4]),
    .valid_r5      (stage_valid[5]),
    .lowpass_shift (lowpass_shift),
    .ac_r3         (ac_r3),
    .carrier_r3    (sin_r3),
    .old_r3        (q_old_r3),
    .new_r6        (q_new_r6)
  );

  // Compute the new envelope
  hxe_lane_envelope u_envelope (
    .clk            (clk),
    .test_mode      (test_mode),
    .valid_in       (stage_valid[6]),
    .valid_products (stage_valid[7]),
    .i_in           (i_new_r6),
    .q_in           (q_new_r6),
    .envelope       (envelope_r8)
  );

  // Track the peak and the moments
  hxe_lane_moment u_moment (
    .clk            (clk),
    .test_mode      (test_mode),
    .stage_valid    (stage_valid[10:2]),
    .moment_shift   (moment_shift),
    .first_r2       (sample_r2.first),
    .frame_r2       (sample_r2.frame),
    .peak_frame_r2  (word_r2[57:46]),
    .peak_i_r2      (word_r2[73:58]),
    .peak_q_r2      (word_r2[89:74]),
    .m0_r2          (word_r2[107:90]),
    .m1_r2          (word_r2[127:108]),
    .envelope_r8    (envelope_r8),
    .i_new_r8       (i_new_r8),
    .q_new_r8       (q_new_r8),
    .peak_frame_r11 (peak_frame_r11),
    .peak_i_r11     (peak_i_r11),
    .peak_q_r11     (peak_q_r11),
    .m0_r11         (m0_r11),
    .m1_r11         (m1_r11)
  );

  // Carry finished fields
  always_ff @(posedge clk_r5) begin
    background_r5 <= background_r4;
    address_r5 <= address_r4;
  end

  always_ff @(posedge clk_r6) begin
    background_r6 <= background_r5;
    address_r6 <= address_r5;
  end

  always_ff @(posedge clk_r7) begin
    background_r7 <= background_r6;
    address_r7 <= address_r6;
    i_new_r7 <= i_new_r6;
    q_new_r7 <= q_new_r6;
  end

  always_ff @(posedge clk_r8) begin
    background_r8 <= background_r7;
    address_r8 <= address_r7;
    i_new_r8 <= i_new_r7;
    q_new_r8 <= q_new_r7;
  end

  always_ff @(posedge clk_r9) begin
    background_r9 <= background_r8;
    address_r9 <= address_r8;
    i_new_r9 <= i_new_r8;
    q_new_r9 <= q_new_r8;
  end

  always_ff @(posedge clk_r10) begin
    background_r10 <= background_r9;
    address_r10 <= address_r9;
    i_new_r10 <= i_new_r9;
    q_new_r10 <= q_new_r9;
  end

  always_ff @(posedge clk_r11) begin
    background_r11 <= background_r10;
    writeback_address <= address_r10;
    i_new_r11 <= i_new_r10;
    q_new_r11 <= q_new_r10;
  end

  // Pack the state word
  assign writeback_valid = stage_valid[11];
  assign writeback_data = {m1_r11, m0_r11, peak_q_r11, peak_i_r11, peak_frame_r11, background_r11, q_new_r11, i_new_r11};

endmodule
