// Normalized reciprocal for the solver.
// With m the divisor shifted left by s until bit 30 is set, the quotient
// floor((2^54 - 1) / m) equals floor((2^(54 - s) - 1) / divisor). We therefore
// divide by the divisor itself, starting from a remainder of all ones below
// its leading one, and form two quotient bits a cycle by restoring division.
// The result is ready 14 cycles after start.
module cvo_solver_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic [30:0] divisor,
  output logic busy,
  output logic done,
  output logic [23:0] quotient,
  output logic [4:0] shift
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    DIVIDE
  } state_t;

  state_t state;
  logic [30:0] held;
  logic [31:0] remainder;
  logic [3:0] count;
  logic [4:0] leading;

  // leading zeros of a non-zero divisor
  always_comb begin
    leading = 5'd30;
    for (int b = 0; b < 31; b++) begin
      if (held[b]) begin
        leading = 5'(30 - b);
      end
    end
  end

  // ones from the leading one down
  logic [30:0] spread [6];

  assign spread[0] = held;

  for (genvar level = 0; level < 5; level++) begin : g_spread
    assign spread[level + 1] = spread[level] | (spread[level] >> (1 << level));
  end

  // two restoring steps, each shifting in a numerator bit of 1
  logic [32:0] trial_first;
  logic [31:0] remainder_first;
  logic [32:0] trial_second;
  logic [31:0] remainder_second;

  assign trial_first = {remainder, 1'b1} - {2'b00, held};
  assign remainder_first = trial_first[32] ? {remainder[30:0], 1'b1} : trial_first[31:0];
  assign trial_second = {remainder_first, 1'b1} - {2'b00, held};
  assign remainder_second = trial_second[32] ? {remainder_first[30:0], 1'b1} : trial_second[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= NORMALIZE;
          end
        end
        NORMALIZE: begin
          state <= DIVIDE;
          count <= '0;
        end
        default: begin
          count <= count + 4'd1;
          if (count == 4'd11) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      held <= divisor;
    end
    if (state == NORMALIZE) begin
      shift <= leading;
      remainder <= {2'b00, spread[5][30:1]};
      quotient <= '0;
    end
    if (state == DIVIDE) begin
      remainder <= remainder_second;
      quotient <= {quotient[21:0], !trial_first[32], !trial_second[32]};
    end
  end

  assign busy = (state != IDLE);

endmodule
