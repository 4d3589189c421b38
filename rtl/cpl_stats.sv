module cpl_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        stage3_valid,
  input  logic        stage3_labeled,
  input  logic [8:0]  stage3_label,
  input  logic [1:0]  stage3_mask,
  input  logic        stage3_new,
  input  logic        stage3_continue,
  input  logic        stage3_enable,
  input  logic        stage3_frame_start,
  input  logic        stage3_window_end,
  input  logic [8:0]  stage3_index,
  input  logic [9:0]  stage3_row,
  input  logic [27:0] stage3_height,

  input  logic        extract_active,
  input  logic        ext_record_rd_en,
  input  logic [8:0]  ext_record_rd_addr,
  output logic [63:0] ext_record,
  input  logic        ext_record_wr_en,
  input  logic [8:0]  ext_record_wr_addr,
  input  logic [63:0] ext_record_wr_data,

  output logic        window_end,
  output logic        flag_oversize
);

  // pair contribution
  logic        joins;
  logic        extending;
  logic [1:0]  pair_count;
  logic [10:0] pair_x_sum;
  logic [10:0] pair_y_sum;
  logic [13:0] height_even;
  logic [13:0] height_odd;
  logic [13:0] pair_peak;

  assign joins     = stage3_enable & stage3_labeled;
  assign extending = joins & stage3_continue;

  assign pair_count  = {1'b0, stage3_mask[0]} + {1'b0, stage3_mask[1]};
  assign height_even = stage3_height[13:0] & {14{stage3_mask[0]}};
  assign height_odd  = stage3_height[27:14] & {14{stage3_mask[1]}};
  assign pair_peak   = (height_odd > height_even) ? height_odd : height_even;

  always_comb begin
    case (stage3_mask)
      2'b01:   pair_x_sum = {1'b0, stage3_index, 1'b0};
      2'b10:   pair_x_sum = {1'b0, stage3_index, 1'b1};
      default: pair_x_sum = {stage3_index, 2'b01};
    endcase
    if (stage3_mask == 2'b11) begin
      pair_y_sum = {stage3_row, 1'b0};
    end else begin
      pair_y_sum = {1'b0, stage3_row};
    end
  end

  // run accumulator
  logic        run_valid;
  logic        run_new;
  logic [8:0]  run_label;
  logic [10:0] run_count;
  logic [19:0] run_x_sum;
  logic [19:0] run_y_sum;
  logic [13:0] run_peak;
  logic        run_flush;
  logic        run_emit;

  // the window end pair may itself open a run, so its run leaves one cycle later
  assign run_emit = run_valid & (run_flush | (stage3_valid & !extending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      run_flush <= 1'b0;
    end else begin
      run_flush <= stage3_window_end;
      if (flush | run_flush) begin
        run_valid <= 1'b0;
      end else if (stage3_valid) begin
        run_valid <= joins;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (extending) begin
      run_count <= run_count + {9'd0, pair_count};
      run_x_sum <= run_x_sum + {9'd0, pair_x_sum};
      run_y_sum <= run_y_sum + {9'd0, pair_y_sum};
      if (pair_peak > run_peak) begin
        run_peak <= pair_peak;
      end
    end else if (joins) begin
      run_new   <= stage3_new;
      run_label <= stage3_label;
      run_count <= {9'd0, pair_count};
      run_x_sum <= {9'd0, pair_x_sum};
      run_y_sum <= {9'd0, pair_y_sum};
      run_peak  <= pair_peak;
    end
  end

  // record update: the accumulator's label is read every cycle a run is open,
  // so a run that closes in cycle t has its record in cycle t+2, where it is
  // added and written. The last two results are kept, because a read sampled in
  // the same cycle as a write, or in the cycle before, returns the old record.
  logic        fetch_valid;
  logic        fetch_marker;
  logic        fetch_new;
  logic [8:0]  fetch_label;
  logic [10:0] fetch_count;
  logic [19:0] fetch_x_sum;
  logic [19:0] fetch_y_sum;
  logic [13:0] fetch_peak;

  logic        update_valid;
  logic        update_marker;
  logic        update_new;
  logic [8:0]  update_label;
  logic [10:0] update_count;
  logic [19:0] update_x_sum;
  logic [19:0] update_y_sum;
  logic [13:0] update_peak;
  logic        update_from_recent;
  logic        update_from_older;

  logic        recent_valid;
  logic        recent_marker;
  logic [8:0]  recent_label;
  logic [63:0] recent_record;
  logic [63:0] older_record;
  logic [63:0] update_record;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid        <= 1'b0;
      fetch_marker       <= 1'b0;
      update_valid       <= 1'b0;
      update_marker      <= 1'b0;
      update_from_recent <= 1'b0;
      update_from_older  <= 1'b0;
      recent_valid       <= 1'b0;
      recent_marker      <= 1'b0;
      window_end         <= 1'b0;
    end else if (flush) begin
      fetch_valid        <= 1'b0;
      fetch_marker       <= 1'b0;
      update_valid       <= 1'b0;
      update_marker      <= 1'b0;
      update_from_recent <= 1'b0;
      update_from_older  <= 1'b0;
      recent_valid       <= 1'b0;
      recent_marker      <= 1'b0;
      window_end         <= 1'b0;
    end else begin
      fetch_valid        <= run_emit;
      fetch_marker       <= run_flush;
      update_valid       <= fetch_valid;
      update_marker      <= fetch_marker;
      update_from_recent <= update_valid & (update_label == fetch_label);
      update_from_older  <= recent_valid & (recent_label == fetch_label);
      recent_valid       <= update_valid;
      recent_marker      <= update_marker;
      window_end         <= recent_marker;
    end
  end

  always_ff @(posedge clk) begin
    fetch_new    <= run_new;
    fetch_label  <= run_label;
    fetch_count  <= run_count;
    fetch_x_sum  <= run_x_sum;
    fetch_y_sum  <= run_y_sum;
    fetch_peak   <= run_peak;
    update_new   <= fetch_new;
    update_label <= fetch_label;
    update_count <= fetch_count;
    update_x_sum <= fetch_x_sum;
    update_y_sum <= fetch_y_sum;
    update_peak  <= fetch_peak;
  end

  // memories: extraction owns both ports while extract_active is high
  logic        read_enable;
  logic [8:0]  read_address;
  logic        write_enable;
  logic [8:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic [31:0] lo_unused_data;
  logic [31:0] hi_unused_data;

  assign read_enable   = extract_active ? ext_record_rd_en : (run_valid & !run_new);
  assign read_address  = extract_active ? ext_record_rd_addr : run_label;
  assign write_enable  = extract_active ? ext_record_wr_en : update_valid;
  assign write_address = extract_active ? ext_record_wr_addr : update_label;
  assign write_data    = extract_active ? ext_record_wr_data : update_record;

  cpl_sram_2p_512x32 u_stats_lo (
    .clk     (clk),
    .a_en    (read_enable),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata (32'd0),
    .a_rdata (read_data[31:0]),
    .b_en    (write_enable),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (write_data[31:0]),
    .b_rdata (lo_unused_data)
  );

  cpl_sram_2p_512x32 u_stats_hi (
    .clk     (clk),
    .a_en    (read_enable),
    .a_we    (1'b0),
    .a_addr  (read_address),
    .a_wdata (32'd0),
    .a_rdata (read_data[63:32]),
    .b_en    (write_enable),
    .b_we    (1'b1),
    .b_addr  (write_address),
    .b_wdata (write_data[63:32]),
    .b_rdata (hi_unused_data)
  );

  assign ext_record = read_data;

  // add the run into the newest copy of the record
  logic [63:0] base;
  logic [11:0] count_sum;
  logic [9:0]  count_new;
  logic [19:0] x_sum_new;
  logic [19:0] y_sum_new;
  logic [13:0] peak_new;
  logic        reaches_limit;

  always_comb begin
    if (update_new) begin
      base = '0;
    end else if (update_from_recent) begin
      base = recent_record;
    end else if (update_from_older) begin
      base = older_record;
    end else begin
      base = read_data;
    end
  end

  assign count_sum     = {2'd0, base[9:0]} + {1'b0, update_count};
  assign reaches_limit = (count_sum >= 12'd1023);
  assign count_new     = reaches_limit ? 10'd1023 : count_sum[9:0];
  assign x_sum_new     = base[29:10] + update_x_sum;
  assign y_sum_new     = base[49:30] + update_y_sum;
  assign peak_new      = (update_peak > base[63:50]) ? update_peak : base[63:50];
  assign update_record = {peak_new, y_sum_new, x_sum_new, count_new};

  always_ff @(posedge clk) begin
    recent_label  <= update_label;
    recent_record <= update_record;
    older_record  <= recent_record;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_oversize <= 1'b0;
    end else if (stage3_frame_start) begin
      flag_oversize <= 1'b0;
    end else if (update_valid & reaches_limit) begin
      flag_oversize <= 1'b1;
    end
  end

endmodule
