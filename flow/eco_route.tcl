# ============================================================================
# eco_route.tcl  Detailed routing of the nets that the ECO changed
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Router sessions
# ----------------------------------------------------------------------------
# The router reads the database once a session and does not see wires that
# are deleted after that: on the case of tests/cases/eco_route_fail, every
# call after a rip-up in the same session reported the markers of the wires
# already gone. Each routing call therefore runs in an OpenROAD session of
# its own. This top session loads no design and starts them in turn: the
# first on the ECO's database (or ECO_ROUTE_INPUT, a stalled result to route
# on), each later one on the database that the one before wrote, with the
# nets that its markers name ripped up, up to ECO_RIPUP_ROUNDS times.
# A later ECO round names its own files (ECO_NAME, ECO_ROUTE_OUTPUT).
set round_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
set output [expr {[info exists ::env(ECO_ROUTE_OUTPUT)] ? $::env(ECO_ROUTE_OUTPUT) : "$::env(BUILD)/route_eco.odb"}]
set nets_file [file rootname $output]_nets.txt
if {![info exists ::env(ECO_ROUTE_SESSION)]} {
    if {[info exists ::env(ECO_ROUTE_INPUT)] && $::env(ECO_ROUTE_INPUT) ne ""} {
        set input $::env(ECO_ROUTE_INPUT)
    } else {
        set input $::env(BUILD)/route_repaired.odb
    }
    file delete -force $nets_file
    for {set session 0} {1} {incr session} {
        set ::env(ECO_ROUTE_SESSION) $session
        set ::env(ECO_ROUTE_SESSION_INPUT) $input
        set failed [catch {exec openroad -no_init -threads $::env(NUM_THREADS) -exit [info script] \
            >@ stdout 2>@ stderr} message]
        if {!$failed} {
            break
        }
        if {![file exists $nets_file] || $session >= $::env(ECO_RIPUP_ROUNDS)} {
            error "eco_route: router session $session failed after $session rip-up rounds: $message"
        }
        set input $output
    }
    exit 0
}

set session $::env(ECO_ROUTE_SESSION)
read_db $::env(ECO_ROUTE_SESSION_INPUT)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M5-M7

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------
# The repair session holds both corners' parasitics, and the router on top
# of it took 34 GB (runs/eco-02.rst), so the router runs in a session of its
# own. It takes the wires that it finds as its first routing and routes the
# rest, in the grid of flow/droute.tcl.
set die [$block getDieArea]
set gcell $::env(DRT_GCELL)
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX 0 [expr {[$die xMax] / $gcell}] $gcell
$grid addGridPatternY 0 [expr {[$die yMax] / $gcell}] $gcell

# The router takes every net that still has wires as its initial routing,
# routes only the others in its first three rounds, and reroutes few kept
# nets after that. On signoff-02 it changed 246 of 128,166 kept nets, and
# from its fifth round on it skipped every worker while 3,835 markers stood.
# The nets that a session's markers name therefore lose their wires in the
# next session, so that both sides of each conflict are routed again
# together.
proc marker_nets {report} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
                    dict set nets $name 1
                }
            }
        }
    }
    close $handle
    return [dict keys $nets]
}

proc write_nets {file names} {
    set handle [open $file w]
    puts $handle [join $names "\n"]
    close $handle
}

# Nets of the session before
set ripped 0
if {[file exists $nets_file]} {
    set handle [open $nets_file]
    set names [regexp -all -inline {\S+} [read $handle]]
    close $handle
    file delete $nets_file
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: $name of $nets_file is not a net"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr ripped
        }
    }
}
puts "eco_route: session $session, $ripped nets lose their wires"

# Routing
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, whose wires block every access point. That net loses its wires in
# the next session.
set_thread_count $::env(ECO_DRT_THREADS)
set failed [catch {tee -variable router_log [list detailed_route -output_drc $reports/${round_name}_drc.rpt \
    -verbose 1 -droute_end_iter $::env(DRT_ROUNDS)]} message]
set_thread_count $::env(NUM_THREADS)
if {$failed} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $router_log]
    if {$message ne "DRT-1231" || ![llength $pins]} {
        error "eco_route: detailed routing stopped with $message"
    }
    set names {}
    foreach {match name} $pins {
        set slash [string last / $name]
        set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
            error "eco_route: no instance for the pin $name of DRT-1231"
        }
        lappend names [[[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet] getName]
    }
    write_db $output
    write_nets $nets_file [lsort -unique $names]
    set handle [open $reports/${round_name}_summary.txt a]
    puts $handle "session $session: $ripped nets ripped up, stopped by DRT-1231 on [expr {[llength $pins] / 2}] pins"
    close $handle
    error "eco_route: DRT-1231 on [expr {[llength $pins] / 2}] pins, whose nets lose their wires in the next session"
}
set rounds [regexp -all {DRT-0195} $router_log]
set handle [open $reports/${round_name}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
set routed [design_is_routed]
write_db $output

# Timing on the new wires is reported by flow/finish.tcl.
set handle [open $reports/${round_name}_summary.txt a]
puts $handle [format "session %d: %d nets ripped up, detailed routing rounds: %d, violations: %d, every net routed: %s" \
    $session $ripped $rounds $markers [expr {$routed ? "yes" : "no"}]]
close $handle

# A routed database with violations is no result: the session fails and
# names the nets of its markers for the next one. The database stays for
# diagnosis.
if {$markers > 0} {
    write_nets $nets_file [marker_nets $reports/${round_name}_drc.rpt]
}
if {$markers > 0 || !$routed} {
    error "eco_route: $markers routing violations remain in session $session\
        (every net routed: [expr {$routed ? "yes" : "no"}]); see $reports/${round_name}_drc.rpt"
}
