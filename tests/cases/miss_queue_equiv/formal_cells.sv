// ============================================================================
// formal_cells.sv  Formal stand-ins of the gated register and register file
// ============================================================================

module iotlb_gated_register #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  always_ff @(posedge clk) begin
    if (enable | scan_en) q <= d;
  end
endmodule

// Register file: every input is captured in a flop, so that a comparison of
// next states covers them, and the read data is a free state of its own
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
  (* keep *) logic        rf_rd_en_q;
  (* keep *) logic [6:0]  rf_rd_addr_q;
  (* keep *) logic        rf_wr_en_q;
  (* keep *) logic [6:0]  rf_wr_addr_q;
  (* keep *) logic [63:0] rf_wr_data_q;
  logic [63:0] rf_free;
  always_ff @(posedge clk) begin
    rf_rd_en_q   <= rd_en & ~scan_en;
    rf_rd_addr_q <= rd_addr;
    rf_wr_en_q   <= wr_en & ~scan_en;
    rf_wr_addr_q <= wr_addr;
    rf_wr_data_q <= wr_data;
    rf_free      <= rf_free;
  end
  assign rd_data = rf_free;
endmodule
