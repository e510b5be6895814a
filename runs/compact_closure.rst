Compact derivative: closure
===========================

``compact-4`` is the whole flow of ``cft_1200_compact`` from synthesis to GDS
and views at commit 55e5bbb, with the tree settings that the runs below led
to and the M9 straps at 2.0 um per net. ``signoff run
signoff/cft_1200_compact.toml`` without ``--record`` judged the layout. It
passed 29 checks and failed only its record, because runs/signoff.csv has no
row for the configuration yet. The own scripts ran on the same layout with
the own checks of commit d79f774, whose utilization limit allows one point
either side of each layout's planned utilization, so the compact floorplan
is held to 56.8 to 58.8% and not to the 51.0 to 53.0% of the other layouts.

Tree padding
------------

``compact-1`` used the tree aim of Release 2.1, one drift of 14.8 ps from the
grade's runs added alike to the earliest edge flop, the latest edge flop and
insertion. Its tree step chose six delay buffers and predicted the routed edge
flops at 305.4 to 309.2 ps with an insertion of 332.5 ps, a margin of 10.8 ps.
The clock report of the routed layout put the edge flops at 307.1 to 316.7 ps,
3.3 ps under the top of the window, and insertion at 343.5 ps.

Routing had moved the earliest edge flop by 16.5 ps, the latest by 22.3 ps and
insertion by 25.8 ps. The spread of the edge flops grew from 3.8 ps at the
tree step to 9.6 ps, so one drift cannot place both ends of the window. The
single figure of 14.8 ps had come from the grade's runs.

``compact-2`` took 16.5 ps for the earliest edge flop and 25.8 ps for the
latest and for insertion. That overstated the latest edge flop by 3.5 ps.
Six buffers were then predicted at 307.1 to 320.2 ps (margin -0.2 ps) and
refused, and five put the routed edge flops at 283.4 to 290.5 ps, 3.4 ps above
the bottom of the window. ``compact-3``, with the same placement and tree and
the new grid, came to 282.1 to 290.7 ps, 2.1 ps inside. A delay buffer moves
every arrival by 22 ps at SS, so the window's middle lies between five
buffers and six and needs a trim. ``compact-trim`` forced five buffers and a
BUFx4f trim ahead of the first of them and routed to 305.9 to 313.9 ps. With
the trim, routing moved the arrivals about 3.5 ps more than without it, where
the settings of Release 2.1 carry 7.6 ps for this trim.

The fix is in two files:

- flow/cts.tcl: the predicted margin takes the drift as up to three figures, for the earliest edge flop, the latest edge flop and insertion, and adds a trim's extra drift to each. A single figure still serves all three, so the settings of the grade and of the spare layout predict as before.
- compact/layout_settings.tcl: the drift is 16.5, 22.3 and 25.8 ps from ``compact-1``, and the BUFx4f trim is the only trim, with 3.5 ps from ``compact-trim``.

The tree step of ``compact-4`` then chose five delay buffers and the trim::

    CTS clk root delay 5: routed edge flops predicted at 284.9 to 294.5 ps, insertion 320.0 ps, margin 4.9 ps
    CTS clk root delay 6: routed edge flops predicted at 307.1 to 316.7 ps, insertion 343.5 ps, margin 3.3 ps
    CTS clk root delay 6 (trim BUFx4f_ASAP7_75t_L): routed edge flops predicted at 304.9 to 314.5 ps, insertion 341.2 ps, margin 5.5 ps
    CTS clk 6 root delays with trim BUFx4f_ASAP7_75t_L, mean flop arrival at SS 287.1 ps, predicted margin 5.5 ps

The clock report at SS on the routed layout::

    clock  flops srams  earliest  latest  mean_flop  insertion   skew  result
    clk     7235    18     260.3   309.4      304.4      333.8   49.1  pass
    group       clock  flops  earliest  latest  result
    payload_in  clk      576     301.6   307.9  pass
    payload_out clk      576     300.4   308.1  pass

