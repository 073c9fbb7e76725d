// Square root of the hypothesis unit: floor(sqrt(x)) of a 32-bit radicand as
// 16 root bits, two a cycle. The second root bit of a cycle is formed for
// both values of the first and selected by it, so a cycle holds one
// subtraction of three operands and a select. The root is complete eight
// cycles after the start cycle and held until the next start.
module cvo_hyp_sqrt (
  input  logic clk,
  input  logic start,
  input  logic [31:0] radicand,
  output logic [15:0] root
);

  logic [17:0] remainder;
  logic [31:0] pending;
  logic [3:0] steps_left;

  logic [21:0] first;
  logic [23:0] second;
  logic [23:0] root_wide;
  logic [22:0] less_first;
  logic [24:0] less_zero;
  logic [24:0] less_one;
  logic [24:0] second_one;
  logic fits_first;
  logic fits_second;
  logic [17:0] remainder_next;

  // The remainder never exceeds twice the root, so 18 bits hold it. With
  // first = 4r + two bits and second = 4 first + two bits, the trials are
  // 4 root + 1 for the first bit, then 8 root + 1 when it is 0, or 24 root + 9
  // taken from second when it is 1 (the first trial 4 root + 1 moved up two
  // places, plus the new trial 8 root + 5).
  assign first = {2'b00, remainder, pending[31:30]};
  assign second = {first, pending[29:28]};
  assign root_wide = 24'(root);

  assign less_first = {1'b0, first} - {1'b0, 22'({root_wide[19:0], 2'b01})};
  assign less_zero = {1'b0, second} - {1'b0, {root_wide[20:0], 3'b001}};
  assign second_one = {1'b0, second} - {1'b0, {root_wide[19:0], 4'b0100}};
  assign less_one = second_one - {1'b0, {root_wide[20:0], 3'b101}};

  assign fits_first = !less_first[22];
  assign fits_second = fits_first ? !less_one[24] : !less_zero[24];

  always_comb begin
    case ({fits_first, fits_second})
      2'b11: remainder_next = less_one[17:0];
      2'b10: remainder_next = second_one[17:0];
      2'b01: remainder_next = less_zero[17:0];
      default: remainder_next = second[17:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= '0;
      pending <= radicand;
      root <= '0;
      steps_left <= 4'd8;
    end else if (steps_left != 4'd0) begin
      remainder <= remainder_next;
      pending <= {pending[27:0], 4'b0000};
      root <= {root[13:0], fits_first, fits_second};
      steps_left <= steps_left - 4'd1;
    end
  end

endmodule
