source flow/settings.tcl

# LIMITS
set utilization_pct [lmap offset {-1 1} { format %.1f [expr {100 * $target_utilization + $offset}] }] ;# within a point of the plan
set slvt_limit_pct 32.0              ;# share of cells
set hold_area_limit_pct 10.0         ;# share of cell area
set cell_count_range {24000 36000}   ;# the corrected plan of 30,000, within a fifth

set stage $::env(OWN_STAGE)
set report_file $::env(OWN_REPORT)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(OWN_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $report_file w]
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
    say [format "%-5s %-12s %s" [expr {$pass ? "PASS" : "FAIL"}] $name $text]
}

# CELLS BY KIND
# Fill, taps and decaps are physical only and count as no cell. Hold buffers
# carry the name that the repair gives them.
set cell_area 0.0
set cell_count 0
set slvt_count 0
set hold_area 0.0
set hold_count 0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE" || [string match DECAP* [$master getName]]} continue
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
    if {[regexp {^hold\d+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[regexp {^spare_\d+_} [$inst getName]]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

say "Own checks of [file tail $::env(OWN_DEF)] ($stage)"
if {$stage eq "floorplan"} {
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    lassign $utilization_pct low high
    judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.1f %% of a %.0f um2 core (%.0f um2 cells, %.0f um2 macros), %s to %s %% allowed" \
            $utilization $core_area $cell_area $macro_area $low $high]
} else {
    # Spare cells are no SLVT and no hold buffer, so both shares are also
    # given without them, and the cell count leaves them out.
    set slvt [expr {$cell_count ? 100.0 * $slvt_count / $cell_count : 0.0}]
    set hold [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 0.0}]
    set logic_count [expr {$cell_count - $spare_count}]
    set logic_area [expr {$cell_area - $spare_area}]
    set slvt_note ""
    set hold_note ""
    if {$spare_count} {
        set slvt_note [format " (%.1f %% of %d without spares)" [expr {100.0 * $slvt_count / $logic_count}] $logic_count]
        set hold_note [format " (%.2f %% of %.0f um2 without spares)" [expr {100.0 * $hold_area / $logic_area}] $logic_area]
    }
    judge slvt [expr {$slvt <= $slvt_limit_pct}] \
        [format "%.1f %% of %d cells are SLVT%s, at most %s %%" $slvt $cell_count $slvt_note $slvt_limit_pct]
    judge hold_buffers [expr {$hold < $hold_area_limit_pct}] \
        [format "%d hold buffers, %.1f um2, %.2f %% of %.0f um2 cell area%s, under %s %%" \
            $hold_count $hold_area $hold $cell_area $hold_note $hold_area_limit_pct]
    lassign $cell_count_range low high
    judge cell_count [expr {$logic_count >= $low && $logic_count <= $high}] \
        [format "%d placed cells, %d to %d allowed%s" $logic_count $low $high \
            [expr {$spare_count ? [format ", and %d spare cells (%.1f um2) apart" $spare_count $spare_area] : ""}]]
}
close $channel
if {$misses} {
    exit 1
}
