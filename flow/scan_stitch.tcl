source flow/common.tcl

read_libraries
read_db $build_dir/place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# CLOCK DOMAINS
# A flop belongs to the clock port that its clock pin reaches back to, through
# buffers, inverters and clock gates.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set fabric {}
set core {}
foreach inst [$block getInsts] {
    if {![string match ${scan_cell_prefix}x* [[$inst getMaster] getName]]} continue
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $source {
        hclk { lappend fabric $inst }
        clk { lappend core $inst }
        default { error "[$inst getName]: clock pin reaches no clock port" }
    }
}
set total [expr {[llength $fabric] + [llength $core]}]
set length [expr {int(ceil(double($total) / $scan_chain_count))}]
puts "SCAN [llength $fabric] fabric flops, [llength $core] core flops, $scan_chain_count chains of up to $length"
if {[llength $fabric] > $length} {
    error "the fabric flops do not fit into one chain of $length"
}

# CHAIN COLUMNS
# Core flops are cut into vertical columns of equal count, one per chain, west to
# east. Chains take their columns in the order of their scan_in pins along the south
# edge. The chain whose column lies nearest the fabric flops takes them first, so
# its column is shorter by their number.
set chains {}
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set pin [$block findBTerm "scan_in\[$i\]"]
    set box [$pin getBBox]
    lappend chains [list $i [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set chains [lmap entry [lsort -integer -index 1 $chains] { lindex $entry 0 }]

set fabric_x 0
foreach inst $fabric {
    set fabric_x [expr {$fabric_x + [lindex [center $inst] 0]}]
}
set fabric_x [expr {[llength $fabric] ? $fabric_x / [llength $fabric] : 0}]

set ordered [lsort -integer -index 1 [lmap inst $core { list $inst [lindex [center $inst] 0] }]]
set ordered [lmap entry $ordered { lindex $entry 0 }]
set core_count [llength $core]
set base [expr {$core_count / $scan_chain_count}]
set fabric_column -1
set best_distance inf
set start 0
for {set column 0} {$column < $scan_chain_count} {incr column} {
    set sample [lindex $ordered [expr {min($core_count - 1, $start + $base / 2)}]]
    set distance [expr {abs([lindex [center $sample] 0] - $fabric_x)}]
    if {$distance < $best_distance} {
        set best_distance $distance
        set fabric_column $column
    }
    incr start $base
}

# Chain lengths differ by one at most. The fabric column gives up as many core
# places as it has fabric flops.
set targets {}
for {set column 0} {$column < $scan_chain_count} {incr column} {
    set size [expr {$total / $scan_chain_count + ($column < $total % $scan_chain_count)}]
    if {$column == $fabric_column} {
        set size [expr {$size - [llength $fabric]}]
    }
    lappend targets $size
}

# Each column runs north on its west half and back south on its east half, so that
# the chain starts and ends at the south edge.
proc serpentine {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst [lindex [center $inst] 0] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { list [lindex $entry 0] [lindex [center [lindex $entry 0]] 1] }]
    set east [lmap entry [lrange $by_x $half end] { list [lindex $entry 0] [lindex [center [lindex $entry 0]] 1] }]
    concat [lmap entry [lsort -integer -index 1 $west] { lindex $entry 0 }] \
        [lmap entry [lsort -integer -decreasing -index 1 $east] { lindex $entry 0 }]
}

# Fabric flops are taken nearest first from the chain's scan_in pin.
proc nearest_first {insts x y} {
    set path {}
    while {[llength $insts]} {
        set best 0
        set best_distance inf
        set index 0
        foreach inst $insts {
            lassign [center $inst] ix iy
            set distance [expr {abs($ix - $x) + abs($iy - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best $index
            }
            incr index
        }
        set inst [lindex $insts $best]
        lappend path $inst
        lassign [center $inst] x y
        set insts [lreplace $insts $best $best]
    }
    return $path
}

# Tie cells and port buffers that fed a scan output go once nothing reads them.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set iterms [$net getITerms]
        if {[llength $iterms] != 1} {
            return
        }
        set inst [[lindex $iterms 0] getInst]
        set input [$inst findITerm A]
        set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# STITCH
set lockup_master [$db findMaster $lockup_cell]
set start 0
set column 0
set lockups 0
foreach chain $chains {
    set size [lindex $targets $column]
    set members [serpentine [lrange $ordered $start [expr {$start + $size - 1}]]]
    incr start $size

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_in_buffer_$chain]
    set previous [odb::dbNet_create $block scan_in_$chain]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $previous
    set box [$scan_in getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + $dbu}]
    $buffer setPlacementStatus PLACED

    if {$column == $fabric_column && [llength $fabric]} {
        set box [$scan_in getBBox]
        set fabric_path [nearest_first $fabric [$box xMin] [$box yMin]]
        foreach inst $fabric_path {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The lockup latch holds the last fabric bit open through the low phase of
        # hclk, so the first core flop can capture it whatever the skew between trees.
        set last [lindex $fabric_path end]
        set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
        [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
        [$latch findITerm D] connect $previous
        set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $previous
        lassign [center $last] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        incr lockups
    }

    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # The scan output was tied low in the RTL. The last flop now drives it through
    # a port buffer next to the pin.
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    set buffer [odb::dbInst_create $block [$db findMaster $port_buffer] scan_out_buffer_$chain]
    set out_net [odb::dbNet_create $block scan_out_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $scan_out connect $out_net
    set box [$scan_out getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMin] + $dbu}]
    $buffer setPlacementStatus PLACED
    remove_dead_drivers $tie_net
    incr column
}
puts "SCAN stitched [llength $chains] chains with $lockups lockup latch"

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. Its loads are split by place into
# clusters of at most scan_enable_fanout, each behind a buffer at its centre, and
# the buffers are clustered again until the port drives few enough.
proc split_by_place {items fanout} {
    if {[llength $items] <= $fanout} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
        [split_by_place [lrange $sorted $half end] $fanout]
}

set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster $scan_enable_buffer]
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    }
}
set level 0
set buffers 0
while {[llength $loads] > $scan_enable_fanout} {
    set next {}
    set cluster_index 0
    foreach cluster [split_by_place $loads $scan_enable_fanout] {
        # Buffer and net take different names, since a netlist reader refuses a cell
        # named like a wire.
        set name scan_en_l${level}_$cluster_index
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach load $cluster {
            lassign $load iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_enable
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [$buffer findITerm A] $x $y]
        incr cluster_index
        incr buffers
    }
    set loads $next
    incr level
}
# One root buffer stands at the port, so the pin sees a single load.
set root [odb::dbInst_create $block $buffer_master scan_en_root_buffer]
set root_net [odb::dbNet_create $block scan_en_root]
foreach load $loads {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $root_net
}
[$root findITerm Y] connect $root_net
[$root findITerm A] connect $scan_enable
set box [[$block findBTerm scan_en] getBBox]
$root setLocation [$box xMin] [expr {[$box yMin] + $dbu}]
$root setPlacementStatus PLACED
incr buffers
puts "SCAN scan_en tree of $buffers buffers on [expr {$level + 1}] levels"

global_connect
save_stage stitch
