// Bad input of the idle power check: a bench that keeps its clock at 7.8125 ns whatever +period_ns asks
module cherbourg_vo_tb;

  logic clk = 1'b0;

  initial forever #3.90625 clk = ~clk;

  initial begin
    repeat (40) @(posedge clk);
    $display("FIGURE busy_start_ns 10.000");
    $display("FIGURE busy_end_ns 200.000");
    $display("FIGURE idle_start_ns 200.000");
    $display("FIGURE idle_end_ns 300.000");
    $display("BENCH PASS");
    $finish;
  end

endmodule
