module cpl_search
  import cpl_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // extraction result, stable from tips_done until the next extraction
  input  logic                  tips_done,
  input  logic [9:0]            tip_count,
  input  logic [10:0]           center_x2,
  input  logic [10:0]           center_y2,
  input  logic [7:0][8:0]       extreme_index,
  input  logic [7:0][31:0]      extreme_tip,

  // tip store read port
  output logic                  tip_rd_en,
  output logic [5:0]            tip_rd_addr,
  input  logic [255:0]          tip_rd_data,

  // search result, held until the next tips_done
  output logic                  search_done,
  output logic [2:0]            result_status,
  output logic [4:0]            result_passes,
  output logic                  result_plane,
  output logic signed [15:0]    result_max_lift,
  output logic [2:0][8:0]       result_vertex_index,

  // report access to the tip store and lane 0
  input  logic                  report_rd_en,
  input  logic [5:0]            report_rd_addr,
  output logic [255:0]          report_rd_data,
  input  logic                  report_lane_active,
  input  logic                  report_lane_valid,
  input  logic [31:0]           report_lane_tip,
  output logic signed [15:0]    report_lane_lift
);

  typedef enum logic [3:0] {
    IDLE,
    SIGNS,
    SCAN,
    LOAD,
    COLLINEAR_FIND,
    COLLINEAR_TEST,
    SOLVE,
    STREAM,
    DRAIN,
    FETCH,
    SWAP,
    FINISH
  } state_t;

  // offset of pair (a, b), a < b, in the 28 pair signs
  function automatic logic [4:0] pair_index(input logic [2:0] a, input logic [2:0] b);
    logic [4:0] base;
    case (a)
      3'd0: base = 5'd0;
      3'd1: base = 5'd7;
      3'd2: base = 5'd13;
      3'd3: base = 5'd18;
      3'd4: base = 5'd22;
      3'd5: base = 5'd25;
      default: base = 5'd27;
    endcase
    return base + 5'(b) - 5'(a) - 5'd1;
  endfunction

  state_t              state;
  logic [2:0]          status;
  logic [4:0]          passes;

  // start triangle
  logic [2:0]          slot_i;
  logic [2:0]          slot_j;
  logic [2:0]          slot_k;
  logic [2:0]          collinear_slot;
  logic [4:0]          result_pair;
  logic                issue_phase;
  logic                requests_left;
  logic                started;
  logic [27:0]         sign_positive;
  logic [27:0]         sign_negative;
  logic [4:0]          pair_jk;
  logic [4:0]          pair_ik;
  logic [4:0]          pair_ij;
  logic [2:0]          area_positive;
  logic [2:0]          area_negative;
  logic                contains;
  logic                scan_last;
  logic                area_found;
  logic [1:0]          load_slot;

  logic [2:0]          select_a;
  logic [2:0]          select_b;
  logic [31:0]         tip_a;
  logic [8:0]          index_a;
  logic [19:0]         point_b;

  // triangle
  logic [2:0][31:0]    vertex_tip;
  logic [2:0][8:0]     vertex_index;

  // solver
  logic                solver_enable;
  logic                solver_clk;
  logic                plane_start;
  logic                plane_done;
  logic                plane_ok;
  logic [2:0]          plane_scale;
  logic signed [15:0]  plane_neg_gx;
  logic signed [15:0]  plane_neg_gy;
  logic signed [29:0]  plane_neg_c;
  logic                lambda_start;
  logic                swap_start;
  logic                swap_done;
  logic [1:0]          swap_slot;
  logic                cross_start;
  logic                cross_doubled;
  logic [11:0]         cross_origin_x;
  logic [11:0]         cross_origin_y;
  logic                cross_done;
  logic signed [23:0]  cross_value;

  // stream
  logic [6:0]          word_count;
  logic                read_stream;
  logic                read_half;
  logic                read_last;
  logic [1:0]          data_stream;
  logic [1:0]          data_half;
  logic [1:0]          data_last;
  logic [5:0]          data_addr [2];
  logic [2:0]          lane_last;
  logic                lane_enable;
  logic [LANES-1:0]    lane_clk;
  logic [LANES-1:0]    lane_tip_valid;
  logic [LANES-1:0][31:0] lane_tip;
  logic [LANES-1:0]    lane_q_valid;
  logic [LANES-1:0][22:0] lane_q;

  // reduce
  logic                reduce_clear;
  logic                reduce_done;
  logic                below;
  logic [8:0]          min_index;
  logic signed [15:0]  max_lift;
  logic                fetch_capture;
  logic [31:0]         entering_tip;
  logic [1:0]          fetch_count;
  logic                read_en;
  logic [5:0]          read_addr;

  // extreme slot multiplexers
  assign tip_a = extreme_tip[select_a];
  assign index_a = extreme_index[select_a];
  assign point_b = extreme_tip[select_b][19:0];

  always_comb begin
    select_a = slot_i;
    select_b = slot_k;
    cross_doubled = 1'b1;
    cross_origin_x = {1'b0, center_x2};
    cross_origin_y = {1'b0, center_y2};
    case (state)
      SIGNS: begin
        select_b = slot_j;
      end
      LOAD: begin
        select_a = (load_slot == 2'd0) ? slot_i : ((load_slot == 2'd1) ? slot_j : slot_k);
      end
      COLLINEAR_FIND, COLLINEAR_TEST: begin
        cross_doubled = 1'b0;
        cross_origin_x = {2'b00, extreme_tip[0][9:0]};
        cross_origin_y = {2'b00, extreme_tip[0][19:10]};
      end
      default: begin
      end
    endcase
  end

  // containment of the body center from the pair signs
  always_comb begin
    pair_jk = pair_index(slot_j, slot_k);
    pair_ik = pair_index(slot_i, slot_k);
    pair_ij = pair_index(slot_i, slot_j);
    area_positive = {sign_positive[pair_ij], sign_negative[pair_ik], sign_positive[pair_jk]};
    area_negative = {sign_negative[pair_ij], sign_positive[pair_ik], sign_negative[pair_jk]};
    contains = ((area_negative == 3'b000) && (area_positive != 3'b000))
               || ((area_positive == 3'b000) && (area_negative != 3'b000));
    scan_last = (slot_i == 3'd5) && (slot_j == 3'd6) && (slot_k == 3'd7);
  end

  assign cross_start = requests_left && !issue_phase
                       && ((state == SIGNS) || (state == COLLINEAR_TEST));
  assign plane_start = (state == SOLVE) && !started;
  assign lambda_start = (state == STREAM) && !started;
  assign swap_start = (state == SWAP) && !started;
  assign reduce_clear = lambda_start;
  assign fetch_capture = (state == FETCH) && (fetch_count == 2'd1);

  // the banks read min_index's word throughout the drain, so the word of the
  // entering tip is read in the cycle that the reduction ends
  assign tip_rd_en = read_en || (state == DRAIN);
  assign tip_rd_addr = (state == DRAIN) ? min_index[8:3] : read_addr;

  assign word_count = 7'((11'(tip_count) + 11'd7) >> 3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      status <= '0;
      passes <= '0;
      slot_i <= '0;
      slot_j <= '0;
      slot_k <= '0;
      collinear_slot <= '0;
      result_pair <= '0;
      issue_phase <= 1'b0;
      requests_left <= 1'b0;
      started <= 1'b0;
      area_found <= 1'b0;
      load_slot <= '0;
      solver_enable <= 1'b0;
      lane_enable <= 1'b0;
      read_en <= 1'b0;
      read_addr <= '0;
      read_stream <= 1'b0;
      read_half <= 1'b0;
      read_last <= 1'b0;
      fetch_count <= '0;
      search_done <= 1'b0;
      result_status <= '0;
      result_passes <= '0;
      result_plane <= 1'b0;
    end else begin
      search_done <= 1'b0;
      issue_phase <= !issue_phase;
      read_en <= 1'b0;
      read_stream <= 1'b0;
      case (state)
        IDLE: begin
          solver_enable <= 1'b0;
          issue_phase <= 1'b0;
          read_en <= report_rd_en;
          read_addr <= report_rd_addr;
          if (tips_done) begin
            passes <= '0;
            area_found <= 1'b0;
            if (tip_count < 10'd3) begin
              status <= 3'd1;
              state <= FINISH;
            end else begin
              solver_enable <= 1'b1;
              slot_i <= 3'd0;
              slot_j <= 3'd1;
              result_pair <= '0;
              requests_left <= 1'b1;
              state <= SIGNS;
            end
          end
        end

        // signs of cross(2 Va - C, 2 Vb - C) for every pair of extreme slots
        SIGNS: begin
          if (issue_phase && requests_left) begin
            if (slot_j != 3'd7) begin
              slot_j <= slot_j + 1'b1;
            end else if (slot_i != 3'd6) begin
              slot_i <= slot_i + 1'b1;
              slot_j <= slot_i + 3'd2;
            end else begin
              requests_left <= 1'b0;
            end
          end
          if (cross_done) begin
            result_pair <= result_pair + 1'b1;
            if (result_pair == 5'd27) begin
              slot_i <= 3'd0;
              slot_j <= 3'd1;
              slot_k <= 3'd2;
              state <= SCAN;
            end
          end
        end

        // candidates i < j < k in lexicographic order
        SCAN: begin
          if (contains) begin
            load_slot <= '0;
            state <= LOAD;
          end else if (scan_last) begin
            slot_i <= 3'd1;
            state <= COLLINEAR_FIND;
          end else if (slot_k != 3'd7) begin
            slot_k <= slot_k + 1'b1;
          end else if (slot_j != 3'd6) begin
            slot_j <= slot_j + 1'b1;
            slot_k <= slot_j + 3'd2;
          end else begin
            slot_i <= slot_i + 1'b1;
            slot_j <= slot_i + 3'd2;
            slot_k <= slot_i + 3'd3;
          end
        end

        LOAD: begin
          load_slot <= load_slot + 1'b1;
          if (load_slot == 2'd2) begin
            started <= 1'b0;
            state <= SOLVE;
          end
        end

        // no start triangle: status 1 if every extreme tip lies on one line
        COLLINEAR_FIND: begin
          if (tip_a[19:0] != extreme_tip[0][19:0]) begin
            slot_k <= slot_i + 1'b1;
            collinear_slot <= slot_i + 1'b1;
            requests_left <= (slot_i != 3'd7);
            issue_phase <= 1'b0;
            if (slot_i == 3'd7) begin
              status <= 3'd1;
              state <= FINISH;
            end else begin
              state <= COLLINEAR_TEST;
            end
          end else if (slot_i == 3'd7) begin
            status <= 3'd1;
            state <= FINISH;
          end else begin
            slot_i <= slot_i + 1'b1;
          end
        end

        COLLINEAR_TEST: begin
          if (issue_phase && requests_left) begin
            if (slot_k != 3'd7) begin
              slot_k <= slot_k + 1'b1;
            end else begin
              requests_left <= 1'b0;
            end
          end
          if (cross_done) begin
            collinear_slot <= collinear_slot + 1'b1;
            if (cross_value != '0) begin
              area_found <= 1'b1;
            end
            if (collinear_slot == 3'd7) begin
              status <= ((cross_value != '0) || area_found) ? 3'd2 : 3'd1;
              state <= FINISH;
            end
          end
        end

        SOLVE: begin
          started <= 1'b1;
          if (plane_done) begin
            started <= 1'b0;
            if (plane_ok) begin
              lane_enable <= 1'b1;
              passes <= passes + 1'b1;
              read_en <= 1'b1;
              read_addr <= '0;
              read_stream <= 1'b1;
              read_half <= 1'b0;
              read_last <= (word_count == 7'd1) && (LANES == 8);
              state <= STREAM;
            end else begin
              status <= 3'd3;
              state <= FINISH;
            end
          end
        end

        STREAM: begin
          started <= 1'b1;
          if (read_last) begin
            state <= DRAIN;
          end else begin
            read_en <= 1'b1;
            read_stream <= 1'b1;
            if (LANES == 8 || read_half) begin
              read_addr <= read_addr + 1'b1;
              read_half <= 1'b0;
            end else begin
              read_half <= 1'b1;
            end
            if (LANES == 8) begin
              read_last <= (7'(read_addr) + 7'd2 == word_count);
            end else begin
              read_last <= !read_half && (7'(read_addr) + 7'd1 == word_count);
            end
          end
        end

        DRAIN: begin
          started <= 1'b0;
          if (reduce_done) begin
            lane_enable <= 1'b0;
            if (!below) begin
              status <= (plane_scale == 3'd0) ? 3'd0 : 3'd3;
              state <= FINISH;
            end else if (passes == 5'd16) begin
              status <= (plane_scale == 3'd0) ? 3'd4 : 3'd3;
              state <= FINISH;
            end else begin
              fetch_count <= '0;
              state <= FETCH;
            end
          end
        end

        FETCH: begin
          fetch_count <= fetch_count + 1'b1;
          if (fetch_count == 2'd1) begin
            started <= 1'b0;
            state <= SWAP;
          end
        end

        SWAP: begin
          started <= 1'b1;
          if (swap_done) begin
            started <= 1'b0;
            state <= SOLVE;
          end
        end

        default: begin
          solver_enable <= 1'b0;
          search_done <= 1'b1;
          result_status <= status;
          result_passes <= passes;
          result_plane <= (status == 3'd0) || (status == 3'd4);
          state <= IDLE;
        end
      endcase
    end
  end

  // triangle registers, loaded before their first use
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      vertex_tip[load_slot] <= tip_a;
      vertex_index[load_slot] <= index_a;
    end
    if ((state == SWAP) && swap_done) begin
      vertex_tip[swap_slot] <= entering_tip;
      vertex_index[swap_slot] <= min_index;
    end
  end

  // pair signs, in the order the requests were made
  always_ff @(posedge clk) begin
    if ((state == SIGNS) && cross_done) begin
      sign_positive[result_pair] <= !cross_value[23] && (cross_value != '0);
      sign_negative[result_pair] <= cross_value[23];
    end
  end

  // read data and lane pipeline tags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_stream <= '0;
      data_last <= '0;
      lane_last <= '0;
    end else begin
      data_stream <= {data_stream[0], read_stream};
      data_last <= {data_last[0], read_stream && read_last};
      lane_last <= {lane_last[1:0], data_last[1]};
    end
  end

  always_ff @(posedge clk) begin
    data_half <= {data_half[0], read_half};
    data_addr[0] <= read_addr;
    data_addr[1] <= data_addr[0];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (LANES == 8) begin
        lane_tip[lane] = tip_rd_data[32*lane +: 32];
      end else begin
        lane_tip[lane] = data_half[1] ? tip_rd_data[32*(lane+LANES) +: 32] : tip_rd_data[32*lane +: 32];
      end
      lane_tip_valid[lane] = data_stream[1]
                             && ({1'b0, data_addr[1], data_half[1], 2'b00} + 10'(lane) < tip_count);
    end
    if (report_lane_active) begin
      lane_tip[0] = report_lane_tip;
      lane_tip_valid[0] = report_lane_valid;
    end
  end

  // lanes, each behind its own clock gate
  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    cpl_clock_gate u_gate (
      .clk         (clk),
      .enable      ((lane == 0) ? (lane_enable | report_lane_active) : lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    cpl_lane u_core (
      .clk         (lane_clk[lane]),
      .rst_n       (rst_n),
      .coef_neg_gx (plane_neg_gx),
      .coef_neg_gy (plane_neg_gy),
      .coef_neg_c  (plane_neg_c),
      .coef_scale  (plane_scale),
      .tip_valid   (lane_tip_valid[lane]),
      .tip_word    (lane_tip[lane]),
      .q_valid     (lane_q_valid[lane]),
      .q_biased    (lane_q[lane])
    );
  end

  assign report_lane_lift = lane_q[0][22:7];

  // the triangle and the reduce hold their values until the next search
  assign result_vertex_index = vertex_index;
  assign result_max_lift = max_lift;
  assign report_rd_data = tip_rd_data;

  cpl_reduce u_reduce (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (reduce_clear),
    .lane_valid    (lane_q_valid & {LANES{!report_lane_active}}),
    .lane_q        (lane_q),
    .lane_last     (lane_last[2]),
    .done          (reduce_done),
    .below         (below),
    .min_index     (min_index),
    .max_lift      (max_lift),
    .fetch_capture (fetch_capture),
    .tip_rd_data   (tip_rd_data),
    .entering_tip  (entering_tip)
  );

  cpl_clock_gate u_solver_gate (
    .clk         (clk),
    .enable      (solver_enable),
    .test_enable (scan_en),
    .gated_clk   (solver_clk)
  );

  cpl_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (rst_n),
    .vertex_tip     (vertex_tip),
    .vertex_index   (vertex_index),
    .entering_point (entering_tip[19:0]),
    .center_x2      (center_x2),
    .center_y2      (center_y2),
    .plane_start    (plane_start),
    .plane_done     (plane_done),
    .plane_ok       (plane_ok),
    .plane_scale    (plane_scale),
    .plane_neg_gx   (plane_neg_gx),
    .plane_neg_gy   (plane_neg_gy),
    .plane_neg_c    (plane_neg_c),
    .lambda_start   (lambda_start),
    .swap_start     (swap_start),
    .swap_done      (swap_done),
    .swap_slot      (swap_slot),
    .cross_start    (cross_start),
    .cross_point_a  (tip_a[19:0]),
    .cross_point_b  (point_b),
    .cross_origin_x (cross_origin_x),
    .cross_origin_y (cross_origin_y),
    .cross_doubled  (cross_doubled),
    .cross_done     (cross_done),
    .cross_value    (cross_value)
  );

endmodule
