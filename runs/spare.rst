Release 2.1: spare cells
========================

``cft_1200_spare`` is the grade of Release 2.0 with 42 clusters of spare
cells, built by the grade's flow under build/cft_1200_spare with one more
stage, ``spares``, between the scan stitch and detailed placement, and with
its own layout settings for the clock tree (spare/layout_settings.tcl). Run
``spare-1`` is the whole flow from synthesis to GDS and views at commit
924a081, and every later commit changed only checks, reports, the bench and
documents, so the release run rebuilt it byte for byte.

Spare stage
-----------

The stage found the band between the macro rows and the two backend macros
inside it by query, and placed a cluster at the nearest free row place to
the centre of each tile::

    SPARES band 1.080 43.644 to 127.872 150.204 um, 2 macros inside it
    SPARES 7 by 6 tiles of 18.11 by 17.76 um, worst distance to a cluster 12.66 um
    SPARES 42 clusters of 15 cells, 5.40 um wide

The first pitch of 20 um already met the 20 um radius with room, so the tiles
were not shrunk. The four points of the east column that face the backend
macros moved 2.7 um west, off their halo, and every other point moved at most
0.26 um, onto its row and the site grid. The spare check on the
routed layout read every cell at 0.000 um from its planned place, and the
worst logic cell 12.62 um from its cluster::

    PASS  place    630 cells within 1.0 um of their planned origins, farthest 0.000 um (spare_00_tielo)
    PASS  pins     882 inputs tied in their own cluster, 42 flop clocks on the clk tree, 630 outputs open or on their own tie net
    PASS  cover    27922 logic cells of the band, 0 beyond 20.0 um, worst 12.62 um from _26361_ to spare_25

Detailed placement moved the cells that global placement had left under the
spares, and placement stayed legal at every later stage. The spares are
LOCKED in the routed database, the 588 gates and ties and the 84 tie nets
are ``dont_touch``, and the 42 flops are not.

Clock tree
----------

The tree step chose its padding by the predicted margins (finding S1). With
the drift measured on the grade's runs, 14.8 ps for delay buffers alone, it
stopped at six delay buffers and took no trim::

    CTS clk root delay 5: routed edge flops predicted at 280.9 to 285.6 ps, insertion 310.7 ps, margin 0.9 ps
    CTS clk root delay 6: routed edge flops predicted at 303.1 to 307.8 ps, insertion 334.2 ps, margin 12.2 ps
    CTS clk root delay 7: routed edge flops predicted at 325.3 to 330.0 ps, insertion 357.6 ps, margin -10.0 ps
    CTS clk root delay 7 (trim BUFx4f_ASAP7_75t_L): routed edge flops predicted at 327.2 to 331.9 ps, insertion 359.4 ps, margin -11.9 ps
    CTS clk root delay 7 (trim BUFx2_ASAP7_75t_L): routed edge flops predicted at 332.6 to 337.3 ps, insertion 365.2 ps, margin -17.3 ps
    CTS clk 6 root delays, mean flop arrival at SS 290.9 ps, predicted margin 12.2 ps

The routed tree came out later than predicted. The mean flop arrival moved
20.3 ps from the tree step, not 14.8 ps, and the spread of the edge flops
widened by 3.9 ps:

=========================  ==============  ==============
Figure at SS (ps)          Predicted       Routed
=========================  ==============  ==============
Edge flops                 303.1 to 307.8  306.3 to 314.9
``clk`` insertion          334.2           341.4
Smallest margin            12.2            5.1
=========================  ==============  ==============

With the drift of this run the choice would be the same. Five delay buffers
would have given a margin of 6.4 ps at the low end of the window, and the
grade's ``grade-3`` put five buffers at 279.4 ps, so six is the only choice.
A delay buffer moves every arrival by 22 ps and the smallest trim by 16 ps,
so no padding puts the edge flops nearer the middle of the window. The
grade's mean rule would have come to six buffers here as well (about 268.7 ps
after five, 11.3 ps short of its aim, against 10.9 ps over it after six),
which shows how near its two choices lay.

Results
-------

