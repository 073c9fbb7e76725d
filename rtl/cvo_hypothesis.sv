// Hypothesis unit: one three-point rigid motion every HYP_CYCLES cycles.
// At each start we take the three indices drawn in advance, read their points
// and current pairs in the first three odd slots, and step a fixed program
// (cvo_hyp_program) over the shared datapath. The program triangulates the
// pairs, builds the orthonormal frame of both triangles and forms R and t.
// The pose is registered with its valid flag and held, and hyp_valid pulses
// 187 cycles after the start cycle.
module cvo_hypothesis (
  input  logic clk,
  input  logic rst_n,
  input  cvo_pkg::config_t cfg,
  input  logic frame_start,
  input  logic [9:0] track_count,
  input  logic start,
  input  logic slot_odd,
  output logic rd_req,
  output logic [8:0] rd_index,
  input  logic rd_valid,
  input  cvo_pkg::point_t rd_point,
  input  cvo_pkg::pair_t rd_pair,
  output logic hyp_valid,
  output cvo_pkg::pose_t hyp_out
);

  logic [2:0][8:0] drawn;
  logic [2:0][8:0] indices;
  logic distinct;
  logic [1:0] requested;
  logic [1:0] received;
  logic [2:0] point_valid;
  logic [8:0][19:0] read_points;
  logic [8:0][15:0] read_pixels;

  logic [7:0] step;
  logic [7:0] next_step;
  logic [7:0] following_step;
  logic running;
  logic check_failed;
  logic failed;
  logic [11:0][23:0] results;
  cvo_pkg::rot_t [8:0] rotation;
  cvo_pkg::mm_t [2:0] translation;

  logic [5:0] alu_a;
  logic [5:0] alu_b;
  logic [2:0] alu_op;
  logic [4:0] alu_imm;
  logic [1:0] alu_width;
  logic div_start;
  logic sqrt_start;
  logic [4:0] unit_shift;
  logic [1:0] write0;
  logic [5:0] write0_reg;
  logic [5:0] mul_a;
  logic [5:0] mul_b;
  logic acc_enable;
  logic acc_first;
  logic acc_negate;
  logic write1;
  logic [5:0] write1_reg;
  logic [4:0] write1_shift;
  logic [1:0] write1_width;
  logic finish;

  // index draws
  cvo_hyp_lfsr lfsr (
    .clk(clk),
    .rst_n(rst_n),
    .seed(cfg.seed),
    .frame_start(frame_start),
    .track_count(track_count),
    .draw(start),
    .indices(drawn)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      indices <= drawn;
      distinct <= (drawn[0] != drawn[1]) && (drawn[0] != drawn[2]) && (drawn[1] != drawn[2]);
    end
  end

  // reads in the first three odd slots after the start cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= 2'd3;
    end else if (start) begin
      requested <= '0;
    end else if (rd_req) begin
      requested <= requested + 2'd1;
    end
  end

  assign rd_req = slot_odd && (requested != 2'd3);

  always_comb begin
    case (requested)
      2'd0: rd_index = indices[0];
      2'd1: rd_index = indices[1];
      default: rd_index = indices[2];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      received <= '0;
    end else if (start) begin
      received <= '0;
    end else if (rd_valid) begin
      received <= received + 2'd1;
    end
  end

  // read data: x, y, z and uL, vL, uR of each track in turn
  // Three reads a hypothesis load these words, so their clock is gated by the
  // read valid. The scan step joins the test enable of every gate to scan_en.
  logic read_clk;

  cvo_clock_gate u_read_gate (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(1'b0),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (rd_valid) begin
      point_valid[received] <= rd_point.valid;
      read_points[3 * received] <= rd_point.x;
      read_points[3 * received + 1] <= rd_point.y;
      read_points[3 * received + 2] <= rd_point.z;
      read_pixels[3 * received] <= rd_pair.left.u;
      read_pixels[3 * received + 1] <= rd_pair.left.v;
      read_pixels[3 * received + 2] <= rd_pair.right.u;
    end
  end

  // program step, held at 255 between hypotheses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 8'd255;
      running <= 1'b0;
    end else begin
      step <= next_step;
      if (start) begin
        running <= 1'b1;
      end else if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // The table looks up the following step from the register alone and takes
  // step 0 on start, so that start only drives the final select.
  assign following_step = (step == 8'd255) ? step : step + 8'd1;
  assign next_step = start ? 8'd0 : following_step;

  cvo_hyp_program program_table (
    .clk(clk),
    .restart(start),
    .step(following_step),
    .alu_a(alu_a),
    .alu_b(alu_b),
    .alu_op(alu_op),
    .alu_imm(alu_imm),
    .alu_width(alu_width),
    .div_start(div_start),
    .sqrt_start(sqrt_start),
    .unit_shift(unit_shift),
    .write0(write0),
    .write0_reg(write0_reg),
    .mul_a(mul_a),
    .mul_b(mul_b),
    .acc_enable(acc_enable),
    .acc_first(acc_first),
    .acc_negate(acc_negate),
    .write1(write1),
    .write1_reg(write1_reg),
    .write1_shift(write1_shift),
    .write1_width(write1_width),
    .finish(finish)
  );

  // The datapath is used only while the program runs, so its clock is gated
  // by the running flag. The program table stays on the unit's clock, and
  // its idle word writes nothing.
  logic datapath_clk;

  cvo_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(running),
    .test_enable(1'b0),
    .gated_clk(datapath_clk)
  );

  cvo_hyp_datapath datapath (
    .clk(datapath_clk),
    .focal(cfg.focal),
    .baseline(cfg.baseline),
    .read_points(read_points),
    .read_pixels(read_pixels),
    .alu_a(alu_a),
    .alu_b(alu_b),
    .alu_op(alu_op),
    .alu_imm(alu_imm),
    .alu_width(alu_width),
    .div_start(div_start),
    .sqrt_start(sqrt_start),
    .unit_shift(unit_shift),
    .write0(write0),
    .write0_reg(write0_reg),
    .mul_a(mul_a),
    .mul_b(mul_b),
    .acc_enable(acc_enable),
    .acc_first(acc_first),
    .acc_negate(acc_negate),
    .write1(write1),
    .write1_reg(write1_reg),
    .write1_shift(write1_shift),
    .write1_width(write1_width),
    .check_failed(check_failed),
    .results(results)
  );

  // a failed check, a repeated index or an invalid point empties the pose
  always_ff @(posedge clk) begin
    if (start) begin
      failed <= 1'b0;
    end else if (check_failed) begin
      failed <= 1'b1;
    end
  end

  // Icarus rejects a loop index into a member of a packed structure, so the
  // entries are gathered into plain arrays first.
  for (genvar k = 0; k < 9; k++) begin : g_rotation
    assign rotation[k] = results[k][15:0];
  end

  for (genvar k = 0; k < 3; k++) begin : g_translation
    assign translation[k] = results[9 + k][19:0];
  end

  // The pose is written once a hypothesis, on a gate that the last step opens.
  // The gate also stays open in reset, as the root gates do, so that a
  // simulation that sees no reset edge still clears the pose.
  logic pose_clk;

  cvo_clock_gate u_pose_gate (
    .clk(clk),
    .enable((finish && running) || !rst_n),
    .test_enable(1'b0),
    .gated_clk(pose_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_valid <= 1'b0;
    end else begin
      hyp_valid <= finish && running;
    end
  end

  always_ff @(posedge pose_clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_out <= '0;
    end else begin
      if (finish && running) begin
        if (distinct && (&point_valid) && !failed) begin
          hyp_out.valid <= 1'b1;
          hyp_out.r <= rotation;
          hyp_out.t <= translation;
        end else begin
          hyp_out <= '0;
        end
      end
    end
  end

endmodule
