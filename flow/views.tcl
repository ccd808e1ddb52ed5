# ============================================================================
# views.tcl  Hand-off views of one corner from the final database
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl

set corner     $::env(CORNER)
set build      $::env(BUILD)
set views      $build/views
set parasitics $::env(VIEWS_PARASITICS)
set run        $::env(VIEWS_RUN)
set top        johnstone_iotlb
set library    [dict get {slow SS fast FF} $corner]
file mkdir $views

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Views are never built silently without parasitics. Placement estimates
# must be asked for by name, and every view then says so.
set spef $build/final_$corner.spef
set sdc  $views/${top}_func.sdc
if {$parasitics eq "placement"} {
    set origin "placement estimates, not for hand-off"
} elseif {$parasitics eq "spef"} {
    if {![file exists $spef]} {
        error "views: $spef is missing; finish writes it only on a routed database"
    }
    set origin "extracted parasitics"
} else {
    error "views: VIEWS_PARASITICS must be spef or placement, not '$parasitics'"
}
foreach path [list $build/final.odb $build/final.gds $sdc] {
    if {![file exists $path]} {
        error "views: $path is missing"
    }
}

proc read_parasitics {} {
    if {$::parasitics eq "placement"} {
        estimate_parasitics -placement
    } else {
        read_spef $::spef
    }
}

read_db $build/final.odb
read_single_corner $corner
read_parasitics

# ----------------------------------------------------------------------------
# Hand-off constraints without port drivers
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the SDC is read with set_driving_cell turned off. Input
# delays are left out too: the model writer sets them aside, and the early
# arrivals below must come from the registers alone. Reading the hand-off
# SDC, not the project's, proves that it stands alone. The input delays are
# kept aside for the input constraint tables.
set ::sdc_warnings {}
rename ::sta::sta_warn ::sta::views_sta_warn
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::views_sta_warn $id $message
}
foreach command {set_driving_cell set_input_delay} {
    rename $command views_$command
}
proc set_driving_cell {args} {}
set input_delays {}
proc set_input_delay {args} {
    lappend ::input_delays $args
}
source $sdc
foreach command {set_driving_cell set_input_delay} {
    rename $command {}
    rename views_$command $command
}
rename ::sta::sta_warn {}
rename ::sta::views_sta_warn ::sta::sta_warn
if {[llength $::sdc_warnings]} {
    error "views: $sdc: [llength $::sdc_warnings] warnings, first: [lindex $::sdc_warnings 0]"
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
proc write_liberty {path about text} {
    if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$about\";" text]} {
        error "views: no comment attribute in the model of $path"
    }
    set handle [open $path w]
    puts $handle "/* [string repeat = 74]"
    puts $handle "   [file tail $path]  $about"
    puts $handle "   Written by flow/views.tcl with write_timing_model"
    puts $handle "   Source run: $::run"
    puts $handle "   [string repeat = 74] */"
    puts -nonewline $handle $text
    close $handle
}

set model $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $model.raw
set handle [open $model.raw]
set text [read $handle]
close $handle
file delete $model.raw

# ----------------------------------------------------------------------------
# Output tables at the flat arrivals
# ----------------------------------------------------------------------------
# The writer evaluates each port driver again at a lumped load, so its output
# tables miss the wire's resistance to the pin under the port's load, and they
# give the late arrival alone, which would hide hold at the chip's registers
# behind the block. Every delay table of the late model is therefore replaced
# by the flat block's late arrivals, and a copy of it by the early arrivals, at
# each index point of the table and at the port's load in the SDC, which is
# added to the index. The chip adds the pin's own capacitance to the load on
# its net, so an index point below that capacitance cannot be reached. It
# keeps the writer's value there, moved by the difference at the SDC's load.
# A pin of 11.5 to 23 fF reaches only 23.04 and 46.08 fF of an index that
# ends there, so no bend over its last 23 fF could be seen. The midpoint is
# measured as well wherever only two index points are left in reach.
# Where the SDC makes hold false from an input (the resets), its
# combinational arc has no early path and keeps its late table.
#
# The writer sets the port loads aside while it runs, and the wire reductions
# it makes then stay cached once the loads are back, so that every output
# driver would be timed without its load. The same holds for any set_load, so
# the parasitics are read again after every change of the loads.
unset_timing_derate

