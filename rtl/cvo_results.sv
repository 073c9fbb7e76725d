// Result unit. The start pulse's edge loads seven of the eight words into an
// output shift register, with the three absolute translation differences for
// slip. The next edge adds the saturated slip into word 2 and raises
// res_valid, and each accepted word shifts the next one onto res_data.
// With res_ready held high the eighth word is accepted at the ninth edge
// after the start pulse's cycle (RESULT_CYCLES).
module cvo_results (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic start,
  input  logic [7:0] frame,
  input  logic status_visual,
  input  logic status_copied,
  input  logic [5:0] best_index,
  input  logic [9:0] inliers,
  input  cvo_pkg::pose_t pose,
  input  cvo_pkg::pose_t best,
  input  cvo_pkg::odometry_t odo,
  input  logic [9:0] count,
  input  logic res_ready,
  output logic res_valid,
  output logic [31:0] res_data,
  output logic res_last,
  output logic done
);

  import cvo_pkg::*;

  localparam logic signed [15:0] ONE_Q14 = 16'sd16384;

  logic [31:0] words [8];
  logic [2:0] word_index;
  logic slip_pending;
  logic [19:0] distance [3];
  logic accept;
  logic result_valid;
  logic result_last;

  // output pose: refined, or the odometry pose
  rot_t [8:0] rotation;
  mm_t [2:0] translation;
  logic [15:0] translation_word [3];
  mm_t [2:0] wheel;

  assign wheel[0] = mm_t'(odo.tx);
  assign wheel[1] = mm_t'(odo.ty);
  assign wheel[2] = mm_t'(odo.tz);

  always_comb begin
    if (status_visual) begin
      rotation = pose.r;
      translation = pose.t;
    end else begin
      rotation[0] = odo.cos_yaw;
      rotation[1] = '0;
      rotation[2] = odo.sin_yaw;
      rotation[3] = '0;
      rotation[4] = ONE_Q14;
      rotation[5] = '0;
      rotation[6] = -odo.sin_yaw;
      rotation[7] = '0;
      rotation[8] = odo.cos_yaw;
      translation = wheel;
    end
  end

  // translation saturation, 20 to 16 bits
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if (translation[axis][19:15] == 5'b00000 || translation[axis][19:15] == 5'b11111) begin
        translation_word[axis] = translation[axis][15:0];
      end else if (translation[axis][19]) begin
        translation_word[axis] = 16'h8000;
      end else begin
        translation_word[axis] = 16'h7FFF;
      end
    end
  end

  // absolute differences for slip
  logic signed [20:0] forward [3];
  logic signed [20:0] backward [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      forward[axis] = 21'(best.t[axis]) - 21'(wheel[axis]);
      backward[axis] = 21'(wheel[axis]) - 21'(best.t[axis]);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (!status_visual) begin
          distance[axis] <= '0;
        end else if (forward[axis][20]) begin
          distance[axis] <= backward[axis][19:0];
        end else begin
          distance[axis] <= forward[axis][19:0];
        end
      end
    end
  end

  // slip sum and saturation
  logic [21:0] slip_sum;
  logic [15:0] slip;

  assign slip_sum = 22'(distance[0]) + 22'(distance[1]) + 22'(distance[2]);
  assign slip = (slip_sum[21:16] != '0) ? 16'hFFFF : slip_sum[15:0];

  // word register
  assign accept = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (start) begin
      words[0] <= {frame, 6'd0, status_copied, status_visual, best_index, inliers};
      words[1] <= {translation_word[1], translation_word[0]};
      words[2] <= {16'd0, translation_word[2]};
      words[3] <= {rotation[1], rotation[0]};
      words[4] <= {rotation[3], rotation[2]};
      words[5] <= {rotation[5], rotation[4]};
      words[6] <= {rotation[7], rotation[6]};
      words[7] <= {6'd0, count, rotation[8]};
    end else if (slip_pending) begin
      words[2][31:16] <= slip;
    end else if (accept) begin
      for (int index = 0; index < 7; index++) begin
        words[index] <= words[index + 1];
      end
    end
  end

  // handshake
  // res_last leaves from a register of its own, behind only the run gate,
  // rather than a decode of the word index, so that the block's timing view
  // gives its clock-to-output within a few ps of the routed block.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_pending <= 1'b0;
      result_valid <= 1'b0;
      result_last <= 1'b0;
      word_index <= '0;
    end else begin
      slip_pending <= start;
      if (start) begin
        result_valid <= 1'b0;
        result_last <= 1'b0;
        word_index <= '0;
      end else if (slip_pending) begin
        result_valid <= 1'b1;
      end else if (accept) begin
        result_valid <= ~result_last;
        result_last <= (word_index == 3'd6);
        word_index <= word_index + 3'd1;
      end
    end
  end

  // outputs held low from the edge that lowers run, ahead of the clear
  assign res_valid = result_valid & run;
  assign res_last = result_last & run;
  assign res_data = words[0];
  assign done = accept & result_last;

  last_marks_word_seven: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) result_last == (word_index == 3'd7));

endmodule
