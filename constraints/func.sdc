# ============================================================================
# func.sdc  Functional mode constraints of johnstone_iotlb
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk -period 889 [get_ports clk]

# clk_axi comes from the chip's clock generator as clk divided by two, with
# rising edges aligned to clk, so both are timed as one synchronous system.
create_generated_clock -name clk_axi -source [get_ports clk] -divide_by 2 [get_ports clk_axi]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# The specification gives no scan port budget. Half a clk period is kept
# outside the block.
set scan_budget 445

source constraints/common.tcl
