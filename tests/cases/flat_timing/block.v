module block (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire captured;
  wire inverted;
  sg13g2_dfrbpq_1 first (.CLK(clk), .RESET_B(rst_n), .D(data_in), .Q(captured));
  sg13g2_inv_1 invert (.A(captured), .Y(inverted));
  sg13g2_dfrbpq_1 second (.CLK(clk), .RESET_B(rst_n), .D(inverted), .Q(data_out));
endmodule
