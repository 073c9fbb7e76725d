// Scoring lane. It holds a motion hypothesis and scores one track every two
// or more cycles: q = R p + t, inv_z = 2^34 / q_z, the stereo projection of q
// and the four residuals against the current pair, then the inlier test and
// the pass's inlier count. Because tracks are at least two cycles apart, the
// rotation products share five multipliers over two cycles, the projection
// shares two, and the delay lines advance every second cycle on registers
// loaded by the travelling valid bit.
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

  // cycles after the operand register
  localparam int SUM_A = 4;
  localparam int SUM_B = 5;
  localparam int SATURATE = 6;
  localparam int DIVIDE = 7;
  localparam int DIVIDE_LATENCY = 12;
  localparam int INVERSE = DIVIDE + DIVIDE_LATENCY;
  localparam int GAIN = INVERSE + 5;
  localparam int PROJECT = GAIN + 1;
  localparam int PREDICT_A = PROJECT + 3;
  localparam int PREDICT_B = PREDICT_A + 1;
  localparam int ERROR = PREDICT_B + 1;
  localparam int ABSOLUTE = ERROR + 1;
  localparam int DECIDE = ABSOLUTE + 1;
  localparam int OUTPUT = DECIDE + 1;

  // delay line lengths, one register per two cycles
  localparam int PAIR_STAGES = ERROR / 2;
  localparam int TAG_STAGES = DECIDE / 2;
  localparam int Q_STAGES = (DECIDE - SATURATE - 1) / 2;
  localparam int Q_PROJECT_STAGE = (PROJECT - SATURATE - 1) / 2;
  localparam int DEPTH_STAGES = (INVERSE - DIVIDE - 1) / 2;
  localparam int INVERSE_STAGES = (DECIDE - INVERSE - 1) / 2;
  localparam int DEEP_STAGE = (SATURATE + 3) / 2;
  localparam int HOLD_STAGE = 2;

  typedef struct packed {
    logic [8:0] index;
    logic first;
    logic last;
    logic usable;
  } tag_t;

  typedef struct packed {
    logic not_positive;
    logic shallow;
  } depth_t;

  logic [OUTPUT:0] live;

  // hypothesis buffers
  mm_t [2:0] translation [2];
  rot_t [8:0] rotation [2];
  logic [1:0] hypothesis_valid;
  logic active;

  // operand registers, the rest are stage 0 of the delay lines
  mm_t [2:0] operand_point;

  // rotation products
  logic phase_b;
  logic signed [15:0] rotation_b [5];
  logic signed [19:0] point_a [5];
  logic signed [15:0] rotation_q [5];
  logic signed [19:0] point_q [5];
  logic signed [35:0] rotation_product [5];
  mm_t [2:0] translation_hold;
  mm_t [2:0] translation_sum;
  logic hypothesis_valid_hold;

  logic signed [37:0] x_sum;
  logic signed [37:0] y_part;
  logic signed [37:0] y_sum;
  logic signed [37:0] z_sum;

  // delay lines
  tag_t tag_pipe [TAG_STAGES+1];
  pair_t pair_pipe [PAIR_STAGES+1];
  mm_t [2:0] q_pipe [Q_STAGES+1];
  depth_t depth_pipe [DEPTH_STAGES+1];
  logic [23:0] inverse_pipe [INVERSE_STAGES+1];

  // inverse depth
  mm_t q_z;
  logic [23:0] quotient;

  // projection
  logic signed [41:0] gain_product;
  logic [23:0] gain;
  logic signed [20:0] x_offset;
  logic signed [20:0] projection_a;
  logic signed [45:0] x_product;
  logic signed [45:0] y_product;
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
  logic [9:0] count_accum;

  function automatic mm_t saturate_mm(input logic signed [37:0] sum);
    logic signed [23:0] shifted;
    shifted = sum[37:14];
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
  always_ff @(posedge clk or negedge rst_n) begin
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

  always_ff @(posedge clk) begin
    if (hyp_load) begin
      translation[!active] <= hyp_in.t;
      rotation[!active] <= hyp_in.r;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (in_valid) begin
      operand_point <= {in_point.z, in_point.y, in_point.x};
    end
  end

  // rotation operands: row 0 and half of row 1 first, then the rest
  assign phase_b = live[1];

  always_comb begin
    point_a[0] = operand_point[0];
    point_a[1] = operand_point[1];
    point_a[2] = operand_point[2];
    point_a[4] = operand_point[1];
    rotation_b[4] = rotation[active][4];
    if (phase_b) begin
      point_a[3] = operand_point[2];
      rotation_b[0] = rotation[active][6];
      rotation_b[1] = rotation[active][7];
      rotation_b[2] = rotation[active][8];
      rotation_b[3] = rotation[active][5];
    end else begin
      point_a[3] = operand_point[0];
      rotation_b[0] = rotation[active][0];
      rotation_b[1] = rotation[active][1];
      rotation_b[2] = rotation[active][2];
      rotation_b[3] = rotation[active][3];
    end
  end

  // The operands are registered once more, since the buffer select and the
  // phase select in front of an 8-bit partial product miss the period.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 5; m++) begin
      point_q[m] <= point_a[m];
      rotation_q[m] <= rotation_b[m];
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_rotation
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

  // translation follows the track, because a load may replace the buffer
  always_ff @(posedge clk) begin
    if (live[1]) begin
      translation_hold <= translation[active];
      hypothesis_valid_hold <= hypothesis_valid[active];
    end
    if (live[3]) begin
      translation_sum <= translation_hold;
    end
  end

  // sums with translation and rounding
  always_ff @(posedge clk) begin
    if (live[SUM_A]) begin
      x_sum <= 38'(rotation_product[0]) + 38'(rotation_product[1]) + 38'(rotation_product[2]) + (38'(translation_sum[0]) <<< 14) + 38'sd8192;
      y_part <= 38'(rotation_product[3]) + 38'(rotation_product[4]) + (38'(translation_sum[1]) <<< 14) + 38'sd8192;
    end
    if (live[SUM_B]) begin
      z_sum <= 38'(rotation_product[0]) + 38'(rotation_product[1]) + 38'(rotation_product[2]) + (38'(translation_sum[2]) <<< 14) + 38'sd8192;
      y_sum <= y_part + 38'(rotation_product[3]);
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
        if (s == HOLD_STAGE) begin
          tag_pipe[s].usable <= tag_pipe[s-1].usable && hypothesis_valid_hold;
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


  // inverse depth 2^34 / q_z
  assign q_z = q_pipe[0][2];

  cvo_divider #(
    .DIVIDEND_WIDTH(35),
    .DIVISOR_WIDTH(19),
    .QUOTIENT_WIDTH(24),
    .STEPS(2)
  ) u_divider (
    .clk(clk),
    .dividend(35'h4_0000_0000),
    .divisor(q_z[18:0]),
    .quotient(quotient)
  );

  always_ff @(posedge clk) begin
    if (live[DIVIDE]) begin
      depth_pipe[0].not_positive <= (q_z <= 20'sd0);
      depth_pipe[0].shallow <= (q_z <= 20'sd1024);
    end
    for (int s = 1; s <= DEPTH_STAGES; s++) begin
      if (live[DIVIDE + 2 * s]) begin
        depth_pipe[s] <= depth_pipe[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (live[INVERSE]) begin
      if (depth_pipe[DEPTH_STAGES].not_positive) begin
        inverse_pipe[0] <= '0;
      end else if (depth_pipe[DEPTH_STAGES].shallow) begin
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

  // gain = focal * inv_z >> 16
  cvo_mult #(
    .WIDTH_A(25),
    .WIDTH_B(17)
  ) u_gain_mult (
    .clk(clk),
    .a({1'b0, inverse_pipe[0]}),
    .b({1'b0, cfg.focal}),
    .product(gain_product)
  );

  always_ff @(posedge clk) begin
    if (live[GAIN]) begin
      gain <= gain_product[39:16];
      x_offset <= 21'(q_pipe[Q_PROJECT_STAGE-1][0]) - 21'(signed'({1'b0, cfg.baseline}));
    end
  end

  // projection: left u and v first, then right u
  assign projection_a = live[PROJECT + 1] ? x_offset : 21'(q_pipe[Q_PROJECT_STAGE][0]);

  cvo_mult #(
    .WIDTH_A(21),
    .WIDTH_B(25)
  ) u_x_mult (
    .clk(clk),
    .a(projection_a),
    .b({1'b0, gain}),
    .product(x_product)
  );

  cvo_mult #(
    .WIDTH_A(21),
    .WIDTH_B(25)
  ) u_y_mult (
    .clk(clk),
    .a(21'(q_pipe[Q_PROJECT_STAGE][1])),
    .b({1'b0, gain}),
    .product(y_product)
  );

  always_ff @(posedge clk) begin
    if (live[PREDICT_A]) begin
      predicted_u_left <= saturate_coord(x_product[45:18]);
      predicted_v <= saturate_coord(y_product[45:18]);
    end
    if (live[PREDICT_B]) begin
      predicted_u_right <= saturate_coord(x_product[45:18]);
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
      absolute_sum <= 19'(error[0] ^ {16{error[0][15]}}) + 19'(error[1] ^ {16{error[1][15]}}) + 19'(error[2] ^ {16{error[2][15]}}) + 19'(error[3] ^ {16{error[3][15]}}) + 19'(error[0][15]) + 19'(error[1][15]) + 19'(error[2][15]) + 19'(error[3][15]);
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

  assign count_base = tag_pipe[TAG_STAGES].first ? 10'd0 : count_accum;
  assign count_next = count_base + 10'(inlier);

  always_ff @(posedge clk) begin
    if (live[DECIDE]) begin
      count_accum <= count_next;
      count <= count_next;
      out_index <= tag_pipe[TAG_STAGES].index;
      out_residual.inlier <= inlier;
      out_residual.spare <= '0;
      out_residual.weight <= weight;
      out_residual.residual <= residual;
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

  assign out_valid = live[OUTPUT];

endmodule
