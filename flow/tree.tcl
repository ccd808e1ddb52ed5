# ============================================================================
# tree.tcl  Clock trunk, H-tree, leaf drivers and tap trees
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
read_db $::env(BUILD)/place.odb
read_corner_liberty
read_constraints func

set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_clock_wire_rc

set tree_master  [clock_master BUFx16f]
set delay_master [clock_master BUFx2]
set clock_net    [[$block findBTerm clk] getNet]
set axi_net      [[$block findBTerm clk_axi] getNet]
set placed_count [llength [$block getInsts]]

# ----------------------------------------------------------------------------
# Clock gates split to their register groups
# ----------------------------------------------------------------------------
# Groups of at most 24 registers within 25 um, so that each gate drives its
# group directly and stands in the leaf level of the tree (split_clock_gates
# in clocks.tcl). The enables then drive several gates, and repair_design
# buffers those nets before the tree is built.
set gates_added [split_clock_gates 24 25]
puts "tree: $gates_added clock gate copies added"
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the clock net
# ----------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Each macro gets a leaf driver instead (below).
set sram_pins [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            dict lappend sram_pins $inst $iterm
            $iterm disconnect
        }
    }
}
set sram_pin_count [llength [concat {*}[dict values $sram_pins]]]
if {$sram_pin_count != 21} {
    error "tree: $sram_pin_count SRAM clock pins on clk, expected 21"
}

set clock_loads [dict create]
foreach {clock net} [list clk $clock_net clk_axi $axi_net] {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend clock_loads $clock $iterm
        }
    }
}

