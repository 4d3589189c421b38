module cpl_lane (
  input  logic               clk,
  input  logic               rst_n,

  // plane coefficients, stable whenever the lane clock runs
  input  logic signed [15:0] coef_neg_gx,
  input  logic signed [15:0] coef_neg_gy,
  input  logic signed [29:0] coef_neg_c,
  input  logic [2:0]         coef_scale,

  // one tip a cycle
  input  logic               tip_valid,
  input  logic [31:0]        tip_word,

  // q + 64 = floor((F + 8192) / 128), three cycles later
  output logic               q_valid,
  output logic signed [22:0] q_biased
);

  localparam int WIDTH = 30;
  localparam int ROWS = 23;

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  // the sign bit of every partial-product row is inverted, and this constant
  // restores it, -(2^26 - 2^16) modulo 2^30, with the rounding bias 2^13 added
  localparam logic [WIDTH-1:0] ROW_CONSTANT = 30'h3C01_2000;

  logic signed [15:0] neg_gx;
  logic signed [15:0] neg_gy;
  logic signed [29:0] neg_c;
  logic [2:0]         scale;

  logic               word_valid;
  logic [31:0]        word;
  logic [9:0]          tip_x;
  logic [9:0]          tip_y;
  logic signed [11:0]  tip_z;
  logic [WIDTH-1:0]    z_term;
  logic [WIDTH-1:0]    tree [LEVELS+1][ROWS] /* verilator split_var */;

  logic [WIDTH-1:0]    sum;
  logic [WIDTH-1:0]    carry;
  logic                sum_valid;

  // local copy of the coefficients beside the lane
  always_ff @(posedge clk) begin
    neg_gx <= coef_neg_gx;
    neg_gy <= coef_neg_gy;
    neg_c <= coef_neg_c;
    scale <= coef_scale;
  end

  // stage 0: the tip word is registered beside the lane, so the read bus from
  // the tip store has a cycle of its own
  always_ff @(posedge clk) begin
    word <= tip_word;
  end

  assign tip_x = word[9:0];
  assign tip_y = word[19:10];
  assign tip_z = word[31:20];

  // z 2^(14-s), sign-extended
  assign z_term = WIDTH'(signed'(tip_z)) << (5'd14 - {2'b00, scale});

  // partial products: -gx x and -gy y, one row per bit of x and y
  for (genvar bit_index = 0; bit_index < 10; bit_index++) begin : g_rows
    assign tree[0][bit_index] = WIDTH'({~(tip_x[bit_index] & neg_gx[15]),
                                        neg_gx[14:0] & {15{tip_x[bit_index]}}}) << bit_index;
    assign tree[0][10 + bit_index] = WIDTH'({~(tip_y[bit_index] & neg_gy[15]),
                                             neg_gy[14:0] & {15{tip_y[bit_index]}}}) << bit_index;
  end

  assign tree[0][20] = z_term;
  assign tree[0][21] = WIDTH'(neg_c);
  assign tree[0][22] = ROW_CONSTANT;

  // carry-save tree, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_after(level + 1);
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign tree[level+1][2*group] = tree[level][3*group] ^ tree[level][3*group+1] ^ tree[level][3*group+2];
      assign tree[level+1][2*group+1] = ((tree[level][3*group] & tree[level][3*group+1])
                                        | (tree[level][3*group] & tree[level][3*group+2])
                                        | (tree[level][3*group+1] & tree[level][3*group+2])) << 1;
    end
    for (genvar rest = 0; rest < COUNT - 3 * GROUPS; rest++) begin : g_rest
      assign tree[level+1][2*GROUPS+rest] = tree[level][3*GROUPS+rest];
    end
    for (genvar unused = NEXT; unused < ROWS; unused++) begin : g_unused
      assign tree[level+1][unused] = '0;
    end
  end

  // stage 1: carry-save result
  always_ff @(posedge clk) begin
    sum <= tree[LEVELS][0];
    carry <= tree[LEVELS][1];
  end

  // stage 2: carry-propagate add and floor
  always_ff @(posedge clk) begin
    q_biased <= 23'((sum + carry) >> 7);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
      q_valid <= 1'b0;
    end else begin
      word_valid <= tip_valid;
      sum_valid <= word_valid;
      q_valid <= sum_valid;
    end
  end

endmodule
