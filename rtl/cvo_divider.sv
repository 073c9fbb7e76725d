// Pipelined restoring divider that takes a new division every cycle. Each
// stage resolves STEPS quotient bits, most significant first, and registers
// the partial remainder, the unused dividend bits and the divisor, so the
// quotient appears QUOTIENT_WIDTH / STEPS edges after the operands. The caller
// must keep dividend >> QUOTIENT_WIDTH below the divisor.
module cvo_divider #(
  parameter int DIVIDEND_WIDTH = 32,
  parameter int DIVISOR_WIDTH = 16,
  parameter int QUOTIENT_WIDTH = 24,
  parameter int STEPS = 2
) (
  input  logic clk,
  input  logic [DIVIDEND_WIDTH-1:0] dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic [QUOTIENT_WIDTH-1:0] quotient
);

  localparam int STAGES = QUOTIENT_WIDTH / STEPS;

  logic [DIVISOR_WIDTH-1:0] remainder_q [STAGES];
  logic [QUOTIENT_WIDTH-1:0] pending_q [STAGES];
  logic [QUOTIENT_WIDTH-1:0] result_q [STAGES];
  logic [DIVISOR_WIDTH-1:0] divisor_q [STAGES];

  logic [DIVISOR_WIDTH-1:0] remainder_d [STAGES];
  logic [QUOTIENT_WIDTH-1:0] pending_d [STAGES];
  logic [QUOTIENT_WIDTH-1:0] result_d [STAGES];
  logic [DIVISOR_WIDTH-1:0] divisor_d [STAGES];

  logic [DIVISOR_WIDTH-1:0] remainder;
  logic [QUOTIENT_WIDTH-1:0] pending;
  logic [QUOTIENT_WIDTH-1:0] result;
  logic [DIVISOR_WIDTH:0] shifted;
  logic [DIVISOR_WIDTH+1:0] difference;

  // subtract and select
  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      if (s == 0) begin
        remainder = DIVISOR_WIDTH'(dividend >> QUOTIENT_WIDTH);
        pending = dividend[QUOTIENT_WIDTH-1:0];
        result = '0;
        divisor_d[s] = divisor;
      end else begin
        remainder = remainder_q[s-1];
        pending = pending_q[s-1];
        result = result_q[s-1];
        divisor_d[s] = divisor_q[s-1];
      end

      for (int k = 0; k < STEPS; k++) begin
        shifted = {remainder, pending[QUOTIENT_WIDTH-1]};
        difference = {1'b0, shifted} - {2'b00, divisor_d[s]};
        pending = pending << 1;
        if (difference[DIVISOR_WIDTH+1]) begin
          remainder = shifted[DIVISOR_WIDTH-1:0];
          result = {result[QUOTIENT_WIDTH-2:0], 1'b0};
        end else begin
          remainder = difference[DIVISOR_WIDTH-1:0];
          result = {result[QUOTIENT_WIDTH-2:0], 1'b1};
        end
      end

      remainder_d[s] = remainder;
      pending_d[s] = pending;
      result_d[s] = result;
    end
  end

  // stage registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES; s++) begin
      remainder_q[s] <= remainder_d[s];
      pending_q[s] <= pending_d[s];
      result_q[s] <= result_d[s];
      divisor_q[s] <= divisor_d[s];
    end
  end

  assign quotient = result_q[STAGES-1];

endmodule
