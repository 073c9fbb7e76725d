// Housekeeping side of the register port. An access starts when reg_req is
// high while the port is idle and the core's acknowledge is seen low. The
// address, direction and write data are then held and the request level is
// raised toward the core. reg_ack rises once the core's acknowledge comes
// back outside a core reset, and falls after reg_req falls.
module cvo_reg_port (
  input  logic hk_clk,
  input  logic hk_rst_n,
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
  input  logic core_in_reset
);

  logic ack_sync;
  logic core_reset_sync;
  logic start;

  // Both synchronizers reset to 1, so that after a housekeeping reset no
  // access starts before the core's acknowledge has been seen low.
  cvo_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(hk_clk),
    .rst_n(hk_rst_n),
    .data_in(ack_level),
    .data_out(ack_sync)
  );

  cvo_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_reset_sync (
    .clk(hk_clk),
    .rst_n(hk_rst_n),
    .data_in(core_in_reset),
    .data_out(core_reset_sync)
  );

  assign start = reg_req & ~req_level & ~reg_ack & ~ack_sync;

  // handshake state
  always_ff @(posedge hk_clk or negedge hk_rst_n) begin
    if (!hk_rst_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (start) begin
        req_level <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        req_level <= 1'b0;
      end

      if (req_level && reg_req && ack_sync && !core_reset_sync) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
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

  assign reg_rdata = core_rdata;

endmodule