=============  ================  ============  =============  =============  =========  =====  ======
Run            Drift (ps)        Padding       Predicted      Routed         Insertion  Skew   Margin
=============  ================  ============  =============  =============  =========  =====  ======
compact-1      14.8              6 buffers     305.4-309.2    307.1-316.7    343.5      64.0   3.3
compact-2      16.5, 25.8        5 buffers     284.9-298.0    283.4-290.5    316.5      60.2   3.4
compact-trim   forced            5 and trim    forced         305.9-313.9    341.2      53.1   6.1
compact-3      16.5, 25.8        5 buffers     as compact-2   282.1-290.7    318.2      56.1   2.1
compact-4      16.5, 22.3, 25.8  5 and trim    304.9-314.5    300.4-308.1    333.8      49.1   11.9
=============  ================  ============  =============  =============  =========  =====  ======

Predicted and routed are the edge flops, and insertion and skew are those of
the routed ``clk`` tree, all at SS in ps. The trim is the BUFx4f ahead of the
first delay buffer. The margin is the smallest routed distance to 280 ps, to
320 ps and to the insertion limit of 350 ps. The routed tree of ``compact-4``
came 4.5 to 6.4 ps earlier than predicted at the edge flops and 7.4 ps
earlier at insertion, so it keeps 11.9 ps to the top of the window, 20.4 ps
to the bottom and 16.2 ps to the insertion limit.

Power grid at sign-off
----------------------

The pitch of 2.0 um per net was chosen before routing from the placed
estimate, which reads low and serves only to compare pitches (run record
Compact derivative: power grid). Sign-off's IR check on the routed layout of
``compact-4``:

====================  ======================  ======================  ======================
Figure                Estimate, tree          Sign-off,               Sign-off, Release 2.1
                      database, 2.0 um        ``compact-4``           (3.0 um per net)
====================  ======================  ======================  ======================
VDD, worst            0.65%                   0.93% (6.51 mV)         1.53% (10.70 mV)
VSS, worst            0.95%                   1.44% (10.1 mV)         2.55% (17.82 mV)
VSS, worst cell       3.89 mV                 10.1 mV                 17.82 mV
====================  ======================  ======================  ======================

The worst ``VDD`` drop lies at ``clkbuf_0_clk`` (49.572, 103.41 um), the first
buffer of the ``clk`` tree in the channel of the backend pair, where the
estimate on ``compact-3`` also put it. The worst ``VSS`` drop lies at
``sram_delay_302714`` (61.911, 181.98 um), an SRAM clock delay buffer in the
top row of the first session channel of the north row, between
``u_session.u_ram_s00`` and ``u_session.u_ram_s10``. That is where sign-off
found the worst drop of Release 2.1. Sign-off reads 1.4 times the estimate on
``VDD`` and 1.5 times on ``VSS``, against 2.1 and 2.6 times on Release 2.1.
Both rails stay within the specification's 3%. Release 2.1's ``VSS`` figure,
scaled by the denser cells of the compact band, had given about 3.06% at the
released pitch.

Timing
------

The worst slack by corner and mode, from sign-off:

=======  ============  ============  ============  =========  =========  =========
Mode     Setup SS      Setup TT      Setup FF      Hold SS    Hold TT    Hold FF
=======  ============  ============  ============  =========  =========  =========
func     +22.0 ps      +161.6 ps     +193.2 ps     +21.7 ps   +12.0 ps   +6.4 ps
shift    +4,888.0 ps   +4,887.8 ps   +4,892.1 ps   +21.7 ps   +12.0 ps   +6.4 ps
=======  ============  ============  ============  =========  =========  =========

The clock report's setup classes at SS::

    register_to_sram      1012     43.9 estimate  u_backend.u_ram_b1.u_macro/addr_in[4]    u_sid_decode.s5_decodable_q$_SDFF_PP0_/QN
    sram_to_register       481     48.9 estimate  u_session.g_compare[1].match_q$_DFF_P_/D u_session.u_ram_s11.u_macro/rd_out[0]
    register_other        5630     22.0 measured  u_regs.counter[13].count_q[31]$_DFF_P_/D u_regs.counter[13].count_q[0]$_DFF_P_/QN

=========================  ==============  ==============  ==============
Setup class at SS (ps)     compact-1       compact-4       spare-1
=========================  ==============  ==============  ==============
Registers                  +13.5           +22.0           +57.1
Register to SRAM           +33.2           +43.9           +59.2
SRAM to register           +40.3           +48.9           +54.0
Port in, port out          not kept        +109.1, +86.9   +81.1, +88.0
=========================  ==============  ==============  ==============

