// Scoring lane. It holds a motion hypothesis and scores one track every two
// or more cycles: q = R p + t, inv_z = 2^34 / q_z, the stereo projection of q
// and the four residuals against the current pair, then the inlier test and
// the pass's inlier count. Because tracks are at least two cycles apart,
// every multiplier and divider stage is used in two cycles of a track, and the
// delay lines advance every second cycle on registers loaded by the
// travelling valid bit. Products with a 16-bit factor that has no spare cycle
// are split into two signed 8-bit digits, one a cycle.
module cvo_lane (
  input  logic clk,
  input  logic rst_n,
  input  cvo_pkg::config_t cfg,
  input  logic hyp_load,
  input  cvo_pkg::pose_t hyp_in,
  input  logic in_valid,
  input  logic in_first,
  input  logic in_last,
  input  logic [8:0] in_index,
  input  cvo_pkg::point_t in_point,
  input  cvo_pkg::pair_t in_pair,
  output logic count_valid,
  output logic [9:0] count,
  output logic out_valid,
  output logic [8:0] out_index,
  output cvo_pkg::residual_t out_residual,
  output cvo_pkg::mm_t [2:0] out_q,
  output logic [23:0] out_inv_z,
  output cvo_pkg::coord_t [3:0] out_error
);

  import cvo_pkg::*;

  // cycles after the operand registers
  localparam int SUM_A = 3;
  localparam int SUM_B = 4;
  localparam int SATURATE = 5;
  localparam int DIVIDE = 6;
  localparam int DIVIDE_STAGES = 6;
  localparam int INVERSE = DIVIDE + 2 * DIVIDE_STAGES;
  localparam int GAIN = INVERSE + 5;
  localparam int PROJECT = GAIN + 1;
  localparam int PREDICT_A = PROJECT + 3;
  localparam int PREDICT_B = PREDICT_A + 1;
  localparam int ERROR = PREDICT_B + 1;
  localparam int ABSOLUTE = ERROR + 1;
  localparam int CAPTURE = ABSOLUTE + 1;
  localparam int DECIDE = CAPTURE + 1;
  localparam int OUTPUT = DECIDE + 1;

  // delay line lengths, one register per two cycles
  localparam int PAIR_STAGES = ERROR / 2;
  localparam int TAG_STAGES = DECIDE / 2;
  localparam int Q_STAGES = (CAPTURE - SATURATE - 1) / 2;
  localparam int Q_PROJECT_STAGE = (PROJECT - SATURATE - 1) / 2;
  localparam int DEPTH_STAGE = (INVERSE - SATURATE - 1) / 2;
  localparam int GAIN_STAGE = (GAIN - INVERSE - 1) / 2;
  localparam int INVERSE_STAGES = (CAPTURE - INVERSE - 1) / 2;
  localparam int DEEP_STAGE = (SATURATE + 3) / 2;
  localparam int HYPOTHESIS_STAGE = 1;

  typedef struct packed {
    logic [8:0] index;
    logic first;
    logic last;
    logic usable;
  } tag_t;

  logic [OUTPUT:0] live;

  // hypothesis buffers
  mm_t [2:0] translation [2];
  rot_t [8:0] rotation [2];
  logic [1:0] hypothesis_valid;
  logic active;

  // rotation products
  logic phase_b;
  logic buffer;
  logic signed [15:0] rotation_b [4];
  logic signed [19:0] point_a [4];
  logic signed [15:0] rotation_q [4];
  logic signed [19:0] point_q [4];
  logic signed [35:0] rotation_product [4];
  rot_t r_11;
  logic [7:0] r_11_high;
  logic r_11_carry;
  logic signed [7:0] digit_b;
  logic signed [7:0] digit_q;
  logic signed [27:0] digit_product;
  logic signed [22:0] y_offset;
  mm_t translation_x_hold;
  logic signed [22:0] translation_y_hold;
  mm_t translation_z_hold;
  mm_t translation_z_sum;

  mm_t translation_row;
  logic signed [37:0] row_total;
  logic signed [37:0] y_base;
  logic signed [35:0] y_digit;
  logic signed [37:0] y_total;
  logic signed [23:0] x_sum;
  logic signed [37:0] y_part;
  logic signed [23:0] y_sum;
  logic signed [23:0] z_sum;

  // delay lines
  tag_t tag_pipe [TAG_STAGES+1];
  pair_t pair_pipe [PAIR_STAGES+1];
  mm_t [2:0] q_pipe [Q_STAGES+1];
  logic [23:0] inverse_pipe [INVERSE_STAGES+1];

  // inverse depth
  mm_t q_depth;
  logic [23:0] quotient;

  // projection
  logic [7:0] focal_high;
  logic focal_carry;
  logic signed [7:0] focal_digit;
  logic signed [32:0] gain_product;
  logic signed [24:0] gain_low;
  logic signed [33:0] gain_sum;
  logic [23:0] gain;
  logic signed [20:0] projection_b;
  logic signed [45:0] projection_product;
  logic [7:0] baseline_high;
  logic baseline_carry;
  logic signed [7:0] baseline_digit;
  logic signed [32:0] baseline_product;
  logic [23:0] baseline_gain;
  logic signed [45:0] right_first;
  logic signed [37:0] right_part;
  logic signed [37:0] right_total;
  coord_t predicted_u_left;
  coord_t predicted_v;
  coord_t predicted_u_right;

  // residuals
  coord_t error [4];
  logic [18:0] absolute_sum;
  logic [15:0] residual;
  logic inlier;
  logic [1:0] weight;
  logic [9:0] count_base;
  logic [9:0] count_next;
  logic out_inlier;
  logic [1:0] out_weight;
  logic [15:0] out_residual_value;

  function automatic mm_t saturate_mm(input logic signed [23:0] shifted);
    if (shifted > 24'sd524287) begin
      return 20'sh7FFFF;
    end else if (shifted < -24'sd524288) begin
      return 20'sh80000;
    end else begin
      return shifted[19:0];
    end
  endfunction

  function automatic coord_t saturate_coord(input logic signed [27:0] value);
    if (value > 28'sd32767) begin
      return 16'sh7FFF;
    end else if (value < -28'sd32768) begin
      return 16'sh8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // valid chain
  // The chain is cleared at a clock edge, not asynchronously. Synthesis turns
  // a register's enable into a clock gate only when the enable does not come
  // from a register cleared through the reset synchronizer's test bypass, and
  // these bits enable nearly every register below. The lane's root gate is
  // open in reset, so the chain is cleared at the first edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[OUTPUT-1:0], in_valid};
    end
  end

  // hypothesis buffers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      hypothesis_valid <= '0;
    end else begin
      if (hyp_load) begin
        hypothesis_valid[!active] <= hyp_in.valid;
      end
      if (in_valid && in_first) begin
        active <= !active;
      end
    end
  end

  // The buffers load once a pass, so their clock is gated by the load. The
  // scan step joins the test enable of every gate to scan_en.
  logic buffer_clk;

  cvo_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(hyp_load),
    .test_enable(1'b0),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (hyp_load) begin
      translation[!active] <= hyp_in.t;
      rotation[!active] <= hyp_in.r;
    end
  end

  // rotation operands: row 0 and half of row 1 with the track, then the rest
  // The first half is loaded in the cycle of in_first, before the buffers
  // swap, so it reads the waiting buffer for such a track.
  assign phase_b = live[0];
  assign buffer = phase_b ? active : (active ^ in_first);

  always_comb begin
    point_a[0] = in_point.x;
    point_a[1] = in_point.y;
    point_a[2] = in_point.z;
    if (phase_b) begin
      point_a[3] = point_q[2];
      rotation_b[0] = rotation[buffer][6];
      rotation_b[1] = rotation[buffer][7];
      rotation_b[2] = rotation[buffer][8];
      rotation_b[3] = rotation[buffer][5];
    end else begin
      point_a[3] = in_point.x;
      rotation_b[0] = rotation[buffer][0];
      rotation_b[1] = rotation[buffer][1];
      rotation_b[2] = rotation[buffer][2];
      rotation_b[3] = rotation[buffer][3];
    end
  end

  // r_11 y goes through one 8-bit digit multiplier, high digit first. The
  // digits are signed, so r_11 = low + 2^8 high + 2^16 carry, where the low
  // byte's sign bit is added into the high digit. The carry is set only for
  // r_11 from 32,640 up, and its product is folded into the translation. The
  // carry reads the active buffer, to keep in_first off the translation path.
  // Sign bits are widened through a concatenation, because some front ends
  // extend a bit-select of a signed variable as signed.
  assign r_11 = rotation[buffer][4];
  assign r_11_high = r_11[15:8] + 8'({1'b0, r_11[7]});
  assign r_11_carry = (rotation[active][4][15:8] == 8'h7F) && rotation[active][4][7];
  assign digit_b = phase_b ? r_11[7:0] : r_11_high;
  assign y_offset = 23'(translation[active][1]) + (r_11_carry ? 23'(point_q[1]) <<< 2 : 23'sd0);

  // The buffer select and the phase select miss the period in front of an
  // 8-bit partial product, so every operand is registered.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 3; m++) begin
      if (in_valid) begin
        point_q[m] <= point_a[m];
      end
    end
    if (in_valid || phase_b) begin
      point_q[3] <= point_a[3];
    end
    for (int m = 0; m < 4; m++) begin
      rotation_q[m] <= rotation_b[m];
    end
    digit_q <= digit_b;
  end

  for (genvar m = 0; m < 4; m++) begin : g_rotation
    cvo_mult #(
      .WIDTH_A(20),
      .WIDTH_B(16)
    ) u_mult (
      .clk(clk),
      .a(point_q[m]),
      .b(rotation_q[m]),
      .product(rotation_product[m])
    );
  end

  cvo_mult #(
    .WIDTH_A(20),
    .WIDTH_B(8)
  ) u_digit_mult (
    .clk(clk),
    .a(point_q[1]),
    .b(digit_q),
    .product(digit_product)
  );

  // translation follows the track, because a load may replace the buffer
  // from the next cycle on
  always_ff @(posedge clk) begin
    if (live[1]) begin
      translation_x_hold <= translation[active][0];
      translation_y_hold <= y_offset;
      translation_z_hold <= translation[active][2];
    end
    if (live[3]) begin
      translation_z_sum <= translation_z_hold;
    end
  end

  // sums with translation and rounding, only the bits above the rounding kept
  // One adder forms s_x and then s_z from multipliers 0 to 2.
  assign translation_row = live[SUM_B] ? translation_z_sum : translation_x_hold;
  assign row_total = 38'(rotation_product[0]) + 38'(rotation_product[1]) + 38'(rotation_product[2]) + (38'(translation_row) <<< 14) + 38'sd8192;

  // Another forms the first part of s_y and then the rest.
  assign y_base = live[SUM_B] ? y_part : (38'(translation_y_hold) <<< 14) + 38'sd8192;
  assign y_digit = live[SUM_B] ? 36'(digit_product) : 36'(digit_product) <<< 8;
  assign y_total = y_base + 38'(rotation_product[3]) + 38'(y_digit);

  always_ff @(posedge clk) begin
    if (live[SUM_A]) begin
      x_sum <= row_total[37:14];
      y_part <= y_total;
    end
    if (live[SUM_B]) begin
      z_sum <= row_total[37:14];
      y_sum <= y_total[37:14];
    end
  end

  // transformed point and its delay line
  always_ff @(posedge clk) begin
    if (live[SATURATE]) begin
      q_pipe[0][0] <= saturate_mm(x_sum);
      q_pipe[0][1] <= saturate_mm(y_sum);
      q_pipe[0][2] <= saturate_mm(z_sum);
    end
    for (int s = 1; s <= Q_STAGES; s++) begin
      if (live[SATURATE + 2 * s]) begin
        q_pipe[s] <= q_pipe[s-1];
      end
    end
  end

  // tag and pair delay lines
  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_pipe[0].index <= in_index;
      tag_pipe[0].first <= in_first;
      tag_pipe[0].last <= in_last;
      tag_pipe[0].usable <= in_point.valid;
      pair_pipe[0] <= in_pair;
    end
    for (int s = 1; s <= TAG_STAGES; s++) begin
      if (live[2 * s - 1]) begin
        tag_pipe[s] <= tag_pipe[s-1];
        if (s == HYPOTHESIS_STAGE) begin
          tag_pipe[s].usable <= tag_pipe[s-1].usable && hypothesis_valid[active];
        end
        if (s == DEEP_STAGE) begin
          tag_pipe[s].usable <= tag_pipe[s-1].usable && (q_pipe[0][2] >= 20'sd1024);
        end
      end
    end
    for (int s = 1; s <= PAIR_STAGES; s++) begin
      if (live[2 * s - 1]) begin
        pair_pipe[s] <= pair_pipe[s-1];
      end
    end
  end

  // inverse depth 2^34 / q_z, four quotient bits a stage
  for (genvar j = 0; j < DIVIDE_STAGES; j++) begin : g_divide
    localparam int BITS = 4 * j + 4;
    logic [18:0] divisor;
    logic [18:0] remainder_prev;
    logic [BITS-3:0] result_prev;
    logic [18:0] remainder_step;
    logic [BITS-1:0] result_step;
    logic [19:0] shifted;
    logic [20:0] difference;
    logic [18:0] remainder;
    logic [BITS-1:0] result;

    // The stage holds q_z in the delay line for both of its cycles, so the
    // divisor is not copied.
    assign divisor = q_pipe[j][2][18:0];

    if (j == 0) begin : g_first
      assign remainder_prev = 19'd1024;
      assign result_prev = '0;
    end else begin : g_next
      assign remainder_prev = g_divide[j-1].remainder;
      assign result_prev = (BITS-2)'(g_divide[j-1].result);
    end

    // two restoring steps, from the stage before or from the first cycle
    always_comb begin
      if (live[DIVIDE + 2 * j + 1]) begin
        remainder_step = remainder;
        result_step = BITS'(result[BITS-3:0]);
      end else begin
        remainder_step = remainder_prev;
        result_step = BITS'(result_prev);
      end
      for (int k = 0; k < 2; k++) begin
        shifted = {remainder_step, 1'b0};
        difference = {1'b0, shifted} - {2'b00, divisor};
        if (difference[20]) begin
          remainder_step = shifted[18:0];
        end else begin
          remainder_step = difference[18:0];
        end
        result_step = {result_step[BITS-2:0], !difference[20]};
      end
    end

    always_ff @(posedge clk) begin
      if (live[DIVIDE + 2 * j] || live[DIVIDE + 2 * j + 1]) begin
        remainder <= remainder_step;
        result <= result_step;
      end
    end
  end

  assign quotient = g_divide[DIVIDE_STAGES-1].result;
  assign q_depth = q_pipe[DEPTH_STAGE][2];

  always_ff @(posedge clk) begin
    if (live[INVERSE]) begin
      if (q_depth <= 20'sd0) begin
        inverse_pipe[0] <= '0;
      end else if (q_depth <= 20'sd1024) begin
        inverse_pipe[0] <= '1;
      end else begin
        inverse_pipe[0] <= quotient;
      end
    end
    for (int s = 1; s <= INVERSE_STAGES; s++) begin
      if (live[INVERSE + 2 * s]) begin
        inverse_pipe[s] <= inverse_pipe[s-1];
      end
    end
  end

  // gain = focal * inv_z >> 16, one signed digit of focal a cycle, low first
  // As for r_11, focal = low + 2^8 high + 2^16 carry, and the carry's product
  // is added from the inv_z delay line. Only bits 8 and up of the low
  // product can reach the gain.
  assign focal_high = cfg.focal[15:8] + 8'(cfg.focal[7]);
  assign focal_carry = cfg.focal[15] || (cfg.focal[14:7] == 8'hFF);

  always_ff @(posedge clk) begin
    if (live[INVERSE]) begin
      focal_digit <= cfg.focal[7:0];
    end
    if (live[INVERSE + 1]) begin
      focal_digit <= focal_high;
    end
  end

  cvo_mult #(
    .WIDTH_A(25),
    .WIDTH_B(8)
  ) u_gain_mult (
    .clk(clk),
    .a({1'b0, inverse_pipe[0]}),
    .b(focal_digit),
    .product(gain_product)
  );

  assign gain_sum = 34'(gain_low) + 34'(gain_product) + (focal_carry ? 34'($signed({1'b0, inverse_pipe[GAIN_STAGE]})) <<< 8 : 34'sd0);

  always_ff @(posedge clk) begin
    if (live[GAIN - 1]) begin
      gain_low <= gain_product[32:8];
    end
    if (live[GAIN]) begin
      gain <= gain_sum[31:8];
    end
  end

  // projection: q_x g and q_y g, then pu_R from q_x g - baseline g
  // baseline g takes one signed digit of baseline a cycle, split as focal is.
  // The carry's share, baseline_gain x 2^16, leaves with the first product.
  assign projection_b = live[PROJECT + 1] ? 21'(q_pipe[Q_PROJECT_STAGE][1]) : 21'(q_pipe[Q_PROJECT_STAGE][0]);
  assign baseline_high = cfg.baseline[15:8] + 8'(cfg.baseline[7]);
  assign baseline_carry = cfg.baseline[15] || (cfg.baseline[14:7] == 8'hFF);

  always_ff @(posedge clk) begin
    if (live[GAIN]) begin
      baseline_digit <= cfg.baseline[7:0];
    end
    if (live[GAIN + 1]) begin
      baseline_digit <= baseline_high;
    end
    if (live[PROJECT + 1]) begin
      baseline_gain <= baseline_carry ? gain : 24'd0;
    end
  end

  // gain is the first operand, so the 21-bit one gives three digits
  cvo_mult #(
    .WIDTH_A(25),
    .WIDTH_B(21)
  ) u_projection_mult (
    .clk(clk),
    .a({1'b0, gain}),
    .b(projection_b),
    .product(projection_product)
  );

  cvo_mult #(
    .WIDTH_A(25),
    .WIDTH_B(8)
  ) u_baseline_mult (
    .clk(clk),
    .a({1'b0, gain}),
    .b(baseline_digit),
    .product(baseline_product)
  );

  // Bits below 8 of the first part cannot reach pu_R.
  assign right_first = projection_product - 46'(baseline_product) - (46'($signed({1'b0, baseline_gain})) <<< 16);
  assign right_total = right_part - 38'(baseline_product);

  always_ff @(posedge clk) begin
    if (live[PREDICT_A]) begin
      predicted_u_left <= saturate_coord(projection_product[45:18]);
      right_part <= right_first[45:8];
    end
    if (live[PREDICT_B]) begin
      predicted_v <= saturate_coord(projection_product[45:18]);
      predicted_u_right <= saturate_coord(right_total[37:10]);
    end
  end

  // residuals, measured minus predicted
  always_ff @(posedge clk) begin
    if (live[ERROR]) begin
      error[0] <= saturate_coord(28'(pair_pipe[PAIR_STAGES].left.u) - 28'(predicted_u_left));
      error[1] <= saturate_coord(28'(pair_pipe[PAIR_STAGES].left.v) - 28'(predicted_v));
      error[2] <= saturate_coord(28'(pair_pipe[PAIR_STAGES].right.u) - 28'(predicted_u_right));
      error[3] <= saturate_coord(28'(pair_pipe[PAIR_STAGES].right.v) - 28'(predicted_v));
    end
  end

  // sum of absolute values, the negation carries folded into one adder tree
  always_ff @(posedge clk) begin
    if (live[ABSOLUTE]) begin
      absolute_sum <= 19'(error[0] ^ {16{error[0][15]}}) + 19'(error[1] ^ {16{error[1][15]}}) + 19'(error[2] ^ {16{error[2][15]}}) + 19'(error[3] ^ {16{error[3][15]}}) + 19'({1'b0, error[0][15]}) + 19'({1'b0, error[1][15]}) + 19'({1'b0, error[2][15]}) + 19'({1'b0, error[3][15]});
    end
  end

  // inlier test against the unsaturated sum
  assign residual = (absolute_sum > 19'd65535) ? 16'hFFFF : absolute_sum[15:0];
  assign inlier = tag_pipe[TAG_STAGES].usable && (absolute_sum < 19'(cfg.threshold));

  always_comb begin
    if (!inlier) begin
      weight = 2'd0;
    end else if (absolute_sum <= 19'(cfg.threshold[15:1])) begin
      weight = 2'd2;
    end else begin
      weight = 2'd1;
    end
  end

  assign count_base = tag_pipe[TAG_STAGES].first ? 10'd0 : count;
  assign count_next = count_base + 10'(inlier);

  always_ff @(posedge clk) begin
    if (live[DECIDE]) begin
      count <= count_next;
      out_index <= tag_pipe[TAG_STAGES].index;
      out_inlier <= inlier;
      out_weight <= weight;
      out_residual_value <= residual;
    end
  end

  // q, inv_z and the errors are loaded a cycle before the decision, which is
  // the last cycle that their sources hold the track
  always_ff @(posedge clk) begin
    if (live[CAPTURE]) begin
      out_q <= q_pipe[Q_STAGES];
      out_inv_z <= inverse_pipe[INVERSE_STAGES];
      for (int k = 0; k < 4; k++) begin
        out_error[k] <= error[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= live[DECIDE] && tag_pipe[TAG_STAGES].last;
    end
  end

  assign out_residual.inlier = out_inlier;
  assign out_residual.spare = '0;
  assign out_residual.weight = out_weight;
  assign out_residual.residual = out_residual_value;
  assign out_valid = live[OUTPUT];

endmodule
