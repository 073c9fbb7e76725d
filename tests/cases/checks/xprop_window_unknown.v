// Bad input of the X check: a stand-in top whose read data register has no reset and is loaded by no read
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

  reg [31:0] rdata_q;

  // the fault: only a write into the window loads the read data, which has no reset
  always @(posedge hk_clk) begin
    if (reg_req && reg_write && reg_addr[12]) begin
      rdata_q <= reg_wdata;
    end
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
  assign res_valid = 1'b0;
  assign res_data = 32'd0;
  assign res_last = 1'b0;
  assign reg_rdata = rdata_q;
  assign scan_out = 16'd0;

endmodule
