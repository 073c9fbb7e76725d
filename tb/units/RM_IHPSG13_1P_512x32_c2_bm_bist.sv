// Behavioural model of the 512x32 SRAM macro, for the unit bench only
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [512];

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    if (A_MEN && A_REN && !A_WEN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

endmodule
