// ============================================================================
// iotlb_rf_128x64.sv  Miss queue register file, 128 words of 64 bits
// ============================================================================

module iotlb_rf_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data
);

  logic ram_rd_en;
  logic ram_wr_en;

  // Enables held off during scan shift
  assign ram_rd_en = rd_en & ~scan_en;
  assign ram_wr_en = wr_en & ~scan_en;

  // Both ports on clk, whole-word writes
  fakeregfile_128x64 ram (
    .rclk      (clk),
    .ren_in    (ram_rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (ram_wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
