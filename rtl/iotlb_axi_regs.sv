// ============================================================================
// iotlb_axi_regs.sv  AXI4-Lite register slave and core transfer
// ============================================================================

module iotlb_axi_regs (
  input  logic        clk,
  input  logic        clk_axi,
  input  logic        axi_reset,
  input  logic        core_reset,
  input  logic        core_busy,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [11:2] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic        reg_rsp_error,
  input  logic        reg_write_held
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // ==========================================================================
  // AXI side, clk_axi
  // ==========================================================================

  logic        axi_phase;
  logic        core_down_seen;
  logic        core_idle_seen;

  logic        write_addr_held;
  logic [11:2] write_addr;
  logic        write_data_held;
  logic [31:0] write_data;
  logic        write_failed;
  logic        read_addr_held;
  logic [11:2] read_addr;
  logic        read_failed;

  logic        request_strobe;
  logic        request_write;
  logic        request_waiting;
  logic        last_was_write;

  logic        write_release_wait;
  logic        write_response_valid;
  logic [1:0]  write_response;
  logic        read_response_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  logic        access_active;
  logic        accept_open;
  logic        write_complete;
  logic        issue_write;
  logic        issue_read;
  logic        issue_failed;
  logic        write_done;
  logic        read_done;

  // Core-side signals seen on clk_axi
  logic        pending;
  logic        reply_valid;
  logic [31:0] response_data;
  logic        response_error;
  logic        held_reply;

  // Accept and issue. A FUNC_CFG write that the core has answered but whose
  // response is held (write_release_wait) keeps the write channel closed
  // and leaves the read channel and the core side to other accesses.
  assign access_active  = request_waiting | write_response_valid | read_response_valid;
  assign accept_open    = ~axi_reset & ~core_down_seen & core_idle_seen & ~access_active;
  assign write_complete = write_addr_held & write_data_held;
  assign issue_write    = ~access_active & ~write_release_wait & write_complete
                        & (~read_addr_held | ~last_was_write);
  assign issue_read     = ~access_active & read_addr_held & ~issue_write;
  assign issue_failed   = core_down_seen | (issue_write ? write_failed : read_failed);
  assign write_done     = write_response_valid & axi_bready;
  assign read_done      = read_response_valid & axi_rready;

  // Core state samples
  always_ff @(posedge clk_axi) begin
    core_down_seen <= core_reset | core_busy;
    core_idle_seen <= ~pending;
  end

  // Phase toggle
  always_ff @(posedge clk_axi) begin
    if (axi_reset)
      axi_phase <= 1'b0;
    else
      axi_phase <= ~axi_phase;
  end

  // Address and data holding registers
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_addr_held <= 1'b0;
      write_addr      <= '0;
      write_data_held <= 1'b0;
      write_data      <= '0;
      read_addr_held  <= 1'b0;
      read_addr       <= '0;
    end
    else begin
      if (axi_awvalid & axi_awready) begin
        write_addr_held <= 1'b1;
        write_addr      <= axi_awaddr[11:2];
      end
      else if (issue_write) begin
        write_addr_held <= 1'b0;
      end

      if (axi_wvalid & axi_wready) begin
        write_data_held <= 1'b1;
        write_data      <= axi_wdata;
      end
      else if (issue_write) begin
        write_data_held <= 1'b0;
      end

      if (axi_arvalid & axi_arready) begin
        read_addr_held <= 1'b1;
        read_addr      <= axi_araddr[11:2];
      end
      else if (issue_read) begin
        read_addr_held <= 1'b0;
      end
    end
  end

  // A channel already accepted when the core goes down is answered with
  // SLVERR at its issue, even if the core is back up by then.
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_failed <= 1'b0;
      read_failed  <= 1'b0;
    end
    else begin
      if (issue_write)
        write_failed <= 1'b0;
      else if (core_down_seen & (write_addr_held | write_data_held))
        write_failed <= 1'b1;

      if (issue_read)
        read_failed <= 1'b0;
      else if (core_down_seen & read_addr_held)
        read_failed <= 1'b1;
    end
  end

  // Request to the core side
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      request_strobe  <= 1'b0;
      request_write   <= 1'b0;
      request_waiting <= 1'b0;
      last_was_write  <= 1'b0;
    end
    else begin
      request_strobe <= (issue_write | issue_read) & ~issue_failed;

      if (issue_write | issue_read) begin
        request_write  <= issue_write;
        last_was_write <= issue_write;
      end

      if ((issue_write | issue_read) & ~issue_failed)
        request_waiting <= 1'b1;
      else if (reply_valid)
        request_waiting <= 1'b0;
    end
  end

  // Write response. A reply that comes with the core's write hold waits
  // until the hold ends; a core reset or busy period during the wait ends
  // it with SLVERR, as for any access not answered before the core went down.
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      write_release_wait   <= 1'b0;
      write_response_valid <= 1'b0;
      write_response       <= RESP_OKAY;
    end
    else if (issue_write & issue_failed) begin
      write_response_valid <= 1'b1;
      write_response       <= RESP_SLVERR;
    end
    else if (request_waiting & request_write & reply_valid & held_reply & ~response_error) begin
      write_release_wait   <= 1'b1;
    end
    else if (request_waiting & request_write & reply_valid) begin
      write_response_valid <= 1'b1;
      write_response       <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
    else if (write_release_wait & (core_down_seen | ~held_reply)) begin
      write_release_wait   <= 1'b0;
      write_response_valid <= 1'b1;
      write_response       <= core_down_seen ? RESP_SLVERR : RESP_OKAY;
    end
    else if (write_done) begin
      write_response_valid <= 1'b0;
    end
  end

  // Read response
  always_ff @(posedge clk_axi) begin
    if (axi_reset) begin
      read_response_valid <= 1'b0;
      read_data           <= '0;
      read_response       <= RESP_OKAY;
    end
    else if (issue_read & issue_failed) begin
      read_response_valid <= 1'b1;
      read_data           <= '0;
      read_response       <= RESP_SLVERR;
    end
    else if (request_waiting & ~request_write & reply_valid) begin
      read_response_valid <= 1'b1;
      read_data           <= response_data;
      read_response       <= response_error ? RESP_SLVERR : RESP_OKAY;
    end
    else if (read_done) begin
      read_response_valid <= 1'b0;
    end
  end

  // Every output is forced low while the AXI reset is asserted, including
  // the cycle before the registers see it.
  assign axi_awready = accept_open & ~write_release_wait & ~write_addr_held;
  assign axi_wready  = accept_open & ~write_release_wait & ~write_data_held;
  assign axi_arready = accept_open & ~read_addr_held;
  assign axi_bvalid  = write_response_valid & ~axi_reset;
  assign axi_bresp   = axi_reset ? RESP_OKAY : write_response;
  assign axi_rvalid  = read_response_valid & ~axi_reset;
  assign axi_rdata   = axi_reset ? '0 : read_data;
  assign axi_rresp   = axi_reset ? RESP_OKAY : read_response;

  // ==========================================================================
  // Core side, clk
  // ==========================================================================

  logic axi_phase_sample;
  logic axi_reset_sample;
  logic phase_enable;
  logic core_down;
  logic request_take;
  logic request_accept;
  logic request_refuse;
  logic response_arrive;
  logic response_lost;
  logic response_ready;

  // The toggle changes on every clk_axi edge, so it equals its clk-domain
  // sample only in the clk cycle that ends on a clk_axi edge. The phase is
  // unknown while the AXI reset holds the toggle and in the cycle after.
  always_ff @(posedge clk) begin
    axi_phase_sample <= axi_phase;
    axi_reset_sample <= axi_reset;
  end

  assign phase_enable = (axi_phase_sample == axi_phase) & ~axi_reset & ~axi_reset_sample;

  // Strobe decode
  assign core_down       = core_reset | core_busy;
  assign request_take    = phase_enable & request_strobe;
  assign request_accept  = request_take & ~core_down;
  assign request_refuse  = request_take & core_down;
  assign response_arrive = pending & reg_rsp_valid;
  assign response_lost   = pending & ~reg_rsp_valid & core_down;

  // Request to the core, held until the next one
  always_ff @(posedge clk) begin
    if (core_reset) begin
      reg_req_valid <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_addr  <= '0;
      reg_req_wdata <= '0;
    end
    else begin
      reg_req_valid <= request_accept;
      if (request_accept) begin
        reg_req_write <= request_write;
        reg_req_addr  <= request_write ? write_addr : read_addr;
        reg_req_wdata <= write_data;
      end
    end
  end

  // An access cancelled by the AXI reset stays pending until the core
  // answers it. The AXI side keeps its ready outputs low until then and
  // drops the reply, because no request is waiting for it.
  always_ff @(posedge clk) begin
    if (core_reset)
      pending <= 1'b0;
    else if (request_accept)
      pending <= 1'b1;
    else if (response_arrive | response_lost)
      pending <= 1'b0;
  end

  // Response capture
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      response_ready <= 1'b0;
      response_data  <= '0;
      response_error <= 1'b0;
    end
    else if (request_refuse | response_lost) begin
      response_ready <= 1'b1;
      response_data  <= '0;
      response_error <= 1'b1;
    end
    else if (response_arrive) begin
      response_ready <= 1'b1;
      response_data  <= reg_rsp_error ? '0 : reg_rsp_rdata;
      response_error <= reg_rsp_error;
    end
    else if (phase_enable) begin
      response_ready <= 1'b0;
    end
  end

  // Reply to the AXI side, changed only on clk_axi edges so that it is
  // held for a whole clk_axi cycle. The write hold is sampled at the same
  // edges: the core sets it before its reply and clears it only after, so
  // a write reply is never seen with a hold that has not yet begun.
  always_ff @(posedge clk) begin
    if (axi_reset) begin
      reply_valid <= 1'b0;
      held_reply  <= 1'b0;
    end
    else if (phase_enable) begin
      reply_valid <= response_ready;
      held_reply  <= reg_write_held;
    end
  end

endmodule
