// Radix-4 divider of the hypothesis unit: a 32-bit dividend over a 16-bit
// divisor gives 16 quotient bits, two a cycle. Each step compares the shifted
// remainder with one, two and three times the divisor at once, so a cycle
// holds one subtraction and a select. The quotient is complete eight cycles
// after the start cycle and held until the next start. When the upper half of
// the dividend is not below the divisor, which includes a zero divisor, the
// quotient would not fit and is forced to all ones.
module cvo_hyp_divider (
  input  logic clk,
  input  logic start,
  input  logic [31:0] dividend,
  input  logic [15:0] divisor,
  output logic [15:0] quotient
);

  logic [15:0] remainder;
  logic [15:0] low;
  logic [17:0] once;
  logic [17:0] twice;
  logic [17:0] thrice;
  logic overflow;
  logic [3:0] steps_left;

  logic [17:0] partial;
  logic [18:0] less_once;
  logic [18:0] less_twice;
  logic [18:0] less_thrice;
  logic [1:0] digit;
  logic [15:0] remainder_next;

  // one radix-4 step
  assign partial = {remainder, low[15:14]};
  assign less_once = {1'b0, partial} - {1'b0, once};
  assign less_twice = {1'b0, partial} - {1'b0, twice};
  assign less_thrice = {1'b0, partial} - {1'b0, thrice};

  always_comb begin
    if (!less_thrice[18]) begin
      digit = 2'd3;
      remainder_next = less_thrice[15:0];
    end else if (!less_twice[18]) begin
      digit = 2'd2;
      remainder_next = less_twice[15:0];
    end else if (!less_once[18]) begin
      digit = 2'd1;
      remainder_next = less_once[15:0];
    end else begin
      digit = 2'd0;
      remainder_next = partial[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= dividend[31:16];
      low <= dividend[15:0];
      once <= {2'b00, divisor};
      twice <= {1'b0, divisor, 1'b0};
      thrice <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
      overflow <= dividend[31:16] >= divisor;
      steps_left <= 4'd8;
    end else if (steps_left != 4'd0) begin
      remainder <= remainder_next;
      low <= {low[13:0], 2'b00};
      quotient <= overflow ? 16'hFFFF : {quotient[13:0], digit};
      steps_left <= steps_left - 4'd1;
    end
  end

endmodule
