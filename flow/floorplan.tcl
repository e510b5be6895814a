source flow/common.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design_name
read_constraints $sdc_file
require_clean_setup floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DIE SIZE
# The core holds the synthesized cells and the macros at the target utilization,
# inside a die of the planned aspect with a fixed margin around the core.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.27
if {[llength $die_size]} {
    lassign $die_size width height
} else {
    set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
    set width [expr {(5 * $core_margin + sqrt($core_margin ** 2 + 6 * $core_needed)) / 3}]
    set width [expr {ceil($width / ($site_width * 4)) * $site_width * 4}]
    set height [expr {ceil($aspect_ratio * $width / (2 * $row_height)) * 2 * $row_height}]
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $tracks_script

set core_left $core_margin
set core_right [expr {$width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$height - $core_margin}]
puts [format "FLOORPLAN cells %.1f um2, macros %.1f um2, die %.3f x %.3f um" \
    $cell_area $macro_area $width $height]
puts [format "FLOORPLAN core %.3f x %.3f um, utilization %.1f%%" [expr {$core_right - $core_left}] \
    [expr {$core_top - $core_bottom}] [expr {100 * ($cell_area + $macro_area) / ($core_right - $core_left) / ($core_top - $core_bottom)}]]

# MACRO ROWS
# Bank 0 stands along the north edge and bank 1 along the south edge, west to east:
# two tuple pairs, two session pairs, then the backend macro.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {^u_tuple\.u_ram_t(\d)(\d)\.u_macro$} $name -> way bank]} {
        dict set macros $bank [expr {$way}] $inst
    } elseif {[regexp {^u_session\.u_ram_s(\d)(\d)\.u_macro$} $name -> way bank]} {
        dict set macros $bank [expr {4 + $way}] $inst
    } elseif {[regexp {^u_backend\.u_ram_b(\d)\.u_macro$} $name -> bank]} {
        dict set macros $bank 8 $inst
    } else {
        error "macro $name is not in the floorplan"
    }
}
foreach bank {0 1} {
    if {[dict size [dict get $macros $bank]] != 9} {
        error "bank $bank has [dict size [dict get $macros $bank]] macros, 9 expected"
    }
}

proc macro_width {inst} {
    global dbu
    expr {[[$inst getMaster] getWidth] / double($dbu)}
}
proc macro_height {inst} {
    global dbu
    expr {[[$inst getMaster] getHeight] / double($dbu)}
}

# Each pair turns both pin edges into one shared channel, with the clock and
# control pins toward the logic band. The backend macro has its own channel.
set row_width [expr {5 * $macro_channel}]
foreach slot {0 1 2 3 4 5 6 7 8} {
    set row_width [expr {$row_width + [macro_width [dict get $macros 0 $slot]]}]
}
set backend_in_row [expr {$backend_place eq "row" && $row_width <= $core_right - $core_left}]
if {$backend_place eq "row" && !$backend_in_row} {
    puts "FLOORPLAN macro row needs $row_width um, core is [expr {$core_right - $core_left}] um: backend macros move to the band"
}
if {!$backend_in_row} {
    set row_width [expr {$row_width - $macro_channel - [macro_width [dict get $macros 0 8]]}]
}

# ROW BUDGET
# Four pair channels and the row ends share what the eight row macros leave.
# A channel must keep whole-site rows for the hold buffers and the supply
# straps, so it has a least width, and the row must still close.
set core_width [expr {$core_right - $core_left}]
set row_ends [expr {$core_width - $row_width}]
puts [format "FLOORPLAN row budget: macros %.3f um, pair channels of %.3f um, row ends %.3f um, core %.3f um" \
    [expr {$row_width - 4 * $macro_channel}] $macro_channel $row_ends $core_width]
if {[llength $channel_limits]} {
    lassign $channel_limits least most
    if {$macro_channel < $least - 1e-6 || $macro_channel > $most + 1e-6} {
        error "row budget: channel of $macro_channel um outside $least to $most um"
    }
    if {$row_ends < 0} {
        error [format "row budget does not close: the row is %.3f um too long" [expr {-$row_ends}]]
    }
}
set row_start [expr {$core_left + floor(($core_right - $core_left - $row_width) / 2 / $site_width) * $site_width}]

