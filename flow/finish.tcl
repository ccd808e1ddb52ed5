# ============================================================================
# finish.tcl  Fill, final checks, database, netlist and parasitics
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
read_db $::env(FINISH_INPUT)
read_corner_liberty
set ::clock_tree_built 1
read_constraints func

set reports $::env(REPORTS)
set build $::env(BUILD)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: decap cells placed after routing can break the spacing
# to routed wires.
# The detailed placer fills each gap with the fillers of its neighbours'
# threshold implant, so every flavour in use needs its own (DPL-0050).
set fillers {}
foreach vt $::env(FLOW_VTS) {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_placement -verbose
check_supply_pins

# Every site of every row must hold a cell, taps and fill included.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set empty [expr {($row_area - $cell_area) / $dbu / $dbu}]
if {abs($empty) > 0.01} {
    error "finish: [format %.3f $empty] um2 of the rows hold no cell"
}

# Detailed routing may be left out (DRT_ROUNDS in flow/droute.tcl); the
# summary says whether every net is routed, and sign-off's routing check
# judges it.
set routed [design_is_routed]

# The platform gives M8 and M9 no resistance, which stops the grid checker.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
check_power_grid -net VDD -error_file $reports/final_vdd.rpt
check_power_grid -net VSS -error_file $reports/final_vss.rpt

# ----------------------------------------------------------------------------
# Database, layout and netlist
# ----------------------------------------------------------------------------
# The database and the DEF are written before extraction, which drops the
# router's patches. The netlist leaves out the cells that have no logic.
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so both corners get the same
# parasitics. Without signal wires (detailed routing left out, see
# flow/droute.tcl) there is nothing to extract: the reports then rest on
# placement estimates, and no SPEF is written.
foreach corner {slow fast} {
    file delete -force $build/final_$corner.spef
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    foreach corner {slow fast} {
        write_spef $build/final_$corner.spef
        read_spef -corner $corner $build/final_$corner.spef
    }
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates, no signal wires"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set limits {}
foreach clock {clk clk_axi} {
    lappend limits $clock [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}
report_clock_arrivals $reports/final_clocks.txt $limits [port_register_pins]

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic_area 0.0
set macro_area 0.0
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILLER|TAPCELL)} [$master getName]]} {
        set logic_area [expr {$logic_area + $area}]
        dict incr counts cells
    }
}

set summary [open $reports/final_summary.txt w]
puts $summary "# generated by flow/finish.tcl"
puts $summary [format "every net routed: %s" [expr {$routed ? "yes" : "no"}]]
puts $summary "timing (func, $parasitics, propagated clocks)"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "  %-30s %10.1f ps" "worst setup slack, $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "  %-30s %10.1f ps" "worst hold slack, $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "  %-30s %10.1f ps" "total negative slack, setup" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary ""
puts $summary "area"
puts $summary [format "  %-30s %10d" "logic cells" [dict get $counts cells]]
puts $summary [format "  %-30s %10.1f um2" "logic cell area" $logic_area]
puts $summary [format "  %-30s %10.1f um2" "macro area" $macro_area]
puts $summary [format "  %-30s %10.1f %%" "utilization, fill aside" [expr {100.0 * ($logic_area + $macro_area) / $core_area}]]
close $summary
