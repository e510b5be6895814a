source $::env(CHECK_SETTINGS)

set failures 0
proc verdict {ok name text} {
    global failures
    if {$ok} {
        puts "PASS $name: $text"
    } else {
        puts "FAIL $name: $text"
        incr failures
    }
}

proc layer_number {name} {
    if {![regexp {^M(\d+)$} $name -> number]} {
        error "not a metal layer: $name"
    }
    return $number
}

# TARGETS
set planned_aspect 1.5
set planned_utilization 0.52
set planned_chains 16
set lowest_pin_layer 4
set highest_pin_layer 7
set highest_signal_layer 7
set planned_die {}
set planned_channels {}
set planned_channel_rows 0
set planned_backend row
set planned_pin_sequence {}

# A derivative in another slot brings its own targets.
if {[info exists ::env(CHECK_TARGETS)]} {
    source $::env(CHECK_TARGETS)
}

# SETTINGS
verdict [expr {abs($aspect_ratio - $planned_aspect) < 1e-6}] aspect "settings ask for $aspect_ratio, plan is $planned_aspect"
verdict [expr {abs($target_utilization - $planned_utilization) < 1e-6}] utilization_setting \
    "settings ask for $target_utilization, plan is $planned_utilization"
verdict [expr {$scan_chain_count == $planned_chains}] chain_setting "settings ask for $scan_chain_count chains"
foreach layers [list $signal_layers $clock_layers] {
    lassign [split $layers -] low high
    verdict [expr {[layer_number $low] >= 1 && [layer_number $high] <= $highest_signal_layer}] routing_layers \
        "$layers within M1-M$highest_signal_layer"
}
foreach layer [concat $pin_layers_horizontal $pin_layers_vertical] {
    set number [layer_number $layer]
    verdict [expr {$number >= $lowest_pin_layer && $number <= $highest_pin_layer}] pin_layer_setting \
        "$layer within M$lowest_pin_layer-M$highest_pin_layer"
}

# LAYOUT
set stage $::env(CHECK_STAGE)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]

# DIE
set aspect [expr {$die_height / $die_width}]
verdict [expr {abs($aspect - $planned_aspect) < 0.01}] aspect \
    [format "die %.2f x %.2f um, height over width %.3f" $die_width $die_height $aspect]
if {[llength $planned_die]} {
    lassign $planned_die slot_width slot_height
    verdict [expr {abs($die_width - $slot_width) < 0.0005 && abs($die_height - $slot_height) < 0.0005}] slot \
        [format "die %.3f x %.3f um, slot %.3f x %.3f um" $die_width $die_height $slot_width $slot_height]
}

# UTILIZATION AT THE FLOORPLAN
if {$stage eq "floorplan"} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match TAPCELL* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set utilization [expr {($cell_area + $macro_area) / $core_area}]
    verdict [expr {abs($utilization - $planned_utilization) < 0.02}] utilization \
        [format "synthesized cells %.0f um2 and macros %.0f um2 fill %.1f%% of the core" \
            $cell_area $macro_area [expr {100 * $utilization}]]
}

