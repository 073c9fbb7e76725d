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

  localparam int REGISTERS = 33;
  localparam int OPERAND_WORDS = 21;
  localparam logic signed [31:0] PIVOT_FLOOR = 32'sd65536;

  // Register file addresses. The words that the second operand reads come
  // first (T and A below the diagonal, then row 6 for b and y), then the
  // diagonal, then L. A word is shared wherever its first value is dead
  // before the second is written: z_j replaces y_j, L_j+1,j replaces
  // diagonal j once the reciprocal has read it, and four entries of column
  // j of L replace entries of T rows 1 to 3, whose last reads are the T
  // terms of column j.
  function automatic logic [5:0] t_address(input logic [2:0] row, input logic [2:0] column);
    int r;
    int c;
    r = int'(row);
    c = int'(column);
    if (r == 6) begin
      return 6'(15 + c);
    end
    if (r == c) begin
      return 6'(21 + r);
    end
    return 6'((r * (r - 1)) / 2 + c);
  endfunction

  function automatic logic [5:0] l_address(input logic [2:0] row, input logic [2:0] column);
    if (row == 3'd6) begin
      return 6'(15 + int'(column));
    end
    if (row == column + 3'd1) begin
      return 6'(21 + int'(column));
    end
    case ({row, column})
      {3'd2, 3'd0}: return 6'd27;
      {3'd3, 3'd0}: return 6'd28;
      {3'd4, 3'd0}: return 6'd29;
      {3'd5, 3'd0}: return 6'd30;
      {3'd4, 3'd1}: return 6'd31;
      {3'd5, 3'd1}: return 6'd32;
      {3'd3, 3'd1}: return t_address(3'd1, 3'd0);
      {3'd4, 3'd2}: return t_address(3'd2, 3'd0);
      {3'd5, 3'd2}: return t_address(3'd2, 3'd1);
      default: return t_address(3'd3, 3'd0);
    endcase
  endfunction

  // f delta, in words of L that are written only after the walk
  function automatic logic [5:0] prior_address(input logic [2:0] row);
    return 6'(27 + int'(row));
  endfunction

  // words that the walk writes, pending from the start
  function automatic logic [REGISTERS-1:0] walk_words();
    logic [REGISTERS-1:0] words;
    words = '0;
    for (int c = 0; c < 6; c++) begin
      for (int r = c; r < 7; r++) begin
        words[t_address(3'(r), 3'(c))] = 1'b1;
      end
    end
    return words;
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
      if (front_count == 6'd45) begin
        front_active <= 1'b0;
      end
    end
  end

  // diagonal being scanned
  logic [2:0] diagonal_index;

  assign diagonal_index = 3'(front_count - 6'd1);

  logic signed [4:0] exponent [6];

  // Walk counters, column by column, A then b. The walk waits for the
  // prior's right-hand side to be written into row 6 first.
  logic diagonal_active;
  logic walk_active;
  logic [2:0] walk_row;
  logic [2:0] walk_column;
  logic walk_rhs;

  assign diagonal_active = front_active && front_count <= 6'd6;
  assign walk_active = front_active && front_count >= 6'd17 && front_count <= 6'd43;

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

  // register file, with the words that the walk reads for the prior
  logic signed [31:0] registers [REGISTERS];
  logic signed [31:0] prior_words [6];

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
      front_prior = 49'(prior_words[walk_column]);
      walk_shift = 6'(exponent[walk_column]);
    end else begin
      front_address = sum_address(walk_column, walk_row);
      front_prior = (walk_row == walk_column) ? 49'({prior_weight[walk_column], 4'd0}) : 49'sd0;
      walk_shift = 6'(exponent[walk_row]) + 6'(exponent[walk_column]);
    end
  end

  assign front_value = 49'(signed'(sums[front_address])) + front_prior;

  // second stage, for the diagonals and the walk
  logic diagonal_stage_valid;
  logic [2:0] diagonal_stage_index;
  logic walk_stage_valid;
  logic signed [48:0] walk_value;
  logic signed [5:0] walk_stage_shift;
  logic [5:0] walk_stage_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diagonal_stage_valid <= 1'b0;
      walk_stage_valid <= 1'b0;
    end else begin
      diagonal_stage_valid <= diagonal_active;
      walk_stage_valid <= walk_active;
    end
  end

  always_ff @(posedge clk) begin
    walk_value <= front_value;
    diagonal_stage_index <= diagonal_index;
    walk_stage_shift <= walk_shift;
    walk_stage_address <= walk_rhs ? t_address(3'd6, walk_column) : t_address(walk_row, walk_column);
  end

  // bits below the sign
  logic [5:0] value_length;

  always_comb begin
    value_length = '0;
    for (int b = 0; b < 48; b++) begin
      if (walk_value[b] != walk_value[48]) begin
        value_length = 6'(b + 1);
      end
    end
  end

  // scaling exponents from the diagonals
  logic [5:0] diagonal_length;
  logic signed [6:0] length_offset;

  assign diagonal_length = walk_value[48] ? 6'd0 : value_length;
  assign length_offset = 7'(diagonal_length) - 7'sd29;

  always_ff @(posedge clk) begin
    if (diagonal_stage_valid) begin
      exponent[diagonal_stage_index] <= 5'(length_offset >>> 1);
    end
  end

  // Shift right by the exponent sum, or left when it is negative, as one
  // right shift of the value moved up by the largest left shift (30). The
  // result fits in 32 bits exactly when the bits below the sign, less the
  // shift, number 31 or fewer, so only the low 32 bits are shifted.
  logic signed [79:0] walk_raised;
  logic [5:0] walk_amount;
  logic signed [79:0] walk_wide;
  logic signed [7:0] walk_headroom;
  logic signed [31:0] walk_result;

  assign walk_raised = 80'(walk_value) <<< 30;
  assign walk_amount = 6'(walk_stage_shift + 6'sd30);
  assign walk_wide = walk_raised >>> walk_amount;
  assign walk_headroom = 8'(value_length) - 8'(walk_stage_shift);

  always_comb begin
    if (walk_headroom <= 8'sd31) begin
      walk_result = walk_wide[31:0];
    end else if (walk_value[48]) begin
      walk_result = 32'sh80000000;
    end else begin
      walk_result = 32'sh7fffffff;
    end
  end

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
    B_INVERSE,
    B_ROTATION,
    B_TRANSLATION,
    B_DELTA,
    B_WEIGHT,
    B_SHIFT_22,
    B_SHIFT_16,
    B_SHIFT_23,
    B_ZERO
  } source_t;

  typedef enum logic [1:0] {
    A_REGISTER,
    A_FOCAL,
    A_SHIFT_30
  } source_a_t;

  typedef enum logic [1:0] {
    D_REGISTER,
    D_ROTATION,
    D_TRANSLATION
  } destination_t;

  engine_t engine;
  logic [2:0] column;
  logic [2:0] row;
  logic [2:0] term;
  logic [1:0] update_row;
  logic [1:0] update_column;

  logic signed [31:0] operand_words [OPERAND_WORDS];
  logic [REGISTERS-1:0] pending;

  // last reciprocal, a pivot's or the focal length's, as the divider holds it
  logic [23:0] inverse;
  logic [4:0] inverse_shift;
  logic inverse_ready;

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

  assign step_exponent = 7'(inverse_shift) - 7'sd15 - 7'(exponent[row]) - ((row < 3'd3) ? 7'sd15 : 7'sd24);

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
        destination = prior_address(row);
      end
      E_PRIOR_WEIGHT: begin
        want = 1'b1;
        address_a = prior_address(row);
        source_b = B_WEIGHT;
        destination = t_address(3'd6, row);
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
        source_b = B_INVERSE;
        destination = l_address(row, column);
        post_shift = ((row == 3'd6) ? 6'd38 : 6'd31) - 6'(inverse_shift);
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
        source_b = B_INVERSE;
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
        if (term != 3'd0 && !update_enable) begin
          source_b = B_ZERO;
        end
      end
      E_TRANSLATION: begin
        want = 1'b1;
        first = (term == 3'd0);
        last = (term == 3'd3);
        destination = 6'(9 + update_row);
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
        if (term != 3'd0 && !update_enable) begin
          source_b = B_ZERO;
        end
      end
      default: begin
      end
    endcase
  end

  // Stall on a result in flight. A register write lands 5 cycles after its
  // term issues. The prior's terms issue in cycles 1 to 12 and the walk
  // writes in cycles 18 to 44, so no other register term issues before
  // cycle 40 and the write port is never contested.
  logic ready;

  always_comb begin
    ready = (source_a != A_REGISTER) || !pending[address_a];
    if (source_b == B_REGISTER && pending[address_b]) begin
      ready = 1'b0;
    end
    if (source_b == B_INVERSE && !inverse_ready) begin
      ready = 1'b0;
    end
    if (destination_kind == D_REGISTER && front_active && front_count >= 6'd13 && front_count <= 6'd39) begin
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

  // Every term that reads a reciprocal issues before the next division
  // starts, so the divider's own result registers serve the six pivots and
  // the focal length.
  assign inverse = divider_quotient;
  assign inverse_shift = divider_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inverse_ready <= 1'b0;
    end else if (start || divider_start) begin
      inverse_ready <= 1'b0;
    end else if (divider_done) begin
      inverse_ready <= 1'b1;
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
  always_comb begin
    for (int n = 0; n < OPERAND_WORDS; n++) begin
      operand_words[n] = registers[n];
    end
    for (int n = 0; n < 6; n++) begin
      prior_words[n] = registers[t_address(3'd6, 3'(n))];
    end
  end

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
      B_INVERSE: operand_b = $signed({8'd0, inverse}) <<< scale_up;
      B_ROTATION: operand_b = 32'($signed(pose_in.r[pose_index]));
      B_TRANSLATION: operand_b = 32'($signed(pose_in.t[pose_index[1:0]]));
      B_DELTA: operand_b = 32'(delta[row]);
      B_WEIGHT: operand_b = $signed({16'd0, prior_weight[row]});
      B_SHIFT_22: operand_b = 32'sd4194304;
      B_SHIFT_16: operand_b = 32'sd65536;
      B_SHIFT_23: operand_b = 32'sd8388608;
      B_ZERO: operand_b = '0;
      default: operand_b = operand_words[address_b[4:0]];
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

  // Write back, saturated to 16 bits for R, 20 for t and 32 otherwise. As in
  // the walk, the fit is decided from the bits below the sign, so only the
  // low 32 bits are shifted.
  logic signed [67:0] shifted;
  logic [6:0] accumulator_length;
  logic signed [7:0] result_headroom;
  logic signed [7:0] result_limit;
  logic signed [31:0] result_high;
  logic signed [31:0] result;

  assign shifted = accumulator >>> post_control.post_shift;

  always_comb begin
    accumulator_length = '0;
    for (int b = 0; b < 67; b++) begin
      if (accumulator[b] != accumulator[67]) begin
        accumulator_length = 7'(b + 1);
      end
    end
  end

  assign result_headroom = 8'(accumulator_length) - 8'(post_control.post_shift);

  always_comb begin
    case (post_control.destination_kind)
      D_ROTATION: begin
        result_limit = 8'sd15;
        result_high = 32'sd32767;
      end
      D_TRANSLATION: begin
        result_limit = 8'sd19;
        result_high = 32'sd524287;
      end
      default: begin
        result_limit = 8'sd31;
        result_high = 32'sh7fffffff;
      end
    endcase
    if (result_headroom <= result_limit) begin
      result = shifted[31:0];
    end else if (accumulator[67]) begin
      result = ~result_high;
    end else begin
      result = result_high;
    end
  end

  // One write port, shared by the front end and the sequencer. The updated
  // pose goes to words 0 to 11, whose entries of T are no longer read.
  logic write_register;
  logic write_enable;
  logic [5:0] write_address;
  logic signed [31:0] write_data;

  assign write_register = post_control.valid;
  assign write_enable = walk_stage_valid || write_register;
  assign write_address = walk_stage_valid ? walk_stage_address : post_control.destination;

  assign write_data = walk_stage_valid ? walk_result : result;

  // The state is unknown after power-up until the clear has acted, so it is
  // judged only while the clear is known to be released.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      assert (!(walk_stage_valid && write_register));
    end
  end

  // The register file is written only during a solve, so its clock is gated
  // by the write enable. The scan step joins the test enable of every gate to
  // scan_en.
  logic registers_clk;

  cvo_clock_gate u_registers_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(1'b0),
    .gated_clk(registers_clk)
  );

  always_ff @(posedge registers_clk) begin
    for (int n = 0; n < REGISTERS; n++) begin
      if (write_enable && write_address == 6'(n)) begin
        registers[n] <= write_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start) begin
      pending <= walk_words();
    end else begin
      for (int n = 0; n < REGISTERS; n++) begin
        if (write_enable && write_address == 6'(n)) begin
          pending[n] <= 1'b0;
        end
        if (issue && first && destination_kind == D_REGISTER && destination == 6'(n)) begin
          pending[n] <= 1'b1;
        end
      end
    end
  end

  // The walk runs at a fixed pace, so the prior's right-hand side must be
  // written when it reaches the first right-hand side.
  always_ff @(posedge clk) begin
    if (walk_active && walk_rhs) begin
      assert (!pending[t_address(3'd6, walk_column)]);
    end
  end

  assign pipeline_empty = !issue_control.valid && !control_delay[0].valid && !control_delay[1].valid
                          && !control_delay[2].valid && !post_control.valid;

  // The pose is written once a solve, on a gate that the end of the drain
  // opens. The gate also stays open in reset, as the root gates do, so that a
  // simulation that sees no reset edge still clears the pose.
  logic finished;
  logic pose_clk;

  assign finished = (engine == E_DRAIN) && pipeline_empty;

  cvo_clock_gate u_pose_gate (
    .clk(clk),
    .enable(finished || !rst_n),
    .test_enable(1'b0),
    .gated_clk(pose_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= finished;
    end
  end

  // With update_enable low every step term is multiplied by zero, so the
  // update rounds back to pose_in itself. update_enable is therefore read
  // during the update and must be held through the solve.
  always_ff @(posedge pose_clk or negedge rst_n) begin
    if (!rst_n) begin
      pose_out <= '0;
    end else begin
      if (finished) begin
        pose_out.valid <= pose_in.valid;
        for (int i = 0; i < 9; i++) begin
          pose_out.r[i] <= registers[i][15:0];
        end
        for (int i = 0; i < 3; i++) begin
          pose_out.t[i] <= registers[9 + i][19:0];
        end
      end
    end
  end

endmodule
