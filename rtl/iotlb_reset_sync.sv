// ============================================================================
// iotlb_reset_sync.sv  Two-flop reset synchronizer
// ============================================================================

module iotlb_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The scan flops of the library have no asynchronous reset, so the pin
  // enters through the data input and the output follows it by two clocks
  // in both directions.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_async;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
