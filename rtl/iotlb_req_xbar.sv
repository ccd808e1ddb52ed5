// ============================================================================
// iotlb_req_xbar.sv  Request broadcast and fill and sweep slots
// ============================================================================

module iotlb_req_xbar
  import iotlb_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  input  logic [PORTS-1:0][BANKS-1:0] head_vector,
  input  lookup_t [PORTS-1:0]         head_lookup,
  output logic [PORTS-1:0][BANKS-1:0] all_vectors,
  output logic [BANKS-1:0][PORTS-1:0] bank_valid,
  output lookup_t [PORTS-1:0]         bank_lookup,

  input  logic                        fill_valid,
  input  logic [2:0]                  fill_bank,
  input  logic [7:0]                  fill_set,
  input  fill_t                       fill_data,
  output logic                        fill_accept,
  input  logic [BANKS-1:0]            sweep_valid,
  input  logic [BANKS-1:0][7:0]       sweep_set,
  output logic [BANKS-1:0]            sweep_accept,
  output logic [BANKS-1:0]            rmw_idle,

  output logic [BANKS-1:0]            slot_busy,
  output logic [BANKS-1:0]            slot_write,
  output logic [BANKS-1:0]            slot_sweep,
  output logic [BANKS-1:0][7:0]       slot_set,
  output fill_t                       slot_fill
);

  // ==========================================================================
  // Head broadcast
  // ==========================================================================

  assign all_vectors = head_vector;
  assign bank_lookup = head_lookup;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_valid
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign bank_valid[b][p] = head_vector[p][b];
    end
  end

  // ==========================================================================
  // Read-modify-write slots, one in progress per bank
  // ==========================================================================

  // A read slot is followed three clocks later by its write slot, the
  // earliest clock in which the bank holds the modified row.
  logic [BANKS-1:0][1:0] phase;
  logic [BANKS-1:0]      sweep_turn;
  logic [BANKS-1:0]      start_fill;
  logic [BANKS-1:0]      start_sweep;

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    logic fill_here;

    assign fill_here      = fill_valid & (fill_bank == 3'(b));
    assign start_fill[b]  = (phase[b] == 2'd0) & fill_here & ~(sweep_valid[b] & sweep_turn[b]);
    assign start_sweep[b] = (phase[b] == 2'd0) & sweep_valid[b] & ~start_fill[b];
    // A fill is offered three clocks after the tracker picks it. While a
    // sweep holds the bank, its next phase 0 is three clocks after phase 1,
    // so the fill is picked there when the turn is the fill's.
    assign rmw_idle[b]    = ((phase[b] == 2'd0) & ~sweep_valid[b])
                          | ((phase[b] == 2'd1) & sweep_valid[b] & ~sweep_turn[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        phase[b]      <= '0;
        sweep_turn[b] <= 1'b0;
        slot_busy[b]  <= 1'b0;
        slot_write[b] <= 1'b0;
        slot_sweep[b] <= 1'b0;
        slot_set[b]   <= '0;
      end else begin
        slot_busy[b]  <= 1'b0;
        slot_write[b] <= 1'b0;
        case (phase[b])
          2'd0: begin
            if (start_fill[b] || start_sweep[b]) begin
              phase[b]      <= 2'd1;
              slot_busy[b]  <= 1'b1;
              slot_sweep[b] <= start_sweep[b];
              slot_set[b]   <= start_sweep[b] ? sweep_set[b] : fill_set;
            end
            if (sweep_valid[b]) begin
              sweep_turn[b] <= start_fill[b];
            end
          end
          2'd3: begin
            phase[b]      <= 2'd0;
            slot_busy[b]  <= 1'b1;
            slot_write[b] <= 1'b1;
          end
          default: begin
            phase[b] <= phase[b] + 2'd1;
          end
        endcase
      end
    end
  end

  assign fill_accept  = |start_fill;
  assign sweep_accept = start_sweep;

  // One fill register serves all banks, since at most one fill starts a clock
  always_ff @(posedge clk) begin
    if (fill_accept) begin
      slot_fill <= fill_data;
    end
  end

endmodule
