# FLOORPLAN
# The chip's slot of 2,264 sites by 680 rows. The eight row macros take
# 100.32 um of the 120.096 um core, so a pair channel may take 4.644 to
# 4.944 um: one site is lost at a halo edge, and 3.5 um of whole-site rows
# must stay for the straps and the hold buffers.
set die_size {122.256 183.600}
set aspect_ratio 1.502
set target_utilization 0.578
set macro_channel 4.944
set channel_limits {4.644 4.944}
set channel_rows 3.5
set backend_place pair
set pin_sequence compact/pin_sequence.txt

# POWER GRID
# The same power in a smaller band, and the worst drop lies at clock buffers
# in the row channels, whose rails reach M9 through single stacked vias. The
# densest M9 that the kit allows, 0.5 um straps 0.5 um apart, halves the rail
# stretch between straps and gives each net about two straps in every channel.
set m9_strap_spacing 0.5
set m9_strap_pitch 2.0
