module cpl_tipstore (
  input  logic         clk,
  input  logic         rst_n,

  // extraction writes
  input  logic         tip_wr_en,
  input  logic [8:0]   tip_wr_index,
  input  logic [31:0]  tip_wr_data,

  // search and report reads
  input  logic         tip_rd_en,
  input  logic [5:0]   tip_rd_addr,
  output logic [255:0] tip_rd_data
);

  logic [3:0]  write_bank;
  logic [5:0]  write_addr;
  logic [31:0] write_data;
  logic        write_odd;
  logic [63:0] write_mask;
  logic [5:0]  bank_addr [4];

  // write steering, registered beside the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= '0;
    end else begin
      write_bank <= {4{tip_wr_en}} & (4'b0001 << tip_wr_index[2:1]);
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= tip_wr_index[8:3];
    write_data <= tip_wr_data;
    write_odd <= tip_wr_index[0];
  end

  assign write_mask = {{32{write_odd}}, {32{!write_odd}}};

  // a write takes the address, since search and report never read during extraction
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      bank_addr[k] = write_bank[k] ? write_addr : tip_rd_addr;
    end
  end

  cpl_sram_1p_64x64 u_tip_bank0 (
    .clk   (clk),
    .en    (tip_rd_en | write_bank[0]),
    .we    (write_bank[0]),
    .addr  (bank_addr[0]),
    .wdata ({write_data, write_data}),
    .wmask (write_mask),
    .rdata (tip_rd_data[63:0])
  );

  cpl_sram_1p_64x64 u_tip_bank1 (
    .clk   (clk),
    .en    (tip_rd_en | write_bank[1]),
    .we    (write_bank[1]),
    .addr  (bank_addr[1]),
    .wdata ({write_data, write_data}),
    .wmask (write_mask),
    .rdata (tip_rd_data[127:64])
  );

  cpl_sram_1p_64x64 u_tip_bank2 (
    .clk   (clk),
    .en    (tip_rd_en | write_bank[2]),
    .we    (write_bank[2]),
    .addr  (bank_addr[2]),
    .wdata ({write_data, write_data}),
    .wmask (write_mask),
    .rdata (tip_rd_data[191:128])
  );

  cpl_sram_1p_64x64 u_tip_bank3 (
    .clk   (clk),
    .en    (tip_rd_en | write_bank[3]),
    .we    (write_bank[3]),
    .addr  (bank_addr[3]),
    .wdata ({write_data, write_data}),
    .wmask (write_mask),
    .rdata (tip_rd_data[255:192])
  );

endmodule
