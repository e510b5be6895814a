source flow/common.tcl

read_libraries

# A layout with spare cells reads the stage that placed them.
set previous_stage stitch
if {[info exists ::env(FLOW_DPLACE_FROM)]} {
    set previous_stage $::env(FLOW_DPLACE_FROM)
}
read_db $build_dir/$previous_stage.odb
read_constraints $sdc_file
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
require_clean_setup dplace

# REPAIR AND LEGALIZE
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
require_legal_placement dplace
require_legal_macros dplace

# REPORTS
estimate_parasitics -placement
set report $build_dir/dplace.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format summary > $report
report_checks -path_delay max -group_path_count 3 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format summary >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report
report_cell_usage > $build_dir/dplace.cells.rpt

# Placed cells leave out taps and macros, as sign-off counts them.
set placed 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr placed
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "PLACED cells %d, cell area %.1f um2, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    $placed $area [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

save_stage dplace
write_verilog $build_dir/dplace.v
