# ============================================================================
# checks.tcl  Constraint, timing setup and supply checks
# ============================================================================

# ----------------------------------------------------------------------------
# Read a mode's SDC, with every timer warning taken as an error
# ----------------------------------------------------------------------------
# A pattern that matches nothing is only a warning in OpenSTA, so warnings
# raised while the SDC is read are collected and stop the stage.
proc read_constraints {mode} {
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::flow_sta_warn
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "STA-$id $message"
        ::sta::flow_sta_warn $id $message
    }
    set status [catch {uplevel #0 [list source constraints/$mode.sdc]} message]
    rename ::sta::sta_warn {}
    rename ::sta::flow_sta_warn ::sta::sta_warn
    if {$status} {
        error "constraints/$mode.sdc: $message"
    }
    if {[llength $::sdc_warnings]} {
        error "constraints/$mode.sdc: [llength $::sdc_warnings] warnings, first: [lindex $::sdc_warnings 0]"
    }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints, missing port delays, unclocked registers, loops
# ----------------------------------------------------------------------------
proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set findings [regexp -all -line {^Warning} [read $handle]]
    close $handle
    if {$findings} {
        error "check_setup: $findings findings, see $report"
    }
}

# ----------------------------------------------------------------------------
# Supply pins without a net
# ----------------------------------------------------------------------------
proc check_supply_pins {} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                if {$unconnected < 10} {
                    puts "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                }
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins without a net"
    }
}
