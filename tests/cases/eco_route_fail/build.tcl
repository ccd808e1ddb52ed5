# ============================================================================
# build.tcl  Routed chain and its copy with a short
# ============================================================================
source flow/kit.tcl
set case tests/cases/eco_route_fail
set work $::env(BUILD)

read_kit_lef
read_verilog $case/chain.v
link_design eco_chain

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
initialize_floorplan -site asap7sc7p5t -die_area {0 0 11.40 11.40} -core_area {1.08 1.08 10.26 10.26}
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
pdngen

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Two cells in every fourth row, so that the router has room and the clean
# database routes without a marker.
set block [ord::get_db_block]
set index 0
foreach inst [$block getInsts] {
    set x [expr {1620 + ($index % 2) * 4320}]
    set y [expr {1620 + ($index / 2) * 1080}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
}
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M5-M7
global_route
detailed_route -output_drc $::env(REPORTS)/build_drc.rpt -droute_end_iter 10 -verbose 0
set handle [open $::env(REPORTS)/build_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
if {$markers || ![design_is_routed]} {
    error "build: the chain routes to $markers violations (every net routed: [design_is_routed])"
}
write_db $work/clean.odb

# ----------------------------------------------------------------------------
# Spoiled copy
# ----------------------------------------------------------------------------
# The longest straight wire of q_2 is drawn again as a wire of q_3, on top
# of it. The router marks a short and end-of-line keep-outs between the two
# nets, and only its fourth round clears them, so with two rounds and no
# rip-up round the markers stay.
set victim [$block findNet q_2]
set aggressor [$block findNet q_3]
set decoder [odb::new_dbWireDecoder]
$decoder begin [$victim getWire]
set segment {}
set longest 0
set last {}
while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set layer [$decoder getLayer]
        lassign [$decoder getPoint] x1 y1
        if {[llength $last] && [lindex $last 0] eq $layer} {
            lassign [lrange $last 1 2] x0 y0
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$length > $longest} {
                set longest $length
                set segment [list $layer $x0 $y0 $x1 $y1]
            }
        }
        set last [list $layer $x1 $y1]
    } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        lassign [$decoder getPoint] x1 y1
        set last [list [$decoder getLayer] $x1 $y1]
    } else {
        set last {}
    }
}
if {![llength $segment]} {
    error "build: q_2 has no straight wire to copy"
}

lassign $segment layer x0 y0 x1 y1
set encoder [odb::new_dbWireEncoder]
$encoder append [$aggressor getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $x0 $y0
$encoder addPoint $x1 $y1
$encoder end
puts [format "build: q_3 gets a %s wire from (%d %d) to (%d %d) over q_2" [$layer getName] $x0 $y0 $x1 $y1]
write_db $work/spoiled.odb