All figures are at SS in function mode for setup and at FF for hold, on
extracted parasitics, from sign-off and the own scripts. Cells and shares are
given with the 630 spare cells apart.

=============================  ==============  ==============
Figure                         grade-4         spare-1
=============================  ==============  ==============
Setup, worst (ps)              +56.8           +54.3
Setup, registers (ps)          +56.8           +57.1
Setup, register to SRAM (ps)   +68.7           +59.2
Setup, SRAM to register (ps)   +63.8           +54.0
Setup, port in and out (ps)    +81.9, +99.2    +81.1, +88.0
Hold at FF (ps)                +7.1            +6.9
Hold at SS (ps)                +21.7           +21.6
Global route overflow (edges)  2               1
Global route wire (mm)         394             394
Mean clk flop (ps)             310.8           311.2
Edge flops (ps)                305.2 to 314.6  306.3 to 314.9
clk insertion (ps)             343.1           341.4
clk skew (ps)                  67.0            58.7
Logic cells placed             28,573          28,271
Spare cells                    none            630 (61.2 um2)
Hold buffers (area)            6.00%           5.74% (5.81% without spares)
SLVT (cells)                   3.3%            4.7% (4.7% without spares)
Power at TT (mW)               131.8           132.2
IR drop VDD, VSS               1.70%, 2.39%    1.53%, 2.55%
=============================  ==============  ==============

Setup by class comes from the clock report, and the worst setup from
sign-off. The spare layout is a new placement, so its figures differ from
the grade's by a few ps either way. The SRAM classes, whose figures are
estimates, are about 10 ps lower (the Feistel to the backend-map address,
and the session read into the compare) and keep more than 50 ps. No figure changes its verdict because of the
spares: the SLVT share and the hold-buffer share are the same with and
without them to one decimal, and the spare flops, at 306.7 to 315.0 ps,
stand inside the tree's spread.

Bench
-----

The first sign-off of the spare layout failed its design check with
``bench/runs: 13 runs (at most 12)``, since the Release 2.1 bench had a run
of its own for the transfers right after a core access. Sign-off takes
twelve runs at most, and the twelve locked runs must stay, so the chains of
those transfers became the end of ``test=ahb`` in the Release 2.1 bench. The
run also stands alone as ``test=ahb_after_core``. The access times and the
faulty-RTL case are in the verification notes (Gannett-CFT verification,
Release 2.1 bench). ``make spare-collide-seeds`` before and after the change
of the ``test=collide`` stimulus:

=========  ==========================  ==========================
Period     Release 2.0 bench           Release 2.1 bench
=========  ==========================  ==========================
833 ps     seeds 11, 22 and 54 fail    1 to 60 pass
943 ps     seeds 34 and 40 fail        1 to 60 pass
=========  ==========================  ==========================

Sign-off
--------

The second sign-off of ``spare-1``, with the bench of twelve runs, passed
every check but its record, since the configuration had no row yet. Some of
its lines::

    PASS  frozen       4 of 4 items passed   (ports, pins, pin_order, outline: 0 changes each)
    PASS  slack        36 of 36 items passed (setup +0.054308 ns at SS, hold +0.006861 ns at FF)
    PASS  clocks       16 of 16 items passed (7357 clock pins, clk port registers within 4.9 ps of the mean at SS)
    PASS  ir           2 of 2 items passed   (1.5289 % VDD, 2.5459 % VSS)
    PASS  mutants      2 of 2 items passed   (29 of 30, and 19 of 20 in control)
    PASS  coverage     3 of 3 items passed   (100 % of lines, 99.567 % of branches)
    PASS  gatesim      26 of 26 items passed
    PASS  drc          3 of 3 items passed

``signoff run signoff/cft_1200_spare.toml --record`` then wrote the spare
configuration's rows of runs/signoff.csv. The mutants are those of the
grade: the two survivors of Release 1.1 stay, and the new chains of
``test=ahb`` kill no further one.

Not checked
-----------

- No metal-only fix was made. That the spares serve one is shown by the
  check of their ties, places and clock, not by a fix routed to them.
- The prediction of the tree step rests on the drift of three grade runs
  and this one. A placement that moves the tree more would need the drift
  measured again.
