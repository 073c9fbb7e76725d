module small (clk, rst_n, a, b, y, scan_en, scan_in);
 input clk;
 input rst_n;
 input a;
 input b;
 output y;
 input scan_en;
 input scan_in;
 wire net1;
 wire net2;
 wire ab;
 wire r1;
 wire x;
 wire spare_low_0;
 wire spare_low_1;
 wire spare_high_0;
 sg13g2_buf_2 input1 (.A(a), .X(net1));
 sg13g2_nand2_1 g1 (.A(net1), .B(b), .Y(net2));
 sg13g2_inv_1 g3 (.A(net2), .Y(ab));
 sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .D(ab), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(r1));
 sg13g2_xor2_1 g2 (.A(r1), .B(b), .X(x));
 sg13g2_sdfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .D(x), .RESET_B(rst_n), .SCD(r1), .SCE(scan_en), .Q(y));
 sg13g2_tielo tie_0 (.L_LO(spare_low_0));
 sg13g2_tielo tie_1 (.L_LO(spare_low_1));
 sg13g2_tiehi tie_2 (.L_HI(spare_high_0));
 sg13g2_inv_1 spare_0_0_inv_0 (.A(spare_low_0), .Y());
 sg13g2_nand2_1 spare_0_0_nand2_0 (.A(spare_low_0), .B(spare_low_0), .Y());
 sg13g2_a21oi_1 spare_0_0_aoi21_0 (.A1(spare_low_0), .A2(spare_low_0), .B1(spare_low_0));
 sg13g2_mux2_1 spare_0_0_mux2_0 (.A0(spare_low_0), .A1(spare_low_0), .S(spare_low_1), .X());
 sg13g2_buf_2 spare_0_0_buf_0 (.A(spare_low_1));
 sg13g2_sdfrbpq_1 spare_0_0_dff (.CLK(spare_low_1), .D(spare_low_1), .RESET_B(spare_high_0), .SCD(spare_low_1), .SCE(spare_low_1), .Q());
endmodule
