source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TOUCHED NETS AND USED SPARES
# Highlighted over the rest, in an area around their pins.
set channel [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $channel]] \n]
close $channel
set area {}
foreach name $nets {
    select -type Net -name $name -highlight 0
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $area]} {
            set area $corners
        }
        set area [list [expr {min([lindex $area 0], [lindex $corners 0])}] [expr {min([lindex $area 1], [lindex $corners 1])}] \
            [expr {max([lindex $area 2], [lindex $corners 2])}] [expr {max([lindex $area 3], [lindex $corners 3])}]]
    }
}
set channel [open $::env(PICTURE_SPARES)]
foreach name [split [string trim [read $channel]] \n] {
    select -type Inst -name $name -highlight 1
}
close $channel
set margin [expr {3 * $dbu}]
set area [lmap value $area sign {-1 -1 1 1} { expr {($value + $sign * $margin) / double($dbu)} }]

save_image -area $area -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} -display_option {Layers/M1 false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE_PNG)
