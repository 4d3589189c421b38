package cpl_pkg;

  parameter int LANES = 8;

  // frame spacing in core_clk cycles
  parameter int G_MIN = 2048;
  parameter int W_MIN = (LANES == 8) ? 5400 : 6424;

  // same bit order as ring bits 109:0
  typedef struct packed {
    logic [13:0] reference;
    logic [13:0] lift_limit;
    logic [13:0] copl_limit;
    logic [13:0] band_high;
    logic [13:0] band_low;
    logic [9:0]  y_max;
    logic [9:0]  y_min;
    logic [9:0]  x_max;
    logic [9:0]  x_min;
  } config_t;

endpackage
