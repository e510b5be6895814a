source flow/scenes.tcl

load_stage $build_dir/dplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock M5-M7

# TREE SETTINGS
set root_buffer BUFx24_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_buffer BUFx12_ASAP7_75t_L
set skew_limit 30                    ;# ps at SS, flops of one clock
set tree_target 290                  ;# ps, mean flop arrival at SS before routing
set sram_lead 40                     ;# ps ahead of the mean flop arrival at SS
set sram_window 8                    ;# ps either side of the aim
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set sram_buffer_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_buffer_delay 25             ;# ps at SS into one macro pin
set wire_penalty 0.3                 ;# ps of cost per um from the tap to the SRAM buffer
set tap_reach 90                     ;# um, longest wire from a tap to the SRAM buffer

# Hold buffers may also be the kit's delay cells, which the placement stages bar.
set hold_margin 10
set hold_buffer_percent 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Midway between early and late clock arrival at each pin, in one scene
proc clock_arrivals {clock scene pins} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

proc mean_flop_arrival {clock} {
    global macro_masters
    set pins {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $macro_masters} {
            lappend pins $pin
        }
    }
    set arrivals [dict values [clock_arrivals $clock func_SS $pins]]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# apart from the registers. Their clock pins leave the net here and join the
# register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    dict set sram_pins [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "CTS [dict size $sram_pins] SRAM clock pins set aside"

# TREES
create_ndr -name $clock_rule -width [list $clock_rule_layers *2] -spacing [list $clock_rule_layers *2]
clock_tree_synthesis -root_buf $root_buffer -buf_list $tree_buffers -max_skew $skew_limit -apply_ndr none
assign_ndr -ndr $clock_rule -all_clocks
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE DELAY
# The edge flops must meet the neighbours' registers at 280 to 320 ps, so a
# tree that came out short gets buffers ahead of its root, as many as bring
# the mean nearest the target. Repair and routed wires add some 10 to 20 ps
# later, so the target lies below the middle of the window.
set mean [mean_flop_arrival clk]
puts [format "CTS mean flop arrival at SS %.1f ps" $mean]
set step 20.0                         ;# ps, first guess of one delay buffer at SS
set added 0
while {$added < 10 && abs($mean + $step - $tree_target) < abs($mean - $tree_target)} {
    incr added
    set root_net [[[$block findBTerm clk] getNet] getName]
    insert_buffer -buffer_cell $delay_buffer -net $root_net \
        -buffer_name clk_delay_$added -net_name clk_delayed_$added
    estimate_parasitics -placement
    set previous $mean
    set mean [mean_flop_arrival clk]
    set step [expr {$mean - $previous}]
    puts [format "CTS root delay %d, mean flop arrival at SS %.1f ps" $added $mean]
}

# SRAM CLOCK TAPS
# A macro clock pin loads 25 fF, as much as fifty flops, so each one gets a
# buffer of its own at the pin. The buffer input joins the tree at the tap
# whose arrival, less the wire to it, comes nearest the aim. Misses are
# measured and the tap is chosen again with the error taken off.
proc tree_taps {root_name} {
    global dbu
    set taps {}
    set queue [list $root_name]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue name]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set net [[ord::get_db_block] findNet $name]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] ok x y
            if {$ok} {
                lappend taps [list [$iterm getName] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [[$out getNet] getName]
                }
            }
        }
    }
    return $taps
}

set aim [expr {$mean - $sram_lead}]
set sram_index 0
set correction {}
dict for {inst_name root} $sram_pins {
    set iterm [[$block findInst $inst_name] findITerm clk]
    lassign [$iterm getAvgXY] ok px py
    $iterm connect [$block findNet $root]
    set buffer [insert_buffer -buffer_cell $sram_clock_buffer -load_pins [list $inst_name/clk] \
        -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
        -buffer_name sram_clk_$sram_index -net_name sram_clk_$sram_index]
    dict set sram_buffers $inst_name [get_full_name $buffer]
    dict set correction $inst_name 0
    incr sram_index
}
set taps {}
foreach root [lsort -unique [dict values $sram_pins]] {
    set pins [tree_taps $root]
    set arrivals [clock_arrivals clk func_SS [lmap tap $pins { get_pins [lindex $tap 0] }]]
    dict set taps $root [lmap tap $pins {
        if {![dict exists $arrivals [lindex $tap 0]]} continue
        list {*}$tap [dict get $arrivals [lindex $tap 0]]
    }]
}

