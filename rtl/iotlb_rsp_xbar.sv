// ============================================================================
// iotlb_rsp_xbar.sv  Bank results to ports
// ============================================================================

module iotlb_rsp_xbar
  import iotlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [BANKS-1:0]            bank_valid,
  input  logic [BANKS-1:0][PORTS-1:0] bank_port,
  input  bank_result_t [BANKS-1:0]    bank_result,
  output logic [PORTS-1:0]            port_valid,
  output bank_result_t [PORTS-1:0]    port_result
);

  logic [PORTS-1:0][BANKS-1:0] select;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign select[p][b] = bank_valid[b] & bank_port[b][p];
    end

    assign port_valid[p] = |select[p];

    always_comb begin
      port_result[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (select[p][b]) begin
          port_result[p] = port_result[p] | bank_result[b];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic checks_on;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  // At most one bank result per port per clock
  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      for (int p = 0; p < PORTS; p++) begin
        assert ((select[p] & (select[p] - 8'd1)) == 8'd0);
      end
    end
  end

endmodule
