# CLOCK TREE
# After five delay buffers the mean flop arrival at SS is 272 ps, and routing
# brings it to 287 ps, with some west payload flops just under 280 ps. The
# released trim buffer (BUFx2) then brought the mean to 316 ps after routing
# and the latest edge flops to 320 ps. A BUFx4f adds less once routed, and the
# aim of 280 ps makes sure that it is taken.
set tree_target 280
set trim_buffer BUFx4f_ASAP7_75t_L
