source flow/scenes.tcl

set ::clock_tree_built 1
load_stage $build_dir/eco.odb
set final_dir $::env(FLOW_FINAL)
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
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells [concat $fillers $tap_cell] $final_dir/$design_name.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef

# CONSTRAINTS AS TIMED
foreach mode {func shift} {
    write_sdc -mode $mode $final_dir/${design_name}_$mode.sdc
}

report_design_area
