source flow/common.tcl

read_libraries
read_db $build_dir/stitch.odb
read_constraints $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CLUSTER
# Each cell with the tie net that holds its inputs, west to east in one row.
set cluster {
    tielo   TIELOx1_ASAP7_75t_L  {}
    flop    DFFHQNx1_ASAP7_75t_L zero
    nor2_0  NOR2x1_ASAP7_75t_L   zero
    nor2_1  NOR2x1_ASAP7_75t_L   zero
    inv_0   INVx1_ASAP7_75t_L    zero
    inv_1   INVx1_ASAP7_75t_L    zero
    xor2    XOR2x1_ASAP7_75t_L   zero
    buf_0   BUFx2_ASAP7_75t_L    zero
    buf_1   BUFx2_ASAP7_75t_L    zero
    hold_2  HB2xp67_ASAP7_75t_L  zero
    hold_4  HB4xp67_ASAP7_75t_L  zero
    nand2_0 NAND2x1_ASAP7_75t_L  one
    nand2_1 NAND2x1_ASAP7_75t_L  one
    aoi22   AOI22x1_ASAP7_75t_L  one
    tiehi   TIEHIx1_ASAP7_75t_L  {}
}
set cover_radius 20.0                ;# um from every cell of the band to a cluster
set first_pitch 20.0                 ;# um, leaves 5.9 um of the radius for a moved point
set legalize_allowance 2.0           ;# um that detailed placement may still move a cell
set search_height 12.0               ;# um above and below a point searched for a free row

set cluster_width 0
foreach {role master_name tie} $cluster {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name in the libraries"
    }
    dict set masters $role $master
    incr cluster_width [$master getWidth]
}

# LOGIC BAND
# The band lies between the south and north macro rows. The backend macros
# stand inside it, and they and every other macro keep their halo free.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set lowest [tcl::mathfunc::min {*}[lmap box $macro_boxes { lindex $box 1 }]]
set highest [tcl::mathfunc::max {*}[lmap box $macro_boxes { lindex $box 1 }]]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 == $lowest} {
        set band_bottom [expr {max($band_bottom, $y1 + $halo)}]
    }
    if {$y0 == $highest} {
        set band_top [expr {min($band_top, $y0 - $halo)}]
    }
}
set band [list [$core xMin] $band_bottom [$core xMax] $band_top]
set keep_outs {}
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 > $band_bottom && $y0 < $band_top} {
        lappend keep_outs [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    }
}
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}
puts [format "SPARES band %.3f %.3f to %.3f %.3f um, %d macros inside it" \
    {*}[lmap value $band { um $value }] [llength $keep_outs]]

# FREE ROW SPANS
# Fixed cells (taps) and the keep-outs are taken out of each row of the band.
set obstacles $keep_outs
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spans {row_box} {
    global obstacles
    lassign $row_box x0 y0 x1 y1
    set spans [list [list $x0 $x1]]
    foreach box $obstacles {
        lassign $box bx0 by0 bx1 by1
        if {$by1 <= $y0 || $by0 >= $y1 || $bx1 <= $x0 || $bx0 >= $x1} continue
        set cut {}
        foreach span $spans {
            lassign $span a b
            if {$bx1 <= $a || $bx0 >= $b} {
                lappend cut $span
                continue
            }
            if {$bx0 > $a} {
                lappend cut [list $a $bx0]
            }
            if {$bx1 < $b} {
                lappend cut [list $bx1 $b]
            }
        }
        set spans $cut
    }
    return $spans
}

set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} continue
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [free_spans \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
}

# NEAREST FREE PLACE
# The cluster's row place nearest to a point, on the site grid of its row.
proc nearest_place {x y} {
    global rows cluster_width search_height dbu
    set best {}
    set reach [expr {round($search_height * $dbu)}]
    foreach entry $rows {
        lassign $entry row rx0 ry0 rx1 ry1 spans
        set row_y [expr {($ry0 + $ry1) / 2}]
        if {abs($row_y - $y) > $reach} continue
        set site [[$row getSite] getWidth]
        foreach span $spans {
            lassign $span a b
            set first [expr {$rx0 + (($a - $rx0 + $site - 1) / $site) * $site}]
            set last [expr {$rx0 + (($b - $cluster_width - $rx0) / $site) * $site}]
            if {$last < $first} continue
            set start [expr {$rx0 + round(double($x - $cluster_width / 2 - $rx0) / $site) * $site}]
            set start [expr {min(max($start, $first), $last)}]
            set distance [expr {hypot($start + $cluster_width / 2 - $x, $row_y - $y)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
                set best [list $distance $row $start $ry0]
            }
        }
    }
    return $best
}

# Takes the span of a placed cluster out of its row.
proc occupy {row start} {
    global rows cluster_width obstacles
    set box [$row getBBox]
    lappend obstacles [list $start [$box yMin] [expr {$start + $cluster_width}] [$box yMax]]
    set index 0
    foreach entry $rows {
        if {[lindex $entry 0] eq $row} {
            lset rows $index 5 [free_spans [lrange $entry 1 4]]
        }
        incr index
    }
}

# GRID
# Points stand at the centres of equal tiles over the band. Each goes to the
# nearest free place, and the tiles shrink until every logic cell of the band
# lies within the radius of a cluster, with room for legalization.
lassign $band bx0 by0 bx1 by1
set band_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$inst isFixed]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$cx >= $bx0 && $cx <= $bx1 && $cy >= $by0 && $cy <= $by1} {
        lappend band_cells [list $cx $cy]
    }
}

