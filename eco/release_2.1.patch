diff --git a/design.json b/design.json
index a5d42f3..1e9ab23 100644
--- a/design.json
+++ b/design.json
@@ -79,7 +79,8 @@
       "+test=reset_core",
       "+test=reset_hk",
       "+test=window",
-      "+test=window_resets"
+      "+test=window_resets",
+      "+test=drops"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/model/frame.py b/model/frame.py
index bdd0f85..1af272f 100644
--- a/model/frame.py
+++ b/model/frame.py
@@ -103,6 +103,46 @@ class ResidualWindow:
         return (self.count << 16) | self.tracks
 
 
+# ID register, interface revision in the low byte
+BLOCK_ID = 0x43564F02
+
+# STATUS bit of the drop flag
+STATUS_DROP_SEEN = 1 << 4
+
+
+class DropCounters:
+    """DROPPED and the drop flag of STATUS as the register port shows them.
+
+    Each field stops at 0xFFFF. In one core cycle a DROPPED write is taken
+    before the drops of that cycle, so a drop in the cycle of the write
+    leaves the flag set.
+    """
+
+    def __init__(self):
+        self.core_reset()
+
+    def cycle(self, track_drop=False, odometry_drop=False, dropped_write=False):
+        if dropped_write:
+            self.drop_seen = False
+        if track_drop:
+            self.tracks = min(self.tracks + 1, 0xFFFF)
+        if odometry_drop:
+            self.odometry = min(self.odometry + 1, 0xFFFF)
+        if track_drop or odometry_drop:
+            self.drop_seen = True
+
+    def core_reset(self):
+        self.tracks = 0
+        self.odometry = 0
+        self.drop_seen = False
+
+    def register(self):
+        return (self.odometry << 16) | self.tracks
+
+    def status_bits(self):
+        return STATUS_DROP_SEEN if self.drop_seen else 0
+
+
 def phase_starts(n, h, g, lanes):
     """Cycle of each phase's start, counted from the frame start, and F last."""
     starts = [0]
diff --git a/model/test_model.py b/model/test_model.py
index 536f8f5..bd0fb80 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -1,4 +1,4 @@
-"""Checks of the frame model: schedule, LFSR, frame rules, convergence, the residual window and the committed cases."""
+"""Checks of the frame model: schedule, LFSR, frame rules, convergence, the residual window, the drop counters and the committed cases."""
 
 import os
 import sys
@@ -149,6 +149,47 @@ def test_residual_window_keeps_older_words():
     assert window.register() == 1
 
 
+def test_block_id_revision():
+    assert frame.BLOCK_ID == 0x43564F02
+    assert frame.BLOCK_ID & 0xFF == 0x02
+
+
+def test_dropped_fields_stop_at_full():
+    drops = frame.DropCounters()
+    for _ in range(0x10000 + 3):
+        drops.cycle(track_drop=True)
+    assert drops.register() == 0x0000FFFF
+    for _ in range(0x10000 + 3):
+        drops.cycle(odometry_drop=True)
+    assert drops.register() == 0xFFFFFFFF
+    drops.cycle(track_drop=True, odometry_drop=True)
+    assert drops.register() == 0xFFFFFFFF
+
+
+def test_drop_seen_flag():
+    drops = frame.DropCounters()
+    assert drops.status_bits() == 0
+    drops.cycle(dropped_write=True)
+    assert (drops.register(), drops.status_bits()) == (0, 0)
+    drops.cycle(odometry_drop=True)
+    assert drops.status_bits() == frame.STATUS_DROP_SEEN
+    drops.cycle(dropped_write=True)
+    assert (drops.register(), drops.status_bits()) == (1 << 16, 0)
+
+    # a drop in the cycle of the write comes after it
+    drops.cycle(track_drop=True, dropped_write=True)
+    assert (drops.register(), drops.status_bits()) == ((1 << 16) | 1, frame.STATUS_DROP_SEEN)
+
+    # a drop with its field full still sets the flag
+    drops.tracks = 0xFFFF
+    drops.cycle(dropped_write=True)
+    drops.cycle(track_drop=True)
+    assert (drops.register() & 0xFFFF, drops.status_bits()) == (0xFFFF, frame.STATUS_DROP_SEEN)
+
+    drops.core_reset()
+    assert (drops.register(), drops.status_bits()) == (0, 0)
+
+
 def test_phase_starts_workload():
     starts = frame.phase_starts(512, 32, 3, 1)
     assert starts == [0, 552, 744, 744 + 32 * 1024 + 64, 744 + 32 * 1024 + 64 + 1096,
diff --git a/rtl/cherbourg_vo.sv b/rtl/cherbourg_vo.sv
index 928ce30..a069024 100644
--- a/rtl/cherbourg_vo.sv
+++ b/rtl/cherbourg_vo.sv
@@ -98,6 +98,7 @@ module cherbourg_vo
   logic [31:0] frame_cycles;
   logic [15:0] dropped_tracks;
   logic [15:0] dropped_odometry;
+  logic drop;
 
   logic registers_enable;
   logic registers_clk;
@@ -129,6 +130,7 @@ module cherbourg_vo
     .frame_cycles(frame_cycles),
     .dropped_tracks(dropped_tracks),
     .dropped_odometry(dropped_odometry),
+    .drop(drop),
     .gate_enable(registers_enable),
     .final_pass(final_pass),
     .track_count(track_count),
@@ -264,6 +266,7 @@ module cherbourg_vo
     .ready_odo(ready_odo),
     .dropped_tracks(dropped_tracks),
     .dropped_odometry(dropped_odometry),
+    .drop(drop),
     .write_clock_enable(input_enable)
   );
 
