# johnstone_iotlb: the specification's limits for sign-off

kind = "block"
kit  = "asap7"

# planned size ceiling, twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# macro power for static IR drop, per instance
[power.macro_mw]
fakeram_256x128    = 4.0
fakeram_256x64     = 2.5
fakeregfile_128x64 = 2.5
fakeram7_64x28     = 1.0

# clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.778
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.027]

# port budgets, functional mode
[[timing.port]]
name      = "dma*"
modes     = ["func"]
input_ns  = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name      = "ats_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

# sustained hits per 1000 clocks on random pages, workload run
[[goal]]
figure = "bench_hits_per_kcycle"
min    = 3000

# worst hit latency over the eight banks, in clocks
[[goal]]
figure = "bench_hit_latency_max"
max    = 7

# outline fixed at RTL freeze: 4:1 at the 47% starting utilization,
# 547.6 x 136.9 um
[[goal]]
figure = "die_area_um2"
max    = 75000
