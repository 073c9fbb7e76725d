// Unit testbench for cvo_lane, driven by vectors from the reference model.
module cvo_lane_tb;

  import cvo_pkg::*;

  localparam int LATENCY = 34;
  localparam int STIMULUS_WIDTH = 4 + 9 + 64 + 64 + $bits(pose_t);
  localparam int EXPECT_WIDTH = 9 + 32 + 60 + 24 + 64;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_TRACKS = 16384;
  localparam int MAX_PASSES = 8192;

  logic clk;
  logic rst_n;
  config_t cfg;
  logic hyp_load;
  pose_t hyp_in;
  logic in_valid;
  logic in_first;
  logic in_last;
  logic [8:0] in_index;
  point_t in_point;
  pair_t in_pair;
  logic count_valid;
  logic [9:0] count;
  logic out_valid;
  logic [8:0] out_index;
  residual_t out_residual;
  mm_t [2:0] out_q;
  logic [23:0] out_inv_z;
  coord_t [3:0] out_error;

  logic [STIMULUS_WIDTH-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_WIDTH-1:0] expected [MAX_TRACKS];
  logic [15:0] expected_count [MAX_PASSES];
  logic [$bits(config_t)-1:0] config_word [1];

  int cycles;
  int tracks;
  int passes;
  int cycle;
  int track_out;
  int pass_out;
  int failures;
  int issue_cycle [$];

  cvo_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .hyp_load(hyp_load),
    .hyp_in(hyp_in),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_last(in_last),
    .in_index(in_index),
    .in_point(in_point),
    .in_pair(in_pair),
    .count_valid(count_valid),
    .count(count),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_residual(out_residual),
    .out_q(out_q),
    .out_inv_z(out_inv_z),
    .out_error(out_error)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  // vectors
  initial begin
    string prefix;
    if (!$value$plusargs("vectors=%s", prefix)) begin
      $fatal(1, "no +vectors=PREFIX given");
    end
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("tracks=%d", tracks) || !$value$plusargs("passes=%d", passes)) begin
      $fatal(1, "no +cycles, +tracks or +passes given");
    end
    $readmemh({prefix, "_config.hex"}, config_word);
    $readmemh({prefix, "_stimulus.hex"}, stimulus);
    $readmemh({prefix, "_expected.hex"}, expected);
    $readmemh({prefix, "_count.hex"}, expected_count);
  end

  // stimulus, one line a cycle
  initial begin
    rst_n = 1'b0;
    hyp_load = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_index = '0;
    in_point = '0;
    in_pair = '0;
    hyp_in = '0;
    cfg = '0;
    failures = 0;
    track_out = 0;
    pass_out = 0;
    cycle = 0;
    #1;
    cfg = config_word[0];
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < cycles + LATENCY + 8; c++) begin
      if (c < cycles) begin
        {hyp_load, in_valid, in_first, in_last, in_index, in_point, in_pair, hyp_in} = stimulus[c];
      end else begin
        {hyp_load, in_valid, in_first, in_last} = '0;
      end
      if (in_valid) begin
        issue_cycle.push_back(cycle);
      end
      @(posedge clk);
      #1;
      cycle++;
    end

    if (track_out != tracks) begin
      $error("tracks out %0d, expected %0d", track_out, tracks);
      failures++;
    end
    if (pass_out != passes) begin
      $error("counts out %0d, expected %0d", pass_out, passes);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL cvo_lane: %0d mismatches in %0d tracks", failures, tracks);
    end
    $display("PASS cvo_lane: %0d tracks, %0d passes", tracks, passes);
    $finish;
  end

  // output checks, sampled before the clock edge
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [EXPECT_WIDTH-1:0] seen;
      int issued;
      seen = {out_index, out_residual, out_q, out_inv_z, out_error};
      if (issue_cycle.size() == 0) begin
        $error("output with no track in flight at cycle %0d", cycle);
        failures++;
      end else begin
        issued = issue_cycle.pop_front();
        if (cycle - issued != LATENCY) begin
          $error("track %0d latency %0d", track_out, cycle - issued);
          failures++;
        end
      end
      if (seen !== expected[track_out]) begin
        if (failures < 10) begin
          $error("track %0d: got %h expected %h", track_out, seen, expected[track_out]);
        end
        failures++;
      end
      track_out++;
    end
    if (rst_n && count_valid) begin
      if (!out_valid) begin
        $error("count without its last track at cycle %0d", cycle);
        failures++;
      end
      if ({6'b0, count} !== expected_count[pass_out]) begin
        if (failures < 10) begin
          $error("pass %0d: count %0d expected %0d", pass_out, count, expected_count[pass_out]);
        end
        failures++;
      end
      pass_out++;
    end
  end

endmodule
