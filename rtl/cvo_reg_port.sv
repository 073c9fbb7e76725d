// Housekeeping side of the register port. An access starts when reg_req is
// high while the port is idle and the core's acknowledge is seen low. The
// address, direction and write data are then held and the request level is
// raised toward the core. reg_ack rises once the core's acknowledge comes
// back outside a core reset, with the core's read data taken into a register
// of this clock at the same edge, and falls after reg_req falls.
module cvo_reg_port (
  input  logic hk_clk,
  input  logic hk_rst_n,
  input  logic hk_run,
  input  logic reg_req,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic req_level,
  output logic [15:0] addr_hold,
  output logic write_hold,
  output logic [31:0] wdata_hold,
  input  logic ack_level,
  input  logic [31:0] core_rdata,
  input  logic core_rst_n
);

  logic ack_sync;
  logic core_run_sync;
  logic core_reset_sync;
  logic start;
  logic acknowledge;
  logic ack_held;
  logic [31:0] rdata_hold;

  // After a housekeeping reset no access starts before the core's
  // acknowledge has been seen low, and the core is taken as in reset until
  // the core reset input has been seen released.
  cvo_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(hk_clk),
    .rst_n(hk_rst_n),
    .data_in(ack_level),
    .data_out(ack_sync)
  );

  // The core reset input is taken here straight from its pin, so that the
  // port sees an assertion within two of its own edges, ahead of the core's
  // clear.
  cvo_sync #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(hk_clk),
    .rst_n(hk_rst_n),
    .data_in(core_rst_n),
    .data_out(core_run_sync)
  );

  assign core_reset_sync = ~core_run_sync;

  assign start = reg_req & ~req_level & ~ack_held & ~ack_sync;
  assign acknowledge = req_level & reg_req & ack_sync & ~core_reset_sync & ~ack_held;

  // handshake state
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      req_level <= 1'b0;
      ack_held <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (ack_held && !reg_req) begin
        req_level <= 1'b0;
      end

      if (acknowledge) begin
        ack_held <= 1'b1;
      end else if (!reg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  // reg_ack falls at the edge that lowers hk_run, ahead of the clear
  assign reg_ack = ack_held & hk_run;

  // The core loads its read data at the edge that raises its acknowledge,
  // two housekeeping periods or more before the take here. A read performed
  // again after a core reset loads it ten core periods or more after the
  // clear lowered the acknowledge, which is later than this take by at least
  // one core period, so the data is stable when it is taken, and a later
  // load never reaches reg_rdata while reg_ack is high.
  always_ff @(posedge hk_clk) begin
    if (acknowledge) begin
      rdata_hold <= core_rdata;
    end
  end

  // The held access has no reset, so a housekeeping reset never changes it
  // under a request that the core may still be sampling.
  always_ff @(posedge hk_clk) begin
    if (start) begin
      addr_hold <= reg_addr;
      write_hold <= reg_write;
      wdata_hold <= reg_wdata;
    end
  end

  assign reg_rdata = rdata_hold;

endmodule
