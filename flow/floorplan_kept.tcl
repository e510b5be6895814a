source flow/common.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_name
read_constraints $sdc_file
require_clean_setup floorplan

set block [ord::get_db_block]

# KEPT FLOORPLAN
# A speed grade takes the slot of the released block in the chip, so die, rows,
# tracks, pins and macros come from the released floorplan. The taps are placed
# again below with the same rule.
set kept_def $::env(FLOW_KEPT_FLOORPLAN)
read_def -floorplan_initialize $kept_def

# The pins are the chip's, so they are fixed. The placer lets pins that are
# only placed float along their edge, and it drew the payload and port cells
# of the grade far from the pins that they serve.
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            $bpin setPlacementStatus FIRM
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "[llength $unplaced] ports have no pin in $kept_def: [lrange $unplaced 0 4]"
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        error "macro [$inst getName] is not placed by $kept_def"
    }
}
require_legal_macros floorplan

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "FLOORPLAN die %.3f x %.3f um from %s" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $kept_def]

# TAPS
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
