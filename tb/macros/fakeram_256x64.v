// ============================================================================
// fakeram_256x64.v  Simulation model of the ASAP7 fakeram_256x64 macro
// ============================================================================

// A write replaces the word, where the model shipped with the kit ORs it into
// the old contents. rd_out holds its value while ce_in is low, so simulations
// stay free of unknowns. Unknown controls with the chip enabled corrupt the
// whole array.

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];

  integer i;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        $display("%m: ce_in %b we_in %b addr_in %h at %0t, contents lost", ce_in, we_in, addr_in, $time);
        for (i = 0; i < 256; i = i + 1)
          mem[i] <= {64{1'bx}};
        rd_out <= {64{1'bx}};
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
