source flow/settings.tcl

# LIMITS
set place_tolerance 1.0              ;# um from a spare cell to its planned origin
set clock_port clk
set clock_depth 40                   ;# buffer levels searched from a spare flop to the port

set channel [open $::env(SPARE_REPORT) w]
set misses 0
proc say {text} {
    global channel
    puts $text
    puts $channel $text
}
proc judge {name pass text} {
    global misses
    if {!$pass} {
        incr misses
    }
    say [format "%-5s %-8s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}
proc finish {} {
    global channel misses
    say [expr {$misses ? "SPARE FAIL" : "SPARE PASS"}]
    close $channel
    exit [expr {$misses ? 1 : 0}]
}

# MODE
# A database is read instead of the DEF when one is given, and only a
# database carries dont_touch. A database or a list of used spares turns on
# the check of spares in use, with an empty list when none is given.
set from_db [expr {[info exists ::env(SPARE_DB)] && $::env(SPARE_DB) ne ""}]
set used_file [expr {[info exists ::env(SPARE_USED)] ? $::env(SPARE_USED) : ""}]
set with_list [expr {$from_db || $used_file ne ""}]
set layout [expr {$from_db ? $::env(SPARE_DB) : $::env(SPARE_DEF)}]

say "Spare check of $layout against $::env(SPARE_PLAN)"
set files [list $layout $::env(SPARE_PLAN)]
if {$used_file ne ""} {
    lappend files $used_file
}
foreach file $files {
    if {![file readable $file]} {
        judge file 0 "$file cannot be read"
    }
}
if {$misses} {
    finish
}

# PLAN
set clusters {}
set line_number 0
set number {-?[0-9.]+}
set input [open $::env(SPARE_PLAN)]
foreach line [split [read $input] \n] {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp "^band $number $number $number $number\$" $line]} {
        set plan_band [lrange $line 1 4]
        continue
    }
    if {[regexp "^tiles \\d+ \\d+ pitch $number $number radius $number\$" $line]} {
        lassign $line - columns tiers - pitch_x pitch_y - radius
        continue
    }
    if {[regexp "^cluster (spare_\\d+) grid $number $number place $number $number moved $number\$" $line -> cluster]} {
        dict set clusters $cluster {}
        continue
    }
    if {[regexp "^cell \\S+ \\S+ $number $number \\S+\$" $line] && [info exists cluster]
            && [string first ${cluster}_ [lindex $line 1]] == 0} {
        dict lappend clusters $cluster [lrange $line 1 4]
        continue
    }
    judge plan 0 "line $line_number does not parse: $line"
}
close $input
foreach {item variable} {band plan_band tiles radius} {
    if {![info exists $variable]} {
        judge plan 0 "no $item line"
    }
}
if {![dict size $clusters]} {
    judge plan 0 "no cluster"
}
if {$misses} {
    finish
}
set cell_total 0
dict for {cluster cells} $clusters {
    incr cell_total [llength $cells]
}
judge plan 1 [format "%d clusters, %d cells, %d by %d tiles at a pitch of %.3f by %.3f um" \
    [dict size $clusters] $cell_total $columns $tiers $pitch_x $pitch_y]

