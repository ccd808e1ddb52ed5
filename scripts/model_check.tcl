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
proc read_flat_parasitics {} {
    if {$::env(MODEL_CHECK_SPEF) eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $::env(MODEL_CHECK_SPEF)
    }
}

if {$side eq "flat"} {
    read_db $::env(MODEL_CHECK_ODB)
    read_single_corner $corner
    read_flat_parasitics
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

set sdc_loads [dict create]
set handle [open $out.loads w]
foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
        set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
        dict set sdc_loads [get_full_name $port] $load
        puts $handle "[get_full_name $port] [format %.4f $load]"
    }
}
close $handle

# ----------------------------------------------------------------------------
# Port slacks away from the constraints' loads and slews
# ----------------------------------------------------------------------------
# Each point sets every output load, the constraints' own where it names none,
# and one slew on the inputs that it lists. OpenSTA keeps its wire reductions
# of a net across set_load, so the flat block would time a new load on stale
# wires: its parasitics are read again whenever a load has changed.
proc set_loads {loads} {
    set changed 0
    dict for {port load} $::sdc_loads {
        if {[dict exists $loads $port]} {
            set load [dict get $loads $port]
        }
        set object [get_ports $port]
        if {abs($load - [sta::port_ext_pin_cap $object max] * 1e15) > 1e-6} {
            set_load $load $object
            set changed 1
        }
    }
    if {$changed && $::side eq "flat"} {
        read_flat_parasitics
    }
}

set points {}
if {[info exists ::env(MODEL_CHECK_POINTS)]} {
    source $::env(MODEL_CHECK_POINTS)
}
foreach point $points {
    lassign $point name loads slew slew_ports
    set_loads $loads
    if {[llength $slew_ports]} {
        set_input_transition $slew [get_ports $slew_ports]
    }
    write_slacks $out.$name
    if {[llength $slew_ports]} {
        set_input_transition 0 [get_ports $slew_ports]
    }
}
set_loads {}

if {$side eq "flat"} {
    foreach command $held {
        {*}$command
    }
    write_slacks $out.signoff
}
