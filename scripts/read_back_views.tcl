source flow/settings.tcl
package require json

# One part a session: the abstract and the DEF in openroad, or one Liberty view,
# or the routed netlist at one corner, in sta. Each part writes its facts, one to
# a line, and scripts/read_back_views.py compares them.
set part $::env(READ_BACK_PART)
set facts [open $::env(READ_BACK_FACTS) w]

proc fact {args} {
    puts $::facts [join $args " "]
}

proc require_file {path} {
    if {![file isfile $path]} {
        error "missing file $path"
    }
    return $path
}

# CONDITIONS OF THE TIMING COMPARISON
# 40 ps lies on every slew axis of the views, so the view's side needs no
# interpolation along slew. The load is the constraints' own 4 fF. The derate is
# the chip's, the same 5% as the block's.
set input_slew 40
set output_load 4
set derate 0.05

set timing_items {
    clk  hdr_valid setup
    clk  hdr_valid hold
    clk  hdr_ready late
    clk  hdr_ready early
    hclk hsel      setup
    hclk hsel      hold
    hclk hreadyout late
    hclk hreadyout early
}

# Values come from the worst path of one check, with the port's external delay
# at 0 and no clock uncertainty. Setup and hold are the constraints at the
# input's pin, late and early the clock-to-output times at the output's pin.
# A check with no path gives none, which the comparison fails.
proc measure {clock port kind edge} {
    switch $kind {
        setup { set found [find_timing_paths -${edge}_from [get_ports $port] -path_delay max] }
        hold { set found [find_timing_paths -${edge}_from [get_ports $port] -path_delay min] }
        late { set found [find_timing_paths -${edge}_to [get_ports $port] -path_delay max] }
        early { set found [find_timing_paths -${edge}_to [get_ports $port] -path_delay min] }
        default { error "unknown kind $kind" }
    }
    # The next search frees these path ends, so each is read here and kept no longer.
    set worst ""
    foreach end $found {
        set end_clock [get_property $end endpoint_clock]
        if {$end_clock eq "NULL" || $end_clock eq "" || [get_name $end_clock] ne $clock} continue
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return none
    }
    set period [get_property [get_clocks $clock] period]
    switch $kind {
        setup - late { return [expr {$period - $worst}] }
        hold { return [expr {-$worst}] }
        early { return $worst }
    }
}

proc measure_items {} {
    foreach {clock port kind} $::timing_items {
        foreach edge {rise fall} {
            set value [measure $clock $port $kind $edge]
            fact arc $clock $port $kind $edge [expr {$value eq "none" ? $value : [format %.2f $value]}]
        }
    }
}

# Earliest and latest rising arrival at the clock's registers and macro pins,
# with any latency that a view states inside itself.
proc clock_latency {clock} {
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
    set rising [string first "rise -> rise" $text]
    if {$rising < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} \
        [string range $text $rising end] -> early late]} {
        error "report_clock_latency for $clock did not parse:\n$text"
    }
    return [list $early $late]
}

proc port_range {port} {
    if {[regexp {\[(\d+):(\d+)\]$} [$port bus_name] -> msb lsb]} {
        return $msb:$lsb
    }
    return -
}

proc set_port_conditions {} {
    foreach {clock port kind} $::timing_items {
        if {$kind in {setup hold}} {
            unset_input_delay [get_ports $port]
            set_input_delay -clock $clock 0 [get_ports $port]
        } else {
            unset_output_delay [get_ports $port]
            set_output_delay -clock $clock 0 [get_ports $port]
        }
    }
    set_clock_uncertainty 0 [all_clocks]
    set_input_transition $::input_slew [all_inputs]
    set_load $::output_load [all_outputs]
}

# ABSTRACT AND DEF
proc layout_part {} {
    global tech_lef cell_lefs macro_lefs design_name
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    read_lef -library [require_file $::env(READ_BACK_LEF)]
    read_def [require_file $::env(READ_BACK_DEF)]

    set block [ord::get_db_block]
    fact units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    fact die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                fact def_pin $name [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }

    set master [[ord::get_db] findMaster $design_name]
    if {$master eq "NULL"} {
        error "the abstract has no macro $design_name"
    }
    set origin [$master getOrigin]
    fact lef_size [lindex $origin 0] [lindex $origin 1] [$master getWidth] [$master getHeight]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                fact lef_pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        fact lef_obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
        fact chain $chain {*}[trace_chain $block $chain]
    }
}

# SCAN CHAINS
# Back from scan_out through flops (SI), lockup latches (D), buffers and
# inverters (A) to the scan input that feeds the chain.
proc trace_chain {block chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    if {$bterm eq "NULL"} {
        error "no port scan_out\[$chain\]"
    }
    set net [$bterm getNet]
    set flops 0
    set latch -
    set behind_latch 0
    for {set step 0} {$step < 100000} {incr step} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                if {$latch ne "-"} {
                    set behind_latch [expr {$flops - $behind_latch}]
                }
                return [list [$bterm getName] $flops $latch $behind_latch]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan chain $chain: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            SDFH* {
                incr flops
                set input SI
            }
            DLL* {
                set latch [$inst getName]
                set behind_latch $flops
                set input D
            }
            BUF* - HB* - INV* {
                set input A
            }
            default {
                error "scan chain $chain stops at [$inst getName] ($master)"
            }
        }
        set net [[$inst findITerm $input] getNet]
        if {$net eq "NULL"} {
            error "scan chain $chain: [$inst getName]/$input is open"
        }
    }
    error "scan chain $chain does not end"
}

