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
  localparam logic [15:0] ADDR_WINDOW = 16'h0034;
  localparam logic [15:0] WINDOW_BASE = 16'h1000;

  // interface revision 0x02 in the low byte
  localparam logic [31:0] BLOCK_ID = 32'h4356_4F02;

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

  // residual window cases: per frame, WINDOW and the 512 words once its final
  // pass has ended (bit 32 marks a defined word), and its phase starts
  localparam int WINDOW_WORDS = 512;
  localparam int WINDOW_ROW = WINDOW_WORDS + 1;
  localparam int PHASE_FINAL = 3;
  localparam int PHASE_REFINE = 4;
  logic [32:0] window_line [MAX_FRAMES * WINDOW_ROW];
  logic [223:0] phase_line [MAX_FRAMES];

  // frame starts as the ports show them, for the frames queued here
  int start_queue [$];
  longint frame_start_edge [MAX_FRAMES];
  bit frame_active;
  bit trk_closed [256];
  bit odo_closed [256];

  // What the window can return: one state for each final pass and each core
  // reset, with the edges between which the change can be seen at the ports.
  typedef struct {
    longint pass_start;
    longint pass_end;
    longint earliest;
    longint latest;
    int row;
    int old_row;
    bit cut;
    bit cleared;
    bit is_pass;
  } window_state_t;

  window_state_t window_states [$];
  int window_reads;
  int window_checked;
  int window_waits_max;
  int window_quick_max;
  int window_port_max;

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

  // core cycles from the rise of reg_req to the first sample of reg_ack high
  longint access_req_cycle;
  longint access_ack_cycle;
  real access_req_ns;
  real port_quiet_ns = 0.0;
  real access_quiet_ns;

  task automatic reg_access(input bit write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    int waited;
    @(negedge hk_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    access_req_cycle = cycle;
    access_req_ns = $realtime;
    access_quiet_ns = $realtime - port_quiet_ns;
    waited = 0;
    do begin
      @(negedge hk_clk);
      waited++;
      if (waited > 4000) fail($sformatf("no reg_ack for address 0x%04h", address));
    end while (!reg_ack);
    access_ack_cycle = cycle;
    read_data = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge hk_clk);
      waited++;
      if (waited > 4000) fail($sformatf("reg_ack stays high after address 0x%04h", address));
      if (!write && reg_ack && reg_rdata !== read_data) begin
        fail($sformatf("reg_rdata of address 0x%04h changed from 0x%08h to 0x%08h while reg_ack was high",
                       address, read_data, reg_rdata));
      end
    end while (reg_ack);
    port_quiet_ns = $realtime;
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
    start_queue.delete();
    frame_active = 1'b0;
    foreach (trk_closed[i]) trk_closed[i] = 1'b0;
    foreach (odo_closed[i]) odo_closed[i] = 1'b0;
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
      frame_active = 1'b0;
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
  longint trk_taken_edge;
  longint odo_taken_edge;

  always @(negedge clk) begin
    trk_ready_q = trk_ready;
    odo_ready_q = odo_ready;
    res_valid_q = res_valid;
    res_last_q = res_last;
    res_data_q = res_data;
  end

  // rising clk edges since rst_n fell
  int core_reset_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    trk_taken = rst_n && trk_valid && trk_ready_q;
    odo_taken = rst_n && odo_valid && odo_ready_q;

    if (!rst_n) begin
      // the outputs fall just after the second or third rising edge of clk after rst_n falls
      core_reset_edges++;
      if (reset_checked && core_reset_edges > 3 && (trk_ready || odo_ready || res_valid)) begin
        fail($sformatf("core in reset but trk_ready %b odo_ready %b res_valid %b",
                       trk_ready, odo_ready, res_valid));
      end
    end else begin
      core_reset_edges = 0;
      // stream acceptance
      if (trk_taken) begin
        trk_taken_edge = cycle;
        if (first_trk_accept < 0) first_trk_accept = int'(cycle - release_cycle);
        if (trk_last) begin
          trk_last_edge[trk_frame] = cycle;
          trk_last_ns[trk_frame] = $realtime;
          trk_closed[trk_frame] = 1'b1;
        end
      end
      if (odo_taken) begin
        odo_taken_edge = cycle;
        if (first_odo_accept < 0) first_odo_accept = int'(cycle - release_cycle);
        if (!odo_mid_record) begin
          odo_beat0_frame = odo_data[63:56];
          odo_mid_record = !odo_last;
        end else begin
          odo_mid_record = 1'b0;
          if (odo_last) begin
            odo_last_edge[odo_beat0_frame] = cycle;
            odo_last_ns[odo_beat0_frame] = $realtime;
            odo_closed[odo_beat0_frame] = 1'b1;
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
      watch_frame_start();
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

  int core_releases = 0;

  task automatic core_reset(input int cycles);
    // assert between clock edges, away from both edges of clk
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_checked = 1'b1;
    window_core_reset();
    clear_stream_state();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    release_cycle = cycle;
    core_releases++;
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
    frame_active = 1'b0;
    window_reads = 0;
    window_checked = 0;
    window_waits_max = 0;
    window_quick_max = 0;
    window_port_max = 0;
    reset_window_history();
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
    reg_expect(ADDR_STATUS, {27'd0, 1'b1, 1'b1, last_visual, 2'b00}, "after the drops of the case");
    reg_write_word(ADDR_DROPPED, 32'h0);
    reg_expect(ADDR_DROPPED, {16'd3, 16'd1}, "after a write to it");
    reg_expect(ADDR_STATUS, {27'd0, 1'b0, 1'b1, last_visual, 2'b00}, "after a write to DROPPED");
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
    reg_expect(ADDR_ID, BLOCK_ID, "reset value");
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

    // read-only registers and unknown addresses ignore writes and read 0, and a
    // write to DROPPED leaves its fields
    reg_write_word(ADDR_ID, 32'h0);
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write_word(ADDR_FRAMES, 32'hFFFF_FFFF);
    reg_write_word(ADDR_DROPPED, 32'hFFFF_FFFF);
    reg_write_word(ADDR_FRAME_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(ADDR_WINDOW, 32'hFFFF_FFFF);
    reg_write_word(16'h0100, 32'hFFFF_FFFF);
    reg_write_word(16'h800C, 32'hFFFF_FFFF);
    reg_write_word(16'h000E, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, BLOCK_ID, "after a write");
    reg_expect(ADDR_STATUS, 32'h0, "after a write");
    reg_expect(ADDR_FRAMES, 32'h0, "after a write");
    reg_expect(ADDR_DROPPED, 32'h0, "after a write");
    reg_expect(ADDR_FRAME_CYCLES, 32'h0, "after a write");
    reg_expect(ADDR_WINDOW, 32'h0, "before any final pass");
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
      // reg_ack falls just after the second or third rising edge of hk_clk after hk_rst_n falls
      repeat (3) @(posedge hk_clk);
      @(negedge hk_clk);
      if (reg_ack) fail("reg_ack high after the third hk_clk edge of the housekeeping reset");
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

  // residual window

  // The final pass is the last 2N + 64 cycles of its phase, after the best
  // hypothesis. A read that meets it is issued in the first cycle after it and
  // acknowledged three cycles later, so the pass's words can show from that
  // cycle on, and surely do for a request raised after it.
  localparam int BEST_CYCLES = 8;
  localparam int WINDOW_ACK_CYCLES = 3;
  localparam int WINDOW_IDLE_CYCLES = 4;
  localparam int WINDOW_LONGEST_EXTRA = 68;

  // core cycles that the crossing adds both ways at the port, at most
  localparam int HANDSHAKE_CYCLES = 18;

  // +window_words=CASE takes the words from another case folder, for the check's bad input
  task automatic load_window(input string name);
    string words_case;
    words_case = name;
    void'($value$plusargs("window_words=%s", words_case));
    foreach (window_line[i]) window_line[i] = '0;
    foreach (phase_line[i]) phase_line[i] = '1;
    $readmemh({"tests/cases/", words_case, "/window.hex"}, window_line);
    $readmemh({"tests/cases/", name, "/phases.hex"}, phase_line);
    if (window_line[0][32] !== 1'b1 || phase_line[frame_count - 1] == '1) begin
      fail({"case ", name, " has no window or phase lines for its frames"});
    end
  endtask

  function automatic int phase_start(int f, int phase);
    return int'(phase_line[f][32 * phase +: 32]);
  endfunction

  function automatic logic [32:0] image_word(int row, int index);
    return window_line[row * WINDOW_ROW + 1 + index];
  endfunction

  function automatic logic [31:0] window_register(int row);
    return window_line[row * WINDOW_ROW][31:0];
  endfunction

  function automatic void reset_window_history();
    window_state_t power_up;
    window_states.delete();
    power_up = '{pass_start: 0, pass_end: 0, earliest: 0, latest: 0, row: -1, old_row: -1,
                 cut: 1'b0, cleared: 1'b1, is_pass: 1'b0};
    window_states.push_back(power_up);
    foreach (frame_start_edge[i]) frame_start_edge[i] = -1;
  endfunction

  // a queued frame starts one edge after the latest of its three events
  function automatic void watch_frame_start();
    int f;
    logic [7:0] number;
    longint start;
    window_state_t pass;
    if (start_queue.size() == 0 || frame_active) return;
    f = start_queue[0];
    number = frame_number(f);
    if (!trk_closed[number] || !odo_closed[number]) return;
    start = trk_last_edge[number];
    if (odo_last_edge[number] > start) start = odo_last_edge[number];
    if (previous_end > start) start = previous_end;
    start = start + 1;
    void'(start_queue.pop_front());
    trk_closed[number] = 1'b0;
    odo_closed[number] = 1'b0;
    frame_active = 1'b1;
    frame_start_edge[f] = start;

    pass.pass_start = start + phase_start(f, PHASE_FINAL) + BEST_CYCLES;
    pass.pass_end = start + phase_start(f, PHASE_REFINE);
    pass.earliest = pass.pass_end;
    pass.latest = pass.pass_end + 1;
    pass.row = f;
    pass.old_row = -1;
    pass.cut = 1'b0;
    pass.cleared = 1'b0;
    pass.is_pass = 1'b1;
    window_states.push_back(pass);
  endfunction

  function automatic int frame_records_n(int f);
    return (frame_records(f) > WINDOW_WORDS) ? WINDOW_WORDS : frame_records(f);
  endfunction

  // A core reset drops a pass that has not begun, leaves a cut pass's words
  // below the track it reached, and clears WINDOW. rst_n is sampled at clk
  // edges: the clear acts just after the third or fourth edge after it falls,
  // and the residual memory takes no write from the edge before the clear.
  function automatic void window_core_reset();
    window_state_t last;
    window_state_t after;
    longint now;
    if (window_states.size() == 0) return;
    now = cycle;
    last = window_states[window_states.size() - 1];
    if (last.is_pass && now + 2 < last.latest) begin
      void'(window_states.pop_back());
      after = window_states[window_states.size() - 1];
      if (now + 3 >= last.pass_start) begin
        after.cut = 1'b1;
        after.old_row = after.row;
        after.row = last.row;
      end
    end else begin
      after = last;
    end
    after.pass_start = now + 3;
    after.pass_end = now + 3;
    after.earliest = now + 3;
    after.latest = now + 4;
    after.cleared = 1'b1;
    after.is_pass = 1'b0;
    window_states.push_back(after);
  endfunction

  function automatic string frame_of(logic [31:0] word);
    return $sformatf("frame 0x%02h", word[25:18]);
  endfunction

  // States that a read raised at edge req and acknowledged at edge ack can
  // show: any that may have begun by ack, unless a later one had surely begun by req.
  function automatic void window_candidates(input longint req, input longint ack, output int first,
                                            output int last);
    first = 0;
    last = -1;
    for (int k = 0; k < window_states.size(); k++) begin
      if (window_states[k].earliest <= ack) last = k;
      if (window_states[k].latest <= req) first = k;
    end
  endfunction

  function automatic bit state_gives(int k, int index, logic [31:0] word);
    logic [32:0] want;
    if (window_states[k].row < 0) return 1'b1;
    want = image_word(window_states[k].row, index);
    if (!want[32] || word === want[31:0]) return 1'b1;
    if (window_states[k].cut) begin
      if (window_states[k].old_row < 0) return 1'b1;
      want = image_word(window_states[k].old_row, index);
      if (!want[32] || word === want[31:0]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic string state_words(int k, int index);
    logic [32:0] want;
    if (window_states[k].row < 0) return "undefined";
    want = image_word(window_states[k].row, index);
    if (!want[32]) return "undefined";
    return $sformatf("0x%08h", want[31:0]);
  endfunction

  // checks one window word and returns the state that gave it
  function automatic int check_window_word(int index, logic [31:0] word, longint req, longint ack);
    int first;
    int last;
    string options;
    window_candidates(req, ack, first, last);
    window_reads++;
    for (int k = last; k >= first; k--) begin
      if (state_gives(k, index, word)) begin
        if (window_states[k].row >= 0) window_checked++;
        return k;
      end
    end
    options = "";
    for (int k = first; k <= last; k++) options = {options, " ", state_words(k, index)};
    fail($sformatf("window word %0d read 0x%08h (%s), expected one of:%s (request at edge %0d, acknowledge at %0d)",
                   index, word, frame_of(word), options, req, ack));
    return -1;
  endfunction

  function automatic void check_window_register(logic [31:0] value, longint req, longint ack);
    int first;
    int last;
    logic [31:0] want;
    string options;
    window_candidates(req, ack, first, last);
    options = "";
    for (int k = last; k >= first; k--) begin
      want = (window_states[k].cleared || window_states[k].row < 0) ? 32'h0
                                                                    : window_register(window_states[k].row);
      if (value === want) return;
      options = {options, $sformatf(" 0x%08h", want)};
    end
    fail($sformatf("WINDOW read 0x%08h, expected one of:%s (request at edge %0d, acknowledge at %0d)",
                   value, options, req, ack));
  endfunction

  // The access cycle of a request raised at a falling edge of hk_clk with the
  // port quiet: the port raises its request level at the next rising edge, and
  // the core's two-stage synchronizer gives it two core edges later. Edge times
  // come from the clock as simulated, whose half period is rounded to 1 ps.
  real clk_edge_ns = 0.0;
  real clk_period_seen = 0.0;
  real hk_release_ns = 0.0;

  always @(posedge hk_rst_n) hk_release_ns = $realtime;

  always @(posedge clk) begin
    clk_period_seen = $realtime - clk_edge_ns;
    clk_edge_ns = $realtime;
  end

  function automatic longint access_edge(real raised_ns);
    real level_ns;
    level_ns = raised_ns + HK_PERIOD_NS / 2.0;
    return cycle - 1 + longint'($floor((level_ns - clk_edge_ns) / clk_period_seen)) + 2;
  endfunction

  // A request raised at edge req reaches the core two edges later at the
  // earliest, so if that is in a final pass or the cycle before it, the read
  // must wait for the pass's end. A read that meets no final pass takes the
  // short path. The wait from the access cycle is measured when the port was
  // quiet before the request, so that its access cycle is known.
  function automatic void check_window_wait(int index, longint req, longint ack);
    int port_cycles;
    int waited;
    longint access;
    bit met;
    port_cycles = int'(ack - req);
    access = access_edge(access_req_ns);
    // a request raised just after a reset waits for the port to see the acknowledge low
    met = reset_checked && release_cycle >= req || access_req_ns - hk_release_ns < 6 * HK_PERIOD_NS;
    foreach (window_states[k]) begin
      if (!window_states[k].is_pass) begin
        if (window_states[k].earliest > req && window_states[k].earliest <= ack) met = 1'b1;
        continue;
      end
      if (req + 2 >= window_states[k].pass_start - 1 && req + 2 < window_states[k].pass_end
          && ack < window_states[k].pass_end + WINDOW_ACK_CYCLES) begin
        fail($sformatf("window word %0d acknowledged at edge %0d, before the final pass of frame 0x%02h ended at edge %0d",
                       index, ack, frame_number(window_states[k].row), window_states[k].pass_end));
      end
      if (ack >= window_states[k].pass_start - 1 && req <= window_states[k].pass_end) begin
        met = 1'b1;
        if (port_cycles > 2 * frame_records_n(window_states[k].row) + WINDOW_LONGEST_EXTRA + HANDSHAKE_CYCLES) begin
          fail($sformatf("window word %0d took %0d cycles at the port on the final pass of frame 0x%02h",
                         index, port_cycles, frame_number(window_states[k].row)));
        end
        if (access_quiet_ns > 4 * HK_PERIOD_NS && access_req_ns - hk_release_ns > 6 * HK_PERIOD_NS
            && access >= window_states[k].pass_start - 1
            && access < window_states[k].pass_end) begin
          waited = int'(window_states[k].pass_end + WINDOW_ACK_CYCLES - access);
          if (waited > 2 * frame_records_n(window_states[k].row) + WINDOW_LONGEST_EXTRA) begin
            fail($sformatf("window word %0d waited %0d cycles from its access cycle on the final pass of frame 0x%02h",
                           index, waited, frame_number(window_states[k].row)));
          end
          if (waited > window_waits_max) window_waits_max = waited;
        end
      end
    end
    if (!met) begin
      if (port_cycles > WINDOW_IDLE_CYCLES + 1 + HANDSHAKE_CYCLES) begin
        fail($sformatf("window word %0d took %0d cycles at the port outside any final pass", index, port_cycles));
      end
      if (port_cycles > window_quick_max) window_quick_max = port_cycles;
    end
    if (port_cycles > window_port_max) window_port_max = port_cycles;
  endfunction

  // a read whose access cycle is the latest that the port can give at or before edge target
  task automatic window_read_at(input int index, input longint target, output logic [31:0] word,
                                output int state);
    longint first;
    repeat (5) @(negedge hk_clk);
    forever begin
      @(negedge hk_clk);
      first = access_edge($realtime + HK_PERIOD_NS);
      if (first > target) fail($sformatf("window read aimed at edge %0d too late", target));
      if (access_edge($realtime + 2.0 * HK_PERIOD_NS) > target) break;
    end
    window_read(index, word, state);
    $display("window word %0d aimed at access edge %0d, access at %0d, acknowledged %0d cycles after the request",
             index, target, access_edge(access_req_ns), int'(access_ack_cycle - access_req_cycle));
  endtask

  task automatic window_read(input int index, output logic [31:0] word, output int state);
    reg_read_word(WINDOW_BASE + 16'(4 * index), word);
    state = check_window_word(index, word, access_req_cycle, access_ack_cycle);
    check_window_wait(index, access_req_cycle, access_ack_cycle);
  endtask

  task automatic window_check(input int index);
    logic [31:0] word;
    int state;
    window_read(index, word, state);
  endtask

  task automatic window_register_check(output logic [31:0] value);
    reg_read_word(ADDR_WINDOW, value);
    check_window_register(value, access_req_cycle, access_ack_cycle);
  endtask

  task automatic window_register_expect(input logic [31:0] value, input string what);
    logic [31:0] data;
    window_register_check(data);
    if (data !== value) fail($sformatf("WINDOW %s: read 0x%08h, expected 0x%08h", what, data, value));
  endtask

  // frames of a window case, results and starts expected, both streams as fast as taken
  task automatic queue_frames(input int first, input int frames);
    for (int f = first; f < first + frames; f++) begin
      if (result_row[f] >= 0) expect_frame(f, 1'b0);
      start_queue.push_back(f);
    end
  endtask

  task automatic send_frames(input int first, input int frames);
    queue_frames(first, frames);
    fork
      send_track_frames(first, frames);
      send_odo_lines(2 * first, 2 * frames);
    join_none
  endtask

  task automatic wait_started(input int f);
    int waited;
    waited = 0;
    while (frame_start_edge[f] < 0) begin
      @(posedge clk);
      waited++;
      if (waited > 100000) fail($sformatf("frame 0x%02h never started", frame_number(f)));
    end
  endtask

  // The request reaches the core about five cycles after it is raised.
  localparam int REQUEST_LEAD = 5;

  task automatic wait_edge(input longint edge_index);
    while (cycle < edge_index) @(posedge clk);
  endtask

  task automatic wait_phase(input int f, input int phase, input int offset);
    wait_started(f);
    wait_edge(frame_start_edge[f] + phase_start(f, phase) + offset - REQUEST_LEAD);
  endtask

  // every word, in order, with the state each came from
  int sweep_state [WINDOW_WORDS];
  logic [31:0] sweep_word [WINDOW_WORDS];

  task automatic window_sweep(input int count);
    for (int index = 0; index < count; index++) begin
      window_read(index, sweep_word[index], sweep_state[index]);
    end
  endtask

  // A sweep between two reads of WINDOW with equal counts holds words of that pass alone.
  task automatic consistent_sweep(output bit consistent);
    logic [31:0] opening;
    logic [31:0] closing;
    int tracks;
    window_register_check(opening);
    tracks = int'(opening[9:0]);
    window_sweep(tracks);
    window_register_check(closing);
    consistent = (opening[31:16] == closing[31:16]);
    if (consistent && tracks > 0) begin
      for (int index = 1; index < tracks; index++) begin
        if (sweep_word[index][25:18] !== sweep_word[0][25:18]) begin
          fail($sformatf("WINDOW count %0d held over a sweep, but word %0d is of %s and word 0 of %s",
                         opening[31:16], index, frame_of(sweep_word[index]), frame_of(sweep_word[0])));
        end
      end
    end
  endtask

  // window reads in every frame phase, at frame starts, with frames back to back,
  // above N, a sweep across a final pass, and writes to the window
  task automatic run_window();
    int starts_met;
    logic [31:0] word;
    logic [31:0] value;
    int state;
    int index;
    bit consistent;
    load_case("window", 1'b0);
    load_window("window");

    // after power-up the words are undefined, but the handshake completes
    window_register_expect(32'h0, "after power-up");
    window_check(0);
    window_check(255);
    window_check(511);
    configure();

    // frame 0 fills the memory, read while its tracks arrive and while it runs
    send_frames(0, 1);
    while (frame_start_edge[0] < 0) window_check(int'(next_random() % WINDOW_WORDS));
    wait_results(1, 20000);

    // idle: every word of frame 0
    window_register_expect(window_register(0), "after frame 0");
    window_sweep(WINDOW_WORDS);
    foreach (sweep_state[i]) begin
      if (window_states[sweep_state[i]].row != 0) fail($sformatf("idle read of word %0d not of frame 0", i));
    end
    $display("idle sweep: 512 words of frame 0x%02h", frame_number(0));

    // writes to the window and to WINDOW are ignored
    for (int k = 0; k < 4; k++) begin
      index = (k == 3) ? 511 : 7 * k;
      value = ~image_word(0, index);
      reg_write_word(WINDOW_BASE + 16'(4 * index), value);
      window_read(index, word, state);
      reg_write_word(WINDOW_BASE + 16'(4 * index + 2), 32'h0);
    end
    reg_write_word(ADDR_WINDOW, 32'hFFFF_FFFF);
    window_register_expect(window_register(0), "after a write to it");

    // the decode: neighbours of the window, unaligned words and aliases read 0
    reg_expect(16'h0FFC, 32'h0, "below the window");
    reg_expect(16'h1800, 32'h0, "above the window");
    reg_expect(16'h1002, 32'h0, "unaligned in the window");
    reg_expect(16'h17FF, 32'h0, "unaligned in the window");
    reg_expect(16'h1001, 32'h0, "unaligned in the window");
    reg_expect(16'h9000, 32'h0, "window address with bit 15 set");
    reg_expect(16'h3000, 32'h0, "window address with bit 13 set");
    reg_expect(16'h0038, 32'h0, "after WINDOW");
    window_check(0);

    // Frame 1: a read in each phase. The one in the final pass has its access
    // cycle in the last cycle before the pass, or as close to it as the port allows.
    send_frames(1, 1);
    wait_phase(1, 0, 100);
    window_read(3, word, state);
    if (window_states[state].row != 0) fail("read in triangulation not of the previous frame");
    for (int phase = 1; phase < 6; phase++) begin
      int offset;
      offset = (phase_start(1, phase + 1) - phase_start(1, phase)) / 2;
      if (phase == 5) begin
        hold_results = 1'b1;
        offset = 2;
      end
      index = 40 * phase + 1;
      if (phase == PHASE_FINAL) begin
        wait_phase(1, PHASE_FINAL, -60);
        window_read_at(index, frame_start_edge[1] + phase_start(1, PHASE_FINAL) + BEST_CYCLES - 1, word, state);
      end else begin
        wait_phase(1, phase, offset);
        window_read(index, word, state);
      end
      $display("read in phase %0d: word %0d of %s after %0d cycles", phase, index, frame_of(word),
               int'(access_ack_cycle - access_req_cycle));
      if (window_states[state].row != (phase < PHASE_FINAL ? 0 : 1)) begin
        fail($sformatf("read in phase %0d returned %s", phase, frame_of(word)));
      end
      if (phase == 5) begin
        repeat (20) @(posedge clk);
        hold_results = 1'b0;
      end
    end
    wait_results(2, 20000);

    // frame 2 has 40 tracks; above that the words of frame 1 stay
    // a read in the best hypothesis cycles is performed at once
    send_frames(2, 1);
    wait_phase(2, PHASE_FINAL, -60);
    window_read_at(45, frame_start_edge[2] + phase_start(2, PHASE_FINAL) + BEST_CYCLES - 4, word, state);
    if (window_states[state].row != 1) fail($sformatf("read in the best hypothesis returned %s", frame_of(word)));
    wait_results(3, 10000);
    for (int k = 0; k < 8; k++) begin
      index = (k < 4) ? 38 + k : 120 * (k - 3) + 11;
      window_read(index, word, state);
      if (word[25:18] !== frame_number(index < 40 ? 2 : 1)) begin
        fail($sformatf("word %0d is of %s", index, frame_of(word)));
      end
    end
    window_register_expect(window_register(2), "after frame 2");

    // Frames 3 to 10: the last track record is sent so that the frame start cycle
    // comes 2 cycles before to 5 cycles after the read's access cycle.
    starts_met = 0;
    for (int attempt = 0; attempt < 8; attempt++) begin
      int f;
      f = 3 + attempt;
      queue_frames(f, 1);
      send_odo_lines(2 * f, 2);
      send_track_lines(frame_first(f), frame_records(f) - 1);
      index = (attempt * 5) % 48;
      fork
        window_read(index, word, state);
        begin
          int steps;
          @(negedge hk_clk);
          steps = int'(access_edge($realtime) - cycle) + attempt - 2;
          repeat (steps) step();
          drive_track(track_line[frame_first(f) + frame_records(f) - 1]);
        end
      join
      if (window_states[state].row != f - 1) begin
        fail($sformatf("read at the start of frame 0x%02h returned %s", frame_number(f), frame_of(word)));
      end
      $display("window read at the start of frame 0x%02h: %s, access cycle %0d, start cycle %0d",
               frame_number(f), frame_of(word), access_edge(access_req_ns), frame_start_edge[f] - 1);
      if (access_edge(access_req_ns) == frame_start_edge[f] - 1) starts_met++;
      wait_results(f + 1, 10000);

      // every word of the frame, saturated residual sums among them
      consistent_sweep(consistent);
      if (!consistent) fail($sformatf("WINDOW changed in idle after frame 0x%02h", frame_number(f)));
    end
    if (starts_met == 0) fail("no window read had its access cycle in a frame start cycle");

    // frames 11 to 16 back to back, read all the while
    send_frames(11, 6);
    while (results_done < 17) begin
      if (next_random() % 4 == 0) consistent_sweep(consistent);
      else window_check(int'(next_random() % WINDOW_WORDS));
    end
    window_register_expect(window_register(16), "after frame 16");

    // frame 17 (512 tracks) meets a sweep of the whole window
    send_frames(17, 1);
    wait_started(17);
    window_register_check(value);
    window_sweep(WINDOW_WORDS);
    window_register_expect(window_register(17), "after the sweep");
    if (value[31:16] + 16'd1 != window_register(17) >> 16) begin
      fail($sformatf("WINDOW 0x%08h before the sweep", value));
    end
    index = WINDOW_WORDS;
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      if (window_states[sweep_state[i]].row == 17 && index == WINDOW_WORDS) index = i;
      if (i >= index && window_states[sweep_state[i]].row != 17 || i < index && window_states[sweep_state[i]].row == 17) begin
        fail($sformatf("sweep across the final pass: word %0d is of %s", i, frame_of(sweep_word[i])));
      end
    end
    if (index == 0 || index == WINDOW_WORDS) fail("the sweep did not meet the final pass");
    $display("sweep met the final pass at word %0d: words below of the earlier frames, from there of frame 0x%02h",
             index, frame_number(17));
    wait_results(18, 20000);

    $display("window reads %0d, compared %0d, longest at the port %0d cycles, outside a final pass %0d cycles",
             window_reads, window_checked, window_port_max, window_quick_max);
    if (window_waits_max == 0) fail("no window read waited on a final pass from a known access cycle");
    $display("FIGURE window_wait_cycles %0d", window_waits_max);
  endtask

  // A read held through each reset alone, cut by each, and raised in the first cycle after each
  task automatic run_window_resets();
    logic [31:0] word;
    logic [31:0] data;
    int state;
    int boundary;
    load_case("window_resets", 1'b0);
    load_window("window_resets");
    configure();
    send_frames(0, 2);
    wait_results(2, 30000);
    window_register_expect(window_register(1), "after frame 1");
    window_check(23);
    window_check(24);

    // housekeeping reset while a read waits in the final pass of frame 2, then a write
    send_frames(2, 1);
    wait_phase(2, PHASE_FINAL, BEST_CYCLES + 4);
    @(negedge hk_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = WINDOW_BASE + 16'(4 * 100);
    repeat (12) @(negedge hk_clk);
    if (reg_ack) fail("window read acknowledged at once in the final pass");
    #(HK_PERIOD_NS * 0.2);
    hk_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge hk_clk);
    #(HK_PERIOD_NS * 0.3);
    hk_rst_n = 1'b1;
    reg_write_word(ADDR_THRESHOLD, 32'h0000_0ACE);
    if (cycle >= frame_start_edge[2] + phase_start(2, PHASE_REFINE)) begin
      fail("the write after the cut window read waited for the final pass");
    end
    reg_expect(ADDR_THRESHOLD, 32'h0000_0ACE, "written after a housekeeping reset cut a window read");
    window_read(101, word, state);
    if (window_states[state].row != 2) fail("read after the cut read not of frame 2");
    wait_results(3, 20000);

    // Frame 3: a cut read, then a read raised in the first cycle after the housekeeping
    // reset, which waits in the final pass until a core reset cuts the pass.
    send_frames(3, 1);
    wait_phase(3, PHASE_FINAL, BEST_CYCLES + 4);
    @(negedge hk_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = WINDOW_BASE + 16'(4 * 200);
    repeat (6) @(negedge hk_clk);
    #(HK_PERIOD_NS * 0.2);
    hk_rst_n = 1'b0;
    reg_req = 1'b0;
    repeat (3) @(negedge hk_clk);
    #(HK_PERIOD_NS * 0.3);
    hk_rst_n = 1'b1;
    fork
      window_read(5, word, state);
      begin
        wait_phase(3, PHASE_FINAL, 400);
        core_reset(40);
      end
    join
    $display("read cut by the core reset, then performed: %s", frame_of(word));
    window_register_expect(32'h0, "after the core reset");

    // a cut final pass leaves words of frame 3 below the track it reached
    window_sweep(WINDOW_WORDS);
    boundary = WINDOW_WORDS;
    for (int i = 0; i < WINDOW_WORDS; i++) begin
      bit new_word;
      new_word = sweep_word[i][25:18] == frame_number(3);
      if (new_word && boundary < WINDOW_WORDS) fail($sformatf("word %0d of frame 3 above older word %0d", i, boundary));
      if (!new_word && boundary == WINDOW_WORDS) boundary = i;
    end
    if (boundary == 0 || boundary == WINDOW_WORDS) fail($sformatf("cut final pass left %0d words of frame 3", boundary));
    $display("final pass cut at word %0d", boundary);

    // the streams discard up to their next last marker, then frame 4
    results_done = 0;
    fork
      send_spare_track_frame(8'hE2, 2);
      send_spare_odo_record(8'hE2);
    join
    configure();
    send_frames(4, 1);
    wait_results(1, 20000);
    window_register_expect(window_register(4), "after frame 4");

    // a read raised during a core reset is performed after it
    fork
      core_reset(60);
      begin
        repeat (10) @(posedge clk);
        window_check(300);
      end
    join
    window_register_expect(32'h0, "after a core reset in idle");

    // a read raised in the first cycle after a housekeeping reset
    @(negedge hk_clk);
    #(HK_PERIOD_NS * 0.2);
    hk_rst_n = 1'b0;
    repeat (2) @(negedge hk_clk);
    #(HK_PERIOD_NS * 0.3);
    hk_rst_n = 1'b1;
    window_check(301);

    // core resets 0 to 23 cycles after the request: reg_rdata is the word whenever reg_ack is high
    for (int delay = 0; delay < 24; delay++) begin
      fork
        window_check(302 + delay);
        begin
          @(negedge hk_clk);
          #(period_ns * 0.1);
          repeat (delay) @(posedge clk);
          core_reset(12);
        end
      join
    end
    $display("window reads %0d, compared %0d", window_reads, window_checked);
  endtask

  // The drop-seen flop hangs on an ungated leaf of the port registers' clock
  // branch in the layout. This shows that its clock in the RTL, the register
  // unit's clk, rises at every core edge that counts a drop or performs a
  // DROPPED write, by sampling it while clk is high after each such edge. A
  // flop on a gated branch, such as the register unit's own, fails at the
  // first drop between accesses and frames. A netlist keeps no hierarchy, so
  // this is built only for the RTL, where CVO_RTL_HIERARCHY is defined.
`ifdef CVO_RTL_HIERARCHY
  logic seen_clock_due = 1'b0;
  int seen_clock_checks = 0;

  always @(posedge clk) begin
    seen_clock_due <= dut.u_input.drop_tracks_older || dut.u_input.drop_odometry_older || dut.u_input.odo_malformed
                      || dut.u_registers.write_access && dut.u_registers.addr_async == ADDR_DROPPED;
  end

  always @(negedge clk) begin
    if (seen_clock_due) seen_clock_checks++;
  end

  drop_seen_clock: assert property (@(negedge clk) seen_clock_due |-> dut.u_registers.clk)
    else fail("the drop-seen flop's clock did not run at an edge that counts a drop or a DROPPED write");
`endif

  // drop counters and the drop-seen bit

  localparam int DROP_MALFORMED = 0;
  localparam int DROP_TRACK_OLDER = 1;
  localparam int DROP_ODOMETRY_OLDER = 2;
  localparam int FIELD_FULL = 65535;

  // Track frames numbered OLD_TRACK_FRAME are older than the held odometry
  // record HELD_ODOMETRY, (ft - fo) mod 256 being 128, and records numbered
  // OLD_ODOMETRY are older than the track frames of the small case.
  localparam logic [7:0] HELD_ODOMETRY = 8'h30;
  localparam logic [7:0] OLD_TRACK_FRAME = 8'hB0;
  localparam logic [7:0] OLD_ODOMETRY = 8'h3F;
  localparam logic [7:0] NO_FRAME = 8'hEE;

  string drop_name [3] = '{"one-beat odometry record", "older track frame", "older odometry record"};

  int tracks_expected;
  int odometry_expected;
  bit seen_expected;
  logic [31:0] status_rest;

  function automatic void count_drops(input int kind, input int count);
    if (kind == DROP_TRACK_OLDER) begin
      tracks_expected = (tracks_expected + count > FIELD_FULL) ? FIELD_FULL : tracks_expected + count;
    end else begin
      odometry_expected = (odometry_expected + count > FIELD_FULL) ? FIELD_FULL : odometry_expected + count;
    end
    if (count > 0) seen_expected = 1'b1;
  endfunction

  function automatic logic [31:0] dropped_word();
    return {16'(odometry_expected), 16'(tracks_expected)};
  endfunction

  function automatic logic [31:0] status_word(bit seen);
    return status_rest | {27'd0, seen, 4'd0};
  endfunction

  task automatic expect_drops(input string what);
    reg_expect(ADDR_DROPPED, dropped_word(), what);
    reg_expect(ADDR_STATUS, status_word(seen_expected), what);
  endtask

  task automatic clear_seen(input logic [31:0] data);
    reg_write_word(ADDR_DROPPED, data);
    seen_expected = 1'b0;
  endtask

  function automatic logic [64:0] short_record(input int serial);
    return {1'b1, NO_FRAME, 24'(serial), 32'(serial) ^ 32'h9E37_79B9};
  endfunction

  // one-beat odometry records, each a malformed record and a drop
  task automatic send_short_records(input int count);
    for (int i = 0; i < count; i++) drive_odo(short_record(i));
  endtask

  // one-record track frames older than the held odometry record
  task automatic send_old_track_frames(input int count);
    for (int i = 0; i < count; i++) drive_track({1'b1, OLD_TRACK_FRAME, track_line[i % 16][127:0]});
  endtask

  task automatic send_odometry_record(input logic [7:0] number);
    drive_odo({1'b0, number, odo_line[0][55:0]});
    drive_odo({1'b1, odo_line[1][63:0]});
  endtask

  // Returns a fifth of a period after edge edge_index - 1, so that a beat
  // driven then is taken at edge edge_index.
  task automatic wait_for_edge(input longint edge_index, input string what);
    if (cycle >= edge_index) fail($sformatf("%s: edge %0d is already due at edge %0d", what, edge_index, cycle));
    while (cycle < edge_index) step();
  endtask

  // a drop of the given kind in the cycle that ends at edge edge_index
  task automatic drop_at(input int kind, input longint edge_index);
    string what;
    what = drop_name[kind];
    case (kind)
      DROP_MALFORMED: begin
        wait_for_edge(edge_index, what);
        odo_valid = 1'b1;
        {odo_last, odo_data} = short_record(int'(edge_index));
        step();
        odo_valid = 1'b0;
        if (!odo_taken || odo_taken_edge != edge_index) fail({what, " not taken at its edge"});
      end
      DROP_TRACK_OLDER: begin
        // compared in the cycle after its last record
        wait_for_edge(edge_index - 1, what);
        trk_valid = 1'b1;
        trk_data = track_line[0][127:0];
        trk_frame = OLD_TRACK_FRAME;
        trk_last = 1'b1;
        step();
        trk_valid = 1'b0;
        if (!trk_taken || trk_taken_edge != edge_index - 1) fail({what, " not taken at its edge"});
      end
      default: begin
        wait_for_edge(edge_index - 2, what);
        odo_valid = 1'b1;
        odo_data = {OLD_ODOMETRY, odo_line[0][55:0]};
        odo_last = 1'b0;
        step();
        if (!odo_taken || odo_taken_edge != edge_index - 2) fail({what, " beat 0 not taken at its edge"});
        odo_data = odo_line[1][63:0];
        odo_last = 1'b1;
        step();
        odo_valid = 1'b0;
        if (!odo_taken || odo_taken_edge != edge_index - 1) fail({what, " beat 1 not taken at its edge"});
      end
    endcase
    count_drops(kind, 1);
  endtask

  // An access with a drop offset cycles after its access cycle (0: in it).
  // The port is quiet beforehand, so the access cycle follows from the time
  // at which the request rises, as access_edge gives it.
  task automatic access_with_drop(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input int kind, input int offset, output logic [31:0] read_data);
    longint access;
    repeat (5) @(negedge hk_clk);
    access = access_edge($realtime + HK_PERIOD_NS);
    fork
      reg_access(write, address, data, read_data);
      drop_at(kind, access + 1 + offset);
    join
  endtask

  // A read in the drop's cycle returns the fields and the bit without it, a
  // read in the cycle after includes it. A write clears the bit for a drop
  // in the cycle before, and not for one in its own cycle or the next.
  task automatic drop_timing(input int kind);
    logic [31:0] data;
    logic [31:0] want;
    string what;
    for (int offset = 0; offset >= -1; offset--) begin
      what = $sformatf("drop (%s) %s the access cycle", drop_name[kind], offset == 0 ? "in" : "just before");
      clear_seen(32'h0);
      access_with_drop(1'b0, ADDR_STATUS, 32'h0, kind, offset, data);
      want = status_word(offset < 0);
      if (data !== want) fail($sformatf("STATUS read with a %s: 0x%08h, expected 0x%08h", what, data, want));
      want = dropped_word();
      access_with_drop(1'b0, ADDR_DROPPED, 32'h0, kind, offset, data);
      if (offset < 0) want = dropped_word();
      if (data !== want) fail($sformatf("DROPPED read with a %s: 0x%08h, expected 0x%08h", what, data, want));
      expect_drops({"after a read with a ", what});
    end
    for (int offset = -1; offset <= 1; offset++) begin
      what = $sformatf("drop (%s) %0d cycles after the access cycle of a DROPPED write", drop_name[kind], offset);
      access_with_drop(1'b1, ADDR_DROPPED, 32'h0000_FFFF << offset + 1, kind, offset, data);
      seen_expected = (offset >= 0);
      expect_drops({"with a ", what});
    end
    $display("%s: STATUS bit 4 and DROPPED timed against reads and writes", drop_name[kind]);
  endtask

  // Both fields to 0xFFFF, the odometry field with one-beat records at one a
  // cycle and the track field with one-record frames at one every two cycles.
  // The expected values are written out, not taken from the bench's count.
  task automatic fill_fields();
    logic [31:0] data;
    send_short_records(32'h7FFF - odometry_expected);
    count_drops(DROP_MALFORMED, 32'h7FFF - odometry_expected);
    reg_expect(ADDR_DROPPED, {16'h7FFF, 16'(tracks_expected)}, "odometry field half full");
    send_short_records(1);
    count_drops(DROP_MALFORMED, 1);
    reg_expect(ADDR_DROPPED, {16'h8000, 16'(tracks_expected)}, "odometry field half full");
    send_short_records(32'h7FFE);
    count_drops(DROP_MALFORMED, 32'h7FFE);
    clear_seen(32'hFFFF_FFFF);
    reg_expect(ADDR_DROPPED, {16'hFFFE, 16'(tracks_expected)}, "odometry field one short of full");
    send_short_records(1);
    count_drops(DROP_MALFORMED, 1);
    reg_expect(ADDR_DROPPED, {16'hFFFF, 16'(tracks_expected)}, "odometry field full");
    clear_seen(32'h2);
    send_short_records(1);
    count_drops(DROP_MALFORMED, 1);
    reg_expect(ADDR_DROPPED, {16'hFFFF, 16'(tracks_expected)}, "after a drop into the full odometry field");
    reg_expect(ADDR_STATUS, status_word(1'b1), "after a drop into the full odometry field");
    clear_seen(32'h3);
    send_short_records(1000);
    count_drops(DROP_MALFORMED, 1000);
    expect_drops("after 1,000 drops into the full odometry field");
    access_with_drop(1'b1, ADDR_DROPPED, 32'h4, DROP_MALFORMED, 0, data);
    expect_drops("DROPPED write in the cycle of a drop into the full field");
    access_with_drop(1'b1, ADDR_DROPPED, 32'h5, DROP_MALFORMED, -1, data);
    seen_expected = 1'b0;
    expect_drops("DROPPED write in the cycle after a drop into the full field");
    $display("odometry field held at 0xFFFF after %0d drops", 65535 + 1003);

    send_odometry_record(HELD_ODOMETRY);
    send_old_track_frames(32'h7FFF - tracks_expected);
    count_drops(DROP_TRACK_OLDER, 32'h7FFF - tracks_expected);
    reg_expect(ADDR_DROPPED, 32'hFFFF_7FFF, "track field half full");
    send_old_track_frames(1);
    count_drops(DROP_TRACK_OLDER, 1);
    reg_expect(ADDR_DROPPED, 32'hFFFF_8000, "track field half full");
    send_old_track_frames(32'h7FFE);
    count_drops(DROP_TRACK_OLDER, 32'h7FFE);
    clear_seen(32'h6);
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFE, "track field one short of full");
    send_old_track_frames(1);
    count_drops(DROP_TRACK_OLDER, 1);
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, "track field full");
    reg_expect(ADDR_STATUS, status_word(1'b1), "after the track field filled");
    clear_seen(32'h7);
    send_old_track_frames(1);
    count_drops(DROP_TRACK_OLDER, 1);
    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, "after a drop into the full track field");
    reg_expect(ADDR_STATUS, status_word(1'b1), "after a drop into the full track field");
    clear_seen(32'h8);
    send_old_track_frames(300);
    count_drops(DROP_TRACK_OLDER, 300);
    expect_drops("after 300 drops into the full track field");
    access_with_drop(1'b1, ADDR_DROPPED, 32'h9, DROP_TRACK_OLDER, 0, data);
    expect_drops("DROPPED write in the cycle of a drop into the full track field");
    $display("track field held at 0xFFFF after %0d drops", 65535 + 302);
  endtask

  // One-beat records at random gaps go on through three housekeeping resets,
  // each cutting a STATUS read. The bit and the fields are never reset, and the
  // fields count on. Then a DROPPED write is cut at three points.
  task automatic drops_across_housekeeping_reset();
    logic [31:0] data;
    logic [31:0] last_dropped;
    logic [31:0] value;
    int stream_records;
    stream_records = 600;
    last_dropped = dropped_word();
    stall_percent_odo = 70;
    fork
      send_short_records(stream_records);
      for (int cut = 0; cut < 3; cut++) begin
        repeat (5) @(negedge hk_clk);
        reg_req = 1'b1;
        reg_write = 1'b0;
        reg_addr = ADDR_STATUS;
        repeat (1 + cut) @(negedge hk_clk);
        #(HK_PERIOD_NS * 0.2);
        hk_rst_n = 1'b0;
        reg_req = 1'b0;
        repeat (3) @(negedge hk_clk);
        #(HK_PERIOD_NS * 0.3);
        hk_rst_n = 1'b1;
        reg_read_word(ADDR_STATUS, data);
        if (data !== status_word(1'b1)) begin
          fail($sformatf("STATUS 0x%08h after housekeeping reset %0d, expected 0x%08h", data, cut, status_word(1'b1)));
        end
        reg_read_word(ADDR_DROPPED, data);
        if (data[15:0] !== 16'(tracks_expected) || data[31:16] < last_dropped[31:16]
            || data[31:16] > odometry_expected + stream_records) begin
          fail($sformatf("DROPPED 0x%08h after housekeeping reset %0d, before it 0x%08h", data, cut, last_dropped));
        end
        $display("housekeeping reset %0d during drops: odometry field %0d", cut, data[31:16]);
        last_dropped = data;
      end
    join
    stall_percent_odo = 0;
    count_drops(DROP_MALFORMED, stream_records);
    expect_drops("after the drops through three housekeeping resets");

    for (int cut = 0; cut < 3; cut++) begin
      value = 32'hC0DE_0000 + cut;
      @(negedge hk_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = ADDR_DROPPED;
      reg_wdata = value;
      if (cut == 2) wait (reg_ack);
      else repeat (1 + 2 * cut) @(negedge hk_clk);
      #(HK_PERIOD_NS * 0.2);
      hk_rst_n = 1'b0;
      reg_req = 1'b0;
      repeat (3) @(negedge hk_clk);
      #(HK_PERIOD_NS * 0.3);
      hk_rst_n = 1'b1;
      reg_read_word(ADDR_STATUS, data);
      if (cut == 2 && data[4]) fail("acknowledged DROPPED write lost in the housekeeping reset");
      if ((data & ~32'h10) !== status_rest) fail($sformatf("STATUS 0x%08h after a cut DROPPED write", data));
      if (data[4]) $display("housekeeping reset %0d: DROPPED write not performed", cut);
      else $display("housekeeping reset %0d: DROPPED write performed", cut);
      seen_expected = data[4];
      expect_drops("after a DROPPED write cut by a housekeeping reset");
      send_short_records(1);
      count_drops(DROP_MALFORMED, 1);
    end
  endtask

  // One-beat records back to back until stop_stream. Those taken after the
  // next core reset release are counted, or all of them with from_start.
  bit stop_stream;
  int stream_after_release;

  task automatic short_stream(input bit from_start);
    int releases;
    releases = core_releases;
    stream_after_release = 0;
    while (!stop_stream) begin
      drive_odo(short_record(stream_after_release));
      if (from_start || core_releases != releases && odo_taken_edge > release_cycle) stream_after_release++;
    end
  endtask

  // A core reset while one-beat records arrive every cycle and a track frame
  // is half sent clears both full fields and the bit. After the release each
  // stream discards up to its next last marker, so the first one-beat record
  // and the rest of the track frame are not drops.
  task automatic drops_across_core_reset();
    logic [31:0] data;
    int half;
    half = frame_records(3) / 2;
    stop_stream = 1'b0;
    fork
      short_stream(1'b0);
      send_track_lines(frame_first(3), frame_records(3));
      begin
        repeat (half + 2) @(posedge clk);
        core_reset(30);
        repeat (50) @(posedge clk);
        stop_stream = 1'b1;
      end
    join
    tracks_expected = 0;
    odometry_expected = stream_after_release - 1;
    seen_expected = stream_after_release > 1;
    status_rest = 32'h0;
    $display("core reset during drops: %0d one-beat records taken after the release", stream_after_release);
    expect_drops("after a core reset during drops");

    // a STATUS read raised in a core reset is performed after it and reads 0
    fork
      core_reset(40);
      begin
        repeat (8) @(posedge clk);
        reg_read_word(ADDR_STATUS, data);
        if (data !== 32'h0) fail($sformatf("STATUS 0x%08h read after a core reset", data));
      end
    join
    odometry_expected = 0;
    seen_expected = 1'b0;
    expect_drops("after a core reset with a read held");

    // one-beat records from the first cycle after the release: the first is
    // the last marker that the stream discards, the second is a drop
    core_reset(20);
    send_short_records(2);
    if (first_odo_accept > 6) fail("odometry stream stalled after the core reset");
    count_drops(DROP_MALFORMED, 1);
    expect_drops("after two one-beat records from the core reset release");

    // a STATUS read raised in the first cycle after the release
    core_reset(20);
    reg_read_word(ADDR_STATUS, data);
    if (data !== 32'h0) fail($sformatf("STATUS 0x%08h read in the first cycle after a core reset", data));
    odometry_expected = 0;
    seen_expected = 1'b0;
    expect_drops("after a core reset with a read in its first cycle");

    // A DROPPED write held through a core reset is performed after the release
    // and clears the bit for the drops before its access. Drops go on after
    // its acknowledge, so the bit ends set, and the field counts them all.
    send_short_records(2);
    count_drops(DROP_MALFORMED, 1);
    stop_stream = 1'b0;
    fork
      begin
        reg_write_word(ADDR_DROPPED, 32'h0);
        repeat (20) @(posedge clk);
        stop_stream = 1'b1;
      end
      begin
        wait (reg_req);
        repeat (3) @(posedge clk);
        core_reset(25);
      end
      begin
        @(core_released);
        short_stream(1'b1);
      end
    join
    odometry_expected = stream_after_release - 1;
    seen_expected = 1'b1;
    $display("DROPPED write held through a core reset, then %0d one-beat records", stream_after_release);
    expect_drops("after a DROPPED write held through a core reset");

    // the track stream discards up to its next last marker
    send_spare_track_frame(8'hE3, 2);
  endtask

  // every kind of drop, its timing against reads and writes, both fields to
  // 0xFFFF, each reset alone during drops, and frames that still pair
  task automatic run_drops();
    logic [31:0] data;
    load_case("small", 1'b0);
    tracks_expected = 0;
    odometry_expected = 0;
    seen_expected = 1'b0;
    status_rest = 32'h0;
    reg_expect(ADDR_ID, BLOCK_ID, "interface revision");
    expect_drops("after power-up");
    configure();
    status_rest = 32'h1;
    clear_seen(32'hFFFF_FFFF);
    expect_drops("after a DROPPED write with the bit clear");

    // malformed records of one and of four beats, each cleared by a write
    send_short_records(1);
    count_drops(DROP_MALFORMED, 1);
    expect_drops("after a one-beat odometry record");
    clear_seen(32'h0);
    expect_drops("after a DROPPED write of 0");
    drive_odo({1'b0, NO_FRAME, odo_line[0][55:0]});
    drive_odo({1'b0, odo_line[1][63:0]});
    drive_odo({1'b0, NO_FRAME, odo_line[1][55:0]});
    drive_odo({1'b1, NO_FRAME, odo_line[0][55:0]});
    count_drops(DROP_MALFORMED, 1);
    expect_drops("after a four-beat odometry record");
    clear_seen(32'hA5A5_5A5A);
    expect_drops("after a DROPPED write of 0xA5A5_5A5A");

    // Only a write to DROPPED itself clears the bit. Every address one bit
    // away from it is written, FOCAL and SEED with the value they hold.
    send_short_records(1);
    count_drops(DROP_MALFORMED, 1);
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      logic [15:0] neighbour;
      neighbour = ADDR_DROPPED ^ (16'd1 << bit_index);
      if (neighbour == ADDR_FOCAL || neighbour == ADDR_SEED) reg_read_word(neighbour, data);
      else data = 32'hFFFF_FFFF;
      reg_write_word(neighbour, data);
    end
    reg_expect(ADDR_DROPPED, dropped_word(), "read before STATUS");
    expect_drops("after writes to the addresses next to DROPPED and a read of it");

    drop_timing(DROP_MALFORMED);

    // track frames older than a held odometry record
    send_odometry_record(HELD_ODOMETRY);
    drop_timing(DROP_TRACK_OLDER);

    // frame 0 drops the held record as older, then older records meet frame 0
    clear_seen(32'h0);
    send_track_frames(0, 1);
    count_drops(DROP_ODOMETRY_OLDER, 1);
    expect_drops("after frame 0 met an older odometry record");
    drop_timing(DROP_ODOMETRY_OLDER);

    // frame 0 pairs with its own record and runs
    expect_frame(0, 1'b0);
    send_odo_lines(0, 2);
    wait_results(1, 10000);
    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
    expect_drops("after frame 0");

    // drops and a clear during frame 1
    clear_seen(32'h0);
    expect_frame(1, 1'b0);
    send_odo_lines(2, 2);
    send_track_frames(1, 1);
    send_short_records(1);
    reg_write_word(ADDR_DROPPED, 32'h0);
    send_short_records(2);
    count_drops(DROP_MALFORMED, 3);
    if (results_done != 1) fail("frame 1 ended before its drops");
    wait_results(2, 10000);
    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
    expect_drops("after drops during frame 1");

    drops_across_housekeeping_reset();

    fill_fields();

    // with both fields full frame 2 drops the held record, meets an older one, and runs
    clear_seen(32'h0);
    send_track_frames(2, 1);
    count_drops(DROP_ODOMETRY_OLDER, 1);
    expect_drops("after an older odometry record into the full field");
    clear_seen(32'h0);
    access_with_drop(1'b1, ADDR_DROPPED, 32'h0, DROP_ODOMETRY_OLDER, 0, data);
    expect_drops("DROPPED write in the cycle of an older odometry record into the full field");
    expect_frame(2, 1'b0);
    send_odo_lines(4, 2);
    wait_results(3, 10000);
    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
    expect_drops("after frame 2 with both fields full");

    drops_across_core_reset();

    // the configuration is back at its reset values, so frames 4 and 5 come after a new one
    configure();
    status_rest = 32'h1;
    expect_frames(4, 2);
    fork
      send_track_frames(4, 2);
      send_odo_lines(8, 4);
    join_none
    wait_results(5, 20000);
    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
    expect_drops("after frames 4 and 5");
`ifdef CVO_RTL_HIERARCHY
    $display("drop-seen flop clocked at each of %0d edges with a drop or a DROPPED write", seen_clock_checks);
    if (seen_clock_checks == 0) fail("no edge with a drop or a DROPPED write was checked for the drop-seen clock");
`endif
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
      "window": run_window();
      "window_resets": run_window_resets();
      "drops": run_drops();
      default: fail({"unknown test ", test_name});
    endcase
    if (pending.size() != 0) fail($sformatf("%0d frames still expected", pending.size()));
    repeat (4) @(posedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
