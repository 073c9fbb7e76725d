// Pipelined signed multiplier, three clock edges from operands to product.
// The second operand is cut into 8-bit digits whose partial products are
// registered, then summed in two registered levels. No 16x16 product fits
// the core period at the slow corner in one cycle. Only the digits that the
// width needs get registers, since the block's synthesis keeps every
// register, constant ones included.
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
  localparam int WIDTH_PARTIAL = WIDTH_A + 9;
  localparam int WIDTH_PAIR = WIDTH_A + 17;

  logic signed [WIDTH_B_PAD-1:0] b_wide;
  logic signed [WIDTH_PARTIAL-1:0] partial [DIGITS];

  assign b_wide = WIDTH_B_PAD'(b);

  // partial products, lower digits unsigned and the top digit signed
  for (genvar d = 0; d < DIGITS; d++) begin : g_digit
    if (d < DIGITS - 1) begin : g_low
      always_ff @(posedge clk) begin
        partial[d] <= WIDTH_PARTIAL'(a * $signed({1'b0, b_wide[8*d +: 8]}));
      end
    end else begin : g_top
      always_ff @(posedge clk) begin
        partial[d] <= WIDTH_PARTIAL'(a * $signed(b_wide[8*d +: 8]));
      end
    end
  end

  // adder tree
  if (DIGITS == 1) begin : g_one
    logic signed [WIDTH_PARTIAL-1:0] partial_delay;
    always_ff @(posedge clk) begin
      partial_delay <= partial[0];
      product <= WIDTH_P'(partial_delay);
    end
  end else if (DIGITS == 2) begin : g_two
    logic signed [WIDTH_P-1:0] sum;
    always_ff @(posedge clk) begin
      sum <= WIDTH_P'(partial[0]) + (WIDTH_P'(partial[1]) <<< 8);
      product <= sum;
    end
  end else if (DIGITS == 3) begin : g_three
    logic signed [WIDTH_P-1:0] sum_low;
    logic signed [WIDTH_PARTIAL-1:0] partial_high;
    always_ff @(posedge clk) begin
      sum_low <= WIDTH_P'(partial[0]) + (WIDTH_P'(partial[1]) <<< 8);
      partial_high <= partial[2];
      product <= sum_low + (WIDTH_P'(partial_high) <<< 16);
    end
  end else begin : g_four
    logic signed [WIDTH_P-1:0] sum_low;
    logic signed [WIDTH_PAIR-1:0] sum_high;
    always_ff @(posedge clk) begin
      sum_low <= WIDTH_P'(partial[0]) + (WIDTH_P'(partial[1]) <<< 8);
      sum_high <= WIDTH_PAIR'(partial[2]) + (WIDTH_PAIR'(partial[3]) <<< 8);
      product <= sum_low + (WIDTH_P'(sum_high) <<< 16);
    end
  end

endmodule
