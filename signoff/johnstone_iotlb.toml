# ============================================================================
# johnstone_iotlb.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/johnstone_iotlb.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.v"]

# ----------------------------------------------------------------------------
# Scan, added after synthesis
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the flow after global placement"

# ----------------------------------------------------------------------------
# Port environment beyond the locked budgets
# ----------------------------------------------------------------------------
# The specification gives the functional budgets. Shift mode keeps them, the
# scan ports get half a clk period, and every port is driven and loaded alike.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "dma*"
modes     = ["shift"]
input_ns  = [0.0, 0.311]
output_ns = [0.0, 0.311]

[[timing.port]]
name      = "ats_*"
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4
