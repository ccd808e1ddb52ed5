# ============================================================================
# invariant.ys  One-step proof of the formal copy's own assertions
# ============================================================================
# Run from a folder holding design.sv and the sources read below.
read_slang --top iotlb_miss_queue -G ENTRIES=16 iotlb_pkg.sv formal_cells.sv iotlb_decoder.sv iotlb_priority.sv iotlb_round_robin.sv design.sv
hierarchy -top iotlb_miss_queue
proc
flatten
chformal -lower
dffunmap
opt_clean

# Every flop as a free input, so the step starts from any state
expose -evert-dff iotlb_miss_queue/t:$dff %co1:+$dff[Q]
opt_clean
tee -o stat_invariant.txt stat
sat -verify -prove-asserts -set-assumes -timeout 1500 iotlb_miss_queue
