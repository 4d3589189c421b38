module nalanda_cpl
  import cpl_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        west_valid,
  input  logic        west_sof,
  input  logic        west_sol,
  input  logic [27:0] west_height,

  output logic        east_valid,
  output logic        east_sof,
  output logic        east_sol,
  output logic [27:0] east_height,
  output logic [1:0]  east_tip,
  output logic [8:0]  east_label,

  output logic        rpt_valid,
  output logic        rpt_last,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  // configuration and status
  config_t     cfg;
  logic        configured;
  config_t     config_holding;
  logic        config_request;
  logic        config_acknowledge;
  logic        status_request;
  logic [17:0] status_data;
  logic        status_acknowledge;

  // ingest to labeler
  config_t     frame_cfg;
  logic        drop_early;
  logic        drop_long;
  logic        drop_length;
  logic        drop_open;
  logic        drop_unconfigured;
  logic        row_read_enable;
  logic [8:0]  row_read_address;
  logic        stage1_frame_start;
  logic        flush;
  logic        stage2_valid;
  logic        stage2_sof;
  logic        stage2_sol;
  logic [27:0] stage2_height;
  logic [1:0]  stage2_tip;
  logic        stage2_label_enable;
  logic        stage2_frame_start;
  logic        stage2_window_end;
  logic [8:0]  stage2_index;
  logic [9:0]  stage2_row;
  logic        stage2_first_row;
  logic        stage2_next_inside;

  // labeler to merge, stats and pass-through
  logic        stage3_valid;
  logic        stage3_sof;
  logic        stage3_sol;
  logic [27:0] stage3_height;
  logic [1:0]  stage3_tip;
  logic        stage3_labeled;
  logic [8:0]  stage3_label;
  logic [1:0]  stage3_mask;
  logic        stage3_new;
  logic        stage3_continue;
  logic        stage3_enable;
  logic        stage3_frame_start;
  logic        stage3_window_end;
  logic [8:0]  stage3_index;
  logic [9:0]  stage3_row;
  logic        stage3_event_valid;
  logic [8:0]  stage3_event_label;

  // frame result
  logic [9:0]  label_count;
  logic        flag_label_exhausted;
  logic        flag_merge_overflow;
  logic        flag_oversize;
  logic        fold_oversize;
  logic        window_end;
  logic        merge_idle;

  // extraction memory access
  logic        extract_busy;
  logic        extract_active;
  logic        ext_parent_rd_en;
  logic [8:0]  ext_parent_rd_addr;
  logic [8:0]  ext_parent;
  logic        ext_record_rd_en;
  logic [8:0]  ext_record_rd_addr;
  logic [63:0] ext_record;
  logic        ext_record_wr_en;
  logic [8:0]  ext_record_wr_addr;
  logic [63:0] ext_record_wr_data;

  // extraction result
  logic             drop_busy;
  logic             tips_done;
  logic [9:0]       tip_count;
  logic [10:0]      center_x2;
  logic [10:0]      center_y2;
  logic [7:0][8:0]  extreme_index;
  logic [7:0][31:0] extreme_tip;
  logic [13:0]      result_copl_limit;
  logic [13:0]      result_lift_limit;
  logic [2:0]       result_flags;

  // tip store
  logic         tip_wr_en;
  logic [8:0]   tip_wr_index;
  logic [31:0]  tip_wr_data;
  logic         tip_rd_en;
  logic [5:0]   tip_rd_addr;
  logic [255:0] tip_rd_data;

  // search result and report access
  logic               search_done;
  logic [2:0]         result_status;
  logic [4:0]         result_passes;
  logic               result_plane;
  logic signed [15:0] result_max_lift;
  logic [2:0][8:0]    result_vertex_index;
  logic               report_rd_en;
  logic [5:0]         report_rd_addr;
  logic [255:0]       report_rd_data;
  logic               report_lane_active;
  logic               report_lane_valid;
  logic [31:0]        report_lane_tip;
  logic signed [15:0] report_lane_lift;
  logic               report_busy;

  // reset synchronisers
  cpl_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  cpl_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // configuration ring
  cpl_ring u_ring (
    .clk                (ring_clk),
    .rst_n              (ring_reset_n),
    .ring_si            (ring_si),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_so            (ring_so),
    .config_request     (config_request),
    .config_holding     (config_holding),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  cpl_config_cdc u_config_cdc (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .config_request       (config_request),
    .config_holding       (config_holding),
    .config_acknowledge   (config_acknowledge),
    .cfg                  (cfg),
    .configured           (configured),
    .drop_early           (drop_early),
    .drop_long            (drop_long),
    .drop_length          (drop_length),
    .drop_open            (drop_open),
    .drop_busy            (drop_busy),
    .drop_unconfigured    (drop_unconfigured),
    .flags_valid          (window_end | fold_oversize),
    .flag_label_exhausted (flag_label_exhausted),
    .flag_merge_overflow  (flag_merge_overflow),
    .flag_oversize        (flag_oversize | fold_oversize),
    .status_request       (status_request),
    .status_data          (status_data),
    .status_acknowledge   (status_acknowledge)
  );

  // front end
  cpl_ingest u_ingest (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .west_valid          (west_valid),
    .west_sof            (west_sof),
    .west_sol            (west_sol),
    .west_height         (west_height),
    .cfg                 (cfg),
    .configured          (configured),
    .merge_idle          (merge_idle),
    .extract_busy        (extract_busy),
    .frame_cfg           (frame_cfg),
    .drop_early          (drop_early),
    .drop_long           (drop_long),
    .drop_length         (drop_length),
    .drop_open           (drop_open),
    .drop_unconfigured   (drop_unconfigured),
    .row_read_enable     (row_read_enable),
    .row_read_address    (row_read_address),
    .stage1_frame_start  (stage1_frame_start),
    .flush               (flush),
    .stage2_valid        (stage2_valid),
    .stage2_sof          (stage2_sof),
    .stage2_sol          (stage2_sol),
    .stage2_height       (stage2_height),
    .stage2_tip          (stage2_tip),
    .stage2_label_enable (stage2_label_enable),
    .stage2_frame_start  (stage2_frame_start),
    .stage2_window_end   (stage2_window_end),
    .stage2_index        (stage2_index),
    .stage2_row          (stage2_row),
    .stage2_first_row    (stage2_first_row),
    .stage2_next_inside  (stage2_next_inside)
  );

  cpl_labeler u_labeler (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .row_read_enable      (row_read_enable),
    .row_read_address     (row_read_address),
    .stage1_frame_start   (stage1_frame_start),
    .flush                (flush),
    .stage2_valid         (stage2_valid),
    .stage2_sof           (stage2_sof),
    .stage2_sol           (stage2_sol),
    .stage2_height        (stage2_height),
    .stage2_tip           (stage2_tip),
    .stage2_label_enable  (stage2_label_enable),
    .stage2_frame_start   (stage2_frame_start),
    .stage2_window_end    (stage2_window_end),
    .stage2_index         (stage2_index),
    .stage2_row           (stage2_row),
    .stage2_first_row     (stage2_first_row),
    .stage2_next_inside   (stage2_next_inside),
    .stage3_valid         (stage3_valid),
    .stage3_sof           (stage3_sof),
    .stage3_sol           (stage3_sol),
    .stage3_height        (stage3_height),
    .stage3_tip           (stage3_tip),
    .stage3_labeled       (stage3_labeled),
    .stage3_label         (stage3_label),
    .stage3_mask          (stage3_mask),
    .stage3_new           (stage3_new),
    .stage3_continue      (stage3_continue),
    .stage3_enable        (stage3_enable),
    .stage3_frame_start   (stage3_frame_start),
    .stage3_window_end    (stage3_window_end),
    .stage3_index         (stage3_index),
    .stage3_row           (stage3_row),
    .stage3_event_valid   (stage3_event_valid),
    .stage3_event_label   (stage3_event_label),
    .label_count          (label_count),
    .flag_label_exhausted (flag_label_exhausted)
  );

  cpl_merge u_merge (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .flush               (flush),
    .stage3_valid        (stage3_valid),
    .stage3_new          (stage3_new),
    .stage3_label        (stage3_label),
    .stage3_frame_start  (stage3_frame_start),
    .stage3_event_valid  (stage3_event_valid),
    .stage3_event_label  (stage3_event_label),
    .extract_active      (extract_active),
    .ext_parent_rd_en    (ext_parent_rd_en),
    .ext_parent_rd_addr  (ext_parent_rd_addr),
    .ext_parent          (ext_parent),
    .merge_idle          (merge_idle),
    .flag_merge_overflow (flag_merge_overflow)
  );

  cpl_stats u_stats (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .flush              (flush),
    .stage3_valid       (stage3_valid),
    .stage3_labeled     (stage3_labeled),
    .stage3_label       (stage3_label),
    .stage3_mask        (stage3_mask),
    .stage3_new         (stage3_new),
    .stage3_continue    (stage3_continue),
    .stage3_enable      (stage3_enable),
    .stage3_frame_start (stage3_frame_start),
    .stage3_window_end  (stage3_window_end),
    .stage3_index       (stage3_index),
    .stage3_row         (stage3_row),
    .stage3_height      (stage3_height),
    .extract_active     (extract_active),
    .ext_record_rd_en   (ext_record_rd_en),
    .ext_record_rd_addr (ext_record_rd_addr),
    .ext_record         (ext_record),
    .ext_record_wr_en   (ext_record_wr_en),
    .ext_record_wr_addr (ext_record_wr_addr),
    .ext_record_wr_data (ext_record_wr_data),
    .window_end         (window_end),
    .flag_oversize      (flag_oversize)
  );

  cpl_passthrough u_passthrough (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .stage3_valid   (stage3_valid),
    .stage3_sof     (stage3_sof),
    .stage3_sol     (stage3_sol),
    .stage3_height  (stage3_height),
    .stage3_tip     (stage3_tip),
    .stage3_labeled (stage3_labeled),
    .stage3_label   (stage3_label),
    .east_valid     (east_valid),
    .east_sof       (east_sof),
    .east_sol       (east_sol),
    .east_height    (east_height),
    .east_tip       (east_tip),
    .east_label     (east_label)
  );

  // extraction
  cpl_extract u_extract (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .window_end           (window_end),
    .label_count          (label_count),
    .flag_label_exhausted (flag_label_exhausted),
    .flag_merge_overflow  (flag_merge_overflow),
    .flag_oversize        (flag_oversize),
    .frame_cfg            (frame_cfg),
    .merge_idle           (merge_idle),
    .report_busy          (report_busy),
    .ext_parent_rd_en     (ext_parent_rd_en),
    .ext_parent_rd_addr   (ext_parent_rd_addr),
    .ext_parent           (ext_parent),
    .ext_record_rd_en     (ext_record_rd_en),
    .ext_record_rd_addr   (ext_record_rd_addr),
    .ext_record           (ext_record),
    .ext_record_wr_en     (ext_record_wr_en),
    .ext_record_wr_addr   (ext_record_wr_addr),
    .ext_record_wr_data   (ext_record_wr_data),
    .tip_wr_en            (tip_wr_en),
    .tip_wr_index         (tip_wr_index),
    .tip_wr_data          (tip_wr_data),
    .extract_busy         (extract_busy),
    .extract_active       (extract_active),
    .drop_busy            (drop_busy),
    .tips_done            (tips_done),
    .tip_count            (tip_count),
    .center_x2            (center_x2),
    .center_y2            (center_y2),
    .extreme_index        (extreme_index),
    .extreme_tip          (extreme_tip),
    .result_copl_limit    (result_copl_limit),
    .result_lift_limit    (result_lift_limit),
    .result_flags         (result_flags),
    .fold_oversize        (fold_oversize)
  );

  cpl_tipstore u_tipstore (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .tip_wr_en    (tip_wr_en),
    .tip_wr_index (tip_wr_index),
    .tip_wr_data  (tip_wr_data),
    .tip_rd_en    (tip_rd_en),
    .tip_rd_addr  (tip_rd_addr),
    .tip_rd_data  (tip_rd_data)
  );

  // search and report
  cpl_search u_search (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .tips_done           (tips_done),
    .tip_count           (tip_count),
    .center_x2           (center_x2),
    .center_y2           (center_y2),
    .extreme_index       (extreme_index),
    .extreme_tip         (extreme_tip),
    .tip_rd_en           (tip_rd_en),
    .tip_rd_addr         (tip_rd_addr),
    .tip_rd_data         (tip_rd_data),
    .search_done         (search_done),
    .result_status       (result_status),
    .result_passes       (result_passes),
    .result_plane        (result_plane),
    .result_max_lift     (result_max_lift),
    .result_vertex_index (result_vertex_index),
    .report_rd_en        (report_rd_en),
    .report_rd_addr      (report_rd_addr),
    .report_rd_data      (report_rd_data),
    .report_lane_active  (report_lane_active),
    .report_lane_valid   (report_lane_valid),
    .report_lane_tip     (report_lane_tip),
    .report_lane_lift    (report_lane_lift)
  );

  cpl_report u_report (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .tips_done           (tips_done),
    .tip_count           (tip_count),
    .center_x2           (center_x2),
    .center_y2           (center_y2),
    .result_copl_limit   (result_copl_limit),
    .result_lift_limit   (result_lift_limit),
    .result_flags        (result_flags),
    .search_done         (search_done),
    .result_status       (result_status),
    .result_passes       (result_passes),
    .result_plane        (result_plane),
    .result_max_lift     (result_max_lift),
    .result_vertex_index (result_vertex_index),
    .report_rd_en        (report_rd_en),
    .report_rd_addr      (report_rd_addr),
    .report_rd_data      (report_rd_data),
    .report_lane_active  (report_lane_active),
    .report_lane_valid   (report_lane_valid),
    .report_lane_tip     (report_lane_tip),
    .report_lane_lift    (report_lane_lift),
    .rpt_ready           (rpt_ready),
    .rpt_valid           (rpt_valid),
    .rpt_data            (rpt_data),
    .rpt_last            (rpt_last),
    .report_busy         (report_busy)
  );

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan   = ^{scan_in, scan_ring_in};
  assign scan_out      = 8'd0;
  assign scan_ring_out = 1'b0;

endmodule
