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
set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
set width [expr {(5 * $core_margin + sqrt($core_margin ** 2 + 6 * $core_needed)) / 3}]

set site_width 0.054
set row_height 0.27
set width [expr {ceil($width / ($site_width * 4)) * $site_width * 4}]
set height [expr {ceil($aspect_ratio * $width / (2 * $row_height)) * 2 * $row_height}]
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
set backend_in_row [expr {$row_width <= $core_right - $core_left}]
if {!$backend_in_row} {
    puts "FLOORPLAN macro row needs $row_width um, core is [expr {$core_right - $core_left}] um: backend macros move to the band"
    set row_width [expr {$row_width - $macro_channel - [macro_width [dict get $macros 0 8]]}]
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
if {!$backend_in_row} {
    set x [expr {$core_right - [macro_width [dict get $macros 0 8]]}]
    set band_middle [expr {($core_bottom + $core_top) / 2}]
    set backend_height [macro_height [dict get $macros 0 8]]
    place_macro -macro_name [[dict get $macros 0 8] getName] -location [list $x [expr {$band_middle + 1}]] -orientation R0 -exact
    place_macro -macro_name [[dict get $macros 1 8] getName] -location [list $x [expr {$band_middle - 1 - $backend_height}]] -orientation R0 -exact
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

save_stage floorplan
