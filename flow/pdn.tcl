source flow/common.tcl

read_libraries
read_db $build_dir/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

source flow/pdn_grid.tcl

pdngen

require_power_grid -floorplanning
save_stage pdn
