source flow/scenes.tcl

set ::clock_tree_built 1
load_stage $::env(FLOW_FINAL)/$design_name.odb
set final_dir $::env(FLOW_FINAL)

# TIMING ON THE HAND-OFF PARASITICS
read_spef $final_dir/$design_name.spef
report_scene_slack final
report_checks -scenes func_SS -path_delay max -group_path_count 5 -format end > $final_dir/setup.rpt
report_checks -scenes func_FF -path_delay min -group_path_count 5 -format end > $final_dir/hold.rpt
report_cell_usage -verbose > $final_dir/cells.rpt