proc flat_arrivals {port clock min_max} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set sense [expr {$min_max eq "max" ? 1 : -1}]
    set found {}
    foreach rf {rise fall} {
        set paths [$vertex path_iterator $rf $min_max]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            if {$clock eq ""} {
                set match [regexp {^\S+ \S+ \S+ unclocked } $tag]
                set time [$path arrival]
            } else {
                set match [regexp "^\\S+ \\S+ \\S+ $clock \\^ " $tag]
                set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            }
            if {$match && (![dict exists $found $rf] || $sense * ($time - [dict get $found $rf]) > 0)} {
                dict set found $rf $time
            }
        }
        $paths finish
    }
    return [dict map {rf time} $found { sta::time_sta_ui $time }]
}

proc interpolate {axis values load} {
    set count [llength $axis]
    set index 1
    while {$index < $count - 1 && $load > [lindex $axis $index]} {
        incr index
    }
    lassign [lrange $axis [expr {$index - 1}] $index] x0 x1
    lassign [lrange $values [expr {$index - 1}] $index] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

proc table_pattern {table} {
    return [format {%s\(([^)]*)\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)} $table]
}

proc numbers {text} {
    return [split [string map {" " ""} $text] ,]
}

proc join_numbers {values} {
    return [join [lmap value $values { format %.5f $value }] ", "]
}

# Output groups: port, related pin, clock ("" for a combinational arc), the
# pin's capacitance, the SDC's load and the index of the group's tables with
# any added midpoints.
set output_groups {}
set midpoints 0
foreach pin [regexp -all -inline {\n    pin\("[^"]+?"\) \{.*?\n    \}} $text] {
    regexp {pin\("([^"]+)"\)} $pin -> name
    if {![regexp {direction : output;} $pin]} {
        continue
    }
    regexp {capacitance : ([\d.]+);} $pin -> capacitance
    set sdc_load [expr {[sta::port_ext_pin_cap [get_ports $name] max] * 1e15}]
    foreach group [regexp -all -inline {\n      timing\(\) \{.*?\n      \}} $pin] {
        regexp {related_pin : "([^"]+)";} $group -> related
        if {[regexp {timing_type : rising_edge;} $group]} {
            set clock $related
        } elseif {[regexp {timing_type : combinational;} $group]} {
            set clock ""
        } else {
            continue
        }
        if {![regexp [table_pattern cell_(?:rise|fall)] $group -> template axis]} {
            error "views: no delay table at $name from $related"
        }
        set axis [numbers $axis]
        set reachable [lmap x $axis { if {$x >= $capacitance} { set x } else { continue } }]
        if {[llength $reachable] < 2} {
            error "views: fewer than two index points above the capacitance of $name ($capacitance fF)"
        }
        if {[llength $reachable] == 2} {
            set axis [lsort -real [list {*}$axis [expr {([lindex $reachable 0] + [lindex $reachable 1]) / 2.0}]]]
            incr midpoints
        }
        lappend output_groups [list $name $related $clock $capacitance $sdc_load $axis]
    }
}

# Flat arrivals of every output group at one set of port loads, keyed by
# port, related pin, side and transition.
proc output_arrivals {loads} {
    foreach port [dict keys $loads] {
        set_load [dict get $loads $port] [get_ports $port]
    }
    read_parasitics
    set arrivals {}
    foreach group $::output_groups {
        lassign $group name related clock
        if {$clock eq ""} {
            set_input_delay 0 [get_ports $related]
        }
        foreach {side min_max} {late max early min} {
            dict set arrivals "$name $related" $side [flat_arrivals [get_ports $name] $clock $min_max]
        }
        if {$clock eq ""} {
            unset_input_delay [get_ports $related]
        }
    }
    return $arrivals
}

# One state at the SDC's loads and one at each index point, the Nth point of
# each port's own index.
set sdc_loads {}
set point_count 0
foreach group $output_groups {
    lassign $group name related clock capacitance sdc_load axis
    dict set sdc_loads $name $sdc_load
    set point_count [expr {max($point_count, [llength $axis])}]
}
set measured [dict create sdc [output_arrivals $sdc_loads]]
set point_loads {}
for {set point 0} {$point < $point_count} {incr point} {
    set loads $sdc_loads
    foreach group $output_groups {
        lassign $group name related clock capacitance sdc_load axis
        if {$point < [llength $axis] && [lindex $axis $point] >= $capacitance} {
            dict set loads $name [expr {[lindex $axis $point] - $capacitance}]
        }
    }
    dict set measured $point [output_arrivals $loads]
    dict set point_loads $point $loads
}
foreach port [dict keys $sdc_loads] {
    set_load [dict get $sdc_loads $port] [get_ports $port]
}
read_parasitics

