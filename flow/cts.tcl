# ============================================================================
# cts.tcl  Timing repair on the clock tree
# ============================================================================
# Reads the tree of flow/tree.tcl with the scan chains restitched by clock
# leaf (flow/restitch.py).
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
# ----------------------------------------------------------------------------
# Reports of another mode on the repaired tree
# ----------------------------------------------------------------------------
# A session keeps the clocks of the first SDC that it reads, so the shift
# reports come from a second session on cts.odb (see the end of this file).
if {[info exists ::env(CTS_REPORT_MODE)]} {
    set mode $::env(CTS_REPORT_MODE)
    read_db $::env(BUILD)/cts.odb
    read_corner_liberty
    set_clock_wire_rc
    set ::clock_tree_built 1
    read_constraints $mode
    estimate_parasitics -placement
    set limits {}
    foreach clock {clk clk_axi} {
        lappend limits $clock [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
    }
    report_clock_arrivals $::env(REPORTS)/cts_clocks_$mode.txt $limits [port_register_pins]
    set summary [open $::env(REPORTS)/cts_summary.txt a]
    puts $summary ""
    puts $summary "timing ($mode, placement parasitics, propagated clocks)"
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        puts $summary [format "  %-30s %10.1f ps" "worst setup slack, $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $summary [format "  %-30s %10.1f ps" "worst hold slack, $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    puts $summary ""
    puts $summary "clock pin slew ($mode, placement parasitics)"
    report_clock_pin_slews $summary 60
    close $summary
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
        -digits 1 > $::env(REPORTS)/cts_hold_$mode.rpt
    exit
}

read_db $::env(BUILD)/restitched.odb
read_corner_liberty

set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_clock_wire_rc
global_connect
detailed_placement
estimate_parasitics -placement

# Port nets
# The net between a port and its buffer is kept out of repair as the buffer
# is (place.tcl). Hold repair otherwise picks an input port as the driver to
# buffer, finds the marked buffer its only load, and stops with RSZ-3009.
set port_nets 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} {
            $net setDoNotTouch 1
            incr port_nets
            break
        }
    }
}
puts "cts: $port_nets port nets kept out of repair"

# The restitched chains have new scan nets, some of them long, which
# repair_design buffers before timing is judged. The clock network is kept
# out of every repair (protect_clock_network in clocks.tcl). Slew and
# capacitance are repaired to 75% and 80% of their limits: on the routed
# database of signoff-02, 554 pins at SS were over the 320 ps slew limit
# that the estimate had met, the worst at 424 ps.
protect_clock_network
repair_design -slew_margin 25 -cap_margin 20
detailed_placement
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_constraints func
set port_pins [port_register_pins]

set limits {}
foreach clock {clk clk_axi} {
    lappend limits $clock [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
}
report_clock_arrivals $reports/cts_clocks_before_repair.txt $limits $port_pins
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/cts_paths_before_repair.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold_before_repair.rpt
puts "cts: before repair, setup [sta::time_sta_ui [sta::worst_slack_cmd max]] ps, hold [sta::time_sta_ui [sta::worst_slack_cmd min]] ps,\
    [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# scan_en is freed while timing is repaired, so that the shift paths get hold
# buffers, and held low again for the reports. A pass limit bounds setup
# repair on a database far from closure, and a limit of 0 skips it. Setup
# repair works on the same share of the negative slack as in placement
# (REPAIR_TNS). The HB
# delay cells, barred with the other slim cells, are freed for hold repair
# alone, where they give the most delay for their area.
set setup_passes {}
if {$::env(SETUP_REPAIR_PASSES) ne ""} {
    set setup_passes [list -max_passes $::env(SETUP_REPAIR_PASSES)]
}
puts "cts: [protect_clock_network] clock network cells kept out of repair"
unset_case_analysis [get_ports scan_en]
if {$::env(SETUP_REPAIR_PASSES) ne "0"} {
    repair_timing -setup -repair_tns $::env(REPAIR_TNS) {*}$setup_passes
}
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use {HB*xp67_ASAP7_75t_*}
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clocks.txt $limits $port_pins

set summary [open $reports/cts_summary.txt w]
puts $summary "# generated by flow/cts.tcl"
puts $summary "timing (func, placement parasitics, propagated clocks)"
foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "  %-30s %10.1f ps" "worst setup slack, $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "  %-30s %10.1f ps" "worst hold slack, $corner" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
puts $summary [format "  %-30s %10.1f ps" "total negative slack, setup" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary ""
puts $summary "clock structure"
set handle [open $reports/tree_summary.txt]
foreach line [lrange [split [string trim [read $handle]] "\n"] 2 end] {
    if {$line eq ""} {
        break
    }
    puts $summary $line
}
close $handle
set counts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(clock_|clkbuf|delaybuf|hold)} [$inst getName] -> kind]} {
        dict incr counts $kind
    }
}
foreach {kind label} {clock_ "placed clock buffers" clkbuf "tap tree buffers" delaybuf "tree delay buffers"
                      hold "hold buffers"} {
    puts $summary [format "  %-30s %10d" $label [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]]
}
puts $summary ""
puts $summary "clock pin slew (func, placement parasitics)"
report_clock_pin_slews $summary 60
close $summary

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold.rpt

write_db $::env(BUILD)/cts.odb

exec env CTS_REPORT_MODE=shift openroad -no_init -threads $::env(NUM_THREADS) -exit flow/cts.tcl >@ stdout 2>@ stderr
