# CLOCK QUALITY
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# OCV DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# DRIVERS AND LOADS
set clock_ports [get_ports {clk hclk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

# PORT GROUPS
set header_inputs [get_ports {hdr_valid hdr_data[*] hdr_side[*]}]
set header_outputs [get_ports hdr_ready]
set payload_inputs [get_ports {pay_in[*]}]
set payload_outputs [get_ports {pay_out[*]}]
set verdict_outputs [get_ports {vrd_valid vrd_data[*]}]
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

# CLOCK CROSSINGS
# Requests and held fields reach the core through cft_sync, so the path only needs to
# settle within one core period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period

# A synchronized crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Acknowledge and read data go back to the fabric through cft_sync in the same way.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $hclk_period

# No hold relation between the clocks in this direction either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
