source flow/scenes.tcl

load_stage $build_dir/dplace.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock M5-M7

# TREE SETTINGS
set root_buffer BUFx24_ASAP7_75t_L
set tree_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set delay_buffer BUFx12_ASAP7_75t_L
set trim_buffer BUFx2_ASAP7_75t_L
set skew_limit 30                    ;# ps at SS, flops of one clock
set tree_target 278                  ;# ps, mean flop arrival at SS before the SRAM drivers
set hclk_target 295                  ;# ps, mean hclk flop arrival at SS before routing
set sram_lead 40                     ;# ps ahead of the mean flop arrival at SS
set routing_drift 14                 ;# ps that routing adds to the flops and not to the SRAM drivers
set sram_window 6                    ;# ps either side of the aim
set sram_driver_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set sram_driver_delay 15             ;# ps at SS of the fastest driver into one macro pin
set sram_stage_cell BUFx2_ASAP7_75t_L
set sram_stage_delay 20              ;# ps at SS of one delay buffer
set sram_stages 10                   ;# most delay buffers ahead of one driver
set wire_delay 0.1                   ;# ps per um from the tap to the driver, estimated
set wire_penalty 0.2                 ;# ps of cost per um from the tap to the driver
set macros_per_net 3

# HOLD SETTINGS
# Global routing repairs hold again with its own margin, so this pass only
# takes the bulk of the misses off the placement estimate.
set hold_margin 5
set hold_buffer_percent 10

# A speed grade may aim its tree otherwise.
if {[info exists ::env(FLOW_LATE_SETTINGS)]} {
    source $::env(FLOW_LATE_SETTINGS)
}

# Midway between early and late clock arrival at each pin, in one scene. A pin
# without an arrival of the clock stops the stage, since a tree aimed at a mean
# that leaves it out would be wrong for it.
proc clock_arrivals {clock scene pins {kind middle}} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
            error "no $clock arrival at [get_full_name $pin] in $scene: [string trim $text]"
        }
        dict set found [get_full_name $pin] [expr {$kind eq "late" ? $late : ($early + $late) / 2}]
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
    if {![llength $pins]} {
        error "$clock reaches no flop"
    }
    set arrivals [dict values [clock_arrivals $clock func_SS $pins]]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Every register clock pin must be on one of the two trees.
proc require_clocked_registers {} {
    global macro_masters
    set clocked {}
    foreach clock {clk hclk} {
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            dict set clocked [get_full_name $pin] 1
        }
    }
    set missing {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![dict exists $clocked [get_full_name $pin]]
            && [get_property [$pin instance] ref_name] ni $macro_masters} {
            lappend missing [get_full_name $pin]
        }
    }
    if {[llength $missing]} {
        error "[llength $missing] register clock pins on neither clock: [lrange $missing 0 4]"
    }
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
# tree that came out short gets buffers ahead of its root: whole ones while
# they bring the mean nearer the target, then one small buffer if that
# helps. The SRAM drivers and routing add some 20 ps to clk later, so its
# target lies below the middle of the window. The hclk tree is small and
# fast, so it takes most of its insertion from these buffers.
proc add_root_delay {port cell index} {
    global block
    set root_net [[[$block findBTerm $port] getNet] getName]
    set buffer [insert_buffer -buffer_cell $cell -net $root_net -buffer_name ${port}_delay_$index \
        -net_name ${port}_delayed_$index]
    estimate_parasitics -placement
    return [get_full_name $buffer]
}

proc pad_root {port target limit} {
    global delay_buffer trim_buffer
    set mean [mean_flop_arrival $port]
    puts [format "CTS %s mean flop arrival at SS %.1f ps" $port $mean]
    set step 20.0                    ;# ps, first guess of one delay buffer at SS
    set added 0
    while {$added < $limit && abs($mean + $step - $target) < abs($mean - $target)} {
        add_root_delay $port $delay_buffer [incr added]
        set previous $mean
        set mean [mean_flop_arrival $port]
        set step [expr {$mean - $previous}]
        puts [format "CTS %s root delay %d, mean flop arrival at SS %.1f ps" $port $added $mean]
    }
    if {$mean < $target - $step / 4} {
        add_root_delay $port $trim_buffer [incr added]
        set mean [mean_flop_arrival $port]
        puts [format "CTS %s root delay %d (trim), mean flop arrival at SS %.1f ps" $port $added $mean]
    }
    return $mean
}

