module cpl_solver (
  input  logic                clk,
  input  logic                rst_n,

  // triangle, entering tip and body center, held by the search
  input  logic [2:0][31:0]    vertex_tip,
  input  logic [2:0][8:0]     vertex_index,
  input  logic [19:0]         entering_point,
  input  logic [10:0]         center_x2,
  input  logic [10:0]         center_y2,

  // plane of the triangle
  input  logic                plane_start,
  output logic                plane_done,
  output logic                plane_ok,
  output logic [2:0]          plane_scale,
  output logic signed [15:0]  plane_neg_gx,
  output logic signed [15:0]  plane_neg_gy,
  output logic signed [29:0]  plane_neg_c,

  // barycentric weights of the body center, during the stream
  input  logic                lambda_start,

  // ratio test for the entering tip
  input  logic                swap_start,
  output logic                swap_done,
  output logic [1:0]          swap_slot,

  // cross(a - o, b - o), points doubled on request; one request every two cycles
  input  logic                cross_start,
  input  logic [19:0]         cross_point_a,
  input  logic [19:0]         cross_point_b,
  input  logic [11:0]         cross_origin_x,
  input  logic [11:0]         cross_origin_y,
  input  logic                cross_doubled,
  output logic                cross_done,
  output logic signed [23:0]  cross_value
);

  typedef enum logic [3:0] {
    IDLE,
    PLANE_MAC,
    PLANE_WAIT,
    MAGNITUDE,
    SCALE,
    DIVIDE_RUN,
    DIVIDE_END,
    OFFSET_MAC,
    OFFSET_WAIT,
    LAMBDA_MAC,
    ALPHA_MAC,
    ALPHA_WAIT,
    RATIO_START,
    RATIO_MAC,
    RATIO_WAIT
  } state_t;

  typedef enum logic [3:0] {
    A_DAX,
    A_DBX,
    A_DAZ,
    A_DBZ,
    A_POWER,
    A_NEG_GX,
    A_NEG_GY,
    A_ALPHA_BEST,
    A_ALPHA_NEXT
  } a_select_t;

  typedef enum logic [3:0] {
    B_DBY,
    B_DAY,
    B_DAX,
    B_DBX,
    B_Z0,
    B_X0,
    B_Y0,
    B_LAMBDA_HIGH_BEST,
    B_LAMBDA_HIGH_NEXT,
    B_LAMBDA_LOW_BEST,
    B_LAMBDA_LOW_NEXT
  } b_select_t;

  typedef enum logic [2:0] {
    TO_NONE,
    TO_DET,
    TO_NX,
    TO_NY,
    TO_LAMBDA,
    TO_ALPHA,
    TO_CROSS
  } target_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       negate;
    logic       shift;
    target_t    target;
    logic [1:0] slot;
  } control_t;

  typedef struct packed {
    logic       valid;
    logic       first;
    logic       negate;
    target_t    target;
    logic [1:0] slot;
  } accumulate_t;

  typedef enum logic [1:0] {
    POINTS_PLANE,
    POINTS_LAMBDA,
    POINTS_ALPHA,
    POINTS_CROSS
  } points_t;

  state_t              state;
  logic [2:0]          step;
  logic [1:0]          cross_step;

  // differences of the next step's points, registered
  points_t             points;
  logic [1:0]          edge_index;
  logic [1:0]          edge_slot;
  logic                difference_load;
  logic [19:0]         point_a;
  logic [19:0]         point_b;
  logic [11:0]         origin_x;
  logic [11:0]         origin_y;
  logic                doubled;
  logic signed [11:0]  dax;
  logic signed [11:0]  day;
  logic signed [12:0]  daz;
  logic signed [11:0]  dbx;
  logic signed [11:0]  dby;
  logic signed [12:0]  dbz;

  logic                issue;
  a_select_t           a_select;
  b_select_t           b_select;
  control_t            issue_control;
  logic signed [20:0]  a_next;
  logic signed [11:0]  b_next;

  // multiply-accumulate pipeline, accumulator in carry-save form
  logic signed [20:0]  mac_a;
  logic signed [11:0]  mac_b;
  control_t            mac_control;
  logic signed [27:0]  product_low;
  logic signed [26:0]  product_high;
  accumulate_t         product_control;
  logic [44:0]         addend_low;
  logic [44:0]         addend_high;
  logic [44:0]         partial_sum;
  logic [44:0]         partial_carry;
  logic [44:0]         base_sum;
  logic [44:0]         base_carry;
  logic [44:0]         acc_sum;
  logic [44:0]         acc_carry;
  logic [44:0]         acc_sum_next;
  logic [44:0]         acc_carry_next;
  logic [23:0]         resolved_next;
  logic [23:0]         resolved;
  logic                low_carry;
  logic                low_zero;
  logic [21:0]         high_sum;
  logic                acc_cross;

  // plane results
  logic signed [21:0]  det;
  logic signed [23:0]  nx;
  logic signed [23:0]  ny;
  logic [20:0]         det_magnitude;
  logic [22:0]         nx_magnitude;
  logic [22:0]         ny_magnitude;
  logic [22:0]         det_triple;
  logic [29:0]         scale_limit;
  logic                scale_fits;

  // two dividers, x and y side by side, two quotient bits a cycle against 1, 2 and 3 times |Det|
  logic [2:0]          divide_count;
  logic [37:0]         shifted_x;
  logic [37:0]         shifted_y;
  logic [20:0]         remainder_x;
  logic [20:0]         remainder_y;
  logic [15:0]         dividend_x;
  logic [15:0]         dividend_y;
  logic [15:0]         quotient_x;
  logic [15:0]         quotient_y;
  logic [22:0]         step_x;
  logic [22:0]         step_y;

  // swap
  logic signed [22:0]  lambda [3];
  logic signed [20:0]  alpha [3];
  logic [2:0]          candidate;
  logic [1:0]          best;
  logic [1:0]          next;
  logic                third_pending;
  logic                next_wins;
  logic [1:0]          winner;

  // points whose differences are loaded this cycle for the next step
  always_comb begin
    difference_load = 1'b0;
    points = POINTS_PLANE;
    edge_index = 2'd0;
    case (state)
      IDLE: begin
        difference_load = cross_start || plane_start || lambda_start || swap_start;
        if (cross_start) begin
          points = POINTS_CROSS;
        end else if (lambda_start) begin
          points = POINTS_LAMBDA;
        end else if (swap_start) begin
          points = POINTS_ALPHA;
        end
      end
      LAMBDA_MAC, ALPHA_MAC: begin
        difference_load = step[0];
        points = (state == LAMBDA_MAC) ? POINTS_LAMBDA : POINTS_ALPHA;
        edge_index = step[2:1] + 2'd1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    edge_slot = (edge_index == 2'd0) ? 2'd1 : ((edge_index == 2'd1) ? 2'd2 : 2'd0);
    point_a = vertex_tip[edge_slot][19:0];
    point_b = vertex_tip[(edge_slot == 2'd2) ? 2'd0 : edge_slot + 2'd1][19:0];
    origin_x = {2'b00, entering_point[9:0]};
    origin_y = {2'b00, entering_point[19:10]};
    doubled = 1'b0;
    case (points)
      POINTS_PLANE: begin
        point_a = vertex_tip[1][19:0];
        point_b = vertex_tip[2][19:0];
        origin_x = {2'b00, vertex_tip[0][9:0]};
        origin_y = {2'b00, vertex_tip[0][19:10]};
      end
      POINTS_LAMBDA: begin
        origin_x = {1'b0, center_x2};
        origin_y = {1'b0, center_y2};
        doubled = 1'b1;
      end
      POINTS_ALPHA: begin
      end
      default: begin
        point_a = cross_point_a;
        point_b = cross_point_b;
        origin_x = cross_origin_x;
        origin_y = cross_origin_y;
        doubled = cross_doubled;
      end
    endcase
  end

  function automatic logic signed [11:0] difference(input logic [9:0] point, input logic [11:0] origin,
                                                    input logic twice);
    return 12'($signed({2'b00, twice ? {point, 1'b0} : {1'b0, point}}) - $signed({1'b0, origin}));
  endfunction

  always_ff @(posedge clk) begin
    if (difference_load) begin
      dax <= difference(point_a[9:0], origin_x, doubled);
      day <= difference(point_a[19:10], origin_y, doubled);
      dbx <= difference(point_b[9:0], origin_x, doubled);
      dby <= difference(point_b[19:10], origin_y, doubled);
      daz <= $signed({vertex_tip[1][31], vertex_tip[1][31:20]}) - $signed({vertex_tip[0][31], vertex_tip[0][31:20]});
      dbz <= $signed({vertex_tip[2][31], vertex_tip[2][31:20]}) - $signed({vertex_tip[0][31], vertex_tip[0][31:20]});
    end
  end

  // step decode
  always_comb begin
    issue = 1'b0;
    a_select = A_DAX;
    b_select = B_DBY;
    issue_control = '0;
    case (state)
      PLANE_MAC: begin
        issue = 1'b1;
        case (step)
          3'd0: begin
            issue_control.first = 1'b1;
          end
          3'd1: begin
            a_select = A_DBX;
            b_select = B_DAY;
            issue_control.negate = 1'b1;
            issue_control.target = TO_DET;
          end
          3'd2: begin
            a_select = A_DAZ;
            issue_control.first = 1'b1;
          end
          3'd3: begin
            a_select = A_DBZ;
            b_select = B_DAY;
            issue_control.negate = 1'b1;
            issue_control.target = TO_NX;
          end
          3'd4: begin
            a_select = A_DBZ;
            b_select = B_DAX;
            issue_control.first = 1'b1;
          end
          default: begin
            a_select = A_DAZ;
            b_select = B_DBX;
            issue_control.negate = 1'b1;
            issue_control.target = TO_NY;
          end
        endcase
      end

      // the z term of the offset fills the multiplier while the gradients are divided
      DIVIDE_RUN, OFFSET_MAC: begin
        if (state == OFFSET_MAC || divide_count == 3'd0) begin
          issue = 1'b1;
          issue_control.negate = 1'b1;
          if (state == DIVIDE_RUN) begin
            a_select = A_POWER;
            b_select = B_Z0;
            issue_control.first = 1'b1;
          end else if (step[0]) begin
            a_select = A_NEG_GY;
            b_select = B_Y0;
          end else begin
            a_select = A_NEG_GX;
            b_select = B_X0;
          end
        end
      end

      LAMBDA_MAC, ALPHA_MAC: begin
        issue = 1'b1;
        issue_control.slot = step[2:1];
        if (!step[0]) begin
          issue_control.first = 1'b1;
          issue_control.negate = det[21];
        end else begin
          a_select = A_DBX;
          b_select = B_DAY;
          issue_control.negate = !det[21];
          issue_control.target = (state == LAMBDA_MAC) ? TO_LAMBDA : TO_ALPHA;
        end
      end

      RATIO_MAC: begin
        issue = 1'b1;
        case (step)
          3'd0: begin
            a_select = A_ALPHA_BEST;
            b_select = B_LAMBDA_HIGH_NEXT;
            issue_control.first = 1'b1;
            issue_control.shift = 1'b1;
          end
          3'd1: begin
            a_select = A_ALPHA_NEXT;
            b_select = B_LAMBDA_HIGH_BEST;
            issue_control.negate = 1'b1;
            issue_control.shift = 1'b1;
          end
          3'd2: begin
            a_select = A_ALPHA_BEST;
            b_select = B_LAMBDA_LOW_NEXT;
          end
          default: begin
            a_select = A_ALPHA_NEXT;
            b_select = B_LAMBDA_LOW_BEST;
            issue_control.negate = 1'b1;
          end
        endcase
      end

      default: begin
        if (cross_step != 2'b00) begin
          issue = 1'b1;
          if (cross_step[1]) begin
            a_select = A_DBX;
            b_select = B_DAY;
            issue_control.negate = 1'b1;
            issue_control.target = TO_CROSS;
          end else begin
            issue_control.first = 1'b1;
          end
        end
      end
    endcase
    issue_control.valid = issue;
  end

  // operand multiplexers
  always_comb begin
    case (a_select)
      A_DAX: a_next = 21'(dax);
      A_DBX: a_next = 21'(dbx);
      A_DAZ: a_next = 21'(daz);
      A_DBZ: a_next = 21'(dbz);
      A_POWER: a_next = 21'(1) << (4'd14 - {1'b0, plane_scale});
      A_NEG_GX: a_next = 21'(plane_neg_gx);
      A_NEG_GY: a_next = 21'(plane_neg_gy);
      A_ALPHA_BEST: a_next = alpha[best];
      default: a_next = alpha[next];
    endcase
    case (b_select)
      B_DBY: b_next = dby;
      B_DAY: b_next = day;
      B_DAX: b_next = dax;
      B_DBX: b_next = dbx;
      B_Z0: b_next = vertex_tip[0][31:20];
      B_X0: b_next = {2'b00, vertex_tip[0][9:0]};
      B_Y0: b_next = {2'b00, vertex_tip[0][19:10]};
      B_LAMBDA_HIGH_BEST: b_next = lambda[best][22:11];
      B_LAMBDA_HIGH_NEXT: b_next = lambda[next][22:11];
      B_LAMBDA_LOW_BEST: b_next = {1'b0, lambda[best][10:0]};
      default: b_next = {1'b0, lambda[next][10:0]};
    endcase
  end

  // operand and product registers carry no reset, their controls do
  always_ff @(posedge clk) begin
    if (issue) begin
      mac_a <= a_next;
      mac_b <= b_next;
    end
    // two half products keep the multiplier within one cycle; shift and
    // negation are applied here to shorten the accumulate stage
    if (mac_control.valid) begin
      addend_low <= (mac_control.shift ? 45'(product_low) << 11 : 45'(product_low))
                    ^ {45{mac_control.negate}};
      addend_high <= (mac_control.shift ? 45'(product_high) << 17 : 45'(product_high) << 6)
                     ^ {45{mac_control.negate}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_control <= '0;
      product_control <= '0;
      acc_cross <= 1'b0;
    end else begin
      mac_control <= issue_control;
      product_control <= '{valid: mac_control.valid, first: mac_control.first, negate: mac_control.negate,
                            target: mac_control.target, slot: mac_control.slot};
      acc_cross <= product_control.valid && (product_control.target == TO_CROSS);
    end
  end

  assign product_low = mac_a * $signed({1'b0, mac_b[5:0]});
  assign product_high = mac_a * $signed(mac_b[11:6]);

  // two full-adder levels a step; the free bit 0 of each carry vector completes a negation
  assign base_sum = product_control.first ? '0 : acc_sum;
  assign base_carry = product_control.first ? '0 : acc_carry;
  assign partial_sum = base_sum ^ base_carry ^ addend_low;
  assign partial_carry = {((base_sum[43:0] & base_carry[43:0]) | (base_sum[43:0] & addend_low[43:0])
                           | (base_carry[43:0] & addend_low[43:0])), product_control.negate};
  assign acc_sum_next = partial_sum ^ partial_carry ^ addend_high;
  assign acc_carry_next = {((partial_sum[43:0] & partial_carry[43:0]) | (partial_sum[43:0] & addend_high[43:0])
                            | (partial_carry[43:0] & addend_high[43:0])), product_control.negate};
  assign resolved_next = acc_sum_next[23:0] + acc_carry_next[23:0];

  always_ff @(posedge clk) begin
    if (product_control.valid) begin
      acc_sum <= acc_sum_next;
      acc_carry <= acc_carry_next;
      resolved <= resolved_next;
      case (product_control.target)
        TO_DET: det <= resolved_next[21:0];
        TO_NX: nx <= resolved_next[23:0];
        TO_NY: ny <= resolved_next[23:0];
        TO_LAMBDA: lambda[product_control.slot] <= resolved_next[22:0];
        TO_ALPHA: alpha[product_control.slot] <= resolved_next[20:0];
        default: begin
        end
      endcase
    end
  end

  // the 30-bit offset is resolved from the registered accumulator, a cycle later
  always_ff @(posedge clk) begin
    if (state == OFFSET_WAIT) begin
      plane_neg_c <= acc_sum[29:0] + acc_carry[29:0];
    end
  end

  assign cross_done = acc_cross;
  assign cross_value = resolved;

  // upper half of the ratio difference from registers, a cycle after the last
  // step; the carry into bit 23 is recovered from the resolved lower bits
  assign low_carry = resolved[23] ^ acc_sum[23] ^ acc_carry[23];
  assign low_zero = (resolved[22:0] == 23'd0);
  assign high_sum = acc_sum[44:23] + acc_carry[44:23] + 22'(low_carry);

  // scale
  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) begin
      det_magnitude <= det[21] ? 21'(-det) : det[20:0];
      nx_magnitude <= nx[23] ? 23'(-nx) : nx[22:0];
      ny_magnitude <= ny[23] ? 23'(-ny) : ny[22:0];
      scale_limit <= det[21] ? 30'(-det) << 1 : 30'(det) << 1;
    end else if (state == SCALE) begin
      scale_limit <= scale_limit << 1;
      det_triple <= {2'b00, det_magnitude} + {1'b0, det_magnitude, 1'b0};
    end
  end

  assign scale_fits = (30'(nx_magnitude) < scale_limit) && (30'(ny_magnitude) < scale_limit);

  // gradient = round(|N| 2^(15-s) / (2 |Det|)) = (floor(|N| 2^(15-s) / |Det|) + 1) / 2
  assign shifted_x = 38'(nx_magnitude) << (4'd15 - {1'b0, plane_scale});
  assign shifted_y = 38'(ny_magnitude) << (4'd15 - {1'b0, plane_scale});

  // quotient digit and next remainder; remainders are below |Det|, so 21 bits of each difference suffice
  function automatic logic [22:0] divide_step(input logic [22:0] trial, input logic [20:0] divisor,
                                              input logic [22:0] divisor_triple);
    if (trial >= divisor_triple) begin
      return {2'd3, trial[20:0] - divisor_triple[20:0]};
    end else if (trial >= {1'b0, divisor, 1'b0}) begin
      return {2'd2, trial[20:0] - {divisor[19:0], 1'b0}};
    end else if (trial >= {2'b00, divisor}) begin
      return {2'd1, trial[20:0] - divisor};
    end
    return {2'd0, trial[20:0]};
  endfunction

  function automatic logic signed [15:0] neg_gradient(input logic [15:0] quotient, input logic negative);
    logic [15:0] rounded;
    logic [14:0] magnitude;
    rounded = 16'((17'(quotient) + 17'd1) >> 1);
    magnitude = rounded[15] ? 15'h7FFF : rounded[14:0];
    return negative ? $signed({1'b0, magnitude}) : -$signed({1'b0, magnitude});
  endfunction

  assign step_x = divide_step({remainder_x, dividend_x[15:14]}, det_magnitude, det_triple);
  assign step_y = divide_step({remainder_y, dividend_y[15:14]}, det_magnitude, det_triple);

  always_ff @(posedge clk) begin
    case (state)
      SCALE: begin
        remainder_x <= 21'(shifted_x[37:16]);
        remainder_y <= 21'(shifted_y[37:16]);
        dividend_x <= shifted_x[15:0];
        dividend_y <= shifted_y[15:0];
      end
      DIVIDE_RUN: begin
        remainder_x <= step_x[20:0];
        remainder_y <= step_y[20:0];
        dividend_x <= dividend_x << 2;
        dividend_y <= dividend_y << 2;
        quotient_x <= {quotient_x[13:0], step_x[22:21]};
        quotient_y <= {quotient_y[13:0], step_y[22:21]};
      end
      DIVIDE_END: begin
        plane_neg_gx <= neg_gradient(quotient_x, nx[23] ^ det[21]);
        plane_neg_gy <= neg_gradient(quotient_y, ny[23] ^ det[21]);
      end
      default: begin
      end
    endcase
  end

  // ratio test: next beats best when lambda_next alpha_best < lambda_best alpha_next
  assign candidate = {alpha[2] > 0, alpha[1] > 0, alpha[0] > 0};
  assign next_wins = high_sum[21] || ((high_sum == '0) && low_zero && (vertex_index[next] < vertex_index[best]));
  assign winner = next_wins ? next : best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      cross_step <= '0;
      divide_count <= '0;
      plane_done <= 1'b0;
      plane_ok <= 1'b0;
      plane_scale <= '0;
      swap_done <= 1'b0;
      swap_slot <= '0;
      best <= '0;
      next <= '0;
      third_pending <= 1'b0;
    end else begin
      plane_done <= 1'b0;
      swap_done <= 1'b0;
      cross_step <= {cross_step[0], cross_start && (state == IDLE)};
      step <= step + 1'b1;
      case (state)
        IDLE: begin
          step <= '0;
          if (plane_start) begin
            state <= PLANE_MAC;
          end else if (lambda_start) begin
            state <= LAMBDA_MAC;
          end else if (swap_start) begin
            state <= ALPHA_MAC;
          end
        end
        PLANE_MAC: begin
          if (step == 3'd5) begin
            state <= PLANE_WAIT;
            step <= '0;
          end
        end
        PLANE_WAIT: begin
          plane_scale <= '0;
          if (step == 3'd1) begin
            state <= MAGNITUDE;
          end
        end
        MAGNITUDE: begin
          state <= SCALE;
        end
        SCALE: begin
          divide_count <= '0;
          if (scale_fits) begin
            state <= DIVIDE_RUN;
          end else if (plane_scale == 3'd7) begin
            state <= IDLE;
            plane_ok <= 1'b0;
            plane_done <= 1'b1;
          end else begin
            plane_scale <= plane_scale + 1'b1;
          end
        end
        DIVIDE_RUN: begin
          divide_count <= divide_count + 1'b1;
          if (divide_count == 3'd7) begin
            state <= DIVIDE_END;
          end
        end
        DIVIDE_END: begin
          step <= '0;
          divide_count <= '0;
          state <= OFFSET_MAC;
        end
        OFFSET_MAC: begin
          if (step[0]) begin
            step <= '0;
            state <= OFFSET_WAIT;
          end
        end
        OFFSET_WAIT: begin
          if (step == 3'd2) begin
            state <= IDLE;
            plane_ok <= 1'b1;
            plane_done <= 1'b1;
          end
        end
        LAMBDA_MAC: begin
          if (step == 3'd5) begin
            state <= IDLE;
          end
        end
        ALPHA_MAC: begin
          if (step == 3'd5) begin
            state <= ALPHA_WAIT;
            step <= '0;
          end
        end
        ALPHA_WAIT: begin
          if (step == 3'd1) begin
            state <= RATIO_START;
          end
        end

        // lowest candidate slot first, each later candidate compared in turn
        RATIO_START: begin
          step <= '0;
          state <= RATIO_MAC;
          if (candidate[0]) begin
            best <= 2'd0;
            next <= candidate[1] ? 2'd1 : 2'd2;
            third_pending <= candidate[2] & candidate[1];
            if (candidate[2:1] == 2'b00) begin
              swap_slot <= 2'd0;
              swap_done <= 1'b1;
              state <= IDLE;
            end
          end else begin
            best <= candidate[1] ? 2'd1 : 2'd2;
            next <= 2'd2;
            third_pending <= 1'b0;
            if (candidate[2:1] != 2'b11) begin
              swap_slot <= candidate[1] ? 2'd1 : 2'd2;
              swap_done <= 1'b1;
              state <= IDLE;
            end
          end
        end
        RATIO_MAC: begin
          if (step == 3'd3) begin
            state <= RATIO_WAIT;
            step <= '0;
          end
        end

        // the difference is complete three cycles after the last step
        RATIO_WAIT: begin
          if (step == 3'd2) begin
            best <= winner;
            step <= '0;
            if (third_pending) begin
              next <= 2'd2;
              third_pending <= 1'b0;
              state <= RATIO_MAC;
            end else begin
              swap_slot <= winner;
              swap_done <= 1'b1;
              state <= IDLE;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
