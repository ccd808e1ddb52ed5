# ============================================================================
# eco_route.tcl  Detailed routing of the nets that the ECO changed
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
# ECO_ROUTE_INPUT names another database to start from (a stalled result,
# to route it on); by default the repaired database of the eco stage.
if {[info exists ::env(ECO_ROUTE_INPUT)] && $::env(ECO_ROUTE_INPUT) ne ""} {
    read_db $::env(ECO_ROUTE_INPUT)
} else {
    read_db $::env(BUILD)/route_repaired.odb
}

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
# A call on the written database that had nothing left to route found 20
# (runs/eco-03.rst), so a call's own marker count is not taken as the
# result. After a routing call that leaves markers, a call of one round
# checks the database again. The nets that its markers name then lose their
# wires, so that both sides of each conflict are routed again together, and
# the router is called again, up to ECO_RIPUP_ROUNDS times.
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

proc destroy_wires {block names why} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: the marker names $name, which is not a net"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    puts "eco_route: $count nets lose their wires ($why)"
    return $count
}

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, whose wires block every access point. That net loses its wires and
# the router starts again, up to three times in the stage.
proc run_router {last_round what} {
    global block reports restarts rounds calls
    while 1 {
        incr calls
        set failed [catch {tee -variable ::router_log [list detailed_route -output_drc $reports/eco_drc.rpt \
            -verbose 1 -droute_end_iter $last_round]} message]
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::router_log]
        if {$message ne "DRT-1231" || [llength $restarts] >= 3 || ![llength $pins]} {
            error "eco_route: detailed routing stopped with $message"
        }
        foreach {match name} $pins {
            set slash [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "eco_route: no instance for the pin $name of DRT-1231"
            }
            set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
            destroy_wires $block [list [$net getName]] "$name has no access point"
            lappend restarts [$net getName]
        }
    }
    incr rounds [regexp -all {DRT-0195} $::router_log]
    set handle [open $reports/eco_drc.rpt]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    puts "eco_route: router call $calls ($what) ends with $count violations"
    return $count
}

set rounds 0
set calls 0
set restarts {}
set ripped {}
set checks {}
set markers 0
if {$::env(DRT_ROUNDS) >= 0} {
    set_thread_count $::env(ECO_DRT_THREADS)
    set markers [run_router $::env(DRT_ROUNDS) "changed nets"]
    while {$markers > 0} {
        set markers [run_router 0 "check"]
        lappend checks $markers
        if {$markers == 0 || [llength $ripped] >= $::env(ECO_RIPUP_ROUNDS)} {
            break
        }
        set names [marker_nets $reports/eco_drc.rpt]
        lappend ripped [llength $names]
        destroy_wires $block $names "named in the $markers markers of the check"
        set markers [run_router $::env(DRT_ROUNDS) "ripped-up nets"]
    }
    set_thread_count $::env(NUM_THREADS)
}
set routed [design_is_routed]
write_db $::env(BUILD)/route_eco.odb

# Timing on the new wires is reported by flow/finish.tcl.
set handle [open $reports/eco_summary.txt a]
puts $handle [format "detailed routing rounds: %d, violations: %d, every net routed: %s" \
    $rounds $markers [expr {$routed ? "yes" : "no"}]]
puts $handle "router calls: $calls; violations found by each check: [expr {[llength $checks] ? $checks : {none}}]"
puts $handle "nets ripped up after each check: [expr {[llength $ripped] ? $ripped : {none}}]"
puts $handle "nets rerouted for want of an access point: [llength $restarts] [lsort -unique $restarts]"
close $handle

# A routed database with violations is no result: the stage fails, and the
# database stays for diagnosis.
if {$markers > 0 || !$routed} {
    error "eco_route: $markers routing violations remain after [llength $ripped] rip-up rounds\
        (every net routed: [expr {$routed ? "yes" : "no"}]); see $reports/eco_drc.rpt"
}
