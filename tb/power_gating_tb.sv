`timescale 1ns/1ps

module power_gating_tb;

  localparam int LANES = cpl_pkg::LANES;

  nalanda_cpl_tb bench ();

  int violations = 0;
  longint bank_cycles [4] = '{default: 0};
  longint lane_edges [LANES] = '{default: 0};
  longint solver_edges = 0;
  longint difference_loads = 0;

  // counted in the bench's errors too, so that its verdict reads BENCH FAIL
  function automatic void fail(string message);
    violations++;
    bench.errors++;
    if (violations <= 20) $display("BENCH FAIL power: %s (cycle %0d, %0t)", message, bench.cycle, $realtime);
  endfunction

  // bank enables and their causes
  wire [3:0] bank_enable = {bench.dut.u_tipstore.u_tip_bank3.en, bench.dut.u_tipstore.u_tip_bank2.en,
                            bench.dut.u_tipstore.u_tip_bank1.en, bench.dut.u_tipstore.u_tip_bank0.en};
  wire [3:0] bank_write = {bench.dut.u_tipstore.u_tip_bank3.we, bench.dut.u_tipstore.u_tip_bank2.we,
                           bench.dut.u_tipstore.u_tip_bank1.we, bench.dut.u_tipstore.u_tip_bank0.we};
  wire       tip_read = bench.dut.u_tipstore.tip_rd_en;

  // gate enables and solver differences
  wire [LANES-1:0] lane_enable;
  wire [LANES-1:0] lane_clock;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_enable[lane] = bench.dut.u_search.u_lane[lane].u_gate.enable;
    assign lane_clock[lane] = bench.dut.u_search.u_lane[lane].u_gate.gated_clk;
  end

  wire solver_enable = bench.dut.u_search.u_solver_gate.enable;
  wire solver_clock = bench.dut.u_search.u_solver_gate.gated_clk;
  wire difference_load = bench.dut.u_search.u_solver.difference_load;
  wire functional = !bench.test_mode && !bench.scan_en;

  wire [5:0][12:0] differences = {13'(bench.dut.u_search.u_solver.dbz), 13'(bench.dut.u_search.u_solver.dby),
                                  13'(bench.dut.u_search.u_solver.dbx), 13'(bench.dut.u_search.u_solver.daz),
                                  13'(bench.dut.u_search.u_solver.day), 13'(bench.dut.u_search.u_solver.dax)};
  localparam string DIFFERENCE_NAMES [6] = '{"dax", "day", "daz", "dbx", "dby", "dbz"};

  // values taken at the rising edge, held from the end of the low phase
  // the bench drives the west port on the falling edge, where a sample could miss
  // a late change of an enable, so this copy follows the cells' latches instead
  logic [3:0]       taken_bank_enable, taken_bank_write;
  logic             taken_tip_read;
  logic [LANES-1:0] taken_lane_enable;
  logic             taken_solver_enable, taken_functional, taken_load;

  always @* begin
    if (!bench.core_clk) begin
      taken_bank_enable = bank_enable;
      taken_bank_write = bank_write;
      taken_tip_read = tip_read;
      taken_lane_enable = lane_enable;
      taken_solver_enable = solver_enable;
      taken_functional = functional;
      taken_load = difference_load;
    end
  end

  // tip bank enables
  // nothing is judged or counted before the bench's first reset has acted
  always @(posedge bench.core_clk) begin
    if (bench.checking) for (int bank = 0; bank < 4; bank++) begin
      if (taken_bank_enable[bank]) begin
        bank_cycles[bank]++;
        if (!taken_bank_write[bank] && !taken_tip_read)
          fail($sformatf("tip bank %0d enabled with no write or read", bank));
      end
    end
  end

  // gated clocks in functional mode
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    always @(posedge lane_clock[lane]) begin
      if (bench.checking && taken_functional) begin
        lane_edges[lane]++;
        if (!taken_lane_enable[lane]) fail($sformatf("lane %0d clock rose with its enable low", lane));
      end
    end
  end

  logic loaded = 0;

  always @(posedge solver_clock) begin
    if (bench.checking && taken_functional) begin
      solver_edges++;
      if (!taken_solver_enable) fail("solver clock rose with its enable low");
    end
    if (taken_load) begin
      loaded = 1;
      if (bench.checking) difference_loads++;
    end
  end

  // solver differences, compared on the falling edge after any solver edge
  logic [5:0][12:0] held;

  always @(negedge bench.core_clk) begin
    if (bench.checking && !loaded) begin
      for (int k = 0; k < 6; k++) begin
        if (differences[k] !== held[k])
          fail($sformatf("solver %s changed from %0d to %0d with no load", DIFFERENCE_NAMES[k],
                         $signed(held[k]), $signed(differences[k])));
      end
    end
    held = differences;
    loaded = 0;
  end

  final begin
    $display("POWER bank cycles %0d %0d %0d %0d", bank_cycles[0], bank_cycles[1], bank_cycles[2], bank_cycles[3]);
    for (int lane = 0; lane < LANES; lane++) $display("POWER lane %0d edges %0d", lane, lane_edges[lane]);
    $display("POWER solver edges %0d loads %0d", solver_edges, difference_loads);
    $display("POWER violations %0d", violations);
  end

endmodule

// clock gate cell, a latch open while CLK is low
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
