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
 sg13g2_buf_2 input1 (.A(a), .X(net1));
 sg13g2_nand2_1 g1 (.A(net1), .B(b), .Y(net2));
 sg13g2_inv_1 g3 (.A(net2), .Y(ab));
 sg13g2_sdfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .D(ab), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(r1));
 sg13g2_xor2_1 g2 (.A(r1), .B(b), .X(x));
 sg13g2_sdfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .D(x), .RESET_B(rst_n), .SCD(r1), .SCE(scan_en), .Q(y));
endmodule
