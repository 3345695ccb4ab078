# ============================================================================
# func.sdc    Functional mode constraints of atikokan_cat
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1000 -waveform {0 500}  [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow exports FLOW_SCAN_EN_FREE and leaves scan_en free, so that repair
# also fixes hold on the shift paths. Sign-off never sets it.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
    # Scan enable is low in functional mode, which takes the scan muxes and the
    # clock gates' test enables out of every path
    set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set axi_clock  [at_mean_arrival axi_clk]

# Core reset
set_input_delay  {*}$core_clock -max 400 [get_ports rst_n]
set_input_delay  {*}$core_clock -min 0   [get_ports rst_n]

# Lookup
set lookup_inputs [get_ports {lkup_valid lkup_desc[*]}]
set_input_delay  {*}$core_clock -max 400 $lookup_inputs
set_input_delay  {*}$core_clock -min 0   $lookup_inputs

# Result
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_clock -max 450 $result_outputs
set_output_delay {*}$core_clock -min 0   $result_outputs

# Command stream
set command_inputs [get_ports {cmd_valid cmd_data[*]}]
set_input_delay  {*}$core_clock -max 550 $command_inputs
set_input_delay  {*}$core_clock -min 0   $command_inputs
set_output_delay {*}$core_clock -max 550 [get_ports cmd_ready]
set_output_delay {*}$core_clock -min 0   [get_ports cmd_ready]

# AXI4-Lite, reset included
set axi_inputs  [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
                            s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
                            s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                            s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay  {*}$axi_clock -max 800 $axi_inputs
set_input_delay  {*}$axi_clock -min 0   $axi_inputs
set_output_delay {*}$axi_clock -max 800 $axi_outputs
set_output_delay {*}$axi_clock -min 0   $axi_outputs

# Scan, chains 0 to 6 on clk and chain 7 on axi_clk
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_clock -max 400 $core_scan_inputs
set_input_delay  {*}$core_clock -min 0   $core_scan_inputs
set_output_delay {*}$core_clock -max 450 $core_scan_outputs
set_output_delay {*}$core_clock -min 0   $core_scan_outputs
set_input_delay  {*}$axi_clock  -max 400 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_clock  -min 0   [get_ports {scan_in[7]}]
set_output_delay {*}$axi_clock  -max 450 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_clock  -min 0   [get_ports {scan_out[7]}]
