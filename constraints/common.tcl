# ============================================================================
# common.tcl  Port environment and budgets for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk clk_axi rst_n rst_axi_n scan_en scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {dma*_req_valid dma*_req_data* dma*_rsp_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {ats_req_ready ats_cpl_valid ats_cpl_data* ats_inv_valid ats_inv_data* ats_icpl_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]

set_load 4.0 [get_ports {dma*_req_ready dma*_rsp_valid dma*_rsp_data*}]
set_load 4.0 [get_ports {ats_req_valid ats_req_data* ats_cpl_ready ats_inv_ready ats_icpl_valid ats_icpl_data*}]
set_load 4.0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_load 4.0 [get_ports {scan_out*}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they carry twice the derate.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Budgets against the mean register clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axi_arrival  [at_mean_arrival clk_axi]

# DMA ports (clk)
set dma_inputs  [get_ports {dma*_req_valid dma*_req_data* dma*_rsp_ready}]
set dma_outputs [get_ports {dma*_req_ready dma*_rsp_valid dma*_rsp_data*}]
set_input_delay  {*}$core_arrival -max 311 $dma_inputs
set_input_delay  {*}$core_arrival -min 0   $dma_inputs
set_output_delay {*}$core_arrival -max 311 $dma_outputs
set_output_delay {*}$core_arrival -min 0   $dma_outputs

# ATS ports (clk)
set ats_inputs  [get_ports {ats_req_ready ats_cpl_valid ats_cpl_data* ats_inv_valid ats_inv_data* ats_icpl_ready}]
set ats_outputs [get_ports {ats_req_valid ats_req_data* ats_cpl_ready ats_inv_ready ats_icpl_valid ats_icpl_data*}]
set_input_delay  {*}$core_arrival -max 445 $ats_inputs
set_input_delay  {*}$core_arrival -min 0   $ats_inputs
set_output_delay {*}$core_arrival -max 445 $ats_outputs
set_output_delay {*}$core_arrival -min 0   $ats_outputs

# AXI4-Lite ports (clk_axi)
set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay  {*}$axi_arrival -max 890 $axi_inputs
set_input_delay  {*}$axi_arrival -min 0   $axi_inputs
set_output_delay {*}$axi_arrival -max 890 $axi_outputs
set_output_delay {*}$axi_arrival -min 0   $axi_outputs

# Scan ports (chains 0 to 14 on clk, chain 15 on clk_axi)
set core_chains       {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
set scan_core_inputs  [get_ports [lmap chain $core_chains { string cat scan_in\[$chain\] }]]
set scan_core_outputs [get_ports [lmap chain $core_chains { string cat scan_out\[$chain\] }]]
set scan_axi_input    [get_ports {scan_in[15]}]
set scan_axi_output   [get_ports {scan_out[15]}]
set_input_delay  {*}$core_arrival -max $scan_budget $scan_core_inputs
set_input_delay  {*}$core_arrival -min 0            $scan_core_inputs
set_output_delay {*}$core_arrival -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_arrival -min 0            $scan_core_outputs
set_input_delay  {*}$axi_arrival  -max $scan_budget $scan_axi_input
set_input_delay  {*}$axi_arrival  -min 0            $scan_axi_input
set_output_delay {*}$axi_arrival  -max $scan_budget $scan_axi_output
set_output_delay {*}$axi_arrival  -min 0            $scan_axi_output

# ----------------------------------------------------------------------------
# Asynchronous reset inputs
# ----------------------------------------------------------------------------
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock clk_axi 0 [get_ports rst_axi_n]

# rst_n and rst_axi_n are asynchronous at the pins. Their paths into the first
# stage of the two-flop synchronizers are bounded to half a clk period, so
# that the wire to the synchronizers stays short.
set_max_delay 444 -ignore_clock_latency -from [get_ports {rst_n rst_axi_n}]

# rst_n also holds the DMA and ATS ready and valid outputs low through gates,
# so that they fall with the pin. Each of these pin-to-pin paths gets one clk
# period inside the block on top of its port's output budget.
set_max_delay [expr {889 + 311}] -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {dma*_req_ready dma*_rsp_valid}]
set_max_delay [expr {889 + 445}] -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_ports {ats_req_valid ats_cpl_ready ats_inv_ready ats_icpl_valid}]

# A reset edge may come anywhere in the clock cycle, and the first stage may
# then take either value, so hold is not checked from the reset pins.
set_false_path -hold -from [get_ports {rst_n rst_axi_n}]
