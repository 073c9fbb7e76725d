// One normal-equation sum, adding a weighted product every cycle
module cvo_accumulator #(
  parameter int PRODUCT_BITS = 24,
  parameter int SUM_BITS = 36
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic valid,
  input  logic double,
  input  logic negate,
  input  logic signed [PRODUCT_BITS-1:0] product,
  output logic signed [47:0] sum
);

  logic signed [SUM_BITS-1:0] total;
  logic signed [SUM_BITS-1:0] term;
  logic signed [SUM_BITS-1:0] addend;

  assign term = double ? (SUM_BITS'(product) <<< 1) : SUM_BITS'(product);
  assign addend = negate ? ~term : term;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (clear) begin
      total <= '0;
    end else if (valid) begin
      total <= total + addend + SUM_BITS'(negate);
    end
  end

  // no pass can reach the bits above SUM_BITS, so they repeat the sign
  assign sum = 48'(total);

endmodule
