// Core side of the register port. The request level from the housekeeping
// side is synchronized, and the access is performed at the one edge where the
// synchronized request is high and the acknowledge is still low. The
// acknowledge then follows the synchronized request. Address, direction and
// write data come unsynchronized and are stable while the request is high.
// A read of the residual window waits for a cycle in which the frame leaves
// the residual memory free, and acknowledges when the word is loaded.
module cvo_registers (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic req_async,
  input  logic [15:0] addr_async,
  input  logic write_async,
  input  logic [31:0] wdata_async,
  output logic ack_level,
  output logic [31:0] rdata,
  input  logic frame_start,
  output cvo_pkg::config_t working,
  output logic config_copied,
  input  logic frame_running,
  input  logic last_visual,
  input  logic frame_done,
  input  logic [31:0] frame_cycles,
  input  logic [15:0] dropped_tracks,
  input  logic [15:0] dropped_odometry,
  input  logic drop,
  output logic gate_enable,
  input  logic final_pass,
  input  logic [cvo_pkg::COUNT_BITS-1:0] track_count,
  input  logic residual_read,
  input  logic [31:0] residual_word,
  output logic window_read,
  output logic [cvo_pkg::INDEX_BITS-1:0] window_index,
  output logic window_capture
);

  import cvo_pkg::*;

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

  localparam logic [31:0] BLOCK_ID = 32'h4356_4F02;

  localparam config_t CONFIG_RESET = '{
    focal: 16'h3200,
    baseline: 16'h0780,
    hypotheses: 7'd32,
    iterations: 2'd3,
    threshold: 16'd64,
    min_inliers: 10'd8,
    seed: 32'hACE1_2468
  };

  // request crossing
  logic req_sync;
  logic access;
  logic write_access;
  logic read_access;
  logic window_hit;
  logic window_access;
  logic register_read;
  logic window_waiting;
  logic window_load;
  logic window_busy;

  cvo_sync #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req_async),
    .data_out(req_sync)
  );

  // A read performed again after a core reset reloads rdata, and the
  // housekeeping side may still take the earlier value up to two of its
  // periods after the clear lowered ack_level. No access is therefore
  // performed until the eighth edge after the clear is released, which puts
  // the reload at least ten core periods after the clear.
  logic [2:0] settle_count;
  logic settled;
  logic req_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = &settle_count;
  assign req_seen = req_sync & settled;

  assign access = req_seen & ~ack_level;
  assign write_access = access & write_async;
  assign read_access = access & ~write_async;

  // residual window, 0x1000 to 0x17FC
  // The access term stays high while a window read waits, but the held
  // request is then a window read, which no register but the window control
  // takes, and the window control ignores it until the read is done.
  assign window_hit = (addr_async[15:11] == 5'b00010) && (addr_async[1:0] == 2'b00);
  assign window_busy = window_waiting | window_capture | window_load;
  assign window_access = read_access & window_hit & ~window_busy;
  assign register_read = read_access & ~window_hit;
  assign window_index = addr_async[10:2];

  // The frame never waits for a window read. It is issued outside the final
  // pass and in a cycle where the refinement does not read the macro. The
  // refinement takes its word from the capture register two edges after its
  // own read edge, and a later read reaches that register one edge later
  // still, so only the refinement's read cycle itself is excluded.
  assign window_read = window_waiting & req_seen & ~final_pass & ~residual_read;

  // A fall of the synchronized request drops the read at any step. The
  // window control stays on clk so that this happens even where the fall
  // has closed the register clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_waiting <= 1'b0;
      window_capture <= 1'b0;
      window_load <= 1'b0;
    end else begin
      window_waiting <= window_access | (window_waiting & req_seen & ~window_read);
      window_capture <= window_read;
      window_load <= window_capture & req_seen;
    end
  end

  // Every register but the request synchronizer, the acknowledge, the window
  // control and the drop flag changes only on an access, in a start cycle or
  // while a frame runs, so they run on a clock that the top gates with this
  // enable.
  // A window word is loaded while the access term is still high.
  assign gate_enable = access | frame_start | frame_running;

  // A window read acknowledges at the edge that loads its word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_seen & ~window_access & ~window_waiting & ~window_capture;
    end
  end

  // Drops come between frames too, while gated_clk is closed, so the flag
  // runs on clk. A drop in the cycle of a DROPPED write keeps it set.
  logic drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop | (drop_seen & ~(write_access & (addr_async == ADDR_DROPPED)));
    end
  end

  // write data clamped as the register map states
  logic [6:0] hypotheses_clamped;
  logic [9:0] min_inliers_clamped;
  logic [31:0] seed_clamped;

  always_comb begin
    if (wdata_async[6:0] == 7'd0) begin
      hypotheses_clamped = 7'd1;
    end else if (wdata_async[6:0] > 7'd64) begin
      hypotheses_clamped = 7'd64;
    end else begin
      hypotheses_clamped = wdata_async[6:0];
    end

    if (wdata_async[9:0] < 10'd3) begin
      min_inliers_clamped = 10'd3;
    end else begin
      min_inliers_clamped = wdata_async[9:0];
    end

    if (wdata_async == 32'd0) begin
      seed_clamped = 32'd1;
    end else begin
      seed_clamped = wdata_async;
    end
  end

  // staging set
  config_t staging;
  logic commit_write;

  assign commit_write = write_access & (addr_async == ADDR_COMMIT);

  // The staging set, the working set and the read data are clocked only in
  // the cycles that can change them, through gates below the unit's own.
  // Gates of registers with a reset also stay open in reset, as the root
  // gates do, so that a simulation that sees no reset edge still resets them.
  // The scan step joins the test enable of every gate to scan_en.
  logic staging_clk;

  cvo_clock_gate u_staging_gate (
    .clk(gated_clk),
    .enable(write_access | ~rst_n),
    .test_enable(1'b0),
    .gated_clk(staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n) begin
    if (!rst_n) begin
      staging <= CONFIG_RESET;
    end else if (write_access) begin
      case (addr_async)
        ADDR_FOCAL: staging.focal <= wdata_async[15:0];
        ADDR_BASELINE: staging.baseline <= wdata_async[15:0];
        ADDR_HYPOTHESES: staging.hypotheses <= hypotheses_clamped;
        ADDR_ITERATIONS: staging.iterations <= wdata_async[1:0];
        ADDR_THRESHOLD: staging.threshold <= wdata_async[15:0];
        ADDR_MIN_INLIERS: staging.min_inliers <= min_inliers_clamped;
        ADDR_SEED: staging.seed <= seed_clamped;
        default: ;
      endcase
    end
  end

  // commit and working set
  logic commit_pending;
  logic config_taken;
  logic copy;

  // A commit written in the cycle of a frame start is taken by that start.
  assign copy = frame_start & (commit_pending | commit_write);

  logic working_clk;

  cvo_clock_gate u_working_gate (
    .clk(gated_clk),
    .enable(frame_start | commit_write | ~rst_n),
    .test_enable(1'b0),
    .gated_clk(working_clk)
  );

  always_ff @(posedge working_clk or negedge rst_n) begin
    if (!rst_n) begin
      working <= CONFIG_RESET;
      commit_pending <= 1'b0;
      config_taken <= 1'b0;
      config_copied <= 1'b0;
    end else begin
      if (copy) begin
        working <= staging;
      end

      if (frame_start) begin
        commit_pending <= 1'b0;
      end else if (commit_write) begin
        commit_pending <= 1'b1;
      end

      if (copy) begin
        config_taken <= 1'b1;
      end else if (commit_write) begin
        config_taken <= 1'b0;
      end

      if (frame_start) begin
        config_copied <= copy;
      end
    end
  end

  // counters
  logic [15:0] frames;
  logic [31:0] last_frame_cycles;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= '0;
      last_frame_cycles <= '0;
    end else if (frame_done) begin
      frames <= frames + 16'd1;
      last_frame_cycles <= frame_cycles;
    end
  end

  // window status, taken in the cycle after each final pass
  logic final_pass_previous;
  logic [cvo_pkg::COUNT_BITS-1:0] window_tracks;
  logic [15:0] window_passes;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_pass_previous <= 1'b0;
      window_tracks <= '0;
      window_passes <= '0;
    end else begin
      final_pass_previous <= final_pass;
      if (final_pass_previous && !final_pass) begin
        window_tracks <= track_count;
        window_passes <= window_passes + 16'd1;
      end
    end
  end

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    case (addr_async)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: read_value = {27'd0, drop_seen, config_taken, last_visual, frame_running, commit_pending};
      ADDR_FOCAL: read_value = {16'd0, staging.focal};
      ADDR_BASELINE: read_value = {16'd0, staging.baseline};
      ADDR_HYPOTHESES: read_value = {25'd0, staging.hypotheses};
      ADDR_ITERATIONS: read_value = {30'd0, staging.iterations};
      ADDR_THRESHOLD: read_value = {16'd0, staging.threshold};
      ADDR_MIN_INLIERS: read_value = {22'd0, staging.min_inliers};
      ADDR_SEED: read_value = staging.seed;
      ADDR_FRAMES: read_value = {16'd0, frames};
      ADDR_DROPPED: read_value = {dropped_odometry, dropped_tracks};
      ADDR_FRAME_CYCLES: read_value = last_frame_cycles;
      ADDR_WINDOW: read_value = {window_passes, 6'd0, window_tracks};
      default: read_value = '0;
    endcase
  end

  // Read data has no reset, so a core reset after the acknowledge has gone
  // never changes what the housekeeping side is reading.
  // Bits 30:26 of a residual word are always written 0, so their capture
  // flops are left for synthesis to remove.
  logic rdata_clk;

  cvo_clock_gate u_rdata_gate (
    .clk(gated_clk),
    .enable(window_load | register_read),
    .test_enable(1'b0),
    .gated_clk(rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (window_load) begin
      rdata <= {residual_word[31], 5'd0, residual_word[25:0]};
    end else if (register_read) begin
      rdata <= read_value;
    end
  end

endmodule
