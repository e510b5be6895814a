source flow/settings.tcl

set report_file $::env(IR_REPORT)
set supply_voltage 0.7                ;# TT

# DESIGN AT TT
foreach lib [concat $libs(TT) $macro_libs] {
    read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        error "[$inst getName] is not placed in $::env(IR_DB)"
    }
}

# TRIAL M9 PITCH
# The whole grid is drawn again in this session from the flow's definitions,
# with only the M9 straps changed, so that pdngen also rebuilds the stacked
# vias from the M2 rails and from the M8 straps over the macros. The database
# on disk keeps its own grid.
set m9_trial [expr {[info exists ::env(IR_M9_PITCH)] && $::env(IR_M9_PITCH) ne ""}]
if {$m9_trial} {
    set m9_strap_pitch $::env(IR_M9_PITCH)
    set m9_strap_spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}]
    if {[info exists ::env(IR_M9_SPACING)] && $::env(IR_M9_SPACING) ne ""} {
        set m9_strap_spacing $::env(IR_M9_SPACING)
    }

    source flow/pdn_grid.tcl
    pdngen -ripup
    pdngen
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# M9 straps in use
set strap_edges {}
foreach wire [[$block findNet VDD] getSWires] {
    foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
            lappend strap_edges [$box xMin]
            set strap_width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
        }
    }
}
set strap_edges [lsort -integer -unique $strap_edges]
if {[llength $strap_edges] < 2} {
    error "fewer than two M9 straps on VDD"
}
set strap_pitch [expr {double([lindex $strap_edges 1] - [lindex $strap_edges 0]) / $dbu}]

# CONSTRAINTS AND WIRES
read_sdc $::env(IR_SDC)
source $rc_script
estimate_parasitics -placement

# RESISTANCE
# The kit's LEF rates no layer and the platform's RC script stops at M7, so
# M8 and M9 take M7's sheet resistance, as sign-off's drop analysis does.
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}

# WORKLOAD POWER
# The sustained workload on the Release 2.2 layout at TT, from its sign-off
# power check: 132.16 mW in all, 111.18 mW of it in the SRAMs.
set workload_power_mw 132.16
set workload_macro_power_mw 111.18
set cell_target_mw [expr {$workload_power_mw - $workload_macro_power_mw}]

# Before the tree is built a clock gate drives its whole gated net, so that
# net's switching power is left out here and the gate keeps the rest.
proc cell_power_mw {} {
    set power [sta::design_power [sta::cmd_scene]]
    set total [lindex $power 3]
    set clock_switching [lindex $power 13]
    set macro [lindex $power 19]
    set pad [lindex $power 23]
    return [expr {($total - $clock_switching - $macro - $pad) * 1e3}]
}

# ACTIVITY
# A new header on every second cycle, each bit changing with probability one
# half. The default activity of the other nets is then found by secant steps
# until the standard cells draw the workload's power, which also spreads the
# power of the clock tree, not yet built, over the logic.
set_power_activity -input -activity 0.25
set activities {0.1 0.2}
set powers {}
foreach activity $activities {
    set_power_activity -global -activity $activity
    lappend powers [cell_power_mw]
}
for {set step 0} {abs([lindex $powers end] - $cell_target_mw) > 0.002 * $cell_target_mw} {incr step} {
    lassign [lrange $activities end-1 end] low high
    lassign [lrange $powers end-1 end] low_power high_power
    if {$step == 10 || $high_power == $low_power} {
        error "no default activity gives $cell_target_mw mW of cell power"
    }
    set activity [expr {$high + ($cell_target_mw - $high_power) * ($high - $low) / ($high_power - $low_power)}]
    if {$activity <= 0.0 || $activity > 2.0} {
        error "default activity $activity is out of range for $cell_target_mw mW of cell power"
    }
    set_power_activity -global -activity $activity
    lappend activities $activity
    lappend powers [cell_power_mw]
}
set cell_power [lindex $powers end]

# CLOCK GATES
set scene [sta::cmd_scene]
foreach gate [get_cells -quiet -filter is_clock_gate *] {
    lassign [sta::instance_power $gate $scene] internal switching leakage
    set_pdnsim_inst_power -inst [get_full_name $gate] -power [expr {$internal + $leakage}]
}

# SRAM POWER
# Each SRAM draws its Liberty power plus the specification's full-rate figure,
# 3.0 and 2.0 mW scaled by 943/833, which sign-off adds in the same way.
set macro_adder_mw {fakeram_256x64 3.4 fakeram7_256x32 2.3}
set macro_power 0.0
set srams {}
foreach macro [get_cells -quiet -filter is_memory *] {
    set master [get_property $macro ref_name]
    if {![dict exists $macro_adder_mw $master]} {
        error "no full-rate power for SRAM [get_full_name $macro] ($master)"
    }
    set power [expr {[lindex [sta::instance_power $macro $scene] 3] + [dict get $macro_adder_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [get_full_name $macro] -power $power
    set macro_power [expr {$macro_power + $power * 1e3}]
    dict set srams [get_full_name $macro] $master
}
set block_count 0
foreach inst [$block getInsts] {
    incr block_count [[$inst getMaster] isBlock]
}
if {![dict size $srams] || [dict size $srams] != $block_count} {
    error "[dict size $srams] SRAMs given power, of $block_count macros"
}

# DROP PER SUPPLY
# The worst standard cell is given beside the worst pin, because a trial pitch
# moves the drop in the rows far more than that at the SRAMs.
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0

set channel [open $report_file w]
proc say {text} {
    global channel
    puts $text
    puts $channel $text
}
say [format "Power at TT: cells %.2f mW at default activity %.3f, SRAMs %.2f mW, in all %.2f mW" \
    $cell_power [lindex $activities end] $macro_power [expr {$cell_power + $macro_power}]]
say [format "M9 straps %s: %.2f um wide at %.2f um per net" \
    [expr {$m9_trial ? "redrawn" : "of the database"}] $strap_width $strap_pitch]
set sheets {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    lappend sheets [format "%s %.3f" $layer [[$tech findLayer $layer] getResistance]]
}
say "Ohm per square: [join $sheets {, }]"

foreach {net source} [list VDD $supply_voltage VSS 0.0] {
    set voltage_file [file rootname $report_file].$net.csv
    analyze_power_grid -net $net -voltage_file $voltage_file

    set worst {pin 0.0 cell 0.0}
    set pins 0
    set input [open $voltage_file]
    gets $input
    while {[gets $input line] >= 0} {
        lassign [split $line ,] instance terminal layer x y voltage
        if {![string is double -strict $voltage]} {
            error "unreadable line in $voltage_file: $line"
        }
        incr pins
        set drop [expr {abs($voltage - $source)}]
        foreach kind {pin cell} {
            if {$kind eq "cell" && [dict exists $srams $instance]} continue
            if {$drop > [dict get $worst $kind]} {
                dict set worst $kind $drop
                dict set place $kind "$instance ($x, $y)"
            }
        }
    }
    close $input
    if {!$pins || [dict get $worst pin] <= 0.0 || [dict get $worst cell] <= 0.0} {
        error "no drop found on $net in $voltage_file"
    }

    foreach {kind label} {pin "worst drop" cell "worst cell drop"} {
        set drop [dict get $worst $kind]
        say [format "IR %s %s %.2f mV (%.2f%% of %.1f V) at %s" $net $label [expr {$drop * 1e3}] \
            [expr {100.0 * $drop / $supply_voltage}] $supply_voltage [dict get $place $kind]]
    }
}
close $channel
