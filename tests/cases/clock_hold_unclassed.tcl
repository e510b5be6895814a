# An input delay on the driver of one second-stage payload flop starts a hold
# path at no port and no register.
set stage_input [get_pins {u_passthru.east_q[3]$_DFF_P_/D}]
set driver [get_pins -of_objects [get_nets -of_objects $stage_input] -filter "direction == output"]
set_input_delay -clock clk 0 $driver

# No register matches the first payload stage, and each search stops early.
set payload_first u_passthru.no_such_q
set path_limit 1000