The worst register path is a 32-bit event counter increment in ``u_regs``. The
worst register-to-SRAM path is the backend pair's address class, from the
Feistel's ``s5_decodable_q`` to the address of ``u_ram_b1``, which had +21.8
ps at global route in ``compact-1``. The worst SRAM-to-register path is a
session read into the way compare, not the pair's read class. Both SRAM
classes are estimates. Hold at FF is tightest on the port inputs (+6.4 ps at
``u_bridge.held_wdata_q[14]``) and the shift paths (+6.8 ps).

The own checks on the final layout::

    PASS  slvt         3.3 % of 28321 cells are SLVT (3.3 % of 27866 without spares), at most 32.0 %
    PASS  hold_buffers 3116 hold buffers, 239.1 um2, 5.20 % of 4599 um2 cell area (5.25 % of 4551 um2 without spares), under 10.0 %
    PASS  cell_count   27866 placed cells, 24000 to 36000 allowed, and 455 spare cells (48.0 um2) apart

The hold buffers stay inside the grade's budget of 8%. Of them 1,259 repair
port inputs and 1,494 shift paths.

Routing and spares
------------------

The global route after its repair left three gcell edges over the adjusted
capacity, each by one track::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.

Two lie side by side over the east macro of the backend pair, 3.4 um above
its south edge (x 57.57 to 58.71 um, y 74.10 um), with three nets on two
tracks. The third lies above the pair's channel, below the north row (x 46.17
um, y 128.25 um), where the upper payload bits ``pay_in[441]`` to
``pay_in[447]`` cross, near the one edge that ``compact-1`` left at x 42.75 um.
The detailed route and the ECO's route ended with 0 violations, and sign-off
counted 0 DRC errors.

The spare check on the final database found every cluster complete::

    PASS  place    525 cells within 1.0 um of their planned origins, farthest 0.000 um (spare_00_tielo)
    PASS  cover    27428 logic cells of the band, 0 beyond 20.0 um, worst 15.58 um from _33278_ to spare_09
    Spare clusters: 35 complete of 35 planned on 7 by 5 tiles, pitch 17.157 by 19.267 um, worst distance 15.58 um (_33278_ to spare_09)

Other results
-------------

=====================================  ==========================================
Check                                  ``compact-4``
=====================================  ==========================================
Frozen ports and pin order             0 and 0 changes against the Release 2.1
                                       final DEF
Die area (goal 22,440 to 22,450 um2)   22,446.2 um2
Power at TT                            131.5 mW, 111.2 mW of it SRAM (estimate)
Cells                                  21,524 synthesized, 28,391 placed by
                                       sign-off's count (spare ties included)
Bench                                  600.24 M headers/s, 9 cycles header to
                                       verdict
Mutants                                29 of 30, and 19 of 20 in control
Floorplan check                        0 failed (slot, channels, pair, pin
                                       sequence of every edge)
Scan shift                             0 of 16 chains failed
Four-state simulation                  799 core and 377 fabric samples, 0
                                       unknown
Equivalence to the Release 2.2 RTL     equivalent
Views read back                        174 of 177 items match
=====================================  ==========================================

The three read-back misses are the hold of a rising ``hsel`` at SS, TT and
FF, which the views state 13.5, 10.3 and 8.4 ps stricter than the routed
timing, on the safe side, as in the earlier releases.

Not checked
-----------

- ``compact-4`` ran without ``--record``, so its record check failed and
  runs/signoff.csv holds no row of the compact configuration from it.
- No release run of the compact layout has been made: ``make signoff`` in a
  fresh clone, which rebuilds Releases 1.0 to 2.2 beside it, and ``signoff
  run --release``.
- ``make compact-read-back`` is not part of ``make signoff``, and its three
  misses stand.
- The SRAM classes, the SRAM clock leads, the power and the IR drop rest on
  the macros' typical-only view and the specification's full-rate SRAM power,
  so they are estimates.
- No routed compact layout at the released pitch was signed off, so the share
  of the drop that the denser straps removed is not measured.
- The drifts of the tree step come from ``compact-1`` and ``compact-trim``,
  and ``compact-4`` came up to 7.4 ps earlier than predicted. A placement that
  moves the tree more would need them measured again.
- No spare table of the compact layout has been generated.
