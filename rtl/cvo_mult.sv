// Pipelined signed multiplier, three cycles from operands to product.
// The second operand is cut into 8-bit digits whose partial products are
// registered, then summed in two registered levels. No 16x16 product fits
// the core period at the slow corner in one cycle.
module cvo_mult #(
  parameter int WIDTH_A = 16,
  parameter int WIDTH_B = 16
) (
  input  logic clk,
  input  logic signed [WIDTH_A-1:0] a,
  input  logic signed [WIDTH_B-1:0] b,
  output logic signed [WIDTH_A+WIDTH_B-1:0] product
);

  localparam int DIGITS = (WIDTH_B + 7) / 8;
  localparam int WIDTH_P = WIDTH_A + WIDTH_B;
  localparam int WIDTH_B_PAD = DIGITS * 8;

  logic signed [WIDTH_B_PAD-1:0] b_wide;
  logic signed [WIDTH_P-1:0] partial [4];
  logic signed [WIDTH_P-1:0] pair_sum [2];

  assign b_wide = WIDTH_B_PAD'(b);

  // partial products, lower digits unsigned and the top digit signed
  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      if (d < DIGITS - 1) begin
        partial[d] <= WIDTH_P'(a * $signed({1'b0, b_wide[8*d +: 8]})) <<< (8 * d);
      end else if (d == DIGITS - 1) begin
        partial[d] <= WIDTH_P'(a * $signed(b_wide[8*d +: 8])) <<< (8 * d);
      end else begin
        partial[d] <= '0;
      end
    end
  end

  // adder tree
  always_ff @(posedge clk) begin
    pair_sum[0] <= partial[0] + partial[1];
    pair_sum[1] <= partial[2] + partial[3];
    product <= pair_sum[0] + pair_sum[1];
  end

endmodule
