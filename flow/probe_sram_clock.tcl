# ============================================================================
# probe_sram_clock.tcl  Configuration SRAM clock on earlier tree nets
# ============================================================================
# Run from the root with the environment of flow/Makefile, on groute.odb of
# a run; not a flow stage. Placement parasitics.
source flow/kit.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/clocks.tcl
read_db $::env(BUILD)/groute.odb
read_corner_liberty
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
set sram [get_pins governor.config_sram.ram/clk]
proc show {tag} {
  set gates [get_pins -hierarchical tracker.g_entry*copy_register.clock_gate.gate*/ENA]
  set p [find_timing_paths -to $gates -path_delay max -corner slow -group_path_count 1]
  puts "$tag: to copy gates, slow setup [format %.1f [expr {[get_property $p slack]*1}]]"
  set ins [get_pins governor.config_sram.ram/*]
  set p [find_timing_paths -to $ins -path_delay max -corner slow -group_path_count 1]
  puts "$tag: into the SRAM, slow setup [format %.1f [get_property $p slack]]"
  set p [find_timing_paths -to $ins -path_delay min -corner fast -group_path_count 1]
  puts "$tag: into the SRAM, fast hold [format %.1f [get_property $p slack]]"
  set p [find_timing_paths -from [get_cells governor.config_sram.ram] -path_delay max -corner slow -group_path_count 1]
  puts "$tag: from the SRAM, slow setup [format %.1f [get_property $p slack]] to [get_full_name [get_property $p endpoint]]"
  puts "$tag: worst slow setup [format %.1f [sta::worst_slack_cmd max]]"
}
show base
set block [ord::get_db_block]
set inst [$block findInst governor.config_sram.ram]
set iterm [$inst findITerm clk]
set old [$iterm getNet]
puts "SRAM clock net [$old getName]"
foreach driver {clkbuf_leaf_19_clock_tap_8_net clkbuf_2_3_0_clock_tap_8_net} {
  set net [[[$block findInst $driver] findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $net
  estimate_parasitics -placement
  show "on $driver"
  $iterm disconnect
  $iterm connect $old
}
