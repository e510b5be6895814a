source flow/scenes.tcl

set ::clock_tree_built 1
load_stage $build_dir/metal_eco_merged.odb
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CHECKS OF THE SPLICED LAYOUT
require_legal_placement metal_eco_final
require_power_grid
file delete $build_dir/metal_eco_final.drc.rpt
detailed_route -check_only -output_drc $build_dir/metal_eco_final.drc.rpt
if {![file exists $build_dir/metal_eco_final.drc.rpt] || [file size $build_dir/metal_eco_final.drc.rpt] > 0} {
    error "the spliced layout has routing violations or no report, see $build_dir/metal_eco_final.drc.rpt"
}
set faults [check_wiring]
if {$faults != 0} {
    error "$faults wiring faults in the spliced layout"
}
check_antennas -report_file $build_dir/metal_eco.antenna.rpt

# LAYOUT, NETLIST AND VIEWS
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells [concat $fillers $tap_cell] $final_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $build_dir/metal_eco_merged.lef

# ABSTRACT
# The edited database's, once it is seen to hold the same lines in another order.
proc sorted_lines {file} {
    set channel [open $file]
    set lines [lsort [split [read $channel] \n]]
    close $channel
    return $lines
}
if {[sorted_lines $build_dir/metal_eco_edit.lef] ne [sorted_lines $build_dir/metal_eco_merged.lef]} {
    error "the abstract of the spliced layout differs from that of the edited database"
}
file copy -force $build_dir/metal_eco_edit.lef $final_dir/$design_name.lef
foreach mode {func shift} {
    write_sdc -mode $mode $final_dir/${design_name}_$mode.sdc
}
report_design_area
