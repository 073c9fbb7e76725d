// Input unit. Track records are written into the fill bank at the next index
// and the odometry beats are gathered into the fill-side record. Once both
// hold a closed frame, their frame numbers are compared in the next cycle:
// a match raises frame_ready in that cycle and holds it, and the older of two
// unequal ones is dropped and counted. frame_start swaps the track banks and frees both sides.
module cvo_input (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic write_clk,
  input  logic trk_valid,
  output logic trk_ready,
  input  logic [127:0] trk_data,
  input  logic trk_last,
  input  logic [7:0] trk_frame,
  input  logic odo_valid,
  output logic odo_ready,
  input  logic [63:0] odo_data,
  input  logic odo_last,
  output logic wr_en,
  output logic wr_bank,
  output logic [8:0] wr_index,
  output logic [127:0] wr_data,
  output logic frame_ready,
  input  logic frame_start,
  output logic run_bank,
  output logic [9:0] ready_count,
  output logic [7:0] ready_frame,
  output cvo_pkg::odometry_t ready_odo,
  output logic [15:0] dropped_tracks,
  output logic [15:0] dropped_odometry,
  output logic drop,
  output logic write_clock_enable
);

  import cvo_pkg::*;

  // pairing decision
  logic [7:0] frame_difference;
  logic compare;
  logic paired;
  logic pair_match;
  logic drop_odometry_older;
  logic drop_tracks_older;

  // track side
  logic trk_discard;
  logic trk_closed;
  logic [9:0] trk_count;
  logic [7:0] trk_frame_number;
  logic trk_accept;
  logic trk_store;

  // run falls one edge before the clear and rises with its release, so both
  // streams close at an edge and are ready in the first cycle after the release.
  assign trk_ready = run & ~trk_closed;
  assign trk_accept = trk_valid & trk_ready;
  assign trk_store = trk_accept & ~trk_discard & ~trk_count[9];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_discard <= 1'b1;
      trk_closed <= 1'b0;
      trk_count <= '0;
    end else begin
      if (trk_accept && trk_last) begin
        trk_discard <= 1'b0;
      end

      if (frame_start || drop_tracks_older) begin
        trk_closed <= 1'b0;
        trk_count <= '0;
      end else begin
        if (trk_accept && !trk_discard && trk_last) begin
          trk_closed <= 1'b1;
        end
        if (trk_store) begin
          trk_count <= trk_count + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trk_accept && trk_last) begin
      trk_frame_number <= trk_frame;
    end
  end

  // track memory write
  assign write_clock_enable = trk_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= trk_store;
    end
  end

  always_ff @(posedge clk) begin
    if (trk_accept) begin
      wr_bank <= ~run_bank;
      wr_index <= trk_count[8:0];
    end
  end

  // Only the record data runs on the gated write clock, which is open in
  // every cycle that accepts a record. Index and bank stay on clk because
  // they are taken from registers of clk.
  always_ff @(posedge write_clk) begin
    wr_data <= trk_data;
  end

  // odometry side
  typedef enum logic [1:0] {
    ODO_SKIP_RESET,
    ODO_BEAT0,
    ODO_BEAT1,
    ODO_SKIP_LONG
  } odo_state_t;

  odo_state_t odo_state;
  logic odo_full;
  logic odo_accept;
  logic odo_malformed;
  odometry_t odo_record;

  assign odo_ready = run & ~odo_full;
  assign odo_accept = odo_valid & odo_ready;
  assign odo_malformed = odo_accept & odo_last & (odo_state == ODO_BEAT0 || odo_state == ODO_SKIP_LONG);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odo_state <= ODO_SKIP_RESET;
      odo_full <= 1'b0;
    end else begin
      if (odo_accept) begin
        case (odo_state)
          ODO_SKIP_RESET: begin
            if (odo_last) begin
              odo_state <= ODO_BEAT0;
            end
          end
          ODO_BEAT0: begin
            if (!odo_last) begin
              odo_state <= ODO_BEAT1;
            end
          end
          ODO_BEAT1: begin
            if (odo_last) begin
              odo_state <= ODO_BEAT0;
            end else begin
              odo_state <= ODO_SKIP_LONG;
            end
          end
          ODO_SKIP_LONG: begin
            if (odo_last) begin
              odo_state <= ODO_BEAT0;
            end
          end
          default: odo_state <= ODO_SKIP_RESET;
        endcase
      end

      if (frame_start || drop_odometry_older) begin
        odo_full <= 1'b0;
      end else if (odo_accept && odo_last && odo_state == ODO_BEAT1) begin
        odo_full <= 1'b1;
      end
    end
  end

  // record fields, beat 0 then beat 1
  always_ff @(posedge clk) begin
    if (odo_accept && odo_state == ODO_BEAT0) begin
      odo_record.tx <= odo_data[15:0];
      odo_record.ty <= odo_data[31:16];
      odo_record.tz <= odo_data[47:32];
      odo_record.frame <= odo_data[63:56];
    end
    if (odo_accept && odo_state == ODO_BEAT1) begin
      odo_record.sin_yaw <= odo_data[15:0];
      odo_record.cos_yaw <= odo_data[31:16];
      odo_record.w_translation <= odo_data[47:32];
      odo_record.w_rotation <= odo_data[63:48];
    end
  end

  // pairing by frame number
  assign frame_difference = trk_frame_number - odo_record.frame;
  assign compare = trk_closed & odo_full & ~paired;
  assign pair_match = compare & (frame_difference == 8'd0);
  assign drop_odometry_older = compare & (frame_difference != 8'd0) & ~frame_difference[7];
  assign drop_tracks_older = compare & frame_difference[7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paired <= 1'b0;
      run_bank <= 1'b0;
      dropped_tracks <= '0;
      dropped_odometry <= '0;
    end else begin
      if (frame_start) begin
        paired <= 1'b0;
        run_bank <= ~run_bank;
      end else if (pair_match) begin
        paired <= 1'b1;
      end

      if (drop_tracks_older && dropped_tracks != 16'hFFFF) begin
        dropped_tracks <= dropped_tracks + 16'd1;
      end

      if ((drop_odometry_older || odo_malformed) && dropped_odometry != 16'hFFFF) begin
        dropped_odometry <= dropped_odometry + 16'd1;
      end
    end
  end

  // any drop, counted or not
  assign drop = drop_tracks_older | drop_odometry_older | odo_malformed;

  // a match counts in its own cycle, so a frame starts one cycle after its
  // last beat
  assign frame_ready = paired | pair_match;

  assign ready_count = trk_count;
  assign ready_frame = trk_frame_number;
  assign ready_odo = odo_record;

  // frame control starts a frame only while one is ready
  frame_start_when_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) frame_start |-> frame_ready);

endmodule