# MACROS
# Slot order west to east is tuple ways 0 to 3, session ways 0 to 3, backend.
set orientations {
    0 {R180 MX R180 MX R180 MX R180 MX R180}
    1 {MY R0 MY R0 MY R0 MY R0 MY}
}
set macro_boxes {}
set slots {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macro_boxes $box
    if {[regexp {^u_tuple\.u_ram_t(\d)(\d)\.u_macro$} $name -> way bank]} {
        set slot $way
    } elseif {[regexp {^u_session\.u_ram_s(\d)(\d)\.u_macro$} $name -> way bank]} {
        set slot [expr {4 + $way}]
    } elseif {[regexp {^u_backend\.u_ram_b(\d)\.u_macro$} $name -> bank]} {
        set slot 8
    } else {
        verdict 0 macro_name "$name is no planned macro"
        continue
    }
    dict set slots $bank $slot [list $name [$box xMin]]
    # The floorplan moves each macro by less than one M4 pitch (48 nm) to put its
    # pins on tracks, so flush means within that distance of the core edge.
    set gap [expr {$bank == 0 ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    set in_row [expr {$gap >= 0 && $gap < round(0.048 * $dbu)}]
    set orient [$inst getOrient]
    if {$slot == 8 && $planned_backend eq "pair"} {
        set planned [expr {$bank ? "R0" : "MY"}]
        verdict [expr {!$in_row && $orient eq $planned}] macro \
            "$name [expr {$in_row ? "in a row" : "in the band"}], $orient (plan $planned, pins on the shared channel)"
        continue
    }
    if {$slot == 8 && !$in_row} {
        verdict [expr {$orient eq "R0"}] macro "$name stands in the band, $orient, pins toward the logic"
        continue
    }
    set planned [lindex [dict get $orientations $bank] $slot]
    verdict [expr {$in_row && $orient eq $planned}] macro \
        "$name [expr {$bank ? "south" : "north"}] row [expr {$in_row ? "flush" : "NOT flush"}], $orient (plan $planned)"
}
foreach bank {0 1} {
    set west_to_east [lmap slot {0 1 2 3 4 5 6 7} { lindex [dict get $slots $bank $slot] 1 }]
    verdict [expr {$west_to_east eq [lsort -integer $west_to_east]}] macro_order \
        "bank $bank runs tuple then session pairs west to east"
}

# CHANNELS
# Each pair's shared pin channel within the row budget, with its whole-site
# rows between the halos, and the backend pair side by side at one height.
if {[llength $planned_channels]} {
    lassign $planned_channels least most
    set instances {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set instances [$inst getName] $inst
        }
    }
    set pairs {}
    foreach bank {0 1} {
        foreach slot {0 2 4 6} {
            lappend pairs "bank $bank slots $slot and [expr {$slot + 1}]" \
                [lindex [dict get $slots $bank $slot] 0] [lindex [dict get $slots $bank [expr {$slot + 1}]] 0]
        }
    }
    if {$planned_backend eq "pair"} {
        lappend pairs "backend pair" [lindex [dict get $slots 0 8] 0] [lindex [dict get $slots 1 8] 0]
    }
    foreach {label west east} $pairs {
        set west_box [[dict get $instances $west] getBBox]
        set east_box [[dict get $instances $east] getBBox]
        set width [expr {([$east_box xMin] - [$west_box xMax]) / $dbu}]
        verdict [expr {$width >= $least - 1e-6 && $width <= $most + 1e-6}] channel \
            [format "%s: %.3f um (plan %.3f to %.3f um)" $label $width $least $most]
        set narrowest {}
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] < [$west_box xMax] || [$box xMax] > [$east_box xMin]
                || [$box yMin] < max([$west_box yMin], [$east_box yMin])
                || [$box yMax] > min([$west_box yMax], [$east_box yMax])} continue
            set row_width [expr {[$box dx] / $dbu}]
            if {![llength $narrowest] || $row_width < $narrowest} {
                set narrowest $row_width
            }
        }
        verdict [expr {[llength $narrowest] && $narrowest >= $planned_channel_rows - 1e-6}] channel_rows \
            [format "%s: rows of %s um or more (plan %.3f um)" $label \
                [expr {[llength $narrowest] ? [format %.3f $narrowest] : "none"}] $planned_channel_rows]
    }
    if {$planned_backend eq "pair"} {
        set west_box [[dict get $instances [lindex [dict get $slots 0 8] 0]] getBBox]
        set east_box [[dict get $instances [lindex [dict get $slots 1 8] 0]] getBBox]
        verdict [expr {[$west_box yMin] == [$east_box yMin] && [$west_box xMax] < [$east_box xMin]}] backend_pair \
            "bank 0 west of bank 1 at one height"
    }
}

# KEEP-OUTS
# No row may come nearer a macro than the halo, and each pair channel keeps rows
# for the hold buffers of the SRAM inputs.
set halo [expr {round($macro_halo * $dbu)}]
set intruding 0
set channel_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach macro $macro_boxes {
        if {[$box xMin] < [$macro xMax] + $halo && [$box xMax] > [$macro xMin] - $halo
            && [$box yMin] < [$macro yMax] + $halo && [$box yMax] > [$macro yMin] - $halo} {
            incr intruding
        }
    }
    if {[$box dx] < 6 * $dbu && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMin] + 42 * $dbu} {
        incr channel_rows
    }
}
verdict [expr {$intruding == 0}] keep_out "$intruding row pieces within $macro_halo um of a macro"
verdict [expr {$channel_rows > 0}] channel_rows "$channel_rows row pieces in the south macro channels"

# PINS
set band_bottom [expr {[$core yMin] / $dbu + 42.0}]
set band_top [expr {[$core yMax] / $dbu - 42.0}]
set third [expr {($band_top - $band_bottom) / 3}]
proc pin_place {bterm} {
    global dbu
    set box [$bterm getBBox]
    set layer ""
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
        }
    }
    list [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] $layer
}
set wrong_side {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [pin_place $bterm] x y layer
    if {[layer_number $layer] < $lowest_pin_layer || [layer_number $layer] > $highest_pin_layer} {
        lappend wrong_layer "$name on $layer"
    }
    set west [expr {$x <= 0.5}]
    set east [expr {$x >= $die_width - 0.5}]
    set north [expr {$y >= $die_height - 0.5}]
    set south [expr {$y <= 0.5}]
    set middle [expr {$y >= $band_bottom + $third - 0.5 && $y <= $band_top - $third + 0.5}]
    set band [expr {$y >= $band_bottom && $y <= $band_top}]
    switch -glob -- $name {
        hdr_* { set ok [expr {$west && $middle}] }
        pay_in* { set ok [expr {$west && $band && !$middle}] }
        pay_out* { set ok [expr {$east && $band && !$middle}] }
        vrd_* { set ok [expr {$east && $middle}] }
        scan_* - test_mode { set ok $south }
        default { set ok [expr {$north && abs($x - $die_width / 2) < 25}] }
    }
    if {!$ok} {
        lappend wrong_side $name
    }
}
verdict [expr {![llength $wrong_side]}] pin_sides \
    "[llength $wrong_side] pins off their planned edge [lrange $wrong_side 0 5]"
