module cpl_reduce
  import cpl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // lane results q + 64, valid tips contiguous from tip 0
  input  logic                   clear,
  input  logic [LANES-1:0]       lane_valid,
  input  logic [LANES-1:0][22:0] lane_q,
  input  logic                   lane_last,

  // smallest q + 64 (below the plane when negative) and the largest lift over the pass
  output logic                   done,
  output logic                   below,
  output logic [8:0]             min_index,
  output logic signed [15:0]     max_lift,

  // entering tip word, taken from a read of min_index
  input  logic                   fetch_capture,
  input  logic [255:0]           tip_rd_data,
  output logic [31:0]            entering_tip
);

  localparam int PARTS = LANES / 4;
  localparam int LANE_BITS = $clog2(LANES);

  typedef struct packed {
    logic               valid;
    logic signed [22:0] q;
    logic [2:0]         lane;
  } low_t;

  // a lift is floor((q + 64) / 128), so the maximum needs only the upper bits
  typedef struct packed {
    logic               valid;
    logic signed [15:0] q;
  } high_t;

  // ties keep the left operand, which has the lower tip index
  function automatic low_t low_merge(input low_t left, input low_t right);
    if (!left.valid || (right.valid && right.q < left.q)) begin
      return right;
    end
    return left;
  endfunction

  function automatic high_t high_merge(input high_t left, input high_t right);
    if (!left.valid || (right.valid && right.q > left.q)) begin
      return right;
    end
    return left;
  endfunction

  low_t  low_leaf [LANES];
  high_t high_leaf [LANES];
  low_t  low_pair [LANES/2];
  high_t high_pair [LANES/2];
  low_t  low_part_next [PARTS];
  high_t high_part_next [PARTS];

  logic [PARTS-1:0]        part_valid;
  low_t                    low_part [PARTS];
  high_t                   high_part [PARTS];
  logic                    part_last;
  logic [8-LANE_BITS:0]    part_group;
  logic [8-LANE_BITS:0]    group;

  low_t                    low_group;
  high_t                   high_group;
  logic                    best_valid;
  logic signed [22:0]      min_q;
  logic                    best_done;

  // stage 1: each four lanes into one
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      low_leaf[lane].valid = lane_valid[lane];
      low_leaf[lane].q = lane_q[lane];
      low_leaf[lane].lane = 3'(lane);
      high_leaf[lane].valid = lane_valid[lane];
      high_leaf[lane].q = lane_q[lane][22:7];
    end
    for (int pair = 0; pair < LANES / 2; pair++) begin
      low_pair[pair] = low_merge(low_leaf[2*pair], low_leaf[2*pair+1]);
      high_pair[pair] = high_merge(high_leaf[2*pair], high_leaf[2*pair+1]);
    end
    for (int part = 0; part < PARTS; part++) begin
      low_part_next[part] = low_merge(low_pair[2*part], low_pair[2*part+1]);
      high_part_next[part] = high_merge(high_pair[2*part], high_pair[2*part+1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= '0;
      part_last <= 1'b0;
      part_valid <= '0;
    end else begin
      if (clear) begin
        group <= '0;
      end else if (lane_valid[0]) begin
        group <= group + 1'b1;
      end
      part_last <= lane_last;
      for (int part = 0; part < PARTS; part++) begin
        part_valid[part] <= low_part_next[part].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    part_group <= group;
    for (int part = 0; part < PARTS; part++) begin
      low_part[part] <= low_part_next[part];
      high_part[part] <= high_part_next[part];
    end
  end

  // stage 2: last tree level and the running extremes
  always_comb begin
    low_group = low_part[0];
    high_group = high_part[0];
    low_group.valid = part_valid[0];
    high_group.valid = part_valid[0];
    if (PARTS == 2) begin
      low_group = low_merge(low_group, '{valid: part_valid[PARTS-1], q: low_part[PARTS-1].q,
                                          lane: low_part[PARTS-1].lane});
      high_group = high_merge(high_group, '{valid: part_valid[PARTS-1], q: high_part[PARTS-1].q});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best_done <= 1'b0;
    end else begin
      best_done <= part_last;
      if (clear) begin
        best_valid <= 1'b0;
      end else if (low_group.valid) begin
        best_valid <= 1'b1;
      end
    end
  end

  // earlier groups have lower tip indices, so a tie keeps the running value
  always_ff @(posedge clk) begin
    if (low_group.valid && (!best_valid || low_group.q < min_q)) begin
      min_q <= low_group.q;
      min_index <= 9'({part_group, low_group.lane[LANE_BITS-1:0]});
    end
    if (high_group.valid && (!best_valid || high_group.q > max_lift)) begin
      max_lift <= high_group.q;
    end
  end

  assign done = best_done;
  assign below = min_q[22];

  always_ff @(posedge clk) begin
    if (fetch_capture) begin
      entering_tip <= tip_rd_data[32*min_index[2:0] +: 32];
    end
  end

endmodule
