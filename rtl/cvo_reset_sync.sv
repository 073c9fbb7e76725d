// Reset synchronizer. The reset is sampled at clock edges, so both its
// assertion and its release reach the logic in step with the clock. run,
// which qualifies the handshake outputs and the residual macro, falls one
// edge before the clear is asserted and rises with its release.
module cvo_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic run
);

  logic reset_stage1;
  logic reset_stage2;
  logic clear_stage;

  // no asynchronous clear, so that a running partner never sees the
  // assertion between edges
  always_ff @(posedge clk) begin
    reset_stage1 <= rst_n_in;
    reset_stage2 <= reset_stage1;
    clear_stage <= reset_stage2;
  end

  // tester drives the reset directly in scan mode
  assign rst_n_out = scan_mode ? rst_n_in : clear_stage;
  assign run = scan_mode ? rst_n_in : (reset_stage2 & clear_stage);

endmodule
