# LAYOUT
# One SRAM and one payload flop lose their clock, and a second SRAM is taken out.
set block [ord::get_db_block]
[[$block findInst u_session.u_ram_s00.u_macro] findITerm clk] disconnect
[[$block findInst {u_passthru.west_q[7]$_DFF_P_}] findITerm CLK] disconnect
odb::dbInst_destroy [$block findInst u_backend.u_ram_b1.u_macro]

# TIMER OUTPUT
# The arrival report of the hdr_ready flop gains a line of a form never seen.
rename report_arrival timer_report_arrival
proc report_arrival {args} {
    timer_report_arrival {*}$args
    if {[get_full_name [lindex $args end]] eq {u_ctrl.hdr_ready$_DFF_P_/CLK}} {
        sta::report_line "(clk ^) r 301.200 f ---"
    }
}
