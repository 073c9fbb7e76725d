// The design's bench, ended at a given time so that its activity covers one window
module cvo_power_window;

  cherbourg_vo_tb bench ();

  real window_end_ns;

  initial begin
    if ($value$plusargs("window_end_ns=%f", window_end_ns)) begin
      #(window_end_ns);
      $display("WINDOW END %0.3f", $realtime);
      $finish;
    end
  end

endmodule
