// ============================================================================
// iotlb_sram_256x64.sv  Bank tag SRAM, 256 words of 64 bits
// ============================================================================

module iotlb_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic ram_ce;

  // Chip enable held off during scan shift
  assign ram_ce = ce & ~scan_en;

  fakeram_256x64 ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
