source flow/scenes.tcl
source metal_eco/set_paths.tcl

set ::clock_tree_built 1
set start_odb $::env(METAL_ECO_START)
load_stage $start_odb
set block [ord::get_db_block]

# TIMING OF THE RELEASE 2.1 LAYOUT
read_spef [file rootname $start_odb].spef
report_scene_slack metal_eco_before
report_set_paths $build_dir/metal_eco_before.set_paths.rpt

# QUERIES
proc register {name} {
    set flop [[ord::get_db_block] findInst $name]
    if {$flop eq "NULL"} {
        error "register $name is not in the routed database"
    }
    return $flop
}

proc register_output {name} {
    set pin [[register $name] findITerm QN]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "register $name has no inverted output in use"
    }
    return [$pin getNet]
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

# The net behind any chain of buffers and delay cells that repair added
proc source_net {net} {
    while {1} {
        set inst [[driver_of $net] getInst]
        if {![is_buffer $inst]} {
            return $net
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc logic_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The first cell ahead of a verdict register's D pin that is not a buffer
proc format_gate {bit} {
    set flop [register "u_verdict.vrd_data\[$bit\]\$_DFFE_PP_"]
    return [[driver_of [source_net [[$flop findITerm D] getNet]]] getInst]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [expr {$value / 1000.0}]
}

# ~CODE[3]
# The one gate that reads both code_b[3] and result_code[3] selects
# code = tracked ? result_code : code_b, and gives ~code[3], the mask of bits 59:33.
set readers {}
foreach name {"u_verdict.code_b\[3\]$_DFFE_PP_" "u_session.result_code\[3\]$_DFFE_PP_"} {
    set insts {}
    foreach iterm [[register_output $name] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            lappend insts [[$iterm getInst] getName]
        }
    }
    lappend readers [lsort -unique $insts]
}
set both [lmap name [lindex $readers 0] { expr {$name in [lindex $readers 1] ? $name : [continue]} }]
if {[llength $both] != 1} {
    error "[llength $both] gates read both code_b\[3\] and result_code\[3\], expected one"
}
set code_select [$block findInst [lindex $both 0]]
if {![string match OA21x* [[$code_select getMaster] getName]]} {
    error "code select [$code_select getName] is a [[$code_select getMaster] getName], expected OA21"
}
set keep_session [[$code_select findITerm Y] getNet]
puts "METAL_ECO ~code\[3\] is [$keep_session getName] from [$code_select getName]"

# MASK PINS
# Of each format gate of bits 44:36, exactly one input reaches ~code[3]
# through buffers.
set mask_pins {}
foreach bit $set_bits {
    set gate [format_gate $bit]
    set found [lmap iterm [logic_inputs $gate] {
        expr {[source_net [$iterm getNet]] eq $keep_session ? $iterm : [continue]}
    }]
    if {[llength $found] != 1} {
        error "verdict bit $bit: [llength $found] pins of [$gate getName] take ~code\[3\], expected one"
    }
    lappend mask_pins [lindex $found 0]
}
if {[llength $mask_pins] != 9} {
    error "[llength $mask_pins] mask pins found, expected nine"
}
set mask_nets [lsort -unique [lmap iterm $mask_pins { [$iterm getNet] getName }]]
if {[llength $mask_nets] != 1} {
    error "the mask pins hang on [llength $mask_nets] nets ([join $mask_nets {, }]), expected one"
}
set mask_net [$block findNet [lindex $mask_nets 0]]
puts "METAL_ECO 9 mask pins on [$mask_net getName]: [join [lmap iterm $mask_pins { $iterm getName }] {, }]"

# KEEP_DECODE
# The mask of bits 32:0, ~code[3] | code == 14: the one net behind buffers
# that every format gate of those bits reads and whose gate reads ~code[3].
set shared {}
for {set bit 0} {$bit <= 32} {incr bit} {
    set nets [lsort -unique [lmap iterm [logic_inputs [format_gate $bit]] { source_net [$iterm getNet] }]]
    set shared [expr {$bit == 0 ? $nets : [lmap net $shared { expr {$net in $nets ? $net : [continue]} }]}]
}
set keep_decode [lmap net $shared {
    set gate [[driver_of $net] getInst]
    expr {$keep_session in [lmap iterm [logic_inputs $gate] { source_net [$iterm getNet] }] ? $net : [continue]}
}]
if {[llength $keep_decode] != 1} {
    error "[llength $keep_decode] masks of bits 32:0 found, expected one"
}
set keep_decode [lindex $keep_decode 0]
puts "METAL_ECO keep_decode is [$keep_decode getName] from [[[driver_of $keep_decode] getInst] getName]"

# ~DECODED_B
set decoded_n [register_output "u_verdict.decoded_b\$_DFFE_PP_"]
puts "METAL_ECO ~decoded_b is [$decoded_n getName]"

# SPARE CLUSTER
# The cluster whose AOI22 is nearest the middle of the nine mask gates, with
# both gates still on their ties and their outputs open.
set target [list 0 0]
foreach iterm $mask_pins {
    set point [center [$iterm getInst]]
    set target [list [expr {[lindex $target 0] + [lindex $point 0] / 9}] [expr {[lindex $target 1] + [lindex $point 1] / 9}]]
}
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_aoi22$} [$inst getName] -> prefix]} {
        lappend clusters [list [distance [center $inst] $target] $prefix]
    }
}
if {![llength $clusters]} {
    error "the routed database holds no spare clusters"
}
lassign [lindex [lsort -integer -index 0 $clusters] 0] cluster_distance cluster
set aoi [$block findInst ${cluster}_aoi22]
set inv [$block findInst ${cluster}_inv_0]
set tie_one [$block findNet ${cluster}_one]
set tie_zero [$block findNet ${cluster}_zero]
foreach object [list $inv $tie_one $tie_zero] {
    if {$object eq "NULL"} {
        error "cluster $cluster is incomplete"
    }
}
foreach inst [list $aoi $inv] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "spare [$inst getName] drives [$net getName] already"
        }
        if {[$iterm isInputSignal] && $net ne $tie_one && $net ne $tie_zero} {
            error "spare [$inst getName] pin [[$iterm getMTerm] getName] is not on its cluster's ties"
        }
    }
}
puts [format "METAL_ECO cluster %s, AOI22 %.3f um from the middle of the mask gates (%.3f, %.3f)" $cluster \
    [um $cluster_distance] [um [lindex $target 0]] [um [lindex $target 1]]]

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