proc measured_point {port load} {
    dict for {point loads} $::point_loads {
        if {abs([dict get $loads $port] - $load) < 1e-4} {
            return $point
        }
    }
    return ""
}

# Replaces the tables of one group by the arrivals of one side, and returns
# the group with the shift at the SDC's load of each delay table.
proc measured_tables {timing side group} {
    lassign $group name related clock capacitance sdc_load axis
    set load [expr {$sdc_load + $capacitance}]
    set shifts {}
    foreach {table rf} {cell_rise rise cell_fall fall rise_transition rise fall_transition fall} {
        if {![regexp -indices [table_pattern $table] $timing -> template_at axis_at values_at]} {
            continue
        }
        set values [numbers [string range $timing {*}$values_at]]
        set table_axis [numbers [string range $timing {*}$axis_at]]
        set new_axis $table_axis
        foreach added [list {*}$axis $load] {
            if {1 ni [lmap x $new_axis { expr {abs($x - $added) < 1e-4} }]} {
                lappend new_axis $added
            }
        }
        set new_axis [lsort -real $new_axis]
        if {[string match *_transition $table]} {
            set new_values [lmap x $new_axis { interpolate $table_axis $values $x }]
        } else {
            set arrivals [dict get $::measured sdc "$name $related" $side]
            if {![dict exists $arrivals $rf]} {
                continue
            }
            set shift [expr {[dict get $arrivals $rf] - [interpolate $table_axis $values $load]}]
            dict set shifts $rf $shift
            set new_values {}
            foreach x $new_axis {
                set point [measured_point $name [expr {$x - $capacitance}]]
                if {abs($x - $load) < 1e-4} {
                    lappend new_values [dict get $arrivals $rf]
                } elseif {$point ne "" && [dict exists $::measured $point "$name $related" $side $rf]} {
                    lappend new_values [dict get $::measured $point "$name $related" $side $rf]
                } else {
                    lappend new_values [expr {[interpolate $table_axis $values $x] + $shift}]
                }
            }
        }
        lassign $axis_at first
        set timing [string replace $timing $first [lindex $values_at 1] \
            "[join_numbers $new_axis]\");\n          values(\"[join_numbers $new_values]"]
    }
    return [list $timing $shifts]
}

