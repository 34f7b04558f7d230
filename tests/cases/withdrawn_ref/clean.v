// Same netlist on a shape of the release
module planted_clean (input clk, input [8:0] addr, output [31:0] dout);
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (.A_CLK(clk), .A_ADDR(addr), .A_DOUT(dout));
endmodule
