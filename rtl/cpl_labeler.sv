module cpl_labeler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        row_read_enable,
  input  logic [8:0]  row_read_address,
  input  logic        stage1_frame_start,
  input  logic        flush,

  input  logic        stage2_valid,
  input  logic        stage2_sof,
  input  logic        stage2_sol,
  input  logic [27:0] stage2_height,
  input  logic [1:0]  stage2_tip,
  input  logic        stage2_label_enable,
  input  logic        stage2_frame_start,
  input  logic        stage2_window_end,
  input  logic [8:0]  stage2_index,
  input  logic [9:0]  stage2_row,
  input  logic        stage2_first_row,
  input  logic        stage2_next_inside,

  output logic        stage3_valid,
  output logic        stage3_sof,
  output logic        stage3_sol,
  output logic [27:0] stage3_height,
  output logic [1:0]  stage3_tip,
  output logic        stage3_labeled,
  output logic [8:0]  stage3_label,
  output logic [1:0]  stage3_mask,
  output logic        stage3_new,
  output logic        stage3_continue,
  output logic        stage3_enable,
  output logic        stage3_frame_start,
  output logic        stage3_window_end,
  output logic [8:0]  stage3_index,
  output logic [9:0]  stage3_row,
  output logic        stage3_event_valid,
  output logic [8:0]  stage3_event_label,

  output logic [9:0]  label_count,
  output logic        flag_label_exhausted
);

  // previous-row words: label 8:0, mask 10:9, row parity 11
  logic        row_write_enable;
  logic [15:0] row_read_data;
  logic [3:0]  row_spare_unused;
  logic [11:0] read_word;
  logic [15:0] row_unused_data;

  cpl_sram_2p_512x16 u_prev_row (
    .clk     (clk),
    .a_en    (row_read_enable),
    .a_we    (1'b0),
    .a_addr  (row_read_address),
    .a_wdata (16'd0),
    .a_rdata (row_read_data),
    .b_en    (row_write_enable),
    .b_we    (1'b1),
    .b_addr  (stage3_index),
    .b_wdata ({4'd0, stage3_row[0], stage3_mask, stage3_label}),
    .b_rdata (row_unused_data)
  );

  // read data for word p+1 arrives in the cycle the pair needs it at the earliest
  logic        read_pending;
  logic        read_arrived;
  logic [11:0] held_word;
  logic [11:0] fresh_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_arrived <= 1'b0;
    end else begin
      read_pending <= row_read_enable;
      read_arrived <= read_pending;
    end
  end

  assign {row_spare_unused, read_word} = row_read_data;

  always_ff @(posedge clk) begin
    if (read_arrived) begin
      held_word <= read_word;
    end
  end

  assign fresh_word = read_arrived ? read_word : held_word;

  // upper neighbours as {mask, label}, background folded into the mask
  logic [11:0] row_word0;
  logic [11:0] row_word1;
  logic [9:0]  held_above_left;
  logic [10:0] held_above;
  logic [9:0]  above_left;
  logic [10:0] above;
  logic [10:0] above_right;
  logic        row_first_pair;

  function automatic logic [10:0] checked_word(input logic [11:0] word, input logic within_row,
                                               input logic first_row, input logic parity);
    logic usable;
    usable = within_row & !first_row & (word[11] != parity);
    checked_word = {word[10:9] & {2{usable}}, word[8:0]};
  endfunction

  assign row_first_pair = stage2_sof | stage2_sol;

  always_comb begin
    if (row_first_pair) begin
      above_left = '0;
      above = checked_word(row_word0, 1'b1, stage2_first_row, stage2_row[0]);
      above_right = checked_word(row_word1, 1'b1, stage2_first_row, stage2_row[0]);
    end else begin
      above_left = held_above_left;
      above = held_above;
      above_right = checked_word(fresh_word, stage2_next_inside, stage2_first_row, stage2_row[0]);
    end
  end

  // label decision: the left label and the label counter are the only recurrences
  logic [8:0] left_label;
  logic       left_odd;
  logic [9:0] next_label;

  logic [1:0] mask;
  logic       touch_left;
  logic       touch_above_left;
  logic       touch_above;
  logic       touch_above_right;
  logic       need_label;
  logic       exhausted;
  logic       allocate;
  logic       labeled;
  logic [8:0] chosen;

  assign mask              = stage2_tip & {2{stage2_label_enable}};
  assign touch_left        = mask[0] & left_odd & !row_first_pair;
  assign touch_above_left  = mask[0] & above_left[9];
  assign touch_above       = (mask != 2'b00) & (above[10:9] != 2'b00);
  assign touch_above_right = mask[1] & above_right[9];
  assign need_label        = (mask != 2'b00) & !(touch_left | touch_above_left | touch_above | touch_above_right);
  assign exhausted         = need_label & next_label[9];
  assign allocate          = need_label & !next_label[9];
  assign labeled           = (mask != 2'b00) & !exhausted;

  always_comb begin
    if (touch_left) begin
      chosen = left_label;
    end else if (touch_above_left) begin
      chosen = above_left[8:0];
    end else if (touch_above) begin
      chosen = above[8:0];
    end else if (touch_above_right) begin
      chosen = above_right[8:0];
    end else begin
      chosen = next_label[8:0];
    end
  end

  // merge event with the rightmost other label touched. When two other labels
  // are touched, the left pair has just offered the event with the first one,
  // so the dedupe would drop it and one event a pair is enough.
  logic       other_above_left;
  logic       other_above;
  logic       other_above_right;
  logic       event_valid;
  logic [8:0] event_label;

  assign other_above_left  = touch_above_left & (above_left[8:0] != chosen);
  assign other_above       = touch_above & (above[8:0] != chosen);
  assign other_above_right = touch_above_right & (above_right[8:0] != chosen);
  assign event_valid       = other_above_left | other_above | other_above_right;

  always_comb begin
    if (other_above_right) begin
      event_label = above_right[8:0];
    end else if (other_above) begin
      event_label = above[8:0];
    end else begin
      event_label = above_left[8:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_label           <= '0;
      left_odd             <= 1'b0;
      held_above_left      <= '0;
      held_above           <= '0;
      next_label           <= '0;
      flag_label_exhausted <= 1'b0;
    end else begin
      if (stage2_valid) begin
        left_label      <= chosen;
        left_odd        <= mask[1] & labeled;
        held_above_left <= {above[10], above[8:0]};
        held_above      <= above_right;
      end

      // the new frame's first pair sees label 0 whatever the pair ahead of it allocates
      if (stage1_frame_start) begin
        next_label <= '0;
      end else if (allocate) begin
        next_label <= next_label + 10'd1;
      end

      if (stage1_frame_start) begin
        flag_label_exhausted <= 1'b0;
      end else if (exhausted) begin
        flag_label_exhausted <= 1'b1;
      end
    end
  end

  assign label_count = next_label;

  // stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid       <= 1'b0;
      stage3_sof         <= 1'b0;
      stage3_sol         <= 1'b0;
      stage3_labeled     <= 1'b0;
      stage3_new         <= 1'b0;
      stage3_enable      <= 1'b0;
      stage3_frame_start <= 1'b0;
      stage3_window_end  <= 1'b0;
      stage3_event_valid <= 1'b0;
      row_write_enable   <= 1'b0;
    end else begin
      stage3_valid       <= stage2_valid;
      stage3_sof         <= stage2_sof;
      stage3_sol         <= stage2_sol;
      stage3_labeled     <= labeled;
      stage3_new         <= allocate;
      stage3_enable      <= stage2_label_enable & !flush;
      stage3_frame_start <= stage2_frame_start;
      stage3_window_end  <= stage2_window_end;
      stage3_event_valid <= event_valid & !flush;
      row_write_enable   <= stage2_label_enable;
    end
  end

  always_ff @(posedge clk) begin
    stage3_height      <= stage2_height;
    stage3_tip         <= stage2_tip;
    stage3_label       <= chosen;
    stage3_mask        <= mask & {2{labeled}};
    stage3_continue    <= touch_left;
    stage3_index       <= stage2_index;
    stage3_row         <= stage2_row;
    stage3_event_label <= event_label;
  end

  // words 0 and 1 of the previous row, needed before any read of the row returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_word0 <= '0;
      row_word1 <= '0;
    end else if (row_write_enable) begin
      if (stage3_index == 9'd0) begin
        row_word0 <= {stage3_row[0], stage3_mask, stage3_label};
      end
      if (stage3_index == 9'd1) begin
        row_word1 <= {stage3_row[0], stage3_mask, stage3_label};
      end
    end
  end

endmodule
