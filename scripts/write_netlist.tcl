# ============================================================================
# write_netlist.tcl  Verilog netlist of a placed or routed database
# ============================================================================
read_db $::env(CHECKS_ODB)
write_verilog $::env(CHECKS_NETLIST)
