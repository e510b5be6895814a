source flow/final_timing.tcl
source metal_eco/set_paths.tcl

# PATHS THROUGH THE TOUCHED NETS
# No repair runs in a metal-only fix, so every path through a net that it
# touched must meet setup at SS and hold at FF in both modes on the extracted
# wires. Only the cluster's tie nets may carry no path.
set channel [open $build_dir/metal_eco.touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel
set report [open $final_dir/metal_eco_touched.rpt w]
set failed 0
foreach name $touched {
    set line [format "%-22s" $name]
    foreach {scene kind} {func_SS max func_FF min shift_SS max shift_FF min} {
        set paths [find_timing_paths -through [get_nets $name] -scenes $scene -path_delay $kind]
        if {![llength $paths]} {
            append line [format "  %s %s %8s" $scene $kind none]
            if {![regexp {^spare_\d+_(one|zero)$} $name]} {
                set failed 1
            }
            continue
        }
        set slack [get_property [lindex $paths 0] slack]
        append line [format "  %s %s %8.1f" $scene $kind $slack]
        if {$slack < 0} {
            set failed 1
        }
    }
    puts $report $line
}
close $report
puts [read [set channel [open $final_dir/metal_eco_touched.rpt]]]
close $channel

# BITS 44:36 AFTER THE FIX
report_set_paths $final_dir/metal_eco_set_paths.rpt
puts [read [set channel [open $final_dir/metal_eco_set_paths.rpt]]]
close $channel
if {$failed} {
    error "a path through a net that the ECO touched misses, see $final_dir/metal_eco_touched.rpt"
}
