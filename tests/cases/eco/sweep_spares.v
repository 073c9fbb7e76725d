module sweep (clk, rst_n, a, y);
 input clk;
 input rst_n;
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;
 wire idle;
 wire low_0;
 wire low_1;
 wire high_0;
 sg13g2_buf_1 g1 (.A(a), .X(n1));
 sg13g2_nand2_1 g2 (.A(n1), .B(low_0), .Y(n2));
 sg13g2_inv_1 g3 (.A(n2), .Y(n3));
 sg13g2_dfrbpq_1 r1 (.CLK(clk), .D(n3), .RESET_B(rst_n), .Q(y));
 sg13g2_tiehi idle_tie (.L_HI(idle));
 sg13g2_tielo tie_0 (.L_LO(low_0));
 sg13g2_tielo tie_1 (.L_LO(low_1));
 sg13g2_tiehi tie_2 (.L_HI(high_0));
 sg13g2_inv_1 spare_0_0_inv_0 (.A(low_0), .Y());
 sg13g2_nand2_1 spare_0_0_nand2_0 (.A(low_0), .B(low_0), .Y());
 sg13g2_a21oi_1 spare_0_0_aoi21_0 (.A1(low_0), .A2(low_0), .B1(low_1));
 sg13g2_mux2_1 spare_0_0_mux2_0 (.A0(low_1), .A1(low_1), .S(low_1), .X());
 sg13g2_buf_2 spare_0_0_buf_0 (.A(low_1));
 sg13g2_sdfrbpq_1 spare_0_0_dff (.CLK(low_1), .D(low_1), .RESET_B(high_0), .SCD(low_1), .SCE(low_1), .Q());
endmodule
