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
  logic [WIDTH-1:0]      grant_and_below;

  iotlb_priority #(
    .WIDTH (WIDTH)
  ) upper_priority (
    .request (request & upper_mask),
    .grant   (upper_grant),
    .index   (upper_index),
    .any     (upper_any)
  );

  iotlb_priority #(
    .WIDTH (WIDTH)
  ) lower_priority (
    .request (request),
    .grant   (lower_grant),
    .index   (lower_index),
    .any     (any)
  );

  assign grant = upper_any ? upper_grant : lower_grant;
  assign index = upper_any ? upper_index : lower_index;

  // Prefix OR of the one-hot grant toward bit 0
  always_comb begin
    grant_and_below = grant;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      grant_and_below = grant_and_below | (grant_and_below >> step);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      upper_mask <= '1;
    end else if (advance && any) begin
      upper_mask <= ~grant_and_below;
    end
  end

endmodule
