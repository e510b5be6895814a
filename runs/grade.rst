1.2 GHz grade
=============

The grade ``cft_1200`` is the Release 1.1 RTL with ``clk`` at 833 ps, built by
the flow of Release 1.0 under build/cft_1200 with its own function-mode
constraints (constraints/cft_1200_func.sdc) and the floorplan of Release 1.0.
These runs took it from the baseline to sign-off. Each ``grade-`` run is the
whole flow, synthesis to GDS and views, on the commit named in the table of
runs, with the one change named here where it was a trial.

Baseline
--------

``make grade-baseline`` times the routed layout of Release 1.0 (run
``release-1``) against the grade's constraints at SS on its own extraction.
Only the register class misses, by 6.2 ps at three endpoints (TNS -8.0 ps), as
the plan had estimated::

    class            endpoints    worst basis     endpoint                                 startpoint
    port_input            1174     80.0 measured  u_hdr_port.u_port_gate.u_icg/ENA         hdr_valid
    port_output            724     76.9 measured  vrd_data[50]                             u_verdict.vrd_data[50]$_DFFE_PP_/QN
    register_to_sram      1012     14.0 estimate  u_backend.u_ram_b0.u_macro/ce_in         u_sid_decode.s5_decodable_q$_SDFF_PP0_/QN
    sram_to_register       481     15.7 estimate  u_session.g_compare[3].match_q$_DFF_P_/D u_session.u_ram_s31.u_macro/rd_out[0]
    payload_stage          576    615.6 measured  u_passthru.east_q[468]$_DFF_P_/D         u_passthru.west_q[468]$_DFF_P_/QN
    register_other        5630     -6.2 measured  u_regs.counter[3].count_q[30]$_DFF_P_/D  u_regs.counter[3].count_q[0]$_DFF_P_/QN

    u_regs.counter[3].count_q[30]$_DFF_P_/D    -6.2 (VIOLATED)
    u_regs.counter[6].count_q[30]$_DFF_P_/D    -1.2 (VIOLATED)
    u_ctrl.tick_now[5]$_DFFE_PP_/D              -0.6 (VIOLATED)

