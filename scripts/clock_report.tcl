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
if {[info exists ::env(CLOCK_LIMITS)]} {
    source $::env(CLOCK_LIMITS)
}

set corner $::env(CLOCK_CORNER)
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

# {pin {early late}} of the rising clock edge at each pin
proc arrivals {clock pins} {
    set head "($clock ^) r "
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -digits 3 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [get_full_name $pin] [list $early $late]
        }
    }
    return $found
}

proc middle {times} {
    expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

# Clock pins of the registers behind (or ahead of) a group of ports. The
# walk also stops at clock gates, which are no edge flops.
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
        set inst [get_property $pin full_name]
        set inst [string range $inst 0 [expr {[string last / $inst] - 1}]]
        set clock_pin [get_pins -quiet $inst/CLK]
        if {[llength $clock_pin] && [dict exists $register_clock_pins [get_full_name $clock_pin]]} {
            lappend clock_pins $clock_pin
        }
    }
    return [lsort -unique $clock_pins]
}

say "Clock arrivals at $corner, in ps. Arrivals are midway between early and late; insertion is the late arrival."
say "Figures at SRAM clock pins rest on the macros' typical-only view and are estimates."
say ""

# TREES
set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set macros {}
set macro_clock_pins {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $macro_masters} {
        lappend macros [get_full_name $inst]
        lappend macro_clock_pins {*}[get_pins [get_full_name $inst]/clk]
    }
}

foreach clock {clk hclk} {
    set flops {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        if {[get_full_name [$pin instance]] ni $macros} {
            lappend flops $pin
        }
    }
    set flop_times [arrivals $clock $flops]
    set sram_times [arrivals $clock $macro_clock_pins]
    if {![dict size $flop_times]} {
        miss "$clock reaches no flop"
        continue
    }
    set middles [lmap times [dict values $flop_times] { middle $times }]
    set lates [lmap times [dict values $flop_times] { lindex $times 1 }]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set all_middles [concat $middles [lmap times [dict values $sram_times] { middle $times }]]
    set all_lates [concat $lates [lmap times [dict values $sram_times] { lindex $times 1 }]]
    set skew [expr {[tcl::mathfunc::max {*}$all_middles] - [tcl::mathfunc::min {*}$all_middles]}]
    set insertion [tcl::mathfunc::max {*}$all_lates]
    say [format "%-5s %6d flops %3d SRAM pins  arrival %6.1f to %6.1f, mean %6.1f  insertion %6.1f  skew %5.1f" \
        $clock [dict size $flop_times] [dict size $sram_times] \
        [tcl::mathfunc::min {*}$all_middles] [tcl::mathfunc::max {*}$all_middles] $mean $insertion $skew]
    if {$insertion > $insertion_limit} {
        miss [format "%s insertion %.1f ps over %s ps" $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        miss [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
    dict set clock_mean $clock $mean
    dict set clock_flops $clock $flop_times
    dict set clock_srams $clock $sram_times
}
say ""

# EDGE FLOPS
# The registers fed by the west inputs and those that drive the east outputs
# and hdr_ready meet the neighbours' edge flops. The AHB port flops on hclk are
# held to the same window.
set groups {
    header_in   clk  in  {hdr_valid hdr_data[*] hdr_side[*]}
    payload_in  clk  in  {pay_in[*]}
    payload_out clk  out {pay_out[*]}
    verdict     clk  out {vrd_valid vrd_data[*]}
    ready       clk  out {hdr_ready}
    ahb_in      hclk in  {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}
    ahb_out     hclk out {hreadyout hresp hrdata[*]}
}
lassign $edge_window low high
set judged [expr {$corner eq $edge_corner}]
say [format "Edge flops%s" [expr {$judged ? ", window $low to $high ps" : ", not judged at this corner"}]]
foreach {group clock direction patterns} $groups {
    set pins [edge_registers [get_ports $patterns] $direction]
    set times [arrivals $clock $pins]
    if {![dict size $times]} {
        miss "$group: no register found"
        continue
    }
    set middles [lmap value [dict values $times] { middle $value }]
    set early [tcl::mathfunc::min {*}$middles]
    set late [tcl::mathfunc::max {*}$middles]
    say [format "  %-12s %5d flops  %6.1f to %6.1f" $group [dict size $times] $early $late]
    if {$judged && ($early < $low || $late > $high)} {
        set outside 0
        dict for {pin value} $times {
            set at [middle $value]
            if {$at < $low || $at > $high} {
                incr outside
                if {$outside <= 5} {
                    say [format "    %-60s %6.1f" $pin $at]
                }
            }
        }
        miss "$group: $outside flops outside $low to $high ps"
    }
}
say ""

# SRAM CLOCK PINS
say [format "SRAM clock pins (estimates), aimed %d ps ahead of the mean flop arrival" $sram_lead]
if {[dict exists $clock_srams clk]} {
    set mean [dict get $clock_mean clk]
    dict for {pin value} [dict get $clock_srams clk] {
        say [format "  %-48s %6.1f  lead %5.1f" $pin [middle $value] [expr {$mean - [middle $value]}]]
    }
}
say ""

if {$misses} {
    say "CLOCK FAIL $corner: $misses misses"
    close $channel
    exit 1
}
say "CLOCK PASS $corner"
close $channel
