# ============================================================================
# johnstone_iotlb.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/johnstone_iotlb.limits.toml"
design  = "design.json"

# The flat block holds about 140,000 cells after the tree and repair, so every
# tool gets four times its time-out.
patience = 4

# ----------------------------------------------------------------------------
# Implementation files
# ----------------------------------------------------------------------------
[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ----------------------------------------------------------------------------
# Supply feed for static IR drop
# ----------------------------------------------------------------------------
# The chip feeds the block from a bump array above it, 43.2 um apart along the
# length and 44.64 um across, VDD and VSS alternating, with 16 um pads. Bump
# centres stand at x = 11.76 + 43.2 j and y = 22.32 + 44.64 r, VDD where j + r
# is even. Each pad meets the M9 strap of its net under it at three points
# 6 um apart.
[power]
sources.VDD = [
    ["M9", 13.36, 16.32], ["M9", 13.36, 22.32], ["M9", 13.36, 28.32],
    ["M9", 13.36, 105.60], ["M9", 13.36, 111.60], ["M9", 13.36, 117.60],
    ["M9", 56.56, 60.96], ["M9", 56.56, 66.96], ["M9", 56.56, 72.96],
    ["M9", 99.76, 16.32], ["M9", 99.76, 22.32], ["M9", 99.76, 28.32],
    ["M9", 99.76, 105.60], ["M9", 99.76, 111.60], ["M9", 99.76, 117.60],
    ["M9", 142.96, 60.96], ["M9", 142.96, 66.96], ["M9", 142.96, 72.96],
    ["M9", 186.16, 16.32], ["M9", 186.16, 22.32], ["M9", 186.16, 28.32],
    ["M9", 186.16, 105.60], ["M9", 186.16, 111.60], ["M9", 186.16, 117.60],
    ["M9", 229.36, 60.96], ["M9", 229.36, 66.96], ["M9", 229.36, 72.96],
    ["M9", 272.56, 16.32], ["M9", 272.56, 22.32], ["M9", 272.56, 28.32],
    ["M9", 272.56, 105.60], ["M9", 272.56, 111.60], ["M9", 272.56, 117.60],
    ["M9", 315.76, 60.96], ["M9", 315.76, 66.96], ["M9", 315.76, 72.96],
    ["M9", 358.96, 16.32], ["M9", 358.96, 22.32], ["M9", 358.96, 28.32],
    ["M9", 358.96, 105.60], ["M9", 358.96, 111.60], ["M9", 358.96, 117.60],
    ["M9", 402.16, 60.96], ["M9", 402.16, 66.96], ["M9", 402.16, 72.96],
    ["M9", 445.36, 16.32], ["M9", 445.36, 22.32], ["M9", 445.36, 28.32],
    ["M9", 445.36, 105.60], ["M9", 445.36, 111.60], ["M9", 445.36, 117.60],
    ["M9", 488.56, 60.96], ["M9", 488.56, 66.96], ["M9", 488.56, 72.96],
    ["M9", 531.76, 16.32], ["M9", 531.76, 22.32], ["M9", 531.76, 28.32],
    ["M9", 531.76, 105.60], ["M9", 531.76, 111.60], ["M9", 531.76, 117.60],
]
sources.VSS = [
    ["M9", 10.16, 60.96], ["M9", 10.16, 66.96], ["M9", 10.16, 72.96],
    ["M9", 53.36, 16.32], ["M9", 53.36, 22.32], ["M9", 53.36, 28.32],
    ["M9", 53.36, 105.60], ["M9", 53.36, 111.60], ["M9", 53.36, 117.60],
    ["M9", 96.56, 60.96], ["M9", 96.56, 66.96], ["M9", 96.56, 72.96],
    ["M9", 139.76, 16.32], ["M9", 139.76, 22.32], ["M9", 139.76, 28.32],
    ["M9", 139.76, 105.60], ["M9", 139.76, 111.60], ["M9", 139.76, 117.60],
    ["M9", 182.96, 60.96], ["M9", 182.96, 66.96], ["M9", 182.96, 72.96],
    ["M9", 226.16, 16.32], ["M9", 226.16, 22.32], ["M9", 226.16, 28.32],
    ["M9", 226.16, 105.60], ["M9", 226.16, 111.60], ["M9", 226.16, 117.60],
    ["M9", 269.36, 60.96], ["M9", 269.36, 66.96], ["M9", 269.36, 72.96],
    ["M9", 312.56, 16.32], ["M9", 312.56, 22.32], ["M9", 312.56, 28.32],
    ["M9", 312.56, 105.60], ["M9", 312.56, 111.60], ["M9", 312.56, 117.60],
    ["M9", 355.76, 60.96], ["M9", 355.76, 66.96], ["M9", 355.76, 72.96],
    ["M9", 398.96, 16.32], ["M9", 398.96, 22.32], ["M9", 398.96, 28.32],
    ["M9", 398.96, 105.60], ["M9", 398.96, 111.60], ["M9", 398.96, 117.60],
    ["M9", 442.16, 60.96], ["M9", 442.16, 66.96], ["M9", 442.16, 72.96],
    ["M9", 485.36, 16.32], ["M9", 485.36, 22.32], ["M9", 485.36, 28.32],
    ["M9", 485.36, 105.60], ["M9", 485.36, 111.60], ["M9", 485.36, 117.60],
    ["M9", 528.56, 60.96], ["M9", 528.56, 66.96], ["M9", 528.56, 72.96],
]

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

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------
# Each reset pin enters the data input of a two-flop synchronizer on its own
# clock (rtl/iotlb_reset_sync.sv). The AXI slave takes its output directly, two
# clk_axi edges after the pin. Every core unit registers the synchronized reset
# once more, so rst_n reaches the core three clk edges after the pin. In shift mode the scan chains pass through the
# synchronizers, so the entries are for mode func alone. With these entries
# the crossings check passed on the final netlist of signoff-01 (a run of
# --only crossings in the run's clone).
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["core_reset_sync.stage1"]
modes  = ["func"]
reason = "two-flop synchronizer on clk; rst_n enters its data input, the synchronizer output changes two clk edges after the pin and each core unit's own reset register one edge later, three clk edges in all"

[[crossing]]
scheme = "reset"
from   = ["rst_axi_n"]
to     = ["axi_reset_sync.stage1"]
modes  = ["func"]
reason = "two-flop synchronizer on clk_axi; rst_axi_n enters its data input, so assertion and release reach the AXI slave two clk_axi edges later"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs of the final netlist
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = [
    "ats_req_data[48]", "ats_req_data[49]", "ats_req_data[50]", "ats_req_data[51]",
    "ats_req_data[52]", "ats_req_data[53]", "ats_req_data[54]", "ats_req_data[55]",
    "ats_req_data[56]", "ats_req_data[57]", "ats_req_data[58]", "ats_req_data[59]",
    "ats_req_data[60]", "ats_req_data[61]", "ats_req_data[62]", "ats_req_data[63]",
]
reason = "reserved bits 63:48 of the ATS translation request, which are zero (johnstone_iotlb interface specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["ats_req_data[46]", "ats_req_data[47]"]
reason = "bits 5:4 of the request id (bits 47:42), which is less than TRACKER_ENTRIES = 16 and so never sets them (johnstone_iotlb interface specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = [
    "dma0_rsp_data[72]", "dma0_rsp_data[73]", "dma0_rsp_data[74]", "dma0_rsp_data[75]",
    "dma0_rsp_data[76]", "dma0_rsp_data[77]", "dma0_rsp_data[78]", "dma0_rsp_data[79]",
    "dma1_rsp_data[72]", "dma1_rsp_data[73]", "dma1_rsp_data[74]", "dma1_rsp_data[75]",
    "dma1_rsp_data[76]", "dma1_rsp_data[77]", "dma1_rsp_data[78]", "dma1_rsp_data[79]",
    "dma2_rsp_data[72]", "dma2_rsp_data[73]", "dma2_rsp_data[74]", "dma2_rsp_data[75]",
    "dma2_rsp_data[76]", "dma2_rsp_data[77]", "dma2_rsp_data[78]", "dma2_rsp_data[79]",
    "dma3_rsp_data[72]", "dma3_rsp_data[73]", "dma3_rsp_data[74]", "dma3_rsp_data[75]",
    "dma3_rsp_data[76]", "dma3_rsp_data[77]", "dma3_rsp_data[78]", "dma3_rsp_data[79]",
]
reason = "reserved bits 79:72 of the DMA response, which are zero (johnstone_iotlb interface specification, section 3.2)"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "every access is answered with OKAY or SLVERR, both with bit 0 clear; an address outside the register map also gets SLVERR, and an AXI4-Lite slave has no exclusive access (johnstone_iotlb interface specification, sections 5 and 6)"

