// Unit bench of the refinement and solver against the reference model
module cvo_refine_tb;

  localparam int MAX_PASSES = 1024;
  localparam int MAX_TRACKS = 65536;
  localparam int TRACK_BITS = 167;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = !clk;

  cvo_pkg::config_t cfg;
  cvo_pkg::odometry_t odo;
  cvo_pkg::pose_t pose_in;
  logic pass_start = 1'b0;
  logic in_valid = 1'b0;
  logic [8:0] in_index = '0;
  cvo_pkg::mm_t [2:0] in_q;
  logic [23:0] in_inv_z;
  cvo_pkg::coord_t [3:0] in_error;
  logic res_rd_en;
  logic [8:0] res_rd_addr;
  cvo_pkg::residual_t res_rd_data;
  logic solve_start = 1'b0;
  logic update_enable = 1'b0;
  logic solve_done;
  cvo_pkg::pose_t pose_out;

  cvo_refine dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .odo(odo),
    .pose_in(pose_in),
    .pass_start(pass_start),
    .in_valid(in_valid),
    .in_index(in_index),
    .in_q(in_q),
    .in_inv_z(in_inv_z),
    .in_error(in_error),
    .res_rd_en(res_rd_en),
    .res_rd_addr(res_rd_addr),
    .res_rd_data(res_rd_data),
    .solve_start(solve_start),
    .update_enable(update_enable),
    .solve_done(solve_done),
    .pose_out(pose_out)
  );

  // vectors
  logic [98:0] pass_config [MAX_PASSES];
  logic [119:0] pass_odometry [MAX_PASSES];
  logic [204:0] pass_pose [MAX_PASSES];
  logic [31:0] pass_info [MAX_PASSES];
  logic [TRACK_BITS-1:0] tracks [MAX_TRACKS];
  logic [47:0] expected_sums [MAX_PASSES * 27];
  logic [204:0] expected_pose [MAX_PASSES];
  logic [31:0] pass_count [1];

  // residual memory, data only in the cycle the read is due
  logic [1:0] weights [512];
  logic [1:0] read_due;
  logic [8:0] read_address [2];

  always_ff @(posedge clk) begin
    read_due <= {read_due[0], res_rd_en};
    read_address[0] <= res_rd_addr;
    read_address[1] <= read_address[0];
  end

  always_comb begin
    if (read_due[1]) begin
      res_rd_data = '0;
      res_rd_data.weight = weights[read_address[1]];
      res_rd_data.inlier = (weights[read_address[1]] != 2'd0);
      res_rd_data.residual = 16'h1234;
    end else begin
      res_rd_data = '1;
    end
  end

  int errors = 0;
  int solve_cycles_max = 0;
  int solve_cycles_min = 1 << 30;

  // Cycles are counted at the clock edge, so the figures do not depend on
  // the order in which the simulator runs the bench's processes.
  int cycle = 0;
  int last_track_cycle = 0;
  int start_cycle = 0;
  int solve_length = 0;
  int done_count = 0;
  int current_pass = 0;
  logic check_sums = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (in_valid) begin
      last_track_cycle <= cycle;
    end
    if (solve_start) begin
      start_cycle <= cycle;
      if (cycle - last_track_cycle != 12) begin
        $display("Error: pass %0d: solve_start %0d cycles after the last track", current_pass, cycle - last_track_cycle);
        errors++;
      end
    end
    check_sums <= solve_start;

    // the sums as the solver reads them, one cycle after solve_start
    if (check_sums) begin
      for (int n = 0; n < 27; n++) begin
        if (dut.sums[n] !== expected_sums[current_pass * 27 + n]) begin
          $display("Error: pass %0d sum %0d: got %h expected %h", current_pass, n, dut.sums[n],
                   expected_sums[current_pass * 27 + n]);
          errors++;
        end
      end
    end
    if (solve_done) begin
      solve_length <= cycle - start_cycle;
      done_count <= done_count + 1;
    end
  end

  task automatic drive_noise();
    in_q[0] <= 20'($urandom);
    in_q[1] <= 20'($urandom);
    in_q[2] <= 20'($urandom);
    in_inv_z <= 24'($urandom);
    in_error <= {$urandom, $urandom};
    in_index <= 9'($urandom);
  endtask

  task automatic run_pass(input int p, input int first_track);
    int count;
    int cycles;
    int idle;
    int done_before;
    logic [TRACK_BITS-1:0] track;
    cvo_pkg::pose_t expected;

    count = int'(pass_info[p][15:0]);
    current_pass = p;
    cfg <= pass_config[p];
    odo <= pass_odometry[p];
    pose_in <= pass_pose[p];
    update_enable <= pass_info[p][16];
    for (int t = 0; t < count; t++) begin
      track = tracks[first_track + t];
      weights[track[156:148]] = track[158:157];
    end
    @(posedge clk);
    pass_start <= 1'b1;
    @(posedge clk);
    pass_start <= 1'b0;

    // tracks, each gap at least three idle cycles
    for (int t = 0; t < count; t++) begin
      track = tracks[first_track + t];
      in_valid <= 1'b1;
      in_index <= track[156:148];
      in_q[2] <= track[147:128];
      in_q[1] <= track[127:108];
      in_q[0] <= track[107:88];
      in_inv_z <= track[87:64];
      in_error <= track[63:0];
      @(posedge clk);
      in_valid <= 1'b0;
      idle = (t == count - 1) ? 3 : 3 + int'(track[166:159]);
      for (int g = 0; g < idle; g++) begin
        drive_noise();
        @(posedge clk);
      end
    end

    // solve 12 cycles after the last track
    for (int g = 3; g < 11; g++) begin
      drive_noise();
      @(posedge clk);
    end
    done_before = done_count;
    solve_start <= 1'b1;
    @(posedge clk);
    solve_start <= 1'b0;

    cycles = 0;
    while (done_count == done_before && cycles < 2000) begin
      @(posedge clk);
      #1;
      cycles++;
    end
    cycles = (done_count == done_before) ? cycles : solve_length;
    if (cycles > cvo_pkg::SOLVE_CYCLES) begin
      $display("Error: pass %0d: solve took %0d cycles", p, cycles);
      errors++;
    end
    if (cycles > solve_cycles_max) begin
      solve_cycles_max = cycles;
    end
    if (cycles < solve_cycles_min) begin
      solve_cycles_min = cycles;
    end
    expected = expected_pose[p];
    if (pose_out !== expected) begin
      $display("Error: pass %0d pose: got %h expected %h", p, pose_out, expected);
      errors++;
    end
  endtask

  initial begin
    string prefix;
    int first_track;

    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "no +vectors given");
    end
    $readmemh({prefix, "_count.hex"}, pass_count);
    $readmemh({prefix, "_config.hex"}, pass_config);
    $readmemh({prefix, "_odometry.hex"}, pass_odometry);
    $readmemh({prefix, "_pose.hex"}, pass_pose);
    $readmemh({prefix, "_info.hex"}, pass_info);
    $readmemh({prefix, "_tracks.hex"}, tracks);
    $readmemh({prefix, "_sums.hex"}, expected_sums);
    $readmemh({prefix, "_result.hex"}, expected_pose);
    if (pass_count[0] == 0 || pass_count[0] > MAX_PASSES) begin
      $fatal(1, "bad pass count %0d", pass_count[0]);
    end

    drive_noise();
    cfg = '0;
    odo = '0;
    pose_in = '0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    first_track = 0;
    for (int p = 0; p < int'(pass_count[0]); p++) begin
      run_pass(p, first_track);
      first_track += int'(pass_info[p][15:0]);
    end

    $display("passes %0d, solve %0d to %0d cycles, errors %0d", pass_count[0], solve_cycles_min, solve_cycles_max, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
