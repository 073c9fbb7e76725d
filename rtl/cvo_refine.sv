// Gauss-Newton refinement: normal equations from the pass, then the solve.
// During a pass the row unit turns each track into four Jacobian rows, and
// each accumulator adds its weighted product of the row into one of the 27
// sums. The solver then takes the sums, the odometry prior and the current
// pose and returns the updated pose within SOLVE_CYCLES.
module cvo_refine (
  input  logic clk,
  input  logic rst_n,
  input  cvo_pkg::config_t cfg,
  input  cvo_pkg::odometry_t odo,
  input  cvo_pkg::pose_t pose_in,
  input  logic pass_start,
  input  logic in_valid,
  input  logic [8:0] in_index,
  input  cvo_pkg::mm_t [2:0] in_q,
  input  logic [23:0] in_inv_z,
  input  cvo_pkg::coord_t [3:0] in_error,
  output logic res_rd_en,
  output logic [8:0] res_rd_addr,
  input  cvo_pkg::residual_t res_rd_data,
  input  logic solve_start,
  input  logic update_enable,
  output logic solve_done,
  output cvo_pkg::pose_t pose_out
);

  logic row_valid;
  logic row_even;
  logic [1:0] row_weight;
  logic signed [11:0] row_entry [6];
  logic signed [11:0] row_depth;
  logic signed [15:0] row_error;

  cvo_refine_rows u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .in_valid(in_valid),
    .in_index(in_index),
    .in_q(in_q),
    .in_inv_z(in_inv_z),
    .in_error(in_error),
    .res_rd_en(res_rd_en),
    .res_rd_addr(res_rd_addr),
    .res_rd_data(res_rd_data),
    .row_valid(row_valid),
    .row_even(row_even),
    .row_weight(row_weight),
    .row_entry(row_entry),
    .row_depth(row_depth),
    .row_error(row_error)
  );

  // control aligned with the products
  logic [2:0] valid_delay;
  logic [2:0] double_delay;
  logic [2:0] even_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], row_valid && (row_weight != 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    double_delay <= {double_delay[1:0], row_weight[1]};
    even_delay <= {even_delay[1:0], row_even};
  end

  logic valid;
  logic double;
  logic even;

  assign valid = valid_delay[2];
  assign double = double_delay[2];
  assign even = even_delay[2];

  // entry signs: columns 0 and 5 negative, column 2 on the u rows
  logic [5:0] negative;

  assign negative = {1'b1, 1'b0, 1'b0, even, 1'b0, 1'b1};

  logic signed [23:0] depth_product [6];
  logic signed [23:0] depth_square;
  logic signed [27:0] depth_error;

  // The sums change only with a weighted row or when a pass starts, so they
  // are clocked through a gate of their own. They are cleared a cycle after
  // the pass start, from a register, because Verilator runs a flop on a gated
  // clock after the assignments that a bench makes at the same edge, and a
  // clear taken from the port was missed in the unit bench. The first row of
  // a pass comes many cycles later. The gate also stays open in reset, as the
  // root gates do, so that a simulation that sees no reset edge still clears
  // the sums. The scan step joins the test enable of every gate to scan_en.
  logic clear;
  logic sum_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= pass_start;
    end
  end

  cvo_clock_gate u_sum_gate (
    .clk(clk),
    .enable(clear || valid || !rst_n),
    .test_enable(1'b0),
    .gated_clk(sum_clk)
  );

  // Columns 3 and 4 hold the depth term on the u rows and the v rows only,
  // so one product of the depth term serves both and their cross sum stays 0.
  logic [26:0][47:0] sums;

  for (genvar i = 0; i < 6; i++) begin : g_row
    for (genvar j = i; j < 6; j++) begin : g_column
      localparam int INDEX = i * 6 - (i * (i - 1)) / 2 + (j - i);
      localparam bit I_DEPTH = (i == 3) || (i == 4);
      localparam bit J_DEPTH = (j == 3) || (j == 4);
      if (!I_DEPTH && !J_DEPTH) begin : g_entry
        logic signed [23:0] product;
        cvo_mult #(.WIDTH_A(12), .WIDTH_B(12)) u_mult (
          .clk(clk), .a(row_entry[i]), .b(row_entry[j]), .product(product)
        );
        cvo_accumulator #(.PRODUCT_BITS(24), .SUM_BITS(36)) u_sum (
          .clk(sum_clk), .rst_n(rst_n), .clear(clear), .valid(valid), .double(double),
          .negate(negative[i] ^ negative[j]), .product(product), .sum(sums[INDEX])
        );
      end else if (I_DEPTH && J_DEPTH && i != j) begin : g_zero
        assign sums[INDEX] = '0;
      end else if (I_DEPTH && J_DEPTH) begin : g_square
        cvo_accumulator #(.PRODUCT_BITS(24), .SUM_BITS(36)) u_sum (
          .clk(sum_clk), .rst_n(rst_n), .clear(clear), .valid(valid && (even == (i == 3))),
          .double(double), .negate(1'b0), .product(depth_square), .sum(sums[INDEX])
        );
      end else begin : g_depth
        localparam int OTHER = I_DEPTH ? j : i;
        localparam int DEPTH = I_DEPTH ? i : j;
        cvo_accumulator #(.PRODUCT_BITS(24), .SUM_BITS(36)) u_sum (
          .clk(sum_clk), .rst_n(rst_n), .clear(clear), .valid(valid && (even == (DEPTH == 3))),
          .double(double), .negate(negative[OTHER]), .product(depth_product[OTHER]), .sum(sums[INDEX])
        );
      end
    end
  end

  // depth-term products, shared by columns 3 and 4
  for (genvar k = 0; k < 6; k++) begin : g_depth_product
    if (k != 3 && k != 4) begin : g_used
      cvo_mult #(.WIDTH_A(12), .WIDTH_B(12)) u_mult (
        .clk(clk), .a(row_depth), .b(row_entry[k]), .product(depth_product[k])
      );
    end else begin : g_unused
      assign depth_product[k] = '0;
    end
  end

  cvo_mult #(.WIDTH_A(12), .WIDTH_B(12)) u_mult_square (
    .clk(clk), .a(row_depth), .b(row_depth), .product(depth_square)
  );

  cvo_mult #(.WIDTH_A(12), .WIDTH_B(16)) u_mult_depth_error (
    .clk(clk), .a(row_depth), .b(row_error), .product(depth_error)
  );

  // right-hand side
  for (genvar i = 0; i < 6; i++) begin : g_rhs
    if (i == 3 || i == 4) begin : g_depth
      cvo_accumulator #(.PRODUCT_BITS(28), .SUM_BITS(40)) u_sum (
        .clk(sum_clk), .rst_n(rst_n), .clear(clear), .valid(valid && (even == (i == 3))),
        .double(double), .negate(1'b0), .product(depth_error), .sum(sums[21 + i])
      );
    end else begin : g_entry
      logic signed [27:0] product;
      cvo_mult #(.WIDTH_A(12), .WIDTH_B(16)) u_mult (
        .clk(clk), .a(row_entry[i]), .b(row_error), .product(product)
      );
      cvo_accumulator #(.PRODUCT_BITS(28), .SUM_BITS(40)) u_sum (
        .clk(sum_clk), .rst_n(rst_n), .clear(clear), .valid(valid),
        .double(double), .negate(negative[i]), .product(product), .sum(sums[21 + i])
      );
    end
  end

  cvo_solver u_solver (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .odo(odo),
    .pose_in(pose_in),
    .sums(sums),
    .start(solve_start),
    .update_enable(update_enable),
    .done(solve_done),
    .pose_out(pose_out)
  );

endmodule
