source flow/settings.tcl

# Parasitics come from OpenROAD's extractor, run on the DEF, because the layout
# tool's own extractor gives about 17% more capacitance a net than the one that
# sign-off runs. The platform's RC script sets the via resistances and needs
# the library's units first.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
read_liberty [lindex $libs(SS) 0]
source $rc_script

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