diff --git a/rtl/cvo_input.sv b/rtl/cvo_input.sv
index a71809f..27f7ff6 100644
--- a/rtl/cvo_input.sv
+++ b/rtl/cvo_input.sv
@@ -28,6 +28,7 @@ module cvo_input (
   output cvo_pkg::odometry_t ready_odo,
   output logic [15:0] dropped_tracks,
   output logic [15:0] dropped_odometry,
+  output logic drop,
   output logic write_clock_enable
 );
 
@@ -206,16 +207,19 @@ module cvo_input (
         paired <= 1'b1;
       end
 
-      if (drop_tracks_older) begin
+      if (drop_tracks_older && dropped_tracks != 16'hFFFF) begin
         dropped_tracks <= dropped_tracks + 16'd1;
       end
 
-      if (drop_odometry_older || odo_malformed) begin
+      if ((drop_odometry_older || odo_malformed) && dropped_odometry != 16'hFFFF) begin
         dropped_odometry <= dropped_odometry + 16'd1;
       end
     end
   end
 
+  // any drop, counted or not
+  assign drop = drop_tracks_older | drop_odometry_older | odo_malformed;
+
   // a match counts in its own cycle, so a frame starts one cycle after its
   // last beat
   assign frame_ready = paired | pair_match;
diff --git a/rtl/cvo_registers.sv b/rtl/cvo_registers.sv
index 5365bab..34acaa6 100644
--- a/rtl/cvo_registers.sv
+++ b/rtl/cvo_registers.sv
@@ -24,6 +24,7 @@ module cvo_registers (
   input  logic [31:0] frame_cycles,
   input  logic [15:0] dropped_tracks,
   input  logic [15:0] dropped_odometry,
+  input  logic drop,
   output logic gate_enable,
   input  logic final_pass,
   input  logic [cvo_pkg::COUNT_BITS-1:0] track_count,
@@ -52,7 +53,7 @@ module cvo_registers (
   localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0030;
   localparam logic [15:0] ADDR_WINDOW = 16'h0034;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4356_4F01;
+  localparam logic [31:0] BLOCK_ID = 32'h4356_4F02;
 
   localparam config_t CONFIG_RESET = '{
     focal: 16'h3200,
@@ -121,9 +122,10 @@ module cvo_registers (
     end
   end
 
-  // Every register but the request synchronizer, the acknowledge and the
-  // window control changes only on an access, in a start cycle or while a
-  // frame runs, so they run on a clock that the top gates with this enable.
+  // Every register but the request synchronizer, the acknowledge, the window
+  // control and the drop flag changes only on an access, in a start cycle or
+  // while a frame runs, so they run on a clock that the top gates with this
+  // enable.
   // A window word is loaded while the access term is still high.
   assign gate_enable = access | frame_start | frame_running;
 
@@ -136,6 +138,18 @@ module cvo_registers (
     end
   end
 
+  // Drops come between frames too, while gated_clk is closed, so the flag
+  // runs on clk. A drop in the cycle of a DROPPED write keeps it set.
+  logic drop_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      drop_seen <= 1'b0;
+    end else begin
+      drop_seen <= drop | (drop_seen & ~(write_access & (addr_async == ADDR_DROPPED)));
+    end
+  end
+
   // write data clamped as the register map states
   logic [6:0] hypotheses_clamped;
   logic [9:0] min_inliers_clamped;
@@ -285,7 +299,7 @@ module cvo_registers (
   always_comb begin
     case (addr_async)
       ADDR_ID: read_value = BLOCK_ID;
-      ADDR_STATUS: read_value = {28'd0, config_taken, last_visual, frame_running, commit_pending};
+      ADDR_STATUS: read_value = {27'd0, drop_seen, config_taken, last_visual, frame_running, commit_pending};
       ADDR_FOCAL: read_value = {16'd0, staging.focal};
       ADDR_BASELINE: read_value = {16'd0, staging.baseline};
       ADDR_HYPOTHESES: read_value = {25'd0, staging.hypotheses};
diff --git a/tb/cherbourg_vo_tb.sv b/tb/cherbourg_vo_tb.sv
index 3cda16c..d818571 100644
--- a/tb/cherbourg_vo_tb.sv
+++ b/tb/cherbourg_vo_tb.sv
@@ -26,6 +26,9 @@ module cherbourg_vo_tb;
   localparam logic [15:0] ADDR_WINDOW = 16'h0034;
   localparam logic [15:0] WINDOW_BASE = 16'h1000;
 
+  // interface revision 0x02 in the low byte
+  localparam logic [31:0] BLOCK_ID = 32'h4356_4F02;
+
   localparam real HK_PERIOD_NS = 25.0;
   localparam real WATCHDOG_NS = 3.0e6;
 
@@ -566,6 +569,8 @@ module cherbourg_vo_tb;
   logic [31:0] res_data_q;
   bit trk_taken;
   bit odo_taken;
+  longint trk_taken_edge;
+  longint odo_taken_edge;
 
   always @(negedge clk) begin
     trk_ready_q = trk_ready;
@@ -588,6 +593,7 @@ module cherbourg_vo_tb;
     end else begin
       // stream acceptance
       if (trk_taken) begin
+        trk_taken_edge = cycle;
         if (first_trk_accept < 0) first_trk_accept = int'(cycle - release_cycle);
         if (trk_last) begin
           trk_last_edge[trk_frame] = cycle;
@@ -596,6 +602,7 @@ module cherbourg_vo_tb;
         end
       end
       if (odo_taken) begin
+        odo_taken_edge = cycle;
         if (first_odo_accept < 0) first_odo_accept = int'(cycle - release_cycle);
         if (!odo_mid_record) begin
           odo_beat0_frame = odo_data[63:56];
@@ -648,6 +655,8 @@ module cherbourg_vo_tb;
 
   // resets
 
+  int core_releases = 0;
+
   task automatic core_reset(input int cycles);
     // assert between clock edges, away from both edges of clk
     @(posedge clk);
@@ -660,6 +669,7 @@ module cherbourg_vo_tb;
     #(period_ns * 0.6);
     rst_n = 1'b1;
     release_cycle = cycle;
+    core_releases++;
     -> core_released;
     first_trk_accept = -1;
     first_odo_accept = -1;
@@ -794,6 +804,10 @@ module cherbourg_vo_tb;
     wait_results(expected_frames, 40000);
     check_counters(expected_frames);
     reg_expect(ADDR_DROPPED, {16'd3, 16'd1}, "odometry records and track frames dropped");
+    reg_expect(ADDR_STATUS, {27'd0, 1'b1, 1'b1, last_visual, 2'b00}, "after the drops of the case");
+    reg_write_word(ADDR_DROPPED, 32'h0);
+    reg_expect(ADDR_DROPPED, {16'd3, 16'd1}, "after a write to it");
+    reg_expect(ADDR_STATUS, {27'd0, 1'b0, 1'b1, last_visual, 2'b00}, "after a write to DROPPED");
   endtask
 
   // random stalls on both input streams and on results, then long back pressure
@@ -836,7 +850,7 @@ module cherbourg_vo_tb;
     load_case("small_b", 1'b1);
 
     // reset values
-    reg_expect(ADDR_ID, 32'h4356_4F01, "reset value");
+    reg_expect(ADDR_ID, BLOCK_ID, "reset value");
     reg_expect(ADDR_STATUS, 32'h0, "reset value");
     reg_expect(ADDR_COMMIT, 32'h0, "reset value");
     reg_expect(ADDR_FOCAL, 32'h3200, "reset value");
@@ -893,7 +907,8 @@ module cherbourg_vo_tb;
     reg_write_word(ADDR_THRESHOLD, 32'h0222);
     reg_expect(ADDR_THRESHOLD, 32'h0222, "after two writes");
 
-    // read-only registers and unknown addresses ignore writes and read 0
+    // read-only registers and unknown addresses ignore writes and read 0, and a
+    // write to DROPPED leaves its fields
     reg_write_word(ADDR_ID, 32'h0);
     reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write_word(ADDR_FRAMES, 32'hFFFF_FFFF);
@@ -903,7 +918,7 @@ module cherbourg_vo_tb;
     reg_write_word(16'h0100, 32'hFFFF_FFFF);
     reg_write_word(16'h800C, 32'hFFFF_FFFF);
     reg_write_word(16'h000E, 32'hFFFF_FFFF);
-    reg_expect(ADDR_ID, 32'h4356_4F01, "after a write");
+    reg_expect(ADDR_ID, BLOCK_ID, "after a write");
     reg_expect(ADDR_STATUS, 32'h0, "after a write");
     reg_expect(ADDR_FRAMES, 32'h0, "after a write");
     reg_expect(ADDR_DROPPED, 32'h0, "after a write");
@@ -1859,6 +1874,537 @@ module cherbourg_vo_tb;
     $display("window reads %0d, compared %0d", window_reads, window_checked);
   endtask
 
+  // The drop-seen flop hangs on an ungated leaf of the port registers' clock
+  // branch in the layout. This shows that its clock in the RTL, the register
+  // unit's clk, rises at every core edge that counts a drop or performs a
+  // DROPPED write, by sampling it while clk is high after each such edge. A
+  // flop on a gated branch, such as the register unit's own, fails at the
+  // first drop between accesses and frames. A netlist keeps no hierarchy, so
+  // this is built only for the RTL, where CVO_RTL_HIERARCHY is defined.
+`ifdef CVO_RTL_HIERARCHY
+  logic seen_clock_due = 1'b0;
+  int seen_clock_checks = 0;
+
+  always @(posedge clk) begin
+    seen_clock_due <= dut.u_input.drop_tracks_older || dut.u_input.drop_odometry_older || dut.u_input.odo_malformed
+                      || dut.u_registers.write_access && dut.u_registers.addr_async == ADDR_DROPPED;
+  end
+
+  always @(negedge clk) begin
+    if (seen_clock_due) seen_clock_checks++;
+  end
+
+  drop_seen_clock: assert property (@(negedge clk) seen_clock_due |-> dut.u_registers.clk)
+    else fail("the drop-seen flop's clock did not run at an edge that counts a drop or a DROPPED write");
+`endif
+
+  // drop counters and the drop-seen bit
+
+  localparam int DROP_MALFORMED = 0;
+  localparam int DROP_TRACK_OLDER = 1;
+  localparam int DROP_ODOMETRY_OLDER = 2;
+  localparam int FIELD_FULL = 65535;
+
+  // Track frames numbered OLD_TRACK_FRAME are older than the held odometry
+  // record HELD_ODOMETRY, (ft - fo) mod 256 being 128, and records numbered
+  // OLD_ODOMETRY are older than the track frames of the small case.
+  localparam logic [7:0] HELD_ODOMETRY = 8'h30;
+  localparam logic [7:0] OLD_TRACK_FRAME = 8'hB0;
+  localparam logic [7:0] OLD_ODOMETRY = 8'h3F;
+  localparam logic [7:0] NO_FRAME = 8'hEE;
+
+  string drop_name [3] = '{"one-beat odometry record", "older track frame", "older odometry record"};
+
+  int tracks_expected;
+  int odometry_expected;
+  bit seen_expected;
+  logic [31:0] status_rest;
+
+  function automatic void count_drops(input int kind, input int count);
+    if (kind == DROP_TRACK_OLDER) begin
+      tracks_expected = (tracks_expected + count > FIELD_FULL) ? FIELD_FULL : tracks_expected + count;
+    end else begin
+      odometry_expected = (odometry_expected + count > FIELD_FULL) ? FIELD_FULL : odometry_expected + count;
+    end
+    if (count > 0) seen_expected = 1'b1;
+  endfunction
+
+  function automatic logic [31:0] dropped_word();
+    return {16'(odometry_expected), 16'(tracks_expected)};
+  endfunction
+
+  function automatic logic [31:0] status_word(bit seen);
+    return status_rest | {27'd0, seen, 4'd0};
+  endfunction
+
+  task automatic expect_drops(input string what);
+    reg_expect(ADDR_DROPPED, dropped_word(), what);
+    reg_expect(ADDR_STATUS, status_word(seen_expected), what);
+  endtask
+
+  task automatic clear_seen(input logic [31:0] data);
+    reg_write_word(ADDR_DROPPED, data);
+    seen_expected = 1'b0;
+  endtask
+
+  function automatic logic [64:0] short_record(input int serial);
+    return {1'b1, NO_FRAME, 24'(serial), 32'(serial) ^ 32'h9E37_79B9};
+  endfunction
+
+  // one-beat odometry records, each a malformed record and a drop
+  task automatic send_short_records(input int count);
+    for (int i = 0; i < count; i++) drive_odo(short_record(i));
+  endtask
+
+  // one-record track frames older than the held odometry record
+  task automatic send_old_track_frames(input int count);
+    for (int i = 0; i < count; i++) drive_track({1'b1, OLD_TRACK_FRAME, track_line[i % 16][127:0]});
+  endtask
+
+  task automatic send_odometry_record(input logic [7:0] number);
+    drive_odo({1'b0, number, odo_line[0][55:0]});
+    drive_odo({1'b1, odo_line[1][63:0]});
+  endtask
+
+  // Returns a fifth of a period after edge edge_index - 1, so that a beat
+  // driven then is taken at edge edge_index.
+  task automatic wait_for_edge(input longint edge_index, input string what);
+    if (cycle >= edge_index) fail($sformatf("%s: edge %0d is already due at edge %0d", what, edge_index, cycle));
+    while (cycle < edge_index) step();
+  endtask
+
+  // a drop of the given kind in the cycle that ends at edge edge_index
+  task automatic drop_at(input int kind, input longint edge_index);
+    string what;
+    what = drop_name[kind];
+    case (kind)
+      DROP_MALFORMED: begin
+        wait_for_edge(edge_index, what);
+        odo_valid = 1'b1;
+        {odo_last, odo_data} = short_record(int'(edge_index));
+        step();
+        odo_valid = 1'b0;
+        if (!odo_taken || odo_taken_edge != edge_index) fail({what, " not taken at its edge"});
+      end
+      DROP_TRACK_OLDER: begin
+        // compared in the cycle after its last record
+        wait_for_edge(edge_index - 1, what);
+        trk_valid = 1'b1;
+        trk_data = track_line[0][127:0];
+        trk_frame = OLD_TRACK_FRAME;
+        trk_last = 1'b1;
+        step();
+        trk_valid = 1'b0;
+        if (!trk_taken || trk_taken_edge != edge_index - 1) fail({what, " not taken at its edge"});
+      end
+      default: begin
+        wait_for_edge(edge_index - 2, what);
+        odo_valid = 1'b1;
+        odo_data = {OLD_ODOMETRY, odo_line[0][55:0]};
+        odo_last = 1'b0;
+        step();
+        if (!odo_taken || odo_taken_edge != edge_index - 2) fail({what, " beat 0 not taken at its edge"});
+        odo_data = odo_line[1][63:0];
+        odo_last = 1'b1;
+        step();
+        odo_valid = 1'b0;
+        if (!odo_taken || odo_taken_edge != edge_index - 1) fail({what, " beat 1 not taken at its edge"});
+      end
+    endcase
+    count_drops(kind, 1);
+  endtask
+
+  // An access with a drop offset cycles after its access cycle (0: in it).
+  // The port is quiet beforehand, so the access cycle follows from the time
+  // at which the request rises, as access_edge gives it.
+  task automatic access_with_drop(input bit write, input logic [15:0] address, input logic [31:0] data,
+                                  input int kind, input int offset, output logic [31:0] read_data);
+    longint access;
+    repeat (5) @(negedge hk_clk);
+    access = access_edge($realtime + HK_PERIOD_NS);
+    fork
+      reg_access(write, address, data, read_data);
+      drop_at(kind, access + 1 + offset);
+    join
+  endtask
+
+  // A read in the drop's cycle returns the fields and the bit without it, a
+  // read in the cycle after includes it. A write clears the bit for a drop
+  // in the cycle before, and not for one in its own cycle or the next.
+  task automatic drop_timing(input int kind);
+    logic [31:0] data;
+    logic [31:0] want;
+    string what;
+    for (int offset = 0; offset >= -1; offset--) begin
+      what = $sformatf("drop (%s) %s the access cycle", drop_name[kind], offset == 0 ? "in" : "just before");
+      clear_seen(32'h0);
+      access_with_drop(1'b0, ADDR_STATUS, 32'h0, kind, offset, data);
+      want = status_word(offset < 0);
+      if (data !== want) fail($sformatf("STATUS read with a %s: 0x%08h, expected 0x%08h", what, data, want));
+      want = dropped_word();
+      access_with_drop(1'b0, ADDR_DROPPED, 32'h0, kind, offset, data);
+      if (offset < 0) want = dropped_word();
+      if (data !== want) fail($sformatf("DROPPED read with a %s: 0x%08h, expected 0x%08h", what, data, want));
+      expect_drops({"after a read with a ", what});
+    end
+    for (int offset = -1; offset <= 1; offset++) begin
+      what = $sformatf("drop (%s) %0d cycles after the access cycle of a DROPPED write", drop_name[kind], offset);
+      access_with_drop(1'b1, ADDR_DROPPED, 32'h0000_FFFF << offset + 1, kind, offset, data);
+      seen_expected = (offset >= 0);
+      expect_drops({"with a ", what});
+    end
+    $display("%s: STATUS bit 4 and DROPPED timed against reads and writes", drop_name[kind]);
+  endtask
+
+  // Both fields to 0xFFFF, the odometry field with one-beat records at one a
+  // cycle and the track field with one-record frames at one every two cycles.
+  // The expected values are written out, not taken from the bench's count.
+  task automatic fill_fields();
+    logic [31:0] data;
+    send_short_records(32'h7FFF - odometry_expected);
+    count_drops(DROP_MALFORMED, 32'h7FFF - odometry_expected);
+    reg_expect(ADDR_DROPPED, {16'h7FFF, 16'(tracks_expected)}, "odometry field half full");
+    send_short_records(1);
+    count_drops(DROP_MALFORMED, 1);
+    reg_expect(ADDR_DROPPED, {16'h8000, 16'(tracks_expected)}, "odometry field half full");
+    send_short_records(32'h7FFE);
+    count_drops(DROP_MALFORMED, 32'h7FFE);
+    clear_seen(32'hFFFF_FFFF);
+    reg_expect(ADDR_DROPPED, {16'hFFFE, 16'(tracks_expected)}, "odometry field one short of full");
+    send_short_records(1);
+    count_drops(DROP_MALFORMED, 1);
+    reg_expect(ADDR_DROPPED, {16'hFFFF, 16'(tracks_expected)}, "odometry field full");
+    clear_seen(32'h2);
+    send_short_records(1);
+    count_drops(DROP_MALFORMED, 1);
+    reg_expect(ADDR_DROPPED, {16'hFFFF, 16'(tracks_expected)}, "after a drop into the full odometry field");
+    reg_expect(ADDR_STATUS, status_word(1'b1), "after a drop into the full odometry field");
+    clear_seen(32'h3);
+    send_short_records(1000);
+    count_drops(DROP_MALFORMED, 1000);
+    expect_drops("after 1,000 drops into the full odometry field");
+    access_with_drop(1'b1, ADDR_DROPPED, 32'h4, DROP_MALFORMED, 0, data);
+    expect_drops("DROPPED write in the cycle of a drop into the full field");
+    access_with_drop(1'b1, ADDR_DROPPED, 32'h5, DROP_MALFORMED, -1, data);
+    seen_expected = 1'b0;
+    expect_drops("DROPPED write in the cycle after a drop into the full field");
+    $display("odometry field held at 0xFFFF after %0d drops", 65535 + 1003);
+
+    send_odometry_record(HELD_ODOMETRY);
+    send_old_track_frames(32'h7FFF - tracks_expected);
+    count_drops(DROP_TRACK_OLDER, 32'h7FFF - tracks_expected);
+    reg_expect(ADDR_DROPPED, 32'hFFFF_7FFF, "track field half full");
+    send_old_track_frames(1);
+    count_drops(DROP_TRACK_OLDER, 1);
+    reg_expect(ADDR_DROPPED, 32'hFFFF_8000, "track field half full");
+    send_old_track_frames(32'h7FFE);
+    count_drops(DROP_TRACK_OLDER, 32'h7FFE);
+    clear_seen(32'h6);
+    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFE, "track field one short of full");
+    send_old_track_frames(1);
+    count_drops(DROP_TRACK_OLDER, 1);
+    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, "track field full");
+    reg_expect(ADDR_STATUS, status_word(1'b1), "after the track field filled");
+    clear_seen(32'h7);
+    send_old_track_frames(1);
+    count_drops(DROP_TRACK_OLDER, 1);
+    reg_expect(ADDR_DROPPED, 32'hFFFF_FFFF, "after a drop into the full track field");
+    reg_expect(ADDR_STATUS, status_word(1'b1), "after a drop into the full track field");
+    clear_seen(32'h8);
+    send_old_track_frames(300);
+    count_drops(DROP_TRACK_OLDER, 300);
+    expect_drops("after 300 drops into the full track field");
+    access_with_drop(1'b1, ADDR_DROPPED, 32'h9, DROP_TRACK_OLDER, 0, data);
+    expect_drops("DROPPED write in the cycle of a drop into the full track field");
+    $display("track field held at 0xFFFF after %0d drops", 65535 + 302);
+  endtask
+
+  // One-beat records at random gaps go on through three housekeeping resets,
+  // each cutting a STATUS read. The bit and the fields are never reset, and the
+  // fields count on. Then a DROPPED write is cut at three points.
+  task automatic drops_across_housekeeping_reset();
+    logic [31:0] data;
+    logic [31:0] last_dropped;
+    logic [31:0] value;
+    int stream_records;
+    stream_records = 600;
+    last_dropped = dropped_word();
+    stall_percent_odo = 70;
+    fork
+      send_short_records(stream_records);
+      for (int cut = 0; cut < 3; cut++) begin
+        repeat (5) @(negedge hk_clk);
+        reg_req = 1'b1;
+        reg_write = 1'b0;
+        reg_addr = ADDR_STATUS;
+        repeat (1 + cut) @(negedge hk_clk);
+        #(HK_PERIOD_NS * 0.2);
+        hk_rst_n = 1'b0;
+        reg_req = 1'b0;
+        repeat (3) @(negedge hk_clk);
+        #(HK_PERIOD_NS * 0.3);
+        hk_rst_n = 1'b1;
+        reg_read_word(ADDR_STATUS, data);
+        if (data !== status_word(1'b1)) begin
+          fail($sformatf("STATUS 0x%08h after housekeeping reset %0d, expected 0x%08h", data, cut, status_word(1'b1)));
+        end
+        reg_read_word(ADDR_DROPPED, data);
+        if (data[15:0] !== 16'(tracks_expected) || data[31:16] < last_dropped[31:16]
+            || data[31:16] > odometry_expected + stream_records) begin
+          fail($sformatf("DROPPED 0x%08h after housekeeping reset %0d, before it 0x%08h", data, cut, last_dropped));
+        end
+        $display("housekeeping reset %0d during drops: odometry field %0d", cut, data[31:16]);
+        last_dropped = data;
+      end
+    join
+    stall_percent_odo = 0;
+    count_drops(DROP_MALFORMED, stream_records);
+    expect_drops("after the drops through three housekeeping resets");
+
+    for (int cut = 0; cut < 3; cut++) begin
+      value = 32'hC0DE_0000 + cut;
+      @(negedge hk_clk);
+      reg_req = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = ADDR_DROPPED;
+      reg_wdata = value;
+      if (cut == 2) wait (reg_ack);
+      else repeat (1 + 2 * cut) @(negedge hk_clk);
+      #(HK_PERIOD_NS * 0.2);
+      hk_rst_n = 1'b0;
+      reg_req = 1'b0;
+      repeat (3) @(negedge hk_clk);
+      #(HK_PERIOD_NS * 0.3);
+      hk_rst_n = 1'b1;
+      reg_read_word(ADDR_STATUS, data);
+      if (cut == 2 && data[4]) fail("acknowledged DROPPED write lost in the housekeeping reset");
+      if ((data & ~32'h10) !== status_rest) fail($sformatf("STATUS 0x%08h after a cut DROPPED write", data));
+      if (data[4]) $display("housekeeping reset %0d: DROPPED write not performed", cut);
+      else $display("housekeeping reset %0d: DROPPED write performed", cut);
+      seen_expected = data[4];
+      expect_drops("after a DROPPED write cut by a housekeeping reset");
+      send_short_records(1);
+      count_drops(DROP_MALFORMED, 1);
+    end
+  endtask
+
+  // One-beat records back to back until stop_stream. Those taken after the
+  // next core reset release are counted, or all of them with from_start.
+  bit stop_stream;
+  int stream_after_release;
+
+  task automatic short_stream(input bit from_start);
+    int releases;
+    releases = core_releases;
+    stream_after_release = 0;
+    while (!stop_stream) begin
+      drive_odo(short_record(stream_after_release));
+      if (from_start || core_releases != releases && odo_taken_edge > release_cycle) stream_after_release++;
+    end
+  endtask
+
+  // A core reset while one-beat records arrive every cycle and a track frame
+  // is half sent clears both full fields and the bit. After the release each
+  // stream discards up to its next last marker, so the first one-beat record
+  // and the rest of the track frame are not drops.
+  task automatic drops_across_core_reset();
+    logic [31:0] data;
+    int half;
+    half = frame_records(3) / 2;
+    stop_stream = 1'b0;
+    fork
+      short_stream(1'b0);
+      send_track_lines(frame_first(3), frame_records(3));
+      begin
+        repeat (half + 2) @(posedge clk);
+        core_reset(30);
+        repeat (50) @(posedge clk);
+        stop_stream = 1'b1;
+      end
+    join
+    tracks_expected = 0;
+    odometry_expected = stream_after_release - 1;
+    seen_expected = stream_after_release > 1;
+    status_rest = 32'h0;
+    $display("core reset during drops: %0d one-beat records taken after the release", stream_after_release);
+    expect_drops("after a core reset during drops");
+
+    // a STATUS read raised in a core reset is performed after it and reads 0
+    fork
+      core_reset(40);
+      begin
+        repeat (8) @(posedge clk);
+        reg_read_word(ADDR_STATUS, data);
+        if (data !== 32'h0) fail($sformatf("STATUS 0x%08h read after a core reset", data));
+      end
+    join
+    odometry_expected = 0;
+    seen_expected = 1'b0;
+    expect_drops("after a core reset with a read held");
+
+    // one-beat records from the first cycle after the release: the first is
+    // the last marker that the stream discards, the second is a drop
+    core_reset(20);
+    send_short_records(2);
+    if (first_odo_accept > 6) fail("odometry stream stalled after the core reset");
+    count_drops(DROP_MALFORMED, 1);
+    expect_drops("after two one-beat records from the core reset release");
+
+    // a STATUS read raised in the first cycle after the release
+    core_reset(20);
+    reg_read_word(ADDR_STATUS, data);
+    if (data !== 32'h0) fail($sformatf("STATUS 0x%08h read in the first cycle after a core reset", data));
+    odometry_expected = 0;
+    seen_expected = 1'b0;
+    expect_drops("after a core reset with a read in its first cycle");
+
+    // A DROPPED write held through a core reset is performed after the release
+    // and clears the bit for the drops before its access. Drops go on after
+    // its acknowledge, so the bit ends set, and the field counts them all.
+    send_short_records(2);
+    count_drops(DROP_MALFORMED, 1);
+    stop_stream = 1'b0;
+    fork
+      begin
+        reg_write_word(ADDR_DROPPED, 32'h0);
+        repeat (20) @(posedge clk);
+        stop_stream = 1'b1;
+      end
+      begin
+        wait (reg_req);
+        repeat (3) @(posedge clk);
+        core_reset(25);
+      end
+      begin
+        @(core_released);
+        short_stream(1'b1);
+      end
+    join
+    odometry_expected = stream_after_release - 1;
+    seen_expected = 1'b1;
+    $display("DROPPED write held through a core reset, then %0d one-beat records", stream_after_release);
+    expect_drops("after a DROPPED write held through a core reset");
+
+    // the track stream discards up to its next last marker
+    send_spare_track_frame(8'hE3, 2);
+  endtask
+
+  // every kind of drop, its timing against reads and writes, both fields to
+  // 0xFFFF, each reset alone during drops, and frames that still pair
+  task automatic run_drops();
+    logic [31:0] data;
+    load_case("small", 1'b0);
+    tracks_expected = 0;
+    odometry_expected = 0;
+    seen_expected = 1'b0;
+    status_rest = 32'h0;
+    reg_expect(ADDR_ID, BLOCK_ID, "interface revision");
+    expect_drops("after power-up");
+    configure();
+    status_rest = 32'h1;
+    clear_seen(32'hFFFF_FFFF);
+    expect_drops("after a DROPPED write with the bit clear");
+
+    // malformed records of one and of four beats, each cleared by a write
+    send_short_records(1);
+    count_drops(DROP_MALFORMED, 1);
+    expect_drops("after a one-beat odometry record");
+    clear_seen(32'h0);
+    expect_drops("after a DROPPED write of 0");
+    drive_odo({1'b0, NO_FRAME, odo_line[0][55:0]});
+    drive_odo({1'b0, odo_line[1][63:0]});
+    drive_odo({1'b0, NO_FRAME, odo_line[1][55:0]});
+    drive_odo({1'b1, NO_FRAME, odo_line[0][55:0]});
+    count_drops(DROP_MALFORMED, 1);
+    expect_drops("after a four-beat odometry record");
+    clear_seen(32'hA5A5_5A5A);
+    expect_drops("after a DROPPED write of 0xA5A5_5A5A");
+
+    // Only a write to DROPPED itself clears the bit. Every address one bit
+    // away from it is written, FOCAL and SEED with the value they hold.
+    send_short_records(1);
+    count_drops(DROP_MALFORMED, 1);
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      logic [15:0] neighbour;
+      neighbour = ADDR_DROPPED ^ (16'd1 << bit_index);
+      if (neighbour == ADDR_FOCAL || neighbour == ADDR_SEED) reg_read_word(neighbour, data);
+      else data = 32'hFFFF_FFFF;
+      reg_write_word(neighbour, data);
+    end
+    reg_expect(ADDR_DROPPED, dropped_word(), "read before STATUS");
+    expect_drops("after writes to the addresses next to DROPPED and a read of it");
+
+    drop_timing(DROP_MALFORMED);
+
+    // track frames older than a held odometry record
+    send_odometry_record(HELD_ODOMETRY);
+    drop_timing(DROP_TRACK_OLDER);
+
+    // frame 0 drops the held record as older, then older records meet frame 0
+    clear_seen(32'h0);
+    send_track_frames(0, 1);
+    count_drops(DROP_ODOMETRY_OLDER, 1);
+    expect_drops("after frame 0 met an older odometry record");
+    drop_timing(DROP_ODOMETRY_OLDER);
+
+    // frame 0 pairs with its own record and runs
+    expect_frame(0, 1'b0);
+    send_odo_lines(0, 2);
+    wait_results(1, 10000);
+    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
+    expect_drops("after frame 0");
+
+    // drops and a clear during frame 1
+    clear_seen(32'h0);
+    expect_frame(1, 1'b0);
+    send_odo_lines(2, 2);
+    send_track_frames(1, 1);
+    send_short_records(1);
+    reg_write_word(ADDR_DROPPED, 32'h0);
+    send_short_records(2);
+    count_drops(DROP_MALFORMED, 3);
+    if (results_done != 1) fail("frame 1 ended before its drops");
+    wait_results(2, 10000);
+    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
+    expect_drops("after drops during frame 1");
+
+    drops_across_housekeeping_reset();
+
+    fill_fields();
+
+    // with both fields full frame 2 drops the held record, meets an older one, and runs
+    clear_seen(32'h0);
+    send_track_frames(2, 1);
+    count_drops(DROP_ODOMETRY_OLDER, 1);
+    expect_drops("after an older odometry record into the full field");
+    clear_seen(32'h0);
+    access_with_drop(1'b1, ADDR_DROPPED, 32'h0, DROP_ODOMETRY_OLDER, 0, data);
+    expect_drops("DROPPED write in the cycle of an older odometry record into the full field");
+    expect_frame(2, 1'b0);
+    send_odo_lines(4, 2);
+    wait_results(3, 10000);
+    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
+    expect_drops("after frame 2 with both fields full");
+
+    drops_across_core_reset();
+
+    // the configuration is back at its reset values, so frames 4 and 5 come after a new one
+    configure();
+    status_rest = 32'h1;
+    expect_frames(4, 2);
+    fork
+      send_track_frames(4, 2);
+      send_odo_lines(8, 4);
+    join_none
+    wait_results(5, 20000);
+    status_rest = {28'd0, 1'b1, last_visual, 2'b00};
+    expect_drops("after frames 4 and 5");
+`ifdef CVO_RTL_HIERARCHY
+    $display("drop-seen flop clocked at each of %0d edges with a drop or a DROPPED write", seen_clock_checks);
+    if (seen_clock_checks == 0) fail("no edge with a drop or a DROPPED write was checked for the drop-seen clock");
+`endif
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     begin
@@ -1877,6 +2423,7 @@ module cherbourg_vo_tb;
       "reset_hk": run_reset_hk();
       "window": run_window();
       "window_resets": run_window_resets();
+      "drops": run_drops();
       default: fail({"unknown test ", test_name});
     endcase
     if (pending.size() != 0) fail($sformatf("%0d frames still expected", pending.size()));
diff --git a/tb/units/cvo_io_tb.sv b/tb/units/cvo_io_tb.sv
index 7ba0ee6..e9aa1db 100644
--- a/tb/units/cvo_io_tb.sv
+++ b/tb/units/cvo_io_tb.sv
@@ -95,6 +95,7 @@ module cvo_io_tb;
   odometry_t ready_odo;
   logic [15:0] dropped_tracks;
   logic [15:0] dropped_odometry;
+  logic drop;
   logic write_clock_enable;
   logic write_clk;
 
@@ -130,6 +131,7 @@ module cvo_io_tb;
     .ready_odo(ready_odo),
     .dropped_tracks(dropped_tracks),
     .dropped_odometry(dropped_odometry),
+    .drop(drop),
     .write_clock_enable(write_clock_enable)
   );
 
@@ -583,6 +585,7 @@ module cvo_io_tb;
     .frame_cycles(frame_cycles),
     .dropped_tracks(dropped_tracks),
     .dropped_odometry(dropped_odometry),
+    .drop(drop),
     .gate_enable(registers_enable),
     .final_pass(final_pass),
     .track_count(track_count),
@@ -771,7 +774,7 @@ module cvo_io_tb;
   localparam logic [15:0] ADDR_FRAME_CYCLES = 16'h0030;
 
   task automatic expect_reset_registers();
-    expect_register(16'h0000, 32'h4356_4F01);
+    expect_register(16'h0000, 32'h4356_4F02);
     expect_register(ADDR_STATUS, 32'd0);
     expect_register(ADDR_COMMIT, 32'd0);
     expect_register(ADDR_FOCAL, 32'h3200);
@@ -804,6 +807,13 @@ module cvo_io_tb;
     logic [31:0] value;
     int delay;
 
+    // The segments above leave STATUS bit 4 set when any drop came after
+    // their last core reset, until a write to DROPPED clears it.
+    expect_register(ADDR_STATUS, {27'd0, expected_dropped_tracks + expected_dropped_odometry != 0, 4'd0});
+    $display("register port: STATUS bit 4 %0d after %0d drops since the last core reset",
+             expected_dropped_tracks + expected_dropped_odometry != 0, expected_dropped_tracks + expected_dropped_odometry);
+    register_write(ADDR_DROPPED, 32'h0);
+
     // reset values, clamping and unused addresses
     expect_reset_registers();
     check(working.focal == 16'h3200 && working.seed == 32'hACE1_2468, "working set reset value");
@@ -829,7 +839,7 @@ module cvo_io_tb;
     expect_register(16'h000D, 32'd0);
     expect_register(ADDR_FOCAL, 32'h1234);
     register_write(16'h0000, 32'h0);
-    expect_register(16'h0000, 32'h4356_4F01);
+    expect_register(16'h0000, 32'h4356_4F02);
     check(working.focal == 16'h3200, "staging write changed the working set");
 
     // commit, then a frame start copies
@@ -1455,6 +1465,15 @@ module cvo_io_tb;
       wait_segment_end();
     end
 
+    // a one-beat record after the last core reset, which sets STATUS bit 4
+    new_segment();
+    add_track_frame(next_number, 6);
+    add_odometry(next_number, 1);
+    add_odometry(next_number, 0);
+    next_number = (next_number + 1) & 255;
+    expect_pairs(0, 0);
+    wait_segment_end();
+
     frame_control_enable = 1'b0;
     $display("input unit: %0d frames started", frames_started);
 
diff --git a/tb/units/cvo_top_smoke_tb.sv b/tb/units/cvo_top_smoke_tb.sv
index 7ca1ecb..0801768 100644
--- a/tb/units/cvo_top_smoke_tb.sv
+++ b/tb/units/cvo_top_smoke_tb.sv
@@ -245,7 +245,7 @@ module cvo_top_smoke_tb #(
 
     // configuration through the register port
     register_access(1'b0, ADDR_ID, '0, value);
-    if (value != 32'h4356_4F01) begin
+    if (value != 32'h4356_4F02) begin
       $display("BENCH FAIL ID reads %08x", value);
       failures++;
     end
