set clk_period 10000
set hclk_period 10000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Test mode routes rst_n past its synchronizer and opens the clock-gate test pins.
# scan_en stays free so that shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/cft_common.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]
set core_inputs [get_ports {rst_n scan_en hdr_valid hdr_data[*] hdr_side[*] pay_in[*] scan_in[*]}]
set core_outputs [get_ports {hdr_ready pay_out[*] vrd_valid vrd_data[*] scan_out[*]}]

# Ports on the core clock
set_input_delay {*}$core_edge -max 2000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# Ports on the fabric clock
set_input_delay {*}$fabric_edge -max 2000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 2000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# scan_en and the first chain reach fabric flops as well
set fabric_scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$fabric_edge -max 2000 $fabric_scan_inputs -add_delay
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_inputs -add_delay

# test_mode is held by case analysis and timed like the other test inputs
set_input_delay {*}$core_edge -max 2000 [get_ports test_mode]
set_input_delay {*}$core_edge -min 0 [get_ports test_mode]
