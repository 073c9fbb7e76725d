// Scan shift of all sixteen chains of a stitched cherbourg_vo netlist
module cvo_scan_tb;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int CHAINS = 16;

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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  cherbourg_vo dut (.*);

  // The tester runs both clocks from one source, in phase.
  initial begin
    clk = 1'b0;
    hk_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk = ~clk;
      hk_clk = ~hk_clk;
    end
  end

  // one pattern source a chain
  int unsigned pattern_state [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned state;
    state = pattern_state[chain];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[chain] = state;
    return state[7];
  endfunction

  int shift_cycles;

  initial begin
    if (!$value$plusargs("shift_cycles=%d", shift_cycles)) shift_cycles = 4500;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern_state[chain] = 32'h9E37_79B9 * (chain + 1) + 32'h1234_5678;
    end

    // test mode, shift, resets held inactive
    scan_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    hk_rst_n = 1'b1;
    scan_in = '0;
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

    // The inputs change a quarter period after the rising edge, and the
    // outputs are taken just before the next one.
    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(posedge clk);
      #(SHIFT_PERIOD_NS * 0.25);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
      end
      #(SHIFT_PERIOD_NS * 0.7);
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN END %0d", shift_cycles);
    $finish;
  end

endmodule
