source flow/common.tcl

# Each corner's timing view is written in a session of its own. With several
# corners loaded the fast view takes the slow clock-to-output delays.
set corner $::env(FLOW_VIEW_CORNER)
set final_dir $::env(FLOW_FINAL)
set ::clock_tree_built 1

foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $final_dir/$design_name.odb

# The view constraints leave out set_driving_cell, which would count the
# clock port's driver into every arc of the model.
read_constraints $::env(FLOW_VIEW_SDC)
read_spef $final_dir/$design_name.spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name \
    $final_dir/${design_name}_$corner.lib
