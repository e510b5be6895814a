# gatesyn tools/synth.tcl OUT_DIR THREADS SDC RTL_FILES..
# Optional: CFT_PARAMETERS="NAME=VALUE .." overrides top parameters for a sizing run.
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
source flow/settings.tcl
file mkdir $out_dir

# LIBRARIES
# The first library sets the time unit (ps); the macros' views are in ns and come last.
set_thread_count $threads
foreach lib $libs(SS) {
    read_liberty $lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
flow_source $rc_script

# DESIGN
set parameter_words {}
if {[info exists ::env(CFT_PARAMETERS)]} {
    foreach word $::env(CFT_PARAMETERS) {
        lappend parameter_words -parameter $word
    }
}
read_rtl -top $design_name {*}$parameter_words {*}$rtl_files

# REGISTERS
# Registers pair by name with the RTL and store its polarity, so the equivalence
# check and the sign-off register checks can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_tie_cells -high $tie_high -low $tie_low

# Synchronizers stay modules so that the scan flow can find and skip their flops.
set_keep_hierarchy cft_sync

# A sizing run keeps every unit whole, built in place, to count its cells.
set unit_modules {}
if {[info exists ::env(CFT_COUNT_UNITS)] && $::env(CFT_COUNT_UNITS)} {
    set unit_modules {
        cft_hdr_port cft_extract cft_hash cft_sid_decode cft_session cft_tuple cft_backend
        cft_verdict cft_passthru cft_ahb cft_bridge cft_regs cft_ctrl
    }
    set_keep_hierarchy -in_place {*}$unit_modules
}

# CONSTRAINTS AND BUILD
read_sdc -read_dir /opt/signoff $sdc_file
synthesize -stages $out_dir/stages
write_netlist $out_dir/hier.v
write_netlist -flat $out_dir/$design_name.v

# Instance paths of the synchronizers, for the scan flow
set netlist [open $out_dir/hier.v]
set sync_file [open $out_dir/sync_instances.txt w]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*cft_sync\s+\\?(\S+)\s*\(} $line -> name]} {
        puts $sync_file $name
    }
}
close $sync_file
close $netlist

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 20 > $out_dir/estimate.rpt
report_checks -path_count 20 -group_path_count 20 > $out_dir/checks.rpt