set orientations {
    0 {R180 MX R180 MX R180 MX R180 MX R180}
    1 {MY R0 MY R0 MY R0 MY R0 MY}
}
foreach bank {0 1} {
    if {$bank == 0} {
        set y [expr {$core_top - [macro_height [dict get $macros 0 0]]}]
    } else {
        set y $core_bottom
    }
    set x $row_start
    foreach slot {0 1 2 3 4 5 6 7 8} {
        set inst [dict get $macros $bank $slot]
        set orient [lindex [dict get $orientations $bank] $slot]
        if {$slot == 8 && !$backend_in_row} continue
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        set x [expr {$x + [macro_width $inst]}]
        if {$slot % 2 == 0} {
            set x [expr {$x + $macro_channel}]
        }
    }
}

# Fallback: the backend macros stand at the east end of the band, pins facing west.
if {!$backend_in_row && $backend_place eq "row"} {
    set x [expr {$core_right - [macro_width [dict get $macros 0 8]]}]
    set band_middle [expr {($core_bottom + $core_top) / 2}]
    set backend_height [macro_height [dict get $macros 0 8]]
    place_macro -macro_name [[dict get $macros 0 8] getName] -location [list $x [expr {$band_middle + 1}]] -orientation R0 -exact
    place_macro -macro_name [[dict get $macros 1 8] getName] -location [list $x [expr {$band_middle - 1 - $backend_height}]] -orientation R0 -exact
}
# BACKEND PAIR
# Side by side in the band with one shared pin channel, the bank 0 macro west
# and mirrored, both clock pins toward the north. The address comes from the
# Feistel and the read data goes to the session and tuple decisions, so the
# pair stands between the mouths of the last tuple channel and the first
# session channel of the north row, at the middle of the band, unless the
# settings name its place. Across a channel mouth it would meet that
# channel's pin wiring and the payload over its top edge.
if {$backend_place eq "pair"} {
    if {[llength $backend_pair_center]} {
        lassign $backend_pair_center pair_x pair_y
    } else {
        set tuple_mouth [[[dict get $macros 0 3] getBBox] xMin]
        set session_mouth [[[dict get $macros 0 4] getBBox] xMax]
        set pair_x [expr {($tuple_mouth + $session_mouth) / 2.0 / $dbu}]
        set pair_y [expr {($core_bottom + $core_top) / 2}]
    }
    set backend_width [macro_width [dict get $macros 0 8]]
    set backend_height [macro_height [dict get $macros 0 8]]
    set x [expr {$core_left + round(($pair_x - $macro_channel / 2 - $backend_width - $core_left) / $site_width) * $site_width}]
    set y [expr {$core_bottom + round(($pair_y - $backend_height / 2 - $core_bottom) / $row_height) * $row_height}]
    place_macro -macro_name [[dict get $macros 0 8] getName] -location [list $x $y] -orientation MY -exact
    set x [expr {$x + $backend_width + $macro_channel}]
    place_macro -macro_name [[dict get $macros 1 8] getName] -location [list $x $y] -orientation R0 -exact
    puts [format "FLOORPLAN backend pair at %.3f to %.3f um east, %.3f to %.3f um north" \
        [expr {$x - $macro_channel - $backend_width}] [expr {$x + $backend_width}] $y [expr {$y + $backend_height}]]
}

# MACRO PINS ON TRACKS
# The macros' M4 pins sit on a 48 nm pitch that the placement grid leaves half a
# track off, so the router found no access point on them. Each macro moves by less
# than one pitch, toward the inside of the core, until its clock pin is on an M4 track.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set track_origin [lindex $m4_tracks 0]
set track_pitch [expr {[lindex $m4_tracks 1] - $track_origin}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set offset [expr {($pin_center - $track_origin) % $track_pitch}]
    if {$offset == 0} continue
    set box [$inst getBBox]
    if {[$box yMax] + $track_pitch - $offset > [[$block getCoreArea] yMax]} {
        set shift [expr {-$offset}]
    } else {
        set shift [expr {$track_pitch - $offset}]
    }
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $shift}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
require_legal_macros floorplan

