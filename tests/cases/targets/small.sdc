# ============================================================================
# small.sdc    Clocks of the small target test databases
# ============================================================================

create_clock -name clk     -period 1000 -waveform {0 500}  [get_ports clk]
create_clock -name axi_clk -period 2000 -waveform {0 1000} [get_ports axi_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

set_input_delay  0 -clock clk [get_ports data_in]
set_output_delay 0 -clock clk [get_ports data_out]
