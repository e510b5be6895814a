source flow/scenes.tcl

set ::clock_tree_built 1
load_stage $build_dir/cts.odb
set_routing_layers -signal $signal_layers -clock M5-M7

# ROUTING SETTINGS
# M2 and M3 carry the cell pins and the rails, so less of them is offered to
# the global router than of the upper layers.
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set hold_margin 5
set hold_buffer_percent 10

# GLOBAL ROUTE
dict for {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -guide_file $build_dir/route.guide \
    -congestion_report_file $build_dir/global_route_first.congestion.rpt -verbose
estimate_parasitics -global_routing
report_scene_slack global_route_first

# Repairs on the global routes, rerouting only the nets they touch
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
detailed_placement
require_legal_placement global_route
global_route -end_incremental -congestion_report_file $build_dir/global_route.congestion.rpt
estimate_parasitics -global_routing
report_scene_slack global_route
save_stage global_route

if {[info exists ::env(FLOW_STOP_AFTER_GLOBAL)] && $::env(FLOW_STOP_AFTER_GLOBAL)} {
    exit
}

# ANTENNAS
# The kit's LEF carries no antenna rules, so this normally finds nothing.
check_antennas -report_file $build_dir/antenna.rpt
if {[ant::antenna_violation_count] > 0} {
    repair_antennas -jumper_only
    check_antennas -report_file $build_dir/antenna.rpt
}
save_stage antenna

# DETAILED ROUTE
detailed_route -output_drc $build_dir/route.drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
check_antennas -report_file $build_dir/route.antenna.rpt
save_stage route
