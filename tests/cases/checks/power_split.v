// Small netlist for the power breakdown's register split (with power_split_*.txt)
module cherbourg_vo (clk, hk_clk, enable, data_in, data_out);
  input clk;
  input hk_clk;
  input enable;
  input data_in;
  output data_out;

  wire clk_root;
  wire clk_gated;
  wire low;
  wire high0;
  wire high1;
  wire q0;
  wire q1;
  wire d1;

  sg13g2_buf_8 clkbuf_0_clk (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 \u_small_gate.u_gate  (.GATE(enable), .SCE(low), .CLK(clk_root), .GCLK(clk_gated));
  sg13g2_sdfrbpq_1 \u_small.stage[0]$_DFF_P_  (.CLK(clk_gated), .D(data_in), .Q(q0), .RESET_B(high0), .SCD(low), .SCE(low));
  sg13g2_sdfrbpq_1 \u_small.stage[1]$_DFF_P_  (.CLK(clk_root), .D(d1), .Q(q1), .RESET_B(high1), .SCD(low), .SCE(low));
  sg13g2_inv_1 _1_ (.A(q0), .Y(d1));
  sg13g2_buf_1 _2_ (.A(q1), .X(data_out));
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi \u_small.stage[0]$_DFF_P__1  (.L_HI(high0));
  sg13g2_tiehi \u_small.stage[1]$_DFF_P__2  (.L_HI(high1));
endmodule
