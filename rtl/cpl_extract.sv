module cpl_extract
  import cpl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // front end status
  input  logic             window_end,
  input  logic [9:0]       label_count,
  input  logic             flag_label_exhausted,
  input  logic             flag_merge_overflow,
  input  logic             flag_oversize,
  // verilator lint_off UNUSEDSIGNAL
  input  config_t          frame_cfg,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             merge_idle,
  input  logic             report_busy,

  // merge table and stats memories
  output logic             ext_parent_rd_en,
  output logic [8:0]       ext_parent_rd_addr,
  input  logic [8:0]       ext_parent,
  output logic             ext_record_rd_en,
  output logic [8:0]       ext_record_rd_addr,
  input  logic [63:0]      ext_record,
  output logic             ext_record_wr_en,
  output logic [8:0]       ext_record_wr_addr,
  output logic [63:0]      ext_record_wr_data,

  // tip store
  output logic             tip_wr_en,
  output logic [8:0]       tip_wr_index,
  output logic [31:0]      tip_wr_data,

  // control
  output logic             extract_busy,
  output logic             extract_active,
  output logic             drop_busy,
  output logic             tips_done,

  // results
  output logic [9:0]       tip_count,
  output logic [10:0]      center_x2,
  output logic [10:0]      center_y2,
  output logic [7:0][8:0]  extreme_index,
  output logic [7:0][31:0] extreme_tip,
  output logic [13:0]      result_copl_limit,
  output logic [13:0]      result_lift_limit,
  output logic [2:0]       result_flags,
  output logic             fold_oversize
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_MERGE,
    RUN,
    FINISH
  } state_t;

  typedef struct packed {
    logic [13:0] peak;
    logic [19:0] y_sum;
    logic [19:0] x_sum;
    logic [9:0]  count;
  } record_t;

  localparam int DIVIDE_STAGES = 5;
  localparam int STAGE_STEPS = 2;
  localparam int LAST_STEPS = 10 - STAGE_STEPS * (DIVIDE_STAGES - 1);

  state_t      state;
  logic [12:0] since_window_end;
  logic        too_soon;
  logic        decide;
  logic        drop;
  logic        accept;
  logic        walk_done;
  logic        pipeline_empty;

  logic [9:0]  parent_remaining;
  logic [2:0]  parent_pending;
  logic [2:0]  parent_ready;
  logic [1:0]  parent_arriving;
  logic [1:0]  push_slot;
  logic [8:0]  parent_slot [4];
  logic        parent_issue;

  logic [8:0]  walk_label;
  logic [8:0]  head_parent;
  logic        head_root;
  logic        walk_pop;
  logic        second_slot;
  logic [8:0]  second_parent;
  logic [3:0]  walk_valid;
  logic [3:0]  walk_fold;
  logic [8:0]  record_addr [1:3];

  record_t     child_raw;
  record_t     child_record;
  record_t     parent_record;
  record_t     folded;
  logic [10:0] count_sum;
  logic        fold_now;
  logic        root_now;
  logic [1:0]  history_valid;
  logic [8:0]  history_addr [2];
  record_t     history_data [2];
  logic [14:0] height_difference;
  logic [11:0] height;

  logic [DIVIDE_STAGES-1:0] divide_valid;
  logic [20:0] work_x [DIVIDE_STAGES];
  logic [20:0] work_y [DIVIDE_STAGES];
  logic [10:0] divisor [DIVIDE_STAGES];
  logic [11:0] divide_height [DIVIDE_STAGES];
  logic        overflow_x [DIVIDE_STAGES];
  logic        overflow_y [DIVIDE_STAGES];
  logic        carry_x;
  logic        carry_y;

  logic        tip_valid;
  logic [31:0] tip_word;
  logic [9:0]  tip_x;
  logic [9:0]  tip_y;
  logic [10:0] tip_sum;
  logic [10:0] tip_difference;
  logic [10:0] extreme_key [4:7];
  logic [7:0]  extreme_update;

  // restoring division on {partial remainder, dividend} with the quotient shifted in below
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [20:0] divide_steps(logic [20:0] work, logic [10:0] divisor_value, int steps);
    logic [11:0] shifted;
    logic [12:0] difference;
    logic [20:0] result;
    result = work;
    for (int i = 0; i < steps; i++) begin
      shifted = result[20:9];
      difference = {1'b0, shifted} - {2'b00, divisor_value};
      if (difference[12]) begin
        result = {shifted[10:0], result[8:0], 1'b0};
      end else begin
        result = {difference[10:0], result[8:0], 1'b1};
      end
    end
    return result;
  endfunction

  function automatic logic [9:0] divide_quotient(logic [20:0] work, logic [10:0] divisor_value, int steps);
    logic [20:0] result;
    result = divide_steps(work, divisor_value, steps);
    return result[9:0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // frame spacing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_window_end <= 13'(W_MIN);
      too_soon <= 1'b0;
    end else if (window_end) begin
      since_window_end <= 13'd1;
      too_soon <= since_window_end < 13'(W_MIN);
    end else if (since_window_end < 13'(W_MIN)) begin
      since_window_end <= since_window_end + 13'd1;
    end
  end

  // control
  assign decide = (state == WAIT_MERGE) && merge_idle;
  assign drop = decide && (report_busy || too_soon);
  assign accept = decide && !drop;
  assign walk_done = (parent_remaining == 10'd0) && (parent_pending == 3'd0);
  assign pipeline_empty = !second_slot && (walk_valid == 4'b0000) && (divide_valid == '0) && !tip_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drop_busy <= 1'b0;
      tips_done <= 1'b0;
    end else begin
      drop_busy <= drop;
      tips_done <= state == FINISH;
      case (state)
        IDLE: begin
          if (window_end) begin
            state <= WAIT_MERGE;
          end
        end
        WAIT_MERGE: begin
          if (drop) begin
            state <= IDLE;
          end else if (accept) begin
            state <= RUN;
          end
        end
        RUN: begin
          if (walk_done && pipeline_empty) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign extract_busy = state != IDLE;
  assign extract_active = state == RUN;

  // frame results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_copl_limit <= '0;
      result_lift_limit <= '0;
      result_flags <= '0;
    end else if (accept) begin
      result_copl_limit <= frame_cfg.copl_limit;
      result_lift_limit <= frame_cfg.lift_limit;
      result_flags <= {flag_oversize, flag_merge_overflow, flag_label_exhausted};
    end else if (fold_oversize) begin
      // components that reach the limit only when their labels are folded
      result_flags[2] <= 1'b1;
    end
  end

  // parent prefetch, up to four labels ahead of the walk
  assign parent_issue = (state == RUN) && (parent_remaining != 10'd0)
                        && (!parent_pending[2] || walk_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_parent_rd_en <= 1'b0;
      ext_parent_rd_addr <= '0;
      parent_remaining <= '0;
      parent_pending <= '0;
      parent_ready <= '0;
      parent_arriving <= '0;
      push_slot <= '0;
    end else begin
      ext_parent_rd_en <= parent_issue;
      parent_arriving <= {parent_arriving[0], ext_parent_rd_en};
      parent_pending <= parent_pending + 3'(parent_issue) - 3'(walk_pop);
      parent_ready <= parent_ready + 3'(parent_arriving[1]) - 3'(walk_pop);

      if (accept) begin
        parent_remaining <= label_count;
        ext_parent_rd_addr <= 9'(label_count - 10'd1);
        push_slot <= 2'(label_count - 10'd1);
      end else begin
        if (parent_issue) begin
          parent_remaining <= parent_remaining - 10'd1;
        end
        if (ext_parent_rd_en) begin
          ext_parent_rd_addr <= ext_parent_rd_addr - 9'd1;
        end
        if (parent_arriving[1]) begin
          push_slot <= push_slot - 2'd1;
        end
      end
    end
  end

  // indexed by the low label bits, since at most four consecutive labels are in flight
  always_ff @(posedge clk) begin
    if (parent_arriving[1]) begin
      parent_slot[push_slot] <= ext_parent;
    end
  end

  // record reads, a second slot for the parent of a fold
  assign head_parent = parent_slot[walk_label[1:0]];
  assign head_root = head_parent == walk_label;
  assign walk_pop = !second_slot && (parent_ready != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ext_record_rd_en <= 1'b0;
      ext_record_rd_addr <= '0;
      walk_label <= '0;
      second_slot <= 1'b0;
      second_parent <= '0;
      walk_valid <= '0;
      walk_fold <= '0;
    end else begin
      ext_record_rd_en <= walk_pop || second_slot;
      second_slot <= walk_pop && !head_root;
      walk_valid <= {walk_valid[2:0], walk_pop};
      walk_fold <= {walk_fold[2:0], walk_pop && !head_root};

      if (second_slot) begin
        ext_record_rd_addr <= second_parent;
      end else if (walk_pop) begin
        ext_record_rd_addr <= walk_label;
        second_parent <= head_parent;
      end

      if (accept) begin
        walk_label <= 9'(label_count - 10'd1);
      end else if (walk_pop) begin
        walk_label <= walk_label - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    record_addr[1] <= ext_record_rd_addr;
    record_addr[2] <= record_addr[1];
    record_addr[3] <= record_addr[2];
    child_raw <= ext_record;
  end

  // forwarding, newest fold first. A child read can miss the writes of the two
  // folds before it, a parent read, one slot later, only that of the newest.
  always_comb begin
    child_record = child_raw;
    parent_record = ext_record;
    if (history_valid[1] && (history_addr[1] == record_addr[3])) begin
      child_record = history_data[1];
    end
    if (history_valid[0] && (history_addr[0] == record_addr[3])) begin
      child_record = history_data[0];
    end
    if (history_valid[0] && (history_addr[0] == record_addr[2])) begin
      parent_record = history_data[0];
    end
  end

  // fold child into parent
  assign count_sum = {1'b0, child_record.count} + {1'b0, parent_record.count};

  always_comb begin
    folded.count = count_sum[10] ? 10'd1023 : count_sum[9:0];
    folded.x_sum = child_record.x_sum + parent_record.x_sum;
    folded.y_sum = child_record.y_sum + parent_record.y_sum;
    folded.peak = (child_record.peak > parent_record.peak) ? child_record.peak : parent_record.peak;
  end

  assign fold_now = walk_valid[3] && walk_fold[3];
  assign fold_oversize = fold_now && (count_sum >= 11'd1023);
  assign root_now = walk_valid[3] && !walk_fold[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
      ext_record_wr_en <= 1'b0;
    end else begin
      ext_record_wr_en <= fold_now;
      if (accept) begin
        history_valid <= '0;
      end else if (fold_now) begin
        history_valid <= {history_valid[0], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fold_now) begin
      history_addr[1] <= history_addr[0];
      history_data[1] <= history_data[0];
      history_addr[0] <= record_addr[2];
      history_data[0] <= folded;
    end
  end

  assign ext_record_wr_addr = history_addr[0];
  assign ext_record_wr_data = history_data[0];

  // root into the dividers
  assign height_difference = {1'b0, child_record.peak} - {1'b0, frame_cfg.reference};

  always_comb begin
    if (!height_difference[14] && (height_difference[13:11] != 3'b000)) begin
      height = 12'h7ff;
    end else if (height_difference[14] && (height_difference[13:11] != 3'b111)) begin
      height = 12'h800;
    end else begin
      height = height_difference[11:0];
    end
  end

  always_ff @(posedge clk) begin
    {carry_x, work_x[0]} <= {1'b0, child_record.x_sum, 1'b0} + 22'(child_record.count);
    {carry_y, work_y[0]} <= {1'b0, child_record.y_sum, 1'b0} + 22'(child_record.count);
    divisor[0] <= {child_record.count, 1'b0};
    divide_height[0] <= height;
  end

  // centroid dividers
  // A quotient above 1,023 reads as 1,023. Only an oversize tip or a zero count gets there.
  assign overflow_x[0] = carry_x || (work_x[0][20:10] >= divisor[0]);
  assign overflow_y[0] = carry_y || (work_y[0][20:10] >= divisor[0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= '0;
    end else begin
      divide_valid <= {divide_valid[DIVIDE_STAGES-2:0], root_now};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 1; k < DIVIDE_STAGES; k++) begin
      work_x[k] <= divide_steps(work_x[k-1], divisor[k-1], STAGE_STEPS);
      work_y[k] <= divide_steps(work_y[k-1], divisor[k-1], STAGE_STEPS);
      divisor[k] <= divisor[k-1];
      divide_height[k] <= divide_height[k-1];
      overflow_x[k] <= overflow_x[k-1];
      overflow_y[k] <= overflow_y[k-1];
    end
  end

  assign tip_x = divide_quotient(work_x[DIVIDE_STAGES-1], divisor[DIVIDE_STAGES-1], LAST_STEPS);
  assign tip_y = divide_quotient(work_y[DIVIDE_STAGES-1], divisor[DIVIDE_STAGES-1], LAST_STEPS);

  // tip word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_valid <= 1'b0;
    end else begin
      tip_valid <= divide_valid[DIVIDE_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    tip_word[9:0] <= overflow_x[DIVIDE_STAGES-1] ? 10'd1023 : tip_x;
    tip_word[19:10] <= overflow_y[DIVIDE_STAGES-1] ? 10'd1023 : tip_y;
    tip_word[31:20] <= divide_height[DIVIDE_STAGES-1];
  end

  assign tip_wr_en = tip_valid;
  assign tip_wr_index = tip_count[8:0];
  assign tip_wr_data = tip_word;

  // extreme slots keep the first tip that reaches each extreme
  assign tip_sum = {1'b0, tip_word[9:0]} + {1'b0, tip_word[19:10]};
  assign tip_difference = {1'b0, tip_word[9:0]} - {1'b0, tip_word[19:10]};

  always_comb begin
    extreme_update[0] = tip_word[9:0] < extreme_tip[0][9:0];
    extreme_update[1] = tip_word[9:0] > extreme_tip[1][9:0];
    extreme_update[2] = tip_word[19:10] < extreme_tip[2][19:10];
    extreme_update[3] = tip_word[19:10] > extreme_tip[3][19:10];
    extreme_update[4] = tip_sum < extreme_key[4];
    extreme_update[5] = tip_sum > extreme_key[5];
    extreme_update[6] = signed'(tip_difference) < signed'(extreme_key[6]);
    extreme_update[7] = signed'(tip_difference) > signed'(extreme_key[7]);
    if (tip_count == 10'd0) begin
      extreme_update = 8'hff;
    end
  end

  // every slot names tip 0 when a frame has no tips, and the words are then stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_count <= '0;
      extreme_index <= '0;
    end else if (accept) begin
      tip_count <= '0;
      extreme_index <= '0;
    end else if (tip_valid) begin
      tip_count <= tip_count + 10'd1;
      for (int s = 0; s < 8; s++) begin
        if (extreme_update[s]) begin
          extreme_index[s] <= tip_count[8:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tip_valid) begin
      for (int s = 0; s < 8; s++) begin
        if (extreme_update[s]) begin
          extreme_tip[s] <= tip_word;
        end
      end
      if (extreme_update[4]) begin
        extreme_key[4] <= tip_sum;
      end
      if (extreme_update[5]) begin
        extreme_key[5] <= tip_sum;
      end
      if (extreme_update[6]) begin
        extreme_key[6] <= tip_difference;
      end
      if (extreme_update[7]) begin
        extreme_key[7] <= tip_difference;
      end
    end
  end

  // body center from the bounding box held in slots 0 to 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_x2 <= '0;
      center_y2 <= '0;
    end else if (state == FINISH) begin
      center_x2 <= '0;
      center_y2 <= '0;
      if (tip_count != 10'd0) begin
        center_x2 <= {1'b0, extreme_tip[0][9:0]} + {1'b0, extreme_tip[1][9:0]};
        center_y2 <= {1'b0, extreme_tip[2][19:10]} + {1'b0, extreme_tip[3][19:10]};
      end
    end
  end

endmodule
