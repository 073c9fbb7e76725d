// Core side of the register port. The request level from the housekeeping
// side is synchronized, and the access is performed at the one edge where the
// synchronized request is high and the acknowledge is still low. The
// acknowledge then follows the synchronized request. Address, direction and
// write data come unsynchronized and are stable while the request is high.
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
  output logic gate_enable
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

  localparam logic [31:0] BLOCK_ID = 32'h4356_4F01;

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

  cvo_sync #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(req_async),
    .data_out(req_sync)
  );

  assign access = req_sync & ~ack_level;
  assign write_access = access & write_async;
  assign read_access = access & ~write_async;

  // Every register but the request synchronizer and the acknowledge changes
  // only on an access, in a start cycle or while a frame runs, so they run on a clock
  // that the top gates with this enable.
  assign gate_enable = access | frame_start | frame_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= req_sync;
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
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

  always_ff @(posedge gated_clk or negedge rst_n) begin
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

  // read multiplexer
  logic [31:0] read_value;

  always_comb begin
    case (addr_async)
      ADDR_ID: read_value = BLOCK_ID;
      ADDR_STATUS: read_value = {28'd0, config_taken, last_visual, frame_running, commit_pending};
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
      default: read_value = '0;
    endcase
  end

  // Read data has no reset, so a core reset after the acknowledge has gone
  // never changes what the housekeeping side is reading.
  always_ff @(posedge gated_clk) begin
    if (read_access) begin
      rdata <= read_value;
    end
  end

endmodule
