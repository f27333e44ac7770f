// Pipelined envelope of an I/Q pair

module hxe_envelope (
  input  logic               clk,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  output logic [15:0]        envelope
);

  logic [14:0] magnitude_i;
  logic [14:0] magnitude_q;
  logic        negative_i;
  logic        negative_q;
  logic [30:0] square_i_low;
  logic [30:0] square_i_high;
  logic [30:0] square_q_low;
  logic [30:0] square_q_high;
  logic [31:0] sum;
  logic [21:0] envelope_full;

  // Register the magnitudes next to the squares
  // The values come over the spine from the drain gather, and their sign bits
  // fan out to every row.
  always_ff @(posedge clk) begin
    magnitude_i <= in_i[15] ? ~in_i[14:0] : in_i[14:0];
    magnitude_q <= in_q[15] ? ~in_q[14:0] : in_q[14:0];
    negative_i <= in_i[15];
    negative_q <= in_q[15];
  end

  // Square a value by rows of partial products, added without conditions so that synthesis builds
  // one carry-save tree. A negative value is complemented and corrected by 2w + 1, with the low rows.
  function automatic logic [30:0] square_rows(input logic [14:0] magnitude, input logic negative, input int first, input int last);
    logic [30:0] total;
    total = (negative && first == 0) ? {15'd0, magnitude, 1'b1} : 31'd0;
    for (int row = first; row <= last; row++) begin
      total = total + (({14'd0, magnitude >> (row + 1), 2'b01} << (2 * row)) & {31{magnitude[row]}});
    end
    return total;
  endfunction

  // Sum the low and high rows of each square
  always_ff @(posedge clk) begin
    square_i_low <= square_rows(magnitude_i, negative_i, 0, 7);
    square_i_high <= square_rows(magnitude_i, negative_i, 8, 14);
    square_q_low <= square_rows(magnitude_q, negative_q, 0, 7);
    square_q_high <= square_rows(magnitude_q, negative_q, 8, 14);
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
