// Smoke testbench of cherbourg_vo: one small frame from reset, checked against the reference model
`timescale 1ns / 1ps

module cvo_top_smoke_tb #(
  parameter int LANES = 4
);

  localparam int MAX_TRACKS = 1024;
  localparam int WATCHDOG_CYCLES = 200000;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_COMMIT = 16'h0008;
  localparam logic [15:0] ADDR_FRAMES = 16'h0028;
  localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0030;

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

  // clocks, 128 MHz core and 40 MHz housekeeping
  initial begin
    clk = 1'b0;
    forever #3.90625 clk = !clk;
  end

  initial begin
    hk_clk = 1'b0;
    #5.3;
    forever #12.5 hk_clk = !hk_clk;
  end

  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Residual macro reads
  // Every read must be the refinement's or a window read's. A read request
  // held at the macro's read enable changes no output, since nothing takes
  // the extra words, so only this count shows it.
  int residual_reads = 0;
  int residual_reads_served = 0;

  always @(posedge clk) begin
    if (!dut.u_memories.u_residual.write) begin
      if (dut.u_memories.u_residual.enable) begin
        residual_reads++;
      end
      if (dut.residual_read || dut.window_read) begin
        residual_reads_served++;
      end
    end
  end

  // case files written by the reference model
  logic [47:0] config_line [7];
  logic [136:0] track_line [MAX_TRACKS];
  logic [64:0] odometry_line [2];
  logic [103:0] frame_line [1];
  logic [31:0] expected [8];

  int track_count;
  int expected_cycles;
  int failures;

  // register port, four-phase handshake on hk_clk
  task automatic register_access(input logic write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    @(negedge hk_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    while (!reg_ack) begin
      @(negedge hk_clk);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack) begin
      @(negedge hk_clk);
    end
  endtask

  // streams, driven and sampled on the falling edge
  int last_track_cycle;
  int last_odometry_cycle;
  int last_result_cycle;
  int result_count;
  logic [31:0] result_word [8];

  task automatic send_tracks();
    for (int i = 0; i < track_count; i++) begin
      @(negedge clk);
      trk_valid = 1'b1;
      trk_data = track_line[i][127:0];
      trk_frame = track_line[i][135:128];
      trk_last = track_line[i][136];
      while (!trk_ready) begin
        @(negedge clk);
      end
      last_track_cycle = cycle + 1;
    end
    @(negedge clk);
    trk_valid = 1'b0;
  endtask

  task automatic send_odometry();
    for (int i = 0; i < 2; i++) begin
      @(negedge clk);
      odo_valid = 1'b1;
      odo_data = odometry_line[i][63:0];
      odo_last = odometry_line[i][64];
      while (!odo_ready) begin
        @(negedge clk);
      end
      last_odometry_cycle = cycle + 1;
    end
    @(negedge clk);
    odo_valid = 1'b0;
  endtask

  always @(negedge clk) begin
    if (res_valid && res_ready) begin
      if (result_count < 8) begin
        result_word[result_count] = res_data;
      end
      if (res_last != (result_count == 7)) begin
        $display("BENCH FAIL res_last is %0d on word %0d", res_last, result_count);
        failures++;
      end
      result_count++;
      last_result_cycle = cycle + 1;
    end
  end

  // watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL watchdog after %0d cycles, %0d result words", WATCHDOG_CYCLES, result_count);
    $finish;
  end

  initial begin
    string case_folder;
    logic [31:0] value;
    int external_cycles;

    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("BENCH FAIL no +case=FOLDER given");
      $finish;
    end
    $readmemh({case_folder, "/config.hex"}, config_line);
    $readmemh({case_folder, "/odometry.hex"}, odometry_line);
    $readmemh({case_folder, "/frames.hex"}, frame_line);
    $readmemh({case_folder, "/expected.hex"}, expected);
    track_count = int'(frame_line[0][31:16]);
    expected_cycles = int'(frame_line[0][95:64]);
    $readmemh({case_folder, "/tracks.hex"}, track_line, 0, track_count - 1);

    failures = 0;
    result_count = 0;
    cycle = 0;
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

    // reset both domains
    repeat (8) @(posedge hk_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hk_clk);
    hk_rst_n = 1'b1;

    // configuration through the register port
    register_access(1'b0, ADDR_ID, '0, value);
    if (value != 32'h4356_4F02) begin
      $display("BENCH FAIL ID reads %08x", value);
      failures++;
    end
    for (int i = 0; i < 7; i++) begin
      register_access(1'b1, config_line[i][47:32], config_line[i][31:0], value);
    end
    register_access(1'b1, ADDR_COMMIT, 32'd1, value);

    // After a reset each stream is discarded up to its next last marker.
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
    odo_valid = 1'b0;

    // one frame
    fork
      send_tracks();
      send_odometry();
    join

    wait (result_count == 8);
    repeat (4) @(posedge clk);

    for (int i = 0; i < 8; i++) begin
      if (result_word[i] !== expected[i]) begin
        $display("BENCH FAIL word %0d is %08x, model %08x", i, result_word[i], expected[i]);
        failures++;
      end else begin
        $display("word %0d %08x", i, result_word[i]);
      end
    end

    // frame length, from the frame start edge to the eighth word's acceptance
    register_access(1'b0, ADDR_FRAME_CYCLES, '0, value);
    if (value != 32'(expected_cycles)) begin
      $display("BENCH FAIL FRAME_CYCLES %0d, schedule %0d", value, expected_cycles);
      failures++;
    end else begin
      $display("FRAME_CYCLES %0d equals the schedule", value);
    end
    external_cycles = last_result_cycle - ((last_track_cycle > last_odometry_cycle) ? last_track_cycle : last_odometry_cycle);
    $display("last input accepted to eighth word accepted: %0d cycles", external_cycles);

    register_access(1'b0, ADDR_FRAMES, '0, value);
    if (value != 32'd1) begin
      $display("BENCH FAIL FRAMES reads %0d", value);
      failures++;
    end
    register_access(1'b0, ADDR_STATUS, '0, value);
    $display("STATUS %08x", value);
    if (value[1] != 1'b0 || value[0] != 1'b0 || value[2] != expected[0][16]) begin
      $display("BENCH FAIL STATUS %08x after the frame", value);
      failures++;
    end
    if (result_count != 8) begin
      $display("BENCH FAIL %0d result words", result_count);
      failures++;
    end

    $display("residual macro: %0d reads, %0d for the refinement or a window read", residual_reads,
             residual_reads_served);
    if (residual_reads != residual_reads_served || residual_reads_served == 0) begin
      $display("BENCH FAIL residual macro read %0d times for %0d requests", residual_reads, residual_reads_served);
      failures++;
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
