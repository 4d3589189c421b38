`timescale 1ns/1ps

module scan_shift_tb;

  // cycle counts and window from scripts/scan_shift.py
  `include "scan_chains.svh"

  localparam int CHAINS = 9;
  localparam int RING = 8;
  localparam int CYCLES = (CORE_CYCLES > RING_CYCLES) ? CORE_CYCLES : RING_CYCLES;

  // ports
  logic        core_clk = 0, ring_clk = 0;
  logic        core_rst_n = 1, ring_rst_n = 1;
  logic        scan_en = 1, test_mode = 1;
  logic [7:0]  scan_in = '0;
  logic        scan_ring_in = 0;
  wire  [7:0]  scan_out;
  wire         scan_ring_out;
  wire         east_valid, east_sof, east_sol;
  wire  [27:0] east_height;
  wire  [1:0]  east_tip;
  wire  [8:0]  east_label;
  wire         rpt_valid, rpt_last;
  wire  [31:0] rpt_data;
  wire         ring_so;

  nalanda_cpl dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .west_valid    (1'b0),
    .west_sof      (1'b0),
    .west_sol      (1'b0),
    .west_height   (28'd0),
    .east_valid    (east_valid),
    .east_sof      (east_sof),
    .east_sol      (east_sol),
    .east_height   (east_height),
    .east_tip      (east_tip),
    .east_label    (east_label),
    .rpt_valid     (rpt_valid),
    .rpt_last      (rpt_last),
    .rpt_data      (rpt_data),
    .rpt_ready     (1'b0),
    .ring_si       (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_so       (ring_so),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_ring_in),
    .scan_ring_out (scan_ring_out)
  );

  // two unrelated shift clocks near 25 MHz
  always #20 core_clk = !core_clk;
  always #23 ring_clk = !ring_clk;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  bit core_done, ring_done;

  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // the bit sent on one falling edge is on scan_out after as many rising edges as the chain has flops
  initial begin : core_shift
    bit [31:0] state [8];
    foreach (state[chain]) state[chain] = 32'h2545_f491 * (chain + 3);
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 8; chain++) begin
        state[chain] = next_random(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #1;
      for (int chain = 0; chain < 8; chain++) seen[chain][cycle] = scan_out[chain];
    end
    core_done = 1;
  end

  initial begin : ring_shift
    bit [31:0] state = 32'h6b8b_4567;
    for (int cycle = 0; cycle < RING_CYCLES; cycle++) begin
      @(negedge ring_clk);
      state = next_random(state);
      sent[RING][cycle] = state[0];
      scan_ring_in = state[0];
      #1;
      seen[RING][cycle] = scan_ring_out;
    end
    ring_done = 1;
  end

  // the delay that reproduces the last WINDOW bits, -1 if none does and -2 if several do
  function automatic int measure(int chain, int cycles);
    int found = -1;
    for (int delay = 0; delay <= cycles - WINDOW; delay++) begin
      bit same = 1;
      for (int cycle = cycles - WINDOW; cycle < cycles && same; cycle++)
        same = (seen[chain][cycle] == sent[chain][cycle - delay]);
      if (same) found = (found == -1) ? delay : -2;
    end
    return found;
  endfunction

  initial begin
    wait (core_done && ring_done);
    for (int chain = 0; chain < 8; chain++)
      $display("chain scan_in[%0d] measured %0d", chain, measure(chain, CORE_CYCLES));
    $display("chain scan_ring_in measured %0d", measure(RING, RING_CYCLES));
    $display("shift done at %0t", $time);
    $finish;
  end

endmodule

// read_liberty leaves the clock gate out: a latch open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  always_latch begin
    if (!CLK) enable <= GATE || SCE;
  end

  assign GCLK = CLK && enable;

endmodule
