// ============================================================================
// iotlb_priority.sv  Lowest set bit by a two-level prefix
// ============================================================================

module iotlb_priority #(
  parameter int WIDTH      = 32,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]      request,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      covered,
  output logic                  any
);

  // Words wider than one group are split into groups of GROUP bits. A group
  // OR and a prefix over the group bits replace the prefix over the word, so
  // the depth stays near log2(GROUP) + log2(GROUPS) whatever the mapping.
  localparam int GROUP  = (WIDTH > 16 && WIDTH % 16 == 0) ? 16 : WIDTH;
  localparam int GROUPS = WIDTH / GROUP;
  localparam int LOCAL_BITS = (GROUP > 1) ? $clog2(GROUP) : 1;
  localparam int GROUP_BITS = (GROUPS > 1) ? $clog2(GROUPS) : 1;

  logic [GROUPS-1:0][GROUP-1:0]      local_below;
  logic [GROUPS-1:0][GROUP-1:0]      local_grant;
  logic [GROUPS-1:0][LOCAL_BITS-1:0] local_index;
  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0]                 group_below;
  logic [GROUPS-1:0]                 group_grant;

  // Prefix inside each group
  for (genvar g = 0; g < GROUPS; g++) begin : g_local
    always_comb begin
      local_below[g] = request[g * GROUP +: GROUP];
      for (int step = 1; step < GROUP; step = step * 2) begin
        local_below[g] = local_below[g] | (local_below[g] << step);
      end
    end

    assign local_grant[g] = request[g * GROUP +: GROUP] & ~(local_below[g] << 1);
    assign group_any[g]   = local_below[g][GROUP-1];

    always_comb begin
      local_index[g] = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (local_grant[g][i]) begin
          local_index[g] = local_index[g] | LOCAL_BITS'(i);
        end
      end
    end
  end

  // Prefix over the groups
  always_comb begin
    group_below = group_any;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      group_below = group_below | (group_below << step);
    end
  end

  logic [GROUPS:0] group_shifted;

  assign group_shifted = {group_below, 1'b0};
  assign group_grant   = group_any & ~group_shifted[GROUPS-1:0];
  assign any         = group_below[GROUPS-1];

  for (genvar g = 0; g < GROUPS; g++) begin : g_out
    logic lower_any;

    if (g == 0) begin : g_first
      assign lower_any = 1'b0;
    end else begin : g_next
      assign lower_any = group_below[g-1];
    end

    assign grant[g * GROUP +: GROUP]   = local_grant[g] & {GROUP{group_grant[g]}};
    assign covered[g * GROUP +: GROUP] = local_below[g] | {GROUP{lower_any}};
  end

  if (GROUPS == 1) begin : g_flat
    assign index = INDEX_BITS'(local_index[0]);
  end else begin : g_grouped
    logic [GROUP_BITS-1:0] group_index;
    logic [LOCAL_BITS-1:0] chosen_local;

    always_comb begin
      group_index  = '0;
      chosen_local = '0;
      for (int g = 0; g < GROUPS; g++) begin
        if (group_grant[g]) begin
          group_index  = group_index | GROUP_BITS'(g);
          chosen_local = chosen_local | local_index[g];
        end
      end
    end

    assign index = INDEX_BITS'({group_index, chosen_local});
  end

endmodule
