module cpl_ring
  import cpl_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_si,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_so,

  output logic        config_request,
  output config_t     config_holding,
  input  logic        config_acknowledge,

  input  logic        status_request,
  input  logic [17:0] status_data,
  output logic        status_acknowledge
);

  logic [128:0] chain;
  logic         written;
  logic         acknowledge_sync;
  logic         acknowledge_previous;
  logic         status_request_sync;
  logic [17:0]  snapshot;
  logic [1:0]   snapshots_fresh;

  logic         update;
  logic         idle;
  logic         accept;
  logic         capture;
  logic         snapshot_configured;
  logic         repeat_transfer;

  // handshake synchronisers
  // the acknowledge reads busy in reset, so no update is accepted before the
  // core's real acknowledge has been seen low, and an update during a ring
  // reset cannot copy the cleared chain into the holding registers
  cpl_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (acknowledge_sync)
  );

  cpl_sync #(.RESET_VALUE(1'b0)) u_sync_status_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (status_request),
    .q     (status_request_sync)
  );

  // update decode
  // the handshake counts as idle only once the acknowledge has read low on two
  // edges; a core reset can leave the core loading from a request that has
  // just fallen, and the extra cycle keeps the holding registers still until
  // that load is done
  assign update              = ring_update && !ring_shift;
  assign idle                = !config_request && !acknowledge_sync && !acknowledge_previous;
  assign accept              = update && idle;
  assign snapshot_configured = snapshot[8];

  // a repeat needs two snapshots begun after the last transfer ended, since
  // the first may have been taken before the core loaded
  assign repeat_transfer = idle && !update && written && snapshots_fresh[1] && !snapshot_configured;

  // shift chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else if (ring_shift) begin
      chain <= {ring_si, chain[128:1]};
    end else if (ring_update) begin
      chain[128:110] <= {snapshot[17:9], !idle, snapshot[8:0]};
    end
  end

  assign ring_so = chain[0];

  // holding registers keep their value through a ring reset
  always_ff @(posedge clk) begin
    if (accept) begin
      config_holding <= chain[109:0];
    end
  end

  // configuration handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written              <= 1'b0;
      config_request       <= 1'b0;
      acknowledge_previous <= 1'b1;
    end else begin
      acknowledge_previous <= acknowledge_sync;

      if (accept) begin
        written <= 1'b1;
      end

      if (accept || repeat_transfer) begin
        config_request <= 1'b1;
      end else if (acknowledge_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // status handshake
  assign capture = status_request_sync && !status_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_acknowledge <= 1'b0;
      snapshot           <= '0;
    end else if (capture) begin
      status_acknowledge <= 1'b1;
      snapshot           <= status_data;
    end else if (!status_request_sync) begin
      status_acknowledge <= 1'b0;
    end
  end

  // snapshot age
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshots_fresh <= 2'd0;
    end else if (config_request) begin
      snapshots_fresh <= 2'd0;
    end else if (capture && !snapshots_fresh[1]) begin
      snapshots_fresh <= snapshots_fresh + 2'd1;
    end
  end

endmodule
