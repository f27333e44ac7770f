// Pipelined envelope of an I/Q pair

module hxe_envelope (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic [15:0]        envelope
);

  logic [30:0] square_i_low;
  logic [30:0] square_i_high;
  logic [30:0] square_q_low;
  logic [30:0] square_q_high;
  logic [31:0] sum;
  logic [21:0] envelope_full;

  // Square a value by rows of partial products, added without conditions so that synthesis builds
  // one carry-save tree. A negative value is complemented and corrected by 2w + 1. The rows are
  // summed in two halves, the correction going with the low half, because the whole tree and the
  // wire from the drain gather did not fit one cycle.
  function automatic logic [30:0] square_rows(input logic signed [15:0] value, input int first, input int last);
    logic [14:0] magnitude;
    logic [30:0] total;
    magnitude = value[15] ? ~value[14:0] : value[14:0];
    total = (value[15] && first == 0) ? {15'd0, magnitude, 1'b1} : 31'd0;
    for (int row = first; row <= last; row++) begin
      total = total + (({14'd0, magnitude >> (row + 1), 2'b01} << (2 * row)) & {31{magnitude[row]}});
    end
    return total;
  endfunction

  // Sum the low and high rows of each square
  always_ff @(posedge clk) begin
    square_i_low <= square_rows(in_i, 0, 7);
    square_i_high <= square_rows(in_i, 8, 14);
    square_q_low <= square_rows(in_q, 0, 7);
    square_q_high <= square_rows(in_q, 8, 14);
  end

  // Add the four halves
  always_ff @(posedge clk) begin
    sum <= {1'b0, square_i_low} + {1'b0, square_i_high} + {1'b0, square_q_low} + {1'b0, square_q_high};
  end

  // Shift out ten bits and limit to 16 bits
  assign envelope_full = sum[31:10];

  always_ff @(posedge clk) begin
    envelope <= (envelope_full > 22'd65535) ? 16'hFFFF : envelope_full[15:0];
  end

endmodule