set late $text
set early $text
set shifts {late {} early {}}
set kept 0
foreach pin [lreverse [regexp -all -inline -indices {\n    pin\("[^"]+?"\) \{.*?\n    \}} $text]] {
    set block [string range $text {*}$pin]
    regexp {pin\("([^"]+)"\)} $block -> name
    if {![regexp {direction : output;} $block]} {
        continue
    }
    set blocks [dict create late $block early $block]
    foreach group_at [lreverse [regexp -all -inline -indices {\n      timing\(\) \{.*?\n      \}} $block]] {
        set timing [string range $block {*}$group_at]
        regexp {related_pin : "([^"]+)";} $timing -> related
        set group [lsearch -inline -exact -index 0 [lsearch -inline -all -exact -index 1 $output_groups $related] $name]
        if {$group eq ""} {
            continue
        }
        set clock [lindex $group 2]
        foreach side {late early} {
            set arrivals [dict get $measured sdc "$name $related" $side]
            foreach rf {rise fall} {
                if {![regexp "cell_$rf\\(" $timing] || [dict exists $arrivals $rf]} {
                    continue
                }
                if {$side eq "late" || $clock ne ""} {
                    error "views: no $side $rf arrival at $name from $related"
                }
                incr kept
            }
            lassign [measured_tables $timing $side $group] moved_timing table_shifts
            dict for {rf shift} $table_shifts {
                dict lappend shifts $side [list $shift $name]
            }
            dict set blocks $side [string replace [dict get $blocks $side] {*}$group_at $moved_timing]
            set timing $moved_timing
        }
    }
    set late [string replace $late {*}$pin [dict get $blocks late]]
    set early [string replace $early {*}$pin [dict get $blocks early]]
}
if {![llength [dict get $shifts late]] || ![llength [dict get $shifts early]]} {
    error "views: no output table in the model"
}
foreach side {late early} {
    set sorted [lsort -real -index 0 [dict get $shifts $side]]
    puts [format "views: %s model, %d output tables moved at the SDC's load by %+.1f ps (%s) to %+.1f ps (%s)" \
        $side [llength $sorted] {*}[lindex $sorted 0] {*}[lindex $sorted end]]
}
puts "views: output tables taken at the SDC's load and $point_count index points,\
      $midpoints timing groups with added midpoints, $kept early output tables kept at the late arrival"

# ----------------------------------------------------------------------------
# Input constraint tables over the input slew
# ----------------------------------------------------------------------------
# The writer gives each setup and hold check of an input as one value, taken
# with an ideal input and without the port loads. Where an input's path passes
# a gate that also reads an output's net (axi_awvalid with axi_awready), the
# missing load left the value up to 1.5 ps short at SS. Each check becomes a
# table over the input slew, moved by the change of the flat block's slack of
# that port and transition from the writer's conditions to the SDC's loads at
# each slew of the index. The resets, whose hold the SDC makes false, keep
# their single values.
#
# A port's slack is the least over its paths, so it bends wherever the worst
# path changes, and that can fall between two index points. At FF the hold of
# dma3_req_data[14] moves to another register at 30.5 ps and lies 1.5 ps off
# the chord from 20 to 40 ps. The slack is therefore also taken every 4 ps,
# and the sweep point that a table misses most is added to it until every
# sweep point lies within 0.2 ps.
set input_slews {0 5 10 20 40 80}
set sweep_slews $input_slews
for {set slew 0} {$slew <= 80} {incr slew 4} {
    lappend sweep_slews $slew
}
set sweep_slews [lsort -integer -unique $sweep_slews]
set fit_tolerance 0.2
set constrained_inputs {}
foreach pin [regexp -all -inline {\n    pin\("[^"]+?"\) \{.*?\n    \}} $text] {
    regexp {pin\("([^"]+)"\)} $pin -> name
    if {[regexp {direction : input;} $pin] && [regexp {timing_type : setup_} $pin] &&
            [regexp {timing_type : hold_} $pin]} {
        lappend constrained_inputs $name
    }
}
if {![llength $constrained_inputs]} {
    error "views: no input with setup and hold checks in the model"
}
set input_ports [get_ports $constrained_inputs]

proc input_slacks {} {
    set slacks {}
    foreach port $::input_ports {
        foreach {check min_max} {setup max hold min} {
            foreach rf {rise fall} {
                dict set slacks [get_full_name $port] $check $rf [get_property $port slack_${min_max}_$rf]
            }
        }
    }
    return $slacks
}

foreach arguments $input_delays {
    set_input_delay {*}$arguments
}
set slew_slacks {}
foreach slew $sweep_slews {
    set_input_transition $slew $input_ports
    dict set slew_slacks $slew [input_slacks]
}
set_input_transition 0 $input_ports
set_load 0 [all_outputs]
read_parasitics
set writer_slacks [input_slacks]

proc fitted_index {values} {
    set kept $::input_slews
    while {1} {
        set axis [lsort -integer $kept]
        set axis_values [lmap slew $axis { dict get $values $slew }]
        set worst $::fit_tolerance
        set chosen ""
        foreach slew $::sweep_slews {
            set miss [expr {abs([interpolate $axis $axis_values $slew] - [dict get $values $slew])}]
            if {$miss > $worst} {
                set worst $miss
                set chosen $slew
            }
        }
        if {$chosen eq ""} {
            return $axis
        }
        lappend kept $chosen
    }
}

proc constraint_tables {text} {
    set moves {}
    set sizes {}
    foreach pin [lreverse [regexp -all -inline -indices {\n    pin\("[^"]+?"\) \{.*?\n    \}} $text]] {
        set block [string range $text {*}$pin]
        regexp {pin\("([^"]+)"\)} $block -> name
        if {$name ni $::constrained_inputs} {
            continue
        }
        foreach group_at [lreverse [regexp -all -inline -indices {\n      timing\(\) \{.*?\n      \}} $block]] {
            set group [string range $block {*}$group_at]
            if {![regexp {timing_type : (setup|hold)_} $group -> check]} {
                continue
            }
            foreach rf {rise fall} {
                set pattern [format {%s_constraint\(scalar\) \{\s*values\("([^"]*)"\);} $rf]
                if {![regexp -indices $pattern $group table_at value_at]} {
                    continue
                }
                set value [string range $group {*}$value_at]
                set reference [dict get $::writer_slacks $name $check $rf]
                set swept {}
                foreach slew $::sweep_slews {
                    set slack [dict get $::slew_slacks $slew $name $check $rf]
                    if {abs($slack) > 1e20 || abs($reference) > 1e20} {
                        dict set swept $slew $value
                    } else {
                        dict set swept $slew [expr {$value + $reference - $slack}]
                    }
                }
                set axis [fitted_index $swept]
                set values [lmap slew $axis { dict get $swept $slew }]
                lappend moves [list [expr {[lindex $values 0] - $value}] $name]
                lappend sizes [llength $axis]
                set group [string replace $group {*}$table_at \
                    "${rf}_constraint(input_slew) \{\n          index_1(\"[join_numbers $axis]\");\n          values(\"[join_numbers $values]\");"]
            }
            set block [string replace $block {*}$group_at $group]
        }
        set text [string replace $text {*}$pin $block]
    }
    set template "  lu_table_template(input_slew) {\n    variable_1 : constrained_pin_transition;\n    index_1(\"[join_numbers $::input_slews]\");\n  }\n"
    if {![regsub {\n(  lu_table_template\()} $text "\n$template\\1" text]} {
        error "views: no table template in the model"
    }
    return [list $text $moves $sizes]
}

lassign [constraint_tables $late] late moves sizes
lassign [constraint_tables $early] early
set moves [lsort -real -index 0 $moves]
set sizes [lsort -integer $sizes]
set grown [llength [lsearch -all -integer -exact -not $sizes [llength $input_slews]]]
puts [format "views: %d input constraint tables over %d to %d slews, %d with points of the %d-slew sweep,\
    moved at the ideal input by %+.1f ps (%s) to %+.1f ps (%s)" \
    [llength $moves] [lindex $sizes 0] [lindex $sizes end] $grown [llength $sweep_slews] \
    {*}[lindex $moves 0] {*}[lindex $moves end]]

set early [regsub "library \\(${top}_$corner\\)" $early "library (${top}_${corner}_early)"]
write_liberty $model "$top timing model, corner $corner ($library Liberty), mode func, $origin" $late
write_liberty $views/${top}_${corner}_early.lib \
    "$top early timing model, corner $corner ($library Liberty), mode func, $origin" $early

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$parasitics eq "spef"} {
    set target [open $views/${top}_$corner.spef w]
    puts $target "// ${top}_$corner.spef  Parasitics of $top, corner $corner"
    puts $target "// Extracted by flow/finish.tcl, copied by flow/views.tcl"
    puts $target "// Source run: $run"
    set input [open $spef]
    fcopy $input $target
    close $input
    close $target
}

# The layout, netlists and abstract are the same at every corner, so the
# slow session writes them.
if {$corner ne "slow"} {
    exit
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The full netlist holds every instance with its supply pins. The logic
# netlist leaves out fill, taps and decaps, which have no function.
proc write_netlist {path title arguments} {
    write_verilog {*}$arguments $path.raw
    set target [open $path w]
    puts $target "// [file tail $path]  $title"
    puts $target "// Written by flow/views.tcl from the final database"
    puts $target "// Source run: $::run"
    set input [open $path.raw]
    fcopy $input $target
    close $input
    close $target
    file delete $path.raw
}

set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_netlist $views/$top.v "Netlist of $top, every instance" -include_pwr_gnd
write_netlist $views/${top}_logic.v "Netlist of $top without fill, taps and decaps" \
    [list -remove_cells $physical_only]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# write_abstract_lef gives the pins as placed, but its obstructions stop at
# the last shape rather than the outline, and cover M8, M9 and the implant
# layers too. They are replaced: M1 to M7 are covered over the whole block,
# and on M8 only the supply straps are blocked, so that the top can route
# across the block on M8 and M9.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}
set outline "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"

write_abstract_lef -bloat_occupied_layers $views/$top.lef.raw
set handle [open $views/$top.lef.raw]
set text [read $handle]
close $handle
file delete $views/$top.lef.raw

set obstructions "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append obstructions "    LAYER $layer ;\n      RECT $outline ;\n"
}
append obstructions "    LAYER M8 ;\n"
set straps 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                append obstructions "      RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;\n"
                incr straps
            }
        }
    }
}
if {!$straps} {
    error "views: no M8 supply strap found"
}
if {![regsub "\n  OBS\n.*?\n  END\n(END $top\n)" $text "\n${obstructions}  END\n\\1" text]} {
    error "views: no obstruction section in the abstract"
}
foreach clock {clk clk_axi} {
    if {![regsub "(\n  PIN $clock\n    DIRECTION INPUT ;\n    USE )SIGNAL" $text {\1CLOCK} text]} {
        error "views: no clock pin $clock in the abstract"
    }
}

set handle [open $views/$top.lef w]
puts $handle "# [string repeat = 76]"
puts $handle "# $top.lef  Abstract of $top"
puts $handle "# [string repeat = 76]"
puts $handle "# Written by flow/views.tcl with write_abstract_lef, obstructions replaced"
puts $handle "# Source run: $run"
puts -nonewline $handle $text
close $handle

# ----------------------------------------------------------------------------
# Abstract read back
# ----------------------------------------------------------------------------
# Size, every pin against the database, pins on the outline, supply pins on
# M9 only, obstructions on M1 to M7 and the M8 straps only.
set problems {}
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} {
    lappend problems "no size"
} elseif {abs($width - [microns [$die dx]]) > 0.0005 || abs($height - [microns [$die dy]]) > 0.0005} {
    lappend problems "size $width x $height, outline [microns [$die dx]] x [microns [$die dy]]"
}
set pins [dict create]
set obstruction_layers {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> section]} {
        dict set pins $section {}
    } elseif {$line eq "  OBS"} {
        set section OBS
    } elseif {$line eq "  END" || [regexp {^  END \S+$} $line]} {
        set section ""
    } elseif {$section ne "" && [regexp {LAYER (\S+) ;} $line -> layer]} {
        if {$section eq "OBS"} {
            lappend obstruction_layers $layer
        }
    } elseif {$section ne "" && $section ne "OBS" && [regexp {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x1 y1 x2 y2]} {
        dict lappend pins $section [list $layer $x1 $y1 $x2 $y2]
    }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $pins $name]} {
        lappend problems "pin $name missing"
        continue
    }
    set shapes [dict get $pins $name]
    set expected {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
    set normalized [lmap shape $shapes { list [lindex $shape 0] {*}[lmap value [lrange $shape 1 end] { format %.3f $value }] }]
    if {[lsort $normalized] ne [lsort $expected]} {
        lappend problems "pin $name differs from the database"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[lsort -unique [lmap shape $shapes { lindex $shape 0 }]] ne "M9"} {
            lappend problems "supply pin $name not on M9 alone"
        }
        continue
    }
    incr signal_pins
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {!(abs($x1 - [microns [$die xMin]]) < 0.0005 || abs($y1 - [microns [$die yMin]]) < 0.0005 ||
              abs($x2 - [microns [$die xMax]]) < 0.0005 || abs($y2 - [microns [$die yMax]]) < 0.0005)} {
            lappend problems "pin $name at $x1 $y1 is off the outline"
        }
    }
}
if {[dict size $pins] != [llength [$block getBTerms]]} {
    lappend problems "[dict size $pins] pins in the abstract, [llength [$block getBTerms]] in the database"
}
if {$obstruction_layers ne {M1 M2 M3 M4 M5 M6 M7 M8}} {
    lappend problems "obstructions on $obstruction_layers"
}
if {[llength $problems]} {
    foreach problem [lrange $problems 0 9] {
        puts "views: $problem"
    }
    error "views: the abstract has [llength $problems] problems"
}
puts "views: abstract [microns [$die dx]] x [microns [$die dy]] um, $signal_pins signal pins on the outline,\
      VDD and VSS on M9, obstructions on M1 to M7 and $straps M8 straps"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
file copy -force $build/final.gds $views/$top.gds
