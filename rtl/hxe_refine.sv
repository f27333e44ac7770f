// Height refinement

module hxe_refine #(
  parameter int BITS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // pipeline step granted by the result queue
  input  logic               advance,

  // gathered pixel
  input  logic               in_valid,
  input  logic [11:0]        in_peak_frame,
  input  logic signed [15:0] in_peak_i,
  input  logic signed [15:0] in_peak_q,
  input  logic [17:0]        in_m0,
  input  logic signed [19:0] in_m1,
  input  logic               in_dropped,
  input  logic               in_last,

  // configuration, static while results are computed
  input  logic [15:0]        period,
  input  logic [15:0]        period_recip,
  input  logic signed [19:0] z0,
  input  logic [11:0]        lag,
  input  logic [15:0]        mod_threshold,
  input  logic [7:0]         edge_frames,
  input  logic [7:0]         order_margin,
  input  logic [12:0]        scan_frames,

  // result, written into the result queue at the next edge
  output logic               out_valid,
  output logic [23:0]        out_height,
  output logic [7:0]         out_quality,
  output logic               out_last
);

  // Register the settings next to the unit
  // They come from the shadow registers at the spine's foot and are static
  // while results are computed, so one register stage only adds a cycle to
  // the time between an arm and the first result that uses them.
  logic [15:0]             period_q;
  logic [15:0]             period_recip_q;
  logic signed [19:0]      z0_q;
  logic [11:0]             lag_q;
  logic [15:0]             mod_threshold_q;
  logic [7:0]              edge_frames_q;
  logic [7:0]              order_margin_q;
  logic [12:0]             scan_frames_q;
  logic signed [25:0]      neg_reference_q;

  always_ff @(posedge clk) begin
    period_q <= period;
    period_recip_q <= period_recip;
    z0_q <= z0;
    lag_q <= lag;
    mod_threshold_q <= mod_threshold;
    edge_frames_q <= edge_frames;
    order_margin_q <= order_margin;
    scan_frames_q <= scan_frames;
  end

  // Negate the sum of the lag and the phase reference once, since both are static
  always_ff @(posedge clk) begin
    neg_reference_q <= -$signed({10'd0, lag_q, 4'd0}) - $signed({{2{z0_q[19]}}, z0_q, 4'd0});
  end

  // Stop every stage together while the result queue grants no step
  logic                    stage_clk;
  logic                    advanced;

  hxe_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (stage_clk)
  );

  // Mark the edges at which the stages moved, so a held result leaves once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= advance;
    end
  end

  // The divider and the vectoring CORDIC both finish BITS + 1 stages after the input
  localparam int ALIGN = BITS + 1;
  localparam int LATENCY = BITS + 10;
  localparam int GRADE_STAGE = 5;
  localparam int PHASE_SHIFT = BITS - 4;
  localparam int OFFSET_SHIFT = 18 - BITS;

  logic signed [BITS-1:0]  offset;
  logic signed [BITS-1:0]  theta;

  logic                    valid_delay [1:LATENCY];
  logic                    dropped_delay [1:LATENCY];
  logic                    last_delay [1:LATENCY];
  logic [11:0]             peak_frame_delay [1:ALIGN];
  logic [4:0]              grade_delay [LATENCY-GRADE_STAGE+1];

  logic [15:0]             envelope;
  logic [4:0]              bit_length;
  logic [2:0]              level;
  logic                    low;
  logic signed [13:0]      edge_limit;
  logic                    peak_edge;

  logic signed [25:0]      centroid_base;
  logic signed [BITS-1:0]  offset_held;
  logic signed [25:0]      centroid;
  logic signed [BITS+16:0] phase_product;
  logic signed [20:0]      phase_frames;
  logic signed [20:0]      phase_frames_delay [5];
  logic signed [25:0]      distance;
  logic signed [33:0]      product_low;
  logic signed [33:0]      product_high;
  logic [28:0]             order_low;
  logic signed [5:0]       order_high_low;
  logic signed [13:0]      order_high_high;
  logic signed [14:0]      order;
  logic [11:0]             fraction;
  logic signed [12:0]      fraction_offset;
  logic [12:0]             fraction_distance;
  logic                    near_delay [4];
  logic signed [31:0]      order_product;
  logic signed [24:0]      height_base;
  logic [24:0]             height_low;
  logic signed [11:0]      height_base_high;
  logic signed [11:0]      order_product_high;
  logic signed [11:0]      height_high;
  logic                    negative;
  logic                    overflow;

  // Compute the centroid offset and the phase at the peak side by side
  hxe_divider #(.BITS(BITS)) u_divider (
    .clk         (stage_clk),
    .numerator   (in_m1),
    .denominator (in_m0),
    .quotient    (offset)
  );

  hxe_cordic_vector #(.BITS(BITS)) u_cordic (
    .clk   (stage_clk),
    .in_i  (in_peak_i),
    .in_q  (in_peak_q),
    .angle (theta)
  );

  // Delay the per-pixel values to the stages that use them
  for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_control
    logic valid_in;
    logic dropped_in;
    logic last_in;

    if (stage == 1) begin : g_first
      assign valid_in = in_valid;
      assign dropped_in = in_dropped;
      assign last_in = in_last;
    end else begin : g_next
      assign valid_in = valid_delay[stage-1];
      assign dropped_in = dropped_delay[stage-1];
      assign last_in = last_delay[stage-1];
    end

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_delay[stage] <= 1'b0;
      end else begin
        valid_delay[stage] <= valid_in;
      end
    end

    always_ff @(posedge stage_clk) begin
      dropped_delay[stage] <= dropped_in;
      last_delay[stage] <= last_in;
    end
  end

  for (genvar stage = 1; stage <= ALIGN; stage++) begin : g_frame
    if (stage == 1) begin : g_first
      always_ff @(posedge stage_clk) begin
        peak_frame_delay[stage] <= in_peak_frame;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        peak_frame_delay[stage] <= peak_frame_delay[stage-1];
      end
    end
  end

  // Compute the envelope at the peak
  hxe_envelope u_envelope (
    .clk      (stage_clk),
    .in_i     (in_peak_i),
    .in_q     (in_peak_q),
    .envelope (envelope)
  );

  // Grade the envelope at the peak
  always_comb begin
    bit_length = 5'd0;
    for (int index = 0; index < 16; index++) begin
      if (envelope[index]) begin
        bit_length = 5'(index + 1);
      end
    end
  end

  assign level = (bit_length >= 5'd14) ? 3'd7 : bit_length[3:1];
  assign low = envelope < mod_threshold_q;

  // Flag a peak near either end of the scan
  assign edge_limit = $signed({1'b0, scan_frames_q}) - 14'sd1 - $signed({6'd0, edge_frames_q});
  assign peak_edge = (peak_frame_delay[GRADE_STAGE-1] < {4'd0, edge_frames_q}) | ($signed({2'b00, peak_frame_delay[GRADE_STAGE-1]}) > edge_limit);

  always_ff @(posedge stage_clk) begin
    grade_delay[0] <= {level, low, peak_edge};
  end

  for (genvar stage = 1; stage <= LATENCY - GRADE_STAGE; stage++) begin : g_grade
    always_ff @(posedge stage_clk) begin
      grade_delay[stage] <= grade_delay[stage-1];
    end
  end

  // Multiply the period by the phase
  hxe_multiplier #(.A_WIDTH(17), .B_WIDTH(BITS)) u_phase (
    .clk     (stage_clk),
    .a       ($signed({1'b0, period_q})),
    .b       (theta),
    .product (phase_product)
  );

  assign phase_frames = 21'(phase_product >>> PHASE_SHIFT);

  // Correct the centroid for the lag and subtract the phase reference
  // The frame number has no bits below 12, so the low 12 bits of the sum are
  // the negated reference's and only the upper 14 bits need an adder.
  always_ff @(posedge stage_clk) begin
    centroid_base[11:0] <= neg_reference_q[11:0];
    centroid_base[25:12] <= {2'b00, peak_frame_delay[ALIGN]} + neg_reference_q[25:12];
    offset_held <= offset;
    centroid <= centroid_base + (26'(offset_held) <<< OFFSET_SHIFT);
    distance <= centroid - 26'(phase_frames);
  end

  // Multiply the distance by the reciprocal period, low and high byte
  always_ff @(posedge stage_clk) begin
    product_low <= distance * $signed({1'b0, period_recip_q[7:0]});
    product_high <= distance * $signed({1'b0, period_recip_q[15:8]});
  end

  // Add the partial products in two steps, the bits below 28 first
  always_ff @(posedge stage_clk) begin
    order_low <= {1'b0, product_low[27:0]} + {1'b0, product_high[19:0], 8'd0};
    order_high_low <= product_low[33:28];
    order_high_high <= product_high[33:20];
  end

  // Round to the nearest fringe order and flag a fraction near one half
  assign fraction = order_low[27:16];
  assign fraction_offset = $signed({1'b0, fraction}) - 13'sd2048;
  assign fraction_distance = fraction_offset[12] ? 13'(-fraction_offset) : 13'(fraction_offset);

  always_ff @(posedge stage_clk) begin
    order <= 15'(order_high_low) + 15'(order_high_high) + 15'(order_low[28]) + 15'(order_low[27]);
    near_delay[0] <= fraction_distance < {1'b0, order_margin_q, 4'd0};
    near_delay[1] <= near_delay[0];
    near_delay[2] <= near_delay[1];
    near_delay[3] <= near_delay[2];
  end

  // Multiply the order by the period
  hxe_multiplier #(.A_WIDTH(15), .B_WIDTH(17)) u_order (
    .clk     (stage_clk),
    .a       (order),
    .b       ($signed({1'b0, period_q})),
    .product (order_product)
  );

  // Carry the phase term to the height sum
  always_ff @(posedge stage_clk) begin
    phase_frames_delay[0] <= phase_frames;
    for (int index = 1; index < 5; index++) begin
      phase_frames_delay[index] <= phase_frames_delay[index-1];
    end
    height_base <= (25'(z0_q) <<< 4) + 25'(phase_frames_delay[4]);
  end

  // Add the order term in two steps, the low 24 bits first
  always_ff @(posedge stage_clk) begin
    height_low <= {1'b0, height_base[23:0]} + {1'b0, order_product[19:0], 4'd0};
    height_base_high <= {12{height_base[24]}};
    order_product_high <= order_product[31:20];
  end

  // Clamp the height to 12.12 frames
  assign height_high = height_base_high + order_product_high + 12'(height_low[24]);
  assign negative = height_high[11];
  assign overflow = ~negative & (height_high != 12'd0);

  always_comb begin
    if (negative) begin
      out_height = 24'd0;
    end else if (overflow) begin
      out_height = 24'hFFFFFF;
    end else begin
      out_height = height_low[23:0];
    end
  end

  assign out_valid = valid_delay[LATENCY] & advanced;
  assign out_last = last_delay[LATENCY];
  assign out_quality = {grade_delay[LATENCY-GRADE_STAGE], near_delay[3], negative | overflow, dropped_delay[LATENCY]};

endmodule
