// ============================================================================
// iotlb_round_robin.sv  Rotating-priority arbiter with index output
// ============================================================================

module iotlb_round_robin #(
  parameter int WIDTH = 4,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic                  any
);

  // Positions above the last grant take priority
  logic [WIDTH-1:0]      upper_mask;
  logic [WIDTH-1:0]      upper_grant;
  logic [WIDTH-1:0]      lower_grant;
  logic [INDEX_BITS-1:0] upper_index;
  logic [INDEX_BITS-1:0] lower_index;
  logic                  upper_any;
  logic [WIDTH-1:0]      upper_covered;
  logic [WIDTH-1:0]      lower_covered;

  iotlb_priority #(
    .WIDTH (WIDTH)
  ) upper_priority (
    .request (request & upper_mask),
    .grant   (upper_grant),
    .index   (upper_index),
    .covered (upper_covered),
    .any     (upper_any)
  );

  iotlb_priority #(
    .WIDTH (WIDTH)
  ) lower_priority (
    .request (request),
    .grant   (lower_grant),
    .index   (lower_index),
    .covered (lower_covered),
    .any     (any)
  );

  assign grant = upper_any ? upper_grant : lower_grant;
  assign index = upper_any ? upper_index : lower_index;

  // The positions covered by the prefix OR from the grant upward, moved up
  // by one, are those above the grant
  always_ff @(posedge clk) begin
    if (reset) begin
      upper_mask <= '1;
    end else if (advance && any) begin
      upper_mask <= (upper_any ? upper_covered : lower_covered) << 1;
    end
  end

endmodule
