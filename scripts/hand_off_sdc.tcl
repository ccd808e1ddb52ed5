# ============================================================================
# hand_off_sdc.tcl  Self-contained constraints of one mode
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl

set mode   $::env(MODE)
set build  $::env(BUILD)
set target $::env(HAND_OFF_SDC)
set parasitics $::env(VIEWS_PARASITICS)

# ----------------------------------------------------------------------------
# Routed block at both corners, as the finish stage times it
# ----------------------------------------------------------------------------
if {$parasitics ni {spef placement}} {
    error "hand_off_sdc: VIEWS_PARASITICS must be spef or placement, not '$parasitics'"
}
foreach corner {slow fast} {
    if {$parasitics eq "spef" && ![file exists $build/final_$corner.spef]} {
        error "hand_off_sdc: $build/final_$corner.spef is missing; finish writes it only on a routed database"
    }
}

read_db $build/final.odb
read_corner_liberty
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/final_$corner.spef
    }
}
set ::clock_tree_built 1
read_constraints $mode

# ----------------------------------------------------------------------------
# Constraint text with every sourced file inlined
# ----------------------------------------------------------------------------
# The signoff helpers are dropped with their source line. Each arrival that
# at_mean_arrival returned in this session is written out in its place.
proc inline {path} {
    set handle [open $path]
    set lines [split [string trimright [read $handle]] \n]
    close $handle
    if {[regexp {^# =+$} [lindex $lines 0]] && [regexp {^# =+$} [lindex $lines 2]]} {
        set lines [lrange $lines 3 end]
    }
    set text {}
    foreach line $lines {
        if {[regexp {^source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        }
        if {[regexp {^source\s+(constraints/\S+)\s*$} $line -> included]} {
            lappend text "# [string repeat - 76]" "# Inlined from $included" "# [string repeat - 76]"
            lappend text {*}[inline $included]
            continue
        }
        lappend text $line
    }
    return $text
}

set resolved 0
set text {}
foreach line [inline constraints/$mode.sdc] {
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        set words [set ::$variable]
        if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
            error "hand_off_sdc: at_mean_arrival $clock gave '$words', no reference pin"
        }
        set pin [get_full_name [lindex $words 3]]
        set means {}
        foreach corner {slow fast} {
            lappend means [format "%.1f ps %s" [mean_clock_arrival $clock $corner] $corner]
        }
        lappend text "# Register nearest the mean arrival of $clock ([join $means {, }])"
        lappend text "set $variable \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        incr resolved
        continue
    }
    lappend text $line
}
set text [join $text \n]

# The clock tree is built, so the clocks are propagated without condition.
set text [regsub -all {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*([^\n]*)\n\}} $text {\1}]

foreach leftover {at_mean_arrival /opt/signoff clock_tree_built {^source }} {
    if {[regexp -line -- $leftover $text]} {
        error "hand_off_sdc: '$leftover' is left in the $mode constraints"
    }
}
if {!$resolved} {
    error "hand_off_sdc: no at_mean_arrival found in the $mode constraints"
}

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------
set rule [string repeat = 76]
set handle [open $target w]
puts $handle "# $rule"
puts $handle "# [file tail $target]  Hand-off constraints, mode $mode"
puts $handle "# $rule"
puts $handle "# Written by scripts/hand_off_sdc.tcl from constraints/$mode.sdc, with the"
puts $handle "# clock arrivals of [file normalize $build/final.odb]"
puts $handle "# at the slow and fast corners ([expr {$parasitics eq {placement} ? {placement estimates} : {extracted parasitics}}])."
puts $handle "# Source run: $::env(VIEWS_RUN)"
puts $handle $text
close $handle
puts "hand_off_sdc: $target, $resolved arrivals resolved"
