// Saturation of a wide signed value to 24, 16 or 20 bits, sign-extended to 24.
module cvo_hyp_saturate #(
  parameter int WIDTH_IN = 48
) (
  input  logic signed [WIDTH_IN-1:0] value,
  input  logic [1:0] width,
  output logic signed [23:0] result
);

  logic signed [WIDTH_IN-1:0] upper;
  logic signed [WIDTH_IN-1:0] lower;

  // width code 0 is 24 bits, 1 is 16 bits, 2 is 20 bits
  always_comb begin
    case (width)
      2'd1: upper = WIDTH_IN'((1 << 15) - 1);
      2'd2: upper = WIDTH_IN'((1 << 19) - 1);
      default: upper = WIDTH_IN'((1 << 23) - 1);
    endcase
    lower = ~upper;
  end

  always_comb begin
    if (value > upper) begin
      result = 24'(upper);
    end else if (value < lower) begin
      result = 24'(lower);
    end else begin
      result = 24'(value);
    end
  end

endmodule
