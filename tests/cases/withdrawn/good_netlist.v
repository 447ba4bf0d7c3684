// ----------------------------------------------------------------------------
// good_netlist.v : clean netlist with a 512x64 bank
// ----------------------------------------------------------------------------
module kfp_lane_bank (clk, enable, addr, rdata);
  input clk;
  input enable;
  input [8:0] addr;
  output [63:0] rdata;
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(enable), .A_ADDR(addr), .A_DOUT(rdata));
endmodule
