source flow/settings.tcl

set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs libs macro_libs
    read_lef -tech $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef -library $lef
    }
    foreach lib [concat $libs(SS) $macro_libs] {
        read_liberty $lib
    }
}

# An object query in the constraints that finds nothing stops the stage, so a
# renamed register or port can never drop a constraint without notice.
proc read_constraints {file} {
    global rc_script
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query ::flow_$query
        proc $query {args} [format {
            set found [::flow_%s {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint query matches nothing: %s $args"
            }
            return $found
        } $query $query]
    }
    set failed [catch {read_sdc $file} message]
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename $query {}
        rename ::flow_$query $query
    }
    if {$failed} {
        error $message
    }
    source $rc_script
}

# check_setup only warns, so its report is read back and any finding ends the stage.
proc require_clean_setup {stage} {
    global build_dir
    set report $build_dir/$stage.check_setup.rpt
    check_setup -verbose > $report
    set text [string trim [read [set channel [open $report]]]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "check_setup found unconstrained or unclocked logic, see $report"
    }
}

proc require_legal_placement {stage} {
    global build_dir
    set report $build_dir/$stage.check_placement.rpt
    if {[catch {check_placement -verbose -report_file_name $report} message]} {
        error "illegal placement after $stage: $message"
    }
}

# Every macro must be fixed inside the core, on the manufacturing grid and clear of
# the others, or the stage stops.
proc require_legal_macros {stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed after $stage"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core after $stage"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            error "macro $name is off the manufacturing grid after $stage"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and $other overlap after $stage"
            }
        }
        lappend boxes $name $box
    }
}

proc require_power_grid {args} {
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net {*}$args} message]} {
            error "supply $net is not joined: $message"
        }
    }
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}
