module top (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;
  wire middle;
  wire last;
  block u_block0 (.clk(clk), .rst_n(rst_n), .data_in(data_in), .data_out(middle));
  block u_block1 (.clk(clk), .rst_n(rst_n), .data_in(middle), .data_out(last));
  sg13g2_dfrbpq_1 output_register (.CLK(clk), .RESET_B(rst_n), .D(last), .Q(data_out));
endmodule
