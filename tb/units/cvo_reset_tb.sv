// Reset testbench of cherbourg_vo: register read data, handshake outputs and the residual macro
`timescale 1ns / 1ps

module cvo_reset_tb #(
  parameter int LANES = 1
);

  localparam realtime HK_HALF = 12.5;
  localparam realtime HK_PERIOD = 2 * HK_HALF;
  localparam realtime EDGE_LEAD = 0.1;

  localparam int MAX_TRACKS = 64;
  localparam int ACCESS_TIMEOUT = 40;
  localparam int RESULT_TIMEOUT = 30000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_COMMIT = 16'h0008;
  localparam logic [15:0] ADDR_FOCAL = 16'h000C;
  localparam logic [31:0] BLOCK_ID = 32'h4356_4F02;
  localparam logic [31:0] FOCAL_RESET = 32'h0000_3200;

  logic clk;
  logic rst_n;
  logic hk_clk;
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

  cherbourg_vo #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .hk_clk(hk_clk),
    .hk_rst_n(hk_rst_n),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_last(trk_last),
    .trk_frame(trk_frame),
    .odo_valid(odo_valid),
    .odo_ready(odo_ready),
    .odo_data(odo_data),
    .odo_last(odo_last),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_last(res_last),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // residual macro pins
  logic macro_men;
  logic macro_wen;
  logic macro_ren;
  logic [8:0] macro_addr;
  logic [31:0] macro_din;

  assign macro_men = dut.u_memories.u_residual.u_macro.A_MEN;
  assign macro_wen = dut.u_memories.u_residual.u_macro.A_WEN;
  assign macro_ren = dut.u_memories.u_residual.u_macro.A_REN;
  assign macro_addr = dut.u_memories.u_residual.u_macro.A_ADDR;
  assign macro_din = dut.u_memories.u_residual.u_macro.A_DIN;

  // clocks
  // The core half period is given in whole ps (3906 for 128 MHz, 3472 for
  // 144 MHz), so that every wait below lands where it is meant to, relative
  // to the edges that the simulator makes. It must be even and the
  // housekeeping phase odd, so that no edge of hk_clk ever falls on an edge
  // of clk.
  int clk_half_ps = 3906;
  int hk_phase_ps = 6641;
  realtime clk_half = 3.906;
  realtime clk_period = 7.812;

  initial begin
    void'($value$plusargs("clk_half_ps=%d", clk_half_ps));
    clk_half = clk_half_ps / 1000.0;
    clk_period = 2 * clk_half;
    clk = 1'b0;
    forever #(clk_half) clk = !clk;
  end

  initial begin
    void'($value$plusargs("hk_phase_ps=%d", hk_phase_ps));
    hk_clk = 1'b0;
    #(hk_phase_ps / 1000.0);
    forever begin
      hk_clk = !hk_clk;
      #(HK_HALF);
    end
  end

  // edge bookkeeping
  realtime clk_edge_time = -1.0;
  realtime hk_edge_time = -1.0;
  int clk_edges = 0;
  int core_low_edges = 0;
  int hk_low_edges = 0;

  always @(posedge hk_clk) begin
    hk_edge_time = $realtime;
    hk_low_edges = hk_rst_n ? 0 : hk_low_edges + 1;
  end

  // failures
  string test_name = "";
  string step = "start";
  int failures = 0;
  int report_limit = 60;

  task automatic fail(input string message);
    failures++;
    if (failures <= report_limit) begin
      $display("BENCH FAIL test %s, %s, at %0.3f ns: %s", test_name, step, $realtime, message);
    end
  endtask

  // Stream handshakes are taken at the clk edge, before the block's own
  // registers move.
  int tracks_accepted = 0;
  int odometry_accepted = 0;
  int frame_start_edge = -1;
  int residual_writes = 0;
  int first_write_edge = -1;
  int last_write_edge = -1;
  int result_index = 0;
  int result_frames = 0;
  logic [31:0] result_word [8];
  bit result_frame_good = 1'b0;

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    clk_edges++;
    core_low_edges = rst_n ? 0 : core_low_edges + 1;

    if (trk_valid && trk_ready) begin
      tracks_accepted++;
    end
    if (odo_valid && odo_ready) begin
      odometry_accepted++;
    end

    if (dut.frame_start && rst_n) begin
      frame_start_edge = clk_edges;
    end
    if (macro_men && macro_wen) begin
      residual_writes++;
      if (first_write_edge < 0) begin
        first_write_edge = clk_edges;
      end
      last_write_edge = clk_edges;
    end

    if (!rst_n) begin
      result_index = 0;
    end else if (res_valid && res_ready) begin
      if (result_index < 8) begin
        result_word[result_index] = res_data;
      end
      result_index++;
      if (res_last) begin
        result_frame_good = (result_index == 8);
        result_frames++;
        result_index = 0;
      end
    end
  end

  // Test R monitor: reg_rdata stays still while reg_ack is high
  bit check_read_data = 1'b0;
  logic [31:0] read_expected;
  realtime ack_rise_time = -1.0;
  int ack_rises = 0;
  logic [31:0] rdata_seen;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
    ack_rises++;
    #0.001;
    if (check_read_data && reg_rdata !== read_expected && reg_rdata !== FOCAL_RESET) begin
      fail($sformatf("reg_ack rose at %0.3f ns with reg_rdata %08x, expected %08x or %08x",
                     ack_rise_time, reg_rdata, read_expected, FOCAL_RESET));
    end
  end

  // A load in the time step of the rise itself is the rise's own data.
  always @(reg_rdata) begin
    if (check_read_data && reg_ack && $realtime > ack_rise_time) begin
      fail($sformatf("reg_rdata changed from %08x to %08x while reg_ack has been high since %0.3f ns",
                     rdata_seen, reg_rdata, ack_rise_time));
    end
    rdata_seen = reg_rdata;
  end

  // Test A monitors: handshake outputs move only at rising edges of their clock
  bit check_core_edges = 1'b0;
  bit check_hk_edges = 1'b0;

  task automatic core_output_moved(input string name, input logic value);
    if (check_core_edges && $realtime != clk_edge_time) begin
      fail($sformatf("%s changed to %0b %0.3f ns after the rising clk edge at %0.3f ns (rst_n %0b)",
                     name, value, $realtime - clk_edge_time, clk_edge_time, rst_n));
    end
  endtask

  always @(trk_ready) core_output_moved("trk_ready", trk_ready);
  always @(odo_ready) core_output_moved("odo_ready", odo_ready);
  always @(res_valid) core_output_moved("res_valid", res_valid);
  always @(res_last) core_output_moved("res_last", res_last);

  always @(reg_ack) begin
    if (check_hk_edges && $realtime != hk_edge_time) begin
      fail($sformatf("reg_ack changed to %0b %0.3f ns after the rising hk_clk edge at %0.3f ns (hk_rst_n %0b)",
                     reg_ack, $realtime - hk_edge_time, hk_edge_time, hk_rst_n));
    end
  end

  // Sampled on the falling edges, after the rising edges have settled.
  always @(negedge clk) begin
    if (check_core_edges && core_low_edges >= 4 && (trk_ready || odo_ready || res_valid)) begin
      fail($sformatf("rst_n low for %0d rising edges but trk_ready %0b, odo_ready %0b, res_valid %0b",
                     core_low_edges, trk_ready, odo_ready, res_valid));
    end
  end

  always @(negedge hk_clk) begin
    if (check_hk_edges && hk_low_edges >= 4 && reg_ack) begin
      fail($sformatf("hk_rst_n low for %0d rising edges but reg_ack high", hk_low_edges));
    end
  end

  // Test B monitors: the residual macro's pins move only at rising clk edges
  bit check_macro = 1'b0;

  task automatic macro_pin_moved(input string name);
    if (check_macro && $realtime != clk_edge_time) begin
      fail($sformatf("macro pin %s changed %0.3f ns after the rising clk edge at %0.3f ns (rst_n %0b)",
                     name, $realtime - clk_edge_time, clk_edge_time, rst_n));
    end
  endtask

  always @(macro_men) macro_pin_moved("A_MEN");
  always @(macro_wen) macro_pin_moved("A_WEN");
  always @(macro_ren) macro_pin_moved("A_REN");
  always @(macro_addr) macro_pin_moved("A_ADDR");
  always @(macro_din) macro_pin_moved("A_DIN");

  always @(negedge clk) begin
    if (check_macro && core_low_edges >= 4 && macro_men) begin
      fail($sformatf("rst_n low for %0d rising edges but A_MEN high", core_low_edges));
    end
  end

  // case files written by the reference model
  logic [47:0] config_line [7];
  logic [136:0] track_line [MAX_TRACKS];
  logic [64:0] odometry_line [2];
  logic [103:0] frame_line [1];
  logic [31:0] expected [8];
  int track_count;

  task automatic read_case();
    string case_folder;

    if (!$value$plusargs("case=%s", case_folder)) begin
      fail("no +case=FOLDER given");
      finish_test();
    end
    $readmemh({case_folder, "/config.hex"}, config_line);
    $readmemh({case_folder, "/odometry.hex"}, odometry_line);
    $readmemh({case_folder, "/frames.hex"}, frame_line);
    $readmemh({case_folder, "/expected.hex"}, expected);
    track_count = int'(frame_line[0][31:16]);
    if (track_count < 1 || track_count > MAX_TRACKS) begin
      fail($sformatf("case has %0d tracks", track_count));
      finish_test();
    end
    $readmemh({case_folder, "/tracks.hex"}, track_line, 0, track_count - 1);
  endtask

  task automatic finish_test();
    if (failures == 0) begin
      $display("BENCH PASS test %s", test_name);
    end else begin
      $display("BENCH FAIL test %s: %0d checks failed", test_name, failures);
    end
    $finish;
  endtask

  // unaligned moments
  // A negative offset is taken before the next rising edge, a positive one
  // after the last.
  task automatic to_clk_offset(input realtime offset);
    @(posedge clk);
    #((offset < 0.0) ? clk_period + offset : offset);
  endtask

  task automatic to_hk_offset(input realtime offset);
    @(posedge hk_clk);
    #((offset < 0.0) ? HK_PERIOD + offset : offset);
  endtask

  task automatic core_reset(input realtime assert_offset, input int edges, input realtime release_offset);
    to_clk_offset(assert_offset);
    rst_n = 1'b0;
    repeat (edges - 1) @(posedge clk);
    to_clk_offset(release_offset);
    rst_n = 1'b1;
  endtask

  task automatic hk_reset(input realtime assert_offset, input int edges, input realtime release_offset);
    to_hk_offset(assert_offset);
    hk_rst_n = 1'b0;
    repeat (edges - 1) @(posedge hk_clk);
    to_hk_offset(release_offset);
    hk_rst_n = 1'b1;
  endtask

  // register port, four-phase handshake driven on the falling edge of hk_clk
  task automatic register_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int waited;

    @(negedge hk_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < ACCESS_TIMEOUT) begin
      @(negedge hk_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d hk_clk cycles for %s of %04x", ACCESS_TIMEOUT,
                     write ? "a write" : "a read", address));
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    wait_ack_low();
  endtask

  task automatic wait_ack_low();
    int waited;

    waited = 0;
    while (reg_ack && waited < ACCESS_TIMEOUT) begin
      @(negedge hk_clk);
      waited++;
    end
    if (reg_ack) begin
      fail($sformatf("reg_ack still high %0d hk_clk cycles after reg_req fell", ACCESS_TIMEOUT));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic check_id_read(input string when);
    logic [31:0] value;
    register_access(1'b0, ADDR_ID, '0, value);
    if (value !== BLOCK_ID) begin
      fail($sformatf("ID reads %08x %s", value, when));
    end
  endtask

  task automatic configure();
    for (int i = 0; i < 7; i++) begin
      write_register(config_line[i][47:32], config_line[i][31:0]);
    end
    write_register(ADDR_COMMIT, 32'd1);
  endtask

  // streams, driven on the falling edge of clk
  task automatic send_marker();
    @(negedge clk);
    trk_valid = 1'b1;
    trk_last = 1'b1;
    odo_valid = 1'b1;
    odo_last = 1'b1;
    while (!(trk_ready && odo_ready)) begin
      @(negedge clk);
    end
    @(negedge clk);
    trk_valid = 1'b0;
    trk_last = 1'b0;
    odo_valid = 1'b0;
    odo_last = 1'b0;
  endtask

  task automatic send_tracks(input bit stop);
    for (int i = 0; i < track_count; i++) begin
      @(negedge clk);
      trk_valid = 1'b1;
      trk_data = track_line[i][127:0];
      trk_frame = track_line[i][135:128];
      trk_last = track_line[i][136];
      while (!trk_ready) begin
        @(negedge clk);
      end
    end
    if (stop) begin
      @(negedge clk);
      trk_valid = 1'b0;
    end
  endtask

  task automatic send_odometry(input bit stop);
    for (int i = 0; i < 2; i++) begin
      @(negedge clk);
      odo_valid = 1'b1;
      odo_data = odometry_line[i][63:0];
      odo_last = odometry_line[i][64];
      while (!odo_ready) begin
        @(negedge clk);
      end
    end
    if (stop) begin
      @(negedge clk);
      odo_valid = 1'b0;
    end
  endtask

  // result back pressure, a fixed pseudo-random pattern unless held
  bit hold_results = 1'b0;
  bit hold_last = 1'b0;
  bit ready_pattern = 1'b0;
  logic [15:0] ready_lfsr = 16'hACE1;

  always @(negedge clk) begin
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    if (hold_results || (hold_last && res_last)) begin
      res_ready = 1'b0;
    end else if (ready_pattern) begin
      res_ready = ready_lfsr[0];
    end else begin
      res_ready = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test R, register read data across a core reset
  // ---------------------------------------------------------------------------

  task automatic read_across_reset(input realtime reset_delay, input int reset_hk_periods);
    int waited;
    int rises;

    step = $sformatf("case 1 reset %0.1f ns after the rise for %0d hk_clk periods", reset_delay, reset_hk_periods);
    write_register(ADDR_FOCAL, 32'h0000_10E5);
    read_expected = 32'h0000_10E5;
    rises = ack_rises;
    check_read_data = 1'b1;

    @(negedge hk_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_FOCAL;
    reg_req = 1'b1;
    waited = 0;
    while (!reg_ack && waited < ACCESS_TIMEOUT) begin
      @(negedge hk_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail("no reg_ack for the read of FOCAL");
      reg_req = 1'b0;
      wait_ack_low();
      check_read_data = 1'b0;
      return;
    end

    // reset pulse measured from the rise, request held 12 cycles
    fork
      begin
        #(ack_rise_time + reset_delay - $realtime);
        rst_n = 1'b0;
        #(reset_hk_periods * HK_PERIOD);
        rst_n = 1'b1;
      end
      repeat (12) @(negedge hk_clk);
    join

    reg_req = 1'b0;
    wait_ack_low();
    check_read_data = 1'b0;
    $display("R case 1, reset %0.1f ns after the rise for %0d hk_clk periods: %0d rise(s) of reg_ack",
             reset_delay, reset_hk_periods, ack_rises - rises);
    repeat (6) @(negedge hk_clk);
  endtask

  task automatic read_with_early_reset(input int half_cycles);
    realtime request_time;
    int waited;
    bit acknowledged;

    step = $sformatf("case 2 reset %0.1f core cycles after reg_req", half_cycles / 2.0);
    write_register(ADDR_FOCAL, 32'h0000_1D32);
    read_expected = 32'h0000_1D32;
    check_read_data = 1'b1;

    @(negedge hk_clk);
    reg_write = 1'b0;
    reg_addr = ADDR_FOCAL;
    reg_req = 1'b1;
    request_time = $realtime;
    fork
      begin
        #(half_cycles * clk_half);
        rst_n = 1'b0;
        #(3 * clk_period);
        rst_n = 1'b1;
      end
      begin
        waited = 0;
        while (!reg_ack && waited < ACCESS_TIMEOUT) begin
          @(negedge hk_clk);
          waited++;
        end
        acknowledged = reg_ack;
        reg_req = 1'b0;
        wait_ack_low();
      end
    join
    check_read_data = 1'b0;

    if (!acknowledged) begin
      fail("no reg_ack for the read of FOCAL");
    end
    $display("R case 2, reset %0.1f core cycles after reg_req: reg_ack rose %0.3f ns after reg_req, reg_rdata %08x",
             half_cycles / 2.0, ack_rise_time - request_time, rdata_seen);
    repeat (6) @(negedge hk_clk);
  endtask

  task automatic test_read_data();
    start_take_checks();
    for (int periods = 2; periods <= 5; periods++) begin
      read_across_reset(13.7, periods);
      read_across_reset(38.3, periods);
    end
    for (int half_cycles = 13; half_cycles <= 23; half_cycles++) begin
      read_with_early_reset(half_cycles);
    end
    step = "figures";
    report_take_checks();
  endtask

  // ---------------------------------------------------------------------------
  // Test A, handshake outputs around unaligned core and housekeeping resets
  // ---------------------------------------------------------------------------

  typedef enum int {
    WHILE_TRACKS,
    WHILE_ODOMETRY,
    WHILE_RESULT,
    WHILE_LAST,
    AFTER_RELEASE,
    INSIDE_FRAME
  } core_trigger_t;

  task automatic wait_core_trigger(input core_trigger_t trigger);
    int waited = 0;

    case (trigger)
      WHILE_TRACKS: begin
        do begin
          @(negedge clk);
          waited++;
        end while (!(trk_valid && trk_ready) && waited < RESULT_TIMEOUT);
      end
      WHILE_ODOMETRY: begin
        do begin
          @(negedge clk);
          waited++;
        end while (!(odo_valid && odo_ready) && waited < RESULT_TIMEOUT);
      end
      WHILE_RESULT: begin
        hold_results = 1'b1;
        do begin
          @(negedge clk);
          waited++;
        end while (!res_valid && waited < RESULT_TIMEOUT);
      end
      WHILE_LAST: begin
        hold_last = 1'b1;
        do begin
          @(negedge clk);
          waited++;
        end while (!(res_valid && res_last) && waited < RESULT_TIMEOUT);
      end
      AFTER_RELEASE: begin
        @(negedge clk);
      end
      INSIDE_FRAME: begin
        wait_frames(1);
        repeat (700) @(negedge clk);
      end
      default: ;
    endcase
    if (waited >= RESULT_TIMEOUT) begin
      fail($sformatf("trigger %s not seen within %0d cycles", trigger.name(), RESULT_TIMEOUT));
    end
  endtask

  task automatic wait_frames(input int count);
    int target = result_frames + count;
    int waited = 0;
    while (result_frames < target && waited < RESULT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (result_frames < target) begin
      fail($sformatf("no result frame within %0d cycles", RESULT_TIMEOUT));
    end
  endtask

  task automatic check_restart(input string when);
    int tracks = tracks_accepted;
    int odometry = odometry_accepted;

    repeat (100) @(negedge clk);
    if (tracks_accepted == tracks || odometry_accepted == odometry) begin
      fail($sformatf("%0d track and %0d odometry beats accepted in 100 cycles %s", tracks_accepted - tracks,
                     odometry_accepted - odometry, when));
    end
  endtask

  typedef struct {
    core_trigger_t trigger;
    realtime assert_offset;
    int edges;
    realtime release_offset;
  } core_case_t;

  task automatic test_core_resets();
    core_case_t cases [12] = '{
      '{WHILE_TRACKS, -EDGE_LEAD, 6, 0.3 * clk_period},
      '{WHILE_ODOMETRY, 0.3 * clk_period, 3, -EDGE_LEAD},
      '{WHILE_RESULT, -EDGE_LEAD, 5, 0.53 * clk_period},
      '{WHILE_LAST, 0.3 * clk_period, 8, -EDGE_LEAD},
      '{AFTER_RELEASE, -EDGE_LEAD, 4, 0.09 * clk_period},
      '{INSIDE_FRAME, 0.71 * clk_period, 2, -EDGE_LEAD},
      '{WHILE_TRACKS, 0.3 * clk_period, 12, 0.3 * clk_period},
      '{WHILE_RESULT, 0.11 * clk_period, 1, -EDGE_LEAD},
      '{WHILE_ODOMETRY, -EDGE_LEAD, 4, -0.37 * clk_period},
      '{WHILE_LAST, -EDGE_LEAD, 5, 0.3 * clk_period},
      '{AFTER_RELEASE, 0.3 * clk_period, 2, -EDGE_LEAD},
      '{WHILE_RESULT, -EDGE_LEAD, 7, -EDGE_LEAD}
    };

    foreach (cases[i]) begin
      step = $sformatf("core reset %0d %s", i, cases[i].trigger.name());
      wait_core_trigger(cases[i].trigger);
      core_reset(cases[i].assert_offset, cases[i].edges, cases[i].release_offset);
      hold_results = 1'b0;
      hold_last = 1'b0;
      $display("A core reset %0d, %s: asserted at %0.3f ns, %0d edges, released at %0.3f ns", i,
               cases[i].trigger.name(), cases[i].assert_offset, cases[i].edges, cases[i].release_offset);
      if (i + 1 < $size(cases) && cases[i + 1].trigger == AFTER_RELEASE) begin
        continue;
      end
      check_restart($sformatf("after core reset %0d", i));
      check_id_read($sformatf("after core reset %0d", i));
    end
  endtask

  typedef enum int {
    ACK_HIGH,
    REQUEST_WAITING,
    PORT_IDLE
  } hk_trigger_t;

  typedef struct {
    hk_trigger_t trigger;
    realtime assert_offset;
    int edges;
    realtime release_offset;
  } hk_case_t;

  task automatic test_hk_resets();
    hk_case_t cases [8] = '{
      '{ACK_HIGH, -EDGE_LEAD, 3, HK_HALF + 0.3},
      '{ACK_HIGH, HK_HALF + 0.3, 1, -EDGE_LEAD},
      '{REQUEST_WAITING, -EDGE_LEAD, 4, 6.3},
      '{ACK_HIGH, 5.1, 6, -EDGE_LEAD},
      '{PORT_IDLE, HK_HALF - 0.7, 2, HK_HALF + 0.3},
      '{REQUEST_WAITING, HK_HALF + 0.3, 2, -EDGE_LEAD},
      '{ACK_HIGH, -EDGE_LEAD, 4, -EDGE_LEAD},
      '{REQUEST_WAITING, 19.9, 5, HK_HALF - 0.7}
    };

    foreach (cases[i]) begin
      step = $sformatf("housekeeping reset %0d %s", i, cases[i].trigger.name());
      if (cases[i].trigger != PORT_IDLE) begin
        @(negedge hk_clk);
        reg_write = 1'b0;
        reg_addr = ADDR_ID;
        reg_req = 1'b1;
        if (cases[i].trigger == ACK_HIGH) begin
          wait_ack_high();
        end else begin
          @(negedge hk_clk);
        end
      end

      // the request stays up through the reset
      hk_reset(cases[i].assert_offset, cases[i].edges, cases[i].release_offset);
      $display("A housekeeping reset %0d, %s: asserted at %0.3f ns, %0d edges, released at %0.3f ns", i,
               cases[i].trigger.name(), cases[i].assert_offset, cases[i].edges, cases[i].release_offset);
      repeat (2) @(negedge hk_clk);
      reg_req = 1'b0;
      wait_ack_low();
      check_id_read($sformatf("after housekeeping reset %0d", i));
    end
  endtask

  task automatic wait_ack_high();
    int waited = 0;
    while (!reg_ack && waited < ACCESS_TIMEOUT) begin
      @(negedge hk_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no reg_ack within %0d hk_clk cycles", ACCESS_TIMEOUT));
    end
  endtask

  task automatic check_result_frame();
    logic [31:0] value;

    // synchronize on one frame, then take the next whole
    step = "frame after the resets";
    wait_frames(1);
    wait_frames(1);
    if (!result_frame_good) begin
      fail("the frame after the resets did not end with res_last on its eighth word");
    end else if (result_word[0][31:24] !== trk_frame || result_word[7][25:16] !== 10'(track_count)) begin
      fail($sformatf("the frame after the resets has word 0 %08x and word 7 %08x", result_word[0], result_word[7]));
    end
    register_access(1'b1, ADDR_FOCAL, 32'h0000_2345, value);
    register_access(1'b0, ADDR_FOCAL, '0, value);
    if (value !== 32'h0000_2345) begin
      fail($sformatf("FOCAL reads %08x after the resets, written 00002345", value));
    end
  endtask

  task automatic test_handshakes();
    ready_pattern = 1'b1;
    fork
      forever send_tracks(1'b0);
      forever send_odometry(1'b0);
    join_none

    wait_frames(1);
    check_core_edges = 1'b1;
    check_hk_edges = 1'b1;
    test_core_resets();
    test_hk_resets();
    check_result_frame();
  endtask

  // ---------------------------------------------------------------------------
  // Test B, residual macro around a core reset in the final pass
  // ---------------------------------------------------------------------------

  // The macro's address follows the held register address while the macro is
  // idle, so the pins are checked only from the end of the configuration to
  // the end of the frame or reset, with no register access in between.
  bit marker_needed = 1'b1;

  task automatic run_frame(input int reset_edge, input realtime assert_offset);
    if (reset_edge < 0) begin
      step = "clean frame";
    end else begin
      step = $sformatf("reset before edge %0d of the frame, %0.3f ns", reset_edge, assert_offset);
    end
    configure();
    frame_start_edge = -1;
    first_write_edge = -1;
    residual_writes = 0;
    check_macro = 1'b1;

    // After a core reset each stream is discarded up to its next last marker.
    if (marker_needed) begin
      send_marker();
    end
    fork
      send_tracks(1'b1);
      send_odometry(1'b1);
    join
    wait (frame_start_edge >= 0);

    if (reset_edge < 0) begin
      wait_frames(1);
      check_macro = 1'b0;
      marker_needed = 1'b0;
      return;
    end

    wait (clk_edges >= frame_start_edge + reset_edge - 2);
    core_reset(assert_offset, 5, 0.41 * clk_period);
    repeat (12) @(posedge clk);
    check_macro = 1'b0;
    marker_needed = 1'b1;
    $display("B reset %0d edges after the frame start, %0.3f ns: %0d residual words written", reset_edge,
             assert_offset, residual_writes);
  endtask

  task automatic check_clean_frame(input string when);
    if (!result_frame_good) begin
      fail($sformatf("frame %s did not end with res_last on its eighth word", when));
    end
    for (int i = 0; i < 8; i++) begin
      if (result_word[i] !== expected[i]) begin
        fail($sformatf("frame %s: word %0d is %08x, model %08x", when, i, result_word[i], expected[i]));
      end
    end
    if (residual_writes != track_count) begin
      fail($sformatf("frame %s: %0d residual words written for %0d tracks", when, residual_writes, track_count));
    end
  endtask

  task automatic test_residual_macro();
    int first;
    int last;

    // a clean frame gives the edges of the final pass
    run_frame(-1, 0.0);
    check_clean_frame("before the resets");
    first = first_write_edge - frame_start_edge;
    last = last_write_edge - frame_start_edge;
    $display("B final pass writes from edge %0d to edge %0d after the frame start", first, last);

    // the reset lands before edge reset_edge
    for (int reset_edge = first - 2; reset_edge <= last + 2; reset_edge++) begin
      run_frame(reset_edge, -EDGE_LEAD);
    end
    for (int reset_edge = first; reset_edge <= last; reset_edge += 5) begin
      run_frame(reset_edge, 0.3 * clk_period);
    end

    run_frame(-1, 0.0);
    check_clean_frame("after the resets");
  endtask


  // ---------------------------------------------------------------------------
  // Takes of the read data against the core's loads (tests R, L and T)
  // ---------------------------------------------------------------------------

  // The port takes core_rdata into rdata_hold at every hk_clk edge where its
  // acknowledge is high. The constraints give that crossing one core period
  // and drop its hold check, so no load of u_registers.rdata may come within
  // one core period of a take on either side. A load counts also where it
  // writes the word that the register already holds, as a window read
  // performed twice does.
  bit check_takes = 1'b0;
  int takes_checked = 0;
  int loads_checked = 0;
  int ack_rises_at_start = 0;
  realtime last_load_time = -1.0e6;
  realtime last_take_time = -1.0e6;
  logic [31:0] last_taken = '0;

  // closest figures, by the read kind of the take: 0 register, 1 window
  int take_kind = 0;
  int last_take_kind = 0;
  realtime closest_before [2] = '{1.0e6, 1.0e6};
  realtime closest_after [2] = '{1.0e6, 1.0e6};
  string closest_before_step [2] = '{"", ""};
  string closest_after_step [2] = '{"", ""};

  always @(posedge hk_clk) begin
    if (dut.u_reg_port.acknowledge) begin
      last_taken = dut.core_rdata;
      if (check_takes) begin
        takes_checked++;
        if ($realtime - last_load_time < closest_before[take_kind]) begin
          closest_before[take_kind] = $realtime - last_load_time;
          closest_before_step[take_kind] = step;
        end
        if ($realtime - last_load_time < clk_period) begin
          fail($sformatf("rdata_hold took %08x %0.3f ns after the load of u_registers.rdata at %0.3f ns", last_taken,
                         $realtime - last_load_time, last_load_time));
        end
      end
      last_take_time = $realtime;
      last_take_kind = take_kind;
    end
  end

  always @(posedge clk) begin
    if (dut.u_registers.window_load || dut.u_registers.register_read) begin
      if (check_takes) begin
        loads_checked++;
        if ($realtime - last_take_time < closest_after[last_take_kind]) begin
          closest_after[last_take_kind] = $realtime - last_take_time;
          closest_after_step[last_take_kind] = step;
        end
        if ($realtime - last_take_time < clk_period) begin
          fail($sformatf("u_registers.rdata, holding %08x, was loaded %0.3f ns after rdata_hold took %08x at %0.3f ns",
                         dut.u_registers.rdata, $realtime - last_take_time, last_taken, last_take_time));
        end
      end
      last_load_time = $realtime;
    end
  end

  // The register has no reset, so it changes only at a load.
  always @(dut.u_registers.rdata) begin
    if (check_takes && $realtime != last_load_time) begin
      fail($sformatf("u_registers.rdata changed to %08x with no load seen", dut.u_registers.rdata));
    end
  end

  task automatic start_take_checks();
    check_takes = 1'b1;
    ack_rises_at_start = ack_rises;
  endtask

  task automatic report_take_checks();
    check_takes = 1'b0;
    $display("%s %0d takes of rdata_hold and %0d loads of u_registers.rdata checked", test_name, takes_checked,
             loads_checked);
    for (int kind = 0; kind < 2; kind++) begin
      string taken;

      // The simulator pads a string taken from a conditional expression.
      if (kind == 0) begin
        taken = "a register access";
      end else begin
        taken = "a window read";
      end
      if (closest_before_step[kind] != "") begin
        $display("%s closest load before a take of %s: %0.3f ns, %s", test_name, taken, closest_before[kind],
                 closest_before_step[kind]);
      end
      if (closest_after_step[kind] != "") begin
        $display("%s closest load after a take of %s: %0.3f ns, %s", test_name, taken, closest_after[kind],
                 closest_after_step[kind]);
      end
    end
    if (takes_checked != ack_rises - ack_rises_at_start) begin
      fail($sformatf("%0d takes seen for %0d rises of reg_ack", takes_checked, ack_rises - ack_rises_at_start));
    end
    if (takes_checked == 0 || loads_checked == 0) begin
      fail("no take or no load seen");
    end
  endtask

  // The reset edges are moved off every clock edge by a picosecond or two,
  // so that neither synchronizer meets a race in the simulator.
  function automatic realtime off_edges(input realtime moment);
    longint picoseconds = longint'(moment * 1000.0);
    while (picoseconds % clk_half_ps == 0 || (picoseconds - hk_phase_ps) % 12500 == 0) begin
      picoseconds++;
    end
    return picoseconds / 1000.0;
  endfunction

  // ---------------------------------------------------------------------------
  // Test L, wait of a register access across a core reset
  // ---------------------------------------------------------------------------

  typedef enum int {
    BEFORE_FALL,
    IN_RESET,
    RELEASED
  } reset_state_t;

  int hk_edge_count = 0;
  int fall_edge_count = 0;
  int release_edge_count = 0;
  reset_state_t reset_state = BEFORE_FALL;
  bit measuring = 1'b0;
  int measured_rises = 0;
  reset_state_t ack_state;
  int ack_edges;
  realtime reset_length;
  bit core_cleared;
  bit core_performed;
  bit core_performed_again;
  bit again_at_ack;

  always @(posedge hk_clk) begin
    hk_edge_count++;
  end

  // The core has performed the access once its acknowledge is up outside
  // its clear, before or after it. Sampling at the falling edge skips the
  // zero-width pulse of an acknowledge set at the very edge that asserts the
  // clear.
  always @(negedge clk) begin
    if (measuring) begin
      if (!dut.core_rst_n) begin
        core_cleared = 1'b1;
      end else if (reg_req && dut.ack_level) begin
        if (core_cleared) begin
          core_performed_again = 1'b1;
        end else begin
          core_performed = 1'b1;
        end
      end
    end
  end

  // The wait counts the hk_clk edges from the reset edge up to and including
  // the one that raises reg_ack. That edge has already been counted here,
  // because reg_ack moves only once the port's registers have been updated.
  always @(posedge reg_ack) begin
    if (measuring) begin
      measured_rises++;
      ack_state = reset_state;
      again_at_ack = core_performed_again;
      ack_edges = hk_edge_count - ((reset_state == RELEASED) ? release_edge_count : fall_edge_count);
    end
  end

  // reg_req rises at an hk_clk falling edge, rst_n falls fall_offset later
  task automatic access_across_reset(input logic write, input logic [31:0] data, input realtime fall_offset,
                                     input realtime length, output logic [31:0] read_data);
    realtime request_time;
    realtime fall_time;
    realtime rise_time;
    int lead_periods;
    int waited;

    lead_periods = 4 + ((fall_offset < 0.0) ? int'($ceil(-fall_offset / HK_PERIOD)) : 0);
    @(negedge hk_clk);
    request_time = $realtime + lead_periods * HK_PERIOD;
    fall_time = off_edges(request_time + fall_offset);
    rise_time = off_edges(fall_time + length);
    reset_length = rise_time - fall_time;
    reset_state = BEFORE_FALL;
    measured_rises = 0;
    ack_edges = -1;
    core_cleared = 1'b0;
    core_performed = 1'b0;
    core_performed_again = 1'b0;
    again_at_ack = 1'b0;
    measuring = 1'b1;
    read_data = 'x;

    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        fall_edge_count = hk_edge_count;
        reset_state = IN_RESET;
        #(rise_time - $realtime);
        rst_n = 1'b1;
        release_edge_count = hk_edge_count;
        reset_state = RELEASED;
      end
      begin
        repeat (lead_periods) @(negedge hk_clk);
        reg_write = write;
        reg_addr = ADDR_FOCAL;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        while (!reg_ack && waited < ACCESS_TIMEOUT) begin
          @(negedge hk_clk);
          waited++;
        end
        if (reg_ack) begin
          read_data = reg_rdata;
        end else begin
          fail($sformatf("no reg_ack within %0d hk_clk cycles", ACCESS_TIMEOUT));
        end
        reg_req = 1'b0;
        wait_ack_low();
      end
    join
    measuring = 1'b0;

    if (measured_rises > 1) begin
      fail($sformatf("reg_ack rose %0d times in one access", measured_rises));
    end
  endtask

  typedef enum int {
    NO_ACK,
    ACK_BEFORE_FALL,
    ACK_IN_RESET,
    ACK_EARLY,
    ACK_NEW
  } ack_kind_t;

  typedef enum int {
    RAISED_IN_RESET,
    CUT_BEFORE_PERFORMED,
    PERFORMED_TWICE,
    EARLY
  } wait_group_t;

  // edges of reg_ack after the release, by group
  int wait_histogram [4][int];
  int in_reset_acks = 0;
  realtime longest_early [int];
  int new_first;
  int new_last;

  task automatic take_figure(input wait_group_t group);
    wait_histogram[group][ack_edges] = wait_histogram[group].exists(ack_edges) ? wait_histogram[group][ack_edges] + 1
                                                                                : 1;
  endtask

  // An access that the core performs after the release is acknowledged at
  // new_first to new_last. One that it performed before its clear may
  // instead be acknowledged in the first two hk_clk cycles of the reset, or
  // after the release from its earlier acknowledge.
  // The port samples the core's acknowledge and rst_n at the same edge, two
  // edges ahead of reg_ack. A rise at hk edge 1 or 2 after the release thus
  // needs a sample ahead of the fall, so the reset is shorter than 2 or 1
  // hk_clk periods. A rise at hk edge 3 needs a sample between the release
  // and the core's clear, which only a reset shorter than three core periods
  // leaves.
  function automatic bit early_allowed();
    return (ack_edges >= 1 && ack_edges <= 2 && reset_length < (3 - ack_edges) * HK_PERIOD) ||
           (ack_edges == 3 && reset_length < 3 * clk_period);
  endfunction

  task automatic take_wait(input bit raised_in_reset, output string outcome, output ack_kind_t kind);
    kind = NO_ACK;
    if (measured_rises == 0) begin
      outcome = "no reg_ack";
      return;
    end

    case (ack_state)
      BEFORE_FALL: begin
        kind = ACK_BEFORE_FALL;
        outcome = "reg_ack before rst_n fell";
        fail("reg_ack rose before rst_n fell, so the reset did not cut the access");
      end
      IN_RESET: begin
        kind = ACK_IN_RESET;
        outcome = $sformatf("reg_ack at hk edge %0d of the reset, before the release", ack_edges);
        in_reset_acks++;
        if (raised_in_reset || !core_performed) begin
          fail($sformatf("reg_ack rose at hk_clk edge %0d of the reset for an access that the core had not performed",
                         ack_edges));
        end else if (ack_edges > 2) begin
          fail($sformatf("reg_ack rose at hk_clk edge %0d after rst_n fell, with rst_n still low", ack_edges));
        end
      end
      default: begin
        if (again_at_ack) begin
          kind = ACK_NEW;
          outcome = $sformatf("reg_ack at hk edge %0d after the release, performed after it", ack_edges);
          take_figure(raised_in_reset ? RAISED_IN_RESET : core_performed ? PERFORMED_TWICE : CUT_BEFORE_PERFORMED);
          if (ack_edges < new_first || ack_edges > new_last) begin
            fail($sformatf("reg_ack rose at hk_clk edge %0d after rst_n rose, outside %0d to %0d", ack_edges,
                           new_first, new_last));
          end
        end else begin
          kind = ACK_EARLY;
          outcome = $sformatf("reg_ack at hk edge %0d after the release, before the core performed it again",
                              ack_edges);
          take_figure(EARLY);
          if (!longest_early.exists(ack_edges) || reset_length > longest_early[ack_edges]) begin
            longest_early[ack_edges] = reset_length;
          end
          if (raised_in_reset || !core_performed) begin
            fail({$sformatf("reg_ack rose at hk_clk edge %0d after rst_n rose for an access", ack_edges),
                  " that the core had not performed"});
          end else if (!early_allowed()) begin
            fail({$sformatf("reg_ack rose at hk_clk edge %0d after a reset of %0.3f ns", ack_edges, reset_length),
                  " from the core's performance before it"});
          end
        end
      end
    endcase
  endtask

  task automatic focal_reads(input logic [31:0] first, input logic [31:0] second, input string when,
                             output logic [31:0] value);
    register_access(1'b0, ADDR_FOCAL, '0, value);
    if (value !== first && value !== second) begin
      fail($sformatf("FOCAL reads %08x %s, expected %08x%s", value, when, first,
                     (second === first) ? "" : $sformatf(" or %08x", second)));
    end
  endtask

  // case 1, read raised inside the reset
  task automatic read_inside_reset(input real periods, input real position);
    logic [31:0] value;
    realtime lead;
    string outcome;
    ack_kind_t kind;

    lead = position * periods * clk_period;
    step = $sformatf("case 1, read %0.2f ns into a reset of %0.2f core periods", lead, periods);
    write_register(ADDR_FOCAL, 32'h0000_1A7B);
    access_across_reset(1'b0, '0, -lead, periods * clk_period, value);
    take_wait(1'b1, outcome, kind);
    if (value !== FOCAL_RESET) begin
      fail($sformatf("the read returned %08x, expected the reset value %08x", value, FOCAL_RESET));
    end
    $display("L case 1, read %0.2f ns into a reset of %0.2f core periods: %s, reg_rdata %08x", lead, periods,
             outcome, value);
  endtask

  // case 2, write or read raised before the reset falls
  task automatic access_before_reset(input logic write, input int quarters, input real periods);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] after_reset;
    string outcome;
    string kind_name;
    string shown;
    ack_kind_t kind;

    // The simulator pads a string taken from a conditional expression.
    if (write) begin
      kind_name = "write";
      shown = "FOCAL then reads";
      data = 32'h0000_2000 + 32'(quarters);
    end else begin
      kind_name = "read";
      shown = "reg_rdata";
      data = 32'h0000_1D5E;
    end
    step = $sformatf("case 2, %s %0.2f core periods before a reset of %0.2f core periods", kind_name, quarters / 4.0,
                     periods);
    write_register(ADDR_FOCAL, write ? 32'h0000_1A7B : data);
    access_across_reset(write, data, quarters * clk_period / 4, periods * clk_period, value);
    take_wait(1'b0, outcome, kind);
    if (core_performed) begin
      outcome = {outcome, ", performed before the clear"};
    end

    // A write performed before the reset is undone by it, and one that is
    // acknowledged early may still be performed again after the release.
    if (write) begin
      if (kind == ACK_NEW) begin
        focal_reads(data, data, "after the write performed after the release", value);
      end else begin
        focal_reads(data, FOCAL_RESET, "after the write acknowledged before the release", value);
      end
    end else begin
      case (kind)
        ACK_IN_RESET: begin
          if (value !== data) begin
            fail($sformatf("the read acknowledged in the reset returned %08x, expected %08x", value, data));
          end
        end
        ACK_EARLY: begin
          if (value !== data && value !== FOCAL_RESET) begin
            fail($sformatf("the read returned %08x, expected %08x or the reset value %08x", value, data,
                           FOCAL_RESET));
          end
        end
        ACK_NEW: begin
          if (core_performed && value !== data && value !== FOCAL_RESET) begin
            fail($sformatf("the read performed twice returned %08x, expected %08x or the reset value %08x", value,
                           data, FOCAL_RESET));
          end else if (!core_performed && value !== FOCAL_RESET) begin
            fail($sformatf("the read performed after the release returned %08x, expected the reset value %08x",
                           value, FOCAL_RESET));
          end
        end
        default: ;
      endcase
      focal_reads(FOCAL_RESET, FOCAL_RESET, "after the reset", after_reset);
    end
    $display("L case 2, %s %0.2f core periods before a reset of %0.2f core periods (%0.3f ns): %s, %s %08x",
             kind_name, quarters / 4.0, periods, reset_length, outcome, shown, value);
  endtask

  function automatic string edge_list(input wait_group_t group);
    string text = "";
    foreach (wait_histogram[group][edges]) begin
      text = {text, $sformatf(" %0d:%0d", edges, wait_histogram[group][edges])};
    end
    return (text == "") ? " none" : text;
  endfunction

  task automatic test_access_wait();
    // in core periods, from the shortest reset allowed to ten hk_clk periods at 144 MHz
    real lengths [21] = '{2.0, 2.25, 2.5, 2.75, 3.0, 3.5, 4.0, 5.0, 6.0, 7.0, 8.0, 9.0, 10.0, 11.0, 12.0, 13.0, 14.0,
                          16.0, 20.0, 26.0, 36.0};
    real positions [4] = '{0.03, 0.3, 0.6, 0.97};

    // The core performs an access held over a reset at the eleventh clk edge
    // after rst_n rises, 10 to 11 core periods later, and reg_ack rises at the
    // third hk_clk edge after that.
    new_first = int'($floor(10 * clk_period / HK_PERIOD)) + 3;
    new_last = int'($floor(11 * clk_period / HK_PERIOD)) + 4;

    start_take_checks();
    foreach (lengths[i]) begin
      foreach (positions[j]) begin
        read_inside_reset(lengths[i], positions[j]);
      end
    end
    // An access raised 3.5 hk_clk periods or more ahead of the fall is
    // acknowledged before it.
    foreach (lengths[i]) begin
      for (int quarters = 0; quarters * clk_period / 4 < 3.5 * HK_PERIOD; quarters++) begin
        access_before_reset(1'b1, quarters, lengths[i]);
        access_before_reset(1'b0, quarters, lengths[i]);
      end
    end

    step = "figures";
    report_take_checks();
    $display("L bound for an access performed after the release: reg_ack at hk edge %0d to %0d", new_first,
             new_last);
    $display("L reg_ack by hk edge after the release, read raised in the reset:%s", edge_list(RAISED_IN_RESET));
    $display("L reg_ack by hk edge after the release, access cut before the core performed it:%s",
             edge_list(CUT_BEFORE_PERFORMED));
    $display("L reg_ack by hk edge after the release, access performed before the clear and again after it:%s",
             edge_list(PERFORMED_TWICE));
    $display({"L reg_ack by hk edge after the release, access performed before the clear and acknowledged from",
              " that performance:", edge_list(EARLY)});
    foreach (longest_early[edges]) begin
      $display("L longest reset with reg_ack from the earlier performance at hk edge %0d: %0.3f ns", edges,
               longest_early[edges], " (%0.2f core periods)", longest_early[edges] / clk_period);
    end
    $display("L %0d reg_ack rises in the first hk_clk cycles of the reset, before the release", in_reset_acks);
    if (wait_histogram[RAISED_IN_RESET].size() == 0 || wait_histogram[CUT_BEFORE_PERFORMED].size() == 0) begin
      fail("a case gave no access acknowledged after the release");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Test T, take of the read data across short core resets
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_WINDOW_WORD = 16'h1000;
  localparam logic [31:0] FOCAL_WRITTEN = 32'h0000_1B6D;

  int reads_performed_twice [2] = '{0, 0};
  int reads_swept [2] = '{0, 0};
  int window_index = 0;

  // reg_req rises at an hk_clk falling edge, rst_n falls fall_offset later
  task automatic read_with_short_reset(input bit window, input realtime length, input realtime fall_offset,
                                       input int idle_periods);
    realtime request_time;
    realtime fall_time;
    realtime rise_time;
    logic [15:0] address;
    logic [31:0] value;
    int loads;

    take_kind = 0;
    if (window) begin
      address = ADDR_WINDOW_WORD + 16'(4 * window_index);
      window_index = (window_index + 1) % 512;
    end else begin
      address = ADDR_FOCAL;
      write_register(ADDR_FOCAL, FOCAL_WRITTEN);
    end
    step = $sformatf("read of %04x, reset of %0.3f ns falling %0.3f ns after reg_req rose", address, length,
                     fall_offset);

    repeat (idle_periods) @(negedge hk_clk);
    request_time = $realtime + 2 * HK_PERIOD;
    fall_time = off_edges(request_time + fall_offset);
    rise_time = off_edges(fall_time + length);
    loads = loads_checked;
    fork
      begin
        #(fall_time - $realtime);
        rst_n = 1'b0;
        #(rise_time - $realtime);
        rst_n = 1'b1;
      end
      begin
        repeat (2) @(negedge hk_clk);
        take_kind = window;
        reg_write = 1'b0;
        reg_addr = address;
        reg_req = 1'b1;
        wait_ack_high();
        value = reg_rdata;
        reg_req = 1'b0;
        wait_ack_low();
      end
    join
    repeat (2) @(negedge hk_clk);

    reads_swept[window]++;
    if (loads_checked - loads > 1) begin
      reads_performed_twice[window]++;
    end
    if (!window && value !== FOCAL_WRITTEN && value !== FOCAL_RESET) begin
      fail($sformatf("FOCAL read %08x, expected %08x or the reset value %08x", value, FOCAL_WRITTEN, FOCAL_RESET));
    end
  endtask

  // Resets of 2 to 3 core periods in quarter steps, falling from three core
  // periods ahead of the request to five hk_clk periods after it, in eighths
  // of a core period. The take comes 3.5 hk_clk periods after the request of
  // a register read and 4.5 after that of a window read.
  // At both rates an hk_clk period is a fifth of a core period off a whole
  // number of them (3.2 or 3.6), so one to five idle hk_clk periods ahead of
  // the request give five phases of clk against it, which then drift slowly.
  task automatic test_read_take();
    start_take_checks();
    for (int window = 0; window <= 1; window++) begin
      for (int quarters = 8; quarters <= 12; quarters++) begin
        for (int eighths = -24; eighths * clk_period / 8 < 5 * HK_PERIOD; eighths++) begin
          for (int idle_periods = 1; idle_periods <= 5; idle_periods++) begin
            read_with_short_reset(window[0], quarters * clk_period / 4, eighths * clk_period / 8, idle_periods);
          end
        end
      end
    end

    step = "figures";
    report_take_checks();
    $display("T %0d register reads and %0d window reads swept, %0d and %0d of them performed twice",
             reads_swept[0], reads_swept[1], reads_performed_twice[0], reads_performed_twice[1]);
    if (reads_performed_twice[0] == 0 || reads_performed_twice[1] == 0) begin
      fail("no read was performed twice");
    end
  endtask

  // ---------------------------------------------------------------------------

  initial begin
    int watchdog_cycles;

    watchdog_cycles = 2000000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("report_limit=%d", report_limit));
    repeat (watchdog_cycles) @(posedge clk);
    fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    finish_test();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=R, A, B, L or T given");
      finish_test();
    end

    rst_n = 1'b0;
    hk_rst_n = 1'b0;
    trk_valid = 1'b0;
    trk_data = '0;
    trk_last = 1'b0;
    trk_frame = '0;
    odo_valid = 1'b0;
    odo_data = '0;
    odo_last = 1'b0;
    res_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    read_expected = '0;
    rdata_seen = '0;

    if (test_name == "A" || test_name == "B") begin
      read_case();
    end

    // power-up reset of both domains
    repeat (8) @(posedge hk_clk);
    if (clk_half_ps % 2 != 0 || hk_phase_ps % 2 == 0) begin
      fail($sformatf("clk half period %0d ps and hk_clk phase %0d ps, expected even and odd", clk_half_ps,
                     hk_phase_ps));
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hk_clk);
    hk_rst_n = 1'b1;
    repeat (4) @(negedge hk_clk);
    check_id_read("after power-up");

    case (test_name)
      "R": test_read_data();
      "A": test_handshakes();
      "B": test_residual_macro();
      "L": test_access_wait();
      "T": test_read_take();
      default: fail("unknown test, give +test=R, A, B, L or T");
    endcase
    finish_test();
  end

endmodule
