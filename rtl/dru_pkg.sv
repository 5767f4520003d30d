// Shared types and constants of the disparity refinement unit.
package dru_pkg;

  localparam logic [11:0] DISP_INVALID = 12'hFFF;

  // STRIPE CONFIGURATION
  typedef struct packed {
    logic [10:0] width;     // pixels per row, 16 to 1280
    logic [5:0]  rows;      // rows per stripe, 1 to 32
    logic [11:0] lr_max;
    logic [11:0] link_max;
    logic [11:0] fit_max;
  } cfg_t;

  // SOLVED PLANE
  typedef struct packed {
    logic               valid;
    logic signed [26:0] c;  // s18.8
    logic signed [23:0] b;  // s7.16
    logic signed [23:0] a;  // s7.16
  } plane_t;

endpackage
