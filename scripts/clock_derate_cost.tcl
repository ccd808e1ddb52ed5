# ============================================================================
# clock_derate_cost.tcl  Setup lost to the clock paths' derate
# ============================================================================
# openroad -exit scripts/clock_derate_cost.tcl with COST_ODB and COST_SPEF
# set, from the project's root and with the flow's KIT_DIR and FLOW_VTS.
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
read_db $::env(COST_ODB)
read_single_corner slow
read_spef $::env(COST_SPEF)
set ::clock_tree_built 1
read_constraints func

# Slack with every derate
set endpoints {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}
set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]

# Slack with the clock paths underated
foreach corner {-early -late} {
    foreach kind {-cell_delay -net_delay} {
        set_timing_derate -clock $corner 1.0 $kind
    }
}
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
set after [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    dict set after [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
}

set costs {}
foreach {pin slack} $endpoints {
    if {![dict exists $after $pin]} {
        error "clock_derate_cost: no path to $pin without the clock derate"
    }
    lappend costs [expr {[dict get $after $pin] - $slack}]
}
set costs [lsort -real $costs]
puts [format "worst setup slack at SS: %.1f ps with the clock derate, %.1f ps without" $worst_before $worst_after]
puts [format "clock derate cost over %d endpoints: median %.1f ps, largest %.1f ps" \
    [llength $costs] [lindex $costs [expr {[llength $costs] / 2}]] [lindex $costs end]]
