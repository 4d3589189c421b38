module cpl_report (
  input  logic                clk,
  input  logic                rst_n,

  // extraction result
  input  logic                tips_done,
  input  logic [9:0]          tip_count,
  input  logic [10:0]         center_x2,
  input  logic [10:0]         center_y2,
  input  logic [13:0]         result_copl_limit,
  input  logic [13:0]         result_lift_limit,
  input  logic [2:0]          result_flags,

  // search result
  input  logic                search_done,
  input  logic [2:0]          result_status,
  input  logic [4:0]          result_passes,
  input  logic                result_plane,
  input  logic signed [15:0]  result_max_lift,
  input  logic [2:0][8:0]     result_vertex_index,

  // tip store and lane 0, through the search
  output logic                report_rd_en,
  output logic [5:0]          report_rd_addr,
  input  logic [255:0]        report_rd_data,
  output logic                report_lane_active,
  output logic                report_lane_valid,
  output logic [31:0]         report_lane_tip,
  input  logic signed [15:0]  report_lane_lift,

  // report stream
  input  logic                rpt_ready,
  output logic                rpt_valid,
  output logic [31:0]         rpt_data,
  output logic                rpt_last,
  output logic                report_busy
);

  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    HEADER_0,
    HEADER_1,
    TIP_A,
    TIP_B
  } phase_t;

  function automatic logic signed [13:0] saturate(input logic signed [15:0] lift);
    if (lift > 16'sd8191) begin
      return 14'sd8191;
    end else if (lift < -16'sd8192) begin
      return -14'sd8192;
    end
    return lift[13:0];
  endfunction

  phase_t              phase;
  logic [9:0]          issue_tip;
  logic [2:0]          outstanding;
  logic                issue;
  logic                pop;
  logic [2:0]          data_valid;
  logic [2:0]          lift_valid;
  logic [3:0][2:0]     data_slot;

  logic [31:0]         tip_fifo [DEPTH];
  logic signed [13:0]  lift_fifo [DEPTH];
  logic [1:0]          tip_write;
  logic [1:0]          tip_read;
  logic [2:0]          tip_level;
  logic [1:0]          lift_write;
  logic [1:0]          lift_read;
  logic [2:0]          lift_level;

  logic [9:0]          out_tip;
  logic signed [13:0]  coplanarity;
  logic                verdict;
  logic                part_pass;
  logic signed [13:0]  lift;
  logic                tip_fails;
  logic                vertex;
  logic                load;
  logic                available;
  logic [31:0]         word;
  logic                word_last;

  // header fields
  assign coplanarity = result_plane ? saturate(result_max_lift) : 14'sd0;
  assign verdict = (result_status == 3'd0) && (result_flags == 3'b000);
  assign part_pass = verdict
                     && ($signed({coplanarity[13], coplanarity}) <= $signed({1'b0, result_copl_limit}))
                     && ($signed({coplanarity[13], coplanarity}) <= $signed({1'b0, result_lift_limit}));

  // tip fetch, one tip a request, limited by the free FIFO entries
  assign issue = (phase != IDLE) && (issue_tip != tip_count) && (outstanding != 3'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_tip <= '0;
      outstanding <= '0;
      report_rd_en <= 1'b0;
      data_valid <= '0;
      lift_valid <= '0;
    end else begin
      report_rd_en <= issue;
      if (phase == IDLE) begin
        issue_tip <= '0;
      end else if (issue) begin
        issue_tip <= issue_tip + 1'b1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(pop && (phase == TIP_B));
      data_valid <= {data_valid[1:0], report_rd_en};
      lift_valid <= {lift_valid[1:0], report_lane_valid};
    end
  end

  always_ff @(posedge clk) begin
    report_rd_addr <= issue_tip[8:3];
    data_slot <= {data_slot[2:0], issue_tip[2:0]};
  end

  // the search registers the request once more, so data arrives three cycles on
  assign report_lane_valid = data_valid[2];
  assign report_lane_tip = report_rd_data[32*data_slot[3] +: 32];

  assign lift = result_plane ? saturate(report_lane_lift) : 14'sd0;

  // tip words and lifts wait in two small FIFOs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tip_write <= '0;
      tip_read <= '0;
      tip_level <= '0;
      lift_write <= '0;
      lift_read <= '0;
      lift_level <= '0;
    end else begin
      if (report_lane_valid) begin
        tip_write <= tip_write + 1'b1;
      end
      if (pop && (phase == TIP_A)) begin
        tip_read <= tip_read + 1'b1;
      end
      tip_level <= tip_level + 3'(report_lane_valid) - 3'(pop && (phase == TIP_A));
      if (lift_valid[2]) begin
        lift_write <= lift_write + 1'b1;
      end
      if (pop && (phase == TIP_B)) begin
        lift_read <= lift_read + 1'b1;
      end
      lift_level <= lift_level + 3'(lift_valid[2]) - 3'(pop && (phase == TIP_B));
    end
  end

  always_ff @(posedge clk) begin
    if (report_lane_valid) begin
      tip_fifo[tip_write] <= report_lane_tip;
    end
    if (lift_valid[2]) begin
      lift_fifo[lift_write] <= lift;
    end
  end

  // output word
  assign tip_fails = verdict && ($signed({lift_fifo[lift_read][13], lift_fifo[lift_read]})
                                 > $signed({1'b0, result_lift_limit}));
  assign vertex = result_plane && ((out_tip[8:0] == result_vertex_index[0])
                                   || (out_tip[8:0] == result_vertex_index[1])
                                   || (out_tip[8:0] == result_vertex_index[2]));

  always_comb begin
    word = '0;
    word_last = 1'b0;
    available = 1'b0;
    case (phase)
      HEADER_0: begin
        available = 1'b1;
        word = {5'd0, result_flags, result_status, result_passes, part_pass, verdict, coplanarity};
      end
      HEADER_1: begin
        available = 1'b1;
        word = {center_y2, center_x2, tip_count};
        word_last = (tip_count == 10'd0);
      end
      TIP_A: begin
        available = (tip_level != 3'd0);
        word = tip_fifo[tip_read];
      end
      TIP_B: begin
        available = (lift_level != 3'd0);
        word = {7'd0, out_tip[8:0], vertex, tip_fails, lift_fifo[lift_read]};
        word_last = (out_tip + 10'd1 == tip_count);
      end
      default: begin
      end
    endcase
  end

  assign load = !rpt_valid || rpt_ready;
  assign pop = load && available;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      out_tip <= '0;
      rpt_valid <= 1'b0;
      rpt_last <= 1'b0;
      report_busy <= 1'b0;
      report_lane_active <= 1'b0;
    end else begin
      if (tips_done) begin
        report_busy <= 1'b1;
      end else if (rpt_valid && rpt_ready && rpt_last) begin
        report_busy <= 1'b0;
        report_lane_active <= 1'b0;
      end
      if (load) begin
        rpt_valid <= available;
        rpt_last <= word_last;
      end
      case (phase)
        IDLE: begin
          out_tip <= '0;
          if (search_done) begin
            report_lane_active <= 1'b1;
            phase <= HEADER_0;
          end
        end
        HEADER_0: begin
          if (pop) begin
            phase <= HEADER_1;
          end
        end
        HEADER_1: begin
          if (pop) begin
            phase <= (tip_count == 10'd0) ? IDLE : TIP_A;
          end
        end
        TIP_A: begin
          if (pop) begin
            phase <= TIP_B;
          end
        end
        default: begin
          if (pop) begin
            out_tip <= out_tip + 1'b1;
            phase <= word_last ? IDLE : TIP_A;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load && available) begin
      rpt_data <= word;
    end
  end

endmodule