# USED SPARES
set listed {}
if {$with_list} {
    set planned {}
    dict for {cluster cells} $clusters {
        foreach cell $cells {
            dict set planned [lindex $cell 0] 1
        }
    }
    if {$used_file ne ""} {
        set line_number 0
        set input [open $used_file]
        foreach line [split [read $input] \n] {
            incr line_number
            set line [string trim [regsub {#.*} $line ""]]
            if {$line eq ""} continue
            if {![regexp {^\S+$} $line]} {
                judge list 0 "line $line_number does not parse: $line"
            } elseif {![dict exists $planned $line]} {
                judge list 0 "line $line_number names $line, which is not a planned spare"
            } else {
                dict set listed $line 1
            }
        }
        close $input
        if {$misses} {
            finish
        }
        if {[dict size $listed]} {
            judge list 1 "[dict size $listed] used spares listed in $used_file: [join [dict keys $listed] {, }]"
        } else {
            judge list 1 "$used_file lists no spare, so no spare may be in use"
        }
    } else {
        judge list 1 "no list of used spares, so no spare may be in use"
    }
}

# LAYOUT
if {$from_db} {
    set failed [catch {read_db $layout} message]
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    set failed [catch {read_def $layout} message]
}
if {$failed} {
    judge file 0 "$layout does not read: $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# LOGIC BAND
# Found from the macro rows as the spare stage finds it, and held to the plan.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $macro_boxes]} {
    judge band 0 "no macro in the layout, so the logic band cannot be found"
    finish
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
set band_um [lmap value $band { um $value }]
set band_error [tcl::mathfunc::max {*}[lmap found $band_um planned $plan_band { expr {abs($found - $planned)} }]]
judge band [expr {$lowest != $highest && $band_top > $band_bottom && $band_error < 0.01}] \
    [format "%.3f %.3f to %.3f %.3f um between the macro rows of %d macros, planned %.3f %.3f to %.3f %.3f um" \
        {*}$band_um [llength $macro_boxes] {*}$plan_band]

# CLUSTERS AND PLACES
set cluster_centres {}
set spares {}
set farthest {-1.0 none}
set incomplete 0
set moved 0
dict for {cluster cells} $clusters {
    set found {}
    set absent [lmap cell $cells {
        if {[$block findInst [lindex $cell 0]] ne "NULL"} continue
        set cell
    }]
    if {[llength $absent] == [llength $cells]} {
        judge cluster 0 "$cluster is missing, none of its [llength $cells] cells is in the layout"
        incr incomplete
        continue
    }
    foreach cell $cells {
        lassign $cell name master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            judge cell 0 "$name ($master) is missing"
            continue
        }
        dict set spares $name $cluster
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        } else {
            judge cell 0 "$name is [[$inst getMaster] getName], planned $master"
        }
        lassign [$inst getLocation] lx ly
        set distance [expr {hypot([um $lx] - $x, [um $ly] - $y)}]
        if {![$inst isPlaced] || $distance > $place_tolerance} {
            incr moved
            judge place 0 [format "%s lies %.3f um from its planned origin %.3f %.3f um" $name $distance $x $y]
        }
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance $name]
        }
    }
    if {[llength $found] < [llength $cells]} {
        incr incomplete
        continue
    }
    set boxes [lmap inst $found { $inst getBBox }]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    dict set cluster_centres $cluster [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
judge clusters [expr {!$incomplete}] \
    "[dict size $cluster_centres] of [dict size $clusters] planned clusters complete in the layout"
if {!$moved} {
    judge place 1 [format "%d cells within %.1f um of their planned origins, farthest %.3f um (%s)" \
        [dict size $spares] $place_tolerance {*}$farthest]
}

# CONNECTIONS
# Gate and flop inputs sit on a tie net of their own cluster, tie outputs drive
# them, and every other output is open. The flop clock is followed back
# through the tree's buffers to the clock port.
proc reaches_clock {net} {
    global clock_port clock_depth
    for {set level 0} {$level < $clock_depth && $net ne "NULL"} {incr level} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $clock_port} {
                return 1
            }
        }
        set drivers [lmap iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set iterm
        }]
        if {[llength $drivers] != 1} {
            return 0
        }
        set driver [[lindex $drivers 0] getInst]
        set inputs [lmap iterm [$driver getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]
        if {![string match BUF* [[$driver getMaster] getName]] || [llength $inputs] != 1} {
            return 0
        }
        set net [[lindex $inputs 0] getNet]
    }
    return 0
}

# A spare is in use when an input sits on a net other than its own ties or
# an output drives a net. With a list, every spare in use must be listed and
# every listed spare must be in use. An input on no net is a fault either way.
set inputs 0
set outputs 0
set clocks 0
set bad_pins 0
set bad_uses 0
set in_use {}
dict for {name cluster} $spares {
    set inst [$block findInst $name]
    set ties [list ${cluster}_one ${cluster}_zero]
    set is_listed [dict exists $listed $name]
    set uses 0
    set input_pins {}
    set output_pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[$mterm getName]"
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {[$iterm isOutputSignal]} {
            lappend output_pins "[$mterm getName] $net_name"
            switch [[$inst getMaster] getType] {
                CORE_TIEHIGH { set wanted ${cluster}_one }
                CORE_TIELOW { set wanted ${cluster}_zero }
                default { set wanted none }
            }
            if {$net_name eq $wanted} {
                incr outputs
            } elseif {$with_list && $net ne "NULL"} {
                incr uses
            } else {
                incr bad_pins
                judge output 0 "$pin is on net $net_name, not $wanted"
            }
            continue
        }
        lappend input_pins "[$mterm getName] $net_name"
        if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
            if {$is_listed} continue
            if {$net ne "NULL" && [reaches_clock $net]} {
                incr clocks
            } else {
                incr bad_pins
                judge input 0 "$pin is on net $net_name, which does not reach $clock_port through buffers"
            }
        } elseif {$net_name in $ties} {
            incr inputs
        } elseif {$with_list && $net ne "NULL"} {
            incr uses
        } else {
            incr bad_pins
            judge input 0 "$pin is on net $net_name, not a tie net of $cluster"
        }
    }
    if {!$with_list} continue

    set master [[$inst getMaster] getName]
    set pins [join [concat $input_pins $output_pins] {, }]
    if {$from_db} {
        append master [expr {[$inst isDoNotTouch] ? ", dont_touch" : ", not dont_touch"}]
    }
    if {$uses} {
        dict set in_use $name $cluster
    }
    if {$uses && $is_listed} {
        judge used 1 "$name ($master) is listed, pins $pins"
    } elseif {$uses} {
        incr bad_uses
        judge used 0 "$name ($master) is used but not listed, pins $pins"
    } elseif {$is_listed} {
        incr bad_uses
        judge used 0 "$name ($master) is listed but not used, pins $pins"
    }
}
if {$with_list && !$bad_uses} {
    judge used 1 [expr {[dict size $in_use] ? "[dict size $in_use] spares in use, every one listed"
        : "no spare is in use"}]
}
if {!$bad_pins} {
    judge pins 1 "$inputs inputs tied in their own cluster, $clocks flop clocks on the $clock_port tree,\
        $outputs outputs open or on their own tie net"
}

