// ============================================================================
// johnstone_iotlb.sv  Per-tenant IOTLB and translation governor, top level
// ============================================================================

module johnstone_iotlb
  import iotlb_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         clk_axi,
  input  logic         rst_n,
  input  logic         rst_axi_n,

  input  logic         dma0_req_valid,
  output logic         dma0_req_ready,
  input  logic [95:0]  dma0_req_data,
  output logic         dma0_rsp_valid,
  input  logic         dma0_rsp_ready,
  output logic [79:0]  dma0_rsp_data,

  input  logic         dma1_req_valid,
  output logic         dma1_req_ready,
  input  logic [95:0]  dma1_req_data,
  output logic         dma1_rsp_valid,
  input  logic         dma1_rsp_ready,
  output logic [79:0]  dma1_rsp_data,

  input  logic         dma2_req_valid,
  output logic         dma2_req_ready,
  input  logic [95:0]  dma2_req_data,
  output logic         dma2_rsp_valid,
  input  logic         dma2_rsp_ready,
  output logic [79:0]  dma2_rsp_data,

  input  logic         dma3_req_valid,
  output logic         dma3_req_ready,
  input  logic [95:0]  dma3_req_data,
  output logic         dma3_rsp_valid,
  input  logic         dma3_rsp_ready,
  output logic [79:0]  dma3_rsp_data,

  output logic         ats_req_valid,
  input  logic         ats_req_ready,
  output logic [63:0]  ats_req_data,
  input  logic         ats_cpl_valid,
  output logic         ats_cpl_ready,
  input  logic [95:0]  ats_cpl_data,
  input  logic         ats_inv_valid,
  output logic         ats_inv_ready,
  input  logic [63:0]  ats_inv_data,
  output logic         ats_icpl_valid,
  input  logic         ats_icpl_ready,
  output logic [15:0]  ats_icpl_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Resets and initialization
  // ==========================================================================

  logic       reset;
  logic       axi_reset;
  logic       init_active;
  logic [7:0] init_count;

  iotlb_reset_sync core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (reset)
  );

  iotlb_reset_sync axi_reset_sync (
    .clk           (clk_axi),
    .reset_n_async (rst_axi_n),
    .reset         (axi_reset)
  );

  // Every unit takes its own register of the synchronized reset, so that no
  // flop drives the synchronous resets of the whole block across its length.
  // The copies are kept apart through synthesis.
  logic [PORTS-1:0] port_reset;
  logic [BANKS-1:0] bank_reset;
  logic             xbar_reset;
  logic             tracker_reset;
  logic             queue_reset;
  logic             governor_reset;
  logic             inval_reset;
  logic             control_reset;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_reset
    (* keep *)
    always_ff @(posedge clk) begin
      port_reset[p] <= reset;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_reset
    (* keep *)
    always_ff @(posedge clk) begin
      bank_reset[b] <= reset;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    xbar_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tracker_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    queue_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    governor_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    inval_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_reset <= reset;
  end

  // Tag rows and FUNC_CFG rows are written while the count runs
  always_ff @(posedge clk) begin
    if (control_reset) begin
      init_active <= 1'b1;
      init_count  <= '0;
    end else if (init_active) begin
      init_count <= init_count + 8'd1;
      if (init_count == 8'(INIT_CLOCKS - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  // The core is busy while control_reset or init_active is set. The ports,
  // the completion intake, the invalidation intake and the AXI slave each
  // read a register of their own that holds this, loaded from its value for
  // the next clock, so no ready output depends on a flop at the far end of
  // the block.
  logic             busy_ahead;
  logic [PORTS-1:0] port_busy;
  logic             tracker_busy;
  logic             inval_busy;
  logic             axi_busy;

  assign busy_ahead = reset | control_reset | (init_active & (init_count != 8'(INIT_CLOCKS - 1)));

  for (genvar p = 0; p < PORTS; p++) begin : g_port_busy
    (* keep *)
    always_ff @(posedge clk) begin
      port_busy[p] <= busy_ahead;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    tracker_busy <= busy_ahead;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    inval_busy <= busy_ahead;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    axi_busy <= busy_ahead;
  end

  // Chains are stitched during implementation
  assign scan_out = '0;

  // ==========================================================================
  // DMA ports
  // ==========================================================================

  logic [PORTS-1:0]                req_valid;
  logic [PORTS-1:0]                req_ready;
  logic [PORTS-1:0][95:0]          req_data;
  logic [PORTS-1:0]                rsp_valid;
  logic [PORTS-1:0]                rsp_ready;
  logic [PORTS-1:0][79:0]          rsp_data;

  assign req_valid = {dma3_req_valid, dma2_req_valid, dma1_req_valid, dma0_req_valid};
  assign req_data  = {dma3_req_data, dma2_req_data, dma1_req_data, dma0_req_data};
  assign rsp_ready = {dma3_rsp_ready, dma2_rsp_ready, dma1_rsp_ready, dma0_rsp_ready};

  // The pin masks the handshake outputs at once, because the unit resets
  // follow three clocks later and then clear whatever moved meanwhile.
  assign dma0_req_ready = req_ready[0] & rst_n;
  assign dma1_req_ready = req_ready[1] & rst_n;
  assign dma2_req_ready = req_ready[2] & rst_n;
  assign dma3_req_ready = req_ready[3] & rst_n;
  assign dma0_rsp_valid = rsp_valid[0] & rst_n;
  assign dma1_rsp_valid = rsp_valid[1] & rst_n;
  assign dma2_rsp_valid = rsp_valid[2] & rst_n;
  assign dma3_rsp_valid = rsp_valid[3] & rst_n;
  assign dma0_rsp_data  = rsp_data[0];
  assign dma1_rsp_data  = rsp_data[1];
  assign dma2_rsp_data  = rsp_data[2];
  assign dma3_rsp_data  = rsp_data[3];

  logic [PORTS-1:0][BANKS-1:0]     head_vector;
  lookup_t [PORTS-1:0]             head_lookup;
  logic [PORTS-1:0][BANKS-1:0]     all_vectors;
  logic [BANKS-1:0]                slot_busy;
  logic [PORTS-1:0]                port_result_valid;
  bank_result_t [PORTS-1:0]        port_result;
  logic                            epoch;
  logic [PORTS-1:0]                port_old_epoch;
  logic [PORTS-1:0][1:0]           park_valid;
  park_t [PORTS-1:0][1:0]          park_data;
  logic [PORTS-1:0]                park_taken;
  logic [PORTS-1:0]                replay_valid;
  replay_t                         replay;
  logic [PORTS-1:0]                credit_want;
  logic [PORTS-1:0]                credit_grant;
  logic [PORTS-1:0]                credit_return;
  logic [PORTS-1:0]                hit_event;
  logic [PORTS-1:0]                miss_event;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    iotlb_port #(
      .PORT_INDEX (p)
    ) port (
      .clk               (clk),
      .reset             (port_reset[p]),
      .busy              (port_busy[p]),
      .scan_en           (scan_en),
      .req_valid         (req_valid[p]),
      .req_ready         (req_ready[p]),
      .req_data          (req_data[p]),
      .rsp_valid         (rsp_valid[p]),
      .rsp_ready         (rsp_ready[p]),
      .rsp_data          (rsp_data[p]),
      .head_vector       (head_vector[p]),
      .head_lookup       (head_lookup[p]),
      .all_vectors       (all_vectors),
      .slot_busy         (slot_busy),
      .result_valid      (port_result_valid[p]),
      .result            (port_result[p]),
      .epoch             (epoch),
      .old_epoch_present (port_old_epoch[p]),
      .park_valid        (park_valid[p]),
      .park_data         (park_data[p]),
      .park_taken        (park_taken[p]),
      .replay_in_valid   (replay_valid[p]),
      .replay_in         (replay),
      .credit_want_in    (credit_want[p]),
      .credit_grant      (credit_grant[p]),
      .credit_return_in  (credit_return[p]),
      .hit_event         (hit_event[p]),
      .miss_event        (miss_event[p])
    );
  end

  // ==========================================================================
  // Crossbars and banks
  // ==========================================================================

  logic [BANKS-1:0][PORTS-1:0]     bank_valid;
  lookup_t [PORTS-1:0]             bank_lookup;
  logic [BANKS-1:0]                slot_write;
  logic [BANKS-1:0]                slot_sweep;
  logic [BANKS-1:0][7:0]           slot_set;
  fill_t                           slot_fill;
  logic [BANKS-1:0]                rmw_idle;
  logic                            fill_valid;
  logic [2:0]                      fill_bank;
  logic [7:0]                      fill_set;
  fill_t                           fill_data;
  logic                            fill_accept;
  logic [BANKS-1:0]                sweep_valid;
  logic [BANKS-1:0][7:0]           sweep_set;
  logic [BANKS-1:0]                sweep_accept;
  sweep_t                          sweep;
  logic [BANKS-1:0]                bank_result_valid;
  logic [BANKS-1:0][PORTS-1:0]     bank_result_port;
  bank_result_t [BANKS-1:0]        bank_result;

  iotlb_req_xbar req_xbar (
    .clk          (clk),
    .reset        (xbar_reset),
    .head_vector  (head_vector),
    .head_lookup  (head_lookup),
    .all_vectors  (all_vectors),
    .bank_valid   (bank_valid),
    .bank_lookup  (bank_lookup),
    .fill_valid   (fill_valid),
    .fill_bank    (fill_bank),
    .fill_set     (fill_set),
    .fill_data    (fill_data),
    .fill_accept  (fill_accept),
    .sweep_valid  (sweep_valid),
    .sweep_set    (sweep_set),
    .sweep_accept (sweep_accept),
    .rmw_idle     (rmw_idle),
    .slot_busy    (slot_busy),
    .slot_write   (slot_write),
    .slot_sweep   (slot_sweep),
    .slot_set     (slot_set),
    .slot_fill    (slot_fill)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    iotlb_bank #(
      .BANK_INDEX (b)
    ) bank (
      .clk          (clk),
      .reset        (bank_reset[b]),
      .scan_en      (scan_en),
      .init_active  (init_active),
      .init_set     (init_count),
      .in_valid     (bank_valid[b]),
      .in_lookup    (bank_lookup),
      .slot_valid   (slot_busy[b]),
      .slot_write   (slot_write[b]),
      .slot_sweep   (slot_sweep[b]),
      .slot_set     (slot_set[b]),
      .slot_fill    (slot_fill),
      .sweep        (sweep),
      .result_valid (bank_result_valid[b]),
      .result_port  (bank_result_port[b]),
      .result       (bank_result[b])
    );
  end

  iotlb_rsp_xbar rsp_xbar (
    .clk          (clk),
    .reset        (xbar_reset),
    .bank_valid   (bank_result_valid),
    .bank_port    (bank_result_port),
    .bank_result  (bank_result),
    .port_valid   (port_result_valid),
    .port_result  (port_result)
  );

  // ==========================================================================
  // Miss engine
  // ==========================================================================

  logic                            m1_valid;
  logic [5:0]                      m1_function;
  logic [35:0]                     m1_vpn;
  logic [1:0]                      m1_port;
  logic                            m2_valid;
  logic                            m2_blocked;
  logic [5:0]                      m2_function;
  logic [35:0]                     m2_vpn;
  logic [1:0]                      m2_port;
  function_config_t                m2_config;
  logic                            m2_bucket_full;
  logic [4:0]                      m2_token_floor;
  logic                            token_refused;
  logic                            row_queued;
  logic [1:0]                      m2_kind;
  logic [5:0]                      m2_entry;
  logic                            replay_release;
  logic [5:0]                      replay_entry;
  logic [1:0]                      replay_port;
  logic [TRACKER_ENTRIES-1:0]      entry_done;
  logic [5:0]                      info_entry;
  logic [39:0]                     info_ppn;
  logic                            info_read;
  logic                            info_write;
  logic                            info_error;
  logic                            info_disabled;
  logic [5:0]                      token_function;
  logic [4:0]                      token_burst;
  logic [11:0]                     token_interval;
  logic                            token_ok;
  logic                            token_soon;
  logic                            config_wait;
  logic                            drop_valid;
  logic [5:0]                      drop_entry;
  logic                            m2_short;
  logic [PORTS-1:0]                entry_wait;
  logic                            consume_valid;
  logic [5:0]                      consume_function;
  logic [CLASSES-1:0][15:0]        class_mask;
  logic                            mark_valid;
  logic                            any_stale;
  logic                            update_valid;
  logic [5:0]                      update_function;
  entry_config_t                   update_config;
  logic [5:0]                      stat_function;
  logic [5:0]                      stat_issued;
  logic [5:0]                      stat_waiting;
  logic [5:0]                      in_use_count;
  logic                            ats_sent;
  logic                            queue_old_epoch;
  logic                            inval_active;
  logic                            tracker_req_valid;
  logic                            tracker_cpl_ready;
  logic                            inval_ready;
  logic                            inval_icpl_valid;

  assign ats_req_valid  = tracker_req_valid & rst_n;
  assign ats_cpl_ready  = tracker_cpl_ready & rst_n;
  assign ats_inv_ready  = inval_ready & rst_n;
  assign ats_icpl_valid = inval_icpl_valid & rst_n;

  iotlb_tracker #(
    .ENTRIES (TRACKER_ENTRIES)
  ) tracker (
    .clk              (clk),
    .reset            (tracker_reset),
    .busy             (tracker_busy),
    .scan_en          (scan_en),
    .m1_valid         (m1_valid),
    .m1_function      (m1_function),
    .m1_vpn           (m1_vpn),
    .m1_port          (m1_port),
    .m2_valid         (m2_valid),
    .m2_blocked       (m2_blocked),
    .m2_function      (m2_function),
    .m2_vpn           (m2_vpn),
    .m2_port          (m2_port),
    .m2_config        (m2_config),
    .m2_bucket_full   (m2_bucket_full),
    .m2_token_floor   (m2_token_floor),
    .token_refused    (token_refused),
    .m2_kind          (m2_kind),
    .m2_entry         (m2_entry),
    .m2_short         (m2_short),
    .entry_wait       (entry_wait),
    .replay_release   (replay_release),
    .replay_entry     (replay_entry),
    .replay_port      (replay_port),
    .entry_done       (entry_done),
    .info_entry       (info_entry),
    .info_ppn         (info_ppn),
    .info_read        (info_read),
    .info_write       (info_write),
    .info_error       (info_error),
    .info_disabled    (info_disabled),
    .ats_req_valid    (tracker_req_valid),
    .ats_req_ready    (ats_req_ready),
    .ats_req_data     (ats_req_data),
    .ats_cpl_valid    (ats_cpl_valid),
    .ats_cpl_ready    (tracker_cpl_ready),
    .ats_cpl_data     (ats_cpl_data),
    .token_function   (token_function),
    .token_burst      (token_burst),
    .token_interval   (token_interval),
    .token_ok         (token_ok),
    .token_soon       (token_soon),
    .consume_valid    (consume_valid),
    .consume_function (consume_function),
    .rmw_idle         (rmw_idle),
    .class_mask       (class_mask),
    .fill_valid       (fill_valid),
    .fill_bank        (fill_bank),
    .fill_set         (fill_set),
    .fill_data        (fill_data),
    .fill_accept      (fill_accept),
    .mark_valid       (mark_valid),
    .mark             (sweep),
    .any_stale        (any_stale),
    .update_valid     (update_valid),
    .update_function  (update_function),
    .update_config    (update_config),
    .row_queued       (row_queued),
    .stat_function    (stat_function),
    .stat_issued      (stat_issued),
    .stat_waiting     (stat_waiting),
    .in_use_count     (in_use_count),
    .ats_sent         (ats_sent),
    .drop_valid       (drop_valid),
    .drop_entry       (drop_entry)
  );

  iotlb_miss_queue #(
    .ENTRIES (TRACKER_ENTRIES)
  ) miss_queue (
    .clk               (clk),
    .reset             (queue_reset),
    .scan_en           (scan_en),
    .park_valid        (park_valid),
    .park_data         (park_data),
    .park_taken        (park_taken),
    .replay_valid      (replay_valid),
    .replay            (replay),
    .credit_grant      (credit_grant),
    .credit_want       (credit_want),
    .credit_return     (credit_return),
    .m1_valid          (m1_valid),
    .m1_function       (m1_function),
    .m1_vpn            (m1_vpn),
    .m1_port           (m1_port),
    .m2_valid          (m2_valid),
    .m2_blocked        (m2_blocked),
    .m2_function       (m2_function),
    .m2_vpn            (m2_vpn),
    .m2_port           (m2_port),
    .m2_kind           (m2_kind),
    .m2_entry          (m2_entry),
    .m2_short          (m2_short),
    .entry_wait        (entry_wait),
    .config_wait       (config_wait),
    .drop_valid        (drop_valid),
    .drop_entry        (drop_entry),
    .replay_release    (replay_release),
    .replay_entry      (replay_entry),
    .replay_port       (replay_port),
    .entry_done        (entry_done),
    .info_entry        (info_entry),
    .info_ppn          (info_ppn),
    .info_read         (info_read),
    .info_write        (info_write),
    .info_error        (info_error),
    .info_disabled     (info_disabled),
    .mark_valid        (mark_valid),
    .epoch             (epoch),
    .old_epoch_present (queue_old_epoch)
  );

  logic                            reg_req_valid;
  logic                            reg_req_write;
  logic [11:2]                     reg_req_addr;
  logic [31:0]                     reg_req_wdata;
  logic                            reg_rsp_valid;
  logic [31:0]                     reg_rsp_rdata;
  logic                            reg_rsp_error;
  logic                            reg_write_held;

  iotlb_governor #(
    .ENTRIES (TRACKER_ENTRIES)
  ) governor (
    .clk              (clk),
    .reset            (governor_reset),
    .scan_en          (scan_en),
    .init_active      (init_active),
    .init_count       (init_count),
    .reg_req_valid    (reg_req_valid),
    .reg_req_write    (reg_req_write),
    .reg_req_addr     (reg_req_addr),
    .reg_req_wdata    (reg_req_wdata),
    .reg_rsp_valid    (reg_rsp_valid),
    .reg_rsp_rdata    (reg_rsp_rdata),
    .reg_rsp_error    (reg_rsp_error),
    .reg_write_held   (reg_write_held),
    .m1_read          (m1_valid),
    .m1_function      (m1_function),
    .m2_config        (m2_config),
    .m2_bucket_full   (m2_bucket_full),
    .m2_token_floor   (m2_token_floor),
    .config_wait      (config_wait),
    .token_refused    (token_refused),
    .token_function   (token_function),
    .token_burst      (token_burst),
    .token_interval   (token_interval),
    .token_ok         (token_ok),
    .token_soon       (token_soon),
    .consume_valid    (consume_valid),
    .consume_function (consume_function),
    .class_mask       (class_mask),
    .update_valid     (update_valid),
    .update_function  (update_function),
    .update_config    (update_config),
    .row_queued       (row_queued),
    .stat_function    (stat_function),
    .stat_issued      (stat_issued),
    .stat_waiting     (stat_waiting),
    .inval_active     (inval_active),
    .in_use_count     (in_use_count),
    .hit_event        (hit_event),
    .miss_event       (miss_event),
    .ats_sent         (ats_sent)
  );

  iotlb_inval inval (
    .clk               (clk),
    .reset             (inval_reset),
    .busy              (inval_busy),
    .ats_inv_valid     (ats_inv_valid),
    .ats_inv_ready     (inval_ready),
    .ats_inv_data      (ats_inv_data),
    .ats_icpl_valid    (inval_icpl_valid),
    .ats_icpl_ready    (ats_icpl_ready),
    .ats_icpl_data     (ats_icpl_data),
    .mark_valid        (mark_valid),
    .sweep             (sweep),
    .sweep_valid       (sweep_valid),
    .sweep_set         (sweep_set),
    .sweep_accept      (sweep_accept),
    .any_stale         (any_stale),
    .old_epoch_present (queue_old_epoch | (|port_old_epoch)),
    .epoch             (epoch),
    .active            (inval_active)
  );

  // The tracker leaves a request sent in the clock after acceptance out of
  // the stale mark, which is exact only while the mark comes two clocks
  // after acceptance
  logic [1:0] inval_accepted;

  always_ff @(posedge clk) begin
    if (inval_reset) begin
      inval_accepted <= '0;
    end else begin
      inval_accepted <= {inval_accepted[0], ats_inv_valid & inval_ready};
      assert (!mark_valid || inval_accepted[1]);
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  iotlb_axi_regs axi_regs (
    .clk           (clk),
    .clk_axi       (clk_axi),
    .axi_reset     (axi_reset),
    .core_reset    (control_reset),
    .core_busy     (axi_busy),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .reg_req_valid (reg_req_valid),
    .reg_req_write (reg_req_write),
    .reg_req_addr  (reg_req_addr),
    .reg_req_wdata (reg_req_wdata),
    .reg_rsp_valid (reg_rsp_valid),
    .reg_rsp_rdata (reg_rsp_rdata),
    .reg_rsp_error (reg_rsp_error),
    .reg_write_held (reg_write_held)
  );

endmodule
