// ============================================================================
// iotlb_decoder.sv  Predecoded index to one-hot decoder
// ============================================================================

module iotlb_decoder #(
  parameter int WIDTH      = 128,
  parameter int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic                  enable,
  input  logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      onehot
);

  localparam int LOW_BITS  = INDEX_BITS / 2;
  localparam int HIGH_BITS = INDEX_BITS - LOW_BITS;

  logic [(1 << LOW_BITS)-1:0]  low;
  logic [(1 << HIGH_BITS)-1:0] high;

  for (genvar i = 0; i < (1 << LOW_BITS); i++) begin : g_low
    assign low[i] = index[LOW_BITS-1:0] == LOW_BITS'(i);
  end

  for (genvar i = 0; i < (1 << HIGH_BITS); i++) begin : g_high
    assign high[i] = enable & (index[INDEX_BITS-1:LOW_BITS] == HIGH_BITS'(i));
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_out
    assign onehot[i] = high[i >> LOW_BITS] & low[i & ((1 << LOW_BITS) - 1)];
  end

endmodule