verdict [expr {![llength $wrong_layer]}] pin_layers \
    "[llength $wrong_layer] pins outside M$lowest_pin_layer-M$highest_pin_layer [lrange $wrong_layer 0 5]"

# Mirrored payload pins stand at one height on both edges.
set offset 0
for {set i 0} {$i < 576} {incr i} {
    set in_y [lindex [pin_place [$block findBTerm "pay_in\[$i\]"]] 1]
    set out_y [lindex [pin_place [$block findBTerm "pay_out\[$i\]"]] 1]
    set offset [expr {max($offset, abs($in_y - $out_y))}]
}
verdict [expr {$offset < 0.1}] payload_heights [format "pay_in and pay_out differ by up to %.3f um" $offset]

# PIN SEQUENCE
# Along each edge, in the order that sign-off compares: by centre, then name.
if {[llength $planned_pin_sequence]} {
    set channel [open $planned_pin_sequence]
    set planned_order {}
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "pin"} {
            dict lappend planned_order [lindex $line 1] [lindex $line 2]
        }
    }
    close $channel
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [pin_place $bterm] x y
        set edge [lindex [lsort -real -index 0 [list [list $x left] [list [expr {$die_width - $x}] right] \
            [list $y bottom] [list [expr {$die_height - $y}] top]]] 0 1]
        dict lappend found $edge [list [expr {$edge in {left right} ? $y : $x}] [$bterm getName]]
    }
    foreach edge {left right bottom top} {
        set order [lmap pin [lsort -real -index 0 [lsort -index 1 [dict get $found $edge]]] { lindex $pin 1 }]
        set expected [dict get $planned_order $edge]
        set first ""
        for {set i 0} {$i < max([llength $order], [llength $expected])} {incr i} {
            if {[lindex $order $i] ne [lindex $expected $i]} {
                set first "position $i holds [lindex $order $i], planned [lindex $expected $i]"
                break
            }
        }
        verdict [expr {$first eq ""}] pin_sequence "$edge edge, [llength $order] pins [expr {$first eq "" ? "in the planned order" : $first}]"
    }
}

# SCAN CHAINS
if {$stage eq "placed"} {
    set sync_prefixes {}
    set channel [open $::env(SYNC_LIST)]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] ne ""} {
            lappend sync_prefixes "[string trim $line]."
        }
    }
    close $channel

    # The next link of a chain is the one SI pin, or lockup latch, that a net
    # reaches through buffers and inverters alone, as repair may leave them.
    proc next_links {net} {
        global scan_cell_prefix lockup_cell
        set links {}
        set ports {}
        set nets [list $net]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach bterm [$net getBTerms] {
                lappend ports [$bterm getName]
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {$pin eq "SI" && [string match ${scan_cell_prefix}x* $master]} {
                    lappend links $inst
                } elseif {$pin eq "D" && $master eq $lockup_cell} {
                    lappend links $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master]} {
                    lappend nets [[$inst findITerm Y] getNet]
                }
            }
        }
        list $links $ports
    }

    set lengths {}
    set sync_on_chain 0
    for {set chain 0} {$chain < $planned_chains} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set reached 0
        set broken ""
        while {$net ne "NULL"} {
            lassign [next_links $net] links ports
            if {"scan_out\[$chain\]" in $ports} {
                set reached 1
                break
            }
            if {[llength $links] != 1} {
                set broken "[llength $links] links after $length flops"
                break
            }
            set inst [lindex $links 0]
            foreach prefix $sync_prefixes {
                if {[string first $prefix [$inst getName]] == 0} {
                    incr sync_on_chain
                }
            }
            if {[[$inst getMaster] getName] eq $lockup_cell} {
                set net [[$inst findITerm Q] getNet]
            } else {
                set net [[$inst findITerm QN] getNet]
                incr length
            }
        }
        verdict $reached chain_$chain "$length flops from scan_in\[$chain\] to scan_out\[$chain\] $broken"
        lappend lengths $length
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match ${scan_cell_prefix}x* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    verdict [expr {$longest - $shortest <= 1}] chain_balance "chains hold $shortest to $longest flops"
    verdict [expr {[tcl::mathop::+ {*}$lengths] == $scan_flops}] chain_cover \
        "[tcl::mathop::+ {*}$lengths] of $scan_flops scan flops on a chain"
    verdict [expr {$sync_on_chain == 0}] chain_sync "$sync_on_chain synchronizer flops on a chain"
}

puts "CHECK $stage: $failures failed"
if {$failures} {
    exit 1
}
