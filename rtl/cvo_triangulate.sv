// Triangulation pipeline, one previous-frame pair in and one point out a cycle.
// We form the disparity d = uL - uR, divide q = (baseline << 16) / d to 24 bits,
// and scale q by focal, uL and vL with a 16-bit shift to get z, x and y. The
// point is invalid, and written as zeros, when d <= 0, when q would not fit
// 24 bits, or when a coordinate does not fit 20 bits.
module cvo_triangulate (
  input  logic clk,
  input  logic rst_n,
  input  cvo_pkg::config_t cfg,
  input  logic in_valid,
  input  logic [8:0] in_index,
  input  cvo_pkg::pixel_t prev_left,
  input  cvo_pkg::pixel_t prev_right,
  output logic out_valid,
  output logic [8:0] out_index,
  output cvo_pkg::point_t out_point
);

  localparam int QUOTIENT_WIDTH = 24;
  localparam int DIVIDE_STEPS = 2;
  localparam int DIVIDE_LATENCY = QUOTIENT_WIDTH / DIVIDE_STEPS;
  localparam int MULT_LATENCY = 3;

  // cycle 1 is the input register, 2 the disparity register
  localparam int QUOTIENT_CYCLE = 2 + DIVIDE_LATENCY;
  localparam int PRODUCT_CYCLE = QUOTIENT_CYCLE + MULT_LATENCY;
  localparam int DEPTH = PRODUCT_CYCLE + 1;

  logic [DEPTH:1] valid_pipe;

  logic [8:0] index_pipe [DEPTH:1];
  logic signed [15:0] u_pipe [QUOTIENT_CYCLE:1];
  logic signed [15:0] v_pipe [QUOTIENT_CYCLE:1];
  logic [PRODUCT_CYCLE:3] usable_pipe;

  logic signed [15:0] u_right;
  logic signed [16:0] disparity;

  logic disparity_positive;
  logic quotient_fits;
  logic [QUOTIENT_WIDTH-1:0] quotient;

  logic signed [40:0] x_product;
  logic signed [40:0] y_product;
  logic signed [41:0] z_product;
  logic signed [24:0] x_scaled;
  logic signed [24:0] y_scaled;
  logic signed [25:0] z_scaled;
  logic x_fits;
  logic y_fits;
  logic z_fits;
  logic point_valid;

  // valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[DEPTH-1:1], in_valid};
    end
  end

  // input register of the right u, the rest are stage 1 of the delay lines
  always_ff @(posedge clk) begin
    u_right <= prev_right.u;
  end

  // disparity
  always_ff @(posedge clk) begin
    disparity <= 17'(u_pipe[1]) - 17'(u_right);
  end

  assign disparity_positive = !disparity[16] && (disparity != '0);
  assign quotient_fits = disparity[15:0] > 16'(cfg.baseline[15:8]);

  // division q = (baseline << 16) / d
  cvo_divider #(
    .DIVIDEND_WIDTH(32),
    .DIVISOR_WIDTH(16),
    .QUOTIENT_WIDTH(QUOTIENT_WIDTH),
    .STEPS(DIVIDE_STEPS)
  ) u_divider (
    .clk(clk),
    .dividend({cfg.baseline, 16'h0000}),
    .divisor(disparity[15:0]),
    .quotient(quotient)
  );

  // delay lines
  always_ff @(posedge clk) begin
    index_pipe[1] <= in_index;
    u_pipe[1] <= prev_left.u;
    v_pipe[1] <= prev_left.v;
    for (int k = 2; k <= DEPTH; k++) begin
      index_pipe[k] <= index_pipe[k-1];
    end
    for (int k = 2; k <= QUOTIENT_CYCLE; k++) begin
      u_pipe[k] <= u_pipe[k-1];
      v_pipe[k] <= v_pipe[k-1];
    end
    usable_pipe[3] <= disparity_positive && quotient_fits;
    for (int k = 4; k <= PRODUCT_CYCLE; k++) begin
      usable_pipe[k] <= usable_pipe[k-1];
    end
  end

  // products
  cvo_mult #(
    .WIDTH_A(16),
    .WIDTH_B(25)
  ) u_x_mult (
    .clk(clk),
    .a(u_pipe[QUOTIENT_CYCLE]),
    .b({1'b0, quotient}),
    .product(x_product)
  );

  cvo_mult #(
    .WIDTH_A(16),
    .WIDTH_B(25)
  ) u_y_mult (
    .clk(clk),
    .a(v_pipe[QUOTIENT_CYCLE]),
    .b({1'b0, quotient}),
    .product(y_product)
  );

  cvo_mult #(
    .WIDTH_A(17),
    .WIDTH_B(25)
  ) u_z_mult (
    .clk(clk),
    .a({1'b0, cfg.focal}),
    .b({1'b0, quotient}),
    .product(z_product)
  );

  // range checks
  assign x_scaled = x_product[40:16];
  assign y_scaled = y_product[40:16];
  assign z_scaled = z_product[41:16];
  assign x_fits = (x_scaled[24:19] == '0) || (x_scaled[24:19] == '1);
  assign y_fits = (y_scaled[24:19] == '0) || (y_scaled[24:19] == '1);
  assign z_fits = (z_scaled[25:19] == '0);
  assign point_valid = usable_pipe[PRODUCT_CYCLE] && x_fits && y_fits && z_fits;

  // point register
  always_ff @(posedge clk) begin
    out_point.spare <= '0;
    out_point.valid <= point_valid;
    if (point_valid) begin
      out_point.x <= x_scaled[19:0];
      out_point.y <= y_scaled[19:0];
      out_point.z <= z_scaled[19:0];
    end else begin
      out_point.x <= '0;
      out_point.y <= '0;
      out_point.z <= '0;
    end
  end

  assign out_valid = valid_pipe[DEPTH];
  assign out_index = index_pipe[DEPTH];

endmodule
