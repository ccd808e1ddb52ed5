# ============================================================================
# shift.sdc  Scan shift mode constraints of johnstone_iotlb
# ============================================================================
# Units are ps and fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The tester drives both clock pins at the 100 MHz shift rate.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name clk_axi -period 10000 [get_ports clk_axi]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# The specification gives no scan port budget. 40% of the shift period is
# kept outside the block at each end of a chain.
set scan_budget 4000

source constraints/common.tcl
