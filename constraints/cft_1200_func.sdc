set clk_period 833
set hclk_period 2000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Function mode keeps the scan muxes, clock-gate test pins and reset bypass off.
set_case_analysis 0 [get_ports test_mode]

# Scan enable is low whenever the block carries traffic.
set_case_analysis 0 [get_ports scan_en]

source constraints/cft_common.tcl

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Header port, west edge
set_input_delay {*}$core_edge -max 420 $header_inputs
set_input_delay {*}$core_edge -min 0 $header_inputs
set_output_delay {*}$core_edge -max 420 $header_outputs
set_output_delay {*}$core_edge -min 0 $header_outputs

# Payload bus, west in and east out
set_input_delay {*}$core_edge -max 330 $payload_inputs
set_input_delay {*}$core_edge -min 0 $payload_inputs
set_output_delay {*}$core_edge -max 330 $payload_outputs
set_output_delay {*}$core_edge -min 0 $payload_outputs

# Verdict, east edge
set_output_delay {*}$core_edge -max 520 $verdict_outputs
set_output_delay {*}$core_edge -min 0 $verdict_outputs

# AHB-Lite and its reset, north edge
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# Scan ports, south edge
set_input_delay {*}$core_edge -max 300 $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max 300 $scan_outputs
set_output_delay {*}$core_edge -min 0 $scan_outputs

# CORE RESET
# rst_n is asynchronous at its pin and reaches only the two-flop synchronizer here.
# It is launched at the clock edge and bounded by one core period from the pin.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period

# The synchronizer resolves any arrival, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]
