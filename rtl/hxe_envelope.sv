// Pipelined envelope of an I/Q pair

module hxe_envelope (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic [15:0]        envelope
);

  logic [30:0] square_i;
  logic [30:0] square_q;
  logic [21:0] sum_high;
  logic        sum_carry;
  logic [22:0] envelope_full;

  // Square a value by rows of partial products, added without conditions so that synthesis builds
  // one carry-save tree. A negative value is complemented and corrected by 2w + 1.
  function automatic logic [30:0] square(input logic signed [15:0] value);
    logic [14:0] magnitude;
    logic [30:0] total;
    magnitude = value[15] ? ~value[14:0] : value[14:0];
    total = value[15] ? {15'd0, magnitude, 1'b1} : 31'd0;
    for (int row = 0; row < 15; row++) begin
      total = total + (({14'd0, magnitude >> (row + 1), 2'b01} << (2 * row)) & {31{magnitude[row]}});
    end
    return total;
  endfunction

  // Square I and Q
  always_ff @(posedge clk) begin
    square_i <= square(in_i);
    square_q <= square(in_q);
  end

  // Add the squares above bit 10 and keep only the carry of the bits below
  always_ff @(posedge clk) begin
    sum_high <= {1'b0, square_i[30:10]} + {1'b0, square_q[30:10]};
    sum_carry <= ({1'b0, square_i[9:0]} + {1'b0, square_q[9:0]}) > 11'd1023;
  end

  // Shift out ten bits and limit to 16 bits
  assign envelope_full = {1'b0, sum_high} + {22'd0, sum_carry};

  always_ff @(posedge clk) begin
    envelope <= (envelope_full > 23'd65535) ? 16'hFFFF : envelope_full[15:0];
  end

endmodule
