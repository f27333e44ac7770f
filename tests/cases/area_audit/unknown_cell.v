// Top netlist with a cell that the kit does not hold

module stage (clk, d, q);
  input clk;
  input d;
  output q;
  sg13g2_dfrbpq_9 q_reg (.CLK(clk), .D(d), .Q(q));
endmodule

module hxe_top (clk, d, q);
  input clk;
  input d;
  output q;
  stage u_stage (.clk(clk), .d(d), .q(q));
endmodule