[[allow]]
what   = "unread_input"
names  = [
    "ats_cpl_data[49]", "ats_cpl_data[50]", "ats_cpl_data[51]", "ats_cpl_data[52]",
    "ats_cpl_data[53]", "ats_cpl_data[54]", "ats_cpl_data[55]", "ats_cpl_data[56]",
    "ats_cpl_data[57]", "ats_cpl_data[58]", "ats_cpl_data[59]", "ats_cpl_data[60]",
    "ats_cpl_data[61]", "ats_cpl_data[62]", "ats_cpl_data[63]", "ats_cpl_data[64]",
    "ats_cpl_data[65]", "ats_cpl_data[66]", "ats_cpl_data[67]", "ats_cpl_data[68]",
    "ats_cpl_data[69]", "ats_cpl_data[70]", "ats_cpl_data[71]", "ats_cpl_data[72]",
    "ats_cpl_data[73]", "ats_cpl_data[74]", "ats_cpl_data[75]", "ats_cpl_data[76]",
    "ats_cpl_data[77]", "ats_cpl_data[78]", "ats_cpl_data[79]", "ats_cpl_data[80]",
    "ats_cpl_data[81]", "ats_cpl_data[82]", "ats_cpl_data[83]", "ats_cpl_data[84]",
    "ats_cpl_data[85]", "ats_cpl_data[86]", "ats_cpl_data[87]", "ats_cpl_data[88]",
    "ats_cpl_data[89]", "ats_cpl_data[90]", "ats_cpl_data[91]", "ats_cpl_data[92]",
    "ats_cpl_data[93]", "ats_cpl_data[94]", "ats_cpl_data[95]",
]
reason = "reserved bits 95:49 of the ATS translation completion, which are ignored (johnstone_iotlb interface specification, section 4.2)"

[[allow]]
what   = "unread_input"
names  = [
    "dma0_req_data[92]", "dma0_req_data[93]", "dma0_req_data[94]", "dma0_req_data[95]",
    "dma1_req_data[92]", "dma1_req_data[93]", "dma1_req_data[94]", "dma1_req_data[95]",
    "dma2_req_data[92]", "dma2_req_data[93]", "dma2_req_data[94]", "dma2_req_data[95]",
    "dma3_req_data[92]", "dma3_req_data[93]", "dma3_req_data[94]", "dma3_req_data[95]",
]
reason = "reserved bits 95:92 of the DMA request, which are ignored (johnstone_iotlb interface specification, section 3.1)"

[[allow]]
what   = "unread_input"
names  = ["axi_wstrb"]
reason = "byte strobes are ignored and every write writes the whole register (johnstone_iotlb interface specification, section 5)"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no writable register has a field above bit 27, the top of the FUNC_CFG interval field, and bits not listed read as zero (johnstone_iotlb interface specification, sections 5.1 and 5.2)"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "address bits 1:0 select a byte within a 32-bit register and are ignored, so an access reaches the word that holds its address (johnstone_iotlb interface specification, section 5)"
