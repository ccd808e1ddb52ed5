# ============================================================================
# place_global.tcl  Timing-driven global placement
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
read_db $::env(BUILD)/pdn.odb
read_kit_liberty
read_constraints func

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG* DHL* DLL*}
set_routing_layers -signal M2-M7 -clock M4-M7

# Synthesis leaves one tie cell for each constant. Each load gets its own.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
global_connect

# One timing-driven round at 30% overflow: each round runs the resizer over
# the whole netlist, which takes about half an hour at this size. CI leaves it
# out (TIMING_DRIVEN = 0) and places by wire length alone.
if {$::env(TIMING_DRIVEN)} {
    global_placement -timing_driven -density $::env(PLACE_DENSITY) \
        -timing_driven_net_reweight_overflow {30}
} else {
    global_placement -density $::env(PLACE_DENSITY)

    # scan_en drives every scan flop, about 26,000 loads. repair_design comes to
    # it last and rebuilds its Steiner tree after each scan flop it resizes,
    # which took 18 minutes in the place stage, so it is buffered here alone.
    unset_case_analysis [get_ports scan_en]
    estimate_parasitics -placement
    set held [get_nets *]
    set_dont_touch $held
    unset_dont_touch [get_nets scan_en]
    repair_design
    unset_dont_touch $held
}

write_db $::env(BUILD)/place_global.odb
