// ============================================================================
// iotlb_bank.sv  Translation bank with tag and data SRAMs
// ============================================================================

module iotlb_bank
  import iotlb_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  init_active,
  input  logic [7:0]            init_set,

  input  logic [PORTS-1:0]      in_valid,
  input  lookup_t [PORTS-1:0]   in_lookup,

  input  logic                  slot_valid,
  input  logic                  slot_write,
  input  logic                  slot_sweep,
  input  logic [7:0]            slot_set,
  input  fill_t                 slot_fill,
  input  sweep_t                sweep,

  output logic                  result_valid,
  output logic [PORTS-1:0]      result_port,
  output bank_result_t          result
);

  // ==========================================================================
  // Stage 1: input registers at the end of the crossbar wires
  // ==========================================================================

  logic [PORTS-1:0]    port_valid;
  lookup_t [PORTS-1:0] port_lookup;
  logic                rmw_valid;
  logic                rmw_write;
  logic                rmw_sweep;
  logic [7:0]          rmw_set;
  fill_t               rmw_fill;
  logic [1:0]          priority_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= '0;
      rmw_valid  <= 1'b0;
      rmw_write  <= 1'b0;
      rmw_sweep  <= 1'b0;
      rmw_set    <= '0;
    end else begin
      port_valid <= in_valid;
      rmw_valid  <= slot_valid;
      rmw_write  <= slot_write;
      rmw_sweep  <= slot_sweep;
      rmw_set    <= slot_set;
    end
  end

  // The valid bits arrive late on the crossbar wires, so the lookups load
  // every clock and are not gated
  always_ff @(posedge clk) begin
    port_lookup <= in_lookup;
  end

  iotlb_gated_register #(
    .WIDTH ($bits(fill_t))
  ) fill_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (slot_valid & ~slot_write & ~slot_sweep),
    .d       (slot_fill),
    .q       (rmw_fill)
  );

  // Lags the ports' counts by one clock, so it resets one step behind them
  always_ff @(posedge clk) begin
    if (reset) begin
      priority_count <= 2'd3;
    end else begin
      priority_count <= priority_count + 2'd1;
    end
  end

  // ==========================================================================
  // Stage 2: winner select and SRAM address
  // ==========================================================================

  logic [PORTS-1:0] winner;
  lookup_t          winner_lookup;
  logic             lookup_read;
  logic             rmw_read;
  logic             write_back;
  logic             tag_enable;
  logic             tag_write;
  logic             data_enable;
  logic             data_write;
  logic [7:0]       sram_address;
  tag_way_t [1:0]   tag_wdata;
  data_way_t [1:0]  data_wdata;
  logic [63:0]      tag_rdata;
  logic [127:0]     data_rdata;

  logic [7:0]       modify_set;
  tag_way_t [1:0]   modify_tag_row;
  data_way_t        modify_other_way;
  logic             modify_way;
  logic             modify_sweep;
  logic             modify_write;
  data_way_t        fill_new_way;

  always_comb begin
    logic [1:0] rank;
    logic [1:0] other_rank;
    for (int p = 0; p < PORTS; p++) begin
      rank      = 2'(p) - priority_count;
      winner[p] = port_valid[p] & ~rmw_valid;
      for (int q = 0; q < PORTS; q++) begin
        other_rank = 2'(q) - priority_count;
        if (q != p && port_valid[q] && other_rank < rank) begin
          winner[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_lookup = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (winner[p]) begin
        winner_lookup = winner_lookup | port_lookup[p];
      end
    end
  end

  assign lookup_read = |winner;
  assign rmw_read    = rmw_valid & ~rmw_write;
  assign write_back  = rmw_valid & rmw_write & modify_write;

  // Initialization clears only the valid bits of the tag rows, and a sweep
  // rewrites only the tag row, since a data way is used only when its tag
  // is valid
  assign tag_enable   = init_active | lookup_read | rmw_read | write_back;
  assign tag_write    = init_active | write_back;
  assign data_enable  = ~init_active & (lookup_read | (rmw_read & ~rmw_sweep) | (write_back & ~modify_sweep));
  assign data_write   = write_back & ~modify_sweep;
  assign sram_address = init_active ? init_set : rmw_valid ? (rmw_write ? modify_set : rmw_set) : winner_lookup.set;

  assign fill_new_way.spare = '0;
  assign fill_new_way.write = rmw_fill.write;
  assign fill_new_way.read  = rmw_fill.read;
  assign fill_new_way.ppn   = rmw_fill.ppn;

  always_comb begin
    tag_wdata = modify_tag_row;
    if (init_active) begin
      tag_wdata[0].valid = 1'b0;
      tag_wdata[1].valid = 1'b0;
    end
  end

  assign data_wdata[0] = modify_way ? modify_other_way : fill_new_way;
  assign data_wdata[1] = modify_way ? fill_new_way : modify_other_way;

  iotlb_sram_256x64 tag_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (tag_enable),
    .we      (tag_write),
    .addr    (sram_address),
    .wdata   (tag_wdata),
    .rdata   (tag_rdata)
  );

  iotlb_sram_256x128 data_sram (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (data_enable),
    .we      (data_write),
    .addr    (sram_address),
    .wdata   (data_wdata),
    .rdata   (data_rdata)
  );

  // ==========================================================================
  // Stage 3: SRAM read, registered beside the macros
  // ==========================================================================

  logic             read_lookup;
  logic             read_rmw;
  logic             read_sweep;
  logic [PORTS-1:0] read_port;
  lookup_t          read_request;
  logic [7:0]       read_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_lookup <= 1'b0;
      read_rmw    <= 1'b0;
      read_sweep  <= 1'b0;
      read_port   <= '0;
    end else begin
      read_lookup <= lookup_read & ~init_active;
      read_rmw    <= rmw_read & ~init_active;
      read_sweep  <= rmw_sweep;
      read_port   <= winner;
    end
  end

  iotlb_gated_register #(
    .WIDTH ($bits(lookup_t) + 8)
  ) read_request_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (lookup_read | rmw_read),
    .d       ({winner_lookup, sram_address}),
    .q       ({read_request, read_set})
  );

  logic             row_lookup;
  logic             row_rmw;
  logic             row_sweep;
  logic [PORTS-1:0] row_port;
  lookup_t          row_request;
  logic [7:0]       row_set;
  tag_way_t [1:0]   tag_row;
  data_way_t [1:0]  data_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_lookup <= 1'b0;
      row_rmw    <= 1'b0;
      row_sweep  <= 1'b0;
      row_port   <= '0;
    end else begin
      row_lookup <= read_lookup;
      row_rmw    <= read_rmw;
      row_sweep  <= read_sweep;
      row_port   <= read_port;
    end
  end

  iotlb_gated_register #(
    .WIDTH ($bits(lookup_t) + 8 + 64 + 128)
  ) row_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (read_lookup | read_rmw),
    .d       ({read_request, read_set, tag_rdata, data_rdata}),
    .q       ({row_request, row_set, tag_row, data_row})
  );

  // ==========================================================================
  // Stage 4: compare, way select and permission
  // ==========================================================================

  logic [1:0]   way_hit;
  bank_result_t lookup_result;

  for (genvar w = 0; w < 2; w++) begin : g_compare
    assign way_hit[w] = tag_row[w].valid
                      & (tag_row[w].function_id == row_request.function_id)
                      & (tag_row[w].vpn_tag == row_request.vpn_tag);
  end

  always_comb begin
    data_way_t selected;
    selected = way_hit[1] ? data_row[1] : data_row[0];
    lookup_result.hit     = |way_hit;
    lookup_result.allowed = row_request.posted ? selected.write : selected.read;
    lookup_result.ppn     = selected.ppn;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_port  <= '0;
    end else begin
      result_valid <= row_lookup;
      result_port  <= row_port;
    end
  end

  iotlb_gated_register #(
    .WIDTH ($bits(bank_result_t))
  ) result_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (row_lookup),
    .d       (lookup_result),
    .q       (result)
  );

  // ==========================================================================
  // Read-modify-write: fill or sweep of the row just read
  // ==========================================================================

  logic [1:0]      fill_present;
  logic [1:0]      fill_allowed;
  logic [1:0]      sweep_match;
  logic            fill_way;
  logic            fill_write;
  logic            sweep_write;
  logic            round_robin;
  tag_way_t [1:0]  new_tag_row;

  for (genvar w = 0; w < 2; w++) begin : g_modify
    logic [35:0] entry_vpn;
    assign entry_vpn = {tag_row[w].vpn_tag, row_set, 3'(BANK_INDEX)};
    assign fill_present[w] = tag_row[w].valid
                           & (tag_row[w].function_id == rmw_fill.function_id)
                           & (tag_row[w].vpn_tag == rmw_fill.vpn_tag);
    assign sweep_match[w]  = tag_row[w].valid
                           & (tag_row[w].function_id == sweep.function_id)
                           & (((entry_vpn ^ sweep.base) & sweep.mask) == 36'd0);
  end

  assign fill_allowed = rmw_fill.allowed;

  // An empty allowed way is taken first, then the round-robin way
  always_comb begin
    if (fill_allowed == 2'b01) begin
      fill_way = 1'b0;
    end else if (fill_allowed == 2'b10) begin
      fill_way = 1'b1;
    end else if (!tag_row[0].valid) begin
      fill_way = 1'b0;
    end else if (!tag_row[1].valid) begin
      fill_way = 1'b1;
    end else begin
      fill_way = round_robin;
    end
  end

  assign fill_write  = ~(|fill_present) & (fill_allowed != 2'b00);
  assign sweep_write = |sweep_match;

  always_comb begin
    new_tag_row = tag_row;
    if (row_sweep) begin
      for (int w = 0; w < 2; w++) begin
        if (sweep_match[w]) begin
          new_tag_row[w].valid = 1'b0;
        end
      end
    end else begin
      new_tag_row[fill_way].valid       = 1'b1;
      new_tag_row[fill_way].function_id = rmw_fill.function_id;
      new_tag_row[fill_way].vpn_tag     = rmw_fill.vpn_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      modify_write <= 1'b0;
      modify_sweep <= 1'b0;
      round_robin  <= 1'b0;
    end else if (row_rmw) begin
      modify_write <= row_sweep ? sweep_write : fill_write;
      modify_sweep <= row_sweep;
      if (!row_sweep && fill_write && fill_allowed == 2'b11 && tag_row[0].valid && tag_row[1].valid) begin
        round_robin <= ~round_robin;
      end
    end
  end

  // The fill's own way is rebuilt from the fill register at the write slot
  iotlb_gated_register #(
    .WIDTH (8 + 64 + 64 + 1)
  ) modify_register (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (row_rmw),
    .d       ({row_set, new_tag_row, data_row[~fill_way], fill_way}),
    .q       ({modify_set, modify_tag_row, modify_other_way, modify_way})
  );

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

  always_ff @(posedge clk) begin
    if (checks_on && !reset) begin
      assert ((winner & (winner - 4'd1)) == 4'd0);
      assert (!(way_hit == 2'b11 && row_lookup));
      assert (!(rmw_valid && init_active));
    end
  end

endmodule
