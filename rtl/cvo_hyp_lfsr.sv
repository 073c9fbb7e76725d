// Track index draws of the hypothesis unit. A 32-bit Galois LFSR is stepped
// three times after each frame start and after each hypothesis start, and
// each new state s gives the index (s[31:16] x N) >> 16 for the hypothesis
// that follows. The three indices are complete seven cycles after the pulse.
module cvo_hyp_lfsr (
  input  logic clk,
  input  logic rst_n,
  input  logic [31:0] seed,
  input  logic frame_start,
  input  logic [9:0] track_count,
  input  logic draw,
  output logic [2:0][8:0] indices
);

  localparam logic [31:0] POLYNOMIAL = 32'h8020_0003;

  logic [31:0] state;
  logic [9:0] count;
  logic [3:0] cycle;
  logic signed [27:0] product;

  // The generator is clocked only from a pulse to the end of its draw
  // sequence. The gate also stays open in reset, as the root gates do, so
  // that a simulation that sees no reset edge still clears the sequence. The
  // scan step joins the test enable of every gate to scan_en.
  logic draw_clk;

  cvo_clock_gate u_draw_gate (
    .clk(clk),
    .enable(frame_start || draw || (cycle != 4'd0) || !rst_n),
    .test_enable(1'b0),
    .gated_clk(draw_clk)
  );

  // draw sequence: steps in cycles 1 to 3, products back in cycles 5 to 7
  always_ff @(posedge draw_clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else if (frame_start || draw) begin
      cycle <= 4'd1;
    end else if (cycle != 4'd0 && cycle != 4'd7) begin
      cycle <= cycle + 4'd1;
    end else begin
      cycle <= '0;
    end
  end

  always_ff @(posedge draw_clk) begin
    if (frame_start) begin
      state <= (seed == '0) ? 32'd1 : seed;
      count <= track_count;
    end else if (cycle >= 4'd1 && cycle <= 4'd3) begin
      state <= (state >> 1) ^ (state[0] ? POLYNOMIAL : 32'd0);
    end
  end

  cvo_mult #(
    .WIDTH_A(17),
    .WIDTH_B(11)
  ) scale (
    .clk(draw_clk),
    .a({1'b0, state[31:16]}),
    .b({1'b0, count}),
    .product(product)
  );

  always_ff @(posedge draw_clk) begin
    if (cycle >= 4'd5 && cycle <= 4'd7) begin
      indices[cycle - 4'd5] <= product[24:16];
    end
  end

endmodule
