set set_bits {36 37 38 39 40 41 42 43 44}

# Worst setup at SS and hold at FF into each register of bits 44:36, both modes
proc report_set_paths {file} {
    global set_bits
    set channel [open $file w]
    foreach bit $set_bits {
        set pin [get_pins "u_verdict.vrd_data\\\[$bit\\\]\$_DFFE_PP_/D"]
        set line [format "vrd_data\[%d\]" $bit]
        foreach {scene kind} {func_SS max func_FF min shift_SS max shift_FF min} {
            set paths [find_timing_paths -to $pin -scenes $scene -path_delay $kind]
            if {![llength $paths]} {
                error "no $kind path into vrd_data\[$bit\] in $scene"
            }
            set path [lindex $paths 0]
            append line [format "  %s %s %7.1f from %s" $scene $kind [get_property $path slack] \
                [get_full_name [get_property $path startpoint]]]
        }
        puts $channel $line
    }
    close $channel
}
