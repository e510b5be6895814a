source flow/settings.tcl

# One corner of a routed layout on its extracted parasitics: the worst setup
# endpoints, then the worst paths in full, for reading a class's misses.
set corner $::env(PATHS_CORNER)
set report_file $::env(PATHS_REPORT)
set endpoint_count 40
set full_paths 8

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_def $::env(PATHS_DEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
read_spef $::env(PATHS_SPEF)

set channel [open $report_file w]
puts $channel "WORST PATHS $corner: layout $::env(PATHS_DEF), constraints $::env(PATHS_SDC)"
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $channel [format "setup WNS %.1f ps, TNS %.1f ps, failing endpoints %d" [worst_slack -max] \
    [total_negative_slack -max] [llength $failing]]
close $channel
report_checks -path_delay max -group_path_count $endpoint_count -endpoint_path_count 1 -sort_by_slack -format end \
    -digits 1 >> $report_file
report_checks -path_delay max -group_path_count $full_paths -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $report_file
