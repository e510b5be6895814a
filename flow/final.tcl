source flow/scenes.tcl

set ::clock_tree_built 1
load_stage $build_dir/eco.odb
set final_dir $::env(FLOW_FINAL)
set rc_rules $platform_dir/rcx_patterns.rules
file mkdir $final_dir

# FILL
# Plain fillers only: a decap cell placed after routing can break the spacing
# to the wires above it. Each gap takes the filler of its neighbours' Vt.
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fillers
global_connect
require_legal_placement final
require_power_grid

# LAYOUT AND NETLIST
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells [concat $fillers $tap_cell] $final_dir/$design_name.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef

# CONSTRAINTS AS TIMED
foreach mode {func shift} {
    write_sdc -mode $mode $final_dir/${design_name}_$mode.sdc
}

# PARASITICS
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/$design_name.spef
read_spef $final_dir/$design_name.spef
report_scene_slack final
report_checks -scenes func_SS -path_delay max -group_path_count 5 -format end > $final_dir/setup.rpt
report_checks -scenes func_FF -path_delay min -group_path_count 5 -format end > $final_dir/hold.rpt
report_design_area
report_cell_usage -verbose > $final_dir/cells.rpt
