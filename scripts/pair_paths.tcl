source flow/scenes.tcl

set ::clock_tree_built $::env(PAIR_CLOCKS_BUILT)
load_stage $::env(PAIR_DB)
estimate_parasitics -placement

# BACKEND PAIR CLASSES
# The address class ends at the pair's inputs, the read class starts at its
# outputs. Worst setup at SS in function mode, on placement wires.
set macros [get_cells u_backend.u_ram_b*.u_macro]
if {[llength $macros] != 2} {
    error "[llength $macros] backend macros found, 2 expected"
}
set inputs {}
set outputs {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin lib_pin_name]
        if {[get_property $pin direction] eq "input" && $name ne "clk"} {
            lappend inputs $pin
        } elseif {[get_property $pin direction] eq "output"} {
            lappend outputs $pin
        }
    }
}

set report [open $::env(PAIR_REPORT) w]
foreach {class option pins} [list address -to $inputs read -through $outputs] {
    set ends [find_timing_paths -path_delay max -scene func_SS -group_path_count 1000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint $option $pins]
    if {![llength $ends]} {
        error "no path in the $class class"
    }
    set worst [lindex [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]] 0]
    lassign $worst slack end
    set line [format "PAIR %-7s %4d endpoints, worst setup %.1f ps at SS: %s to %s" $class [llength $ends] $slack \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    puts $line
    puts $report $line
}
close $report
