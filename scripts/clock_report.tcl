source flow/settings.tcl

# LIMITS
# Arrivals are midway between the early and late clock arrival, as sign-off
# counts them. Insertion is held to the late arrival. The edge window binds at
# the slow corner, where the neighbours' edge flops are balanced to it.
set insertion_limit 350
set skew_limit 80
set edge_window {280 320}
set edge_corner SS
set sram_lead 40
set sram_count 18
set shown_pins 5                     ;# pins named in a MISS line
if {[info exists ::env(CLOCK_LIMITS)]} {
    source $::env(CLOCK_LIMITS)
}

# PATH CLASSES
# Hold by class at the fast corner in both modes, setup by class at the slow
# corner in function mode.
set hold_corners {FF}
set setup_corners {SS}
set payload_first u_passthru.west_q
set payload_second u_passthru.east_q
set path_limit 1000000               ;# endpoints a search may return

set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set report_file $::env(CLOCK_REPORT)

# DESIGN AT ONE CORNER
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# The cases in tests/cases change the layout or the timer here.
if {[info exists ::env(CLOCK_CASE)]} {
    source $::env(CLOCK_CASE)
}

# OpenSTA names the graph walks all_fanout and all_fanin.
foreach {walk other} {get_fanout all_fanout get_fanin all_fanin} {
    if {[info commands $walk] eq ""} {
        interp alias {} $walk {} $other
    }
}

set channel [open $report_file w]
set misses 0
proc say {text} {
    global channel
    puts $text
    puts $channel $text
}
proc miss {text} {
    global misses
    incr misses
    say "MISS $text"
}

# Names the first few pins of a list and counts the rest.
proc miss_pins {what pins} {
    global shown_pins
    if {![llength $pins]} {
        return
    }
    set text "[llength $pins] $what: [join [lrange $pins 0 [expr {$shown_pins - 1}]] {, }]"
    if {[llength $pins] > $shown_pins} {
        append text ", and [expr {[llength $pins] - $shown_pins}] more"
    }
    miss $text
}

# {clock {early late}} of the rising edge of each clock that reaches a pin.
# Every line of the timer's report must have the form below. Any other line
# is kept in unparsed, so that a new form fails the report instead of hiding
# the pin.
set unparsed {}
proc clock_arrivals {pin} {
    global unparsed
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set number {-?[0-9]+(?:\.[0-9]+)?|---}
    set found {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq ""} continue
        if {![regexp "^\\((\\S+) (\\^|v)\\) r ($number):($number) f ($number):($number)\$" $line \
                -> clock edge early late]} {
            lappend unparsed "[get_full_name $pin] \"$line\""
            continue
        }
        if {$edge eq "^" && $early ne "---" && $late ne "---"} {
            dict set found $clock [list $early $late]
        }
    }
    return $found
}

