source flow/settings.tcl

# Hold buffers by the path they sit on. Each is traced back through buffers to
# the pin that launches its path and forward to the pins that end it, and the
# first class in the list below whose rule matches takes it.
set classes {
    payload_stages  "payload stage 1 to stage 2"
    port_inputs     "port inputs"
    port_outputs    "port outputs"
    to_sram         "register to SRAM input"
    from_sram       "SRAM output to register"
    shift           "shift paths (end on a scan input)"
    other           "other"
}
set report_file $::env(HOLD_REPORT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffers and delay cells pass a path on; anything else starts or ends it.
proc is_repeater {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The launching pin as {kind name}: port, macro, register or cell
proc path_start {inst} {
    set net [input_net $inst]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return {none {}}
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return {none {}}
        }
        set driver_inst [$driver getInst]
        if {[is_repeater $driver_inst]} {
            set net [input_net $driver_inst]
            continue
        }
        set master [$driver_inst getMaster]
        if {[$master isBlock]} {
            return [list macro [$driver_inst getName]]
        }
        if {[$master isSequential]} {
            return [list register [$driver_inst getName]]
        }
        return [list cell [$driver_inst getName]]
    }
    error "buffer chain from [$inst getName] longer than 64"
}

# The pins that end the paths through the buffer, as {kind name pin}
proc path_ends {inst} {
    set ends {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ends [list port [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set sink [$iterm getInst]
            set master [$sink getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[is_repeater $sink]} {
                lappend queue [output_net $sink]
            } elseif {[$master isBlock]} {
                lappend ends [list macro [$sink getName] $pin]
            } elseif {[$master isSequential]} {
                lappend ends [list register [$sink getName] $pin]
            } else {
                lappend ends [list cell [$sink getName] $pin]
            }
        }
    }
    return $ends
}

proc classify {inst} {
    lassign [path_start $inst] start_kind start_name
    set ends [path_ends $inst]
    set end_kinds [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set end_pins [lsort -unique [lmap end $ends { lindex $end 2 }]]
    if {[string match u_passthru.west_q* $start_name]
        && [llength $ends] && [lsearch -not -glob [lmap end $ends { lindex $end 1 }] u_passthru.east_q*] < 0} {
        return payload_stages
    }
    if {$start_kind eq "port"} {
        return port_inputs
    }
    if {"port" in $end_kinds} {
        return port_outputs
    }
    if {"macro" in $end_kinds} {
        return to_sram
    }
    if {$start_kind eq "macro"} {
        return from_sram
    }
    if {[llength $end_pins] && [lsearch -not -exact $end_pins SI] < 0} {
        return shift
    }
    return other
}

# COUNT
foreach {class label} $classes {
    dict set count $class 0
    dict set area $class 0.0
}
set total_area 0.0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
    set inst_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $inst_area}]
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        set spare_area [expr {$spare_area + $inst_area}]
    }
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    set class [classify $inst]
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $inst_area}]
    set total_area [expr {$total_area + $inst_area}]
}

# REPORT
set channel [open $report_file w]
set total [tcl::mathop::+ {*}[dict values $count]]
set line [format "Hold buffers of %s: %d, %.1f um2, %.2f %% of %.1f um2 cell area" \
    [file tail $::env(HOLD_DEF)] $total $total_area [expr {100.0 * $total_area / $cell_area}] $cell_area]
if {$spare_area > 0} {
    append line [format " (%.2f %% of %.1f um2 without spares)" \
        [expr {100.0 * $total_area / ($cell_area - $spare_area)}] [expr {$cell_area - $spare_area}]]
}
puts $line
puts $channel $line
foreach {class label} $classes {
    set line [format "  %-36s %6d  %7.1f um2  %5.1f %%" $label [dict get $count $class] [dict get $area $class] \
        [expr {$total_area > 0 ? 100.0 * [dict get $area $class] / $total_area : 0.0}]]
    puts $line
    puts $channel $line
}
close $channel
