module small(clk, rst_n, a, b, y);
  input clk;
  input rst_n;
  input a;
  input b;
  output y;
  wire ab;
  wire r1;
  wire r2;
  wire r3;
  wire x;
  sg13g2_or2_1 h1 (.A(b), .B(a), .X(ab));
  sg13g2_dfrbpq_1 \r1$_DFF_PN0_  (.CLK(clk), .D(ab), .RESET_B(rst_n), .Q(r1));
  sg13g2_xnor2_1 h2 (.A(b), .B(r1), .Y(x));
  sg13g2_inv_1 h3 (.A(x), .Y(xn));
  sg13g2_dfrbpq_1 \r2$_DFF_PN0_  (.CLK(clk), .D(xn), .RESET_B(rst_n), .Q(r2));
  sg13g2_dfrbpq_1 \r3$_DFF_PN0_  (.CLK(clk), .D(a), .RESET_B(rst_n), .Q(r3));
  sg13g2_and2_1 h4 (.A(r2), .B(r3), .X(y));
  sg13g2_inv_1 spare_0_0_inv_0 (.A(a), .Y(an));
endmodule
