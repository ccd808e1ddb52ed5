// ============================================================================
// iotlb_popcount.sv  Number of set bits by an adder tree
// ============================================================================

module iotlb_popcount #(
  parameter int WIDTH      = 32,
  parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [COUNT_BITS-1:0] count
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;
  localparam int LEAVES = 1 << LEVELS;

  logic [LEVELS:0][LEAVES-1:0][COUNT_BITS-1:0] sum;

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < WIDTH) begin : g_bit
      assign sum[0][i] = COUNT_BITS'(bits[i]);
    end else begin : g_pad
      assign sum[0][i] = '0;
    end
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < LEAVES; i++) begin : g_node
      if (i < (LEAVES >> (level + 1))) begin : g_add
        assign sum[level + 1][i] = sum[level][2 * i] + sum[level][2 * i + 1];
      end else begin : g_unused
        assign sum[level + 1][i] = '0;
      end
    end
  end

  assign count = sum[LEVELS][0];

endmodule
