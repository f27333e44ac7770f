// Netlist with one withdrawn two-port memory
module store_bad (
  input wire clk,
  input wire [9:0] address,
  input wire [31:0] data,
  output wire [31:0] read_data
);
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_store (
    .A_CLK(clk),
    .A_ADDR(address),
    .A_DIN(data),
    .B_CLK(clk),
    .B_ADDR(address),
    .B_DOUT(read_data)
  );
endmodule