proc worst_cover {centres} {
    global band_cells
    set worst 0.0
    foreach cell $band_cells {
        lassign $cell x y
        set nearest {}
        foreach centre $centres {
            set distance [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
            if {![llength $nearest] || $distance < $nearest} {
                set nearest $distance
            }
        }
        set worst [expr {max($worst, $nearest)}]
    }
    return $worst
}

set columns [expr {int(ceil([um [expr {$bx1 - $bx0}]] / $first_pitch))}]
set tiers [expr {int(ceil([um [expr {$by1 - $by0}]] / $first_pitch))}]
set saved_rows $rows
set saved_obstacles $obstacles
while 1 {
    set rows $saved_rows
    set obstacles $saved_obstacles
    set pitch_x [expr {double($bx1 - $bx0) / $columns}]
    set pitch_y [expr {double($by1 - $by0) / $tiers}]
    set places {}
    for {set tier 0} {$tier < $tiers} {incr tier} {
        for {set column 0} {$column < $columns} {incr column} {
            set gx [expr {round($bx0 + ($column + 0.5) * $pitch_x)}]
            set gy [expr {round($by0 + ($tier + 0.5) * $pitch_y)}]
            set place [nearest_place $gx $gy]
            if {![llength $place]} {
                error "no free row place near [um $gx] [um $gy] um"
            }
            lassign $place distance row start row_y
            occupy $row $start
            lappend places [list $gx $gy $row $start $distance]
        }
    }
    set centres [lmap place $places {
        lassign $place gx gy row start
        set box [$row getBBox]
        list [expr {[lindex $place 3] + $cluster_width / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set worst [um [worst_cover $centres]]
    puts [format "SPARES %d by %d tiles of %.2f by %.2f um, worst distance to a cluster %.2f um" \
        $columns $tiers [um $pitch_x] [um $pitch_y] $worst]
    if {$worst <= $cover_radius - $legalize_allowance} break
    incr columns
    incr tiers
}

# SPARES
# Inputs go to the cluster's tie cells and outputs stay open. The gates and
# ties are dont_touch, so that no repair removes, resizes or uses them. The
# flop hangs on the clock root as a sink of the tree, and the tree builder
# must be free to connect it. Every spare is placed on its row's sites and
# locked, so later legalizations go around it.
set clock_net [[$block findBTerm clk] getNet]
set plan [open $build_dir/spares.plan w]
puts $plan [format "band %.3f %.3f %.3f %.3f" {*}[lmap value $band { um $value }]]
puts $plan [format "tiles %d %d pitch %.3f %.3f radius %.1f" $columns $tiers [um $pitch_x] [um $pitch_y] $cover_radius]
set index 0
foreach place $places {
    lassign $place gx gy row start distance
    set prefix [format spare_%02d $index]
    set orient [$row getOrient]
    set row_y [[$row getBBox] yMin]
    set ties [dict create \
        one [odb::dbNet_create $block ${prefix}_one] \
        zero [odb::dbNet_create $block ${prefix}_zero]]
    puts $plan [format "cluster %s grid %.3f %.3f place %.3f %.3f moved %.3f" $prefix \
        [um $gx] [um $gy] [um [expr {$start + $cluster_width / 2}]] [um [expr {$row_y + [[$row getBBox] dy] / 2}]] \
        [um $distance]]
    set x $start
    foreach {role master_name tie} $cluster {
        set master [dict get $masters $role]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            if {$role eq "tielo" && $pin eq "L"} {
                $iterm connect [dict get $ties zero]
            } elseif {$role eq "tiehi" && $pin eq "H"} {
                $iterm connect [dict get $ties one]
            } elseif {$role eq "flop" && $pin eq "CLK"} {
                $iterm connect $clock_net
            } elseif {[$iterm isInputSignal]} {
                $iterm connect [dict get $ties $tie]
            }
        }
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
        puts $plan [format "cell %s %s %.3f %.3f %s" [$inst getName] $master_name [um $x] [um $row_y] $orient]
        incr x [$master getWidth]
    }
    dict for {value net} $ties {
        $net setDoNotTouch 1
    }
    incr index
}
close $plan
global_connect
puts [format "SPARES %d clusters of %d cells, %.2f um wide" $index [expr {[llength $cluster] / 3}] [um $cluster_width]]

save_stage spares
