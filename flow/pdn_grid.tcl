set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row and M9 straps along the die, joined by single
# stacked vias so that little of M3 to M7 is lost under the straps. Their pitch
# leaves no gap wider than a macro channel, so the short rails between paired
# macros reach both nets. The block pins are the M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing $m9_strap_spacing \
    -pitch $m9_strap_pitch -offset $m9_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1

# MACRO GRID
# The SRAM supply pins are M4 bars along the macro. M5 straps over each macro pick
# them up, M8 straps cross the macro above them and meet the M9 straps. M8 stays
# over the macros, where no rail runs beneath it.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid sram -layer M8 -width $m8_strap_width -spacing $m8_strap_spacing \
    -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114
