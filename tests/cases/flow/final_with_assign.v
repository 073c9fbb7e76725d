// A final netlist whose scan output is joined to an inner net by an assign
module cherbourg_vo (clk, scan_in, scan_out);
  input clk;
  input scan_in;
  output scan_out;
  wire net343;

  sg13g2_dfrbpq_1 chain_end (.CLK(clk), .D(scan_in), .Q(net343), .RESET_B(1'b1));
  assign scan_out = net343;
endmodule
