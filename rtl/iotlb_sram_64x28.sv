// ============================================================================
// iotlb_sram_64x28.sv  Governor configuration SRAM, 64 words of 28 bits
// ============================================================================

module iotlb_sram_64x28 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [5:0]    addr,
  input  logic [27:0]   wdata,
  output logic [27:0]   rdata
);

  logic ram_ce;

  // Chip enable held off during scan shift
  assign ram_ce = ce & ~scan_en;

  fakeram7_64x28 ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