proc cell_places {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $found
}

# NEW LOGIC
# keep_set = ~code[3] | (code == 14 & ~decoded_b) = ~code[3] | (keep_decode & ~decoded_b),
# as the AOI22 ~(keep_decode & ~decoded_b | ~code[3] & 1) and an inverter.
# The AOI22's B2 stays on the tie net that holds it high.
set nets_before [net_shapes]
set cells_before [cell_places]

foreach object [list $aoi $inv $tie_one $tie_zero] {
    $object setDoNotTouch 0
}
puts "METAL_ECO dont_touch cleared on [$aoi getName], [$inv getName], [$tie_one getName] and [$tie_zero getName]"

set keep_set_n [odb::dbNet_create $block metal_eco_keep_set_n]
set keep_set [odb::dbNet_create $block metal_eco_keep_set]
foreach {inst pin net} [list $aoi A1 $keep_decode $aoi A2 $decoded_n $aoi B1 $mask_net \
    $aoi Y $keep_set_n $inv A $keep_set_n $inv Y $keep_set] {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}
foreach iterm $mask_pins {
    $iterm disconnect
    $iterm connect $keep_set
}

foreach net [list $tie_one $tie_zero] {
    $net setDoNotTouch 1
}
puts "METAL_ECO dont_touch set again on [$tie_one getName] and [$tie_zero getName]"
foreach iterm [concat [$aoi getITerms] [$inv getITerms]] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        puts "METAL_ECO [$iterm getName] on [[$iterm getNet] getName]"
    }
}

# UNCHANGED CELLS
dict for {name place} [cell_places] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
        error "cell $name was added, resized or moved"
    }
}
if {[dict size [cell_places]] != [dict size $cells_before]} {
    error "the ECO removed a cell"
}
global_connect
require_legal_placement metal_eco

# NETS TO ROUTE AGAIN
# Nets whose pins changed lose their wires. Every other wire stays as it is,
# and the router sees it as fixed in metal_eco/route.tcl.
set touched {}
dict for {name pins} [net_shapes] {
    if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
}
puts "METAL_ECO [llength $touched] nets to route again: [join $touched {, }]"

proc write_lines {file lines} {
    set channel [open $file w]
    puts $channel [join $lines \n]
    close $channel
}
write_lines $build_dir/metal_eco.touched_nets.txt $touched
write_lines $build_dir/metal_eco.used_spares.txt [list [$aoi getName] [$inv getName]]

# A database read from DEF has no dont_touch, so the marks go to a list.
set marked {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend marked "inst [$inst getName]"
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend marked "net [$net getName]"
    }
}
write_lines $build_dir/metal_eco.dont_touch.txt $marked

write_db $build_dir/metal_eco_edit.odb
write_def $build_dir/metal_eco_edit.def

# The abstract holds the pins and whole-layer obstructions, which the fix does
# not change. A database read from DEF lists the supply pins first, so the
# abstract is written here, where its text stays that of Release 2.1.
write_abstract_lef -bloat_occupied_layers $build_dir/metal_eco_edit.lef
