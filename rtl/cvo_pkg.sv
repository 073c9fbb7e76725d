// Cherbourg-VO shared types and schedule constants
package cvo_pkg;

  // sizes
  localparam int TRACKS = 512;
  localparam int INDEX_BITS = 9;
  localparam int COUNT_BITS = 10;
  localparam int MAX_HYPOTHESES = 64;

  // frame schedule constants, in core clock cycles
  localparam int TRI_DEPTH = 40;
  localparam int HYP_CYCLES = 192;
  localparam int LANE_DEPTH = 64;
  localparam int BEST_CYCLES = 8;
  localparam int REFINE_DEPTH = 64;
  localparam int SOLVE_CYCLES = 320;
  localparam int RESULT_CYCLES = 9;

  // memory read: request cycle to data at the consumer's input port
  localparam int READ_LATENCY = 4;

  // image coordinate, 1/16 pixel, relative to the principal point
  typedef logic signed [15:0] coord_t;

  typedef struct packed {
    coord_t v;
    coord_t u;
  } pixel_t;

  // current left and right pixels, track memory slices 2 and 3
  typedef struct packed {
    pixel_t right;
    pixel_t left;
  } pair_t;

  // point coordinate, 1/16 mm
  typedef logic signed [19:0] mm_t;

  // point memory word
  typedef struct packed {
    logic [2:0] spare;
    logic valid;
    mm_t z;
    mm_t y;
    mm_t x;
  } point_t;

  // rotation entry, Q1.14
  typedef logic signed [15:0] rot_t;

  // motion hypothesis or pose: q = R p + t
  typedef struct packed {
    logic valid;
    mm_t [2:0] t;
    rot_t [8:0] r;
  } pose_t;

  // configuration working set
  typedef struct packed {
    logic [15:0] focal;
    logic [15:0] baseline;
    logic [6:0] hypotheses;
    logic [1:0] iterations;
    logic [15:0] threshold;
    logic [9:0] min_inliers;
    logic [31:0] seed;
  } config_t;

  // odometry record of one frame
  typedef struct packed {
    logic [7:0] frame;
    logic signed [15:0] tz;
    logic signed [15:0] ty;
    logic signed [15:0] tx;
    logic [15:0] w_rotation;
    logic [15:0] w_translation;
    logic signed [15:0] cos_yaw;
    logic signed [15:0] sin_yaw;
  } odometry_t;

  // residual memory word
  typedef struct packed {
    logic inlier;
    logic [12:0] spare;
    logic [1:0] weight;
    logic [15:0] residual;
  } residual_t;

endpackage
