// Frame sequencer. A frame starts in the first idle cycle in which the input
// unit has a paired frame ready, and then runs through fixed phases whose
// lengths depend only on N, H, G and the lane count. One down counter times
// each phase or pass, and the memory requests, unit start pulses and root
// clock enables are decoded from the phase and a few small counters.
module cvo_frame_control
  import cvo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  config_t cfg,

  input  logic frame_ready,
  input  logic [COUNT_BITS-1:0] ready_count,
  input  logic [7:0] ready_frame,
  input  odometry_t ready_odo,
  output logic frame_start,
  output logic running,
  output logic [COUNT_BITS-1:0] track_count,
  output logic [7:0] frame_number,
  output odometry_t odometry,

  output logic previous_read,
  output logic [INDEX_BITS-1:0] previous_read_index,
  output logic cast_read,
  output logic cast_read_first,
  output logic cast_read_last,
  output logic [INDEX_BITS-1:0] cast_read_index,

  output logic hyp_frame_start,
  output logic hyp_start,
  output logic slot_odd,
  input  logic hyp_valid,
  input  pose_t hyp_out,

  output logic [LANES-1:0] lane_load,
  output pose_t lane_pose,
  output pose_t lane_zero_pose,
  input  logic [LANES-1:0] count_valid,
  input  logic [LANES-1:0][COUNT_BITS-1:0] count,
  output logic final_pass,
  output logic refine_pass,

  output logic pass_start,
  output logic solve_start,
  output logic update_enable,
  output pose_t pose,
  input  logic solve_done,
  input  pose_t pose_out,

  output logic results_start,
  output mm_t [2:0] best_translation,
  output logic [COUNT_BITS-1:0] best_count,
  output logic [5:0] best_index,
  output logic visual,
  output logic last_visual,
  input  logic results_done,
  output logic frame_done,
  output logic [31:0] frame_cycles,

  output logic tri_enable,
  output logic hyp_enable,
  output logic [LANES-1:0] lane_enable,
  output logic refine_enable,
  output logic results_enable,
  output logic read_enable
);

  localparam int FIRST_CYCLES = LANES * HYP_CYCLES;

  typedef enum logic [3:0] {
    IDLE,
    TRIANGULATE,
    FIRST,
    SCORE,
    DRAIN,
    BEST,
    FINAL,
    REFINE,
    SOLVE,
    RESULTS
  } phase_t;

  phase_t phase;
  phase_t phase_next;
  logic [11:0] remaining;
  logic [11:0] remaining_next;
  logic phase_end;
  logic restart;
  logic entry;

  logic last_pass;
  logic results_next;
  logic [6:0] pass_end_number;
  logic [1:0] iterations_left;
  logic [INDEX_BITS-1:0] last_index;

  // phase lengths less one
  logic [10:0] double_count;
  logic [11:0] pass_length;
  logic [11:0] final_length;
  logic [11:0] refine_length;

  assign double_count = {track_count, 1'b0};
  assign pass_length = (double_count > 11'(FIRST_CYCLES)) ? 12'(double_count) - 12'd1 : 12'(FIRST_CYCLES - 1);
  assign final_length = 12'(double_count) + 12'(LANE_DEPTH - 1);
  assign refine_length = {track_count, 2'b00} + 12'(REFINE_DEPTH - 1);

  assign phase_end = (remaining == '0);
  assign frame_start = frame_ready && (phase == IDLE);
  assign running = (phase != IDLE);

  // phase sequence
  always_comb begin
    phase_next = phase;
    remaining_next = remaining - 12'd1;
    restart = 1'b0;

    case (phase)
      IDLE: begin
        remaining_next = remaining;
        if (frame_start) begin
          phase_next = TRIANGULATE;
          remaining_next = 12'(ready_count) + 12'(TRI_DEPTH - 1);
          restart = 1'b1;
        end
      end

      TRIANGULATE: begin
        if (phase_end) begin
          phase_next = FIRST;
          remaining_next = 12'(FIRST_CYCLES - 1);
          restart = 1'b1;
        end
      end

      FIRST: begin
        if (phase_end) begin
          phase_next = SCORE;
          remaining_next = pass_length;
          restart = 1'b1;
        end
      end

      SCORE: begin
        if (phase_end && last_pass) begin
          phase_next = DRAIN;
          remaining_next = 12'(LANE_DEPTH - 1);
          restart = 1'b1;
        end else if (phase_end) begin
          remaining_next = pass_length;
          restart = 1'b1;
        end
      end

      DRAIN: begin
        if (phase_end) begin
          phase_next = BEST;
          remaining_next = 12'(BEST_CYCLES - 1);
          restart = 1'b1;
        end
      end

      BEST: begin
        if (phase_end) begin
          phase_next = FINAL;
          remaining_next = final_length;
          restart = 1'b1;
        end
      end

      FINAL: begin
        if (phase_end && cfg.iterations != '0) begin
          phase_next = REFINE;
          remaining_next = refine_length;
          restart = 1'b1;
        end else if (phase_end) begin
          phase_next = RESULTS;
          restart = 1'b1;
        end
      end

      REFINE: begin
        if (phase_end) begin
          phase_next = SOLVE;
          remaining_next = 12'(SOLVE_CYCLES - 1);
          restart = 1'b1;
        end
      end

      SOLVE: begin
        if (phase_end && iterations_left == '0) begin
          phase_next = RESULTS;
          restart = 1'b1;
        end else if (phase_end) begin
          phase_next = REFINE;
          remaining_next = refine_length;
          restart = 1'b1;
        end
      end

      RESULTS: begin
        remaining_next = remaining;
        if (results_done) begin
          phase_next = IDLE;
        end
      end

      default: begin
        phase_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      remaining <= '0;
      entry <= 1'b0;
    end else begin
      phase <= phase_next;
      remaining <= remaining_next;
      entry <= restart;
    end
  end

  // frame values taken at the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_count <= '0;
      last_index <= '0;
      frame_number <= '0;
    end else if (frame_start) begin
      track_count <= ready_count;
      last_index <= INDEX_BITS'(ready_count - 10'd1);
      frame_number <= ready_frame;
    end
  end

  // The odometry record loads only at a frame start, on a gate of its own.
  // The scan step joins the test enable of every gate to scan_en.
  logic odometry_clk;

  cvo_clock_gate u_odometry_gate (
    .clk(clk),
    .enable(frame_start),
    .test_enable(1'b0),
    .gated_clk(odometry_clk)
  );

  always_ff @(posedge odometry_clk) begin
    if (frame_start) begin
      odometry <= ready_odo;
    end
  end

  // passes and iterations
  assign last_pass = (pass_end_number >= cfg.hypotheses);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_end_number <= '0;
      iterations_left <= '0;
    end else begin
      if (phase == FIRST) begin
        pass_end_number <= 7'(LANES);
      end else if (phase == SCORE && phase_end) begin
        pass_end_number <= pass_end_number + 7'(LANES);
      end

      if (phase == FINAL) begin
        iterations_left <= cfg.iterations - 2'd1;
      end else if (phase == SOLVE && phase_end) begin
        iterations_left <= iterations_left - 2'd1;
      end
    end
  end

  // track requests, one every one, two or four cycles
  logic [INDEX_BITS-1:0] track;
  logic tracks_done;
  logic [1:0] slot;
  logic track_read;

  assign previous_read = (phase == TRIANGULATE) && !tracks_done;
  assign cast_read = !tracks_done && ((((phase == SCORE) || (phase == FINAL)) && !slot[0]) || ((phase == REFINE) && slot == 2'd0));
  assign track_read = previous_read || cast_read;
  assign previous_read_index = track;
  assign cast_read_index = track;
  assign cast_read_first = (track == '0);
  assign cast_read_last = (track == last_index);
  assign slot_odd = slot[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track <= '0;
      tracks_done <= 1'b1;
      slot <= '0;
    end else if (restart) begin
      track <= '0;
      tracks_done <= 1'b0;
      slot <= '0;
    end else if (running) begin
      slot <= slot + 2'd1;
      if (track_read) begin
        track <= track + 1'b1;
        tracks_done <= (track == last_index);
      end
    end
  end

  // hypothesis starts, HYP_CYCLES apart from the phase or pass start
  logic [7:0] hyp_timer;
  logic [2:0] starts_left;
  logic hyp_active;

  // The hypothesis unit loads its LFSR from the working seed and N on this
  // pulse, so it comes one cycle after the frame start, once both are updated.
  assign hyp_frame_start = entry && (phase == TRIANGULATE);
  assign hyp_active = (phase == FIRST) || ((phase == SCORE) && !last_pass);
  assign hyp_start = hyp_active && (hyp_timer == '0) && (starts_left != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hyp_timer <= '0;
      starts_left <= '0;
    end else if (restart) begin
      hyp_timer <= '0;
      starts_left <= 3'(LANES);
    end else if (running) begin
      if (hyp_timer == 8'(HYP_CYCLES - 1)) begin
        hyp_timer <= '0;
      end else begin
        hyp_timer <= hyp_timer + 8'd1;
      end
      if (hyp_start) begin
        starts_left <= starts_left - 3'd1;
      end
    end
  end

  // distribution and best hypothesis
  logic [LANES-1:0] hyp_load;
  pose_t hyp_pose;
  logic pose_load;
  logic judging;
  logic best_take;
  pose_t judged_pose;

  cvo_best #(
    .LANES(LANES)
  ) u_best (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .hypotheses(cfg.hypotheses),
    .loading((phase == FIRST) || (phase == SCORE)),
    .hyp_valid(hyp_valid),
    .hyp_out(hyp_out),
    .lane_load(hyp_load),
    .lane_pose(hyp_pose),
    .counting((phase == SCORE) || (phase == DRAIN)),
    .count_valid(count_valid),
    .count(count),
    .judging(judging),
    .best_take(best_take),
    .judged_pose(judged_pose),
    .best_count(best_count),
    .best_index(best_index)
  );

  // Lane 0 takes the current pose at the start of the final pass and of
  // every refinement pass, four cycles ahead of its first track.
  assign pose_load = entry && ((phase == FINAL) || (phase == REFINE));
  assign lane_pose = hyp_pose;
  assign lane_zero_pose = pose_load ? pose : hyp_pose;

  always_comb begin
    lane_load = hyp_load;
    lane_load[0] = hyp_load[0] || pose_load;
  end

  assign final_pass = (phase == FINAL);
  assign refine_pass = (phase == REFINE);

  // The pose register holds the best hypothesis until the first solve, and
  // only the best translation is kept apart for the slip.
  // Their gate opens for every judged count and at the end of each solve. It
  // takes the judging flag rather than best_take, whose count comparison
  // would lengthen the path to the gate's latch.
  logic pose_clk;

  cvo_clock_gate u_pose_gate (
    .clk(clk),
    .enable(judging || (phase == SOLVE && solve_done)),
    .test_enable(1'b0),
    .gated_clk(pose_clk)
  );

  always_ff @(posedge pose_clk) begin
    if (best_take) begin
      pose <= judged_pose;
      best_translation <= judged_pose.t;
    end else if (phase == SOLVE && solve_done && visual) begin
      pose <= pose_out;
    end
  end

  // visual decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      visual <= 1'b0;
    end else if (phase == BEST && phase_end) begin
      visual <= (best_count >= cfg.min_inliers);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_visual <= 1'b0;
    end else if (frame_done) begin
      last_visual <= visual;
    end
  end

  assign update_enable = visual;
  assign pass_start = entry && (phase == REFINE);
  assign solve_start = entry && (phase == SOLVE);

  // The result unit's RESULT_CYCLES count from the edge that takes its start
  // pulse, so the pulse goes out in the last cycle before the results phase.
  assign results_next = ((phase == FINAL) && cfg.iterations == '0) || ((phase == SOLVE) && iterations_left == '0);
  assign results_start = results_next && phase_end;
  assign frame_done = results_done && (phase == RESULTS);

  // frame length, from the start edge to the eighth word's acceptance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycles <= '0;
    end else if (frame_start) begin
      frame_cycles <= 32'd1;
    end else if (running) begin
      frame_cycles <= frame_cycles + 32'd1;
    end
  end

  // root clock enables, each raised one cycle ahead of its phase
  logic lanes_ahead;

  assign lanes_ahead = (phase == TRIANGULATE) && phase_end;
  assign tri_enable = frame_start || (phase == TRIANGULATE);
  assign hyp_enable = frame_start || (phase == TRIANGULATE) || (phase == FIRST) || (phase == SCORE);
  assign refine_enable = ((phase == FINAL) && phase_end && cfg.iterations != '0) || (phase == REFINE) || (phase == SOLVE);
  assign results_enable = (results_next && remaining <= 12'd1) || (phase == RESULTS);
  assign read_enable = frame_start || running;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_enable[l] = lanes_ahead || (phase == FIRST) || (phase == SCORE) || (phase == DRAIN);
    end
    lane_enable[0] = lanes_ahead || ((phase >= FIRST) && (phase <= SOLVE));
  end

endmodule
