// Top netlist cut off inside its first module

module hxe_top (clk, rst_n, beat);
  input clk;
  input rst_n;
  output beat;
  sg13g2_dfrbpq_1 beat_reg (.CLK(clk), .RESET_B(rst_n),
