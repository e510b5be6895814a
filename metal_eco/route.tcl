source flow/common.tcl

# ROUTE OF THE TOUCHED NETS
# The router moves neighbouring wires to make way, dont_touch or not, so this
# session holds every other net as a special net whose wires are special
# shapes, which the router only routes around. It starts from the DEF, and
# only the touched nets' wiring is taken from it.
read_libraries
read_def $build_dir/metal_eco_edit.def
set block [ord::get_db_block]

set channel [open $build_dir/metal_eco.touched_nets.txt]
set touched [split [string trim [read $channel]] \n]
close $channel

# HELD NETS
set held 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $touched} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [odb::dbShape_getViaXY $shape] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "METAL_ECO $held nets held as special shapes, [llength $touched] to route"

set_routing_layers -signal $signal_layers -clock M5-M7
global_route -congestion_report_file $build_dir/metal_eco.congestion.rpt
detailed_route -output_drc $build_dir/metal_eco.drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1

write_def $build_dir/metal_eco_routed.def
