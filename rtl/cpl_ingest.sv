module cpl_ingest
  import cpl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        west_valid,
  input  logic        west_sof,
  input  logic        west_sol,
  input  logic [27:0] west_height,

  input  config_t     cfg,
  input  logic        configured,
  input  logic        merge_idle,
  input  logic        extract_busy,

  output config_t     frame_cfg,
  output logic        drop_early,
  output logic        drop_long,
  output logic        drop_length,
  output logic        drop_open,
  output logic        drop_unconfigured,

  output logic        row_read_enable,
  output logic [8:0]  row_read_address,
  output logic        stage1_frame_start,
  output logic        flush,

  output logic        stage2_valid,
  output logic        stage2_sof,
  output logic        stage2_sol,
  output logic [27:0] stage2_height,
  output logic [1:0]  stage2_tip,
  output logic        stage2_label_enable,
  output logic        stage2_frame_start,
  output logic        stage2_window_end,
  output logic [8:0]  stage2_index,
  output logic [9:0]  stage2_row,
  output logic        stage2_first_row,
  output logic        stage2_next_inside
);

  localparam logic [10:0] GAP_RELOAD = 11'(G_MIN - 1);

  // stage 0: west input registers
  logic        stage0_valid;
  logic        stage0_sof;
  logic        stage0_sol;
  logic [27:0] stage0_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage0_sof   <= 1'b0;
      stage0_sol   <= 1'b0;
    end else begin
      stage0_valid <= west_valid;
      stage0_sof   <= west_sof;
      stage0_sol   <= west_sol;
    end
  end

  always_ff @(posedge clk) begin
    stage0_height <= west_height;
  end

  // position counters of the pair in stage 1, saturating beyond the window range
  logic [9:0]  index;
  logic [10:0] row;
  logic [9:0]  index_next;
  logic [10:0] row_next;
  logic        frame_first;
  logic        row_start;

  assign frame_first = stage0_valid & stage0_sof;
  assign row_start   = stage0_sof | stage0_sol;

  always_comb begin
    if (row_start) begin
      index_next = 10'd0;
    end else if (index[9]) begin
      index_next = index;
    end else begin
      index_next = index + 10'd1;
    end

    if (stage0_sof) begin
      row_next = 11'd0;
    end else if (stage0_sol & !row[10]) begin
      row_next = row + 11'd1;
    end else begin
      row_next = row;
    end
  end

  // window and band of the frame in flight, taken at every west_sof
  logic [9:0]  window_x_min;
  logic [9:0]  window_x_max;
  logic [9:0]  window_y_min;
  logic [9:0]  window_y_max;
  logic [13:0] window_band_low;
  logic [13:0] window_band_high;
  logic        window_configured;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_x_min      <= '0;
      window_x_max      <= '0;
      window_y_min      <= '0;
      window_y_max      <= '0;
      window_band_low   <= '0;
      window_band_high  <= '0;
      window_configured <= 1'b0;
    end else if (frame_first) begin
      window_x_min      <= cfg.x_min;
      window_x_max      <= cfg.x_max;
      window_y_min      <= cfg.y_min;
      window_y_max      <= cfg.y_max;
      window_band_low   <= cfg.band_low;
      window_band_high  <= cfg.band_high;
      window_configured <= configured;
    end
  end

  // frame state
  logic        active;
  logic [8:0]  last_index;
  logic [10:0] gap_count;
  logic        draining;

  logic       row_short;
  logic       row_closes;
  logic       fault_short;
  logic       end_by_row;
  logic       open_interrupted;
  logic       early;
  logic       accept;
  logic       frame_live;
  logic       fault_long;
  logic       fault_length;
  logic       label_enable;
  logic       end_by_pair;
  logic       window_end_here;
  logic [9:0] end_row;
  logic [8:0] end_index;

  assign row_short        = (row == 11'd0) ? (index < 10'd7) : (index < {1'b0, last_index});
  assign row_closes       = stage0_valid & row_start & active;
  assign fault_short      = row_closes & row_short;
  assign end_by_row       = row_closes & !row_short & (row == {1'b0, window_y_max});
  assign open_interrupted = row_closes & stage0_sof & !row_short & (row != {1'b0, window_y_max});

  // a west_sof that closes the window is by definition less than G_MIN after it
  assign early  = end_by_row | (gap_count != 11'd0) | (draining & !merge_idle) | extract_busy;
  assign accept = frame_first & configured & !early;

  assign frame_live   = stage0_sof ? accept : (active & !fault_short & !end_by_row);
  assign fault_long   = stage0_valid & frame_live & !row_start & (row == 11'd0) & (index == 10'd511);
  assign fault_length = stage0_valid & frame_live & !row_start & (row != 11'd0) & (index == {1'b0, last_index});
  assign label_enable = stage0_valid & frame_live & !fault_long & !fault_length;

  // the first pair of a frame is checked against the configuration it latches
  assign end_row   = stage0_sof ? cfg.y_max : window_y_max;
  assign end_index = stage0_sof ? cfg.x_max[9:1] : window_x_max[9:1];

  assign end_by_pair     = label_enable & (row_next == {1'b0, end_row}) & (index_next == {1'b0, end_index});
  assign window_end_here = end_by_row | end_by_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index      <= '0;
      row        <= '0;
      active     <= 1'b0;
      last_index <= '0;
      gap_count  <= '0;
      draining   <= 1'b0;
    end else begin
      if (stage0_valid) begin
        index  <= index_next;
        row    <= row_next;
        active <= label_enable & !end_by_pair;
      end

      if (row_closes & !row_short & (row == 11'd0)) begin
        last_index <= index[8:0];
      end

      if (window_end_here) begin
        gap_count <= GAP_RELOAD;
      end else if (gap_count != 11'd0) begin
        gap_count <= gap_count - 11'd1;
      end

      if (window_end_here) begin
        draining <= 1'b1;
      end else if (accept) begin
        draining <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cfg <= '0;
    end else if (accept) begin
      frame_cfg <= cfg;
    end
  end

  // drop pulses and flush of the interrupted frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_early        <= 1'b0;
      drop_long         <= 1'b0;
      drop_length       <= 1'b0;
      drop_open         <= 1'b0;
      drop_unconfigured <= 1'b0;
      flush             <= 1'b0;
    end else begin
      drop_early        <= frame_first & configured & early;
      drop_long         <= fault_long;
      drop_length       <= fault_short | fault_length;
      drop_open         <= open_interrupted;
      drop_unconfigured <= frame_first & !configured;
      flush             <= fault_short | fault_length | fault_long | open_interrupted;
    end
  end

  // stage 1
  logic        stage1_valid;
  logic        stage1_sof;
  logic        stage1_sol;
  logic        stage1_label_enable;
  logic        stage1_window_end;
  logic [27:0] stage1_height;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid        <= 1'b0;
      stage1_sof          <= 1'b0;
      stage1_sol          <= 1'b0;
      stage1_label_enable <= 1'b0;
      stage1_window_end   <= 1'b0;
      stage1_frame_start  <= 1'b0;
      row_read_enable     <= 1'b0;
      row_read_address    <= '0;
    end else begin
      stage1_valid        <= stage0_valid;
      stage1_sof          <= stage0_sof;
      stage1_sol          <= stage0_sol;
      stage1_label_enable <= label_enable;
      stage1_window_end   <= window_end_here;
      stage1_frame_start  <= accept;
      row_read_enable     <= label_enable;
      row_read_address    <= index_next[8:0] + 9'd2;
    end
  end

  always_ff @(posedge clk) begin
    stage1_height <= stage0_height;
  end

  // tip flags
  logic [10:0] pixel_even;
  logic [10:0] pixel_odd;
  logic        inside_even;
  logic        inside_odd;
  logic        inside_row;
  logic        band_even;
  logic        band_odd;
  logic [1:0]  tip;

  assign pixel_even  = {index, 1'b0};
  assign pixel_odd   = {index, 1'b1};
  assign inside_even = (pixel_even >= {1'b0, window_x_min}) & (pixel_even <= {1'b0, window_x_max});
  assign inside_odd  = (pixel_odd >= {1'b0, window_x_min}) & (pixel_odd <= {1'b0, window_x_max});
  assign inside_row  = (row >= {1'b0, window_y_min}) & (row <= {1'b0, window_y_max}) & window_configured;
  assign band_even   = (stage1_height[13:0] >= window_band_low) & (stage1_height[13:0] <= window_band_high);
  assign band_odd    = (stage1_height[27:14] >= window_band_low) & (stage1_height[27:14] <= window_band_high);
  assign tip         = {inside_odd & band_odd, inside_even & band_even} & {2{inside_row}};

  // stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid        <= 1'b0;
      stage2_sof          <= 1'b0;
      stage2_sol          <= 1'b0;
      stage2_tip          <= '0;
      stage2_label_enable <= 1'b0;
      stage2_frame_start  <= 1'b0;
      stage2_window_end   <= 1'b0;
    end else begin
      stage2_valid        <= stage1_valid;
      stage2_sof          <= stage1_sof;
      stage2_sol          <= stage1_sol;
      stage2_tip          <= tip;
      stage2_label_enable <= stage1_label_enable;
      stage2_frame_start  <= stage1_frame_start;
      stage2_window_end   <= stage1_window_end;
    end
  end

  always_ff @(posedge clk) begin
    stage2_height      <= stage1_height;
    stage2_index       <= index[8:0];
    stage2_row         <= row[9:0];
    stage2_first_row   <= (row == 11'd0);
    stage2_next_inside <= (index < {1'b0, last_index});
  end

endmodule
