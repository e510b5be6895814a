source flow/scenes.tcl

set ::clock_tree_built 1
load_stage $build_dir/route.odb
set_routing_layers -signal $signal_layers -clock M5-M7
set block [ord::get_db_block]

# ECO SETTINGS
# The parasitics are sign-off's own, so the hold margin covers only the wires
# of the nets that the repair adds or moves, which are estimated until routed.
set hold_margin 2
set hold_buffer_percent 10

# Each net as its driver and loads with their places, to find what a repair moved
proc net_shapes {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$iterm getName] {*}[$inst getLocation] [$inst getOrient]
        }
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# TIMING ON EXTRACTED WIRES
read_spef $build_dir/route.spef
report_scene_slack eco_before

# REPAIR
set before [net_shapes]
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
detailed_placement
require_legal_placement eco

# Nets whose pins were added, removed or moved lose their wires and are
# routed again. The router keeps every other wire.
set touched 0
dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "ECO $touched nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco.congestion.rpt

# INCREMENTAL ROUTE
detailed_route -output_drc $build_dir/eco.drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
check_antennas -report_file $build_dir/eco.antenna.rpt
save_stage eco
