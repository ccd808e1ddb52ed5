// ============================================================================
// fakeregfile_128x64.v  Simulation model of the ASAP7 fakeregfile_128x64 macro
// ============================================================================

// Pins follow the macro LEF, with one read and one write port. A write
// changes the bits set in wmask_in. A read and a write of the same address at
// one edge return the old word. rdata_out holds its value while ren_in is low.
// Unknown write controls corrupt the whole array and unknown read controls
// the read data.

module fakeregfile_128x64 (
  output reg  [63:0] rdata_out,
  input  wire [6:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [6:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        wclk
);

  reg [63:0] mem [0:127];

  integer i;

  // Write port
  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (wen_in !== 1'b1 || ^waddr_in === 1'bx) begin
        $display("%m: wen_in %b waddr_in %h at %0t, contents lost", wen_in, waddr_in, $time);
        for (i = 0; i < 128; i = i + 1)
          mem[i] <= {64{1'bx}};
      end
      else begin
        mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
