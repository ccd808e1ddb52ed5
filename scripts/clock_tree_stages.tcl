# ============================================================================
# clock_tree_stages.tcl  Clock tree arrivals, slews and depth by stage
# ============================================================================
# openroad -threads 4 -exit scripts/clock_tree_stages.tcl from the project's
# root, with STAGES_ODB, STAGES_PARASITICS (placement, global_route or a SPEF
# file) and STAGES_REPORT set, and the flow's KIT_DIR and FLOW_VTS.

# Inputs
foreach name {STAGES_ODB STAGES_PARASITICS STAGES_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "clock_tree_stages: $name is not set"
    }
}
set odb_file   $::env(STAGES_ODB)
set parasitics $::env(STAGES_PARASITICS)
set report     $::env(STAGES_REPORT)
if {![file isfile $odb_file]} {
    error "clock_tree_stages: no database $odb_file"
}
if {$parasitics ni {placement global_route} && ![file isfile $parasitics]} {
    if {[regexp {/|\.spef} $parasitics]} {
        error "clock_tree_stages: no SPEF file $parasitics"
    }
    error "clock_tree_stages: STAGES_PARASITICS must be placement, global_route or a SPEF file, not '$parasitics'"
}
file delete -force $report

# Design and constraints
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
read_db $odb_file
read_corner_liberty
read_constraints func
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$parasitics eq "placement"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_clock_wire_rc
    estimate_parasitics -placement
} elseif {$parasitics eq "global_route"} {
    # Layers, adjustments and router options of flow/route.tcl
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2 0.35
    set_global_routing_layer_adjustment M3 0.25
    set_global_routing_layer_adjustment M4 0.15
    set_global_routing_layer_adjustment M5 0.20
    set_global_routing_layer_adjustment M6 0.00
    set_global_routing_layer_adjustment M7 0.20
    # pin_access takes most of the run time (28 of 33 minutes at four threads
    # on the tree stage's database), but it stays: without it the router took
    # other paths for the clock nets, and 12 pins read over 60 ps at SS
    # against 34 with it.
    pin_access
    global_route -critical_nets_percentage 0 -congestion_iterations 30 -allow_congestion -verbose
    estimate_parasitics -global_routing
} else {
    read_extracted $parasitics
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set corners {slow SS fast FF}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Late rising arrival at each pin, {clock {corner {pin seconds}}}
proc network_arrivals {pins} {
    set arrivals [dict create]
    foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> corner clock]} {
                dict set arrivals $clock $corner [get_full_name $pin] [$path arrival]
            }
        }
        $paths finish
    }
    return $arrivals
}

proc arrival {clock corner pin} {
    global arrivals
    if {![dict exists $arrivals $clock $corner $pin]} {
        error "clock_tree_stages: no $clock arrival at $pin in $corner"
    }
    return [dict get $arrivals $clock $corner $pin]
}

proc ps {seconds} {
    format %.1f [expr {$seconds * 1e12}]
}

proc short_master {name} {
    regsub {_ASAP7_75t_} [regsub {_ASAP7_75t_SL$} $name {}] {_}
}

proc cell_class {name} {
    global masters
    switch -regexp -- $name {
        {^clock_trunk_}             {return trunk}
        {^clock_htree_}             {return htree}
        {^clock_spine_}             {return spine}
        {^clock_tap_[0-9]+$}        {return tap}
        {^clock_tap_[0-9]+_delay_}  {return tap_delay}
        {^clkbuf_}                  {return tool_tree}
        {^clock_cluster_}           {return cluster}
        {^clock_(skew|port)_delay_} {return leaf_delay}
        {^clock_leaf_}              {return leaf_buffer}
    }
    if {[string match ICG* [dict get $masters $name]]} {
        return gate
    }
    return other
}

# Cells from the port down to the given cell, as a list of names
proc lineage {cell} {
    global lineages parent input_name
    if {[dict exists $lineages $cell]} {
        return [dict get $lineages $cell]
    }
    set above [dict get $parent [dict get $input_name $cell]]
    if {$above in {clk clk_axi}} {
        set cells [list $cell]
    } else {
        set cells [concat [lineage $above] [list $cell]]
    }
    dict set lineages $cell $cells
    return $cells
}

