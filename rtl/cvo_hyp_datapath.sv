// Shared datapath of the hypothesis unit, driven one control word a cycle.
// It holds the register file, an ALU with a bidirectional saturating shifter,
// a multiply-accumulate path on cvo_mult and the divide and square root units.
// Source codes 0 to 28 select registers, 32 to 37 the constants, 40 to 57 the
// read data and 63 zero. Each read port is wired only to the sources that the
// program reads through it, as the assembler checks.
module cvo_hyp_datapath (
  input  logic clk,
  input  logic [15:0] focal,
  input  logic [15:0] baseline,
  input  logic [8:0][19:0] read_points,
  input  logic [8:0][15:0] read_pixels,
  input  logic [5:0] alu_a,
  input  logic [5:0] alu_b,
  input  logic [2:0] alu_op,
  input  logic [4:0] alu_imm,
  input  logic [1:0] alu_width,
  input  logic div_start,
  input  logic sqrt_start,
  input  logic [4:0] unit_shift,
  input  logic [1:0] write0,
  input  logic [5:0] write0_reg,
  input  logic [5:0] mul_a,
  input  logic [5:0] mul_b,
  input  logic acc_enable,
  input  logic acc_first,
  input  logic acc_negate,
  input  logic write1,
  input  logic [5:0] write1_reg,
  input  logic [4:0] write1_shift,
  input  logic [1:0] write1_width,
  output logic check_failed,
  output logic [11:0][23:0] results
);

  localparam int REGISTERS = 29;
  localparam int CONSTANT_BASE = 32;
  localparam int READ_BASE = 40;

  localparam logic [2:0] OP_SUB = 3'd1;
  localparam logic [2:0] OP_SUBCHK = 3'd2;
  localparam logic [2:0] OP_ADD = 3'd3;
  localparam logic [2:0] OP_MAGOR = 3'd4;
  localparam logic [2:0] OP_NSH = 3'd5;

  localparam logic [1:0] WRITE_ALU = 2'd1;
  localparam logic [1:0] WRITE_DIV = 2'd2;

  logic signed [23:0] registers [REGISTERS];
  logic signed [23:0] sources [64];
  logic signed [23:0] alu_a_sources [64];
  logic signed [23:0] alu_b_sources [64];
  logic signed [23:0] mul_a_sources [64];

  // read data: points x, y, z of tracks 0 to 2, then uL, vL, uR of each
  localparam logic [63:0] POINTS = 64'h0001_FF00_0000_0000;
  localparam logic [63:0] LEFT_U = 64'h0092_0000_0000_0000;
  localparam logic [63:0] LEFT_V = 64'h0124_0000_0000_0000;
  localparam logic [63:0] RIGHT_U = 64'h0248_0000_0000_0000;
  localparam logic [63:0] ALU_A_USES = POINTS | LEFT_U | (64'd1 << 33) | (64'd1 << 36);
  localparam logic [63:0] ALU_B_USES = POINTS | RIGHT_U | (64'd1 << 37);
  localparam logic [63:0] MUL_A_USES = LEFT_U | LEFT_V | (64'd1 << 32) | (64'd1 << 34) | (64'd1 << 35);

  logic signed [23:0] operand_a;
  logic signed [23:0] operand_b;
  logic signed [23:0] alu_result;
  logic signed [23:0] difference;
  logic [23:0] magnitude_a;
  logic [23:0] magnitude_b;
  logic [4:0] length_a;
  logic signed [5:0] shift_amount;
  logic signed [47:0] shifted;
  logic signed [23:0] shift_result;

  logic signed [17:0] mul_operand_a;
  logic signed [23:0] mul_operand_b;
  logic signed [41:0] product;
  logic signed [49:0] accumulator;
  logic signed [49:0] addend;
  logic signed [49:0] scaled;
  logic signed [23:0] mul_result;

  logic [15:0] quotient;
  logic [15:0] root;
  logic signed [23:0] write0_data;

  // source select
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      sources[k] = '0;
    end
    for (int k = 0; k < REGISTERS; k++) begin
      sources[k] = registers[k];
    end
    for (int k = 0; k < 9; k++) begin
      sources[READ_BASE + k] = 24'(signed'(read_points[k]));
      sources[READ_BASE + 9 + k] = 24'(signed'(read_pixels[k]));
    end
    sources[CONSTANT_BASE] = 24'(focal);
    sources[CONSTANT_BASE + 1] = 24'(baseline);
    sources[CONSTANT_BASE + 2] = 24'd16384;
    sources[CONSTANT_BASE + 3] = 24'd43691;
    sources[CONSTANT_BASE + 4] = 24'd65535;
    sources[CONSTANT_BASE + 5] = 24'd6;
  end

  // port wiring
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      alu_a_sources[k] = (k < REGISTERS || ALU_A_USES[k]) ? sources[k] : '0;
      alu_b_sources[k] = (k < REGISTERS || ALU_B_USES[k]) ? sources[k] : '0;
      mul_a_sources[k] = (k < REGISTERS || MUL_A_USES[k]) ? sources[k] : '0;
    end
  end

  // operand registers
  always_ff @(posedge clk) begin
    operand_a <= alu_a_sources[alu_a];
    operand_b <= alu_b_sources[alu_b];
    mul_operand_a <= 18'(mul_a_sources[mul_a]);
    mul_operand_b <= (mul_b < 6'(REGISTERS)) ? registers[mul_b[4:0]] : '0;
  end

  // ALU
  assign difference = operand_a - operand_b;
  assign magnitude_a = operand_a ^ {24{operand_a[23]}};
  assign magnitude_b = operand_b ^ {24{operand_b[23]}};

  always_comb begin
    length_a = '0;
    for (int k = 0; k < 24; k++) begin
      if (magnitude_a[k]) begin
        length_a = 5'(k + 1);
      end
    end
  end

  // Clamp the amount to [-24, 23] so that a left shift of the 24-bit value
  // always fits the 48-bit window; saturation then decides the result.
  always_comb begin
    if (operand_b < -24) begin
      shift_amount = -6'sd24;
    end else if (operand_b > 23) begin
      shift_amount = 6'sd23;
    end else begin
      shift_amount = 6'(operand_b);
    end
  end

  assign shifted = $signed({operand_a, 24'd0}) >>> (6'd24 + 6'(shift_amount));

  cvo_hyp_saturate #(.WIDTH_IN(48)) shift_saturate (
    .value(shifted),
    .width(alu_width),
    .result(shift_result)
  );

  always_comb begin
    case (alu_op)
      OP_SUB, OP_SUBCHK: alu_result = difference;
      OP_ADD: alu_result = operand_a + operand_b;
      OP_MAGOR: alu_result = magnitude_a | magnitude_b;
      OP_NSH: alu_result = 24'(length_a) - 24'(alu_imm);
      default: alu_result = shift_result;
    endcase
  end

  assign check_failed = (write0 == WRITE_ALU) && (alu_op == OP_SUBCHK)
                        && (difference[23] || difference == '0);

  // divide and square root
  cvo_hyp_divider divider (
    .clk(clk),
    .start(div_start),
    .dividend(32'(operand_a) << unit_shift),
    .divisor(operand_b[15:0]),
    .quotient(quotient)
  );

  cvo_hyp_sqrt square_root (
    .clk(clk),
    .start(sqrt_start),
    .radicand(32'(operand_a) << unit_shift),
    .root(root)
  );

  // multiply and accumulate, first operands within 18 bits by construction
  cvo_mult #(
    .WIDTH_A(18),
    .WIDTH_B(24)
  ) multiplier (
    .clk(clk),
    .a(mul_operand_a),
    .b(mul_operand_b),
    .product(product)
  );

  assign addend = acc_negate ? -50'(product) : 50'(product);

  always_ff @(posedge clk) begin
    if (acc_enable) begin
      accumulator <= acc_first ? addend : accumulator + addend;
    end
  end

  assign scaled = accumulator >>> write1_shift;

  cvo_hyp_saturate #(.WIDTH_IN(50)) mul_saturate (
    .value(scaled),
    .width(write1_width),
    .result(mul_result)
  );

  // write ports, port 1 last
  always_comb begin
    case (write0)
      WRITE_ALU: write0_data = alu_result;
      WRITE_DIV: write0_data = 24'(quotient);
      default: write0_data = 24'(root);
    endcase
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < REGISTERS; k++) begin
      if (write0 != 2'd0 && write0_reg == 6'(k)) begin
        registers[k] <= write0_data;
      end
      if (write1 && write1_reg == 6'(k)) begin
        registers[k] <= mul_result;
      end
    end
  end

  // rotation in registers 0 to 8, translation in 9 to 11
  always_comb begin
    for (int k = 0; k < 12; k++) begin
      results[k] = registers[k];
    end
  end

endmodule
