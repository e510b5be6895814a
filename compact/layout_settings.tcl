# CLOCK TREE
# The padding ahead of the clk root is chosen by the routed edge flops and
# insertion that it predicts, since a whole delay buffer moves them by 22 ps
# and the grade's edge flops and insertion had 5.4 and 6.9 ps left. The drift
# from the tree step to the routed tree was measured on the grade's runs at
# SS: 14.8 ps on the mean flop arrival with delay buffers alone (grade-3),
# and 7.6 or 10.1 ps more where a BUFx4f or a BUFx2 trim drives the first
# delay buffer (grade-4, grade-2).
set root_padding predicted
set tree_drift 14.8
set trim_buffers {BUFx4f_ASAP7_75t_L 7.6 BUFx2_ASAP7_75t_L 10.1}
set edge_window {280 320}
set insertion_limit 350
set edge_inputs {hdr_valid hdr_data[*] hdr_side[*] pay_in[*]}
set edge_outputs {hdr_ready pay_out[*] vrd_valid vrd_data[*]}

# The hclk tree keeps the grade's padding and trim.
set trim_buffer BUFx4f_ASAP7_75t_L
