// ============================================================================
// iotlb_gated_register.sv  Data register behind a clock gate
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

  logic gated_clk;

  iotlb_clock_gate clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // No reset: the contents are qualified by a valid bit held elsewhere
  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
