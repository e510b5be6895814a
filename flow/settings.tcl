set design_name cft

# PLATFORM
if {[info exists ::env(FLOW_HOME)]} {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
} else {
    set platform_dir /opt/orfs/flow/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram_256x64 fakeram7_256x32}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl

# LIBERTY BY CORNER
# LVT carries the design and SLVT is allowed on the critical stages only.
set vt_flavors {LVT SLVT}
foreach corner {SS TT FF} {
    set libs($corner) {}
    foreach vt $vt_flavors {
        foreach group {AO INVBUF OA SIMPLE} {
            lappend libs($corner) {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib.gz]
        }
        lappend libs($corner) $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
}

# SYNTHESIS
# DFFHQx4 is the only flop with a Q pin and has no scan twin, so only DFFHQNx* is
# mapped. The weakest sizes are barred as in the kit's flow to ease congestion.
set dont_use_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
    SDF* ICG* DHL* DLL*
}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# FLOORPLAN
set site asap7sc7p5t
set die_size {}                      ;# um, a slot that the chip fixes; empty sizes the die by utilization
set target_utilization 0.52
set aspect_ratio 1.5
set core_margin 1.08                 ;# four rows between the die edge and the rows
set macro_channel 5.0                ;# shared pin channel of a macro pair
set channel_limits {}                ;# um, least and most channel that the row budget takes
set channel_rows 0                   ;# um of whole-site rows that each pair channel must keep
set macro_halo 0.54                  ;# rows kept off every macro edge
set backend_place row                ;# row, or pair: side by side in the band
set backend_pair_center {}           ;# um, middle of the shared channel; empty places it by the rows
set pin_sequence {}                  ;# each edge's pin order to keep, from scripts/pin_sequence.py
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# POWER GRID
set rail_width 0.018
set m9_strap_width 0.5
set m9_strap_spacing 1.0
set m9_strap_pitch 3.0
set m9_strap_offset 0.54
set m8_strap_width 0.6                ;# under the 0.64 um limit on the M6 landing of each stacked via
set m8_strap_spacing 1.8
set m8_strap_pitch 6.0
set m8_strap_offset 1.0
set m5_strap_width 0.12
set m5_strap_spacing 0.24
set m5_strap_pitch 2.16
set m5_strap_offset 0.5

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L

# SCAN
set scan_chain_count 16
set scan_cell_prefix SDFH
set lockup_cell DLLx1_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# A derivative layout sets its own values last.
if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
}