# ROWS, KEEP-OUTS AND TAPS
# Rows stop one halo short of every macro edge. The channel rows that remain hold the
# hold buffers of the SRAM inputs, so every piece keeps its own tap.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNEL ROWS
# Every pair channel must keep enough whole-site rows between the halos for
# the hold buffers of its SRAM inputs and for both supply nets' straps.
if {$channel_rows > 0} {
    set pairs {}
    foreach bank {0 1} {
        foreach slot {0 2 4 6} {
            lappend pairs "bank $bank slots $slot and [expr {$slot + 1}]" \
                [dict get $macros $bank $slot] [dict get $macros $bank [expr {$slot + 1}]]
        }
    }
    if {$backend_place eq "pair"} {
        lappend pairs "backend pair" [dict get $macros 0 8] [dict get $macros 1 8]
    }
    foreach {label west east} $pairs {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        set x0 [$west_box xMax]
        set x1 [$east_box xMin]
        set y0 [expr {max([$west_box yMin], [$east_box yMin])}]
        set y1 [expr {min([$west_box yMax], [$east_box yMax])}]
        set narrowest {}
        set count 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} continue
            set row_width [expr {[$box dx] / double($dbu)}]
            if {![llength $narrowest] || $row_width < $narrowest} {
                set narrowest $row_width
            }
            incr count
        }
        if {!$count} {
            error "channel of $label keeps no rows"
        }
        puts [format "FLOORPLAN channel of %s: %.3f um wide, %d rows of %.3f um or more" \
            $label [expr {($x1 - $x0) / double($dbu)}] $count $narrowest]
        if {$narrowest < $channel_rows - 1e-6} {
            error "channel of $label keeps rows of $narrowest um, under $channel_rows um"
        }
    }
}

# PINS
# The logic band lies between the macro rows. West carries the header in its middle
# third with the payload above and below it; east mirrors the payload and puts the
# verdict in the middle third. AHB and clocks sit mid-north, scan along the south.
set row_height_macros [macro_height [dict get $macros 0 0]]
set band_bottom [expr {$core_bottom + $row_height_macros + $macro_halo}]
set band_top [expr {$core_top - $row_height_macros - $macro_halo}]
set third [expr {($band_top - $band_bottom) / 3}]
set middle_bottom [expr {$band_bottom + $third}]
set middle_top [expr {$band_top - $third}]

