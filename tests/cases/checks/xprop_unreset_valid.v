// Bad input of the X check: a stand-in top whose res_valid register has no reset
module cherbourg_vo (
  input  wire clk,
  input  wire rst_n,
  input  wire hk_clk,
  input  wire hk_rst_n,
  input  wire trk_valid,
  output wire trk_ready,
  input  wire [127:0] trk_data,
  input  wire trk_last,
  input  wire [7:0] trk_frame,
  input  wire odo_valid,
  output wire odo_ready,
  input  wire [63:0] odo_data,
  input  wire odo_last,
  output wire res_valid,
  input  wire res_ready,
  output wire [31:0] res_data,
  output wire res_last,
  input  wire reg_req,
  output reg  reg_ack,
  input  wire reg_write,
  input  wire [15:0] reg_addr,
  input  wire [31:0] reg_wdata,
  output wire [31:0] reg_rdata,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  reg valid_q;

  // the fault: no reset, and a hold that keeps X forever
  always @(posedge clk) begin
    valid_q <= valid_q & ~res_ready;
  end

  always @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  assign trk_ready = rst_n;
  assign odo_ready = rst_n;
  assign res_valid = valid_q;
  assign res_data = 32'd0;
  assign res_last = valid_q;
  assign reg_rdata = 32'd0;
  assign scan_out = 16'd0;

endmodule
