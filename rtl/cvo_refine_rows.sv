// Jacobian rows of the refinement pass.
// A track arrives with its transformed point, inverse depth and four
// residuals, and leaves as four Jacobian rows, one a cycle, six cycles later.
// The ratios X/Z, Y/Z and (X-b)/Z come from the first multiplier level, their
// products from the second. Each entry is a 12-bit magnitude whose sign is
// fixed by its column and row, so the accumulators apply it as add or subtract.
module cvo_refine_rows (
  input  logic clk,
  input  logic rst_n,
  input  cvo_pkg::config_t cfg,
  input  logic in_valid,
  input  logic [8:0] in_index,
  input  cvo_pkg::mm_t [2:0] in_q,
  input  logic [23:0] in_inv_z,
  input  cvo_pkg::coord_t [3:0] in_error,
  output logic res_rd_en,
  output logic [8:0] res_rd_addr,
  input  cvo_pkg::residual_t res_rd_data,
  output logic row_valid,
  output logic row_even,
  output logic [1:0] row_weight,
  output logic signed [11:0] row_entry [6],
  output logic signed [11:0] row_depth,
  output logic signed [15:0] row_error
);

  localparam logic signed [14:0] ONE_Q10 = 15'sd1024;

  // row sequence, row 0 when the ratios appear
  logic [2:0] track_delay;
  logic [1:0] row;
  logic row_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_delay <= '0;
      row <= '0;
      row_active <= 1'b0;
    end else begin
      track_delay <= {track_delay[1:0], in_valid};
      if (track_delay[2]) begin
        row_active <= 1'b1;
        row <= 2'd1;
      end else if (row_active) begin
        row <= row + 2'd1;
        if (row == 2'd3) begin
          row_active <= 1'b0;
        end
      end
    end
  end

  // a track must not arrive while the previous one is still in its first stage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      assert (track_delay == 3'b000);
    end
  end

  logic start_row;
  logic any_row;
  logic [1:0] row_number;

  assign start_row = track_delay[2];
  assign any_row = start_row || row_active;
  assign row_number = start_row ? 2'd0 : row;

  // track capture
  logic signed [20:0] held_x;
  logic signed [20:0] held_y;
  logic signed [20:0] held_xb;
  logic [14:0] held_depth;
  cvo_pkg::coord_t [3:0] held_error;

  logic signed [20:0] port_xb;
  logic signed [20:0] operand_x;
  logic signed [20:0] operand_y;
  logic signed [15:0] operand_depth;

  assign port_xb = 21'($signed(in_q[0])) - $signed({5'd0, cfg.baseline});

  // one multiplier gives X/Z for rows 0 and 1, then (X - b)/Z for row 2
  assign operand_x = in_valid ? 21'($signed(in_q[0])) : (track_delay[0] ? held_x : held_xb);
  assign operand_y = in_valid ? 21'($signed(in_q[1])) : held_y;
  assign operand_depth = in_valid ? $signed({1'b0, in_inv_z[23:9]}) : $signed({1'b0, held_depth});

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_x <= 21'($signed(in_q[0]));
      held_y <= 21'($signed(in_q[1]));
      held_xb <= port_xb;
      held_depth <= in_inv_z[23:9];
      held_error <= in_error;
    end
  end

  // residual memory read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_rd_en <= 1'b0;
      res_rd_addr <= '0;
    end else begin
      res_rd_en <= in_valid;
      if (in_valid) begin
        res_rd_addr <= in_index;
      end
    end
  end

  // ratio multipliers, products held while the operands are
  logic signed [36:0] product_x;
  logic signed [36:0] product_y;

  cvo_mult #(.WIDTH_A(21), .WIDTH_B(16)) u_mult_x (
    .clk(clk), .a(operand_x), .b(operand_depth), .product(product_x)
  );

  cvo_mult #(.WIDTH_A(21), .WIDTH_B(16)) u_mult_y (
    .clk(clk), .a(operand_y), .b(operand_depth), .product(product_y)
  );

  // ratios in Q10
  logic signed [11:0] ratio_first;
  logic signed [11:0] ratio_y;
  logic signed [11:0] ratio_hold;
  logic signed [11:0] ratio_x;
  logic signed [11:0] ratio_xb;

  cvo_refine_saturate #(.WIDTH_IN(22), .WIDTH_OUT(12)) u_sat_x (
    .value(product_x[36:15]), .result(ratio_first)
  );

  cvo_refine_saturate #(.WIDTH_IN(22), .WIDTH_OUT(12)) u_sat_y (
    .value(product_y[36:15]), .result(ratio_y)
  );

  always_ff @(posedge clk) begin
    if (any_row && row_number == 2'd1) begin
      ratio_hold <= ratio_first;
    end
  end

  assign ratio_x = row_number[1] ? ratio_hold : ratio_first;
  assign ratio_xb = ratio_first;

  // captured track delayed to the row stage
  logic [14:0] depth_delay [2];
  cvo_pkg::coord_t [3:0] error_delay [2];

  always_ff @(posedge clk) begin
    depth_delay[0] <= held_depth;
    depth_delay[1] <= depth_delay[0];
    error_delay[0] <= held_error;
    error_delay[1] <= error_delay[0];
  end

  logic [1:0] weight_hold;
  logic [1:0] row_weight_now;

  assign row_weight_now = start_row ? res_rd_data.weight : weight_hold;

  always_ff @(posedge clk) begin
    if (start_row) begin
      weight_hold <= res_rd_data.weight;
    end
  end

  // second multiplier level: a (row ratio times Y/Z), b and c
  logic signed [11:0] first_a;
  logic signed [11:0] first_b;
  logic signed [11:0] second_b;
  logic signed [11:0] first_c;
  logic signed [11:0] depth_entry;
  logic signed [11:0] ratio_entry;

  // depth term 2^23 / Z, clipped for points nearer than 256 mm
  assign depth_entry = (depth_delay[1][14:13] != 2'b00) ? 12'sd2047 : $signed({1'b0, depth_delay[1][12:2]});

  always_comb begin
    case (row_number)
      2'd0: begin
        first_a = ratio_x;
        first_b = ratio_x;
        second_b = ratio_x;
        first_c = ratio_x;
        ratio_entry = ratio_y;
      end
      2'd2: begin
        first_a = ratio_xb;
        first_b = ratio_xb;
        second_b = ratio_x;
        first_c = ratio_xb;
        ratio_entry = ratio_y;
      end
      default: begin
        first_a = ratio_y;
        first_b = ratio_x;
        second_b = ratio_y;
        first_c = ratio_y;
        ratio_entry = ratio_x;
      end
    endcase
  end

  logic signed [23:0] product_a;
  logic signed [23:0] product_b;
  logic signed [23:0] product_c;

  cvo_mult #(.WIDTH_A(12), .WIDTH_B(12)) u_mult_a (
    .clk(clk), .a(first_a), .b(ratio_y), .product(product_a)
  );

  cvo_mult #(.WIDTH_A(12), .WIDTH_B(12)) u_mult_b (
    .clk(clk), .a(first_b), .b(second_b), .product(product_b)
  );

  cvo_mult #(.WIDTH_A(12), .WIDTH_B(12)) u_mult_c (
    .clk(clk), .a(depth_entry), .b(first_c), .product(product_c)
  );

  // row stage pipeline, aligned with the second-level products
  logic [2:0] stage_valid;
  logic [2:0] stage_even;
  logic [1:0] stage_weight [3];
  logic signed [11:0] stage_ratio [3];
  logic signed [11:0] stage_depth [3];
  logic signed [15:0] stage_error [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], any_row};
    end
  end

  always_ff @(posedge clk) begin
    stage_even[0] <= !row_number[0];
    stage_weight[0] <= row_weight_now;
    stage_ratio[0] <= ratio_entry;
    stage_depth[0] <= depth_entry;
    stage_error[0] <= error_delay[1][row_number];
    for (int s = 1; s < 3; s++) begin
      stage_even[s] <= stage_even[s-1];
      stage_weight[s] <= stage_weight[s-1];
      stage_ratio[s] <= stage_ratio[s-1];
      stage_depth[s] <= stage_depth[s-1];
      stage_error[s] <= stage_error[s-1];
    end
  end

  // entries
  logic signed [14:0] sum_a;
  logic signed [14:0] sum_b;

  assign sum_a = 15'($signed(product_a[23:10])) + (stage_even[2] ? 15'sd0 : ONE_Q10);
  assign sum_b = 15'($signed(product_b[23:10])) + (stage_even[2] ? ONE_Q10 : 15'sd0);

  cvo_refine_saturate #(.WIDTH_IN(15), .WIDTH_OUT(12)) u_sat_a (
    .value(sum_a), .result(row_entry[0])
  );

  cvo_refine_saturate #(.WIDTH_IN(15), .WIDTH_OUT(12)) u_sat_b (
    .value(sum_b), .result(row_entry[1])
  );

  cvo_refine_saturate #(.WIDTH_IN(14), .WIDTH_OUT(12)) u_sat_c (
    .value(product_c[23:10]), .result(row_entry[5])
  );

  assign row_entry[2] = stage_ratio[2];
  assign row_entry[3] = stage_even[2] ? stage_depth[2] : 12'sd0;
  assign row_entry[4] = stage_even[2] ? 12'sd0 : stage_depth[2];

  assign row_valid = stage_valid[2];
  assign row_even = stage_even[2];
  assign row_weight = stage_weight[2];
  assign row_depth = stage_depth[2];
  assign row_error = stage_error[2];

endmodule
