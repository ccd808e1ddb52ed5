// ============================================================================
// iotlb_sram_256x128.sv  Bank translation SRAM, 256 words of 128 bits
// ============================================================================

module iotlb_sram_256x128 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata
);

  logic ram_ce;

  // Chip enable held off during scan shift
  assign ram_ce = ce & ~scan_en;

  fakeram_256x128 ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