proc instance_name {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

proc middle {times} {
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc average {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins of the registers behind (or ahead of) a group of ports. The
# walk also stops at clock gates and the lockup latch, which are no edge flops.
proc edge_registers {ports direction} {
    global register_clock_pins
    if {$direction eq "in"} {
        set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
        set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set clock_pins {}
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        set clock_pin [get_pins -quiet [instance_name $pin]/CLK]
        if {[llength $clock_pin] && [dict exists $register_clock_pins [get_full_name $clock_pin]]} {
            lappend clock_pins [get_full_name $clock_pin]
        }
    }
    return [lsort -unique $clock_pins]
}

proc clock_names {clocks} {
    expr {[llength $clocks] ? [join $clocks { and }] : "none"}
}

say "CLOCK REPORT $corner $mode"
say "Layout $::env(CLOCK_DEF), parasitics $::env(CLOCK_SPEF), constraints $::env(CLOCK_SDC)."
say "Times are in ps. An arrival is midway between the early and late arrival of the rising clock edge, and insertion is the late arrival."
say "Figures at the SRAMs rest on the macros' typical-only view and are estimates."
say ""

# SRAMS
set macros {}
set macro_clock_pins {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] ni $macro_masters} continue
    set name [get_full_name $inst]
    dict set macros $name 1
    set pin [get_pins -quiet $name/clk]
    if {[llength $pin]} {
        lappend macro_clock_pins $pin
    } else {
        miss "$name ([get_property $inst ref_name]) has no clk pin"
    }
}

if {$mode eq "func"} {

    # CLOCK PINS
    # Every edge-triggered register counts, found without a clock filter so
    # that a flop with no clock is seen too.
    set register_clock_pins {}
    set flop_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set register_clock_pins [get_full_name $pin] 1
        if {![dict exists $macros [instance_name $pin]]} {
            lappend flop_pins $pin
        }
    }

    set clock_times {clk {} hclk {}}
    set unclocked {}
    foreach pin $flop_pins {
        set found [clock_arrivals $pin]
        set clocks [dict keys $found]
        if {[llength $clocks] == 1 && [dict exists $clock_times $clocks]} {
            dict set clock_times $clocks [get_full_name $pin] [dict get $found $clocks]
        } else {
            lappend unclocked "[get_full_name $pin] ([clock_names $clocks])"
        }
    }

    set sram_times {}
    set sram_unclocked {}
    foreach pin $macro_clock_pins {
        set found [clock_arrivals $pin]
        if {[dict keys $found] eq "clk"} {
            dict set sram_times [get_full_name $pin] [dict get $found clk]
        } else {
            lappend sram_unclocked "[get_full_name $pin] ([clock_names [dict keys $found]])"
        }
    }

    say "CLOCK PINS"
    say [format "%-16s %6s %13s" kind found with_arrival]
    say [format "%-16s %6d %13d" flop [llength $flop_pins] \
        [expr {[dict size [dict get $clock_times clk]] + [dict size [dict get $clock_times hclk]]}]]
    say [format "%-16s %6d %13d" sram [llength $macro_clock_pins] [dict size $sram_times]]
    say [format "%-16s %6d" unparsed_lines [llength $unparsed]]
    miss_pins "flop clock pins without an arrival of clk or hclk alone (clocks found)" $unclocked
    miss_pins "SRAM clock pins without an arrival of clk alone (clocks found)" $sram_unclocked
    miss_pins "lines of the arrival report that do not parse" $unparsed
    if {[llength $macro_clock_pins] != $sram_count} {
        miss "[llength $macro_clock_pins] SRAM clock pins found, not $sram_count"
    }
    say ""

    # TREES
    say "TREES (insertion at most $insertion_limit, skew at most $skew_limit, judged at every corner)"
    say [format "%-5s %6s %5s %9s %7s %10s %10s %6s  %s" \
        clock flops srams earliest latest mean_flop insertion skew result]
    set clock_mean {}
    foreach clock {clk hclk} {
        set flop_times [dict get $clock_times $clock]
        set srams [expr {$clock eq "clk" ? $sram_times : {}}]
        if {![dict size $flop_times]} {
            miss "$clock reaches no flop"
            continue
        }
        set flop_middles [lmap times [dict values $flop_times] { middle $times }]
        set middles [concat $flop_middles [lmap times [dict values $srams] { middle $times }]]
        set lates [lmap times [concat [dict values $flop_times] [dict values $srams]] { lindex $times 1 }]
        set mean [average $flop_middles]
        set insertion [tcl::mathfunc::max {*}$lates]
        set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
        set pass [expr {$insertion <= $insertion_limit && $skew <= $skew_limit}]
        say [format "%-5s %6d %5d %9.1f %7.1f %10.1f %10.1f %6.1f  %s" \
            $clock [dict size $flop_times] [dict size $srams] \
            [tcl::mathfunc::min {*}$middles] [tcl::mathfunc::max {*}$middles] \
            $mean $insertion $skew [expr {$pass ? "pass" : "miss"}]]
        if {$insertion > $insertion_limit} {
            miss [format "%s insertion %.1f ps over %s ps" $clock $insertion $insertion_limit]
        }
        if {$skew > $skew_limit} {
            miss [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
        }
        dict set clock_mean $clock $mean
    }

    # Spare flops are sinks of the clk tree like any flop, and no port reaches them.
    set spare_pins [lsearch -all -inline -regexp [dict keys [dict get $clock_times clk]] {^spare_\d+_flop/}]
    if {[llength $spare_pins]} {
        set spare_middles [lmap pin $spare_pins { middle [dict get $clock_times clk $pin] }]
        say [format "Spare flops on clk: %d, counted in the clk tree above, at %.1f to %.1f ps" [llength $spare_pins] \
            [tcl::mathfunc::min {*}$spare_middles] [tcl::mathfunc::max {*}$spare_middles]]
    }
    say ""

    # EDGE FLOPS
    # The registers fed by the west inputs and those that drive the east
    # outputs and hdr_ready meet the neighbours' edge flops. The AHB port flops
    # on hclk are held to the same window.
    set groups {
        header_in   clk  in  {hdr_valid hdr_data[*] hdr_side[*]}
        hdr_ready   clk  out {hdr_ready}
        payload_in  clk  in  {pay_in[*]}
        payload_out clk  out {pay_out[*]}
        verdict     clk  out {vrd_valid vrd_data[*]}
        ahb_in      hclk in  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
        ahb_out     hclk out {hreadyout hresp hrdata[*]}
    }
    lassign $edge_window low high
    set judged [expr {$corner eq $edge_corner}]
    if {$judged} {
        say "EDGE FLOPS (window $low to $high, judged at $edge_corner, the specification's corner)"
    } else {
        say "EDGE FLOPS (window $low to $high judged at $edge_corner only; at $corner the figures are given for the neighbours' edge flops to match)"
    }
    say [format "%-11s %-5s %6s %9s %7s  %s" group clock flops earliest latest result]
    foreach {group clock direction patterns} $groups {
        set pins [edge_registers [get_ports $patterns] $direction]
        if {![llength $pins]} {
            miss "$group: no register found"
            continue
        }
        miss_pins "$group flops that are spares" [lsearch -all -inline -regexp $pins {^spare_\d+_}]
        set times {}
        set off_clock {}
        foreach pin $pins {
            if {[dict exists $clock_times $clock $pin]} {
                dict set times $pin [dict get $clock_times $clock $pin]
            } else {
                lappend off_clock $pin
            }
        }
        if {![dict size $times]} {
            miss_pins "$group flops without a $clock arrival" $off_clock
            continue
        }
        set middles [lmap value [dict values $times] { middle $value }]
        set early [tcl::mathfunc::min {*}$middles]
        set late [tcl::mathfunc::max {*}$middles]
        set outside [dict keys [dict filter $times script {pin value} {
            expr {[middle $value] < $low || [middle $value] > $high}
        }]]
        set result [expr {!$judged ? "given" : [llength $outside] ? "miss" : "pass"}]
        say [format "%-11s %-5s %6d %9.1f %7.1f  %s" $group $clock [llength $pins] $early $late $result]
        miss_pins "$group flops without a $clock arrival" $off_clock
        if {$judged} {
            miss_pins "$group flops outside $low to $high ps" \
                [lmap pin $outside { format "%s %.1f" $pin [middle [dict get $times $pin]] }]
        }
    }
    say ""

    # SRAM LEADS
    if {[dict exists $clock_mean clk] && [dict size $sram_times]} {
        set mean [dict get $clock_mean clk]
        say [format "SRAM CLOCK PINS (estimates, aimed %d ps ahead of the mean clk flop arrival of %.1f)" $sram_lead $mean]
        say [format "%-34s %7s %7s %8s %6s" pin early late arrival lead]
        set leads {}
        dict for {pin times} $sram_times {
            set lead [expr {$mean - [middle $times]}]
            lappend leads $lead
            say [format "%-34s %7.1f %7.1f %8.1f %6.1f" $pin {*}$times [middle $times] $lead]
        }
        say [format "SRAM lead %.1f to %.1f over %d pins (estimate)" \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [llength $leads]]
    } else {
        miss "no SRAM clock pin with an arrival to compare with the clk flops"
    }
    say ""
}

# SETUP AND HOLD BY PATH CLASS
# Each class takes the worst path into each endpoint from a search of its own,
# so an endpoint that paths of two classes reach counts in both.
proc class_paths {label args} {
    global path_limit kind delay
    set ends [find_timing_paths -path_delay $delay -group_path_count $path_limit \
        -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
    if {[llength $ends] >= $path_limit} {
        miss "$kind paths $label cut off at $path_limit endpoints"
    }
    return $ends
}

proc take_path {class end} {
    global class_ends worst endpoint_slack
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    dict set class_ends $class $finish 1
    if {![dict exists $endpoint_slack $finish] || $slack < [dict get $endpoint_slack $finish]} {
        dict set endpoint_slack $finish $slack
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $finish [get_full_name [get_property $end startpoint]]]
    }
}

set class_kinds {}
if {$corner in $hold_corners} {
    lappend class_kinds hold min
}
if {$corner in $setup_corners && $mode eq "func"} {
    lappend class_kinds setup max
}
foreach {kind delay} $class_kinds {
    set classes {
        port_input       measured
        port_output      measured
        register_to_sram estimate
        sram_to_register estimate
        shift            measured
        payload_stage    measured
        register_other   measured
    }
    say "[string toupper $kind] BY PATH CLASS ($corner, $mode; figures only, sign-off judges slack)"
    say "An endpoint counts in every class whose paths reach it. Shift paths run from a register to the SI pin of the next scan flop."
    set class_ends {}
    set worst {}
    set endpoint_slack {}

    set register_starts {}
    set sram_starts {}
    foreach pin [all_registers -clock_pins] {
        if {[dict exists $macros [instance_name $pin]]} {
            lappend sram_starts $pin
        } else {
            lappend register_starts $pin
        }
    }

    foreach end [class_paths "from the inputs" -from [all_inputs -no_clocks]] {
        take_path port_input $end
    }
    foreach end [class_paths "to the outputs" -to [all_outputs]] {
        if {![get_property [get_property $end startpoint] is_port]} {
            take_path port_output $end
        }
    }
    foreach end [class_paths "from the SRAMs" -from $sram_starts] {
        set finish [get_property $end endpoint]
        if {[get_property $finish is_port]} continue
        if {[dict exists $macros [instance_name $finish]]} {
            take_path register_to_sram $end
        } else {
            take_path sram_to_register $end
        }
    }

    # Shift paths end on the SI pin of a scan flop and start at a register,
    # the lockup latch included. A scan_in port into the head of a chain is a
    # port input, and the last flop of a chain into scan_out a port output.
    foreach end [class_paths "from the registers" -from $register_starts] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[get_property $finish is_port]} continue
        set start_inst [instance_name $start]
        set finish_inst [instance_name $finish]
        if {[dict exists $macros $finish_inst]} {
            take_path register_to_sram $end
        } elseif {[get_property $finish lib_pin_name] eq "SI"
                  && [string match $scan_cell_prefix* [get_property [$finish instance] ref_name]]} {
            take_path shift $end
        } elseif {[string first "$payload_first\[" $start_inst] == 0
                  && [string first "$payload_second\[" $finish_inst] == 0} {
            take_path payload_stage $end
        } else {
            take_path register_other $end
        }
    }

    # The worst path into every endpoint must lie in some class.
    set all_ends [class_paths "to every endpoint"]
    set outside {}
    set all_slacks {}
    foreach end $all_ends {
        set finish [get_full_name [get_property $end endpoint]]
        set slack [get_property $end slack]
        lappend all_slacks $slack
        if {![dict exists $endpoint_slack $finish] || $slack < [dict get $endpoint_slack $finish] - 0.001} {
            lappend outside [format "%s %.1f from %s" $finish $slack [get_full_name [get_property $end startpoint]]]
        }
    }

    say [format "%-16s %9s %8s %-8s  %-40s %s" class endpoints worst basis endpoint startpoint]
    set empty {}
    foreach {class basis} $classes {
        if {![dict exists $worst $class]} {
            lappend empty $class
            continue
        }
        lassign [dict get $worst $class] slack finish start
        say [format "%-16s %9d %8.1f %-8s  %-40s %s" $class [dict size [dict get $class_ends $class]] \
            $slack $basis $finish $start]
    }
    if {[llength $all_slacks]} {
        say [format "%-16s %9d %8.1f" all [llength $all_ends] [tcl::mathfunc::min {*}$all_slacks]]
    }
    miss_pins "$kind endpoints whose worst path lies in no class" $outside
    miss_pins "path classes without an endpoint" $empty
    say ""
}

if {![llength $class_kinds] && $mode ne "func"} {
    miss "nothing to report for $mode at $corner"
}

if {$misses} {
    say "CLOCK FAIL $corner $mode: $misses misses"
    close $channel
    exit 1
}
say "CLOCK PASS $corner $mode"
close $channel