proc port_names {pattern} {
    lmap port [get_ports $pattern] { get_full_name $port }
}
proc bus_bits {name first last} {
    set bits {}
    for {set i $first} {$i <= $last} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# A derivative keeps each edge's pin sequence of the layout that the settings
# name. Every pin keeps its layer and its share of its group's region, so the
# header stays in the middle third of the west edge, and goes to the nearest
# track of its layer that lies past the pin before it and at least one track
# from the last pin on that layer. The payload out pins take the heights of
# their payload in pins.
proc pin_region {edge port width height} {
    global core_margin macro_halo row_height_macros
    set low [expr {$core_margin + $row_height_macros + $macro_halo}]
    set high [expr {$height - $core_margin - $row_height_macros - $macro_halo}]
    set third [expr {($high - $low) / 3}]
    if {$edge eq "top"} {
        return [list [expr {$width / 2 - 20}] [expr {$width / 2 + 20}]]
    } elseif {$edge eq "bottom"} {
        return [list [expr {$core_margin + 5}] [expr {$width - $core_margin - 5}]]
    } elseif {[regexp {^(hdr|vrd)_} $port]} {
        return [list [expr {$low + $third}] [expr {$high - $third}]]
    } elseif {[regexp {^pay_(in|out)\[(\d+)\]$} $port -> direction bit]} {
        if {$bit < 288} {
            return [list $low [expr {$low + $third}]]
        }
        return [list [expr {$high - $third}] $high]
    }
    error "port $port has no region on the $edge edge"
}

proc track_grid {edge layer} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set tracks [expr {$edge in {left right} ? [$grid getGridY] : [$grid getGridX]}]
    list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

if {[llength $pin_sequence]} {
    set channel [open $pin_sequence]
    set sequence {}
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "die"} {
            lassign [lrange $line 1 2] old_width old_height
        } elseif {[lindex $line 0] eq "pin"} {
            lappend sequence [lrange $line 1 end]
        }
    }
    close $channel

    set die_width [expr {round($width * $dbu)}]
    set die_height [expr {round($height * $dbu)}]
    set placed {}
    foreach edge {left right bottom top} {
        set previous -1
        set last {}
        set pins 0
        foreach entry $sequence {
            lassign $entry pin_edge port layer pin_width pin_height old_along
            if {$pin_edge ne $edge} continue
            lassign [pin_region $edge $port $old_width $old_height] old_low old_high
            lassign [pin_region $edge $port $width $height] low high
            if {[regexp {^pay_out(\[\d+\])$} $port -> bit]} {
                set target [expr {double([dict get $placed pay_in$bit]) / $dbu}]
            } else {
                set target [expr {$low + ($old_along - $old_low) * ($high - $low) / ($old_high - $old_low)}]
            }
            lassign [track_grid $edge $layer] origin pitch
            set track [expr {round(($target * $dbu - $origin) / $pitch)}]
            set least [expr {$previous + 1}]
            if {[dict exists $last $layer]} {
                set least [expr {max($least, [dict get $last $layer] + $pitch)}]
            }
            while {$origin + $track * $pitch < $least} {
                incr track
            }
            set along [expr {$origin + $track * $pitch}]
            if {$along > round($high * $dbu)} {
                error "the $edge edge's pins run past their region at $port"
            }
            set across [expr {round(($edge in {left right} ? $pin_width : $pin_height) * $dbu)}]
            set half [expr {round(($edge in {left right} ? $pin_height : $pin_width) * $dbu) / 2}]
            switch $edge {
                left { set box [list 0 [expr {$along - $half}] $across [expr {$along + $half}]] }
                right { set box [list [expr {$die_width - $across}] [expr {$along - $half}] $die_width [expr {$along + $half}]] }
                bottom { set box [list [expr {$along - $half}] 0 [expr {$along + $half}] $across] }
                top { set box [list [expr {$along - $half}] [expr {$die_height - $across}] [expr {$along + $half}] $die_height] }
            }
            set bterm [$block findBTerm $port]
            if {$bterm eq "NULL" || [llength [$bterm getBPins]]} {
                error "port $port is missing or placed twice"
            }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] {*}$box
            $bpin setPlacementStatus FIRM
            dict set placed $port $along
            dict set last $layer $along
            set previous $along
            incr pins
        }
        puts [format "FLOORPLAN %d pins on the %s edge in the kept sequence" $pins $edge]
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "port [$bterm getName] is not in $pin_sequence"
        }
    }
} else {
    set header_pins [concat hdr_valid hdr_ready [bus_bits hdr_data 0 511] [bus_bits hdr_side 0 31]]
    set_io_pin_constraint -pin_names $header_pins -region left:$middle_bottom-$middle_top

    set verdict_pins [concat vrd_valid [bus_bits vrd_data 0 95]]
    set_io_pin_constraint -pin_names $verdict_pins -region right:$middle_bottom-$middle_top -group -order

    set payload_low [bus_bits pay_in 0 287]
    set payload_high [bus_bits pay_in 288 575]
    set_io_pin_constraint -pin_names $payload_low -region left:$band_bottom-$middle_bottom -group -order
    set_io_pin_constraint -pin_names $payload_high -region left:$middle_top-$band_top -group -order
    set mirrored {}
    for {set i 0} {$i < 576} {incr i} {
        lappend mirrored "pay_in\[$i\]" "pay_out\[$i\]"
    }
    set_io_pin_constraint -mirrored_pins $mirrored

    set north_pins [concat clk hclk rst_n hresetn hsel hwrite hready hreadyout hresp \
        [bus_bits haddr 0 11] [bus_bits htrans 0 1] [bus_bits hsize 0 2] \
        [bus_bits hwdata 0 31] [bus_bits hrdata 0 31]]
    set north_middle [expr {$width / 2}]
    set_io_pin_constraint -pin_names $north_pins -region top:[expr {$north_middle - 20}]-[expr {$north_middle + 20}]

    set south_pins [concat scan_en test_mode [bus_bits scan_in 0 15] [bus_bits scan_out 0 15]]
    set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_left + 5}]-[expr {$core_right - 5}]

    place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
        -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks \
        -write_pin_placement $build_dir/pins.tcl
}

save_stage floorplan
