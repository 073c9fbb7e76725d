module small(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire ab;
  wire r1;
  wire x;
  sg13g2_and2_1 g1 (.A(a), .B(b), .X(ab));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .D(ab), .RESET_B(rst_n), .Q(r1));
  sg13g2_xor2_1 g2 (.A(r1), .B(b), .X(x));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .D(x), .RESET_B(rst_n), .Q(y));
endmodule
