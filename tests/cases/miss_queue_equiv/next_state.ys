# ============================================================================
# next_state.ys  Miter of two miss queue versions, registers cut
# ============================================================================
# Run from a folder holding gold.sv, gate.sv and the sources read below.

# ----------------------------------------------------------------------------
# Both versions, run-time assertions dropped
# ----------------------------------------------------------------------------
read_slang --top iotlb_miss_queue -G ENTRIES=16 iotlb_pkg.sv formal_cells.sv iotlb_decoder.sv iotlb_priority.sv iotlb_round_robin.sv gold.sv
hierarchy -top iotlb_miss_queue
proc
flatten
chformal -assert -remove
chformal -lower
dffunmap
opt_clean
rename iotlb_miss_queue gold
design -stash gold

read_slang --top iotlb_miss_queue -G ENTRIES=16 iotlb_pkg.sv formal_cells.sv iotlb_decoder.sv iotlb_priority.sv iotlb_round_robin.sv gate.sv
hierarchy -top iotlb_miss_queue
proc
flatten
chformal -assert -remove
chformal -lower
dffunmap
opt_clean
rename iotlb_miss_queue gate
design -stash gate

# ----------------------------------------------------------------------------
# Every flop as a shared input and a next-state output
# ----------------------------------------------------------------------------
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
expose -evert-dff gold/t:$dff %co1:+$dff[Q]
expose -evert-dff gate/t:$dff %co1:+$dff[Q]
tee -o ports_gold.txt select -list gold/i:* gold/o:*
tee -o ports_gate.txt select -list gate/i:* gate/o:*

# ----------------------------------------------------------------------------
# Miter and proof under the assumptions of both versions
# ----------------------------------------------------------------------------
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt_clean
opt_merge
opt_expr
opt_clean
tee -o stat_miter.txt stat
sat -verify -prove-asserts -set-assumes -show-ports -timeout 1500 miter
