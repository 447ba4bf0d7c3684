// ----------------------------------------------------------------------------
// bad_netlist.v : planted netlist naming the withdrawn SRAM
// ----------------------------------------------------------------------------
module kfp_lane_bank (clk, enable, addr, rdata);
  input clk;
  input enable;
  input [9:0] addr;
  output [63:0] rdata;
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (.A_CLK(clk), .A_MEN(enable), .A_ADDR(addr), .A_DOUT(rdata));
endmodule
