# CLOCK TREE
# The padding ahead of the clk root is chosen by the routed edge flops and
# insertion that it predicts, as in Release 2.1, so that the edge flops stay
# as far from both ends of the 280 to 320 ps window as the padding steps
# allow. The trunk and band are shorter here, and the tree before padding
# comes out about 10 ps faster than the grade's. The drift from the tree step
# to the routed tree is the compact layout's own: its first route
# (compact-1) moved the earliest edge flop by 16.5 ps, the latest by 22.3 ps
# and insertion by 25.8 ps, where the grade's moved all by 14.8 ps. With the
# BUFx4f trim ahead of the first delay buffer all three moved about 3.5 ps
# more (compact-trim). A whole delay buffer moves them by 22 ps at SS.
set root_padding predicted
set tree_drift {16.5 22.3 25.8}
set trim_buffers {BUFx4f_ASAP7_75t_L 3.5}
set edge_window {280 320}
set insertion_limit 350
set edge_inputs {hdr_valid hdr_data[*] hdr_side[*] pay_in[*]}
set edge_outputs {hdr_ready pay_out[*] vrd_valid vrd_data[*]}

# The hclk tree keeps the grade's padding and trim.
set trim_buffer BUFx4f_ASAP7_75t_L