# TIE NETS
# A tie net carries its own tie cell and inputs of its own cluster, nothing else.
set bad_ties 0
set present [lsort -unique [dict values $spares]]
foreach cluster $present {
    foreach {net_name tie_type} [list ${cluster}_one CORE_TIEHIGH ${cluster}_zero CORE_TIELOW] {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            incr bad_ties
            judge tie 0 "$net_name is missing"
            continue
        }
        foreach bterm [$net getBTerms] {
            incr bad_ties
            judge tie 0 "$net_name reaches the port [$bterm getName]"
        }
        set driven 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[dict exists $spares $name] && [dict get $spares $name] eq $cluster} {
                if {![$iterm isOutputSignal]} continue
                if {[[$inst getMaster] getType] eq $tie_type} {
                    set driven 1
                    continue
                }
            }
            incr bad_ties
            judge tie 0 "$net_name carries $name/[[$iterm getMTerm] getName]"
        }
        if {!$driven} {
            incr bad_ties
            judge tie 0 "$net_name is not driven by its cluster's tie cell"
        }
    }
}
if {!$bad_ties} {
    judge ties 1 "[expr {2 * [llength $present]}] tie nets carry their own cluster's cells only"
}

# DONT_TOUCH
# Held on every tie net and on every unused gate and tie cell. Spare flops
# stay free for the tree builder.
if {$from_db} {
    set loose 0
    set held_nets 0
    foreach cluster $present {
        foreach net_name [list ${cluster}_one ${cluster}_zero] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            if {[$net isDoNotTouch]} {
                incr held_nets
            } else {
                incr loose
                judge touch 0 "$net_name is not dont_touch"
            }
        }
    }
    set held_cells 0
    set free_flops 0
    dict for {name cluster} $spares {
        if {[dict exists $in_use $name]} continue
        set inst [$block findInst $name]
        if {[[$inst getMaster] isSequential]} {
            incr free_flops
        } elseif {[$inst isDoNotTouch]} {
            incr held_cells
        } else {
            incr loose
            judge touch 0 "$name is not dont_touch"
        }
    }
    if {!$loose} {
        judge touch 1 "$held_nets tie nets and $held_cells unused gates and tie cells are dont_touch,\
            $free_flops unused flops are not held to it"
    }
} elseif {$with_list} {
    say [format "%-5s %-8s %s" NOTE touch "dont_touch was not checked, because a DEF does not carry it"]
}

# COVERAGE
# Every logic cell of the band, by its centre, within the radius of a
# cluster's centre as placed.
lassign $band bx0 by0 bx1 by1
set worst {0.0 none none}
set band_cells 0
set far_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match DECAP* [$master getName]] || [dict exists $spares [$inst getName]]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$cx < $bx0 || $cx > $bx1 || $cy < $by0 || $cy > $by1} continue
    incr band_cells
    set nearest {Inf none}
    dict for {cluster centre} $cluster_centres {
        set distance [expr {hypot([lindex $centre 0] - $cx, [lindex $centre 1] - $cy)}]
        if {$distance < [lindex $nearest 0]} {
            set nearest [list $distance $cluster]
        }
    }
    set distance [um [lindex $nearest 0]]
    if {$distance > $radius} {
        incr far_cells
    }
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance [$inst getName] [lindex $nearest 1]]
    }
}
judge cover [expr {$band_cells > 0 && !$far_cells}] [format \
    "%d logic cells of the band, %d beyond %.1f um, worst %.2f um from %s to %s" \
    $band_cells $far_cells $radius {*}$worst]

say [format "Spare clusters: %d complete of %d planned on %d by %d tiles, pitch %.3f by %.3f um,\
    worst distance %.2f um (%s to %s)" [dict size $cluster_centres] [dict size $clusters] $columns $tiers \
    $pitch_x $pitch_y {*}$worst]
finish
