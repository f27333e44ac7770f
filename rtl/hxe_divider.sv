// Pipelined centroid divider

module hxe_divider #(
  parameter int BITS = 16
) (
  input  logic                   clk,
  input  logic signed [19:0]     numerator,
  input  logic [17:0]            denominator,
  output logic signed [BITS-1:0] quotient
);

  // The offset keeps BITS - 6 fractional bits, so it saturates where |numerator| >= 32 * denominator
  localparam int STEPS = BITS - 1;
  localparam logic signed [BITS-1:0] MOST_POSITIVE = {1'b0, {(BITS-1){1'b1}}};
  localparam logic signed [BITS-1:0] MOST_NEGATIVE = {1'b1, {(BITS-1){1'b0}}};

  logic [17:0]      remainder [STEPS+1];
  logic [17:0]      divisor [STEPS+1];
  logic [4:0]       dividend_bits [STEPS+1];
  logic [STEPS-1:0] quotient_bits [1:STEPS];
  logic             negative [STEPS+1];
  logic             zero [STEPS+1];
  logic             saturated [1:STEPS];
  logic [19:0]      magnitude;

  // Take the magnitude of the first moment and split off the five bits still to be shifted in
  assign magnitude = numerator[19] ? 20'(-numerator) : 20'(numerator);

  always_ff @(posedge clk) begin
    remainder[0] <= {3'd0, magnitude[19:5]};
    dividend_bits[0] <= magnitude[4:0];
    divisor[0] <= denominator;
    negative[0] <= numerator[19];
    zero[0] <= denominator == 18'd0;
  end

  // Restore one quotient bit per stage
  for (genvar step = 1; step <= STEPS; step++) begin : g_step
    logic [18:0]      trial;
    logic [19:0]      difference;
    logic [STEPS-1:0] quotient_in;

    assign trial = {remainder[step-1], dividend_bits[step-1][4]};
    assign difference = {1'b0, trial} - {2'b00, divisor[step-1]};

    if (step == 1) begin : g_first
      assign quotient_in = '0;

      always_ff @(posedge clk) begin
        saturated[step] <= {3'd0, remainder[0][14:0], dividend_bits[0]} >= {divisor[0], 5'd0};
      end
    end else begin : g_next
      assign quotient_in = quotient_bits[step-1];

      always_ff @(posedge clk) begin
        saturated[step] <= saturated[step-1];
      end
    end

    always_ff @(posedge clk) begin
      if (difference[19]) begin
        remainder[step] <= trial[17:0];
      end else begin
        remainder[step] <= difference[17:0];
      end
      quotient_bits[step] <= {quotient_in[STEPS-2:0], ~difference[19]};
      dividend_bits[step] <= {dividend_bits[step-1][3:0], 1'b0};
      divisor[step] <= divisor[step-1];
      negative[step] <= negative[step-1];
      zero[step] <= zero[step-1];
    end
  end

  // Apply the sign and saturate
  always_ff @(posedge clk) begin
    if (zero[STEPS]) begin
      quotient <= '0;
    end else if (negative[STEPS]) begin
      quotient <= saturated[STEPS] ? MOST_NEGATIVE : -$signed({1'b0, quotient_bits[STEPS]});
    end else begin
      quotient <= saturated[STEPS] ? MOST_POSITIVE : $signed({1'b0, quotient_bits[STEPS]});
    end
  end

endmodule
