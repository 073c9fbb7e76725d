// Gauss-Newton solver: odometry prior, scaling, LDL' solve and pose update.
// A front end adds the prior to the 27 sums, scales every unknown by a power
// of two so that each diagonal lands in [2^28, 2^30), and writes the 32-bit
// system into a register file. A sequencer issues multiply-accumulate terms in
// program order through one pipelined multiplier, stalling on a register whose
// result is still in flight, and a divider forms the pivot reciprocals. The
// prior's right-hand side is formed first and the step is applied to R and t
// last, on the same multiplier.
module cvo_solver (
  input  logic clk,
  input  logic rst_n,
  input  cvo_pkg::config_t cfg,
  input  cvo_pkg::odometry_t odo,
  input  cvo_pkg::pose_t pose_in,
  input  logic [26:0][47:0] sums,
  input  logic start,
  input  logic update_enable,
  output logic done,
  output cvo_pkg::pose_t pose_out
);

  localparam int REGISTERS = 48;
  localparam logic signed [31:0] PIVOT_FLOOR = 32'sd65536;

  // register file addresses: T and A in the lower triangle, row 6 for b and y,
  // then L, with row 6 of L holding z, then x, then the scaled step
  function automatic logic [5:0] t_address(input logic [2:0] row, input logic [2:0] column);
    int r;
    int c;
    r = int'(row);
    c = int'(column);
    if (r == 6) begin
      return 6'(21 + c);
    end
    return 6'((r * (r + 1)) / 2 + c);
  endfunction

  function automatic logic [5:0] l_address(input logic [2:0] row, input logic [2:0] column);
    int r;
    int c;
    r = int'(row);
    c = int'(column);
    return 6'(27 + (r * (r - 1)) / 2 + c);
  endfunction

  function automatic logic [4:0] sum_address(input logic [2:0] row, input logic [2:0] column);
    int r;
    int c;
    r = int'(row);
    c = int'(column);
    return 5'(r * 6 - (r * (r - 1)) / 2 + (c - r));
  endfunction

  // prior differences
  logic signed [15:0] delta [6];
  logic [15:0] prior_weight [6];
  logic signed [16:0] rotation_now [3];
  logic signed [16:0] rotation_gap [3];
  logic signed [20:0] translation_gap [3];

  assign rotation_now[0] = (17'($signed(pose_in.r[7])) - 17'($signed(pose_in.r[5]))) >>> 1;
  assign rotation_now[1] = (17'($signed(pose_in.r[2])) - 17'($signed(pose_in.r[6]))) >>> 1;
  assign rotation_now[2] = (17'($signed(pose_in.r[3])) - 17'($signed(pose_in.r[1]))) >>> 1;

  assign rotation_gap[0] = -rotation_now[0];
  assign rotation_gap[1] = 17'($signed(odo.sin_yaw)) - rotation_now[1];
  assign rotation_gap[2] = -rotation_now[2];

  assign translation_gap[0] = 21'($signed(odo.tx)) - 21'($signed(pose_in.t[0]));
  assign translation_gap[1] = 21'($signed(odo.ty)) - 21'($signed(pose_in.t[1]));
  assign translation_gap[2] = 21'($signed(odo.tz)) - 21'($signed(pose_in.t[2]));

  for (genvar i = 0; i < 3; i++) begin : g_gap
    cvo_refine_saturate #(.WIDTH_IN(17), .WIDTH_OUT(16)) u_rotation (
      .value(rotation_gap[i]), .result(delta[i])
    );
    cvo_refine_saturate #(.WIDTH_IN(21), .WIDTH_OUT(16)) u_translation (
      .value(translation_gap[i]), .result(delta[3 + i])
    );
    assign prior_weight[i] = odo.w_rotation;
    assign prior_weight[3 + i] = odo.w_translation;
  end

  // front end sequence
  logic front_active;
  logic [5:0] front_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_count <= '0;
    end else if (start) begin
      front_active <= 1'b1;
      front_count <= 6'd1;
    end else if (front_active) begin
      front_count <= front_count + 6'd1;
      if (front_count == 6'd35) begin
        front_active <= 1'b0;
      end
    end
  end

  // diagonal being scanned, prior terms
  logic [2:0] diagonal_index;
  logic signed [31:0] prior_rhs [6];
  logic [5:0] prior_ready;

  assign diagonal_index = 3'(front_count - 6'd1);

  logic signed [4:0] exponent [6];

  // walk counters, column by column, A then b
  logic diagonal_active;
  logic walk_active;
  logic [2:0] walk_row;
  logic [2:0] walk_column;
  logic walk_rhs;

  assign diagonal_active = front_active && front_count <= 6'd6;
  assign walk_active = front_active && front_count >= 6'd7 && front_count <= 6'd33;

  always_ff @(posedge clk) begin
    if (start) begin
      walk_row <= '0;
      walk_column <= '0;
      walk_rhs <= 1'b0;
    end else if (walk_active) begin
      if (walk_rhs) begin
        walk_rhs <= 1'b0;
        walk_column <= walk_column + 3'd1;
        walk_row <= walk_column + 3'd1;
      end else if (walk_row == 3'd5) begin
        walk_rhs <= 1'b1;
      end else begin
        walk_row <= walk_row + 3'd1;
      end
    end
  end

  // one read of the sums with the prior added, for the diagonals and the walk
  logic [4:0] front_address;
  logic signed [48:0] front_prior;
  logic signed [48:0] front_value;
  logic signed [5:0] walk_shift;

  always_comb begin
    if (diagonal_active) begin
      front_address = sum_address(diagonal_index, diagonal_index);
      front_prior = 49'({prior_weight[diagonal_index], 4'd0});
      walk_shift = '0;
    end else if (walk_rhs) begin
      front_address = 5'(21 + walk_column);
      front_prior = 49'(prior_rhs[walk_column]);
      walk_shift = 6'(exponent[walk_column]);
    end else begin
      front_address = sum_address(walk_column, walk_row);
      front_prior = (walk_row == walk_column) ? 49'({prior_weight[walk_column], 4'd0}) : 49'sd0;
      walk_shift = 6'(exponent[walk_row]) + 6'(exponent[walk_column]);
    end
  end

  assign front_value = 49'(signed'(sums[front_address])) + front_prior;

  // scaling exponents from the diagonals
  logic [5:0] diagonal_length;

  always_comb begin
    diagonal_length = '0;
    for (int b = 0; b < 48; b++) begin
      if (front_value[b] && !front_value[48]) begin
        diagonal_length = 6'(b + 1);
      end
    end
  end

  logic signed [6:0] length_offset;

  assign length_offset = 7'(diagonal_length) - 7'sd29;

  always_ff @(posedge clk) begin
    if (diagonal_active) begin
      exponent[diagonal_index] <= 5'(length_offset >>> 1);
    end
  end

  // The walk runs at a fixed pace, so the prior terms must be ready when it
  // reaches the first right-hand side.
  always_ff @(posedge clk) begin
    if (walk_active && walk_rhs) begin
      assert (prior_ready[walk_column]);
    end
  end

  logic walk_stage_valid;
  logic signed [48:0] walk_value;
  logic signed [5:0] walk_stage_shift;
  logic [5:0] walk_stage_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_stage_valid <= 1'b0;
    end else begin
      walk_stage_valid <= walk_active;
    end
  end

  always_ff @(posedge clk) begin
    walk_value <= front_value;
    walk_stage_shift <= walk_shift;
    walk_stage_address <= walk_rhs ? t_address(3'd6, walk_column) : t_address(walk_row, walk_column);
  end

  // Shift right by the exponent sum, or left when it is negative, as one
  // right shift of the value moved up by the largest left shift (30).
  logic signed [79:0] walk_raised;
  logic [5:0] walk_amount;
  logic signed [79:0] walk_wide;
  logic signed [31:0] walk_result;

  assign walk_raised = 80'(walk_value) <<< 30;
  assign walk_amount = 6'(walk_stage_shift + 6'sd30);
  assign walk_wide = walk_raised >>> walk_amount;

  cvo_refine_saturate #(.WIDTH_IN(80), .WIDTH_OUT(32)) u_walk_saturate (
    .value(walk_wide), .result(walk_result)
  );

  // sequencer
  typedef enum logic [3:0] {
    E_IDLE,
    E_PRIOR_FOCAL,
    E_PRIOR_WEIGHT,
    E_COLUMN_T,
    E_RECIPROCAL,
    E_COLUMN_L,
    E_FOCAL,
    E_BACK,
    E_SCALE,
    E_ROTATION,
    E_TRANSLATION,
    E_DRAIN
  } engine_t;

  typedef enum logic [3:0] {
    B_REGISTER,
    B_PIVOT,
    B_FOCAL_INVERSE,
    B_ROTATION,
    B_TRANSLATION,
    B_DELTA,
    B_WEIGHT,
    B_SHIFT_22,
    B_SHIFT_16,
    B_SHIFT_23
  } source_t;

  typedef enum logic [1:0] {
    A_REGISTER,
    A_FOCAL,
    A_SHIFT_30
  } source_a_t;

  typedef enum logic [1:0] {
    D_REGISTER,
    D_ROTATION,
    D_TRANSLATION,
    D_PRIOR
  } destination_t;

  engine_t engine;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] term;
  logic [1:0] update_row;
  logic [1:0] update_column;

  logic signed [31:0] registers [REGISTERS];
  logic [REGISTERS-1:0] pending;

  logic [23:0] pivot_inverse [6];
  logic [4:0] pivot_shift [6];
  logic [5:0] pivot_ready;
  logic [23:0] focal_inverse;
  logic [4:0] focal_shift;
  logic focal_ready;

  // term fields
  logic want;
  source_a_t source_a;
  logic [5:0] address_a;
  logic [5:0] address_b;
  source_t source_b;
  logic [3:0] pose_index;
  logic round;
  logic first;
  logic last;
  logic subtract;
  logic [5:0] destination;
  destination_t destination_kind;
  logic [5:0] post_shift;
  logic [2:0] scale_up;

  // scaled step exponent, focal shift minus the unknown's exponent
  logic signed [6:0] step_exponent;

  assign step_exponent = 7'(focal_shift) - 7'sd15 - 7'(exponent[row]) - ((row < 3'd3) ? 7'sd15 : 7'sd24);

  // the two terms of row i of [w]x: column k and the step entry 3 - i - k
  logic [1:0] cross_column;
  logic [1:0] cross_step;
  logic cross_negative;

  always_comb begin
    if (term == 3'd1) begin
      cross_column = (update_row == 2'd0) ? 2'd1 : 2'd0;
    end else begin
      cross_column = (update_row == 2'd2) ? 2'd1 : 2'd2;
    end
    cross_step = 2'(3 - int'(update_row) - int'(cross_column));
    cross_negative = (cross_column == ((update_row == 2'd2) ? 2'd0 : update_row + 2'd1));
  end

  // term 0 of a sum brings its initial value through the multiplier
  always_comb begin
    want = 1'b0;
    source_a = A_REGISTER;
    address_a = '0;
    address_b = '0;
    source_b = B_REGISTER;
    pose_index = '0;
    round = 1'b0;
    first = 1'b1;
    last = 1'b1;
    subtract = 1'b0;
    destination = '0;
    destination_kind = D_REGISTER;
    post_shift = '0;
    scale_up = '0;
    case (engine)
      E_PRIOR_FOCAL: begin
        want = 1'b1;
        source_a = A_FOCAL;
        source_b = B_DELTA;
        destination = l_address(3'd6, row);
      end
      E_PRIOR_WEIGHT: begin
        want = 1'b1;
        address_a = l_address(3'd6, row);
        source_b = B_WEIGHT;
        destination = 6'(row);
        destination_kind = D_PRIOR;
        post_shift = (row < 3'd3) ? 6'd20 : 6'd19;
      end
      E_COLUMN_T: begin
        want = 1'b1;
        first = (term == 3'd0);
        last = (term == column);
        destination = t_address(row, column);
        post_shift = (row == 3'd6) ? 6'd16 : 6'd23;
        if (term == 3'd0) begin
          address_a = t_address(row, column);
          source_b = (row == 3'd6) ? B_SHIFT_16 : B_SHIFT_23;
        end else begin
          address_a = l_address(row, term - 3'd1);
          address_b = t_address(column, term - 3'd1);
          subtract = 1'b1;
        end
      end
      E_RECIPROCAL: begin
        address_a = t_address(column, column);
      end
      E_COLUMN_L: begin
        want = 1'b1;
        address_a = t_address(row, column);
        source_b = B_PIVOT;
        destination = l_address(row, column);
        post_shift = ((row == 3'd6) ? 6'd38 : 6'd31) - 6'(pivot_shift[column]);
      end
      E_BACK: begin
        want = 1'b1;
        first = (term == 3'd6);
        last = (term == row + 3'd1);
        destination = l_address(3'd6, row);
        post_shift = 6'd23;
        if (term == 3'd6) begin
          address_a = l_address(3'd6, row);
          source_b = B_SHIFT_23;
        end else begin
          address_a = l_address(term, row);
          address_b = l_address(3'd6, term);
          subtract = 1'b1;
        end
      end
      E_SCALE: begin
        want = 1'b1;
        address_a = l_address(3'd6, row);
        source_b = B_FOCAL_INVERSE;
        destination = l_address(3'd6, row);
        if (step_exponent > 7'sd7) begin
          scale_up = 3'd7;
        end else if (step_exponent > 7'sd0) begin
          scale_up = 3'(step_exponent);
        end
        if (step_exponent < 7'sd0) begin
          post_shift = 6'(-step_exponent);
        end
      end
      E_ROTATION: begin
        want = 1'b1;
        first = (term == 3'd0);
        last = (term == 3'd2);
        source_b = B_ROTATION;
        destination = 6'(3 * update_row + update_column);
        destination_kind = D_ROTATION;
        post_shift = 6'd30;
        if (term == 3'd0) begin
          source_a = A_SHIFT_30;
          pose_index = 4'(3 * update_row + update_column);
          round = 1'b1;
        end else begin
          address_a = l_address(3'd6, 3'(cross_step));
          pose_index = 4'(3 * cross_column + update_column);
          subtract = cross_negative;
        end
      end
      E_TRANSLATION: begin
        want = 1'b1;
        first = (term == 3'd0);
        last = (term == 3'd3);
        destination = 6'(update_row);
        destination_kind = D_TRANSLATION;
        post_shift = 6'd30;
        if (term == 3'd0) begin
          source_a = A_SHIFT_30;
          source_b = B_TRANSLATION;
          pose_index = 4'(update_row);
          round = 1'b1;
        end else if (term == 3'd3) begin
          address_a = l_address(3'd6, 3'(3 + update_row));
          source_b = B_SHIFT_22;
        end else begin
          address_a = l_address(3'd6, 3'(cross_step));
          source_b = B_TRANSLATION;
          pose_index = 4'(cross_column);
          subtract = cross_negative;
        end
      end
      default: begin
      end
    endcase
  end

  // stall on a result in flight
  logic ready;

  always_comb begin
    ready = (source_a != A_REGISTER) || !pending[address_a];
    if (source_b == B_REGISTER && pending[address_b]) begin
      ready = 1'b0;
    end
    if (source_b == B_PIVOT && !pivot_ready[column]) begin
      ready = 1'b0;
    end
    if (source_b == B_FOCAL_INVERSE && !focal_ready) begin
      ready = 1'b0;
    end
  end

  logic issue;

  assign issue = want && ready;

  // divider
  logic divider_start;
  logic divider_busy;
  logic divider_done;
  logic [30:0] divisor;
  logic [23:0] divider_quotient;
  logic [4:0] divider_shift;
  logic divider_focal;
  logic [2:0] divider_column;
  logic signed [31:0] pivot;

  assign pivot = registers[address_a];

  always_comb begin
    divider_start = 1'b0;
    divisor = '0;
    if (engine == E_RECIPROCAL && !pending[address_a] && !divider_busy) begin
      divider_start = 1'b1;
      divisor = (pivot < PIVOT_FLOOR) ? 31'(PIVOT_FLOOR) : 31'(pivot);
    end
    if (engine == E_FOCAL && !divider_busy) begin
      divider_start = 1'b1;
      divisor = (cfg.focal == 16'd0) ? 31'd1 : 31'(cfg.focal);
    end
  end

  cvo_solver_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .start(divider_start),
    .divisor(divisor),
    .busy(divider_busy),
    .done(divider_done),
    .quotient(divider_quotient),
    .shift(divider_shift)
  );

  always_ff @(posedge clk) begin
    if (divider_start) begin
      divider_focal <= (engine == E_FOCAL);
      divider_column <= column;
    end
    if (divider_done) begin
      if (divider_focal) begin
        focal_inverse <= divider_quotient;
        focal_shift <= divider_shift;
      end else begin
        pivot_inverse[divider_column] <= divider_quotient;
        pivot_shift[divider_column] <= divider_shift;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_ready <= '0;
      focal_ready <= 1'b0;
    end else if (start) begin
      pivot_ready <= '0;
      focal_ready <= 1'b0;
    end else if (divider_done) begin
      if (divider_focal) begin
        focal_ready <= 1'b1;
      end else begin
        pivot_ready[divider_column] <= 1'b1;
      end
    end
  end

  // program order
  logic pipeline_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= E_IDLE;
      column <= '0;
      row <= '0;
      term <= '0;
      update_row <= '0;
      update_column <= '0;
    end else if (start) begin
      engine <= E_PRIOR_FOCAL;
      column <= '0;
      row <= '0;
      term <= '0;
    end else begin
      case (engine)
        E_PRIOR_FOCAL: begin
          if (issue) begin
            if (row == 3'd5) begin
              engine <= E_PRIOR_WEIGHT;
              row <= '0;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        E_PRIOR_WEIGHT: begin
          if (issue) begin
            if (row == 3'd5) begin
              engine <= E_RECIPROCAL;
              row <= '0;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        E_COLUMN_T: begin
          if (issue) begin
            if (last) begin
              term <= '0;
              if (row == 3'd6) begin
                engine <= E_RECIPROCAL;
              end else begin
                row <= row + 3'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end
        E_RECIPROCAL: begin
          if (divider_start) begin
            engine <= E_COLUMN_L;
            row <= column + 3'd1;
          end
        end
        E_COLUMN_L: begin
          if (issue) begin
            if (row == 3'd6) begin
              if (column == 3'd5) begin
                engine <= E_FOCAL;
              end else begin
                engine <= E_COLUMN_T;
                column <= column + 3'd1;
                row <= column + 3'd1;
                term <= '0;
              end
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        E_FOCAL: begin
          if (divider_start) begin
            engine <= E_BACK;
            row <= 3'd4;
            term <= 3'd6;
          end
        end
        E_BACK: begin
          if (issue) begin
            if (last) begin
              term <= 3'd6;
              if (row == 3'd0) begin
                engine <= E_SCALE;
              end else begin
                row <= row - 3'd1;
              end
            end else if (term == 3'd6) begin
              term <= 3'd5;
            end else begin
              term <= term - 3'd1;
            end
          end
        end
        E_SCALE: begin
          if (issue) begin
            if (row == 3'd5) begin
              engine <= E_ROTATION;
              update_row <= '0;
              update_column <= '0;
              term <= '0;
            end else begin
              row <= row + 3'd1;
            end
          end
        end
        E_ROTATION: begin
          if (issue) begin
            if (last) begin
              term <= '0;
              if (update_column == 2'd2) begin
                update_column <= '0;
                if (update_row == 2'd2) begin
                  engine <= E_TRANSLATION;
                  update_row <= '0;
                end else begin
                  update_row <= update_row + 2'd1;
                end
              end else begin
                update_column <= update_column + 2'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end
        E_TRANSLATION: begin
          if (issue) begin
            if (last) begin
              term <= '0;
              if (update_row == 2'd2) begin
                engine <= E_DRAIN;
              end else begin
                update_row <= update_row + 2'd1;
              end
            end else begin
              term <= term + 3'd1;
            end
          end
        end
        E_DRAIN: begin
          if (pipeline_empty) begin
            engine <= E_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // operands
  logic signed [31:0] operand_a;
  logic signed [31:0] operand_b;
  logic signed [31:0] issue_a;
  logic signed [31:0] issue_b;

  always_comb begin
    case (source_a)
      A_FOCAL: operand_a = $signed({16'd0, cfg.focal});
      A_SHIFT_30: operand_a = 32'sd1073741824;
      default: operand_a = registers[address_a];
    endcase
  end

  always_comb begin
    case (source_b)
      B_PIVOT: operand_b = $signed({8'd0, pivot_inverse[column]});
      B_FOCAL_INVERSE: operand_b = $signed({8'd0, focal_inverse}) <<< scale_up;
      B_ROTATION: operand_b = 32'($signed(pose_in.r[pose_index]));
      B_TRANSLATION: operand_b = 32'($signed(pose_in.t[pose_index[1:0]]));
      B_DELTA: operand_b = 32'(delta[row]);
      B_WEIGHT: operand_b = $signed({16'd0, prior_weight[row]});
      B_SHIFT_22: operand_b = 32'sd4194304;
      B_SHIFT_16: operand_b = 32'sd65536;
      B_SHIFT_23: operand_b = 32'sd8388608;
      default: operand_b = registers[address_b];
    endcase
  end

  // issue stage, control follows the product
  typedef struct packed {
    logic valid;
    logic first;
    logic last;
    logic subtract;
    logic round;
    logic [5:0] destination;
    destination_t destination_kind;
    logic [5:0] post_shift;
  } control_t;

  control_t issue_control;
  control_t control_delay [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_control <= '0;
      for (int s = 0; s < 3; s++) begin
        control_delay[s] <= '0;
      end
    end else begin
      issue_control.valid <= issue;
      issue_control.first <= first;
      issue_control.last <= last;
      issue_control.subtract <= subtract;
      issue_control.round <= round;
      issue_control.destination <= destination;
      issue_control.destination_kind <= destination_kind;
      issue_control.post_shift <= post_shift;
      control_delay[0] <= issue_control;
      control_delay[1] <= control_delay[0];
      control_delay[2] <= control_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    issue_a <= operand_a;
    issue_b <= operand_b;
  end

  logic signed [63:0] product;

  cvo_mult #(.WIDTH_A(32), .WIDTH_B(32)) u_mult (
    .clk(clk), .a(issue_a), .b(issue_b), .product(product)
  );

  // accumulate
  logic signed [67:0] accumulator;
  logic signed [67:0] accumulate_base;
  logic signed [67:0] accumulate_term;
  control_t post_control;

  // rounding half of the pose update enters with the first term
  assign accumulate_base = control_delay[2].first ? (control_delay[2].round ? 68'sd536870912 : 68'sd0) : accumulator;
  assign accumulate_term = control_delay[2].subtract ? ~68'(product) : 68'(product);

  always_ff @(posedge clk) begin
    if (control_delay[2].valid) begin
      accumulator <= accumulate_base + accumulate_term + 68'(control_delay[2].subtract);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_control <= '0;
    end else begin
      post_control <= control_delay[2];
      post_control.valid <= control_delay[2].valid && control_delay[2].last;
    end
  end

  // write back
  logic signed [67:0] shifted;
  logic signed [31:0] result_32;
  logic signed [15:0] result_16;
  logic signed [19:0] result_20;

  assign shifted = accumulator >>> post_control.post_shift;

  cvo_refine_saturate #(.WIDTH_IN(68), .WIDTH_OUT(32)) u_result_32 (
    .value(shifted), .result(result_32)
  );

  cvo_refine_saturate #(.WIDTH_IN(68), .WIDTH_OUT(16)) u_result_16 (
    .value(shifted), .result(result_16)
  );

  cvo_refine_saturate #(.WIDTH_IN(68), .WIDTH_OUT(20)) u_result_20 (
    .value(shifted), .result(result_20)
  );

  logic write_register;

  assign write_register = post_control.valid && post_control.destination_kind == D_REGISTER;

  always_ff @(posedge clk) begin
    for (int n = 0; n < REGISTERS; n++) begin
      if (walk_stage_valid && walk_stage_address == 6'(n)) begin
        registers[n] <= walk_result;
      end else if (write_register && post_control.destination == 6'(n)) begin
        registers[n] <= result_32;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= {21'd0, {27{1'b1}}};
    end else begin
      for (int n = 0; n < REGISTERS; n++) begin
        if (walk_stage_valid && walk_stage_address == 6'(n)) begin
          pending[n] <= 1'b0;
        end
        if (write_register && post_control.destination == 6'(n)) begin
          pending[n] <= 1'b0;
        end
        if (issue && first && destination_kind == D_REGISTER && destination == 6'(n)) begin
          pending[n] <= 1'b1;
        end
      end
    end
  end

  // updated pose
  cvo_pkg::rot_t [8:0] next_r;
  cvo_pkg::mm_t [2:0] next_t;

  always_ff @(posedge clk) begin
    if (post_control.valid && post_control.destination_kind == D_ROTATION) begin
      next_r[post_control.destination[3:0]] <= result_16;
    end
    if (post_control.valid && post_control.destination_kind == D_TRANSLATION) begin
      next_t[post_control.destination[1:0]] <= result_20;
    end
  end

  // prior right-hand side, in sum units
  always_ff @(posedge clk) begin
    if (post_control.valid && post_control.destination_kind == D_PRIOR) begin
      prior_rhs[post_control.destination[2:0]] <= 32'(shifted);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_ready <= '0;
    end else if (start) begin
      prior_ready <= '0;
    end else if (post_control.valid && post_control.destination_kind == D_PRIOR) begin
      prior_ready[post_control.destination[2:0]] <= 1'b1;
    end
  end

  assign pipeline_empty = !issue_control.valid && !control_delay[0].valid && !control_delay[1].valid
                          && !control_delay[2].valid && !post_control.valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      pose_out <= '0;
    end else begin
      done <= 1'b0;
      if (engine == E_DRAIN && pipeline_empty) begin
        done <= 1'b1;
        pose_out.valid <= pose_in.valid;
        pose_out.r <= update_enable ? next_r : pose_in.r;
        pose_out.t <= update_enable ? next_t : pose_in.t;
      end
    end
  end

endmodule
