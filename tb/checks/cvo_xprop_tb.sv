// Four-state check that the control outputs of cherbourg_vo are known from reset on
module cvo_xprop_tb;

  localparam real CLK_PERIOD_NS = 7.8125;
  localparam real HK_PERIOD_NS = 25.0;
  localparam int IDLE_CYCLES = 400;
  localparam int TRACKS = 16;
  localparam int RESULT_LIMIT_CYCLES = 20000;
  localparam int REPORT_LIMIT = 20;
  localparam logic [7:0] FRAME_NUMBER = 8'h05;
  localparam logic [15:0] WINDOW_BASE = 16'h1000;

  // ports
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

  // A netlist has no parameters, so the RTL's lane count comes from a define.
`ifdef CVO_LANES
  cherbourg_vo #(.LANES(`CVO_LANES)) dut (.*);
`else
  cherbourg_vo dut (.*);
`endif

  // clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    hk_clk = 1'b0;
    #3.3;
    forever #(HK_PERIOD_NS / 2.0) hk_clk = ~hk_clk;
  end

  // run state
  string phase = "reset";
  int unsigned random_state = 32'h2545_F491;
  int edges_checked = 0;
  int unknown_count = 0;
  int words_taken = 0;
  bit last_taken = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // control outputs, checked shortly after every edge of both clocks
  localparam int CONTROLS = 21;
  int unknown_edges [CONTROLS];
  real first_unknown_ns [CONTROLS];
  string first_unknown_phase [CONTROLS];

  function automatic string control_name(int index);
    case (index)
      20: return "trk_ready";
      19: return "odo_ready";
      18: return "res_valid";
      17: return "res_last";
      16: return "reg_ack";
      default: return $sformatf("scan_out[%0d]", index);
    endcase
  endfunction

  // The reset synchronizers have no clear of their own, so a domain is
  // unknown until its clock has sampled the reset low. Its run qualifier,
  // which gates the handshake outputs, is known from the second rising edge
  // and the clear, which resets every other flop, from the third. Each
  // output is checked from the edge at which it must be known, and the scan
  // outputs once both clears are asserted, since a chain may end in either
  // domain.
  int clk_reset_edges = 0;
  int hk_reset_edges = 0;

  always @(posedge clk) if (rst_n === 1'b0 && clk_reset_edges < 3) clk_reset_edges++;
  always @(posedge hk_clk) if (hk_rst_n === 1'b0 && hk_reset_edges < 3) hk_reset_edges++;

  task automatic check_outputs(input string edge_name);
    logic [CONTROLS-1:0] control;
    logic [CONTROLS-1:0] known;
    bit any_unknown;
    control = {trk_ready, odo_ready, res_valid, res_last, reg_ack, scan_out};
    known = {{4{clk_reset_edges >= 2}}, hk_reset_edges >= 2,
             {16{clk_reset_edges >= 3 && hk_reset_edges >= 3}}};
    if (known == '0) return;
    edges_checked++;
    any_unknown = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (known[index] && control[index] !== 1'b0 && control[index] !== 1'b1) begin
        if (unknown_edges[index] == 0) begin
          first_unknown_ns[index] = $realtime;
          first_unknown_phase[index] = phase;
        end
        unknown_edges[index]++;
        any_unknown = 1'b1;
      end
    end
    if (any_unknown) begin
      unknown_count++;
      if (unknown_count <= REPORT_LIMIT) begin
        $display("XPROP FAIL at %0.3f ns after %s (%s): trk_ready=%b odo_ready=%b res_valid=%b res_last=%b reg_ack=%b scan_out=%b",
                 $realtime, edge_name, phase, trk_ready, odo_ready, res_valid, res_last, reg_ack, scan_out);
      end
    end
  endtask

  always @(clk) begin
    #0.1;
    check_outputs("clk");
  end

  always @(hk_clk) begin
    #0.1;
    check_outputs("hk_clk");
  end

  // result stream, ready two cycles in three
  int ready_phase = 0;

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      words_taken++;
      if (res_last === 1'b1) last_taken = 1'b1;
    end
    #(CLK_PERIOD_NS * 0.2);
    ready_phase = (ready_phase + 1) % 3;
    res_ready = (phase == "traffic") && (ready_phase != 0);
  end

  // register port, four-phase
  logic [31:0] read_data;

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge hk_clk);
    #(HK_PERIOD_NS * 0.2);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    #0.1;
    read_data = reg_rdata;
    @(posedge hk_clk);
    #(HK_PERIOD_NS * 0.2);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  // window reads after the final pass: reg_rdata known at every edge that reg_ack is high
  bit window_access = 1'b0;
  int window_reads = 0;
  int window_unknown = 0;

  always @(hk_clk) begin
    #0.1;
    if (window_access && reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      window_unknown++;
      if (window_unknown <= REPORT_LIMIT) begin
        $display("XPROP FAIL at %0.3f ns: reg_rdata unknown (%h) while reg_ack is high after a window read",
                 $realtime, reg_rdata);
      end
    end
  end

  task automatic window_read(input int index);
    window_access = 1'b1;
    register_access(1'b0, WINDOW_BASE + 16'(4 * index), 32'd0);
    window_access = 1'b0;
    window_reads++;
    if (read_data[25:18] !== FRAME_NUMBER) begin
      $display("XPROP FAIL window word %0d read %h, not a word of frame %h", index, read_data, FRAME_NUMBER);
      window_unknown++;
    end
  endtask

  // track stream
  task automatic send_tracks(input logic [7:0] number, input int count, input bit random_data);
    for (int index = 0; index < count; index++) begin
      trk_valid = 1'b1;
      trk_frame = number;
      trk_last = (index == count - 1);
      for (int word = 0; word < 4; word++) begin
        trk_data[word * 32 +: 32] = random_data ? next_random() : 32'd0;
      end
      do begin
        @(posedge clk);
      end while (trk_ready !== 1'b1);
      #(CLK_PERIOD_NS * 0.2);
    end
    trk_valid = 1'b0;
    trk_last = 1'b0;
  endtask

  // odometry stream, one record of two beats
  task automatic send_odometry(input logic [7:0] number);
    for (int beat = 0; beat < 2; beat++) begin
      odo_valid = 1'b1;
      odo_last = (beat == 1);
      if (beat == 0) begin
        odo_data = {number, 8'h00, 16'h0003, 16'hFFF0, 16'h0040};
      end else begin
        odo_data = {16'h0100, 16'h0200, 16'h4000, 16'h0000};
      end
      do begin
        @(posedge clk);
      end while (odo_ready !== 1'b1);
      #(CLK_PERIOD_NS * 0.2);
    end
    odo_valid = 1'b0;
    odo_last = 1'b0;
  endtask

  initial begin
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

    // The RTL's assertions test flops that stay unknown until the clears are
    // asserted, so they are held off until then.
    $assertoff;
    fork
      begin
        wait (clk_reset_edges >= 3 && hk_reset_edges >= 3);
        $asserton;
      end
    join_none

    // release the resets between edges, once each has been taken at three
    // rising edges of its clock
    repeat (8) @(posedge clk);
    while (hk_reset_edges < 3) @(posedge clk);
    #1.7;
    hk_rst_n = 1'b1;
    #2.9;
    rst_n = 1'b1;

    // inputs idle
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS * 0.2);

    // traffic: a short configuration, the spare frame and record that a
    // reset release discards, then one frame with random pixels
    phase = "traffic";
    register_access(1'b0, 16'h0000, 32'd0);
    register_access(1'b1, 16'h0014, 32'd4);
    register_access(1'b1, 16'h0018, 32'd1);
    register_access(1'b1, 16'h0008, 32'd1);
    fork
      send_tracks(8'hF0, 2, 1'b0);
      send_odometry(8'hF0);
    join
    fork
      send_tracks(FRAME_NUMBER, TRACKS, 1'b1);
      send_odometry(FRAME_NUMBER);
      register_access(1'b0, 16'h0004, 32'd0);
    join

    begin
      int waited;
      waited = 0;
      while (!last_taken && waited < RESULT_LIMIT_CYCLES) begin
        @(posedge clk);
        waited++;
      end
    end
    register_access(1'b0, 16'h0028, 32'd0);
    window_read(0);
    window_read(TRACKS - 1);
    phase = "after traffic";
    repeat (50) @(posedge clk);

    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_edges[index] != 0) begin
        $display("XPROP FAIL %s unknown at %0d edges, first at %0.3f ns (%s)", control_name(index),
                 unknown_edges[index], first_unknown_ns[index], first_unknown_phase[index]);
      end
    end
    $display("XPROP edges checked %0d, unknown %0d, result words %0d", edges_checked, unknown_count, words_taken);
    $display("XPROP window reads %0d, bad read data %0d", window_reads, window_unknown);
    if (!last_taken) begin
      $error("XPROP FAIL no result frame within %0d cycles of the traffic", RESULT_LIMIT_CYCLES);
    end else if (unknown_count != 0) begin
      $error("XPROP FAIL %0d clock edges with an unknown control output", unknown_count);
    end else if (window_unknown != 0) begin
      $error("XPROP FAIL %0d window read edges with unknown or wrong read data", window_unknown);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
