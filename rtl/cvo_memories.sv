// Track, point and residual memories and the read pipeline toward every consumer.
// Reads take four edges: address register, macro, capture register at the
// macro's output pins, then bank select into one broadcast register copy per
// consumer. The fill bank is written by the input unit and the run bank read,
// so a track macro never sees a read and a write in one cycle.
module cvo_memories
  import cvo_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic clk,
  input  logic read_clk,
  input  logic rst_n,

  input  logic run_bank,
  input  logic track_write,
  input  logic track_write_bank,
  input  logic [INDEX_BITS-1:0] track_write_index,
  input  logic [127:0] track_write_data,

  input  logic previous_read,
  input  logic [INDEX_BITS-1:0] previous_read_index,
  output logic previous_valid,
  output logic [INDEX_BITS-1:0] previous_index,
  output pixel_t previous_left,
  output pixel_t previous_right,

  input  logic point_write,
  input  logic [INDEX_BITS-1:0] point_write_index,
  input  point_t point_write_data,

  input  logic cast_read,
  input  logic cast_read_first,
  input  logic cast_read_last,
  input  logic [INDEX_BITS-1:0] cast_read_index,
  output logic [LANES-1:0] cast_valid,
  output logic [LANES-1:0] cast_first,
  output logic [LANES-1:0] cast_last,
  output logic [LANES-1:0][INDEX_BITS-1:0] cast_index,
  output point_t [LANES-1:0] cast_point,
  output pair_t [LANES-1:0] cast_pair,

  input  logic hyp_read,
  input  logic [INDEX_BITS-1:0] hyp_read_index,
  output logic hyp_valid,
  output point_t hyp_point,
  output pair_t hyp_pair,

  input  logic residual_write,
  input  logic [INDEX_BITS-1:0] residual_write_index,
  input  residual_t residual_write_data,
  input  logic residual_read,
  input  logic [INDEX_BITS-1:0] residual_read_index,
  output residual_t residual_read_data
);

  // address registers, edge 0
  logic [INDEX_BITS-1:0] previous_address;
  logic [1:0] previous_bank_read;
  logic [INDEX_BITS-1:0] pair_address;
  logic [1:0] pair_bank_read;
  logic point_read;

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bank_read <= '0;
      pair_bank_read <= '0;
      point_read <= 1'b0;
    end else begin
      previous_bank_read[0] <= previous_read && !run_bank;
      previous_bank_read[1] <= previous_read && run_bank;
      pair_bank_read[0] <= (cast_read || hyp_read) && !run_bank;
      pair_bank_read[1] <= (cast_read || hyp_read) && run_bank;
      point_read <= cast_read || hyp_read;
    end
  end

  // The hypothesis unit only asks on odd slot cycles, so the broadcast wins
  // a clash, which can only come from a slot error upstream.
  always_ff @(posedge read_clk) begin
    previous_address <= previous_read_index;
    if (cast_read) begin
      pair_address <= cast_read_index;
    end else begin
      pair_address <= hyp_read_index;
    end
  end

  // request flags beside the data, edges 0 to 2
  logic [2:0] previous_stage;
  logic [2:0] cast_stage;
  logic [2:0] first_stage;
  logic [2:0] last_stage;
  logic [2:0] hyp_stage;
  logic [2:0] bank_stage;
  logic [INDEX_BITS-1:0] previous_index_stage [1:2];
  logic [INDEX_BITS-1:0] pair_index_stage [1:2];

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_stage <= '0;
      cast_stage <= '0;
      hyp_stage <= '0;
    end else begin
      previous_stage <= {previous_stage[1:0], previous_read};
      cast_stage <= {cast_stage[1:0], cast_read};
      hyp_stage <= {hyp_stage[1:0], hyp_read && !cast_read};
    end
  end

  always_ff @(posedge read_clk) begin
    first_stage <= {first_stage[1:0], cast_read_first};
    last_stage <= {last_stage[1:0], cast_read_last};
    bank_stage <= {bank_stage[1:0], run_bank};
    previous_index_stage[1] <= previous_address;
    previous_index_stage[2] <= previous_index_stage[1];
    pair_index_stage[1] <= pair_address;
    pair_index_stage[2] <= pair_index_stage[1];
  end

  // Capture registers load only at the edge after their macro was read, and
  // broadcast registers only with their request flag, each group on a gate
  // of its own below the read gate. The scan step joins the test enable of
  // every gate to scan_en.
  logic [1:0] previous_capture_clk;
  logic [1:0] pair_capture_clk;
  logic point_capture_clk;

  for (genvar b = 0; b < 2; b++) begin : g_capture_gate
    cvo_clock_gate u_previous_gate (
      .clk(read_clk),
      .enable(previous_stage[1] && (bank_stage[1] == 1'(b))),
      .test_enable(1'b0),
      .gated_clk(previous_capture_clk[b])
    );

    cvo_clock_gate u_pair_gate (
      .clk(read_clk),
      .enable((cast_stage[1] || hyp_stage[1]) && (bank_stage[1] == 1'(b))),
      .test_enable(1'b0),
      .gated_clk(pair_capture_clk[b])
    );
  end

  cvo_clock_gate u_point_capture_gate (
    .clk(read_clk),
    .enable(cast_stage[1] || hyp_stage[1]),
    .test_enable(1'b0),
    .gated_clk(point_capture_clk)
  );

  // track macros, bank b slice s
  logic [31:0] track_read_data [2][4];
  logic [31:0] track_capture [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_slice
      logic write_here;
      logic read_here;
      logic [INDEX_BITS-1:0] address;
      logic capture_clk;

      assign write_here = track_write && (track_write_bank == 1'(b));

      if (s < 2) begin : g_previous
        assign read_here = previous_bank_read[b];
        assign address = write_here ? track_write_index : previous_address;
        assign capture_clk = previous_capture_clk[b];
      end else begin : g_current
        assign read_here = pair_bank_read[b];
        assign address = write_here ? track_write_index : pair_address;
        assign capture_clk = pair_capture_clk[b];
      end

      cvo_sram u_sram (
        .clk(clk),
        .enable(write_here || read_here),
        .write(write_here),
        .addr(address),
        .wdata(track_write_data[32*s +: 32]),
        .rdata(track_read_data[b][s])
      );

      // Each slice's capture register is its own, since the four slices of a
      // bank are clocked by two gates and an array written on several
      // clocks would read as one memory.
      logic [31:0] capture;

      always_ff @(posedge capture_clk) begin
        capture <= track_read_data[b][s];
      end

      assign track_capture[b][s] = capture;
    end
  end

  // point macros
  logic [INDEX_BITS-1:0] point_address;
  logic [31:0] point_read_data [2];
  logic [31:0] point_capture [2];

  assign point_address = point_write ? point_write_index : pair_address;

  for (genvar s = 0; s < 2; s++) begin : g_point
    cvo_sram u_sram (
      .clk(clk),
      .enable(point_write || point_read),
      .write(point_write),
      .addr(point_address),
      .wdata(point_write_data[32*s +: 32]),
      .rdata(point_read_data[s])
    );

    always_ff @(posedge point_capture_clk) begin
      point_capture[s] <= point_read_data[s];
    end
  end

  // residual macro, addressed straight from the writer or the refinement
  logic [INDEX_BITS-1:0] residual_address;
  logic [31:0] residual_raw;
  logic [31:0] residual_capture;

  assign residual_address = residual_write ? residual_write_index : residual_read_index;

  cvo_sram u_residual (
    .clk(clk),
    .enable(residual_write || residual_read),
    .write(residual_write),
    .addr(residual_address),
    .wdata(residual_write_data),
    .rdata(residual_raw)
  );

  always_ff @(posedge read_clk) begin
    residual_capture <= residual_raw;
  end

  assign residual_read_data = residual_capture;

  // bank select, edge 3
  logic [31:0] selected [4];
  point_t point_word;
  pair_t pair_word;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      selected[s] = bank_stage[2] ? track_capture[1][s] : track_capture[0][s];
    end
  end

  assign point_word = {point_capture[1], point_capture[0]};
  assign pair_word = {selected[3], selected[2]};

  // broadcast registers
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      hyp_valid <= 1'b0;
    end else begin
      previous_valid <= previous_stage[2];
      hyp_valid <= hyp_stage[2];
    end
  end

  // The lanes' track valid is cleared at an edge, as their valid chain is, so
  // that synthesis can gate the lanes' input registers with it.
  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      cast_valid <= '0;
    end else begin
      cast_valid <= {LANES{cast_stage[2]}};
    end
  end

  logic previous_cast_clk;
  logic hyp_cast_clk;
  logic lane_cast_clk;

  cvo_clock_gate u_previous_cast_gate (
    .clk(read_clk),
    .enable(previous_stage[2]),
    .test_enable(1'b0),
    .gated_clk(previous_cast_clk)
  );

  cvo_clock_gate u_hyp_cast_gate (
    .clk(read_clk),
    .enable(hyp_stage[2]),
    .test_enable(1'b0),
    .gated_clk(hyp_cast_clk)
  );

  cvo_clock_gate u_lane_cast_gate (
    .clk(read_clk),
    .enable(cast_stage[2]),
    .test_enable(1'b0),
    .gated_clk(lane_cast_clk)
  );

  always_ff @(posedge previous_cast_clk) begin
    previous_index <= previous_index_stage[2];
    previous_left <= selected[0];
    previous_right <= selected[1];
  end

  always_ff @(posedge hyp_cast_clk) begin
    hyp_point <= point_word;
    hyp_pair <= pair_word;
  end

  always_ff @(posedge lane_cast_clk) begin
    for (int l = 0; l < LANES; l++) begin
      cast_first[l] <= first_stage[2];
      cast_last[l] <= last_stage[2];
      cast_index[l] <= pair_index_stage[2];
      cast_point[l] <= point_word;
      cast_pair[l] <= pair_word;
    end
  end

endmodule
