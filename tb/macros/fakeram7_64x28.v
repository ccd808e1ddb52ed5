// ============================================================================
// fakeram7_64x28.v  Simulation model of the ASAP7 fakeram7_64x28 macro
// ============================================================================

// Pins follow the macro LEF. A write replaces the word. rd_out holds its
// value while ce_in is low, so simulations stay free of unknowns. Unknown
// controls with the chip enabled corrupt the whole array.

module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  integer i;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        $display("%m: ce_in %b we_in %b addr_in %h at %0t, contents lost", ce_in, we_in, addr_in, $time);
        for (i = 0; i < 64; i = i + 1)
          mem[i] <= {28{1'bx}};
        rd_out <= {28{1'bx}};
      end
      else begin
        // Read before write
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
