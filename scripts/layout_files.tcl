source flow/settings.tcl

set vt_tags {LVT L RVT R SLVT SL}
switch -- [lindex $argv 0] {
    platform { puts $platform_dir }
    lefs { puts [join [concat $tech_lef $cell_lefs $macro_lefs]] }
    gds { puts [join [lmap vt $vt_flavors { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir [dict get $vt_tags $vt] }]] }
}
