// Unit bench of the hypothesis unit against vectors of the reference model.
module cvo_hypothesis_tb;

  import cvo_pkg::*;

  localparam int MAX_FRAMES = 256;
  localparam int MAX_TRACKS = 65536;
  localparam int MAX_HYPOTHESES = 16384;
  localparam int FRAME_BITS = 90;
  localparam int TRACK_BITS = 125;
  localparam int EXPECTED_BITS = 232;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  config_t cfg;
  logic frame_start = 1'b0;
  logic [9:0] track_count = '0;
  logic start = 1'b0;
  logic slot_odd = 1'b0;
  logic rd_req;
  logic [8:0] rd_index;
  logic rd_valid;
  point_t rd_point;
  pair_t rd_pair;
  logic hyp_valid;
  pose_t hyp_out;

  logic [FRAME_BITS-1:0] frames [MAX_FRAMES];
  logic [TRACK_BITS-1:0] tracks [MAX_TRACKS];
  logic [EXPECTED_BITS-1:0] expected [MAX_HYPOTHESES];

  int frame_count;
  int track_base;
  int hypothesis_base;
  int hypothesis_count;
  int errors = 0;
  int checked = 0;
  int cycle = 0;
  int start_cycle = 0;
  int current = -1;
  int latency = -1;
  int reads = 0;
  int results = 0;
  pose_t held;

  logic [3:0] pipe_valid = '0;
  logic [8:0] pipe_index [4];

  cvo_hypothesis dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg(cfg),
    .frame_start(frame_start),
    .track_count(track_count),
    .start(start),
    .slot_odd(slot_odd),
    .rd_req(rd_req),
    .rd_index(rd_index),
    .rd_valid(rd_valid),
    .rd_point(rd_point),
    .rd_pair(rd_pair),
    .hyp_valid(hyp_valid),
    .hyp_out(hyp_out)
  );

  always #5 clk = ~clk;

  // free-running slot parity
  always @(posedge clk) begin
    slot_odd <= ~slot_odd;
  end

  // memory with the read latency of the broadcast chain
  always @(posedge clk) begin
    pipe_valid <= {pipe_valid[2:0], rd_req};
    pipe_index[0] <= rd_index;
    for (int k = 1; k < 4; k++) begin
      pipe_index[k] <= pipe_index[k - 1];
    end
  end

  assign rd_valid = pipe_valid[3];
  assign rd_point = point_t'({3'b000, tracks[track_base + int'(pipe_index[3])][124:64]});
  assign rd_pair = pair_t'(tracks[track_base + int'(pipe_index[3])][63:0]);

  // checks on every cycle
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      if (rd_req) begin
        if (!slot_odd) begin
          $error("read request outside an odd slot in cycle %0d", cycle);
          errors++;
        end
        if (current < 0 || reads >= 3) begin
          $error("unexpected read request in cycle %0d", cycle);
          errors++;
        end else if (rd_index != expected[hypothesis_base + current][205 + 9 * reads +: 9]) begin
          $error("hypothesis %0d read %0d: index %0d, expected %0d", current, reads, rd_index,
                 expected[hypothesis_base + current][205 + 9 * reads +: 9]);
          errors++;
        end
        reads <= reads + 1;
      end
      if (hyp_valid) begin
        if (current < 0 || results != current) begin
          $error("result without a hypothesis in cycle %0d", cycle);
          errors++;
        end else begin
          if (latency < 0) begin
            latency <= cycle - start_cycle;
          end else if (cycle - start_cycle != latency) begin
            $error("hypothesis %0d: result %0d cycles after start, before %0d", current,
                   cycle - start_cycle, latency);
            errors++;
          end
          if (reads != 3) begin
            $error("hypothesis %0d: %0d reads", current, reads);
            errors++;
          end
          if (cycle - start_cycle >= HYP_CYCLES) begin
            $error("hypothesis %0d: result after the next start", current);
            errors++;
          end
          if (hyp_out !== pose_t'(expected[hypothesis_base + current][204:0])) begin
            $error("hypothesis %0d: pose %h, expected %h", hypothesis_base + current, hyp_out,
                   expected[hypothesis_base + current][204:0]);
            errors++;
          end
          checked++;
        end
        results <= results + 1;
        held <= hyp_out;
      end else if (results != 0 && hyp_out !== held) begin
        $error("pose changed without hyp_valid in cycle %0d", cycle);
        errors++;
      end
    end
  end

  initial begin
    string path;
    logic [FRAME_BITS-1:0] header;
    int gap;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors given");
    end
    if (!$value$plusargs("frames=%d", frame_count)) begin
      $fatal(1, "no +frames given");
    end
    $readmemh({path, "_frames.hex"}, frames);
    $readmemh({path, "_tracks.hex"}, tracks);
    $readmemh({path, "_expected.hex"}, expected);

    cfg = '0;
    track_base = 0;
    hypothesis_base = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int f = 0; f < frame_count; f++) begin
      header = frames[f];
      cfg.focal = header[89:74];
      cfg.baseline = header[73:58];
      cfg.seed = header[57:26];
      cfg.hypotheses = header[15:9];
      track_count = header[25:16];
      hypothesis_count = int'(header[15:9]);
      gap = int'(header[8:1]);

      // Inputs change at the falling edge to keep clear of the sampling edge.
      // The first start comes at least gap cycles after the frame start, with
      // the slot parity that the vector asks for.
      @(negedge clk);
      frame_start = 1'b1;
      @(negedge clk);
      frame_start = 1'b0;
      repeat (gap) begin
        @(negedge clk);
      end
      while (slot_odd != header[0]) begin
        @(negedge clk);
      end

      results = 0;
      for (int h = 0; h < hypothesis_count; h++) begin
        for (int c = 0; c < HYP_CYCLES; c++) begin
          if (c != 0) begin
            @(negedge clk);
          end
          start = (c == 0);
          if (c == 0) begin
            current = h;
            start_cycle = cycle;
            reads = 0;
          end
        end
      end
      @(negedge clk);
      start = 1'b0;
      if (results != hypothesis_count) begin
        $error("frame %0d: %0d results for %0d hypotheses", f, results, hypothesis_count);
        errors++;
      end
      current = -1;
      track_base += int'(header[25:16]);
      hypothesis_base += hypothesis_count;
    end

    $display("hyp_valid %0d cycles after start, starts %0d cycles apart", latency, HYP_CYCLES);
    $display("%0d hypotheses compared in %0d frames, %0d errors", checked, frame_count, errors);
    if (errors != 0 || checked != hypothesis_base) begin
      $display("FAIL");
      $fatal(1, "hypothesis bench failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
