// Unit testbench of the input unit, the register port and the result unit
`timescale 1ps / 1ps

module cvo_io_tb;

  import cvo_pkg::*;

  localparam int CLK_HALF = 3906;
  localparam int RESULT_FIELDS = 17;
  localparam int MAX_FRAMES = 64;
  // A reset pulse must span a clock edge to be taken at all.
  localparam int CORE_RESET_MIN = 2 * CLK_HALF + 100;

  int errors = 0;
  int checks = 0;
  int seed = 1;
  int result_cases = 0;

  // clocks and resets
  logic clk = 1'b0;
  logic hk_clk = 1'b0;
  int hk_half = 12500;
  logic rst_n_raw = 1'b0;
  logic hk_rst_n_raw = 1'b0;
  logic rst_n;
  logic hk_rst_n;
  logic scan_rst_n;
  logic core_run;
  logic hk_run;
  logic scan_run;

  always #(CLK_HALF) clk = ~clk;

  always begin
    #(hk_half);
    hk_clk = ~hk_clk;
  end

  cvo_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n_raw),
    .scan_mode(1'b0),
    .rst_n_out(rst_n),
    .run(core_run)
  );

  cvo_reset_sync u_hk_reset (
    .clk(hk_clk),
    .rst_n_in(hk_rst_n_raw),
    .scan_mode(1'b0),
    .rst_n_out(hk_rst_n),
    .run(hk_run)
  );

  cvo_reset_sync u_scan_reset (
    .clk(clk),
    .rst_n_in(rst_n_raw),
    .scan_mode(1'b1),
    .rst_n_out(scan_rst_n),
    .run(scan_run)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Each synchronizer must lower run at the second edge that follows an
  // assertion of its raw reset and the clear at the third, and raise both
  // at the third edge after the release. The samples below are taken at the
  // same edges as the synchronizer's, and compared half a period later.
  logic [2:0] core_samples = '0;
  logic [2:0] hk_samples = '0;
  int core_sampled = 0;
  int hk_sampled = 0;

  always @(posedge clk) begin
    core_samples <= {core_samples[1:0], rst_n_raw};
    core_sampled <= core_sampled + 1;
  end

  always @(posedge hk_clk) begin
    hk_samples <= {hk_samples[1:0], hk_rst_n_raw};
    hk_sampled <= hk_sampled + 1;
  end

  always @(negedge clk) begin
    if (core_sampled >= 3) begin
      checks++;
      if (rst_n !== core_samples[2] || core_run !== (core_samples[2] & core_samples[1])) begin
        fail($sformatf("core reset synchronizer: rst_n %b run %b after raw samples %b", rst_n, core_run,
                       core_samples));
      end
    end
    checks++;
    if (scan_rst_n !== rst_n_raw || scan_run !== rst_n_raw) begin
      fail($sformatf("scan bypass: rst_n %b run %b with the raw reset at %b", scan_rst_n, scan_run, rst_n_raw));
    end
  end

  always @(negedge hk_clk) begin
    if (hk_sampled >= 3) begin
      checks++;
      if (hk_rst_n !== hk_samples[2] || hk_run !== (hk_samples[2] & hk_samples[1])) begin
        fail($sformatf("housekeeping reset synchronizer: rst_n %b run %b after raw samples %b", hk_rst_n,
                       hk_run, hk_samples));
      end
    end
  end

  // ------------------------------------------------------------------
  // input unit with its write gate and the track banks
  // ------------------------------------------------------------------

  logic trk_valid = 1'b0;
  logic trk_ready;
  logic [127:0] trk_data = '0;
  logic trk_last = 1'b0;
  logic [7:0] trk_frame = '0;
  logic odo_valid = 1'b0;
  logic odo_ready;
  logic [63:0] odo_data = '0;
  logic odo_last = 1'b0;
  logic wr_en;
  logic wr_bank;
  logic [8:0] wr_index;
  logic [127:0] wr_data;
  logic frame_ready;
  logic frame_start = 1'b0;
  logic run_bank;
  logic [9:0] ready_count;
  logic [7:0] ready_frame;
  odometry_t ready_odo;
  logic [15:0] dropped_tracks;
  logic [15:0] dropped_odometry;
  logic drop;
  logic write_clock_enable;
  logic write_clk;

  cvo_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_clock_enable),
    .test_enable(1'b0),
    .gated_clk(write_clk)
  );

  cvo_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .run(core_run),
    .write_clk(write_clk),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_last(trk_last),
    .trk_frame(trk_frame),
    .odo_valid(odo_valid),
    .odo_ready(odo_ready),
    .odo_data(odo_data),
    .odo_last(odo_last),
    .wr_en(wr_en),
    .wr_bank(wr_bank),
    .wr_index(wr_index),
    .wr_data(wr_data),
    .frame_ready(frame_ready),
    .frame_start(frame_start),
    .run_bank(run_bank),
    .ready_count(ready_count),
    .ready_frame(ready_frame),
    .ready_odo(ready_odo),
    .dropped_tracks(dropped_tracks),
    .dropped_odometry(dropped_odometry),
    .drop(drop),
    .write_clock_enable(write_clock_enable)
  );

  logic read_en = 1'b0;
  logic [8:0] read_addr = '0;
  logic [1:0] bank_write;
  logic [1:0] bank_read;
  logic [31:0] bank_rdata [2][4];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_write[bank] = wr_en & (wr_bank == 1'(bank));
    assign bank_read[bank] = read_en & (run_bank == 1'(bank));
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      cvo_sram u_sram (
        .clk(clk),
        .enable(bank_write[bank] | bank_read[bank]),
        .write(bank_write[bank]),
        .addr(bank_write[bank] ? wr_index : read_addr),
        .wdata(wr_data[32*slice +: 32]),
        .rdata(bank_rdata[bank][slice])
      );
    end
  end

  always @(posedge clk) begin
    if (bank_write[0] && bank_read[0] || bank_write[1] && bank_read[1]) begin
      fail("read and write of one track bank in one cycle");
    end
  end

  // stream contents
  int tf_count [MAX_FRAMES];
  int tf_number [MAX_FRAMES];
  int tf_total = 0;
  int od_number [MAX_FRAMES];
  int od_kind [MAX_FRAMES];
  int od_total = 0;
  int trk_pos = 0;
  int odo_pos = 0;
  int trk_probability = 70;
  int odo_probability = 50;
  int segment = 0;

  function automatic logic [31:0] mix(input int a, input int b, input int c);
    logic [31:0] value;
    value = 32'(a) * 32'h9E37_79B9 ^ 32'(b) * 32'h85EB_CA6B ^ 32'(c) * 32'hC2B2_AE35;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value ^ (value >> 12);
  endfunction

  function automatic logic [127:0] track_record(input int frame_serial, input int index);
    return {mix(frame_serial, index, 3), mix(frame_serial, index, 2),
            mix(frame_serial, index, 1), mix(frame_serial, index, 0)};
  endfunction

  function automatic odometry_t odometry_record(input int serial, input int number);
    odometry_t record;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = mix(serial, 1000, 7);
    second = mix(serial, 1001, 7);
    third = mix(serial, 1002, 7);
    record.frame = 8'(number);
    record.tx = first[15:0];
    record.ty = first[31:16];
    record.tz = second[15:0];
    record.sin_yaw = second[31:16];
    record.cos_yaw = third[15:0];
    record.w_translation = third[31:16];
    record.w_rotation = 16'(mix(serial, 1003, 7));
    return record;
  endfunction

  // track stream driver
  initial begin
    int index;
    logic accepted;
    accepted = 1'b0;
    forever begin
      @(negedge clk);
      if (accepted) begin
        trk_valid = 1'b0;
        if (trk_last) begin
          trk_pos++;
          index = 0;
        end else begin
          index++;
        end
      end
      if (trk_pos < tf_total) begin
        if (!trk_valid && random_range(0, 99) < trk_probability) begin
          trk_valid = 1'b1;
        end
        trk_data = track_record(segment * 1000 + trk_pos, index);
        trk_last = (index == tf_count[trk_pos] - 1);
        trk_frame = 8'(tf_number[trk_pos]);
      end else begin
        trk_valid = 1'b0;
        index = 0;
      end
      #(CLK_HALF - 10);
      accepted = trk_valid & trk_ready;
    end
  end

  // odometry stream driver; kind 1 is a one-beat record, kind 2 three beats
  initial begin
    int beat;
    odometry_t record;
    logic accepted;
    accepted = 1'b0;
    forever begin
      @(negedge clk);
      if (accepted) begin
        odo_valid = 1'b0;
        if (odo_last) begin
          odo_pos++;
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (odo_pos < od_total) begin
        if (!odo_valid && random_range(0, 99) < odo_probability) begin
          odo_valid = 1'b1;
        end
        record = odometry_record(segment * 1000 + odo_pos, od_number[odo_pos]);
        if (beat == 0) begin
          odo_data = {record.frame, 8'd0, record.tz, record.ty, record.tx};
        end else if (beat == 1) begin
          odo_data = {record.w_rotation, record.w_translation, record.cos_yaw, record.sin_yaw};
        end else begin
          odo_data = 64'(mix(odo_pos, beat, 9));
        end
        case (od_kind[odo_pos])
          1: odo_last = 1'b1;
          2: odo_last = (beat == 2);
          default: odo_last = (beat == 1);
        endcase
      end else begin
        odo_valid = 1'b0;
        beat = 0;
      end
      #(CLK_HALF - 10);
      accepted = odo_valid & odo_ready;
    end
  end

  // expected pairs, from the heads of both streams
  typedef struct {
    int track_serial;
    int odometry_serial;
    int number;
    int count;
  } pair_t;

  pair_t expected_pairs [$];
  int expected_dropped_tracks = 0;
  int expected_dropped_odometry = 0;
  int base_dropped_tracks = 0;
  int base_dropped_odometry = 0;

  task automatic expect_pairs(input int first_track, input int first_odometry);
    int track;
    int odometry;
    logic [7:0] difference;
    pair_t pair;
    expected_pairs.delete();
    expected_dropped_tracks = base_dropped_tracks;
    expected_dropped_odometry = base_dropped_odometry;
    for (int record = first_odometry; record < od_total; record++) begin
      if (od_kind[record] != 0) begin
        expected_dropped_odometry++;
      end
    end
    track = first_track;
    odometry = first_odometry;
    forever begin
      while (odometry < od_total && od_kind[odometry] != 0) begin
        odometry++;
      end
      if (track >= tf_total || odometry >= od_total) begin
        break;
      end
      difference = 8'(tf_number[track] - od_number[odometry]);
      if (difference == 0) begin
        pair.track_serial = segment * 1000 + track;
        pair.odometry_serial = segment * 1000 + odometry;
        pair.number = tf_number[track] & 255;
        pair.count = (tf_count[track] > 512) ? 512 : tf_count[track];
        expected_pairs.push_back(pair);
        track++;
        odometry++;
      end else if (difference[7]) begin
        expected_dropped_tracks++;
        track++;
      end else begin
        expected_dropped_odometry++;
        odometry++;
      end
    end
  endtask

  // frame control model: start each ready frame, then read its bank back
  logic frame_control_enable = 1'b0;
  int frames_started = 0;
  int core_resets = 0;

  always @(negedge rst_n) begin
    core_resets++;
  end

  initial begin
    pair_t pair;
    odometry_t record;
    int count;
    int resets_at_start;
    forever begin
      @(negedge clk);
      if (frame_control_enable && frame_ready && rst_n) begin
        repeat (random_range(0, 6)) @(negedge clk);
        if (!frame_ready || !rst_n) begin
          continue;
        end
        frame_start = 1'b1;
        frames_started++;
        resets_at_start = core_resets;
        checks++;
        if (expected_pairs.size() == 0) begin
          fail($sformatf("frame %0d ready but none expected", ready_frame));
          count = 0;
        end else begin
          pair = expected_pairs.pop_front();
          record = odometry_record(pair.odometry_serial, pair.number);
          check(ready_frame == 8'(pair.number),
                $sformatf("ready_frame %0d, expected %0d", ready_frame, pair.number));
          check(ready_count == 10'(pair.count),
                $sformatf("ready_count %0d, expected %0d", ready_count, pair.count));
          check(ready_odo == record,
                $sformatf("ready_odo %h, expected %h", ready_odo, record));
          count = pair.count;
        end
        @(negedge clk);
        frame_start = 1'b0;
        check(!frame_ready, "frame_ready still high after frame_start");
        for (int index = 0; index < count; index++) begin
          read_en = 1'b1;
          read_addr = 9'(index);
          @(negedge clk);
          if (core_resets != resets_at_start) begin
            break;
          end
          for (int slice = 0; slice < 4; slice++) begin
            check(bank_rdata[run_bank][slice] == track_record(pair.track_serial, index)[32*slice +: 32],
                  $sformatf("frame %0d track %0d slice %0d read %h, expected %h", pair.number, index, slice,
                            bank_rdata[run_bank][slice],
                            track_record(pair.track_serial, index)[32*slice +: 32]));
          end
        end
        read_en = 1'b0;
        repeat (random_range(0, 30)) @(negedge clk);
      end
    end
  end

  // Handshake outputs low from the edge that lowers run, one edge ahead of
  // the clear, and frame_ready low while the clear is asserted. Together
  // with the synchronizer timing this holds them low from the second edge
  // after the raw reset falls.
  logic res_valid;
  logic res_last;

  always @(posedge clk) begin
    if (!core_run) begin
      checks++;
      if (trk_ready || odo_ready || res_valid || res_last) begin
        fail("a ready or valid output is high with run low");
      end
    end
    if (!rst_n) begin
      checks++;
      if (frame_ready) begin
        fail("frame_ready high in reset");
      end
    end
  end

  // The handshake outputs come from clk registers behind the run gate, so
  // they move only at rising edges of clk, a reset assertion included.
  always @(trk_ready or odo_ready or res_valid or res_last) begin
    checks++;
    if ($time != 0 && $time % (2 * CLK_HALF) != CLK_HALF) begin
      fail($sformatf("a handshake output moved between clk edges: trk_ready %b odo_ready %b res_valid %b res_last %b",
                     trk_ready, odo_ready, res_valid, res_last));
    end
  end

  task automatic add_track_frame(input int number, input int count);
    tf_number[tf_total] = number;
    tf_count[tf_total] = count;
    tf_total++;
  endtask

  task automatic add_odometry(input int number, input int kind);
    od_number[od_total] = number;
    od_kind[od_total] = kind;
    od_total++;
  endtask

  task automatic new_segment();
    segment++;
    tf_total = 0;
    od_total = 0;
    trk_pos = 0;
    odo_pos = 0;
    base_dropped_tracks = expected_dropped_tracks;
    base_dropped_odometry = expected_dropped_odometry;
  endtask

  task automatic wait_segment_end();
    int timeout;
    timeout = 0;
    while ((trk_pos < tf_total || odo_pos < od_total || expected_pairs.size() != 0 || frame_ready)
           && timeout < 400000) begin
      @(negedge clk);
      timeout++;
    end
    repeat (600) @(negedge clk);
    if (timeout >= 400000) begin
      $display("streams at %0d/%0d and %0d/%0d, closed %b full %b ready %b state %0d count %0d",
               trk_pos, tf_total, odo_pos, od_total, u_input.trk_closed, u_input.odo_full, frame_ready,
               u_input.odo_state, u_input.trk_count);
    end
    check(timeout < 400000, $sformatf("segment %0d timed out", segment));
    check(expected_pairs.size() == 0, $sformatf("segment %0d left %0d frames unstarted", segment,
                                                 expected_pairs.size()));
    check(dropped_tracks == 16'(expected_dropped_tracks),
          $sformatf("dropped_tracks %0d, expected %0d", dropped_tracks, expected_dropped_tracks));
    check(dropped_odometry == 16'(expected_dropped_odometry),
          $sformatf("dropped_odometry %0d, expected %0d", dropped_odometry, expected_dropped_odometry));
  endtask

  task automatic pulse_core_reset(input int length);
    rst_n_raw = 1'b0;
    #(length);
    rst_n_raw = 1'b1;
  endtask

  int next_number = 250;

  // a segment of frames with gaps on either side and malformed records
  task automatic random_segment(input int frames);
    int count;
    new_segment();
    for (int frame = 0; frame < frames; frame++) begin
      count = random_range(1, 100);
      case (random_range(0, 9))
        0: count = random_range(1, 3);
        1: count = 512;
        2: count = random_range(513, 530);
        3: count = 511;
        default: ;
      endcase
      if (frame == frames - 1 || random_range(0, 4) != 0) begin
        add_track_frame(next_number, count);
      end
      if (frame != frames - 1 && random_range(0, 5) == 0) begin
        add_odometry(next_number, random_range(1, 2));
      end
      if (frame == frames - 1 || random_range(0, 4) != 0) begin
        add_odometry(next_number, 0);
      end
      next_number = (next_number + random_range(1, 2)) & 255;
    end
  endtask

  // frames long enough to be cut by a reset, both sides complete at first
  task automatic reset_segment(input int frames);
    new_segment();
    for (int frame = 0; frame < frames; frame++) begin
      if (frame < 3 || frame == frames - 1 || random_range(0, 3) != 0) begin
        add_track_frame(next_number, random_range(30, 150));
      end
      if (frame >= 3 && frame != frames - 1 && random_range(0, 3) == 0) begin
        add_odometry(next_number, random_range(1, 2));
      end
      if (frame < 3 || frame == frames - 1 || random_range(0, 3) != 0) begin
        add_odometry(next_number, 0);
      end
      next_number = (next_number + random_range(1, 2)) & 255;
    end
  endtask

  // ------------------------------------------------------------------
  // register port
  // ------------------------------------------------------------------

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic req_level;
  logic [15:0] addr_hold;
  logic write_hold;
  logic [31:0] wdata_hold;
  logic ack_level;
  logic [31:0] core_rdata;
  logic reg_frame_start = 1'b0;
  config_t working;
  logic config_copied;
  logic frame_running = 1'b0;
  logic last_visual = 1'b0;
  logic frame_done = 1'b0;
  logic [31:0] frame_cycles = '0;
  logic registers_enable;
  logic registers_clk;
  logic final_pass = 1'b0;
  logic [COUNT_BITS-1:0] track_count = '0;
  logic residual_read = 1'b0;
  logic [31:0] residual_word;
  logic window_read;
  logic [INDEX_BITS-1:0] window_index;
  logic window_capture;

  cvo_reg_port u_reg_port (
    .hk_clk(hk_clk),
    .hk_rst_n(hk_rst_n),
    .hk_run(hk_run),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .req_level(req_level),
    .addr_hold(addr_hold),
    .write_hold(write_hold),
    .wdata_hold(wdata_hold),
    .ack_level(ack_level),
    .core_rdata(core_rdata),
    .core_rst_n(rst_n_raw)
  );

  // the top's gate of the register unit, open during a core reset
  cvo_clock_gate u_registers_gate (
    .clk(clk),
    .enable(registers_enable || !rst_n),
    .test_enable(1'b0),
    .gated_clk(registers_clk)
  );

  cvo_registers u_registers (
    .clk(clk),
    .gated_clk(registers_clk),
    .rst_n(rst_n),
    .req_async(req_level),
    .addr_async(addr_hold),
    .write_async(write_hold),
    .wdata_async(wdata_hold),
    .ack_level(ack_level),
    .rdata(core_rdata),
    .frame_start(reg_frame_start),
    .working(working),
    .config_copied(config_copied),
    .frame_running(frame_running),
    .last_visual(last_visual),
    .frame_done(frame_done),
    .frame_cycles(frame_cycles),
    .dropped_tracks(dropped_tracks),
    .dropped_odometry(dropped_odometry),
    .drop(drop),
    .gate_enable(registers_enable),
    .final_pass(final_pass),
    .track_count(track_count),
    .residual_read(residual_read),
    .residual_word(residual_word),
    .window_read(window_read),
    .window_index(window_index),
    .window_capture(window_capture)
  );

  // Residual memory and its capture register, as the top connects them: a
  // final pass write first, then the refinement's read, then the window's.
  // The capture register runs in frame phases and for a window read's capture edge.
  logic [31:0] residual_memory [512];
  logic [31:0] macro_out;
  logic [31:0] residual_capture;
  logic memory_read_open = 1'b0;
  logic residual_write = 1'b0;
  logic [INDEX_BITS-1:0] write_index = '0;
  logic [31:0] write_word = '0;
  logic [INDEX_BITS-1:0] refine_index = '0;

  always @(posedge clk) begin
    if (residual_write) begin
      residual_memory[write_index] <= write_word;
    end else if (residual_read) begin
      macro_out <= residual_memory[refine_index];
    end else if (window_read) begin
      macro_out <= residual_memory[window_index];
    end
    if (memory_read_open || window_capture) begin
      residual_capture <= macro_out;
    end
  end

  assign residual_word = residual_capture;

  // window issues, and the word each must return
  int window_issues = 0;
  logic [31:0] window_issued_word;

  always @(posedge clk) begin
    if (window_read) begin
      window_issues++;
      window_issued_word = residual_memory[window_index];
      if (final_pass || residual_read || residual_write) begin
        fail($sformatf("window read issued with final_pass %b, residual_read %b", final_pass, residual_read));
      end
    end
  end

  // The refinement takes its word two edges after the edge that takes its read.
  logic [31:0] refine_word [$];
  longint refine_edge [$];
  longint core_edges = 0;
  int refine_checked = 0;

  always @(posedge clk) begin
    core_edges++;
    if (refine_edge.size() != 0 && refine_edge[0] == core_edges) begin
      refine_checked++;
      if (residual_capture !== refine_word[0]) begin
        fail($sformatf("refinement word %h, expected %h", residual_capture, refine_word[0]));
      end
      void'(refine_edge.pop_front());
      void'(refine_word.pop_front());
    end
    if (residual_read && !residual_write) begin
      refine_word.push_back(residual_memory[refine_index]);
      refine_edge.push_back(core_edges + 2);
    end
  end

  // accesses performed by the core since the last request rose
  int performed = 0;
  logic access_cut = 1'b0;
  logic raised_in_hk_reset = 1'b0;
  logic raised_ahead_of_clear = 1'b0;
  int ack_cycles_min = 1000;
  int ack_cycles_max = 0;
  int idle_cycles_min = 1000;
  int idle_cycles_max = 0;

  always @(posedge clk) begin
    if (u_registers.access) begin
      performed++;
    end
  end

  // reg_ack and reg_rdata leave from hk_clk registers, reg_ack behind the
  // run gate. reg_ack is low from the edge that lowers hk_run, and
  // reg_rdata loads only at an edge that finds reg_ack low, so it holds for
  // as long as reg_ack is high, a core reset included.
  time hk_rise_time = 0;
  logic ack_at_rise = 1'b0;

  always @(posedge hk_clk) begin
    hk_rise_time = $time;
    ack_at_rise = reg_ack;
    if (!hk_run) begin
      checks++;
      if (reg_ack) begin
        fail("reg_ack high with run low");
      end
    end
  end

  always @(reg_ack) begin
    checks++;
    if ($time != hk_rise_time) begin
      fail($sformatf("reg_ack moved to %b between hk_clk edges", reg_ack));
    end
  end

  always @(reg_rdata) begin
    checks++;
    if ($time != hk_rise_time) begin
      fail($sformatf("reg_rdata moved to %h between hk_clk edges", reg_rdata));
    end else if (ack_at_rise) begin
      fail($sformatf("reg_rdata moved to %h while reg_ack was high", reg_rdata));
    end
  end

  // payload must be stable while the core sees the request
  always @(posedge clk) begin
    if (req_level) begin
      checks++;
      if (addr_hold !== reg_addr && reg_req && !reg_ack) begin
        fail("held address differs from the requested one");
      end
    end
  end

  // Four-phase access. completed stays 0 when a housekeeping reset cut the
  // access, because that reset also takes the request away.
  task automatic register_access(input logic write, input logic [15:0] addr,
                                 input logic [31:0] wdata, output logic [31:0] rdata,
                                 output logic completed, input logic immediate = 1'b0);
    int timeout;
    if (!immediate) begin
      @(negedge hk_clk);
    end
    while (reg_ack) begin
      @(negedge hk_clk);
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    raised_in_hk_reset = !hk_rst_n_raw;
    raised_ahead_of_clear = !hk_rst_n_raw && hk_rst_n;
    performed = 0;
    access_cut = 1'b0;
    timeout = 0;
    completed = 1'b0;
    while (!reg_ack && !access_cut && timeout < 2000) begin
      @(negedge hk_clk);
      timeout++;
    end
    if (access_cut) begin
      return;
    end
    check(timeout < 2000, $sformatf("access to %h never acknowledged", addr));
    if (hk_half == 12500) begin
      ack_cycles_min = (timeout < ack_cycles_min) ? timeout : ack_cycles_min;
      ack_cycles_max = (timeout > ack_cycles_max) ? timeout : ack_cycles_max;
    end
    check(performed >= 1, $sformatf("access to %h acknowledged before the core performed it", addr));
    rdata = reg_rdata;
    completed = 1'b1;
    reg_req = 1'b0;
    while (reg_ack && timeout < 4000) begin
      @(negedge hk_clk);
      timeout++;
    end
    // cycles until the port could start the next access
    if (hk_half == 12500 && rst_n && hk_rst_n) begin
      timeout = 0;
      while ((u_reg_port.ack_sync || reg_ack) && timeout < 100) begin
        @(negedge hk_clk);
        timeout++;
      end
      idle_cycles_min = (timeout < idle_cycles_min) ? timeout : idle_cycles_min;
      idle_cycles_max = (timeout > idle_cycles_max) ? timeout : idle_cycles_max;
    end
  endtask

  task automatic register_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    logic completed;
    register_access(1'b1, addr, wdata, unused, completed);
    check(completed, "write cut");
    check(performed == 1, $sformatf("write to %h performed %0d times", addr, performed));
  endtask

  task automatic register_read(input logic [15:0] addr, output logic [31:0] rdata);
    logic completed;
    register_access(1'b0, addr, '0, rdata, completed);
    check(completed, "read cut");
    check(performed == 1, $sformatf("read of %h performed %0d times", addr, performed));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    register_read(addr, rdata);
    check(rdata == value, $sformatf("register %h read %h, expected %h", addr, rdata, value));
  endtask

  task automatic random_hk_clock();
    hk_half = random_range(9000, 16000);
  endtask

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

  task automatic expect_reset_registers();
    expect_register(16'h0000, 32'h4356_4F02);
    expect_register(ADDR_STATUS, 32'd0);
    expect_register(ADDR_COMMIT, 32'd0);
    expect_register(ADDR_FOCAL, 32'h3200);
    expect_register(ADDR_BASELINE, 32'h0780);
    expect_register(ADDR_HYPOTHESES, 32'd32);
    expect_register(ADDR_ITERATIONS, 32'd3);
    expect_register(ADDR_THRESHOLD, 32'd64);
    expect_register(ADDR_MIN_INLIERS, 32'd8);
    expect_register(ADDR_SEED, 32'hACE1_2468);
    expect_register(ADDR_FRAMES, 32'd0);
    expect_register(ADDR_DROPPED, {dropped_odometry, dropped_tracks});
    expect_register(ADDR_FRAME_CYCLES, 32'd0);
  endtask

  task automatic core_frame_start();
    @(negedge clk);
    reg_frame_start = 1'b1;
    @(negedge clk);
    reg_frame_start = 1'b0;
  endtask

  int repeated_accesses = 0;
  int cut_performed = 0;
  int cut_dropped = 0;
  int raised_in_reset = 0;
  int raised_twice = 0;

  task automatic register_tests();
    logic [31:0] rdata;
    logic [31:0] scratch;
    logic completed;
    logic [31:0] value;
    int delay;

    // The segments above leave STATUS bit 4 set when any drop came after
    // their last core reset, until a write to DROPPED clears it.
    expect_register(ADDR_STATUS, {27'd0, expected_dropped_tracks + expected_dropped_odometry != 0, 4'd0});
    $display("register port: STATUS bit 4 %0d after %0d drops since the last core reset",
             expected_dropped_tracks + expected_dropped_odometry != 0, expected_dropped_tracks + expected_dropped_odometry);
    register_write(ADDR_DROPPED, 32'h0);

    // reset values, clamping and unused addresses
    expect_reset_registers();
    check(working.focal == 16'h3200 && working.seed == 32'hACE1_2468, "working set reset value");
    register_write(ADDR_HYPOTHESES, 32'd0);
    expect_register(ADDR_HYPOTHESES, 32'd1);
    register_write(ADDR_HYPOTHESES, 32'd100);
    expect_register(ADDR_HYPOTHESES, 32'd64);
    register_write(ADDR_HYPOTHESES, 32'hFFFF_FF85);
    expect_register(ADDR_HYPOTHESES, 32'd5);
    register_write(ADDR_MIN_INLIERS, 32'd2);
    expect_register(ADDR_MIN_INLIERS, 32'd3);
    register_write(ADDR_MIN_INLIERS, 32'd700);
    expect_register(ADDR_MIN_INLIERS, 32'd700);
    register_write(ADDR_SEED, 32'd0);
    expect_register(ADDR_SEED, 32'd1);
    register_write(ADDR_ITERATIONS, 32'd6);
    expect_register(ADDR_ITERATIONS, 32'd2);
    register_write(ADDR_FOCAL, 32'hDEAD_1234);
    expect_register(ADDR_FOCAL, 32'h1234);
    register_write(16'h0034, 32'h1111_1111);
    expect_register(16'h0034, 32'd0);
    register_write(16'h000D, 32'h2222);
    expect_register(16'h000D, 32'd0);
    expect_register(ADDR_FOCAL, 32'h1234);
    register_write(16'h0000, 32'h0);
    expect_register(16'h0000, 32'h4356_4F02);
    check(working.focal == 16'h3200, "staging write changed the working set");

    // commit, then a frame start copies
    register_write(ADDR_COMMIT, 32'd0);
    expect_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_COMMIT, 32'd0);
    check(working.focal == 16'h3200, "commit copied before a frame start");
    core_frame_start();
    check(config_copied, "config_copied low after a copying start");
    check(working.focal == 16'h1234 && working.hypotheses == 7'd5 && working.min_inliers == 10'd700
          && working.seed == 32'd1 && working.iterations == 2'd2, "working set after the copy");
    expect_register(ADDR_STATUS, 32'h8);
    register_write(ADDR_BASELINE, 32'h0999);
    core_frame_start();
    check(!config_copied, "config_copied high after a start without commit");
    check(working.baseline == 16'h0780, "staging write reached the working set without commit");

    // status inputs, counters and dropped counts
    frame_running = 1'b1;
    last_visual = 1'b1;
    expect_register(ADDR_STATUS, 32'hE);
    frame_running = 1'b0;
    last_visual = 1'b0;

    // frame_done comes in the last cycle of a running frame, as from the frame control
    for (int frame = 0; frame < 3; frame++) begin
      @(negedge clk);
      frame_running = 1'b1;
      frame_cycles = 32'(17977 + frame);
      frame_done = 1'b1;
      @(negedge clk);
      frame_running = 1'b0;
      frame_done = 1'b0;
    end
    expect_register(ADDR_FRAMES, 32'd3);
    expect_register(ADDR_FRAME_CYCLES, 32'd17979);
    expect_register(ADDR_DROPPED, {dropped_odometry, dropped_tracks});

    // commit written in the cycle of a frame start
    register_write(ADDR_THRESHOLD, 32'd77);
    fork
      begin
        register_access(1'b1, ADDR_COMMIT, 32'd1, scratch, completed);
      end
      begin
        @(negedge clk);
        while (!u_registers.commit_write) begin
          @(negedge clk);
        end
        reg_frame_start = 1'b1;
        @(negedge clk);
        reg_frame_start = 1'b0;
      end
    join
    check(config_copied, "commit in the start's cycle not taken by that start");
    check(working.threshold == 16'd77 && working.baseline == 16'h0999, "working set after same-cycle commit");
    expect_register(ADDR_STATUS, 32'h8);
    core_frame_start();
    check(!config_copied, "same-cycle commit left pending");

    // staging write in the cycle of a copying start
    register_write(ADDR_COMMIT, 32'd1);
    fork
      begin
        register_write(ADDR_FOCAL, 32'h0555);
      end
      begin
        @(negedge clk);
        while (!u_registers.write_access) begin
          @(negedge clk);
        end
        reg_frame_start = 1'b1;
        @(negedge clk);
        reg_frame_start = 1'b0;
      end
    join
    check(working.focal == 16'h1234, "staging write of the copying cycle reached the copy");
    expect_register(ADDR_FOCAL, 32'h0555);

    // accesses at random clock ratios
    for (int access = 0; access < 60; access++) begin
      random_hk_clock();
      value = $urandom;
      register_write(ADDR_SEED, value);
      expect_register(ADDR_SEED, (value == 0) ? 32'd1 : value);
    end
    hk_half = 12500;

    // core reset alone, at a random point of an access
    for (int trial = 0; trial < 30; trial++) begin
      random_hk_clock();
      value = 32'(trial + 100);
      delay = random_range(0, 20000 * 6);
      fork
        begin
          register_access(1'b1, ADDR_THRESHOLD, value, scratch, completed);
        end
        begin
          #(delay);
          pulse_core_reset(random_range(CORE_RESET_MIN, 90000));
        end
      join
      check(completed, "access lost across a core reset");
      if (performed > 1) begin
        repeated_accesses++;
      end
      register_read(ADDR_THRESHOLD, rdata);
      check(rdata == value || rdata == 32'd64,
            $sformatf("threshold %h after a core reset in mid-access", rdata));
    end

    // request raised while the core is in reset, and in its first cycle after release
    for (int trial = 0; trial < 10; trial++) begin
      random_hk_clock();
      fork
        pulse_core_reset(random_range(40000, 120000));
        begin
          @(negedge rst_n);
          #(random_range(1000, 30000));
          register_write(ADDR_THRESHOLD, 32'(trial + 300));
        end
      join
      expect_register(ADDR_THRESHOLD, 32'(trial + 300));
      // a request in the first core cycle after the release
      rst_n_raw = 1'b0;
      #(random_range(CORE_RESET_MIN, 50000));
      rst_n_raw = 1'b1;
      @(posedge rst_n);
      register_access(1'b1, ADDR_BASELINE, 32'(trial + 500), rdata, completed, 1'b1);
      check(completed && performed == 1, "access in the first cycle after a core reset");
      expect_register(ADDR_BASELINE, 32'(trial + 500));
    end

    // housekeeping reset alone, at a random point of an access
    for (int trial = 0; trial < 30; trial++) begin
      int cut_count;
      random_hk_clock();
      register_write(ADDR_FOCAL, 32'h0100);
      value = 32'(trial + 1);
      delay = random_range(0, 20000 * 6);
      fork
        begin
          register_access(1'b1, ADDR_FOCAL, value, scratch, completed);
        end
        begin
          #(delay);
          // the housekeeping reset also takes the request away
          hk_rst_n_raw = 1'b0;
          reg_req = 1'b0;
          access_cut = 1'b1;
          #(random_range(2 * hk_half + 100, 60000));
          hk_rst_n_raw = 1'b1;
          // the clear may be asserted only after the raw reset rises
          @(posedge hk_rst_n);
        end
      join
      cut_count = performed;
      if (raised_in_hk_reset) begin
        // A request raised after the raw reset fell but before the clear is
        // started, cut by the clear and, still held, performed again after
        // the release.
        raised_in_reset++;
        raised_twice += (cut_count == 2);
        check(completed && cut_count >= 1 && cut_count <= (raised_ahead_of_clear ? 2 : 1),
              $sformatf("request raised in a housekeeping reset performed %0d times", cut_count));
      end else begin
        if (cut_count == 1) begin
          cut_performed++;
        end else begin
          cut_dropped++;
        end
        check(cut_count <= 1, $sformatf("access performed %0d times across a housekeeping reset", cut_count));
      end
      // a request in the first cycle after the housekeeping reset is released
      register_access(1'b0, ADDR_FOCAL, '0, rdata, completed, 1'b1);
      check(completed, "read in the first cycle after a housekeeping reset");
      check(rdata == 32'h0100 || rdata == value,
            $sformatf("focal %h after a housekeeping reset in mid-access", rdata));
      check(performed == 1, "extra access after a housekeeping reset");
    end
    hk_half = 12500;

    // A housekeeping reset under a high reg_ack whose request is still held:
    // reg_ack stays up to the edge that lowers hk_run and falls there.
    repeat (4) @(negedge hk_clk);
    register_write(ADDR_SEED, 32'h5EED_0001);
    @(negedge hk_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_SEED;
    reg_req = 1'b1;
    delay = 0;
    while (!reg_ack && delay < 2000) begin
      @(negedge hk_clk);
      delay++;
    end
    check(reg_ack && reg_rdata == 32'h5EED_0001, "read before the held housekeeping reset");
    hk_rst_n_raw = 1'b0;
    @(negedge hk_clk);
    check(reg_ack && hk_run, "reg_ack fell at the first edge after a housekeeping reset");
    @(negedge hk_clk);
    check(!reg_ack && !hk_run, "reg_ack high after the edge that lowers hk_run");
    reg_req = 1'b0;
    @(negedge hk_clk);
    hk_rst_n_raw = 1'b1;
    @(posedge hk_rst_n);
    repeat (4) @(negedge hk_clk);
    expect_register(ADDR_SEED, 32'h5EED_0001);

    // A core reset under a high reg_ack whose read is still held: the core
    // performs the read again after the release, from the reset value, and
    // reg_rdata keeps the word that reg_ack rose with.
    register_write(ADDR_THRESHOLD, 32'h77);
    @(negedge hk_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_THRESHOLD;
    reg_req = 1'b1;
    performed = 0;
    delay = 0;
    while (!reg_ack && delay < 2000) begin
      @(negedge hk_clk);
      delay++;
    end
    check(reg_ack && reg_rdata == 32'h77, "read before the held core reset");
    pulse_core_reset(CORE_RESET_MIN);
    delay = 0;
    while (performed < 2 && delay < 200) begin
      @(negedge hk_clk);
      delay++;
    end
    repeat (4) @(negedge hk_clk);
    check(performed == 2 && reg_ack && reg_rdata == 32'h77,
          $sformatf("read held across a core reset: performed %0d times, reg_ack %b, reg_rdata %h", performed,
                    reg_ack, reg_rdata));
    reg_req = 1'b0;
    repeat (8) @(negedge hk_clk);
    expect_register(ADDR_THRESHOLD, 32'd64);
  endtask


  // ------------------------------------------------------------------
  // residual window
  // ------------------------------------------------------------------

  localparam logic [15:0] ADDR_WINDOW = 16'h0034;
  localparam logic [15:0] WINDOW_BASE = 16'h1000;

  // final passes ended since the core reset, and the N of the latest
  int window_passes = 0;
  int window_tracks = 0;
  logic [7:0] pass_tag = 8'h00;
  bit traffic_running = 1'b0;
  int window_reads = 0;

  always @(negedge rst_n) begin
    window_passes = 0;
    window_tracks = 0;
  end

  // residual words keep bits 30:26 at 0
  function automatic logic [31:0] residual_value(input int tag, input int index);
    return mix(tag, index, 9) & 32'h83FF_FFFF;
  endfunction

  // One frame's use of the memory: a final pass of 2N + 64 cycles with a write
  // every second cycle, then a refinement pass reading every fourth cycle.
  task automatic residual_frame(input int tracks);
    traffic_running = 1'b1;
    @(negedge clk);
    frame_running = 1'b1;
    memory_read_open = 1'b1;
    repeat (random_range(4, 40)) @(negedge clk);
    pass_tag++;
    track_count = COUNT_BITS'(tracks);
    final_pass = 1'b1;
    for (int step = 0; step < 2 * tracks + 64; step++) begin
      residual_write = (step % 2 == 0) && (step < 2 * tracks);
      write_index = INDEX_BITS'(step / 2);
      write_word = residual_value(pass_tag, step / 2);
      @(negedge clk);
    end
    residual_write = 1'b0;
    final_pass = 1'b0;
    window_passes = (window_passes + 1) % 65536;
    window_tracks = tracks;
    for (int track = 0; track < tracks; track++) begin
      repeat (3) @(negedge clk);
      residual_read = 1'b1;
      refine_index = INDEX_BITS'(track);
      @(negedge clk);
      residual_read = 1'b0;
    end
    repeat (random_range(2, 20)) @(negedge clk);
    frame_running = 1'b0;
    memory_read_open = 1'b0;
    traffic_running = 1'b0;
  endtask

  task automatic window_read_check(input int index);
    logic [31:0] rdata;
    logic completed;
    window_issues = 0;
    register_access(1'b0, WINDOW_BASE + 16'(4 * index), '0, rdata, completed);
    window_reads++;
    check(completed, "window read cut");
    check(window_issues >= 1, $sformatf("window word %0d acknowledged without a memory read", index));
    check(rdata == window_issued_word,
          $sformatf("window word %0d read %h, the memory held %h at the read", index, rdata, window_issued_word));
  endtask

  function automatic logic [31:0] window_expected();
    return {16'(window_passes), 6'd0, 10'(window_tracks)};
  endfunction

  task automatic window_tests();
    logic [31:0] rdata;
    logic [31:0] scratch;
    logic completed;
    int index;
    int passes;

    // reset value, then reads between frames with the memory read gate closed
    expect_register(ADDR_WINDOW, 32'd0);
    foreach (residual_memory[i]) residual_memory[i] = residual_value(0, i);
    for (int read = 0; read < 20; read++) begin
      window_read_check((read == 0) ? 511 : random_range(0, 511));
    end

    // writes to the window and to WINDOW are ignored, other addresses read 0
    register_write(WINDOW_BASE + 16'd20, 32'hFFFF_FFFF);
    register_write(ADDR_WINDOW, 32'hFFFF_FFFF);
    check(residual_memory[5] == residual_value(0, 5), "a write reached the residual memory");
    window_read_check(5);
    expect_register(ADDR_WINDOW, 32'd0);
    expect_register(16'h1002, 32'd0);
    expect_register(16'h0FFC, 32'd0);
    expect_register(16'h1800, 32'd0);
    expect_register(16'h9000, 32'd0);

    // frames with reads at random points and random clock ratios
    for (int frame = 0; frame < 16; frame++) begin
      int tracks;
      tracks = (frame < 2) ? 512 - frame : random_range(1, 512);
      random_hk_clock();
      traffic_running = 1'b1;
      passes = window_passes;
      fork
        residual_frame(tracks);
        while (traffic_running) begin
          if (random_range(0, 5) == 0) begin
            register_read(ADDR_WINDOW, rdata);
            check(rdata[31:16] == 16'(passes) || rdata[31:16] == 16'(passes + 1),
                  $sformatf("WINDOW %h during a frame after %0d passes", rdata, passes));
          end else begin
            window_read_check(random_range(0, 511));
          end
        end
      join
      expect_register(ADDR_WINDOW, window_expected());
    end
    hk_half = 12500;

    // A housekeeping reset drops a read that waits in the final pass. The write
    // that follows is performed at its own address.
    fork
      residual_frame(300);
      begin
        wait (final_pass);
        repeat (20) @(negedge clk);
        window_issues = 0;
        fork
          register_access(1'b0, WINDOW_BASE + 16'd400, '0, scratch, completed);
          begin
            repeat (6) @(negedge hk_clk);
            check(final_pass, "the cut read no longer waits in the final pass");
            hk_rst_n_raw = 1'b0;
            reg_req = 1'b0;
            access_cut = 1'b1;
            repeat (2) @(negedge hk_clk);
            hk_rst_n_raw = 1'b1;
            @(posedge hk_rst_n);
          end
        join
        check(!completed, "window read completed across a housekeeping reset");
        register_write(ADDR_THRESHOLD, 32'h0BAD);
        check(final_pass, "the write came after the final pass");
        expect_register(ADDR_THRESHOLD, 32'h0BAD);
        window_read_check(401);
        check(window_issues == 1, $sformatf("%0d memory reads after a dropped window read", window_issues));
      end
    join
    expect_register(ADDR_WINDOW, window_expected());

    // A core reset while a read waits: the read is performed after the release,
    // and WINDOW counts from the reset.
    fork
      residual_frame(400);
      begin
        wait (final_pass);
        repeat (20) @(negedge clk);
        fork
          window_read_check(402);
          begin
            repeat (30) @(negedge clk);
            pulse_core_reset(random_range(CORE_RESET_MIN, 20000));
          end
        join
      end
    join
    expect_register(ADDR_WINDOW, window_expected());
    check(window_passes == 1, "WINDOW not counted from the core reset");
    residual_frame(7);
    expect_register(ADDR_WINDOW, window_expected());
    window_read_check(6);
    window_read_check(7);
  endtask

  // Final passes of one cycle, each followed by one cycle without, in a
  // frame that holds the register clock open. Nothing is written to the
  // memory, so this reaches the 16-bit wrap of the pass count in about
  // 131,000 cycles instead of 65,536 whole frames.
  task automatic final_pass_burst(input int passes, input int tracks);
    @(negedge clk);
    frame_running = 1'b1;
    track_count = COUNT_BITS'(tracks);
    repeat (passes) begin
      final_pass = 1'b1;
      @(negedge clk);
      final_pass = 1'b0;
      @(negedge clk);
    end
    frame_running = 1'b0;
    window_passes = (window_passes + passes) % 65536;
    window_tracks = tracks;
  endtask

  // The expected values are written out, not taken from the bench's own count.
  task automatic window_wrap_tests();
    final_pass_burst(32767 - window_passes, 300);
    expect_register(ADDR_WINDOW, {16'd32767, 6'd0, 10'd300});
    final_pass_burst(1, 301);
    expect_register(ADDR_WINDOW, {16'd32768, 6'd0, 10'd301});
    final_pass_burst(32767, 302);
    expect_register(ADDR_WINDOW, {16'd65535, 6'd0, 10'd302});

    // the 65,536th pass wraps the count to 0
    final_pass_burst(1, 303);
    expect_register(ADDR_WINDOW, {16'd0, 6'd0, 10'd303});

    // counting goes on after the wrap, by whole frames and by short passes
    residual_frame(12);
    expect_register(ADDR_WINDOW, {16'd1, 6'd0, 10'd12});
    window_read_check(11);
    final_pass_burst(4, 512);
    expect_register(ADDR_WINDOW, {16'd5, 6'd0, 10'd512});
    check(window_expected() == {16'd5, 6'd0, 10'd512}, "the bench's own pass count lost the wrap");
  endtask

  // ------------------------------------------------------------------
  // result unit
  // ------------------------------------------------------------------

  logic result_start = 1'b0;
  logic [7:0] result_frame = '0;
  logic result_visual = 1'b0;
  logic result_copied = 1'b0;
  logic [5:0] result_best_index = '0;
  logic [9:0] result_inliers = '0;
  pose_t result_pose = '0;
  pose_t result_best = '0;
  odometry_t result_odo = '0;
  logic [9:0] result_count = '0;
  logic res_ready = 1'b0;
  logic [31:0] res_data;
  logic result_done;

  cvo_results u_results (
    .clk(clk),
    .rst_n(rst_n),
    .run(core_run),
    .start(result_start),
    .frame(result_frame),
    .status_visual(result_visual),
    .status_copied(result_copied),
    .best_index(result_best_index),
    .inliers(result_inliers),
    .pose(result_pose),
    .best(result_best),
    .odo(result_odo),
    .count(result_count),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .done(result_done)
  );

  logic [255:0] result_table [];

  task automatic scramble_result_inputs();
    result_frame = 8'($urandom);
    result_visual = 1'($urandom);
    result_copied = 1'($urandom);
    result_best_index = 6'($urandom);
    result_inliers = 10'($urandom);
    result_pose = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    result_best = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    result_odo = {$urandom, $urandom, $urandom, $urandom};
    result_count = 10'($urandom);
  endtask

  task automatic result_tests(input int cases);
    int base;
    int accepted;
    int edges;
    int ready_probability;
    int timeout;
    int last_edge;
    for (int index = 0; index < cases; index++) begin
      base = index * RESULT_FIELDS;
      ready_probability = (index % 3 == 0) ? 100 : random_range(20, 90);
      @(negedge clk);
      res_ready = 1'b0;
      result_frame = result_table[base][7:0];
      result_visual = result_table[base + 1][0];
      result_copied = result_table[base + 2][0];
      result_best_index = result_table[base + 3][5:0];
      result_inliers = result_table[base + 4][9:0];
      result_pose = result_table[base + 5][204:0];
      result_best = result_table[base + 6][204:0];
      result_odo = result_table[base + 7][119:0];
      result_count = result_table[base + 8][9:0];
      result_start = 1'b1;
      edges = 0;
      accepted = 0;
      timeout = 0;
      while (accepted < 8 && timeout < 1000) begin
        // just before the rising edge
        #(CLK_HALF - 10);
        if (res_valid && res_ready) begin
          check(res_data == result_table[base + 9 + accepted][31:0],
                $sformatf("case %0d word %0d %h, expected %h", index, accepted, res_data,
                          result_table[base + 9 + accepted][31:0]));
          check(res_last == (accepted == 7), $sformatf("case %0d res_last on word %0d", index, accepted));
          check(result_done == (accepted == 7), $sformatf("case %0d done on word %0d", index, accepted));
          if (ready_probability == 100) begin
            check(edges == accepted + 2, $sformatf("case %0d word %0d accepted at edge %0d", index,
                                                  accepted, edges));
          end
          last_edge = edges;
          accepted++;
        end else begin
          check(!result_done, "done without an accepted last word");
        end
        @(negedge clk);
        edges++;
        timeout++;
        if (edges == 1) begin
          result_start = 1'b0;
          scramble_result_inputs();
        end
        res_ready = (random_range(0, 99) < ready_probability);
      end
      check(accepted == 8, $sformatf("case %0d gave %0d words", index, accepted));
      if (ready_probability == 100) begin
        check(last_edge == RESULT_CYCLES, $sformatf("case %0d took %0d cycles", index, last_edge));
      end
      #(CLK_HALF - 10);
      check(!res_valid, "res_valid high after the last word");
      repeat (random_range(0, 3)) @(negedge clk);
    end
    res_ready = 1'b0;
  endtask

  // A core reset while the last word waits under back pressure: res_valid
  // and res_last hold up to the edge that lowers run and fall there, and
  // stay low after the release.
  task automatic result_reset_test();
    int timeout;
    @(negedge clk);
    result_start = 1'b1;
    @(negedge clk);
    result_start = 1'b0;
    res_ready = 1'b1;
    timeout = 0;
    while (!(res_valid && res_last) && timeout < 100) begin
      @(negedge clk);
      timeout++;
    end
    res_ready = 1'b0;
    check(res_valid && res_last, "last word never presented");
    repeat (3) @(negedge clk);
    check(res_valid && res_last, "last word not held under back pressure");
    #(1);
    rst_n_raw = 1'b0;
    @(negedge clk);
    check(res_valid && res_last && core_run, "result stream dropped at the first edge after a core reset");
    @(negedge clk);
    check(!res_valid && !res_last && !core_run, "result stream up after the edge that lowers run");
    #(random_range(0, CORE_RESET_MIN));
    rst_n_raw = 1'b1;
    @(posedge rst_n);
    res_ready = 1'b1;
    repeat (12) begin
      @(negedge clk);
      check(!res_valid && !result_done, "result stream up after a core reset");
    end
    res_ready = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // sequence
  // ------------------------------------------------------------------

  initial begin
    string case_file;
    int file;
    int value;
    logic [255:0] entry;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", case_file)) begin
      $fatal(1, "no result case file given (+cases=FILE)");
    end
    file = $fopen(case_file, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", case_file);
    end
    result_table = new[0];
    while ($fscanf(file, "%h", entry) == 1) begin
      result_table = new[result_table.size() + 1](result_table);
      result_table[result_table.size() - 1] = entry;
    end
    $fclose(file);
    result_cases = result_table.size() / RESULT_FIELDS;
    if (result_cases == 0) begin
      $fatal(1, "no result cases in %s", case_file);
    end

    // Both resets are held over three edges of each clock, since the
    // synchronizers start unknown and take the reset only at edges. Then
    // both are released, with the scan bypass of the synchronizer.
    #(80000);
    check(rst_n === 1'b0 && core_run === 1'b0 && hk_rst_n === 1'b0 && hk_run === 1'b0,
          "reset not asserted three edges after power-up");
    check(scan_rst_n == 1'b0 && scan_run == 1'b0, "scan-mode reset not following its input");
    rst_n_raw = 1'b1;
    hk_rst_n_raw = 1'b1;
    #(1);
    check(scan_rst_n == 1'b1 && scan_run == 1'b1 && rst_n == 1'b0 && core_run == 1'b0,
          "reset synchronizer released early or scan bypass broken");

    // streams after reset: the first record on each stream is discarded
    new_segment();
    add_track_frame(next_number, 20);
    add_odometry(next_number, 0);
    next_number = (next_number + 1) & 255;
    expect_pairs(1, 1);
    frame_control_enable = 1'b1;
    for (int frame = 0; frame < 4; frame++) begin
      add_track_frame(next_number, random_range(1, 40));
      add_odometry(next_number, 0);
      next_number = (next_number + 1) & 255;
    end
    expect_pairs(1, 1);
    wait_segment_end();
    $display("segment %0d: first frame after reset discarded, %0d frames", segment, frames_started);

    // both drop directions, malformed records and a frame over 512 records
    new_segment();
    add_track_frame(next_number, 520);
    add_track_frame(next_number + 1, 2);
    add_track_frame(next_number + 3, 512);
    add_track_frame(next_number + 4, 1);
    add_odometry(next_number, 1);
    add_odometry(next_number, 0);
    add_odometry(next_number + 2, 0);
    add_odometry(next_number + 3, 2);
    add_odometry(next_number + 3, 0);
    add_odometry(next_number + 4, 0);
    next_number = (next_number + 5) & 255;
    expect_pairs(0, 0);
    check(expected_pairs.size() == 3 && expected_dropped_tracks - base_dropped_tracks == 1
          && expected_dropped_odometry - base_dropped_odometry == 3, "directed pairing case");
    wait_segment_end();
    $display("segment %0d: %0d frames started, dropped %0d / %0d", segment, frames_started,
             dropped_tracks, dropped_odometry);

    // random back pressure, missing and malformed records, long frames
    for (int round = 0; round < 6; round++) begin
      trk_probability = random_range(20, 100);
      odo_probability = random_range(10, 100);
      random_segment(random_range(6, 12));
      expect_pairs(0, 0);
      wait_segment_end();
      $display("segment %0d: %0d frames started, dropped %0d / %0d", segment, frames_started,
               dropped_tracks, dropped_odometry);
    end

    // core reset in mid-frame on the track stream, then in mid-record on the odometry stream
    for (int round = 0; round < 4; round++) begin
      int timeout;
      reset_segment(7);
      expect_pairs(0, 0);
      timeout = 0;
      if (round % 2 == 0) begin
        while (!(trk_pos == 1 && u_input.trk_count >= 10) && timeout < 100000) begin
          @(negedge clk);
          timeout++;
        end
      end else begin
        while (!(odo_pos >= 1 && u_input.odo_state == 2'd2) && timeout < 100000) begin
          @(negedge clk);
          timeout++;
        end
      end
      check(timeout < 100000, "reset point never reached");
      #(1);
      rst_n_raw = 1'b0;
      // The streams accept up to the edge that lowers run, so the cut frame
      // and record are the ones open after that edge.
      fork
        begin
          #(random_range(CORE_RESET_MIN, 40000));
          rst_n_raw = 1'b1;
        end
        begin
          @(negedge core_run);
          @(negedge clk);
          #(1);
          base_dropped_tracks = 0;
          base_dropped_odometry = 0;
          $display("segment %0d: core reset with the streams at frame %0d and record %0d", segment,
                   trk_pos, odo_pos);
          expect_pairs(trk_pos + 1, odo_pos + 1);
        end
      join
      wait_segment_end();
    end

    // a one-beat record after the last core reset, which sets STATUS bit 4
    new_segment();
    add_track_frame(next_number, 6);
    add_odometry(next_number, 1);
    add_odometry(next_number, 0);
    next_number = (next_number + 1) & 255;
    expect_pairs(0, 0);
    wait_segment_end();

    frame_control_enable = 1'b0;
    $display("input unit: %0d frames started", frames_started);

    register_tests();
    $display("register port: %0d accesses repeated across a core reset, %0d cut accesses performed, %0d not",
             repeated_accesses, cut_performed, cut_dropped);
    $display("register port: %0d requests raised in a housekeeping reset, %0d performed twice",
             raised_in_reset, raised_twice);
    $display("register port at 40 MHz: reg_ack %0d to %0d cycles after reg_req, idle %0d to %0d cycles after reg_ack",
             ack_cycles_min, ack_cycles_max, idle_cycles_min, idle_cycles_max);

    window_tests();
    $display("residual window: %0d window reads, %0d refinement words checked", window_reads, refine_checked);

    window_wrap_tests();
    $display("residual window: WINDOW pass count wrapped at 65,536 and counted on to %0d", window_passes);

    result_tests(result_cases);
    result_reset_test();
    $display("result unit: %0d cases", result_cases);

    $display("%0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $fatal(1, "FAIL");
    end
  end

  initial begin
    #(64'd4_000_000_000);
    $fatal(1, "testbench timeout");
  end

endmodule