# ----------------------------------------------------------------------------
# Trunk from the west pin to the root at the centre
# ----------------------------------------------------------------------------
# The trunk runs just under the lowest macro keep-out, with a BUFx16f every
# 90 um, and ends in the root at the centre of the length on the same row.
# The H-tree uses that row too. A longer stage reads too much slew: on the
# spine of run cts-05, 130 um stages gave 80 to 84 ps at SS and 75 to 81 ps
# at FF at the next stage's input on the placement estimate.
set die [$block getDieArea]
set core [$block getCoreArea]
set centre_x [expr {[$die xMin] + [$die dx] / 2}]
set lowest_macro [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set lowest_macro [expr {min($lowest_macro, [[$inst getBBox] yMin])}]
    }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spine_y [expr {(($lowest_macro - 3 * $dbu - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
set spacing [expr {90 * $dbu}]

set points {}
for {set x [$core xMin]} {$x < $centre_x - $spacing / 2} {incr x $spacing} {
    lappend points [list $x $spine_y]
}
lappend points [list $centre_x $spine_y]

set root_net [odb::dbNet_create $block clock_root]
$root_net setSigType CLOCK
set input $clock_net
set stage 0
foreach point $points {
    if {$point eq [lindex $points end]} {
        set input [place_clock_buffer $tree_master clock_trunk_$stage $input {*}$point $root_net]
    } else {
        set input [place_clock_buffer $tree_master clock_trunk_$stage $input {*}$point]
    }
    incr stage
}
puts "tree: trunk of [llength $points] stages, root at [expr {$centre_x / double($dbu)}] [expr {$spine_y / double($dbu)}]"

# ----------------------------------------------------------------------------
# H-tree from the root to 16 taps
# ----------------------------------------------------------------------------
# Every branch splits in two along the spine at half the previous reach, so
# each tap sees the same buffers and the same wire from the root. The first
# reach (a quarter of the core) is repeated at its midpoint. Tap k serves
# the column of the core between k/16 and (k+1)/16 of its width. Level 4
# is a wire junction without a buffer, so each buffer at the eighth points
# drives two arms of 34 um that split into 17 um arms to its four taps,
# 136 um of wire in all, as much as a buffer at the quarter points.
set width [$core dx]
set nodes [list [list $root_net $centre_x]]
set level 0
set hops {}
set pending 0.0
foreach reach [list [expr {$width / 8}] [expr {$width / 8}] [expr {$width / 8}] [expr {$width / 16}] [expr {$width / 32}]] {
    incr level
    set next {}
    set index 0
    foreach node $nodes {
        lassign $node net x
        if {$level == 2} {
            set sides [expr {$x < $centre_x ? -1 : 1}]
        } else {
            set sides {-1 1}
        }
        foreach side $sides {
            set here [expr {$x + $side * $reach}]
            if {$level == 5} {
                set name clock_tap_[expr {int(($here - [$core xMin]) * 16 / $width)}]
            } else {
                set name clock_htree_${level}_$index
            }
            if {$level == 4} {
                lappend next [list $net $here]
            } else {
                lappend next [list [place_clock_buffer $tree_master $name $net $here $spine_y] $here]
            }
            incr index
        }
    }
    set pending [expr {$pending + $reach / double($dbu)}]
    if {$level != 4} {
        lappend hops $pending
        set pending 0.0
    }
    set nodes $next
}
set tap_nets [dict create]
foreach node $nodes {
    lassign $node net x
    dict set tap_nets [expr {int(($x - [$core xMin]) * 16 / $width)}] $net
}
proc tap_net {x} {
    global core width tap_nets
    set column [expr {max(0, min(15, int(($x - [$core xMin]) * 16 / $width)))}]
    return [dict get $tap_nets $column]
}
puts "tree: H-tree of [llength $hops] buffered levels to [dict size $tap_nets] taps, hops $hops um"

# ----------------------------------------------------------------------------
# Leaf drivers
# ----------------------------------------------------------------------------
# Every register hangs below exactly one leaf driver, its clock gate or a
# buffer, and every leaf driver is a sink of the tap tree of its column.
# Ungated registers are grouped as the gates are (24 registers within 25 um),
# the port head registers apart from the rest, so that their leaves can be
# trimmed on their own. Each macro gets a buffer of its own.
set port_pins [dict create]
foreach name [port_register_pins] {
    dict set port_pins $name 1
}
set leaf_nets {}
set leaf_count 0
set tap_sinks 0
foreach {clock net} [list clk $clock_net clk_axi $axi_net] {
    set port {}
    set other {}
    foreach iterm [dict get $clock_loads $clock] {
        set master [[$iterm getInst] getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend leaf_nets [[[$iterm getInst] findITerm GCLK] getNet]
            if {$clock eq "clk"} {
                lassign [$iterm getAvgXY] found x y
                $iterm disconnect
                $iterm connect [tap_net $x]
                incr tap_sinks
            }
        } elseif {[dict exists $port_pins [plain_name $iterm]]} {
            lappend port $iterm
        } else {
            lappend other $iterm
        }
    }
    foreach pins [list $port $other] {
        if {![llength $pins]} {
            continue
        }
        foreach group [split_groups $pins 24 [expr {25 * $dbu}]] {
            set leaf [leaf_buffer $group clock_leaf_$leaf_count]
            lappend leaf_nets [$leaf getNet]
            if {$clock eq "clk"} {
                lassign [$leaf getAvgXY] found x y
                $leaf connect [tap_net $x]
                incr tap_sinks
            } else {
                $leaf connect $net
            }
            incr leaf_count
        }
    }
}
dict for {inst pins} $sram_pins {
    set leaf [leaf_buffer $pins clock_leaf_$leaf_count BUFx6f]
    lappend leaf_nets [$leaf getNet]
    lassign [$leaf getAvgXY] found x y
    $leaf connect [tap_net $x]
    incr tap_sinks
    incr leaf_count
}
puts "tree: $leaf_count leaf buffers, $tap_sinks leaf drivers on the taps"

# ----------------------------------------------------------------------------
# clk_axi replica of the clk path
# ----------------------------------------------------------------------------
# R11: clk_axi is built to the insertion of clk. Its root is a chain of the
# same buffers over the same hops as the path from the clk pin to a tap,
# out east along the south band and back, so that both clocks scale alike
# between the corners. A short BUFx2 chain takes up the rest (below).
set replica_hops [list [expr {[lindex $points 0 0] / double($dbu)}]]
foreach previous [lrange $points 0 end-1] point [lrange $points 1 end] {
    lappend replica_hops [expr {([lindex $point 0] - [lindex $previous 0]) / double($dbu)}]
}
lappend replica_hops {*}$hops
set replica_length [tcl::mathop::+ {*}[lrange $replica_hops 1 end]]
set replica_y [expr {$spine_y - 3 * $row_height}]
lassign [[$block findBTerm clk_axi] getFirstPinLocation] found axi_x axi_y
set axi_loads {}
foreach iterm [$axi_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend axi_loads $iterm
    }
}
set replica_net [odb::dbNet_create $block clock_axi_root]
$replica_net setSigType CLOCK
foreach iterm $axi_loads {
    $iterm disconnect
    $iterm connect $replica_net
}
set input $axi_net
set x [$core xMin]
set travelled 0.0
set direction 1
set count [llength $replica_hops]
for {set index 0} {$index < $count} {incr index} {
    if {$index > 0} {
        set hop [lindex $replica_hops $index]
        if {$direction > 0 && $travelled + $hop / 2 > $replica_length / 2} {
            set direction -1
        }
        set travelled [expr {$travelled + $hop}]
        set x [expr {$x + $direction * round($hop * $dbu)}]
    }
    if {$index == $count - 1} {
        place_clock_buffer $tree_master clock_axi_replica_$index $input $x $replica_y $replica_net
    } else {
        set input [place_clock_buffer $tree_master clock_axi_replica_$index $input $x $replica_y]
    }
}
puts "tree: clk_axi replica of $count stages over [format %.0f $replica_length] um"

# ----------------------------------------------------------------------------
# Wide spacing on the trunk, the H-tree and the replica
# ----------------------------------------------------------------------------
# The long clock wires keep twice the spacing on the clock layers, which
# nearly halves their coupling to neighbouring wires on M6 in the kit's
# extraction rules. The width stays
# that of the layer: M6 and M7 allow 0.032 um or 0.16 um and up
# (LEF58_WIDTHTABLE), so a double width of 0.064 um is no legal wire, and the
# kit's extraction rules hold one width for each of those layers.
create_ndr -name clock_trunk -spacing {M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_nets 0
foreach net [$block getNets] {
    if {[regexp {^(clk|clk_axi|clock_root|clock_axi_root|clock_(trunk|htree|axi_replica)_[0-9_]+_net)$} [$net getName]]} {
        $net setNonDefaultRule $trunk_rule
        incr trunk_nets
    }
}
puts "tree: $trunk_nets nets under the rule clock_trunk"

foreach net $leaf_nets {
    cts::set_skip_clock_nets $net
}

global_connect
detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|htree|tap|axi_replica)_} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Tap trees
# ----------------------------------------------------------------------------
# Dummy loads are left out: the builder picks them from every corner's
# library, and those of the fast corner have no master here (CTS-0118).
# The leaf drivers are the sinks, so the builder's latency balance, which
# would put the gates' registers on a deeper tree, is off.
set tree_nets [list [$replica_net getName]]
dict for {column net} $tap_nets {
    lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets $tree_nets \
    -root_buf [[clock_master BUFx16f] getName] -buf_list [[clock_master BUFx12] getName] \
    -sink_clustering_enable -dont_use_dummy_load -no_insertion_delay
detailed_placement

# From here on the tree is measured with propagated clocks. The resizer
# gives an ideal clock net no wire parasitics: read back with ideal clocks,
# a tap-tree net of 11 loads showed 0 fF of wire against 33.8 fF with
# propagated ones. Nets made in this session were estimated either way, so
# the clocks are propagated to keep the estimate from depending on that.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock driver sizes for the slew
# ----------------------------------------------------------------------------
# Sign-off's clock pin slew limit is 60 ps at the typical corner, and the
# tree is built to meet it at the slow one. Every driver is sized up, and
# split where its largest size is not enough, until its loads see at most
# 48 ps at SS on the estimate. That leaves 12 ps for the leaf nets' M2 and M3
# wires, whose resistance the estimate on M6 and M7 puts at about a third
# of its routed value. The tool's tap trees leave some nets of about 40 fF
# whose wire alone takes their pins past 60 ps, which splitting mends.
#
# Leaf drivers of two or three loads are held to 40 ps. Their weak gates and
# buffers see mostly wire, and the router's detours hit them hardest: on
# signoff-03 the routed slew at SS was 1.02 times the estimate at the median
# for such nets, 1.43 at the 99th percentile and 2.31 at worst, against 1.27
# at the 99th percentile for all leaf nets (runs/signoff-04.rst).
set slew_target 48.0
set small_slew_target 40.0
lassign [size_clock_drivers $slew_target 12 0 $small_slew_target] slew_resized slew_split slew_left
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tap delays
# ----------------------------------------------------------------------------
# The builder gives the taps trees of one to four levels, with their sinks'
# number and spread, so the registers below the earlier taps are brought to
# the latest tap by BUFx12 stages ahead of the tap buffer.
set taps [lmap column [lsort -integer [dict keys $tap_nets]] {$block findInst clock_tap_$column}]
set tap_stages [balance_taps clk $taps [clock_master BUFx12] 10 3 {BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} $slew_target]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaf driver sizes
# ----------------------------------------------------------------------------
# A leaf whose registers arrive more than 8 ps from the clock's mean at
# either corner takes the next drive strength toward the mean, in up to
# four rounds; a change that does not shrink the larger offset is undone.
set resized [size_leaves clk 8 4]

# ----------------------------------------------------------------------------
# Leaves trimmed, then the port register leaves
# ----------------------------------------------------------------------------
# Sizing leaves the tails: on signoff-04's tree the leaves spread from -44
# to +40 ps at SS on the estimate. The earliest were gates of one to three
# registers below BUFx24 split copies, which no smaller size can slow down,
# and the latest a group of ICGx5 gates below one BUFx12 of tap 10. Every
# leaf more than 12 ps from the mean is trimmed (trim_leaves in
# clocks.tcl), and then the port leaves more than 8 ps from it, since the
# port registers have a limit of their own from the mean.
lassign [trim_leaves clk [dict keys [leaf_driver_offsets clk]] 12 [clock_master BUFx2] clock_skew_delay] \
    skew_lifted skew_stages
puts "tree: $skew_lifted leaves moved up, $skew_stages leaf delay stages"
lassign [trim_leaves clk [port_leaves clk] 8 [clock_master BUFx2] clock_port_delay] port_lifted port_stages
puts "tree: $port_lifted port leaves moved up, $port_stages port leaf delay stages"

# ----------------------------------------------------------------------------
# clk_axi to the insertion of clk
# ----------------------------------------------------------------------------
set axi_stages [balance_branch [[$block findInst clock_axi_replica_0] findITerm A] clk_axi {} clk \
    $delay_master clock_axi_delay]
puts "tree: $tap_stages tap stages, $resized leaf drivers resized, $axi_stages stages ahead of the clk_axi replica"

estimate_parasitics -placement
lassign [size_clock_drivers $slew_target 6 0 $small_slew_target] slew_final slew_split_final slew_left
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Leaves trimmed again after the last sizing
# ----------------------------------------------------------------------------
# The last sizing splits some tap-tree buffers, and the branch below each
# copy comes early: in run cts-07 the earliest register, a port register
# below the split copy clkbuf_slew_28, read 39.7 ps before the mean at SS.
lassign [trim_leaves clk [dict keys [leaf_driver_offsets clk]] 12 [clock_master BUFx2] clock_skew_delay] \
    final_lifted final_stages
lassign [trim_leaves clk [port_leaves clk] 8 [clock_master BUFx2] clock_port_delay] final_port_lifted final_port_stages
puts "tree: after the last sizing, [expr {$final_lifted + $final_port_lifted}] leaves moved up, [expr {$final_stages + $final_port_stages}] leaf delay stages"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Tree summary
# ----------------------------------------------------------------------------
set added [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^clock_tap_[0-9]+_delay_} [$inst getName]]} {
        dict incr added tap_delay
    } elseif {[regexp {^(clock_trunk|clock_htree|clock_tap|clock_leaf|clock_axi_replica|clock_axi_delay|clock_port_delay|clock_skew_delay|clkbuf)_} [$inst getName] -> kind]} {
        dict incr added $kind
    }
}
proc added {kind} {
    global added
    return [expr {[dict exists $added $kind] ? [dict get $added $kind] : 0}]
}
set summary [open $reports/tree_summary.txt w]
puts $summary "# generated by flow/tree.tcl"
puts $summary "clock structure"
puts $summary [format "  %-30s %10d" "clock gate copies" $gates_added]
puts $summary [format "  %-30s %10d" "trunk stages" [added clock_trunk]]
puts $summary [format "  %-30s %10d" "H-tree buffers and taps" [expr {[added clock_htree] + [added clock_tap]}]]
puts $summary [format "  %-30s %10d" "tap delay stages" [added tap_delay]]
puts $summary [format "  %-30s %10d" "tap tree buffers" [added clkbuf]]
puts $summary [format "  %-30s %10d" "leaf buffers" [added clock_leaf]]
puts $summary [format "  %-30s %10d" "drivers resized for slew" [expr {$slew_resized + $slew_final}]]
puts $summary [format "  %-30s %10d" "drivers split for slew" [expr {$slew_split + $slew_split_final}]]
puts $summary [format "  %-30s %10d" "leaf drivers resized" $resized]
puts $summary [format "  %-30s %10d" "leaves moved up" [expr {$skew_lifted + $final_lifted}]]
puts $summary [format "  %-30s %10d" "leaf delay stages" [added clock_skew_delay]]
puts $summary [format "  %-30s %10d" "port leaves moved up" [expr {$port_lifted + $final_port_lifted}]]
puts $summary [format "  %-30s %10d" "port leaf delay stages" [added clock_port_delay]]
puts $summary [format "  %-30s %10d" "clk_axi replica stages" [added clock_axi_replica]]
puts $summary [format "  %-30s %10d" "clk_axi delay stages" $axi_stages]
puts $summary [format "  %-30s %10d" "clock instances added" [expr {$gates_added + [tcl::mathop::+ {*}[dict values $added]]}]]
puts $summary [format "  %-30s %10d" "instances added by the stage" [expr {[llength [$block getInsts]] - $placed_count}]]
puts $summary [format "  %-30s %10d" "drivers over the slew target" [llength $slew_left]]
puts $summary ""
puts $summary "leaf offsets from the clock's mean (clk, placement parasitics)"
set leaf_offsets [leaf_driver_offsets clk]
foreach corner {slow fast} {
    set values [lmap {inst offset} $leaf_offsets {expr {[dict get $offset $corner] * 1e12}}]
    puts $summary [format "  %-30s %+10.1f ps to %+.1f ps over %d leaves" "leaf offsets, $corner" \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}
puts $summary ""
puts $summary "clock pin slew (func, placement parasitics)"
report_clock_pin_slews $summary 60
close $summary

write_db $::env(BUILD)/tree.odb
