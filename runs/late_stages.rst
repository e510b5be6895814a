Routing and hand-off
====================

These runs took the placed netlist of commit 2484530 through the clock tree,
routing, the ECO and the final stage, on 4 threads, and then through the
hand-off views, the own scripts and part of sign-off.

Macro pins off the routing tracks
---------------------------------

The detailed route stopped at once on the floorplan as committed::

    [ERROR DRT-0073] No access point for u_backend.u_ram_b1.u_macro/rd_out[0] (fakeram7_256x32).
    1516 pins have none ... 1516 pins of blocks lie on no track of their layer
    (place_macro puts them on tracks), or fixed metal shuts them in.

The macro pins are M4 bars 24 nm tall on a 48 nm pitch, and the M4 tracks start
at 12 nm. The floorplan places every macro with ``place_macro -exact``, which
keeps the computed origin, so each pin centre lies 24 nm (half a pitch) off its
track in both rows, and 28 nm and 44 nm off for the two backend macros.

The floorplan must put the pins on the tracks: the macro origin in y has to be
such that (origin + 60 nm - 12 nm) is a multiple of 48 nm for the pins of R0 and
MY macros, and the mirrored equivalent for R180 and MX. Dropping ``-exact`` is
not enough, since the snap then pushed the north row outside the core. For these
runs the rows were moved onto the tracks (north row 24 nm down, south row 24 nm
up, backend macros by their own offsets) in a copy of the floorplan script kept
outside the repository, and the early stages were run again with it. The
detailed route then ended clean.

Results
-------

=====================  ==========  ==========  ==========  ==========
Stage                  Setup SS    Hold SS     Hold FF     Time
=====================  ==========  ==========  ==========  ==========
Tree, before repair    +43.3       -49.0       -35.2
Clock tree             +94.0       +19.2       +10.0       50 s
Global route           +82.4       +24.6       +6.0
Detailed route                                             32 s
ECO, before repair     +97.4       +5.9        -0.6
ECO                    +97.3       +25.6       +5.5        18 s
Final                  +97.3       +25.6       +5.5        11 s
=====================  ==========  ==========  ==========  ==========

Slack is in ps, in function mode, from the router's own estimates and
extraction. Shift mode has the same hold figures and over 4.8 ns of setup slack.
The global route left 7 gcell edges over their adjusted capacity, all with free
tracks, and the detailed route and the ECO route ended with no violation. The
GDS merge took 30 s and the three timing views 19 s.

The own scripts on the final layout:

* Clock report: pass at SS and FF (see the clock tree record).
* Scan simulation: all 16 chains shift, 451 or 452 flops each.
* Four-state simulation of the RTL from reset: 799 core and 377 fabric samples,
  none unknown.
* Own checks: utilization at the floorplan 51.8%, SLVT 1.7% of 28,733 cells,
  4,077 hold buffers on 294 um2 (6.4% of the cell area), all pass. The placed
  cell count, 28,733, fails against the planned 48,000, as the sizing record
  foresaw.

Sign-off checks
---------------

``signoff run`` with ``--only placement,macros,grid,routing,antenna,drc,lvs,clocks,slack,electrical``
on this layout passed placement, macros, grid, electrical and lvs, and found
antenna not applicable. Slack failed on one path::

    fail hold/func/FF: -0.000862 ns (at least 0), pay_in[167] to u_passthru.west_q[167]$_DFF_P_/D;
    1 of 15605 endpoints miss, by 0.000862 ns in all

The router's extraction had the same path at +5.5 ps, so sign-off reads hold at
the payload port flops about 6 ps worse. The ECO now repairs hold to a margin of
8 ps instead of 2. Run ``eco-8`` repeated the ECO and the final stage of
``cts-4`` with that margin, and sign-off's slack check then passed all 36 items,
with +4.5 ps of hold at FF. It cost 897 hold buffers more.

=====================  ==========  ==========
Figure                 cts-4       eco-8
=====================  ==========  ==========
ECO hold margin        2 ps        8 ps
Hold buffers           4,077       4,974
Share of cell area     6.4%        7.7%
Hold FF, router        +5.5        +11.7
Hold FF, sign-off      -0.9        +4.5
Setup SS, sign-off     +104.3
=====================  ==========  ==========

Run ``hb-all`` repeated ``eco-8`` from the clock tree on, with the kit's delay
cells open to hold repair in every late stage, not only at the clock tree. The
hold buffers grew in number to 5,308 but fell in area to 341 um2 (7.35% of the cell area), and
sign-off's slack and electrical checks passed, with +4.3 ps of hold at FF.

Sign-off's clocks check passed on ``cts-4`` (16 items). Its drc check failed on
one rule that stock blocks do not break::

    fail rule/M6.W.2: 82 of 'Max. vertical width of M6 : 640nm' at (69.93, 151.74) in cft,
    (72.09, 151.74) in cft, (74.25, 151.74) in cft and 79 more; stock blocks have none

Each marker is an M6 shape 54 nm wide and 1.174 um tall, on a 2.16 um pitch along
the inner edge of a macro row: the landing of the stacked vias from the M5 straps
over the macros to the M8 straps, as wide as the M8 strap. The grid must keep
these landings under 640 nm tall, for example with M8 straps under 640 nm over
the macros or the via arrays split.

Not checked
-----------

* These runs used a floorplan with the macros moved onto the tracks, kept
  outside the repository. Commit b2c433d moved that alignment into
  flow/floorplan.tcl, which since shifts each macro by less than one pitch until
  its clock pin is on an M4 track. The first run in the table routed from the
  committed floorplan is ``signoff-1``, at commit d10819a (Sign-off).
* The full sign-off run, and the checks of function, logic, power and IR, were
  not run on these layouts. The deck ran on 52 of the 260 windows of the die.
* The stamps of make were bypassed for the early stages (make ``-o``), which ran
  from a script of their own.
