source flow/common.tcl

read_libraries
read_db $build_dir/scan_swap.odb
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS
# Every switching port gets its own buffer, which also carries the hold margin of
# the 0 ps minimum port delays. Ports held by case analysis are left out, and the
# scan ports get theirs when the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# GLOBAL PLACEMENT
# Pins and macros are fixed by the floorplan, so only the cells move.
global_placement -timing_driven -routability_driven -skip_io -density $place_density

estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/place.timing.rpt
report_tns >> $build_dir/place.timing.rpt
report_wns >> $build_dir/place.timing.rpt

save_stage place
