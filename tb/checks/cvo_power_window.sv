// The design's bench, ended at a given time so that its activity covers one window
module cvo_power_window;

  cherbourg_vo_tb bench ();

  real window_end_ns;
  real rise_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $display("WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

  // Report the core clock as simulated. The bench takes +period_ns itself,
  // and the activity's toggle rates follow that period, so the check holds
  // it against the period that the timer reads.
  initial begin
    @(posedge bench.clk);
    rise_ns = $realtime;
    @(posedge bench.clk);
    $display("CLOCK PERIOD %0.4f", $realtime - rise_ns);
  end

endmodule
