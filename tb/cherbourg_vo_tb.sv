// Top-level testbench of cherbourg_vo, self-checking against the reference model's cases
`timescale 1ns / 1ps

module cherbourg_vo_tb;

  // case library limits
  localparam int MAX_TRACKS = 4096;
  localparam int MAX_BEATS = 256;
  localparam int MAX_FRAMES = 32;
  localparam int MAX_CONFIG = 16;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT = 16'h0008;
  localparam logic [15:0] ADDR_FOCAL = 16'h000C;
  localparam logic [15:0] ADDR_BASELINE = 16'h0010;
  localparam logic [15:0] ADDR_HYPOTHESES = 16'h0014;
  localparam logic [15:0] ADDR_ITERATIONS = 16'h0018;
  localparam logic [15:0] ADDR_THRESHOLD = 16'h001C;
  localparam logic [15:0] ADDR_MIN_INLIERS = 16'h0020;
  localparam logic [15:0] ADDR_SEED = 16'h0024;
  localparam logic [15:0] ADDR_FRAMES = 16'h0028;
  localparam logic [15:0] ADDR_DROPPED = 16'h002C;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0030;

  localparam real HK_PERIOD_NS = 25.0;
  localparam real WATCHDOG_NS = 3.0e6;

  // ports
  // Both clocks start at 0 where they are declared. Set from X at time 0 instead, they give
  // a four-state simulator a falling edge that a two-state one does not see, and the
  // back-pressure block then draws one random number more.
  logic clk = 1'b0;
  logic rst_n;
  logic hk_clk = 1'b0;
  logic hk_rst_n;
  logic trk_valid;
  logic trk_ready;
  logic [127:0] trk_data;
  logic trk_last;
  logic [7:0] trk_frame;
  logic odo_valid;
  logic odo_ready;
  logic [63:0] odo_data;
  logic odo_last;
  logic res_valid;
  logic res_ready;
  logic [31:0] res_data;
  logic res_last;
  logic reg_req;
  logic reg_ack;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  cherbourg_vo dut (.*);

  // clocks
  real period_ns = 7.8125;

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the housekeeping clock starts at an odd offset so that its edges drift against clk
  initial begin
    hk_clk = 1'b0;
    #3.3;
    forever #(HK_PERIOD_NS / 2.0) hk_clk = ~hk_clk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
  end

  // case data, set A and the alternative set B
  logic [136:0] track_line [MAX_TRACKS];
  logic [64:0] odo_line [MAX_BEATS];
  logic [96:0] frame_line [MAX_FRAMES];
  logic [96:0] frame_line_b [MAX_FRAMES];
  logic [31:0] expected_a [MAX_FRAMES * 8];
  logic [31:0] expected_b [MAX_FRAMES * 8];
  logic [47:0] config_line [MAX_CONFIG];
  logic [47:0] config_line_b [MAX_CONFIG];
  int frame_count;
  int beat_count;
  int config_count;
  int result_row [MAX_FRAMES];

  // run state
  string test_name;
  int unsigned random_state = 32'h1234_5678;
  longint cycle;
  bit commit_expected;
  int results_done;
  int last_frame_cycles;
  int max_frame_cycles;
  int stall_percent_track;
  int stall_percent_odo;
  int ready_percent;
  bit hold_results;
  real busy_start_ns;
  real busy_end_ns;
  bit busy_started;

  // scoreboard entry: mode 0 fixed, 1 commit race, 2 frame after a race
  typedef struct {
    int frame_index;
    int mode;
    bit set_from;
    bit set_to;
    bit copied;
  } expectation_t;

  expectation_t pending [$];
  bit race_taken;
  bit last_visual;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", reason, cycle, $realtime);
    // $error also sets the simulator's exit status, which $finish alone leaves at 0
    $error("bench failed");
    $finish;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  // case loading
  task automatic load_case(input string name, input bit alternative);
    string path;
    path = {"tests/cases/", name, "/"};
    if (!alternative) begin
      foreach (track_line[i]) track_line[i] = '1;
      foreach (odo_line[i]) odo_line[i] = '1;
      foreach (frame_line[i]) frame_line[i] = '1;
      foreach (config_line[i]) config_line[i] = '1;
      foreach (expected_a[i]) expected_a[i] = '0;
      $readmemh({path, "tracks.hex"}, track_line);
      $readmemh({path, "odometry.hex"}, odo_line);
      $readmemh({path, "frames.hex"}, frame_line);
      $readmemh({path, "expected.hex"}, expected_a);
      $readmemh({path, "config.hex"}, config_line);
      frame_count = 0;
      while (frame_count < MAX_FRAMES && frame_line[frame_count] != '1) frame_count++;
      beat_count = 0;
      while (beat_count < MAX_BEATS && odo_line[beat_count] != '1) beat_count++;
      config_count = 0;
      while (config_count < MAX_CONFIG && config_line[config_count] != '1) config_count++;
      if (frame_count == 0 || beat_count == 0 || config_count == 0) begin
        fail({"case ", name, " is missing or empty"});
      end
      begin
        int row;
        row = 0;
        for (int f = 0; f < frame_count; f++) begin
          result_row[f] = frame_line[f][96] ? row : -1;
          if (frame_line[f][96]) row++;
        end
      end
    end else begin
      foreach (frame_line_b[i]) frame_line_b[i] = '1;
      foreach (config_line_b[i]) config_line_b[i] = '1;
      foreach (expected_b[i]) expected_b[i] = '0;
      $readmemh({path, "frames.hex"}, frame_line_b);
      $readmemh({path, "expected.hex"}, expected_b);
      $readmemh({path, "config.hex"}, config_line_b);
      if (frame_line_b[0] == '1) fail({"case ", name, " is missing or empty"});
    end
  endtask

  function automatic int frame_first(int f);
    return int'(frame_line[f][63:32]);
  endfunction

  function automatic int frame_records(int f);
    return int'(frame_line[f][31:16]);
  endfunction

  function automatic logic [7:0] frame_number(int f);
    return frame_line[f][7:0];
  endfunction

  // stream drivers

  // Inputs change a fifth of a period after the rising edge, never at it, because the
  // simulator may otherwise let a flop of the block take the new value at that edge.
  task automatic step();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic drive_track(input logic [136:0] line);
    while (chance(stall_percent_track)) step();
    trk_valid = 1'b1;
    trk_data = line[127:0];
    trk_frame = line[135:128];
    trk_last = line[136];
    do step(); while (!trk_taken);
    trk_valid = 1'b0;
  endtask

  task automatic drive_odo(input logic [64:0] line);
    while (chance(stall_percent_odo)) step();
    odo_valid = 1'b1;
    odo_data = line[63:0];
    odo_last = line[64];
    do step(); while (!odo_taken);
    odo_valid = 1'b0;
  endtask

  task automatic send_track_lines(input int first, input int count);
    step();
    for (int i = first; i < first + count; i++) drive_track(track_line[i]);
  endtask

  task automatic send_track_frames(input int first_frame, input int frames);
    for (int f = first_frame; f < first_frame + frames; f++) begin
      send_track_lines(frame_first(f), frame_records(f));
    end
  endtask

  task automatic send_odo_lines(input int first, input int count);
    step();
    for (int i = first; i < first + count; i++) drive_odo(odo_line[i]);
  endtask

  // a frame the block discards after a core reset, numbered apart from the cases
  task automatic send_spare_track_frame(input logic [7:0] number, input int records);
    step();
    for (int i = 0; i < records; i++) begin
      drive_track({(i == records - 1), number, track_line[i][127:0]});
    end
  endtask

  task automatic send_spare_odo_record(input logic [7:0] number);
    step();
    drive_odo({1'b0, number, odo_line[0][55:0]});
    drive_odo({1'b1, odo_line[1][63:0]});
  endtask

  // register port, four-phase handshake on hk_clk

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge hk_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge hk_clk);
      waited++;
      if (waited > 4000) fail($sformatf("no reg_ack for address 0x%04h", address));
    end while (!reg_ack);
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge hk_clk);
      waited++;
      if (waited > 4000) fail($sformatf("reg_ack stays high after address 0x%04h", address));
    end while (reg_ack);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
    if (address == ADDR_COMMIT) commit_expected = 1'b1;
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== value) begin
      fail($sformatf("register 0x%04h %s: read 0x%08h, expected 0x%08h", address, what, data, value));
    end
  endtask

  task automatic write_config(input bit alternative);
    for (int i = 0; i < config_count; i++) begin
      if (alternative) reg_write_word(config_line_b[i][47:32], config_line_b[i][31:0]);
      else reg_write_word(config_line[i][47:32], config_line[i][31:0]);
    end
  endtask

  task automatic configure();
    write_config(1'b0);
    reg_write_word(ADDR_COMMIT, 32'h1);
  endtask

  // scoreboard

  function automatic void expect_frame(int f, bit alternative);
    expectation_t entry;
    if (result_row[f] < 0) fail($sformatf("frame %0d of the case has no results", f));
    entry.frame_index = f;
    entry.mode = 0;
    entry.set_from = alternative;
    entry.set_to = alternative;
    entry.copied = commit_expected;
    commit_expected = 1'b0;
    pending.push_back(entry);
  endfunction

  function automatic void expect_frames(int first, int frames);
    for (int f = first; f < first + frames; f++) begin
      if (result_row[f] >= 0) expect_frame(f, 1'b0);
    end
  endfunction

  function automatic void expect_race(int f, bit from_set, bit to_set);
    expectation_t entry;
    entry.frame_index = f;
    entry.mode = 1;
    entry.set_from = from_set;
    entry.set_to = to_set;
    entry.copied = 1'b0;
    pending.push_back(entry);
  endfunction

  function automatic void expect_after_race(int f, bit to_set);
    expectation_t entry;
    entry.frame_index = f;
    entry.mode = 2;
    entry.set_from = to_set;
    entry.set_to = to_set;
    entry.copied = 1'b0;
    pending.push_back(entry);
  endfunction

  // Limits are set for four lanes; a frame at one lane takes up to about
  // three times as long, so each limit is stretched by LIMIT_SCALE.
  localparam int LIMIT_SCALE = 4;

  task automatic wait_results(input int count, input int limit_cycles);
    int waited;
    waited = 0;
    while (results_done < count) begin
      @(posedge clk);
      waited++;
      if (waited > LIMIT_SCALE * limit_cycles) begin
        fail($sformatf("waiting for frame results: %0d of %0d frames after %0d cycles",
                       results_done, count, LIMIT_SCALE * limit_cycles));
      end
    end
  endtask

  // stream monitors and result checking
  longint trk_last_edge [256];
  longint odo_last_edge [256];
  real trk_last_ns [256];
  real odo_last_ns [256];
  logic [7:0] odo_beat0_frame;
  bit odo_mid_record;
  int word_index;
  longint previous_end;
  real previous_end_ns;
  int stall_cycles;
  bit current_set;
  bit current_copied;
  logic [31:0] held_data;
  logic held_last;
  bit held;
  int first_trk_accept;
  int first_odo_accept;
  longint release_cycle;
  bit reset_checked;
  event core_released;

  initial begin
    cycle = 0;
    word_index = 0;
    previous_end = -1;
    previous_end_ns = 0.0;
    stall_cycles = 0;
    held = 1'b0;
    odo_mid_record = 1'b0;
    foreach (trk_last_edge[i]) trk_last_edge[i] = 0;
    foreach (odo_last_edge[i]) odo_last_edge[i] = 0;
  end

  function automatic void clear_stream_state();
    word_index = 0;
    previous_end = -1;
    stall_cycles = 0;
    held = 1'b0;
    odo_mid_record = 1'b0;
    pending.delete();
  endfunction

  function automatic void check_word();
    expectation_t entry;
    int row;
    logic [31:0] want;
    logic [96:0] line;
    longint start;
    real start_ns;
    int measured;
    int budget;
    logic [7:0] number;

    if (pending.size() == 0) begin
      fail($sformatf("unexpected result word 0x%08h", res_data_q));
    end
    entry = pending[0];

    if (word_index == 0) begin
      case (entry.mode)
        1: begin
          race_taken = res_data_q[17];
          current_set = race_taken ? entry.set_to : entry.set_from;
          current_copied = race_taken;
        end
        2: begin
          current_set = entry.set_to;
          current_copied = !race_taken;
        end
        default: begin
          current_set = entry.set_from;
          current_copied = entry.copied;
        end
      endcase
    end

    row = result_row[entry.frame_index];
    want = current_set ? expected_b[row * 8 + word_index] : expected_a[row * 8 + word_index];
    if (word_index == 0) want[17] = current_copied;
    number = frame_number(entry.frame_index);
    if (res_data_q !== want) begin
      fail($sformatf("frame 0x%02h word %0d: got 0x%08h, expected 0x%08h",
                     number, word_index, res_data_q, want));
    end
    if (word_index == 0) last_visual = res_data_q[16];
    if (res_last_q !== (word_index == 7)) begin
      fail($sformatf("frame 0x%02h word %0d: res_last is %b", number, word_index, res_last_q));
    end

    if (word_index == 7) begin
      line = current_set ? frame_line_b[entry.frame_index] : frame_line[entry.frame_index];
      start = trk_last_edge[number];
      start_ns = trk_last_ns[number];
      if (odo_last_edge[number] > start) begin
        start = odo_last_edge[number];
        start_ns = odo_last_ns[number];
      end
      if (previous_end > start) begin
        start = previous_end;
        start_ns = previous_end_ns;
      end
      start = start + 1;
      start_ns = start_ns + period_ns;
      measured = int'(cycle - start);
      budget = int'(line[95:64]) + stall_cycles;
      if (measured != budget) begin
        fail($sformatf("frame 0x%02h took %0d cycles, expected %0d (F %0d and %0d stall cycles)",
                       number, measured, budget, int'(line[95:64]), stall_cycles));
      end
      $display("frame 0x%02h: 8 words match, %0d cycles (%0d stall)", number, measured, stall_cycles);
      if (!busy_started) begin
        busy_started = 1'b1;
        busy_start_ns = start_ns;
      end
      busy_end_ns = $realtime;
      last_frame_cycles = measured;
      if (measured - stall_cycles > max_frame_cycles) max_frame_cycles = measured - stall_cycles;
      previous_end = cycle;
      previous_end_ns = $realtime;
      stall_cycles = 0;
      pending.pop_front();
      results_done++;
      word_index = 0;
    end else begin
      word_index++;
    end
  endfunction

  // outputs as they stand before each rising edge of clk
  logic trk_ready_q;
  logic odo_ready_q;
  logic res_valid_q;
  logic res_last_q;
  logic [31:0] res_data_q;
  bit trk_taken;
  bit odo_taken;

  always @(negedge clk) begin
    trk_ready_q = trk_ready;
    odo_ready_q = odo_ready;
    res_valid_q = res_valid;
    res_last_q = res_last;
    res_data_q = res_data;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    trk_taken = rst_n && trk_valid && trk_ready_q;
    odo_taken = rst_n && odo_valid && odo_ready_q;

    if (!rst_n) begin
      if (reset_checked && (trk_ready || odo_ready || res_valid)) begin
        fail($sformatf("core in reset but trk_ready %b odo_ready %b res_valid %b",
                       trk_ready, odo_ready, res_valid));
      end
    end else begin
      // stream acceptance
      if (trk_taken) begin
        if (first_trk_accept < 0) first_trk_accept = int'(cycle - release_cycle);
        if (trk_last) begin
          trk_last_edge[trk_frame] = cycle;
          trk_last_ns[trk_frame] = $realtime;
        end
      end
      if (odo_taken) begin
        if (first_odo_accept < 0) first_odo_accept = int'(cycle - release_cycle);
        if (!odo_mid_record) begin
          odo_beat0_frame = odo_data[63:56];
          odo_mid_record = !odo_last;
        end else begin
          odo_mid_record = 1'b0;
          if (odo_last) begin
            odo_last_edge[odo_beat0_frame] = cycle;
            odo_last_ns[odo_beat0_frame] = $realtime;
          end
        end
      end

      // a held result beat must not change
      if (held) begin
        if (!res_valid_q || res_data_q !== held_data || res_last_q !== held_last) begin
          fail($sformatf("result beat changed under back pressure: 0x%08h to 0x%08h",
                         held_data, res_data_q));
        end
      end
      held = res_valid_q && !res_ready;
      held_data = res_data_q;
      held_last = res_last_q;
      if (res_valid_q && !res_ready) stall_cycles++;

      if (res_valid_q && res_ready) check_word();
    end
  end

  // back pressure source, changed on the falling edge
  always @(negedge clk) begin
    if (hold_results) res_ready = 1'b0;
    else res_ready = chance(ready_percent);
  end

  // reg_ack must stay low while the core is in reset
  int core_reset_hk_cycles = 0;
  logic reg_ack_previous = 1'b0;

  always @(negedge hk_clk) begin
    if (!rst_n) core_reset_hk_cycles++;
    else core_reset_hk_cycles = 0;
    if (core_reset_hk_cycles > 3 && reg_ack && !reg_ack_previous) begin
      fail("reg_ack rose while the core was in reset");
    end
    reg_ack_previous = reg_ack;
  end

  // resets

  task automatic core_reset(input int cycles);
    // assert between clock edges, away from both edges of clk
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_checked = 1'b1;
    clear_stream_state();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    release_cycle = cycle;
    -> core_released;
    first_trk_accept = -1;
    first_odo_accept = -1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    hk_rst_n = 1'b0;
    trk_valid = 1'b0;
    trk_data = '0;
    trk_last = 1'b0;
    trk_frame = '0;
    odo_valid = 1'b0;
    odo_data = '0;
    odo_last = 1'b0;
    res_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    commit_expected = 1'b0;
    reset_checked = 1'b0;
    results_done = 0;
    ready_percent = 100;
    hold_results = 1'b0;
    stall_percent_track = 0;
    stall_percent_odo = 0;
    max_frame_cycles = 0;
    busy_started = 1'b0;
    first_trk_accept = 0;
    first_odo_accept = 0;
    release_cycle = 0;
    repeat (8) @(posedge clk);
    #1.7;
    hk_rst_n = 1'b1;
    #2.9;
    rst_n = 1'b1;

    // every core reset release, the first included, discards up to the next last marker
    fork
      send_spare_track_frame(8'hF0, 2);
      send_spare_odo_record(8'hF0);
    join
    repeat (4) @(posedge clk);
  endtask

  // frame-end checks of the counters, with res_ready held high
  task automatic check_counters(input int frames);
    reg_expect(ADDR_FRAMES, frames, "frames completed");
    reg_expect(ADDR_FRAME_CYCLES, last_frame_cycles, "cycles of the last frame");
  endtask

  // runs

  // three 512-track frames back to back, both streams ahead of the block
  task automatic run_workload();
    real idle_start_ns;
    real idle_end_ns;
    load_case("workload", 1'b0);
    configure();
    expect_frames(0, frame_count);
    fork
      send_track_frames(0, frame_count);
      send_odo_lines(0, beat_count);
    join_none
    wait_results(frame_count, frame_count * 20000);

    // idle window, clock running and no frame, before any register access
    repeat (16) @(posedge clk);
    idle_start_ns = $realtime;
    repeat (2200) @(posedge clk);
    idle_end_ns = $realtime;
    if (res_valid) fail("result stream active in the idle window");
    check_counters(frame_count);
    $display("FIGURE frame_cycles %0d", max_frame_cycles);
    $display("FIGURE busy_start_ns %0.3f", busy_start_ns);
    $display("FIGURE busy_end_ns %0.3f", busy_end_ns);
    $display("FIGURE idle_start_ns %0.3f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.3f", idle_end_ns);
  endtask

  // one case's frames back to back after its configuration
  task automatic run_case(input string name, input int limit_cycles);
    int already;
    load_case(name, 1'b0);
    configure();
    already = results_done;
    expect_frames(0, frame_count);
    fork
      send_track_frames(0, frame_count);
      send_odo_lines(0, beat_count);
    join_none
    wait_results(already + frame_count, limit_cycles);
  endtask

  // track counts at the limits, no inliers, slipping wheels, degenerate and near scenes,
  // then 64 hypotheses and a seed of 0
  task automatic run_edges();
    run_case("edges", 120000);
    check_counters(results_done);
    run_case("wide", 40000);
    check_counters(results_done);
  endtask

  // far points, a long drive, a heading sine out of range and triangulation carries
  task automatic run_ranges();
    run_case("ranges", 20000);
    check_counters(results_done);
  endtask

  // missing odometry record, missing track frame, odometry records of one and four beats
  task automatic run_pairing();
    int expected_frames;
    load_case("pairing", 1'b0);
    configure();
    expect_frames(0, frame_count);
    expected_frames = pending.size();
    fork
      send_track_frames(0, frame_count);
      send_odo_lines(0, beat_count);
    join_none
    wait_results(expected_frames, 40000);
    check_counters(expected_frames);
    reg_expect(ADDR_DROPPED, {16'd3, 16'd1}, "odometry records and track frames dropped");
  endtask

  // random stalls on both input streams and on results, then long back pressure
  task automatic run_stalls();
    load_case("small", 1'b0);
    stall_percent_track = 30;
    stall_percent_odo = 40;
    ready_percent = 60;
    configure();
    expect_frames(0, 6);
    fork
      send_track_frames(0, 6);
      send_odo_lines(0, 12);
    join_none
    wait_results(6, 40000);

    // results held off for 3,000 cycles once the next frame has its words ready
    ready_percent = 100;
    hold_results = 1'b1;
    expect_frames(6, 2);
    fork
      send_track_frames(6, 2);
      send_odo_lines(12, 4);
    join_none
    wait (res_valid);
    repeat (3000) @(posedge clk);
    if (results_done != 6) fail("results accepted while res_ready was low");
    hold_results = 1'b0;
    wait_results(7, 1000);
    reg_expect(ADDR_FRAME_CYCLES, last_frame_cycles, "cycles of a frame with back pressure");
    wait_results(8, 10000);
    check_counters(8);
  endtask

  // every register, clamping, unknown addresses, commits during and near frame starts
  task automatic run_registers();
    logic [31:0] data;
    int f;
    load_case("small", 1'b0);
    load_case("small_b", 1'b1);

    // reset values
    reg_expect(ADDR_ID, 32'h4356_4F01, "reset value");
    reg_expect(ADDR_STATUS, 32'h0, "reset value");
    reg_expect(ADDR_COMMIT, 32'h0, "reset value");
    reg_expect(ADDR_FOCAL, 32'h3200, "reset value");
    reg_expect(ADDR_BASELINE, 32'h0780, "reset value");
    reg_expect(ADDR_HYPOTHESES, 32'd32, "reset value");
    reg_expect(ADDR_ITERATIONS, 32'd3, "reset value");
    reg_expect(ADDR_THRESHOLD, 32'd64, "reset value");
    reg_expect(ADDR_MIN_INLIERS, 32'd8, "reset value");
    reg_expect(ADDR_SEED, 32'hACE1_2468, "reset value");
    reg_expect(ADDR_FRAMES, 32'h0, "reset value");
    reg_expect(ADDR_DROPPED, 32'h0, "reset value");
    reg_expect(ADDR_FRAME_CYCLES, 32'h0, "reset value");

    // read and write with the field widths
    reg_write_word(ADDR_FOCAL, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BASELINE, 32'hA5A5_A5A5);
    reg_write_word(ADDR_ITERATIONS, 32'hFFFF_FFFE);
    reg_write_word(ADDR_THRESHOLD, 32'h5A5A_5A5A);
    reg_write_word(ADDR_SEED, 32'h5A5A_A5A5);
    reg_write_word(ADDR_HYPOTHESES, 32'd37);
    reg_write_word(ADDR_MIN_INLIERS, 32'd1023);
    reg_expect(ADDR_FOCAL, 32'hFFFF, "all ones written");
    reg_expect(ADDR_BASELINE, 32'hA5A5, "pattern written");
    reg_expect(ADDR_ITERATIONS, 32'd2, "pattern written");
    reg_expect(ADDR_THRESHOLD, 32'h5A5A, "pattern written");
    reg_expect(ADDR_SEED, 32'h5A5A_A5A5, "pattern written");
    reg_expect(ADDR_HYPOTHESES, 32'd37, "37 written");
    reg_expect(ADDR_MIN_INLIERS, 32'd1023, "1023 written");

    // clamping
    reg_write_word(ADDR_HYPOTHESES, 32'd0);
    reg_expect(ADDR_HYPOTHESES, 32'd1, "0 written");
    reg_write_word(ADDR_HYPOTHESES, 32'd65);
    reg_expect(ADDR_HYPOTHESES, 32'd64, "65 written");
    reg_write_word(ADDR_HYPOTHESES, 32'd127);
    reg_expect(ADDR_HYPOTHESES, 32'd64, "127 written");
    reg_write_word(ADDR_HYPOTHESES, 32'd64);
    reg_expect(ADDR_HYPOTHESES, 32'd64, "64 written");
    reg_write_word(ADDR_MIN_INLIERS, 32'd2);
    reg_expect(ADDR_MIN_INLIERS, 32'd3, "2 written");
    reg_write_word(ADDR_MIN_INLIERS, 32'd0);
    reg_expect(ADDR_MIN_INLIERS, 32'd3, "0 written");
    reg_write_word(ADDR_MIN_INLIERS, 32'd4);
    reg_expect(ADDR_MIN_INLIERS, 32'd4, "4 written");
    reg_write_word(ADDR_SEED, 32'h0);
    reg_expect(ADDR_SEED, 32'h1, "0 written");
    reg_write_word(ADDR_FOCAL, 32'h0);
    reg_write_word(ADDR_ITERATIONS, 32'h0);
    reg_expect(ADDR_FOCAL, 32'h0, "0 written");
    reg_expect(ADDR_ITERATIONS, 32'h0, "0 written");

    // two writes to one address take effect in order
    reg_write_word(ADDR_THRESHOLD, 32'h0111);
    reg_write_word(ADDR_THRESHOLD, 32'h0222);
    reg_expect(ADDR_THRESHOLD, 32'h0222, "after two writes");

    // read-only registers and unknown addresses ignore writes and read 0
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_FRAMES, 32'hFFFF_FFFF);
    reg_write_word(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_write_word(ADDR_FRAME_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(16'h0034, 32'hFFFF_FFFF);
    reg_write_word(16'h0100, 32'hFFFF_FFFF);
    reg_write_word(16'h800C, 32'hFFFF_FFFF);
    reg_write_word(16'h000E, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'h4356_4F01, "after a write");
    reg_expect(ADDR_STATUS, 32'h0, "after a write");
    reg_expect(ADDR_FRAMES, 32'h0, "after a write");
    reg_expect(ADDR_DROPPED, 32'h0, "after a write");
    reg_expect(ADDR_FRAME_CYCLES, 32'h0, "after a write");
    reg_expect(16'h0034, 32'h0, "unknown address");
    reg_expect(16'h0100, 32'h0, "unknown address");
    reg_expect(16'h800C, 32'h0, "unknown address");
    reg_expect(16'h000E, 32'h0, "unknown address");
    reg_expect(16'hFFFC, 32'h0, "unknown address");
    reg_expect(ADDR_FOCAL, 32'h0, "after writes to other addresses");
    reg_expect(ADDR_THRESHOLD, 32'h0222, "after writes to other addresses");

    // a commit is pending until the next frame start
    configure();
    reg_expect(ADDR_STATUS, 32'h1, "commit pending");

    // frame 0 takes the set, its odometry record arrives first
    expect_frame(0, 1'b0);
    send_odo_lines(0, 2);
    fork
      send_track_frames(0, 1);
    join_none
    wait (trk_valid && trk_last && trk_ready);
    repeat (60) @(posedge clk);
    reg_expect(ADDR_STATUS, 32'b1010, "frame running after the commit was taken");

    // staging writes during the frame change neither this frame nor the next
    write_config(1'b1);
    wait_results(1, 10000);
    data = '0;
    data[2] = last_visual;
    data[3] = 1'b1;
    reg_expect(ADDR_STATUS, data, "after the first frame");
    check_counters(1);
    expect_frames(1, 2);
    fork
      send_track_frames(1, 2);
      send_odo_lines(2, 4);
    join_none
    wait_results(2, 10000);
    reg_expect(ADDR_FOCAL, config_line_b[0][31:0], "staged during a frame");
    reg_expect(ADDR_SEED, config_line_b[6][31:0], "staged during a frame");

    // a commit during frame 2 leaves it alone and is taken by frame 3
    reg_write_word(ADDR_COMMIT, 32'h1);
    data = '0;
    data[0] = 1'b1;
    data[1] = 1'b1;
    data[2] = last_visual;
    reg_expect(ADDR_STATUS, data, "commit pending during a frame");
    expect_frame(3, 1'b1);
    wait_results(3, 10000);
    check_counters(3);
    send_odo_lines(6, 2);
    send_track_frames(3, 1);
    wait_results(4, 10000);

    // commits near a frame start: the status bit and the results must agree on the frame that took it
    f = 4;
    for (int attempt = 0; attempt < 4; attempt++) begin
      bit from_set;
      bit to_set;
      from_set = !attempt[0];
      to_set = attempt[0];
      write_config(to_set);
      send_odo_lines(2 * f, 2);
      send_track_lines(frame_first(f), frame_records(f) - 1);
      expect_race(f, from_set, to_set);
      expect_after_race(f + 1, to_set);
      fork
        reg_write_word(ADDR_COMMIT, 32'h1);
        begin
          @(negedge hk_clk);
          repeat (attempt) step();
          drive_track(track_line[frame_first(f) + frame_records(f) - 1]);
        end
      join
      commit_expected = 1'b0;
      wait_results(f + 1, 10000);
      if (race_taken) $display("commit raised %0d cycles before the last record: taken by this frame", attempt);
      else $display("commit raised %0d cycles before the last record: taken by the next frame", attempt);
      data = '0;
      data[0] = !race_taken;
      data[2] = last_visual;
      data[3] = race_taken;
      reg_expect(ADDR_STATUS, data, "after a commit near a frame start");
      send_odo_lines(2 * (f + 1), 2);
      send_track_frames(f + 1, 1);
      wait_results(f + 2, 10000);
      data = '0;
      data[2] = last_visual;
      data[3] = 1'b1;
      reg_expect(ADDR_STATUS, data, "after the frame that follows the commit");
      f += 2;
    end
    reg_expect(ADDR_FRAMES, f, "frames completed");
    reg_expect(ADDR_DROPPED, 32'h0, "no frame dropped");
  endtask

  // core reset in mid-frame on the track stream while frame f + 1 runs, with a
  // register write arriving during the reset
  task automatic reset_mid_track_frame(input int f);
    int half;
    configure();
    results_done = 0;
    expect_frames(f, 2);
    fork
      send_track_frames(f, 2);
      send_odo_lines(2 * f, 6);
    join_none
    wait_results(1, 10000);
    repeat (200) @(posedge clk);
    half = frame_records(f + 2) / 2;
    send_track_lines(frame_first(f + 2), half);

    fork
      core_reset(40);
      begin
        #(period_ns * 6);
        reg_write_word(ADDR_THRESHOLD, 32'h1357);
      end
      begin
        @(core_released);
        send_track_lines(frame_first(f + 2) + half, frame_records(f + 2) - half);
      end
      send_spare_odo_record(8'hE0);
    join
    $display("first beats after the core reset: track %0d, odometry %0d cycles", first_trk_accept, first_odo_accept);
    if (first_trk_accept > 6 || first_odo_accept > 6) fail("a stream stayed stalled after the core reset");
    reg_expect(ADDR_THRESHOLD, 32'h1357, "written during the core reset");
    reg_expect(ADDR_FRAMES, 32'h0, "after the core reset");
    reg_expect(ADDR_DROPPED, 32'h0, "after the core reset");

    // the stream discarded the rest of frame f + 2 and the spare record
    configure();
    results_done = 0;
    expect_frames(f + 3, 4);
    fork
      send_track_frames(f + 3, 4);
      send_odo_lines(2 * (f + 3), 8);
    join_none
    wait_results(4, 30000);
    check_counters(4);
    reg_expect(ADDR_DROPPED, 32'h0, "after the frames that follow the reset");
  endtask

  // core reset in mid-record on the odometry stream while frame f holds its first result word
  task automatic reset_mid_odo_record(input int f);
    configure();
    results_done = 0;
    expect_frame(f, 1'b0);
    hold_results = 1'b1;
    fork
      send_track_frames(f, 2);
      send_odo_lines(2 * f, 3);
    join_none
    wait (res_valid);
    repeat (5) @(posedge clk);

    fork
      core_reset(24);
      begin
        @(core_released);
        hold_results = 1'b0;
      end
      begin
        @(core_released);
        drive_odo(odo_line[2 * f + 3]);
      end
      begin
        @(core_released);
        send_spare_track_frame(8'hE1, 5);
      end
    join
    $display("first beats after the core reset: track %0d, odometry %0d cycles", first_trk_accept, first_odo_accept);
    if (first_trk_accept > 6 || first_odo_accept > 6) fail("a stream stayed stalled after the core reset");
    reg_expect(ADDR_FRAMES, 32'h0, "after the core reset");
    reg_expect(ADDR_STATUS, 32'h0, "after the core reset");

    // frame f + 1 was lost with the reset, its odometry record cut short
    configure();
    results_done = 0;
    expect_frames(f + 2, 3);
    fork
      send_track_frames(f + 2, 3);
      send_odo_lines(2 * (f + 2), 6);
    join_none
    wait_results(3, 30000);
    check_counters(3);
  endtask

  task automatic run_reset_core();
    load_case("small", 1'b0);
    reset_mid_track_frame(0);
    reset_mid_odo_record(7);
  endtask

  // a housekeeping reset cuts an access at three points while frames keep running
  task automatic run_reset_hk();
    logic [31:0] data;
    load_case("small", 1'b0);
    configure();
    expect_frames(0, 5);
    fork
      send_track_frames(0, 5);
      send_odo_lines(0, 10);
    join_none
    wait_results(1, 10000);

    for (int cut = 0; cut < 3; cut++) begin
      logic [31:0] previous_value;
      logic [31:0] value;
      reg_read_word(ADDR_BASELINE, previous_value);
      value = 32'h0100 + cut;
      @(negedge hk_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_BASELINE;
      reg_wdata = value;
      if (cut == 2) wait (reg_ack);
      else repeat (1 + 2 * cut) @(negedge hk_clk);
      #(HK_PERIOD_NS * 0.2);
      hk_rst_n = 1'b0;
      reg_req = 1'b0;
      @(negedge hk_clk);
      if (reg_ack) fail("reg_ack high during the housekeeping reset");
      repeat (3) @(negedge hk_clk);
      #(HK_PERIOD_NS * 0.3);
      hk_rst_n = 1'b1;
      reg_read_word(ADDR_BASELINE, data);
      if (cut == 2 && data !== value) begin
        fail($sformatf("acknowledged write lost in the housekeeping reset: 0x%08h", data));
      end
      if (data !== value && data !== previous_value) begin
        fail($sformatf("write cut by the housekeeping reset left 0x%08h", data));
      end
      if (data === value) $display("housekeeping reset %0d: write performed", cut);
      else $display("housekeeping reset %0d: write not performed", cut);
    end

    // the port works normally afterwards
    reg_write_word(ADDR_BASELINE, 32'h0780);
    reg_expect(ADDR_BASELINE, 32'h0780, "after the housekeeping resets");
    wait_results(5, 30000);
    check_counters(5);
    cut_held_write();
  endtask

  // A write to THRESHOLD is held at the port through a core reset. Once rst_n is released
  // the request crosses into the core, and a housekeeping reset cuts it 1 ns before an
  // hk_clk edge while the requester turns to another address and data. The release is
  // moved from 16 ns to 36 ns before that edge, so that in some attempts the core still
  // has the request at the edge. The core must perform the held write or none, never
  // the new address or data.
  task automatic cut_held_write();
    logic [31:0] data;
    logic [31:0] value;
    real lead_ns;
    for (int attempt = 0; attempt < 6; attempt++) begin
      value = 32'h0A50 + attempt;
      lead_ns = 16.0 + 4.0 * attempt;
      @(posedge clk);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      reset_checked = 1'b1;
      @(negedge hk_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_THRESHOLD;
      reg_wdata = value;
      repeat (3) @(negedge hk_clk);
      if (reg_ack) fail("reg_ack high while the core is in reset");

      @(posedge hk_clk);
      #(2.0 * HK_PERIOD_NS - lead_ns);
      rst_n = 1'b1;
      #(lead_ns - 1.0);
      hk_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_addr = ADDR_FOCAL;
      reg_wdata = 32'h0000_1111;
      repeat (3) @(negedge hk_clk);
      #(HK_PERIOD_NS * 0.3);
      hk_rst_n = 1'b1;

      reg_expect(ADDR_FOCAL, 32'h3200, "after a cut write to THRESHOLD");
      reg_read_word(ADDR_THRESHOLD, data);
      if (data !== value && data !== 32'd64) begin
        fail($sformatf("write cut at the core reset release left THRESHOLD at 0x%08h", data));
      end
      if (data === value) $display("release %0.0f ns before the cut edge: write performed", lead_ns);
      else $display("release %0.0f ns before the cut edge: write not performed", lead_ns);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E37_79B9 ^ seed;
    end
    start_up();
    case (test_name)
      "workload": run_workload();
      "edges": run_edges();
      "pairing": run_pairing();
      "ranges": run_ranges();
      "stalls": run_stalls();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_hk": run_reset_hk();
      default: fail({"unknown test ", test_name});
    endcase
    if (pending.size() != 0) fail($sformatf("%0d frames still expected", pending.size()));
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
