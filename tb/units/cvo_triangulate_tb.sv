// Unit testbench for cvo_triangulate, driven by vectors from the reference model.
module cvo_triangulate_tb;

  import cvo_pkg::*;

  localparam int LATENCY = 18;
  localparam int STIMULUS_WIDTH = 1 + 9 + 32 + 32;
  localparam int EXPECT_WIDTH = 9 + 64;
  localparam int MAX_CYCLES = 65536;
  localparam int MAX_TRACKS = 65536;

  logic clk;
  logic rst_n;
  config_t cfg;
  logic in_valid;
  logic [8:0] in_index;
  pixel_t prev_left;
  pixel_t prev_right;
  logic out_valid;
  logic [8:0] out_index;
  point_t out_point;

  logic [STIMULUS_WIDTH-1:0] stimulus [MAX_CYCLES];
  logic [EXPECT_WIDTH-1:0] expected [MAX_TRACKS];
  logic [$bits(config_t)-1:0] config_word [1];

  int cycles;
  int tracks;
  int cycle;
  int track_out;
  int failures;
  int issue_cycle [$];

  cvo_triangulate dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .in_valid(in_valid),
    .in_index(in_index),
    .prev_left(prev_left),
    .prev_right(prev_right),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_point(out_point)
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
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("tracks=%d", tracks)) begin
      $fatal(1, "no +cycles or +tracks given");
    end
    $readmemh({prefix, "_config.hex"}, config_word);
    $readmemh({prefix, "_stimulus.hex"}, stimulus);
    $readmemh({prefix, "_expected.hex"}, expected);
  end

  // stimulus, one line a cycle
  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_index = '0;
    prev_left = '0;
    prev_right = '0;
    cfg = '0;
    failures = 0;
    track_out = 0;
    cycle = 0;
    #1;
    cfg = config_word[0];
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int c = 0; c < cycles + LATENCY + 8; c++) begin
      if (c < cycles) begin
        {in_valid, in_index, prev_left, prev_right} = stimulus[c];
      end else begin
        in_valid = 1'b0;
      end
      if (in_valid) begin
        issue_cycle.push_back(cycle);
      end
      @(posedge clk);
      #1;
      cycle++;
    end

    if (track_out != tracks) begin
      $error("points out %0d, expected %0d", track_out, tracks);
      failures++;
    end
    if (failures != 0) begin
      $fatal(1, "FAIL cvo_triangulate: %0d mismatches in %0d tracks", failures, tracks);
    end
    $display("PASS cvo_triangulate: %0d tracks", tracks);
    $finish;
  end

  // output checks, sampled before the clock edge
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      logic [EXPECT_WIDTH-1:0] seen;
      int issued;
      seen = {out_index, out_point};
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
  end

endmodule
