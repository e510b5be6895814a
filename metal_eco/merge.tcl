source flow/common.tcl

# ROUTED LAYOUT FROM THE SPLICED DEF
read_libraries
read_def $build_dir/metal_eco_spliced.def
set block [ord::get_db_block]

# DONT_TOUCH AS IN THE EDITED DATABASE
set channel [open $build_dir/metal_eco.dont_touch.txt]
set marked 0
foreach line [split [string trim [read $channel]] \n] {
    lassign $line kind name
    set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
    if {$object eq "NULL"} {
        error "dont_touch $kind $name is not in the spliced layout"
    }
    $object setDoNotTouch 1
    incr marked
}
close $channel
puts "METAL_ECO dont_touch set again on $marked cells and nets"

write_db $build_dir/metal_eco_merged.odb
