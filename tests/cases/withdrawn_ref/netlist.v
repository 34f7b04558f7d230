// Planted reference to the withdrawn two-port shape
module planted_withdrawn (input clk, input [9:0] addr, output [31:0] dout);
  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (.A_CLK(clk), .A_ADDR(addr), .A_DOUT(dout));
endmodule
