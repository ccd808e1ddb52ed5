// ============================================================================
// iotlb_inval.sv  Invalidation intake, bank sweep and completion
// ============================================================================

module iotlb_inval
  import iotlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  busy,

  input  logic                  ats_inv_valid,
  output logic                  ats_inv_ready,
  input  logic [63:0]           ats_inv_data,
  output logic                  ats_icpl_valid,
  input  logic                  ats_icpl_ready,
  output logic [15:0]           ats_icpl_data,

  output logic                  mark_valid,
  output sweep_t                sweep,
  output logic [BANKS-1:0]      sweep_valid,
  output logic [BANKS-1:0][7:0] sweep_set,
  input  logic [BANKS-1:0]      sweep_accept,

  input  logic                  any_stale,
  input  logic                  old_epoch_present,
  output logic                  epoch,
  output logic                  active
);

  // The last sweep write reaches the SRAM within this many clocks of its
  // read slot being accepted
  localparam int SETTLE_CLOCKS = 8;

  // The drain flags are registered in every unit, so they are trusted only
  // this many clocks after the epoch changes
  localparam int DRAIN_CLOCKS = 4;

  typedef enum logic [2:0] {
    INVAL_IDLE,
    INVAL_LOAD,
    INVAL_MARK,
    INVAL_SWEEP,
    INVAL_SETTLE,
    INVAL_DRAIN,
    INVAL_COMPLETE
  } inval_state_t;

  inval_state_t            state;
  ats_invalidation_t       request;
  ats_invalidation_t       held;
  logic [5:0]              size;
  logic [15:0]             itag;
  logic [3:0]              wait_count;
  logic [BANKS-1:0][8:0]   remaining;
  logic [8:0]              set_count;
  logic [7:0]              first_set;
  logic                    accept;
  logic [BANKS-1:0]        bank_finishing;

  assign request = ats_invalidation_t'(ats_inv_data);
  assign size    = (held.size > 6'd36) ? 6'd36 : held.size;

  assign ats_inv_ready = (state == INVAL_IDLE) & ~busy;
  assign accept        = ats_inv_valid & ats_inv_ready;

  assign mark_valid     = state == INVAL_MARK;
  assign active         = state != INVAL_IDLE;
  assign ats_icpl_valid = state == INVAL_COMPLETE;
  assign ats_icpl_data  = itag;

  // The sets in range are contiguous, 2^(size-3) of them and at least one
  assign first_set = sweep.base[10:3] & sweep.mask[10:3];

  always_comb begin
    set_count = 9'd1;
    for (int i = 3; i < 11; i++) begin
      if (!sweep.mask[i]) begin
        set_count = set_count << 1;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_sweep
    logic in_range;

    assign in_range       = ((3'(b) ^ sweep.base[2:0]) & sweep.mask[2:0]) == 3'd0;
    assign sweep_valid[b] = (state == INVAL_SWEEP) & (remaining[b] != 9'd0);
    assign bank_finishing[b] = (remaining[b] == 9'd0) | ((remaining[b] == 9'd1) & sweep_accept[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        remaining[b] <= '0;
        sweep_set[b] <= '0;
      end else if (state == INVAL_MARK) begin
        remaining[b] <= in_range ? set_count : 9'd0;
        sweep_set[b] <= first_set;
      end else if (sweep_valid[b] && sweep_accept[b]) begin
        remaining[b] <= remaining[b] - 9'd1;
        sweep_set[b] <= sweep_set[b] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= INVAL_IDLE;
      epoch      <= 1'b0;
      wait_count <= '0;
      itag       <= '0;
    end else begin
      case (state)
        INVAL_IDLE: begin
          if (accept) begin
            itag  <= request.itag;
            state <= INVAL_LOAD;
          end
        end

        INVAL_LOAD: begin
          state <= INVAL_MARK;
        end

        INVAL_MARK: begin
          state <= INVAL_SWEEP;
        end

        INVAL_SWEEP: begin
          if (&bank_finishing) begin
            wait_count <= 4'(SETTLE_CLOCKS);
            state      <= INVAL_SETTLE;
          end
        end

        // Responses computed from here on carry the new epoch
        INVAL_SETTLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            epoch      <= ~epoch;
            wait_count <= 4'(DRAIN_CLOCKS);
            state      <= INVAL_DRAIN;
          end
        end

        INVAL_DRAIN: begin
          if (wait_count != 4'd0) begin
            wait_count <= wait_count - 4'd1;
          end else if (!any_stale && !old_epoch_present) begin
            state <= INVAL_COMPLETE;
          end
        end

        INVAL_COMPLETE: begin
          if (ats_icpl_ready) begin
            state <= INVAL_IDLE;
          end
        end

        default: begin
          state <= INVAL_IDLE;
        end
      endcase
    end
  end

  // The request is registered at the pin first, and the range for the
  // marking and the bank compare is built from it in the next clock
  always_ff @(posedge clk) begin
    if (accept) begin
      held <= request;
    end
    if (state == INVAL_LOAD) begin
      sweep.function_id <= held.function_id;
      sweep.base        <= held.vpn;
      sweep.mask        <= ~((36'd1 << size) - 36'd1);
    end
  end

endmodule
