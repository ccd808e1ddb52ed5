// ============================================================================
// iotlb_priority.sv  Lowest set bit by parallel prefix
// ============================================================================

module iotlb_priority #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      covered,
  output logic                  any
);

  // Prefix OR in log2(WIDTH) levels, so no carry chain runs across the word
  logic [WIDTH-1:0] below;

  always_comb begin
    below = request;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      below = below | (below << step);
    end
  end

  assign grant   = request & ~(below << 1);
  assign covered = below;
  assign any     = below[WIDTH-1];

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        index = index | INDEX_BITS'(i);
      end
    end
  end

endmodule