proc sram_errors {} {
    global chosen aim
    set errors {}
    dict for {inst_name best} $chosen {
        set pin [get_pins $inst_name/clk]
        set arrival [dict get [clock_arrivals clk func_SS $pin] [get_full_name $pin]]
        dict set errors $inst_name [expr {$arrival - $aim}]
    }
    return $errors
}

set pending [dict keys $sram_pins]
for {set round 1} {$round <= 3 && [llength $pending]} {incr round} {
    foreach inst_name $pending {
        set root [dict get $sram_pins $inst_name]
        set input [[$block findInst [dict get $sram_buffers $inst_name]] findITerm A]
        lassign [$input getAvgXY] ok bx by
        set bx [expr {double($bx) / $dbu}]
        set by [expr {double($by) / $dbu}]
        set want [expr {$aim - $sram_buffer_delay - [dict get $correction $inst_name]}]
        set best {}
        foreach tap [dict get $taps $root] {
            lassign $tap pin net x y arrival
            if {$net eq $root || [string match clk_delayed_* $net] || [string match sram_clk_* $net]} continue
            set distance [expr {abs($x - $bx) + abs($y - $by)}]
            if {$distance > $tap_reach} continue
            set cost [expr {abs($arrival - $want) + $wire_penalty * $distance}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $net $arrival $distance]
            }
        }
        if {![llength $best]} {
            error "no clock tap within $tap_reach um of the clock buffer of $inst_name"
        }
        $input disconnect
        $input connect [$block findNet [lindex $best 1]]
        dict set chosen $inst_name $best
    }
    estimate_parasitics -placement

    # Only the macros that missed are moved in the next round, by most of
    # their error, so that the shared tree nets settle.
    set pending {}
    dict for {inst_name error} [sram_errors] {
        if {abs($error) > $sram_window} {
            lappend pending $inst_name
            dict set correction $inst_name [expr {[dict get $correction $inst_name] + 0.7 * $error}]
        }
    }
}

# The taps lie a tree level apart. What remains of a miss is taken up by
# the size of the macro's own buffer, a step at a time.
set size_index [lsearch $sram_buffer_sizes $sram_clock_buffer]
dict for {inst_name best} $chosen {
    dict set sizes $inst_name $size_index
}
for {set round 1} {$round <= 6 && [llength $pending]} {incr round} {
    set moved 0
    dict for {inst_name error} [sram_errors] {
        if {abs($error) <= $sram_window} continue
        set index [expr {[dict get $sizes $inst_name] + ($error > 0 ? 1 : -1)}]
        if {$index < 0 || $index >= [llength $sram_buffer_sizes]} continue
        dict set sizes $inst_name $index
        set master [[ord::get_db] findMaster [lindex $sram_buffer_sizes $index]]
        [$block findInst [dict get $sram_buffers $inst_name]] swapMaster $master
        incr moved
    }
    if {!$moved} break
    estimate_parasitics -placement
}

dict for {inst_name error} [sram_errors] {
    set buffer [$block findInst [dict get $sram_buffers $inst_name]]
    puts [format "CTS %s from %s by %s: %+.1f ps from the aim of %.1f ps" $inst_name \
        [[[$buffer findITerm A] getNet] getName] [[$buffer getMaster] getName] $error $aim]
}

# TIMING REPAIR
# Port budgets now count from the built tree, so the constraints are read again.
read_mode_constraints
estimate_parasitics -placement
report_scene_slack cts_tree
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count

# LEGALIZE AND SAVE
detailed_placement
require_legal_placement cts
estimate_parasitics -placement
report_scene_slack cts
report_clock_skew -clocks {clk hclk}
report_design_area
save_stage cts