proc root_port {cell} {
    global parent input_name
    dict get $parent [dict get $input_name [lindex [lineage $cell] 0]]
}

# Half-perimeter of the pins on the net that a driver (cell or port) drives
proc driver_hpwl {driver} {
    global hpwls driver_objects block dbu
    if {[dict exists $hpwls $driver]} {
        return [dict get $hpwls $driver]
    }
    if {$driver in {clk clk_axi}} {
        set net [[$block findBTerm $driver] getNet]
    } else {
        set net [[[sta::sta_to_db_inst [dict get $driver_objects $driver]] getFirstOutput] getNet]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    dict set hpwls $driver $length
    return $length
}

# Columns padded to their widest entry, numbers to the right
proc write_table {handle header rows} {
    set widths [lmap title $header {string length $title}]
    set numeric [lmap title $header {expr 1}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
        set numeric [lmap flag $numeric cell $row {expr {$flag && ([string is double -strict $cell] || $cell eq "-")}}]
    }
    foreach row [concat [list $header] $rows] {
        set line ""
        foreach cell $row width $widths flag $numeric {
            append line [format [expr {$flag ? "  %*s" : "  %-*s"}] $width $cell]
        }
        puts $handle [string trimright $line]
    }
}

proc write_title {handle title} {
    puts $handle ""
    puts $handle $title
    puts $handle [string repeat - [string length $title]]
}

# One row for the port, each cell and the register pin
proc path_rows {clock corner pin} {
    global parent fanout masters input_name pin_objects
    set scene [sta::find_scene $corner]
    set cells [lineage [dict get $parent $pin]]
    set port [root_port [lindex $cells end]]
    set previous [arrival $clock $corner $port]
    set rows [list [list $port port port [ps $previous] - \
        [format %.1f [pin_slew [sta::get_port_pin [get_ports $port]] $scene]] \
        [dict get $fanout $port] [format %.1f [driver_hpwl $port]]]]
    foreach cell $cells {
        set input [dict get $input_name $cell]
        set here [arrival $clock $corner $input]
        lappend rows [list $cell [short_master [dict get $masters $cell]] [cell_class $cell] \
            [ps $here] [ps [expr {$here - $previous}]] \
            [format %.1f [pin_slew [dict get $pin_objects $input] $scene]] \
            [dict get $fanout $cell] [format %.1f [driver_hpwl $cell]]]
        set previous $here
    }
    set object [dict get $pin_objects $pin]
    set here [arrival $clock $corner $pin]
    lappend rows [list $pin [short_master [get_property [$object instance] ref_name]] register \
        [ps $here] [ps [expr {$here - $previous}]] [format %.1f [pin_slew $object $scene]] - -]
    return $rows
}

proc write_path {handle label clock corner pin} {
    puts $handle ""
    puts $handle "$label, [llength [lineage [dict get $::parent $pin]]] clock cells"
    write_table $handle {instance master class arrival_ps stage_ps slew_ps fanout hpwl_um} \
        [path_rows $clock $corner $pin]
}

proc write_range {handle label values} {
    set values [dict values $values]
    puts $handle [format "%-30s %6d  min %8.1f ps  mean %8.1f ps  max %8.1f ps" $label [llength $values] \
        [expr {[tcl::mathfunc::min {*}$values] * 1e12}] [expr {[mean $values] * 1e12}] \
        [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
}

# Pin of the earliest or latest arrival in a {pin seconds} dict
proc extreme_pin {values order} {
    lindex [lsort -real -stride 2 -index 1 $order $values] 0
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
# Every load pin points at its driver, a cell or the port. A load whose
# instance drives a clock net itself is that cell's clock input.
set network [clock_network]
set parent [dict create]
set fanout [dict create]
set driver_objects [dict create]
set pin_objects [dict create]
foreach {driver loads} $network {
    if {$driver in {clk clk_axi}} {
        set name $driver
    } else {
        set name [get_full_name $driver]
        dict set driver_objects $name $driver
    }
    dict set fanout $name [llength $loads]
    foreach pin $loads {
        set pin_name [get_full_name $pin]
        dict set parent $pin_name $name
        dict set pin_objects $pin_name $pin
    }
}
set masters [dict create]
set input_name [dict create]
dict for {pin_name pin} $pin_objects {
    set inst [get_full_name [$pin instance]]
    if {[dict exists $driver_objects $inst]} {
        dict set input_name $inst $pin_name
        dict set masters $inst [get_property [$pin instance] ref_name]
    }
}
set lineages [dict create]
set hpwls [dict create]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Register and macro pins come from clock_arrivals, the cell inputs and the
# ports from their own paths.
set macro_pins [macro_pin_names]
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set registers [dict create]
foreach clock {clk clk_axi} {
    set clock_pins {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set pin_name [get_full_name $pin]
        if {![dict exists $macro_pins $pin_name]} {
            lappend clock_pins $pin_name
        }
    }
    if {![llength $clock_pins]} {
        error "clock_tree_stages: no register clocked by $clock"
    }
    set found [clock_arrivals $clock]
    foreach {corner process} $corners {
        if {![dict exists $found $corner]} {
            error "clock_tree_stages: no $clock arrival in $corner"
        }
        foreach pin_name $clock_pins {
            if {![dict exists $found $corner $pin_name]} {
                error "clock_tree_stages: register clock pin $pin_name has no $clock arrival in $corner"
            }
            if {![dict exists $parent $pin_name]} {
                error "clock_tree_stages: register clock pin $pin_name is not on the network of $clock"
            }
            dict set registers $clock $corner $pin_name [dict get $found $corner $pin_name]
        }
    }
}

dict for {pin_name flag} $register_pins {
    if {![dict exists $macro_pins $pin_name] && ![dict exists $registers clk slow $pin_name]
            && ![dict exists $registers clk_axi slow $pin_name]} {
        error "clock_tree_stages: register clock pin $pin_name has no arrival from clk or clk_axi"
    }
}

# Some macro clock pins (the register files' write clocks) have no timing
# check and are missing from all_registers, so the macros are taken from the
# network instead.
set network_macros [lmap pin_name [dict keys $pin_objects] {
    expr {[dict exists $macro_pins $pin_name] ? $pin_name : [continue]}
}]
set arrivals [network_arrivals [concat [lmap port {clk clk_axi} {sta::get_port_pin [get_ports $port]}] \
    [lmap {cell pin_name} $input_name {dict get $pin_objects $pin_name}] \
    [lmap pin_name $network_macros {dict get $pin_objects $pin_name}]]]
set macros [dict create]
foreach pin_name $network_macros {
    set clock [root_port [dict get $parent $pin_name]]
    foreach {corner process} $corners {
        dict set macros $clock $corner $pin_name [arrival $clock $corner $pin_name]
    }
}
dict for {clock corner_values} $registers {
    dict for {corner values} $corner_values {
        dict for {pin_name value} $values {
            dict set arrivals $clock $corner $pin_name $value
        }
    }
}

# Tap, leaf driver and depth of each clk register
set clk_pins [dict keys [dict get $registers clk slow]]
set tap_groups [dict create]
set leaf_of [dict create]
set depths [dict create]
foreach pin_name $clk_pins {
    set leaf [dict get $parent $pin_name]
    set cells [lineage $leaf]
    set tap none
    foreach cell $cells {
        if {[cell_class $cell] eq "tap"} {
            set tap $cell
        }
    }
    dict lappend tap_groups $tap $pin_name
    dict set leaf_of $pin_name $leaf
    dict incr depths [llength $cells]
}
set taps [lsort -dictionary [lsearch -all -inline -not -exact [dict keys $tap_groups] none]]
if {[dict exists $tap_groups none]} {
    lappend taps none
}

# Report heading
set handle [open $report w]
puts $handle "# generated by scripts/clock_tree_stages.tcl"
puts $handle "database    $odb_file"
puts $handle "parasitics  $parasitics"
puts $handle "timing      mode func, rising edge, late arrivals with the constraints' derate"
puts $handle "slew        larger of rise and fall at the pin"
puts $handle "masters     SLVT unless marked _L or _R"

# ----------------------------------------------------------------------------
# Clock paths of clk
# ----------------------------------------------------------------------------
write_title $handle "1. Clock paths of clk to the earliest and latest register"
foreach {corner process} $corners {
    set values [dict get $registers clk $corner]
    write_path $handle "earliest register, $corner ($process)" clk $corner [extreme_pin $values -increasing]
    write_path $handle "latest register, $corner ($process)" clk $corner [extreme_pin $values -decreasing]
    puts $handle ""
    if {[dict exists $macros clk $corner]} {
        set values [dict get $macros clk $corner]
        set first [extreme_pin $values -increasing]
        set last [extreme_pin $values -decreasing]
        puts $handle [format "macro clock pins, %s: %d, earliest %.1f ps at %s, latest %.1f ps at %s" \
            $corner [dict size $values] [expr {[dict get $values $first] * 1e12}] $first \
            [expr {[dict get $values $last] * 1e12}] $last]
    } else {
        puts $handle "macro clock pins, $corner: none on clk"
    }
}

# ----------------------------------------------------------------------------
# Spread by tap
# ----------------------------------------------------------------------------
write_title $handle "2. Spread of clk by tap"
foreach {corner process} $corners {
    set rows {}
    set tap_inputs {}
    set tap_means {}
    set worst_leaf_spread -1.0
    set local {}
    foreach tap $taps {
        set values {}
        set leaf_inputs [dict create]
        foreach pin_name [dict get $tap_groups $tap] {
            set value [arrival clk $corner $pin_name]
            lappend values $value
            set leaf [dict get $leaf_of $pin_name]
            set leaf_input [arrival clk $corner [dict get $input_name $leaf]]
            dict set leaf_inputs $leaf $leaf_input
            dict set local $pin_name [expr {$value - $leaf_input}]
        }
        set leaf_values [dict values $leaf_inputs]
        set leaf_spread [expr {[tcl::mathfunc::max {*}$leaf_values] - [tcl::mathfunc::min {*}$leaf_values]}]
        if {$tap eq "none"} {
            set tap_input -
        } else {
            set tap_input [arrival clk $corner [dict get $input_name $tap]]
            dict set tap_inputs $tap $tap_input
            dict set tap_means $tap [mean $values]
            if {$leaf_spread > $worst_leaf_spread} {
                set worst_leaf_spread $leaf_spread
                set worst_leaf_tap $tap
            }
            set tap_input [ps $tap_input]
        }
        lappend rows [list $tap [llength $values] $tap_input [ps [mean $values]] \
            [ps [tcl::mathfunc::min {*}$values]] [ps [tcl::mathfunc::max {*}$values]] \
            [llength $leaf_values] [ps $leaf_spread]]
    }
    puts $handle ""
    puts $handle "$corner ($process), arrivals in ps"
    write_table $handle {tap registers tap_input mean min max leaves leaf_input_spread} $rows

    set first [extreme_pin $tap_inputs -increasing]
    set last [extreme_pin $tap_inputs -decreasing]
    set summary [list [list "tap input spread" \
        [ps [expr {[dict get $tap_inputs $last] - [dict get $tap_inputs $first]}]] "$first to $last"]]
    set first [extreme_pin $tap_means -increasing]
    set last [extreme_pin $tap_means -decreasing]
    lappend summary [list "tap mean spread" \
        [ps [expr {[dict get $tap_means $last] - [dict get $tap_means $first]}]] "$first to $last"]
    lappend summary [list "worst leaf input spread in a tap" [ps $worst_leaf_spread] $worst_leaf_tap]
    set first [extreme_pin $local -increasing]
    set last [extreme_pin $local -decreasing]
    lappend summary [list "register minus leaf input, min" [ps [dict get $local $first]] [dict get $leaf_of $first]]
    lappend summary [list "register minus leaf input, max" [ps [dict get $local $last]] [dict get $leaf_of $last]]
    lappend summary [list "register minus leaf input, spread" \
        [ps [expr {[dict get $local $last] - [dict get $local $first]}]] -]
    set values [dict get $registers clk $corner]
    set first [extreme_pin $values -increasing]
    set last [extreme_pin $values -decreasing]
    lappend summary [list "register arrival, min" [ps [dict get $values $first]] $first]
    lappend summary [list "register arrival, mean" [ps [mean [dict values $values]]] "[dict size $values] registers"]
    lappend summary [list "register arrival, max" [ps [dict get $values $last]] $last]
    lappend summary [list "register arrival, spread" [ps [expr {[dict get $values $last] - [dict get $values $first]}]] -]
    if {[dict exists $tap_groups none]} {
        lappend summary [list "registers without a tap" [llength [dict get $tap_groups none]] -]
    }
    puts $handle ""
    write_table $handle {quantity ps where} $summary
}

# ----------------------------------------------------------------------------
# Pin slew of the tree
# ----------------------------------------------------------------------------
# The pins are the loads of every clk and clk_axi net: cell clock inputs,
# register and macro clock pins.
write_title $handle "3. Tree pin slew, clk and clk_axi"
sta::find_delays
set limit 60.0
set counts {}
foreach {corner process} $corners {
    set scene [sta::find_scene $corner]
    set slews {}
    dict for {pin_name pin} $pin_objects {
        lappend slews [list $pin_name [pin_slew $pin $scene]]
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set over 0
    foreach entry $slews {
        if {[lindex $entry 1] <= $limit} {
            break
        }
        incr over
    }
    lappend counts [list $corner $process [llength $slews] $over [format %.1f [lindex $slews 0 1]]]
    set rows {}
    foreach entry [lrange $slews 0 19] {
        lassign $entry pin_name slew
        set inst [get_full_name [[dict get $pin_objects $pin_name] instance]]
        if {[dict exists $masters $inst]} {
            set class [cell_class $inst]
        } elseif {[dict exists $macro_pins $pin_name]} {
            set class macro
        } elseif {[dict exists $register_pins $pin_name]} {
            set class register
        } else {
            set class other
        }
        set driver [dict get $parent $pin_name]
        set driver_master [expr {$driver in {clk clk_axi} ? "port" : [short_master [dict get $masters $driver]]}]
        lappend rows [list $pin_name [format %.1f $slew] $class $driver_master \
            [dict get $fanout $driver] [format %.1f [driver_hpwl $driver]]]
    }
    dict set worst_rows $corner $rows
}
puts $handle ""
write_table $handle [list corner pins over_[format %g $limit]_ps worst_ps] \
    [lmap entry $counts {lassign $entry corner process pins over worst; list "$corner ($process)" $pins $over $worst}]
foreach {corner process} $corners {
    puts $handle ""
    puts $handle "20 worst pins, $corner ($process)"
    write_table $handle {pin slew_ps class driver_master driver_fanout hpwl_um} [dict get $worst_rows $corner]
}

# ----------------------------------------------------------------------------
# Depth
# ----------------------------------------------------------------------------
write_title $handle "4. Clock cells from the port clk to each register"
puts $handle ""
set rows {}
foreach depth [lsort -integer [dict keys $depths]] {
    lappend rows [list $depth [dict get $depths $depth]]
}
write_table $handle {cells registers} $rows

# ----------------------------------------------------------------------------
# clk_axi
# ----------------------------------------------------------------------------
write_title $handle "5. Clock path of clk_axi to the latest register"
foreach {corner process} $corners {
    set values [dict get $registers clk_axi $corner]
    write_path $handle "latest register, $corner ($process)" clk_axi $corner [extreme_pin $values -decreasing]
    puts $handle ""
    write_range $handle "clk_axi registers, $corner" $values
}
close $handle
puts "clock_tree_stages: report written to $report"
