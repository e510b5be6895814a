source flow/common.tcl

set func_sdc $::env(FLOW_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)
set modes [list func $func_sdc shift $shift_sdc]

# CLOCK WIRES
# The tree is routed on M5 to M7 with twice the width and spacing, so its
# estimate follows M5 instead of the platform's average of all layers.
set clock_rule CLOCK_2W2S
set clock_rule_layers M5:M7
set clock_estimate_layer M5

# Hold repair may also use the kit's delay cells, which the placement stages bar.
# HB1xp67 gives the least delay for its area, and the repair stacked it two or
# three deep at most ports, so it is left out.
set hold_cells {HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# LIBERTY
# Setup is judged at SS and hold at SS and FF, each in both modes, so that the
# shift paths get their hold repair in the same pass as the functional ones.
foreach corner {SS FF} {
    foreach lib $libs($corner) {
        read_liberty $lib
    }
}
foreach lib $macro_libs {
    read_liberty $lib
}

# One call per stage: read the saved database, build the four scenes and read
# each mode's constraints into its own mode.
proc load_stage {odb} {
    global libs macro_libs modes dont_use_cells hold_cells
    read_db $odb
    dict for {mode sdc} $modes {
        set_mode $mode
    }
    dict for {mode sdc} $modes {
        foreach corner {SS FF} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $libs($corner) $macro_libs]
        }
    }
    read_mode_constraints
    set_dont_use $dont_use_cells
    unset_dont_use [get_lib_cells $hold_cells]
}

proc read_mode_constraints {} {
    global modes clock_estimate_layer
    dict for {mode sdc} $modes {
        set_mode $mode
        read_constraints $sdc
    }
    set_mode func
    set_wire_rc -clock -layer $clock_estimate_layer
}

# Worst and total slack of every scene, for the stage logs and the run records
proc report_scene_slack {stage} {
    global build_dir modes
    set channel [open $build_dir/$stage.slack.rpt w]
    dict for {mode sdc} $modes {
        foreach corner {SS FF} {
            set scene ${mode}_$corner
            set line [format "%-9s setup %8.1f %10.1f  hold %8.1f %10.1f" $scene \
                [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
                [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
