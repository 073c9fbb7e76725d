// Hypothesis distribution to the lanes and best hypothesis tracking.
// Hypothesis h goes to lane h mod L and is kept here in the copy of pass
// parity (h / L) mod 2, because a lane reports its count only after it has
// switched to the next pass's hypothesis. Counts are judged one lane a cycle
// in hypothesis order, so a strict comparison gives a tie to the lower number.
module cvo_best
  import cvo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic [6:0] hypotheses,

  input  logic loading,
  input  logic hyp_valid,
  input  pose_t hyp_out,
  output logic [LANES-1:0] lane_load,
  output pose_t lane_pose,

  input  logic counting,
  input  logic [LANES-1:0] count_valid,
  input  logic [LANES-1:0][COUNT_BITS-1:0] count,

  output logic judging,
  output logic best_take,
  output pose_t judged_pose,
  output logic [COUNT_BITS-1:0] best_count,
  output logic [5:0] best_index
);

  localparam int LANE_BITS = 3;
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  // loading pointer: lane, pass parity, hypothesis number
  logic [LANE_BITS-1:0] load_lane;
  logic load_parity;
  logic [6:0] load_number;
  logic load_in_range;
  logic load;

  assign load = loading && hyp_valid;
  assign load_in_range = load_number < hypotheses;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_lane <= '0;
      load_parity <= 1'b0;
      load_number <= '0;
    end else if (frame_start) begin
      load_lane <= '0;
      load_parity <= 1'b0;
      load_number <= '0;
    end else if (load) begin
      load_number <= load_number + 7'd1;
      if (load_lane == LAST_LANE) begin
        load_lane <= '0;
        load_parity <= !load_parity;
      end else begin
        load_lane <= load_lane + 1'b1;
      end
    end
  end

  // a number at or above H is loaded as empty
  always_comb begin
    lane_pose = hyp_out;
    lane_pose.valid = hyp_out.valid && load_in_range;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_load[l] = load && (load_lane == LANE_BITS'(l));
    end
  end

  // copies of each lane's hypotheses, by pass parity
  // They load once a hypothesis, so their clock is gated by the load. The
  // scan step joins the test enable of every gate to scan_en.
  pose_t copy [LANES][2];
  logic copy_clk;

  cvo_clock_gate u_copy_gate (
    .clk(clk),
    .enable(load),
    .test_enable(1'b0),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int parity = 0; parity < 2; parity++) begin
        if (lane_load[l] && load_parity == 1'(parity)) begin
          copy[l][parity] <= lane_pose;
        end
      end
    end
  end

  // counts held until judged
  logic [LANES-1:0] held;
  logic [COUNT_BITS-1:0] held_count [LANES];

  // judging pointer
  logic [LANE_BITS-1:0] judge_lane;
  logic judge_parity;
  logic [6:0] judge_number;
  logic judge;
  logic better;
  logic [COUNT_BITS-1:0] judged_count;

  always_comb begin
    judge = 1'b0;
    judged_count = held_count[0];
    judged_pose = copy[0][0];
    for (int l = 0; l < LANES; l++) begin
      if (judge_lane == LANE_BITS'(l)) begin
        judge = held[l];
        judged_count = held_count[l];
        judged_pose = copy[l][judge_parity];
      end
    end
  end

  assign better = (judge_number == '0) || (judged_count > best_count);
  assign best_take = judge && better;
  assign judging = judge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else if (frame_start) begin
      held <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (counting && count_valid[l]) begin
          held[l] <= 1'b1;
        end else if (judge && judge_lane == LANE_BITS'(l)) begin
          held[l] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (counting && count_valid[l]) begin
        held_count[l] <= count[l];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_lane <= '0;
      judge_parity <= 1'b0;
      judge_number <= '0;
    end else if (frame_start) begin
      judge_lane <= '0;
      judge_parity <= 1'b0;
      judge_number <= '0;
    end else if (judge) begin
      judge_number <= judge_number + 7'd1;
      if (judge_lane == LAST_LANE) begin
        judge_lane <= '0;
        judge_parity <= !judge_parity;
      end else begin
        judge_lane <= judge_lane + 1'b1;
      end
    end
  end

  // best so far, its pose is kept by the frame control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_count <= '0;
      best_index <= '0;
    end else if (best_take) begin
      best_count <= judged_count;
      best_index <= judge_number[5:0];
    end
  end

  // a copy is reused only after its count has been judged
  copy_judged_before_reuse: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) load |-> (7'(load_number - judge_number) < 7'(2 * LANES)));

endmodule