# PREDICTED PADDING
# A layout whose settings give the drift from this step to the routed tree
# chooses the padding by the routed edge flops and insertion that it
# predicts: delay buffers while the smallest margin grows, then the trim
# buffer, if any, that leaves the largest margin. A trim is tried in place
# and taken out again when another does better.
proc edge_clock_pins {clock} {
    global edge_inputs edge_outputs
    set registers {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set registers [get_full_name $pin] $pin
    }
    set found {}
    foreach pin [concat [get_fanout -from [get_ports $edge_inputs] -endpoints_only -flat] \
        [get_fanin -to [get_ports $edge_outputs] -startpoints_only -flat]] {
        if {[get_property $pin is_port]} continue
        set name [get_full_name $pin]
        set clock_pin [string range $name 0 [expr {[string last / $name] - 1}]]/CLK
        if {[dict exists $registers $clock_pin]} {
            dict set found $clock_pin [dict get $registers $clock_pin]
        }
    }
    if {![dict size $found]} {
        error "no edge flop of $clock found"
    }
    dict values $found
}

# The drift may be given apart for the earliest edge flop, the latest edge
# flop and insertion, since routing can widen their spread.
proc predicted_margin {clock drift label} {
    global edge_pins flop_pins edge_window insertion_limit
    lassign $drift early_drift late_drift insertion_drift
    if {$late_drift eq ""} {
        set late_drift $early_drift
    }
    if {$insertion_drift eq ""} {
        set insertion_drift $late_drift
    }
    set middles [dict values [clock_arrivals $clock func_SS $edge_pins]]
    set early [expr {[tcl::mathfunc::min {*}$middles] + $early_drift}]
    set late [expr {[tcl::mathfunc::max {*}$middles] + $late_drift}]
    set insertion [expr {[tcl::mathfunc::max {*}[dict values [clock_arrivals $clock func_SS $flop_pins late]]] + $insertion_drift}]
    lassign $edge_window low high
    set margin [tcl::mathfunc::min [expr {$early - $low}] [expr {$high - $late}] [expr {$insertion_limit - $insertion}]]
    puts [format "CTS %s %s: routed edge flops predicted at %.1f to %.1f ps, insertion %.1f ps, margin %.1f ps" \
        $clock $label $early $late $insertion $margin]
    return $margin
}

proc remove_root_delay {name} {
    set block [ord::get_db_block]
    set buffer [$block findInst $name]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $input_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
}

proc pad_root_predicted {port limit} {
    global delay_buffer trim_buffers tree_drift edge_pins flop_pins macro_masters
    set edge_pins [edge_clock_pins $port]
    set flop_pins {}
    foreach pin [all_registers -clock $port -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] ref_name] ni $macro_masters} {
            lappend flop_pins $pin
        }
    }
    set margin [predicted_margin $port $tree_drift "no root delay"]
    set added 0
    while {$added < $limit} {
        set buffer [add_root_delay $port $delay_buffer [incr added]]
        set next [predicted_margin $port $tree_drift "root delay $added"]
        if {$next <= $margin} {
            remove_root_delay $buffer
            incr added -1
            break
        }
        set margin $next
    }
    set best {}
    dict for {cell extra} $trim_buffers {
        set buffer [add_root_delay $port $cell [incr added]]
        set next [predicted_margin $port [lmap drift $tree_drift { expr {$drift + $extra} }] "root delay $added (trim $cell)"]
        remove_root_delay $buffer
        incr added -1
        if {$next > $margin} {
            set margin $next
            set best $cell
        }
    }
    if {$best ne ""} {
        add_root_delay $port $best [incr added]
    }
    set mean [mean_flop_arrival $port]
    puts [format "CTS %s %d root delays%s, mean flop arrival at SS %.1f ps, predicted margin %.1f ps" \
        $port $added [expr {$best ne "" ? " with trim $best" : ""}] $mean $margin]
    return $mean
}

