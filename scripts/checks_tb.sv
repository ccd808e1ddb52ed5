// ============================================================================
// checks_tb.sv  Scan flush and four-state reset testbench
// ============================================================================

`timescale 1ns/1ps

module checks_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  reg [8*16-1:0]  test_name;
  reg [8*256-1:0] stimulus_file;
  real            period_ns;
  integer         cycles;
  integer         reset_cycles;

  initial begin
    test_name = "reset";
    stimulus_file = "";
    period_ns = 0.889;
    cycles = 400;
    reset_cycles = 8;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("stimulus=%s", stimulus_file));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // In shift mode the tester drives both clock pins with the shift clock. In
  // functional mode clk_axi is clk divided by two, rising with clk.
  reg clk = 1'b0;
  reg clk_axi = 1'b0;
  reg shift_clocks = 1'b0;

  initial begin
    #0.001;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_axi = shift_clocks ? 1'b1 : ~clk_axi;
      #(period_ns / 2.0);
      clk = 1'b0;
      if (shift_clocks) clk_axi = 1'b0;
    end
  end

  // ==========================================================================
  // Device under test, every input idle
  // ==========================================================================

  reg         rst_n = 1'b0;
  reg         rst_axi_n = 1'b0;
  reg         scan_en = 1'b0;
  reg  [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  reg         sink_ready = 1'b1;

  wire [3:0]  dma_req_ready;
  wire [3:0]  dma_rsp_valid;
  wire [79:0] dma_rsp_data [0:3];
  wire        ats_req_valid;
  wire [63:0] ats_req_data;
  wire        ats_cpl_ready;
  wire        ats_inv_ready;
  wire        ats_icpl_valid;
  wire [15:0] ats_icpl_data;
  wire        axi_awready;
  wire        axi_wready;
  wire        axi_bvalid;
  wire [1:0]  axi_bresp;
  wire        axi_arready;
  wire        axi_rvalid;
  wire [31:0] axi_rdata;
  wire [1:0]  axi_rresp;

  johnstone_iotlb dut (
    .clk            (clk),
    .clk_axi        (clk_axi),
    .rst_n          (rst_n),
    .rst_axi_n      (rst_axi_n),
    .dma0_req_valid (1'b0),
    .dma0_req_ready (dma_req_ready[0]),
    .dma0_req_data  (96'd0),
    .dma0_rsp_valid (dma_rsp_valid[0]),
    .dma0_rsp_ready (sink_ready),
    .dma0_rsp_data  (dma_rsp_data[0]),
    .dma1_req_valid (1'b0),
    .dma1_req_ready (dma_req_ready[1]),
    .dma1_req_data  (96'd0),
    .dma1_rsp_valid (dma_rsp_valid[1]),
    .dma1_rsp_ready (sink_ready),
    .dma1_rsp_data  (dma_rsp_data[1]),
    .dma2_req_valid (1'b0),
    .dma2_req_ready (dma_req_ready[2]),
    .dma2_req_data  (96'd0),
    .dma2_rsp_valid (dma_rsp_valid[2]),
    .dma2_rsp_ready (sink_ready),
    .dma2_rsp_data  (dma_rsp_data[2]),
    .dma3_req_valid (1'b0),
    .dma3_req_ready (dma_req_ready[3]),
    .dma3_req_data  (96'd0),
    .dma3_rsp_valid (dma_rsp_valid[3]),
    .dma3_rsp_ready (sink_ready),
    .dma3_rsp_data  (dma_rsp_data[3]),
    .ats_req_valid  (ats_req_valid),
    .ats_req_ready  (sink_ready),
    .ats_req_data   (ats_req_data),
    .ats_cpl_valid  (1'b0),
    .ats_cpl_ready  (ats_cpl_ready),
    .ats_cpl_data   (96'd0),
    .ats_inv_valid  (1'b0),
    .ats_inv_ready  (ats_inv_ready),
    .ats_inv_data   (64'd0),
    .ats_icpl_valid (ats_icpl_valid),
    .ats_icpl_ready (sink_ready),
    .ats_icpl_data  (ats_icpl_data),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (12'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (sink_ready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (12'd0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (sink_ready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam integer CONTROLS = 33;

  wire [CONTROLS-1:0] controls = {
    scan_out,
    axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready,
    ats_icpl_valid, ats_inv_ready, ats_cpl_ready, ats_req_valid,
    dma_rsp_valid, dma_req_ready
  };

  function [8*16-1:0] control_name(input integer index);
    case (index)
      0, 1, 2, 3:     control_name = "dma_req_ready";
      4, 5, 6, 7:     control_name = "dma_rsp_valid";
      8:              control_name = "ats_req_valid";
      9:              control_name = "ats_cpl_ready";
      10:             control_name = "ats_inv_ready";
      11:             control_name = "ats_icpl_valid";
      12:             control_name = "axi_awready";
      13:             control_name = "axi_wready";
      14:             control_name = "axi_bvalid";
      15:             control_name = "axi_arready";
      16:             control_name = "axi_rvalid";
      default:        control_name = "scan_out";
    endcase
  endfunction

  function integer control_bit(input integer index);
    if (index < 8) control_bit = index % 4;
    else if (index >= 17) control_bit = index - 17;
    else control_bit = -1;
  endfunction

  // ==========================================================================
  // Four-state check after reset
  // ==========================================================================

  integer first_unknown [0:CONTROLS-1];
  integer unknown_cycles [0:CONTROLS-1];

  task run_reset;
    integer cycle;
    integer index;
    integer failures;
    begin
      for (index = 0; index < CONTROLS; index = index + 1) begin
        first_unknown[index] = -1;
        unknown_cycles[index] = 0;
      end

      // Both resets low from the start, with both clocks running
      repeat (reset_cycles) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      rst_axi_n = 1'b1;
      $display("resets released after %0d clk cycles at %0t ps", reset_cycles, $time);

      for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
        @(negedge clk);
        for (index = 0; index < CONTROLS; index = index + 1) begin
          if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
            if (first_unknown[index] < 0) first_unknown[index] = cycle;
            unknown_cycles[index] = unknown_cycles[index] + 1;
          end
        end
      end

      failures = 0;
      for (index = 0; index < CONTROLS; index = index + 1) begin
        if (control_bit(index) >= 0)
          $write("%0s[%0d]", control_name(index), control_bit(index));
        else
          $write("%0s", control_name(index));
        if (first_unknown[index] < 0) begin
          $display(" known in all %0d cycles", cycles);
        end
        else begin
          $display(" UNKNOWN in %0d cycles, first in cycle %0d", unknown_cycles[index], first_unknown[index]);
          failures = failures + 1;
        end
      end
      $display("%0d of %0d control outputs unknown after reset", failures, CONTROLS);
      if (failures == 0) $display("RESET CHECK PASS");
      else $display("RESET CHECK FAIL");
    end
  endtask

  // ==========================================================================
  // Scan flush
  // ==========================================================================

  // The stimulus holds one scan_in word for each shift clock. The state of
  // scan_out after each edge is printed for the comparison outside.
  reg [15:0] stimulus [0:65535];

  task run_flush;
    integer cycle;
    begin
      if (stimulus_file == "") begin
        $display("FLUSH ERROR no +stimulus file");
        $finish;
      end
      $readmemb(stimulus_file, stimulus);
      shift_clocks = 1'b1;
      rst_n = 1'b1;
      rst_axi_n = 1'b1;
      scan_en = 1'b1;
      scan_in = stimulus[0];
      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        @(posedge clk);
        @(negedge clk);
        $display("OUT %0d %b", cycle, scan_out);
        scan_in = stimulus[cycle + 1];
      end
      $display("FLUSH DONE %0d cycles", cycles);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    #0.002;
    if (test_name == "reset") run_reset;
    else if (test_name == "flush") run_flush;
    else $display("unknown test %0s", test_name);
    $finish;
  end

endmodule
