# ============================================================================
# macro_clocks.tcl  Macro clocks moved up their leaf chain
# ============================================================================
# Reads the tree of flow/tree.tcl and writes it with the clock pins of some
# macros on earlier nets of their chain. The tree stage hangs each macro on a
# BUFx6f leaf of its own at the end of its column's tap tree, so a macro is
# clocked as late as the registers, and later than the clock gates whose
# enables its outputs drive. In signoff-09 to signoff-11 every setup miss
# after global route ran from the configuration SRAM (clock at 493.5 ps at
# SS) to the enables of the tracker copy registers' clock gates (clock at
# 372.5 ps): 575 ps of logic after the macro's 240 ps clock-to-output
# (runs/signoff-11.rst).
#
# A macro whose worst setup slack at SS from its outputs is below that into
# its inputs moves its clock pins one net up the chain at a time, no higher
# than the net that its tap buffer drives, and keeps a move only where
#   - the slack into its inputs stays at least macro_input_margin at SS,
#   - its clock pins stay within the tree's slew target at SS, and
#   - the smaller of the two slacks rises.
# The margin is twice the setup margin of the repair at global route
# (ROUTE_SETUP_MARGIN), since the paths into the macro are judged here
# before any repair. A leaf buffer left without loads is removed. On
# signoff-11's global-route database the configuration SRAM two nets up
# its chain read -22.8 ps from its outputs and +49.5 ps into its inputs,
# against -62.6 and +81.9 where built (flow/probe_sram_clock.tcl).
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
read_db $::env(BUILD)/tree.odb
read_corner_liberty

set reports $::env(REPORTS)
set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_clock_wire_rc
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# The slew target of the tree stage (flow/tree.tcl)
set slew_target 48.0
set macro_input_margin [expr {2.0 * $::env(ROUTE_SETUP_MARGIN)}]
set slow [sta::find_scene slow]

# Worst slack of a list of timing paths in ps, or none for no path
proc worst_path_slack {paths} {
    if {![llength $paths] || [lindex $paths 0] eq "NULL"} {
        return 1e6
    }
    return [get_property [lindex $paths 0] slack]
}

# The macro's clock pins and its other input pins, as timing pins
proc macro_pins {inst clock_names} {
    set clocks {}
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property $pin lib_pin_name] in $clock_names} {
            lappend clocks $pin
        } else {
            lappend inputs $pin
        }
    }
    if {[llength $clocks] != [llength $clock_names]} {
        error "macro_clocks: [$inst getName] shows [llength $clocks] of [llength $clock_names] clock pins"
    }
    return [list $clocks $inputs]
}

# {slack into the inputs, slack from the outputs, clock pin slew} at SS
proc macro_state {inst clock_names} {
    lassign [macro_pins $inst $clock_names] clocks inputs
    set cell [get_cells [$inst getName]]
    set in [worst_path_slack [find_timing_paths -to $inputs -path_delay max -corner slow -group_path_count 1]]
    set out [worst_path_slack [find_timing_paths -from $cell -path_delay max -corner slow -group_path_count 1]]
    set slew 0.0
    foreach pin $clocks {
        set slew [expr {max($slew, [pin_slew $pin $::slow])}]
    }
    return [list $in $out $slew]
}

proc move_macro_pins {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    estimate_parasitics -placement
    sta::find_delays
}

set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set macro_rows {}
set moved 0
set removed 0
# The macros are listed first, since the loop removes instances.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 19} {
    error "macro_clocks: [llength $macros] macros, expected 19"
}
foreach inst $macros {
    set iterms {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            lappend iterms $iterm
        }
    }
    if {![llength $iterms]} {
        error "macro_clocks: [$inst getName] has no clock pin"
    }
    set own [[lindex $iterms 0] getNet]
    foreach iterm $iterms {
        if {[$iterm getNet] ne $own} {
            error "macro_clocks: the clock pins of [$inst getName] are on different nets"
        }
    }
    set clock_names [lmap iterm $iterms {[$iterm getMTerm] getName}]
    lassign [macro_state $inst $clock_names] in_slack out_slack slew
    set first [list $in_slack $out_slack $slew]
    set net $own
    set levels 0
    set stop "outputs not below inputs"
    while {$out_slack < $in_slack} {
        set driver [$net getFirstDriverInst]
        if {$driver eq "NULL"} {
            error "macro_clocks: [$net getName] has no driver"
        }
        if {[regexp {^clock_tap_[0-9]+$} [$driver getName]]} {
            set stop "at the tap net"
            break
        }
        set up [[leaf_input $driver] getNet]
        move_macro_pins $iterms $up
        lassign [macro_state $inst $clock_names] up_in up_out up_slew
        if {$up_in < $macro_input_margin} {
            set stop [format "inputs %+.1f ps one net up" $up_in]
        } elseif {$up_slew > $slew_target} {
            set stop [format "clock slew %.1f ps one net up" $up_slew]
        } elseif {min($up_in, $up_out) <= min($in_slack, $out_slack)} {
            set stop [format "no gain one net up (in %+.1f, out %+.1f)" $up_in $up_out]
        } else {
            set net $up
            set in_slack $up_in
            set out_slack $up_out
            set slew $up_slew
            incr levels
            set stop "outputs not below inputs"
            continue
        }
        move_macro_pins $iterms $net
        break
    }
    if {$levels} {
        incr moved
        # The leaf buffer and any stage that fed only it go.
        set dead $own
        while {[llength [$dead getITerms]] == 1 && [llength [$dead getBTerms]] == 0} {
            set driver [$dead getFirstDriverInst]
            set input [[leaf_input $driver] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $dead
            incr removed
            set dead $input
        }
    }
    lappend macro_rows [list [$inst getName] $levels [$net getName] {*}$first $in_slack $out_slack $slew $stop]
}
estimate_parasitics -placement
set worst_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "macro_clocks: $moved macros clocked earlier, $removed leaf stages removed"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/macro_clocks_summary.txt w]
puts $summary "# generated by flow/macro_clocks.tcl"
puts $summary "macro clocks (func, placement parasitics, propagated clocks, SS)"
puts $summary [format "  %-30s %10d" "macros moved up" $moved]
puts $summary [format "  %-30s %10d" "leaf stages removed" $removed]
puts $summary [format "  %-30s %10.1f ps" "input margin" $macro_input_margin]
puts $summary [format "  %-30s %10.1f ps" "worst setup slack before" $worst_before]
puts $summary [format "  %-30s %10.1f ps" "worst setup slack after" $worst_after]
puts $summary ""
puts $summary "per macro: levels up, clock net; slack into the inputs and from the outputs and clock pin slew, before and after (ps); why it stopped"
foreach row [lsort -index 0 $macro_rows] {
    lassign $row name levels net in0 out0 slew0 in1 out1 slew1 stop
    puts $summary [format "  %-36s %d  %-36s in %+8.1f out %+8.1f slew %5.1f -> in %+8.1f out %+8.1f slew %5.1f  %s" \
        $name $levels $net $in0 $out0 $slew0 $in1 $out1 $slew1 $stop]
}
puts $summary ""
puts $summary "clock pin slew (func, placement parasitics)"
report_clock_pin_slews $summary 60
close $summary

write_db $::env(BUILD)/macro_clocks.odb
