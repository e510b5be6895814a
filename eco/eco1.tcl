source flow/scenes.tcl

set ::clock_tree_built 1
set start_odb $::env(ECO_START)
load_stage $start_odb
set final_dir $::env(FLOW_FINAL)
file mkdir $final_dir
set block [ord::get_db_block]
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# TIMING OF THE RELEASED LAYOUT
read_spef [file rootname $start_odb].spef
report_scene_slack eco1_before

# QUERIES
proc register_output {name} {
    set flop [[ord::get_db_block] findInst $name]
    if {$flop eq "NULL"} {
        error "register $name is not in the released layout"
    }
    return [[$flop findITerm QN] getNet]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# The net behind any chain of buffers and delay cells
proc source_net {net} {
    while {1} {
        set inst [[driver_of $net] getInst]
        if {![is_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

# The gate that reads a bit of both code_b and result_code is the code select,
# code = tracked ? result_code : code_b, and gives the inverted code bit.
proc code_select {bit} {
    set readers {}
    foreach name [list "u_verdict.code_b\[$bit\]\$_DFFE_PP_" "u_session.result_code\[$bit\]\$_DFFE_PP_"] {
        set insts {}
        foreach iterm [[register_output $name] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] ne "SI"} {
                lappend insts [[$iterm getInst] getName]
            }
        }
        lappend readers [lsort -unique $insts]
    }
    set both [lmap name [lindex $readers 0] { expr {$name in [lindex $readers 1] ? $name : [continue]} }]
    if {[llength $both] != 1} {
        error "code bit $bit: [llength $both] gates read both registers, expected one"
    }
    set gate [[ord::get_db_block] findInst [lindex $both 0]]
    if {![string match OA21x* [[$gate getMaster] getName]]} {
        error "code bit $bit: select gate [$gate getName] is a [[$gate getMaster] getName], expected OA21"
    }
    return [[$gate findITerm Y] getNet]
}

# The gate that formats verdict bit i: the first cell ahead of the register's D
# pin that is not a buffer.
proc format_gate {bit} {
    set flop [[ord::get_db_block] findInst "u_verdict.vrd_data\[$bit\]\$_DFFE_PP_"]
    if {$flop eq "NULL"} {
        error "verdict register $bit is not in the released layout"
    }
    return [[driver_of [source_net [[$flop findITerm D] getNet]]] getInst]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each net as its driver and loads with their places, to find what the ECO touched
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

# NETS OF THE CHANGE
# keep_decode = ~code[3] | code == 14, from the inverted code bits n0 to n3:
# n3 | (~n2 & ~n1 & n0).
for {set bit 0} {$bit < 4} {incr bit} {
    set code_n($bit) [code_select $bit]
    puts "ECO ~code\[$bit\] is [$code_n($bit) getName]"
}

# The loads that move to keep_decode: the pin of each format gate of bits 32:0
# that ~code[3] reaches through its buffers.
set moved_pins {}
for {set bit 0} {$bit <= 32} {incr bit} {
    set gate [format_gate $bit]
    set found {}
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[source_net [$iterm getNet]] eq $code_n(3)} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "verdict bit $bit: [llength $found] pins of [$gate getName] take ~code\[3\], expected one"
    }
    lappend moved_pins [lindex $found 0]
}
set old_gating [lsort -unique [lmap iterm $moved_pins { [$iterm getNet] getName }]]
puts "ECO [llength $moved_pins] format gate pins move from [join $old_gating {, }] to keep_decode"

# NEW LOGIC
# The incremental global route follows every edit from here on.
set_routing_layers -signal $signal_layers -clock M5-M7
set before [net_shapes]
global_route -start_incremental

set both_set [odb::dbNet_create $block eco1_code_2_1]
set keep_decode [odb::dbNet_create $block eco1_keep_decode]

set nor_gate [odb::dbInst_create $block [[ord::get_db] findMaster NOR2x1_ASAP7_75t_L] eco1_code_2_1_nor]
[$nor_gate findITerm A] connect $code_n(2)
[$nor_gate findITerm B] connect $code_n(1)
[$nor_gate findITerm Y] connect $both_set

set keep_gate [odb::dbInst_create $block [[ord::get_db] findMaster AO21x2_ASAP7_75t_L] eco1_keep_decode_ao]
[$keep_gate findITerm A1] connect $both_set
[$keep_gate findITerm A2] connect $code_n(0)
[$keep_gate findITerm B] connect $code_n(3)
[$keep_gate findITerm Y] connect $keep_decode

foreach iterm $moved_pins {
    $iterm disconnect
    $iterm connect $keep_decode
}

# PLACEMENT IN FILL
# A new cell takes the fillers nearest its target, from a filler's left edge
# over as many abutting fillers as it needs. Only those fillers are removed, any
# sliver that they leave is filled again, and no other cell moves.
proc filler_rows {} {
    global fillers
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        dict set rows [lindex [$row getOrigin] 1] [list [$row getOrient] {}]
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $fillers} continue
        set box [$inst getBBox]
        dict lappend found [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y fill} $found {
        dict set rows $y [list [lindex [dict get $rows $y] 0] [lsort -integer -index 0 $fill]]
    }
    return $rows
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc place_in_fill {inst target} {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $target target_x target_y
    set best {}
    dict for {y row} [filler_rows] {
        lassign $row orient fill
        set count [llength $fill]
        for {set first 0} {$first < $count} {incr first} {
            set x [lindex $fill $first 0]
            set end $x
            set last $first
            while {$last < $count && [lindex $fill $last 0] == $end && $end < $x + $width} {
                set end [lindex $fill $last 1]
                incr last
            }
            if {$end < $x + $width} continue
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $height / 2 - $target_y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y $orient [lmap entry [lrange $fill $first [expr {$last - 1}]] { lindex $entry 2 }]]
            }
        }
    }
    if {$best eq ""} {
        error "no run of fillers takes [$inst getName]"
    }
    lassign $best cost x y orient covered
    foreach filler $covered {
        odb::dbInst_destroy $filler
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts [format "ECO %s placed at (%.3f, %.3f) %s, %.3f um from its target, on %d fillers" [$inst getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $orient [expr {$cost / 1000.0}] [llength $covered]]
    return [llength $covered]
}

# The AO21 at the median of the pins that it joins, the NOR2 beside the code selects.
set points {}
foreach iterm [concat $moved_pins [driver_of $code_n(0)] [driver_of $code_n(3)]] {
    lappend points [center [$iterm getInst]]
}
set keep_target [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
set fillers_removed [place_in_fill $keep_gate $keep_target]
set points [list [center $keep_gate] [center [[driver_of $code_n(1)] getInst]] [center [[driver_of $code_n(2)] getInst]]]
set nor_target [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
incr fillers_removed [place_in_fill $nor_gate $nor_target]

set fill_before [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $fillers ? 1 : [continue]} }]]
filler_placement $fillers
set fill_after [llength [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] in $fillers ? 1 : [continue]} }]]
puts "ECO $fillers_removed fillers removed, [expr {$fill_after - $fill_before}] put back"
global_connect
require_legal_placement eco1

# ROUTING
# Nets whose pins were added, removed or moved lose their wires and are routed
# again. The router keeps every other wire.
set touched {}
dict for {name pins} [net_shapes] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
puts "ECO [llength $touched] nets to route again: [join $touched {, }]"
set channel [open $build_dir/eco1.touched_nets.txt w]
puts $channel [join $touched \n]
close $channel
global_route -end_incremental -congestion_report_file $build_dir/eco1.congestion.rpt
detailed_route -output_drc $build_dir/eco1.drc.rpt -droute_end_iter 64 -or_seed 0 -verbose 1
check_antennas -report_file $build_dir/eco1.antenna.rpt
require_legal_placement eco1_routed
require_power_grid

# LAYOUT, NETLIST AND VIEWS
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells [concat $fillers $tap_cell] $final_dir/$design_name.v
write_abstract_lef -bloat_occupied_layers $final_dir/$design_name.lef
foreach mode {func shift} {
    write_sdc -mode $mode $final_dir/${design_name}_$mode.sdc
}
report_design_area
