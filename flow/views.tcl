# ============================================================================
# views.tcl  Hand-off views of one corner from the final database
# ============================================================================
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl

set corner $::env(CORNER)
set build $::env(BUILD)
set views $build/views
file mkdir $views

read_db $build/final.odb
read_single_corner $corner
read_spef $build/final_$corner.spef

# ----------------------------------------------------------------------------
# Constraints without port drivers
# ----------------------------------------------------------------------------
# A driving cell on the clock port would be counted into every arc of the
# timing model, so the SDC is read with set_driving_cell turned off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints func
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name johnstone_iotlb_$corner -cell_name johnstone_iotlb \
    $views/johnstone_iotlb_$corner.lib
file copy -force $build/final_$corner.spef $views/johnstone_iotlb_$corner.spef

# The layout, netlist and constraints are the same at every corner, so the
# slow session writes them.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/johnstone_iotlb.lef
    file copy -force $build/final.v $views/johnstone_iotlb.v
    write_sdc -no_timestamp $views/johnstone_iotlb_func.sdc
}