require_clocked_registers
if {[info exists root_padding] && $root_padding eq "predicted"} {
    set mean [pad_root_predicted clk 10]
} else {
    set mean [pad_root clk $tree_target 10]
}
pad_root hclk $hclk_target 20

# SRAM CLOCK TAPS
# A macro clock pin loads 25 fF, as much as fifty flops, so each macro gets a
# driver of its own at the pin. The driver is fed from a tree net that is
# early enough, and delay buffers ahead of the driver then bring the pin to
# the aim: a whole buffer for a large error, a driver size for a small one.
# Each change is measured before the next.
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

proc sram_error {inst_name} {
    global aim
    set pin [get_pins $inst_name/clk]
    expr {[dict get [clock_arrivals clk func_SS $pin] [get_full_name $pin]] - $aim}
}

# The last delay buffer stands right ahead of the driver: the driver takes
# its input net back, and the buffer and its output net go.
proc remove_stage {name driver} {
    set block [ord::get_db_block]
    set stage [$block findInst $name]
    set input_net [[$stage findITerm A] getNet]
    set output_net [[$stage findITerm Y] getNet]
    set driver_input [$driver findITerm A]
    $driver_input disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $output_net
    $driver_input connect $input_net
}

proc place_of {iterm} {
    global dbu
    lassign [$iterm getAvgXY] ok x y
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

set aim [expr {$mean - $sram_lead + $routing_drift}]
set fastest [expr {[llength $sram_driver_sizes] - 1}]
set sram_index 0
dict for {inst_name root} $sram_pins {
    set iterm [[$block findInst $inst_name] findITerm clk]
    $iterm connect [$block findNet $root]
    set driver [insert_buffer -buffer_cell [lindex $sram_driver_sizes $fastest] -load_pins [list $inst_name/clk] \
        -location [place_of $iterm] -buffer_name sram_clk_$sram_index -net_name sram_clk_$sram_index]
    dict set sram_drivers $inst_name [get_full_name $driver]
    dict set driver_size $inst_name $fastest
    incr sram_index
}

set taps {}
foreach root [lsort -unique [dict values $sram_pins]] {
    set pins [tree_taps $root]
    set arrivals [clock_arrivals clk func_SS [lmap tap $pins { get_pins [lindex $tap 0] }]]
    dict set taps $root [lmap tap $pins arrival [dict values $arrivals] { list {*}$tap $arrival }]
}

# A tap counts when its arrival leaves room for the first delay buffer and
# the fastest driver. Among those the one that needs the fewest further
# buffers and the shortest wire wins. The first delay buffer stands at the
# tap, so the tree net sees only its input, and it drives the wire to the
# macro. No tree net takes more than a few macros.
proc best_tap {root x0 y0 latest} {
    global taps taken macros_per_net wire_delay wire_penalty
    set best {}
    foreach tap [dict get $taps $root] {
        lassign $tap pin net x y arrival
        if {$net eq $root || [string match sram_* $net]} continue
        if {[dict exists $taken $net] && [dict get $taken $net] >= $macros_per_net} continue
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        set wait [expr {$latest - $arrival - $wire_delay * $distance}]
        set cost [expr {($wait >= 0 ? $wait : -4 * $wait) + $wire_penalty * $distance}]
        if {![llength $best] || $cost < [lindex $best 0]} {
            set best [list $cost $net $x $y $arrival]
        }
    }
    return $best
}

set taken {}
dict for {inst_name root} $sram_pins {
    set driver [$block findInst [dict get $sram_drivers $inst_name]]
    lassign [place_of [$driver findITerm A]] bx by
    lassign [best_tap $root $bx $by [expr {$aim - $sram_driver_delay - $sram_stage_delay}]] cost net x y arrival
    set driver_input [$driver findITerm A]
    $driver_input disconnect
    $driver_input connect [$block findNet $net]
    set stage [insert_buffer -buffer_cell $sram_stage_cell -load_pins [list [get_full_name $driver]/A] \
        -location [list $x $y] -buffer_name sram_delay_$sram_index -net_name sram_delayed_$sram_index]
    incr sram_index
    dict set delay_stages $inst_name [list [get_full_name $stage]]
    dict set tap_of $inst_name [list $net $arrival]
    dict incr taken $net
}
estimate_parasitics -placement

# The aim follows the mean flop arrival, which the new loads move a little.
for {set round 1} {$round <= 16} {incr round} {
    set aim [expr {[mean_flop_arrival clk] - $sram_lead + $routing_drift}]
    set changed 0
    dict for {inst_name root} $sram_pins {
        set error [sram_error $inst_name]
        if {abs($error) <= $sram_window} continue
        set driver [$block findInst [dict get $sram_drivers $inst_name]]
        set size [dict get $driver_size $inst_name]
        set stages [dict get $delay_stages $inst_name]
        if {$error < -0.6 * $sram_stage_delay && [llength $stages] < $sram_stages} {
            set stage [insert_buffer -buffer_cell $sram_stage_cell -load_pins [list [get_full_name $driver]/A] \
                -location [place_of [$driver findITerm A]] \
                -buffer_name sram_delay_$sram_index -net_name sram_delayed_$sram_index]
            incr sram_index
            dict lappend delay_stages $inst_name [get_full_name $stage]
        } elseif {$error < 0 && $size > 0} {
            dict set driver_size $inst_name [incr size -1]
        } elseif {$error > 0 && $size < $fastest} {
            dict set driver_size $inst_name [incr size]
        } elseif {$error > 0 && $error < 0.6 * $sram_stage_delay} {
            continue
        } elseif {$error > 0 && [llength $stages] > 1} {
            remove_stage [lindex $stages end] $driver
            dict set delay_stages $inst_name [lrange $stages 0 end-1]
        } elseif {$error > 0} {
            # Nothing left to take out: the first delay buffer moves to an
            # earlier tap, and stands at it as before.
            set first [$block findInst [lindex $stages 0]]
            lassign [place_of [$first findITerm A]] x0 y0
            lassign [dict get $tap_of $inst_name] old_net old_arrival
            set new [best_tap $root $x0 $y0 [expr {$old_arrival - $error}]]
            if {[lindex $new 1] eq $old_net} continue
            set first_input [$first findITerm A]
            $first_input disconnect
            $first_input connect [$block findNet [lindex $new 1]]
            $first setLocation [expr {round([lindex $new 2] * $dbu)}] [expr {round([lindex $new 3] * $dbu)}]
            dict incr taken $old_net -1
            dict incr taken [lindex $new 1]
            dict set tap_of $inst_name [list [lindex $new 1] [lindex $new 4]]
        } else {
            continue
        }
        $driver swapMaster [[ord::get_db] findMaster [lindex $sram_driver_sizes [dict get $driver_size $inst_name]]]
        puts [format "CTS round %d %s %+.1f ps: %d delay buffers, driver %s, tap %s" $round $inst_name $error \
            [llength [dict get $delay_stages $inst_name]] [[$driver getMaster] getName] [lindex [dict get $tap_of $inst_name] 0]]
        incr changed
    }
    if {!$changed} break
    estimate_parasitics -placement
}

dict for {inst_name root} $sram_pins {
    set driver [$block findInst [dict get $sram_drivers $inst_name]]
    puts [format "CTS %s: %s after %d delay buffers, %+.1f ps from the aim of %.1f ps" $inst_name \
        [[$driver getMaster] getName] [llength [dict get $delay_stages $inst_name]] [sram_error $inst_name] $aim]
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
