`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real RING_HALF = 20.0;
  // more than 4 cycles of either clock, and over 1 ns from both clocks' rising edges
  localparam real RELEASE = 331.0;
  // checks start at the third rising edge of either clock after the release
  localparam real SETTLE = 3 * 2 * RING_HALF;
  localparam real RUN = 2000.0;
  localparam int CONTROLS = 15;

  // ports, every input at its idle value
  logic        core_clk = 0, ring_clk = 0;
  logic        core_rst_n = 0, ring_rst_n = 0;
  logic        scan_en = 0, test_mode = 0;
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
    .rpt_ready     (1'b1),
    .ring_si       (1'b0),
    .ring_shift    (1'b0),
    .ring_update   (1'b0),
    .ring_so       (ring_so),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  always #(CORE_HALF) core_clk = !core_clk;
  always #(RING_HALF) ring_clk = !ring_clk;

  // control outputs
  wire [CONTROLS-1:0] control = {scan_ring_out, scan_out, ring_so, rpt_last, rpt_valid, east_sol, east_sof, east_valid};

  function automatic string control_name(int index);
    case (index)
      0: return "east_valid";
      1: return "east_sof";
      2: return "east_sol";
      3: return "rpt_valid";
      4: return "rpt_last";
      5: return "ring_so";
      14: return "scan_ring_out";
      default: return $sformatf("scan_out[%0d]", index - 6);
    endcase
  endfunction

  bit checking;
  bit [CONTROLS-1:0] reported;
  int checks;

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      for (int index = 0; index < CONTROLS; index++) begin
        if (!reported[index] && (control[index] !== 1'b0 && control[index] !== 1'b1)) begin
          reported[index] = 1;
          $display("unknown %s %b at %0.3f ns", control_name(index), control[index], $realtime);
        end
      end
    end
  end

  function automatic int count_unknown(logic [31:0] value, int width);
    int unknown = 0;
    for (int index = 0; index < width; index++) unknown += (value[index] !== 1'b0 && value[index] !== 1'b1);
    return unknown;
  endfunction

  initial begin
    string mode;
    if (!$value$plusargs("mode=%s", mode)) mode = "func";
    test_mode = (mode == "test");
    $display("mode %s test_mode %0d scan_en %0d", mode, test_mode, scan_en);
    for (int index = 0; index < CONTROLS; index++) $display("control %s", control_name(index));
    #(RELEASE);
    core_rst_n = 1;
    ring_rst_n = 1;
    #(SETTLE);
    checking = 1;
    #(RUN);
    checking = 0;
    $display("data east_height %0d unknown bits", count_unknown(32'(east_height), 28));
    $display("data east_tip %0d unknown bits", count_unknown(32'(east_tip), 2));
    $display("data east_label %0d unknown bits", count_unknown(32'(east_label), 9));
    $display("data rpt_data %0d unknown bits", count_unknown(rpt_data, 32));
    $display("four_state done after %0d checks at %0.3f ns", checks, $realtime);
    $finish;
  end

endmodule