The worst path is the carry of a 32-bit event counter. Synthesis at 943 ps
had built it as a chain of 21 gates of two and three inputs (698 ps from the
launching flop's output), and the capturing flop is clocked 46 ps before the
launching one. Nothing here needs a new RTL: the counter had been mapped
for area because it met 943 ps with room.

First layout at 833 ps
----------------------

``grade-1`` synthesized and placed at 833 ps from the start. Synthesis built
the same counter carry in 13 gates, most of them OR4 and OR5 (630 ps), and every class
met with room at SS after routing (register class +53.1 ps, the SRAM classes
+63.5 and +75.8 ps), with 1.9% SLVT. Sign-off passed every check but its
record.

The routed wire was 484 mm against Release 1.0's 346 mm, and the first global
route left 1,339 gcell edges over their adjusted capacity (314 when the
detailed route started), where Release 1.0 left one. The routed picture
showed M5 to M7 crowded over both macro rows, and the longest nets were the
payload outputs::

    net            grade-1 (um)   release-1 (um)
    pay_out[556]   282.4          83.4
    pay_out[570]   280.4          26.2
    pay_out[557]   258.4          75.0

The port buffer of ``pay_out[570]`` had been placed at (2.3, 23.5) um, at the
far corner from its pin on the east edge at (128.9, 149.7) um, with its two
payload flops beside it. The grade's floorplan reads the pins of Release 1.0
from its floorplan DEF, where they are only placed, and the placer lets pins
that are not fixed float along their edge during global placement. In
Release 1.0 the same setting left the cells near their pins, but in the grade
it drew the port and payload cells away from them.

Fix: the grade's floorplan fixes every pin that it reads, since the pins are
the chip's (commit 4946bc9). In ``grade-2`` the same port buffer stands at
(81.0, 149.6) um, the global route leaves one gcell edge over, and the routed
wire is 394 mm.

Clock tree aim
--------------

``grade-2`` met every target, but with no room at the edge flops. The tree
step adds delay buffers ahead of the root until the mean flop arrival at SS
is nearest its aim of 278 ps, then a small trim buffer where that helps. In
the grade five buffers gave 271.9 ps, the trim (BUFx2) took it to 291.3 ps,
and routing then added 25 ps, against 19 ps in Release 1.0::

    clk     7200    18     261.8   322.4      316.2      348.8   60.6  pass
    payload_in  clk      576     310.8   319.6  pass
    payload_out clk      576     310.8   319.8  pass

That is 0.2 ps inside the edge window and 1.2 ps inside the insertion limit.
``grade-3`` aimed at 275 ps, which leaves out the trim: the mean after
routing fell to 286.7 ps and 18 payload flops ended just under 280 ps (the
earliest at 279.4 ps), so the clock report failed. The trim buffer itself
was the cause of the large drift. Its BUFx2 drives the first delay buffer,
and once routed it added 29 ps, not the 19 ps of its estimate. ``grade-4``
takes a BUFx4f as trim and aims at 280 ps so that the trim is always taken.
The grade's layout settings (grade/layout_settings.tcl) hold both values,
and the tree step of Release 1.0 reads no such file, so Release 1.0 rebuilds
byte for byte.

Results
-------

All figures are at SS in function mode for setup and at FF for hold, on
extracted parasitics, from the own scripts of each run. Edge flops are the
header, payload and verdict groups.

=======================  ============  ============  ============  ============
Figure                   grade-1       grade-2       grade-3       grade-4
=======================  ============  ============  ============  ============
Setup, registers (ps)    +53.1         +43.7         +57.5         +56.8
Hold at FF (ps)          +7.6          +7.0          +7.1          +7.1
Overflow at detailed     314           1             3             2
Global route wire (mm)   544           394           394           394
Mean clk flop (ps)       302.5         316.2         286.7         310.8
Edge flops (ps)          295.7-311.0   310.8-319.8   279.4-291.2   305.2-314.6
clk insertion (ps)       337.3         348.8         316.8         343.1
Placed cells             28,374        28,783        28,339        28,573
Hold buffers (area)      5.07%         6.33%         5.68%         6.00%
SLVT (cells)             1.9%          2.6%          2.7%          3.3%
=======================  ============  ============  ============  ============

No path class needed SLVT beyond what repair chose, no counter or Feistel
cone needed moving, and no RTL change was made, so the grade keeps the cycle
behaviour of Release 1.1 by construction. The SRAM clock lead stays at the
plan's 40 ps aim. After routing it spreads from 8.5 to 60.4 ps at SS over
the 18 macro pins in ``grade-4`` (14.2 to 53.0 ps in Release 1.0), and both
SRAM classes keep more than 60 ps of setup.

Sign-off
--------

``signoff run signoff/cft_1200.toml --record`` on ``grade-4`` (commit a406bac)
gave SIGNOFF PASS, with 29 checks passed and antenna, rebuilt, levels, faults
and record not applicable (the record was written, not compared). It wrote the
grade's rows of runs/signoff.csv. Some of its lines::

    PASS  frozen       4 of 4 items passed   (ports, pins, pin_order, outline: 0 changes each)
    PASS  slack        36 of 36 items passed (setup +0.056837 ns at SS, hold +0.007143 ns at FF)
    PASS  clocks       16 of 16 items passed (clk port registers within 5.6 ps of the mean at SS)
    PASS  ir           2 of 2 items passed   (1.7027 % VDD, 2.3883 % VSS)
    PASS  power        4 of 4 items passed   (131.8 mW at TT on test=workload,seed=1, clk at 0.833 ns)
    PASS  mutants      2 of 2 items passed   (29 of 30, and 19 of 20 in control)
    PASS  goals        4 of 4 items passed   (throughput_mhps 600.24, bench_max_latency_cycles 9)

The bench, the netlist runs (24 of 24) and the mutants ran with the grade's
bench patch, so the access-time check at 833 ps is part of them. The two
mutant survivors are those of Release 1.1. The own scripts passed on the same
layout: the clock report at SS, TT and FF in function mode and at FF in shift
mode, the own checks, the hold-buffer report, the scan shift of all 16 chains,
the four-state simulation of the grade's RTL and the equivalence of the routed
netlist to the grade's RTL.

The grade's table in the interface (Gannett-CFT interface, 1.2 GHz grade) was
checked against the reset values of the model and the RTL, ``TICK``
0x0FCB93 and ``TIMEOUT`` 120, from which its times at 833 ps follow.

``make read-back`` on the grade's views, with its own constraints at 833 ps,
matched 175 of 177 items. The two others are the hold of a rising ``hsel`` at
TT and FF, which the views give 3.7 and 4.3 ps stricter than the routed
timing, the same safe-side difference as in Release 1.0 (8.5 to 14.3 ps
there).

The first whole sign-off, on ``grade-1``, failed only its record check, since
the configuration had no row yet, and two runs on ``grade-1`` and ``grade-2``
with ``--record`` were stopped once a later layout had replaced them.
