# CLOCK TREE
# The padding ahead of the clk root is chosen by the routed edge flops and
# insertion that it predicts, as in Release 2.1, which keeps the edge flops
# as far from both ends of the 280 to 320 ps window as a whole delay buffer
# (22 ps at SS) allows. The trunk and band are shorter here, so the tree
# before padding comes out about 10 ps faster than the grade's.
set root_padding predicted
set tree_drift 14.8
set trim_buffers {BUFx4f_ASAP7_75t_L 7.6 BUFx2_ASAP7_75t_L 10.1}
set edge_window {280 320}
set insertion_limit 350
set edge_inputs {hdr_valid hdr_data[*] hdr_side[*] pay_in[*]}
set edge_outputs {hdr_ready pay_out[*] vrd_valid vrd_data[*]}

# The hclk tree keeps the grade's padding and trim.
set trim_buffer BUFx4f_ASAP7_75t_L
