// Netlist with one 512x64 macro among 512x32 macros, which the flow must refuse
module sram_pair (
  input clk,
  input [8:0] addr,
  output [31:0] low,
  output [63:0] wide
);

  RM_IHPSG13_1P_512x32_c2_bm_bist u_low (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(low)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_wide (
    .A_CLK(clk),
    .A_ADDR(addr),
    .A_DOUT(wide)
  );

endmodule
