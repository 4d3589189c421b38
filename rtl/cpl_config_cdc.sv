module cpl_config_cdc
  import cpl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        config_request,
  input  config_t     config_holding,
  output logic        config_acknowledge,
  output config_t     cfg,
  output logic        configured,

  input  logic        drop_early,
  input  logic        drop_long,
  input  logic        drop_length,
  input  logic        drop_open,
  input  logic        drop_busy,
  input  logic        drop_unconfigured,
  input  logic        flags_valid,
  input  logic        flag_label_exhausted,
  input  logic        flag_merge_overflow,
  input  logic        flag_oversize,

  output logic        status_request,
  output logic [17:0] status_data,
  input  logic        status_acknowledge
);

  logic       request_sync;
  logic       load;
  logic [7:0] frames_dropped;
  logic [5:0] drop_sticky;
  logic [2:0] flag_sticky;
  logic [5:0] drops;
  logic [2:0] drop_count;
  logic [8:0] dropped_sum;
  logic       status_acknowledge_sync;
  logic       status_start;
  logic [7:0] status_holdoff;

  // configuration handshake
  cpl_sync #(.RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_request),
    .q     (request_sync)
  );

  assign load = request_sync && !config_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg                <= '0;
      configured         <= 1'b0;
      config_acknowledge <= 1'b0;
    end else if (load) begin
      cfg                <= config_holding;
      configured         <= 1'b1;
      config_acknowledge <= 1'b1;
    end else if (!request_sync) begin
      config_acknowledge <= 1'b0;
    end
  end

  // drop counter and sticky bits
  assign drops = {drop_unconfigured, drop_busy, drop_open, drop_length, drop_long, drop_early};

  always_comb begin
    drop_count = 3'd0;
    for (int i = 0; i < 6; i++) begin
      drop_count = drop_count + {2'd0, drops[i]};
    end
  end

  assign dropped_sum = {1'b0, frames_dropped} + {6'd0, drop_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_dropped <= 8'd0;
      drop_sticky    <= 6'd0;
      flag_sticky    <= 3'd0;
    end else begin
      frames_dropped <= dropped_sum[8] ? 8'd255 : dropped_sum[7:0];
      drop_sticky    <= drop_sticky | drops;
      if (flags_valid) begin
        flag_sticky <= flag_sticky | {flag_oversize, flag_merge_overflow, flag_label_exhausted};
      end
    end
  end

  // status handshake
  // the acknowledge reads busy out of reset
  cpl_sync #(.RESET_VALUE(1'b1)) u_sync_status_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_acknowledge),
    .q     (status_acknowledge_sync)
  );

  // a request cut by a core reset can still be captured by the ring up to two
  // ring cycles later, and a new request raised before that would put a second
  // pair of edges into the loop for good; no request is raised for 256 core
  // cycles after the reset (2.2 us at 115 MHz, 80 ns needed at 25 MHz)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_holdoff <= 8'd0;
    end else if (status_holdoff != 8'd255) begin
      status_holdoff <= status_holdoff + 8'd1;
    end
  end

  assign status_start = !status_request && !status_acknowledge_sync && (status_holdoff == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= 1'b1;
    end else if (status_request && status_acknowledge_sync) begin
      status_request <= 1'b0;
    end
  end

  // held from the request until the next one: no reset, so a core reset
  // never moves it under a capture
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_data <= {flag_sticky, drop_sticky, configured, frames_dropped};
    end
  end

endmodule
