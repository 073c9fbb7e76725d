// Cherbourg-VO visual odometry pose estimator, top level
module cherbourg_vo
  import cvo_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hk_clk,
  input  logic hk_rst_n,

  input  logic trk_valid,
  output logic trk_ready,
  input  logic [127:0] trk_data,
  input  logic trk_last,
  input  logic [7:0] trk_frame,

  input  logic odo_valid,
  output logic odo_ready,
  input  logic [63:0] odo_data,
  input  logic odo_last,

  output logic res_valid,
  input  logic res_ready,
  output logic [31:0] res_data,
  output logic res_last,

  input  logic reg_req,
  output logic reg_ack,
  input  logic reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic scan_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic core_run;
  logic hk_core_rst_n;
  logic hk_run;
  logic core_in_reset;

  cvo_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_rst_n),
    .run(core_run)
  );

  assign core_in_reset = !core_rst_n;

  cvo_reset_sync u_hk_reset (
    .clk(hk_clk),
    .rst_n_in(hk_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(hk_core_rst_n),
    .run(hk_run)
  );

  // register port
  logic req_level;
  logic [15:0] addr_hold;
  logic write_hold;
  logic [31:0] wdata_hold;
  logic ack_level;
  logic [31:0] core_rdata;

  cvo_reg_port u_reg_port (
    .hk_clk(hk_clk),
    .hk_rst_n(hk_core_rst_n),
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
    .core_rst_n(rst_n)
  );

  config_t cfg;
  logic config_copied;
  logic frame_start;
  logic running;
  logic visual;
  logic last_visual;
  logic frame_done;
  logic [31:0] frame_cycles;
  logic [15:0] dropped_tracks;
  logic [15:0] dropped_odometry;
  logic drop;

  logic registers_enable;
  logic registers_clk;

  logic final_pass;
  logic [COUNT_BITS-1:0] track_count;
  logic residual_read;
  residual_t residual_read_data;
  logic window_read;
  logic [INDEX_BITS-1:0] window_index;
  logic window_capture;

  cvo_registers u_registers (
    .clk(clk),
    .gated_clk(registers_clk),
    .rst_n(core_rst_n),
    .req_async(req_level),
    .addr_async(addr_hold),
    .write_async(write_hold),
    .wdata_async(wdata_hold),
    .ack_level(ack_level),
    .rdata(core_rdata),
    .frame_start(frame_start),
    .working(cfg),
    .config_copied(config_copied),
    .frame_running(running),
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
    .residual_word(residual_read_data),
    .window_read(window_read),
    .window_index(window_index),
    .window_capture(window_capture)
  );

  // root clock gates
  logic input_enable;
  logic read_enable;
  logic tri_enable;
  logic hyp_enable;
  logic [LANES-1:0] lane_enable;
  logic refine_enable;
  logic results_enable;

  logic input_clk;
  logic frame_clk;
  logic read_clk;
  logic tri_clk;
  logic hyp_clk;
  logic [LANES-1:0] lane_clk;
  logic refine_clk;
  logic results_clk;

  // Every gate stays open while the core is in reset, so that each unit's
  // registers take their reset values even where no reset edge is seen.
  cvo_clock_gate u_input_gate (
    .clk(clk),
    .enable(input_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  // The frame control changes state only in a start cycle or while a frame
  // runs, which is the read enable, so its gate has the same enable as the
  // memory read registers' but a branch of its own.
  cvo_clock_gate u_frame_gate (
    .clk(clk),
    .enable(read_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  cvo_clock_gate u_registers_gate (
    .clk(clk),
    .enable(registers_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(registers_clk)
  );

  // A window read also needs the capture register's edge between frames.
  cvo_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable || core_in_reset || window_capture),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  cvo_clock_gate u_tri_gate (
    .clk(clk),
    .enable(tri_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(tri_clk)
  );

  cvo_clock_gate u_hyp_gate (
    .clk(clk),
    .enable(hyp_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(hyp_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane_gate
    cvo_clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[l] || core_in_reset),
      .test_enable(scan_en),
      .gated_clk(lane_clk[l])
    );
  end

  cvo_clock_gate u_refine_gate (
    .clk(clk),
    .enable(refine_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(refine_clk)
  );

  cvo_clock_gate u_results_gate (
    .clk(clk),
    .enable(results_enable || core_in_reset),
    .test_enable(scan_en),
    .gated_clk(results_clk)
  );

  // input unit
  logic track_write;
  logic track_write_bank;
  logic [INDEX_BITS-1:0] track_write_index;
  logic [127:0] track_write_data;
  logic frame_ready;
  logic run_bank;
  logic [COUNT_BITS-1:0] ready_count;
  logic [7:0] ready_frame;
  odometry_t ready_odo;

  cvo_input u_input (
    .clk(clk),
    .rst_n(core_rst_n),
    .run(core_run),
    .write_clk(input_clk),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_last(trk_last),
    .trk_frame(trk_frame),
    .odo_valid(odo_valid),
    .odo_ready(odo_ready),
    .odo_data(odo_data),
    .odo_last(odo_last),
    .wr_en(track_write),
    .wr_bank(track_write_bank),
    .wr_index(track_write_index),
    .wr_data(track_write_data),
    .frame_ready(frame_ready),
    .frame_start(frame_start),
    .run_bank(run_bank),
    .ready_count(ready_count),
    .ready_frame(ready_frame),
    .ready_odo(ready_odo),
    .dropped_tracks(dropped_tracks),
    .dropped_odometry(dropped_odometry),
    .drop(drop),
    .write_clock_enable(input_enable)
  );

  // frame control
  logic [7:0] frame_number;
  odometry_t odometry;
  logic previous_read;
  logic [INDEX_BITS-1:0] previous_read_index;
  logic cast_read;
  logic cast_read_first;
  logic cast_read_last;
  logic [INDEX_BITS-1:0] cast_read_index;
  logic hyp_frame_start;
  logic hyp_start;
  logic slot_odd;
  logic hyp_valid;
  pose_t hyp_out;
  logic [LANES-1:0] lane_load;
  pose_t lane_pose;
  pose_t lane_zero_pose;
  logic [LANES-1:0] count_valid;
  logic [LANES-1:0][COUNT_BITS-1:0] count;
  logic refine_pass;
  logic pass_start;
  logic solve_start;
  logic update_enable;
  pose_t pose;
  logic solve_done;
  pose_t pose_out;
  logic results_start;
  mm_t [2:0] best_translation;
  pose_t best_pose;
  logic [COUNT_BITS-1:0] best_count;
  logic [5:0] best_index;
  logic results_done;

  cvo_frame_control #(
    .LANES(LANES)
  ) u_frame_control (
    .clk(frame_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .frame_ready(frame_ready),
    .ready_count(ready_count),
    .ready_frame(ready_frame),
    .ready_odo(ready_odo),
    .frame_start(frame_start),
    .running(running),
    .track_count(track_count),
    .frame_number(frame_number),
    .odometry(odometry),
    .previous_read(previous_read),
    .previous_read_index(previous_read_index),
    .cast_read(cast_read),
    .cast_read_first(cast_read_first),
    .cast_read_last(cast_read_last),
    .cast_read_index(cast_read_index),
    .hyp_frame_start(hyp_frame_start),
    .hyp_start(hyp_start),
    .slot_odd(slot_odd),
    .hyp_valid(hyp_valid),
    .hyp_out(hyp_out),
    .lane_load(lane_load),
    .lane_pose(lane_pose),
    .lane_zero_pose(lane_zero_pose),
    .count_valid(count_valid),
    .count(count),
    .final_pass(final_pass),
    .refine_pass(refine_pass),
    .pass_start(pass_start),
    .solve_start(solve_start),
    .update_enable(update_enable),
    .pose(pose),
    .solve_done(solve_done),
    .pose_out(pose_out),
    .results_start(results_start),
    .best_translation(best_translation),
    .best_count(best_count),
    .best_index(best_index),
    .visual(visual),
    .last_visual(last_visual),
    .results_done(results_done),
    .frame_done(frame_done),
    .frame_cycles(frame_cycles),
    .tri_enable(tri_enable),
    .hyp_enable(hyp_enable),
    .lane_enable(lane_enable),
    .refine_enable(refine_enable),
    .results_enable(results_enable),
    .read_enable(read_enable)
  );

  // memories and track broadcast
  logic previous_valid;
  logic [INDEX_BITS-1:0] previous_index;
  pixel_t previous_left;
  pixel_t previous_right;
  logic point_write;
  logic [INDEX_BITS-1:0] point_write_index;
  point_t point_write_data;
  logic [LANES-1:0] cast_valid;
  logic [LANES-1:0] cast_first;
  logic [LANES-1:0] cast_last;
  logic [LANES-1:0][INDEX_BITS-1:0] cast_index;
  point_t [LANES-1:0] cast_point;
  pair_t [LANES-1:0] cast_pair;
  logic hyp_read;
  logic [INDEX_BITS-1:0] hyp_read_index;
  logic hyp_read_valid;
  point_t hyp_point;
  pair_t hyp_pair;
  logic residual_write;
  residual_t residual_write_word;
  logic [INDEX_BITS-1:0] residual_read_index;
  logic residual_port_read;
  logic [INDEX_BITS-1:0] residual_port_index;

  logic [LANES-1:0] out_valid;
  logic [LANES-1:0][INDEX_BITS-1:0] out_index;
  residual_t [LANES-1:0] out_residual;
  mm_t [LANES-1:0][2:0] out_q;
  logic [LANES-1:0][23:0] out_inv_z;
  coord_t [LANES-1:0][3:0] out_error;

  // lane 0's final pass outputs fill the residual memory
  // The macro's enables are held off from the edge that lowers the run
  // qualifier, one edge before a core reset clears the frame control, so
  // the reset never moves its pins between edges.
  assign residual_write = out_valid[0] && final_pass && core_run;
  assign residual_write_word = {out_residual[0].inlier, 5'd0, frame_number, out_residual[0].weight, out_residual[0].residual};

  // residual reads, the refinement's ahead of the window's
  assign residual_port_read = (residual_read || window_read) && core_run;
  assign residual_port_index = residual_read ? residual_read_index : window_index;

  cvo_memories #(
    .LANES(LANES)
  ) u_memories (
    .clk(clk),
    .read_clk(read_clk),
    .rst_n(core_rst_n),
    .run_bank(run_bank),
    .track_write(track_write),
    .track_write_bank(track_write_bank),
    .track_write_index(track_write_index),
    .track_write_data(track_write_data),
    .previous_read(previous_read),
    .previous_read_index(previous_read_index),
    .previous_valid(previous_valid),
    .previous_index(previous_index),
    .previous_left(previous_left),
    .previous_right(previous_right),
    .point_write(point_write),
    .point_write_index(point_write_index),
    .point_write_data(point_write_data),
    .cast_read(cast_read),
    .cast_read_first(cast_read_first),
    .cast_read_last(cast_read_last),
    .cast_read_index(cast_read_index),
    .cast_valid(cast_valid),
    .cast_first(cast_first),
    .cast_last(cast_last),
    .cast_index(cast_index),
    .cast_point(cast_point),
    .cast_pair(cast_pair),
    .hyp_read(hyp_read),
    .hyp_read_index(hyp_read_index),
    .hyp_valid(hyp_read_valid),
    .hyp_point(hyp_point),
    .hyp_pair(hyp_pair),
    .residual_write(residual_write),
    .residual_write_index(out_index[0]),
    .residual_write_data(residual_write_word),
    .residual_read(residual_port_read),
    .residual_read_index(residual_port_index),
    .residual_read_data(residual_read_data)
  );

  // triangulation pipeline
  cvo_triangulate u_triangulate (
    .clk(tri_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .in_valid(previous_valid),
    .in_index(previous_index),
    .prev_left(previous_left),
    .prev_right(previous_right),
    .out_valid(point_write),
    .out_index(point_write_index),
    .out_point(point_write_data)
  );

  // hypothesis unit
  cvo_hypothesis u_hypothesis (
    .clk(hyp_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .frame_start(hyp_frame_start),
    .track_count(track_count),
    .start(hyp_start),
    .slot_odd(slot_odd),
    .rd_req(hyp_read),
    .rd_index(hyp_read_index),
    .rd_valid(hyp_read_valid),
    .rd_point(hyp_point),
    .rd_pair(hyp_pair),
    .hyp_valid(hyp_valid),
    .hyp_out(hyp_out)
  );

  // scoring lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    cvo_lane u_lane (
      .clk(lane_clk[l]),
      .rst_n(core_rst_n),
      .cfg(cfg),
      .hyp_load(lane_load[l]),
      .hyp_in((l == 0) ? lane_zero_pose : lane_pose),
      .in_valid(cast_valid[l]),
      .in_first(cast_first[l]),
      .in_last(cast_last[l]),
      .in_index(cast_index[l]),
      .in_point(cast_point[l]),
      .in_pair(cast_pair[l]),
      .count_valid(count_valid[l]),
      .count(count[l]),
      .out_valid(out_valid[l]),
      .out_index(out_index[l]),
      .out_residual(out_residual[l]),
      .out_q(out_q[l]),
      .out_inv_z(out_inv_z[l]),
      .out_error(out_error[l])
    );
  end

  // refinement and solver, fed by lane 0 in refinement passes
  cvo_refine u_refine (
    .clk(refine_clk),
    .rst_n(core_rst_n),
    .cfg(cfg),
    .odo(odometry),
    .pose_in(pose),
    .pass_start(pass_start),
    .in_valid(out_valid[0] && refine_pass),
    .in_index(out_index[0]),
    .in_q(out_q[0]),
    .in_inv_z(out_inv_z[0]),
    .in_error(out_error[0]),
    .res_rd_en(residual_read),
    .res_rd_addr(residual_read_index),
    .res_rd_data(residual_read_data),
    .solve_start(solve_start),
    .update_enable(update_enable),
    .solve_done(solve_done),
    .pose_out(pose_out)
  );

  // results, where only the best translation is read, for the slip
  always_comb begin
    best_pose = '0;
    best_pose.valid = 1'b1;
    best_pose.t = best_translation;
  end

  cvo_results u_results (
    .clk(results_clk),
    .rst_n(core_rst_n),
    .run(core_run),
    .start(results_start),
    .frame(frame_number),
    .status_visual(visual),
    .status_copied(config_copied),
    .best_index(best_index),
    .inliers(best_count),
    .pose(pose),
    .best(best_pose),
    .odo(odometry),
    .count(track_count),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .res_last(res_last),
    .done(results_done)
  );

endmodule