# LIBERTY VIEW
# The view is used as a chip would use it: an instance in a top of its own,
# with the chip's derate on its delay arcs.
proc liberty_part {} {
    global design_name derate
    read_liberty [require_file $::env(READ_BACK_LIBERTY)]
    set cells [get_lib_cells -quiet */$design_name]
    if {[llength $cells] != 1} {
        error "the view holds no cell $design_name"
    }
    set cell [lindex $cells 0]

    set ports {}
    foreach port [get_lib_pins -of_objects $cell] {
        if {[$port is_bus_bit]} continue
        set direction [get_property $port direction]
        fact port [get_name $port] $direction [port_range $port] [get_property $port is_clock]
        dict set ports [get_name $port] [list $direction [port_range $port]]
    }

    foreach arcs [$cell timing_arc_sets] {
        set from [$arcs from]
        set from [expr {$from eq "NULL" ? "-" : [get_name $from]}]
        set timing [expr {[$arcs sdf_cond] eq "" ? "late" : "early"}]
        fact kind [string map {" " _} [$arcs role]] $from [get_name [$arcs to]] $timing
    }

    set top ${design_name}_user
    set wrapper [file join $::env(READ_BACK_WORK) $top.v]
    set channel [open $wrapper w]
    puts $channel "module $top ([join [dict keys $ports] {, }]);"
    dict for {name info} $ports {
        lassign $info direction range
        set width [expr {$range eq "-" ? "" : "\[$range\] "}]
        puts $channel "  $direction $width$name;"
    }
    set connections [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }]
    puts $channel "  $design_name u_block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design $top

    # The views are in ps, the design's clock list in ns.
    set design [json::json2dict [read [set channel [open design.json]]]]
    close $channel
    foreach clock [dict get $design clocks] {
        set port [dict get $clock port]
        create_clock -name $port -period [expr {[dict get $clock period_ns] * 1000.0}] [get_ports $port]
    }
    set_propagated_clock [all_clocks]
    set_timing_derate -early [expr {1.0 - $derate}] -cell_delay
    set_timing_derate -late [expr {1.0 + $derate}] -cell_delay
    set_port_conditions
    measure_items

    # The timer puts no derate on a view's internal latency, so the chip's own is
    # applied here, as it is to the view's delay arcs.
    foreach clock [all_clocks] {
        lassign [clock_latency [get_name $clock]] early late
        fact latency [get_name $clock] [format %.2f [expr {$early * (1.0 - $derate)}]] \
            [format %.2f [expr {$late * (1.0 + $derate)}]]
    }
}

# ROUTED DESIGN
proc read_routed_netlist {} {
    global libs macro_libs design_name
    foreach lib [concat $libs($::env(READ_BACK_CORNER)) $macro_libs] {
        read_liberty $lib
    }
    read_verilog [require_file $::env(READ_BACK_NETLIST)]
    link_design $design_name
}

proc read_routed_constraints {} {
    set ::clock_tree_built 1
    read_sdc [require_file $::env(READ_BACK_SDC)]
    foreach clock [all_clocks] {
        set sources [lmap source [get_property $clock sources] { get_full_name $source }]
        fact clock [get_name $clock] [get_property $clock period] {*}$sources
    }
}

proc routed_part {} {
    read_routed_netlist
    set top [[sta::top_instance] cell]
    set iterator [$top port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        fact port [get_name $port] [get_property $port direction] [port_range $port] -
    }
    $iterator finish
    read_routed_constraints

    # A load set after the parasitics is timed wrongly until they are read again,
    # so every port condition comes first.
    set_port_conditions
    read_spef [require_file $::env(READ_BACK_SPEF)]
    measure_items
    foreach clock [all_clocks] {
        lassign [clock_latency [get_name $clock]] early late
        fact latency [get_name $clock] [format %.2f $early] [format %.2f $late]
    }
}

# CONSTRAINTS AS TIMED
# The worst slacks of one mode, and how far the parasitics cover the nets.
proc constraints_part {} {
    read_routed_netlist
    read_routed_constraints
    read_spef [require_file $::env(READ_BACK_SPEF)]
    foreach delay {max min} {
        with_output_to_variable text [list report_worst_slack -$delay -digits 3]
        if {![regexp {worst slack \w+ (-?[0-9.]+)} $text -> slack]} {
            error "report_worst_slack -$delay did not parse: $text"
        }
        fact slack $delay $slack
    }

    # Drivers without parasitics are fine only where nothing loads their net.
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.} \
        $text -> unannotated pins partial]} {
        error "report_parasitic_annotation did not parse: $text"
    }
    set pins [string trim $pins]
    if {[llength $pins] != $unannotated} {
        error "report_parasitic_annotation listed [llength $pins] of $unannotated drivers"
    }
    set loaded 0
    foreach pin $pins {
        set net [get_nets -of_objects [get_pins $pin]]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs]} {
            incr loaded
        }
    }
    fact annotation $unannotated $partial $loaded
}

if {[catch {
    switch $part {
        layout { layout_part }
        liberty { liberty_part }
        routed { routed_part }
        constraints { constraints_part }
        default { error "unknown part $part" }
    }
    fact end
} message]} {
    puts "Error: $message"
    close $facts
    exit 1
}
close $facts
