CI faults
=========

The flow through placement must stop on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro and an unconnected supply. We planted each
fault in a clean copy of the sources at commit 26566dc and ran ``make ci-flow`` in
its own build folder. The copy without a fault passed. Each fault stopped make
with a non-zero exit, at the first stage that can see it.

============================  ==================================================  ==========  ====
Fault                         Planted as                                          Stopped at  Exit
============================  ==================================================  ==========  ====
Unconstrained endpoint        verdict output delays removed                       floorplan   2
Constraint matching nothing   ``set_max_delay 500 -to [get_ports no_such_port]``  synthesis   2
Illegal macro                 macro channel set to -3 um                          floorplan   2
Illegal macro                 north row 1 um above the core                       floorplan   2
Unconnected supply            macro grid without its M4 to M5 vias                grid        2
============================  ==================================================  ==========  ====

What each stage printed::

    Error: floorplan.tcl, 7 check_setup found unconstrained or unclocked logic, see build/f1/floorplan.check_setup.rpt
    Warning: [SDC-002] constraints/cft_func.sdc:61: get_ports: nothing is named no_such_port
    [ERROR MPL-0041] Couldn't place u_tuple.u_ram_t10.u_macro. Found overlap with other macros: u_tuple.u_ram_t00.u_macro.
    [ERROR MPL-0034] Cannot place u_tuple.u_ram_t00.u_macro at (4.158, 151.24) (12.518, 193.24), outside of the core (1.08, 1.08) (127.656, 192.24).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The constraint fault already stops synthesis, which ends its run as unchecked when
an SDC command fails. The layout stages read the constraints through a check of
their own that stops on any query that matches nothing, so a constraint that
synthesis never reads is caught there too. A macro that is loose, outside the
core, off the manufacturing grid or overlapping stops the floorplan and the
detailed placement even where macro placement itself accepts it.

The floorplan check was seen to fail on ``tests/cases/settings_wrong_aspect.tcl``
(``FAIL aspect: settings ask for 1.0, plan is 1.5``), which ``make
check-floorplan-bad`` repeats.

Not checked
-----------

The flow's own macro check was not seen to fire, since macro placement refused
both illegal macros first.
