# ============================================================================
# model_check.tcl  Port slacks of the flat block or its model
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set side   $::env(MODEL_CHECK_SIDE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "flat"} {
    read_db $::env(MODEL_CHECK_ODB)
    read_single_corner $corner
    if {$::env(MODEL_CHECK_SPEF) eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(MODEL_CHECK_SPEF)
    }
} else {
    read_liberty -max $::env(MODEL_CHECK_MODEL)
    read_liberty -min $::env(MODEL_CHECK_EARLY)
    foreach lib [corner_liberty_files $corner] {
        read_liberty $lib
    }
    read_verilog $::env(MODEL_CHECK_WRAPPER)
    link_design model_check_top
}

# ----------------------------------------------------------------------------
# Constraints as the model was written
# ----------------------------------------------------------------------------
# Port drivers and derates are held back, as the timing-model writer sets
# them aside, and so are the reset bounds, whose -ignore_clock_latency the
# writer does not follow. All three are applied again below for the
# signed-off environment. Without ::clock_tree_built the budgets count from
# the clock pins, since the model has no inner register to refer to.
set held {}
foreach command {set_driving_cell set_timing_derate set_max_delay} {
    rename $command held_$command
    proc $command {args} "lappend ::held \[list $command {*}\$args\]"
}
read_constraints func
foreach command {set_driving_cell set_timing_derate set_max_delay} {
    rename $command {}
    rename held_$command $command
}
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
# A port that reaches no cell gets the slack of its own delay from OpenSTA,
# so it is written as unconstrained.
proc write_slacks {path} {
    set handle [open $path w]
    foreach port [get_ports *] {
        set direction [get_property $port direction]
        if {$direction ni {input output} || [sta::is_clock_src [sta::get_port_pin $port]]} {
            continue
        }
        set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
        set edges [expr {$direction eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
        set connected [$edges has_next]
        $edges finish
        if {!$connected} {
            set slacks {INF INF}
        } else {
            set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
        }
        puts $handle [format "%s %s %s %s" [get_full_name $port] $direction {*}$slacks]
    }
    close $handle
}

set out $::env(MODEL_CHECK_OUT)
write_slacks $out.bare
if {$side eq "flat"} {
    foreach command $held {
        {*}$command
    }
    write_slacks $out.signoff
}
