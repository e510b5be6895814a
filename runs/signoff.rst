Sign-off
========

Whole or partial runs of the sign-off command took the block from its first routed layout to SIGNOFF PASS, and then to the release.

signoff-1
---------

The first whole run, at commit d10819a, passed 27 checks. Two failed::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    ERROR record       runs/signoff.csv has no row for cft

The survivors showed where the bench did not look: the destination port's bit 8 inside the tuple hash (all QUIC traffic used port 443), a bit of the tick prescaler (the ageing run calibrated the tick instead of predicting it), and the age compare of the victim choice (no set held live sessions of ages far enough apart). The bench gained a check for each, written from the specification (see Function checks and the verification note), and then caught 28 of 30 and 19 of 20 in control logic. Figures: setup +83.2 ps at SS, hold +10.6 ps at FF, IR drop 1.78%, 30,469 placed cells.

The project's clock report on the same layout found the hclk flops at 64 ps, far ahead of the 280 to 320 ps window of the port flops. The AHB port flops are port flops too, so the clock tree now puts eleven delay buffers ahead of the hclk root (mean 313.0 ps at SS) and the report judges them in the window.

signoff-2
---------

The layout, timing, decks and logic groups on the new layout, at commit 7a3ea1e, all passed, with setup +99.5 ps at SS and hold +9.1 ps at FF.

signoff-3
---------

``make signoff SIGNOFF_FLAGS=--record`` at commit 8a7faf0 rebuilt the block from a clean build folder to GDS and views, ran the whole sign-off and the own checks::

    SIGNOFF PASS cft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK PASS SS
    CLOCK PASS FF
    PASS  utilization  51.8 % of a 24306 um2 core (3451 um2 cells, 9129 um2 macros)
    PASS  slvt         1.3 % of 30828 cells are SLVT, at most 32.0 %
    PASS  hold_buffers 6074 hold buffers, 390.1 um2, 8.31 % of 4694 um2 cell area, under 10.0 %
    PASS  cell_count   30828 placed cells, 24000 to 36000 allowed
    SCAN 0 of 16 chains failed
    XPROP 799 core and 377 fabric samples, 0 unknown

=========================  ===========  ===========
Figure                     signoff-1    signoff-3
=========================  ===========  ===========
Setup slack, SS (ps)       +83.2        +99.5
Hold slack, FF (ps)        +10.6        +9.1
IR drop (%)                1.78         1.95
Power, TT workload (mW)    116.6        116.7
Placed cells               30,469       30,828
Mutants caught (of 30)     25           28
hclk mean arrival (ps)     64.3         313.0
=========================  ===========  ===========

signoff-4
---------

After the bench gained its long count of NO_BACKEND verdicts, ``make signoff`` at commit 16b5c2f rebuilt the block again from a clean build and compared its figures with the record::

    PASS  mutants      2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout came out the same as in ``signoff-3``, and the mutation check caught 29 of 30 and 19 of 20. This is the run of record.

signoff-5
---------

The limits fixed at RTL freeze (60,000 cells, a die area of 24,990 to 25,000
um2) replaced the first ones, signoff/pending became empty, and the hold closure
(run record Hold closure and routing congestion) changed the clock stage, the
ECO and the extraction. ``make signoff SIGNOFF_FLAGS=--record`` at commit
9a96eb8 rebuilt the block from a clean build folder and recorded
runs/signoff.csv again::

    SIGNOFF PASS cft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    CLOCK PASS SS func
    CLOCK PASS TT func
    CLOCK PASS FF func
    CLOCK PASS FF shift
    PASS  slvt         1.9 % of 28041 cells are SLVT, at most 32.0 %
    PASS  hold_buffers 3725 hold buffers, 282.5 um2, 6.15 % of 4592 um2 cell area, under 10.0 %
    PASS  cell_count   28041 placed cells, 24000 to 36000 allowed
    SCAN 0 of 16 chains failed
    XPROP 799 core and 377 fabric samples, 0 unknown

=========================  ===========  ===========
Figure                     signoff-4    signoff-5
=========================  ===========  ===========
Setup slack, SS (ps)       +99.5        +103.8
Hold slack, FF (ps)        +9.1         +4.8
Hold buffers               6,074        3,725
Hold buffer area share     8.31%        6.15%
IR drop (%)                1.95         1.90
Power, TT workload (mW)    116.7        116.7
Placed cells               30,828       28,041
clk mean arrival, SS (ps)  306.4        307.1
=========================  ===========  ===========

release-1
---------

The release run took a fresh clone of commit 0055026 with an empty build folder
through ``make signoff`` and then ``signoff run signoff/cft.toml --release``.
Both passed, and every own script passed::

    make signoff:        SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release:           SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CLOCK PASS SS func
    CLOCK PASS TT func
    CLOCK PASS FF func
    CLOCK PASS FF shift
    PASS  hold_buffers 3725 hold buffers, 282.5 um2, 6.15 % of 4592 um2 cell area, under 10.0 %
    SCAN 0 of 16 chains failed
    XPROP 799 core and 377 fabric samples, 0 unknown

Its figures equal those of ``signoff-5`` to the last digit (the record check
passed against runs/signoff.csv), and the layout is the same. This is the run of
Release 1.0.

eco1-2
------

The Release 1.1 ECO has its own configuration, signoff/cft_eco1.toml, with the same
limits, the patched RTL and bench, the resynthesized patched RTL as the reference
of equivalence, a frozen table against the Release 1.0 DEF and its own targets
(run record Release 1.1 ECO). ``signoff run signoff/cft_eco1.toml --record`` at
commit 41d1aed wrote its rows into runs/signoff.csv::

    SIGNOFF PASS cft_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

release-2
---------

The release run of Release 1.1 took a fresh clone of commit 2113a59 with an empty
build folder through ``make signoff``, which rebuilt Release 1.0, signed it off,
applied the ECO and signed that off, with every own script on both layouts, and
then through ``signoff run --release`` on both configurations::

    make signoff, cft:       SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:  SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft:          SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, cft_eco1:     SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (both layouts)
    PASS  hold_buffers 3725 hold buffers, 282.5 um2, 6.15 % of 4592 um2 cell area, under 10.0 % (both layouts)
    PASS  cell_count   28041 placed cells (Release 1.0), 28043 (Release 1.1)
    SCAN 0 of 16 chains failed (both layouts)
    XPROP 799 core and 377 fabric samples, 0 unknown (both RTLs)
    Equivalence of the routed ECO netlist to the patched RTL (make eco1-equivalence): equivalent

The Release 1.0 DEF, netlist, LEF and slow Liberty view that it built equal
those of the Release 1.0 build of record (``signoff-5`` and ``release-1``, which were the same) byte for byte, and the ECO's DEF, netlist and LEF equal
those of ``eco1-2``. The record check passed on both configurations against
runs/signoff.csv. This is the run of Release 1.1.

Not checked by these runs: the ``faults`` check has no planted fault of the project's own, and ``rebuilt`` has no committed view to compare. The hold margin of +4.8 ps at FF of the release run and every figure at the SRAM pins rest on the macros' typical-only view, so they are estimates.

release-3
---------

The release run of Release 2.0 took a fresh clone of commit c3efcf1 with an
empty build folder through ``make signoff`` (44.5 minutes), which rebuilt
Release 1.0, signed it off, applied the ECO and signed that off, then built the
1.2 GHz grade and signed it off, with every own script on the three layouts,
and then through ``signoff run --release`` on the three configurations::

    make signoff, cft:       SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:  SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200:  SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft:          SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, cft_eco1:     SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200:     SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (all three layouts)
    PASS  hold_buffers 3725 hold buffers, 6.15 % of cell area (Releases 1.0 and 1.1); 3607, 6.00 % (grade)
    PASS  slvt         1.9 % of 28041 and 28043 cells (Releases 1.0 and 1.1); 3.3 % of 28573 (grade)
    SCAN 0 of 16 chains failed (all three layouts)
    XPROP 799 core and 377 fabric samples, 0 unknown (all three RTLs)
    Equivalence of the routed netlists of the ECO and of the grade to their RTL: equivalent

The DEF, netlist, LEF, SDC and Liberty views of Releases 1.0 and 1.1 equal
those of ``release-2`` byte for byte, and their SPEF and GDS differ only in the
date fields of their headers. The grade's DEF and netlist equal those of
``grade-4``, and its LEF equals that of Release 1.0. The record check passed on
the three configurations against runs/signoff.csv. This is the run of
Release 2.0.

Not checked by these runs: the ``faults`` check has no planted fault of the
project's own, and ``rebuilt`` has no committed view to compare. The hold
margins at FF (+4.8 ps in Releases 1.0 and 1.1, +7.1 ps in the grade) and every
figure at the SRAM pins rest on the macros' typical-only view, so they are
estimates. ``make read-back`` is not part of ``make signoff`` and was run on
the grade's layout of ``grade-4`` only.

release-4
---------

The release run of Release 2.1 took a fresh clone of commit 8c2ad31 with an
empty build folder through ``make signoff`` (55 minutes), which rebuilt and
signed off Releases 1.0, 1.1 and 2.0 and then built the spare layout and
signed it off, with every own script on the four layouts, the spare check
and ``test=collide`` at seeds 1 to 60, and then through ``signoff run
--release`` on the four configurations::

    make signoff, cft:             SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:        SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200:        SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_spare:  SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft:                SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, cft_eco1:           SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200:           SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200_spare:     SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (all four layouts)
    PASS  slvt         4.7 % of 28817 cells are SLVT (4.7 % of 28271 without spares), at most 32.0 %
    PASS  hold_buffers 3482 hold buffers, 266.9 um2, 5.74 % of 4651 um2 cell area (5.81 % of 4594 um2 without spares), under 10.0 %
    PASS  cell_count   28271 placed cells, 24000 to 36000 allowed, and 546 spare cells (57.6 um2) apart
    SCAN 0 of 16 chains failed (all four layouts; the 42 spare flops listed as unscanned with their reason)
    XPROP 799 core and 377 fabric samples, 0 unknown (all four RTLs)
    SPARE PASS (42 of 42 clusters complete, every spare at 0.000 um from its place, worst cell 12.62 um)
    test=collide at 833 ps passed at seeds 1 to 60
    test=collide at 943 ps passed at seeds 1 to 60
    Equivalence of the routed netlists of the ECO, the grade and the spare layout to their RTL: equivalent

The DEF, netlist, LEF, SDC and Liberty views of Releases 1.0, 1.1 and 2.0
equal those of ``release-3`` byte for byte, and their SPEF and GDS differ
only in date fields (every GDS record but the library and structure dates is
equal). The spare layout's DEF, netlist, LEF, SDC, Liberty views and spare
plan equal those of ``spare-1``, and its LEF equals that of Release 1.0. The
record check passed on the four configurations against runs/signoff.csv.
This is the run of Release 2.1.

Not checked by these runs: the ``faults`` check has no planted fault of the
project's own, and ``rebuilt`` has no committed view to compare. The hold
margins at FF (+6.9 ps in the spare layout) and every figure at the SRAM pins
rest on the macros' typical-only view, so they are estimates. ``make
read-back`` is not part of ``make signoff`` and was not run on the spare
layout.

release-5
---------

The release run of Release 2.2 took a fresh clone of commit 572de0f with an
empty build folder through ``make signoff`` (67 minutes), which rebuilt and
signed off Releases 1.0 to 2.1 and then made the metal-only ECO on the spare
layout and signed it off, with every own script on the five layouts, the
spare check on the spare and ECO layouts and ``test=collide`` at seeds 1 to
60, and then through ``signoff run --release`` on the five configurations::

    make signoff, cft:             SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:        SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200:        SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_spare:  SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_eco1:   SIGNOFF PASS cft_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft:                SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, cft_eco1:           SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200:           SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200_spare:     SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200_eco1:      SIGNOFF PASS cft_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (all five layouts)
    SCAN 0 of 16 chains failed (all five layouts; the 42 spare flops listed as unscanned with their reason)
    XPROP 799 core and 377 fabric samples, 0 unknown (all five RTLs)
    SPARE PASS (spare layout, and ECO layout with spare_20_aoi22 and spare_20_inv_0 listed and in use)
    test=collide at 833 ps passed at seeds 1 to 60
    test=collide at 943 ps passed at seeds 1 to 60
    Equivalence of the routed netlists of the ECO, the grade, the spare layout and the metal-only ECO to their RTL: equivalent

The DEF, netlist, LEF, SDC and Liberty views of Releases 1.0, 1.1 and 2.0
equal those of ``release-4`` byte for byte, and their SPEF and GDS differ
only in date fields (every GDS record but the library and structure dates is
equal). The spare layout's DEF, netlist, LEF, SDC, Liberty views and spare
plan equal those of ``spare-1``. The metal-only ECO's DEF, netlist, LEF, SDC
and Liberty views equal those of ``metal-1``, and its LEF equals that of
Release 1.0. The record check passed on the five configurations against
runs/signoff.csv. This is the run of Release 2.2.

Not checked by these runs: the ``faults`` check has no planted fault of the
project's own, and ``rebuilt`` has no committed view to compare. The hold
margins at FF (+6.9 ps in the spare layout and its ECO) and every figure at
the SRAM pins rest on the macros' typical-only view, so they are estimates.
``make read-back`` is not part of ``make signoff``. It was run on the spare
and ECO layouts of run ``metal-1`` (170 of 177 items each, the seven others
on ``hsel``), not in this run.


compact-5
---------

The layout of ``compact-4`` (the compact derivative at commit 55e5bbb, with
the own checks' utilization target of commit d79f774) was judged with
``signoff run signoff/cft_1200_compact.toml --record``. It gave SIGNOFF PASS
with 29 checks passed and wrote the compact rows of runs/signoff.csv. The
first run on that layout, without ``--record``, had passed every check but
the record. Its figures: setup +22.0 ps at SS, hold +6.4 ps at FF, IR drop
0.93% on ``VDD`` and 1.44% on ``VSS``, power 131.5 mW at TT, 28,391 placed
cells and a die of 22,446.2 um2. The frozen check found 0 changes in ports and
in pin order against the Release 2.1 final DEF (run record Compact derivative:
closure).

release-7
---------

Run ``release-7`` took a fresh clone of commit 172d7d2 with an empty build
folder through ``make signoff``, which now ends with the floorplan pictures
and the power breakdown. It took 91 minutes (5,459 s, with CI running beside
it for 18 minutes), against 85 minutes in ``release-6``. No ``signoff run
--release`` followed, since the design did not change::

    make signoff, cft:               SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:          SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200:          SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_spare:    SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_eco1:     SIGNOFF PASS cft_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_compact:  SIGNOFF PASS cft_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (24 reports, all six layouts)
    SCAN 0 of 16 chains failed (all six layouts)
    XPROP 799 core and 377 fabric samples, 0 unknown (all six RTLs)
    SPARE PASS (spare, ECO and compact layouts)
    CHECK floorplan: 0 failed, CHECK placed: 0 failed (five checks, the compact one with its pin sequence)
    test=collide at 833 ps passed at seeds 1 to 60
    test=collide at 943 ps passed at seeds 1 to 60
    Equivalence of the five routed netlists to their RTL: equivalent
    floorplan picture: 18 macros, 28901 cells, 1919 pins, band 43.104 to 150.744 um (cft_1200_spare)
    floorplan picture: 18 macros, 28391 cells, 1919 pins, band 43.104 to 140.520 um (cft_1200_compact)
    power breakdown: Release 2.1 (cft_1200_spare): 132.2 mW, instance list 82.0 mW, full-rate SRAM 50.2 mW, clock tree 379 cells
    power breakdown: Release 3.0 (cft_1200_compact): 131.5 mW, instance list 81.3 mW, full-rate SRAM 50.2 mW, clock tree 316 cells
    make signoff exit 0 after 5459 s

The DEF, netlist, LEF, SDC and Liberty views of all six layouts (48 files)
equal those of ``release-6`` byte for byte, and their SPEF and GDS differ only
in date fields (the SPEF ``*DATE`` line, and in the GDS the library and
structure dates, with every other record equal). The two floorplan pictures
and runs/power_tables.rst that the run wrote equal the committed files, so the
clone had no change after the run. The record check passed on the six
configurations against runs/signoff.csv.

Beside it, run ``ci-8`` ran ``.ci/run`` in another fresh clone of the same
commit with an empty HOME: 37 steps passed, 0 failed, in 1,092 s (18.2
minutes). The tool name check read 191 tracked files outside tools/ with 0
findings, and its bad case, filled in for each of the four tools, gave 16
findings. Run ``ci-9`` repeated CI alone on commit 75e57e6, which records
``release-7`` and ``ci-8`` and changes only documents: 37 steps passed in 986 s
(16.4 minutes).

release-6
---------

The release run of Release 3.0 took a fresh clone of commit ad97f0b with an
empty build folder through ``make signoff`` (85 minutes), which rebuilt and
signed off Releases 1.0 to 2.2 and then built and signed off the compact
derivative, with every own script on the six layouts, the spare check on the
spare, ECO and compact layouts and ``test=collide`` at seeds 1 to 60, and then
through ``signoff run --release`` on the six configurations (676 to 711 s
each, 9,239 s for the whole run)::

    make signoff, cft:               SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:          SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200:          SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_spare:    SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_eco1:     SIGNOFF PASS cft_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_compact:  SIGNOFF PASS cft_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft:                  SIGNOFF PASS cft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    --release, cft_eco1:             SIGNOFF PASS cft_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200:             SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200_spare:       SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200_eco1:        SIGNOFF PASS cft_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    --release, cft_1200_compact:     SIGNOFF PASS cft_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (all six layouts)
    SCAN 0 of 16 chains failed (all six layouts; the spare flops listed as unscanned with their reason)
    XPROP 799 core and 377 fabric samples, 0 unknown (all six RTLs)
    SPARE PASS (spare layout; ECO layout with spare_20_aoi22 and spare_20_inv_0 listed and in use; compact layout, 35 clusters, worst cell 15.58 um)
    CHECK floorplan: 0 failed, CHECK placed: 0 failed (Releases 1.0, 2.0, 2.1 and 3.0, the compact one with its own targets and pin sequence)
    test=collide at 833 ps passed at seeds 1 to 60
    test=collide at 943 ps passed at seeds 1 to 60
    Equivalence of the routed netlists of the ECO, the grade, the spare layout, the metal-only ECO and the compact layout to their RTL: equivalent

The DEF, netlist, LEF, SDC and Liberty views of Releases 1.0 to 2.2 equal
those of ``release-5`` byte for byte, and their SPEF and GDS differ only in
date fields (the SPEF ``*DATE`` line, and in the GDS the library and structure
dates, with every other record equal). The compact layout's DEF, netlist, LEF,
SDC and Liberty views equal those of ``compact-4``, and the committed pin
sequence equals the one that the Release 2.1 final DEF gives. The record check
passed on the six configurations against runs/signoff.csv. This is the run of
Release 3.0.

Not checked by these runs: the ``faults`` check has no planted fault of the
project's own, and ``rebuilt`` has no committed view to compare. The hold
margins at FF (+6.9 ps in the spare layout and its ECO, +6.4 ps in the compact
layout) and every figure at the SRAM pins rest on the macros' typical-only
view, so they are estimates. ``make read-back`` is not part of ``make
signoff``. It was run on the compact layout of ``compact-4`` (174 of 177
items, the three others the hold of a rising ``hsel``), not in this run.

release-8
---------

The release run of Release 3.1 took a fresh clone of commit b879fc0 with an
empty build folder through ``make signoff``, which took 124 minutes (7,429 s,
with CI running beside it for its first 28 minutes), and then through
``signoff run signoff/cft_1200_compact.toml --release``::

    make signoff, cft:               SIGNOFF PASS cft: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    make signoff, cft_eco1:          SIGNOFF PASS cft_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    make signoff, cft_1200:          SIGNOFF PASS cft_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_spare:    SIGNOFF PASS cft_1200_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_eco1:     SIGNOFF PASS cft_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    make signoff, cft_1200_compact:  SIGNOFF PASS cft_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    CLOCK PASS SS func, TT func, FF func, FF shift (24 reports, all six layouts)
    SCAN 0 of 16 chains failed (all six layouts)
    XPROP 799 core and 377 fabric samples, 0 unknown (all six RTLs)
    SPARE PASS (spare, ECO and compact layouts)
    CHECK floorplan: 0 failed, CHECK placed: 0 failed (five checks, the compact one with its pin sequence)
    test=collide at 833 ps passed at seeds 1 to 60
    test=collide at 943 ps passed at seeds 1 to 60
    Equivalence of the five routed netlists to their RTL: EQUIVALENT
    floorplan picture: 18 macros, 28901 cells, 1919 pins, band 43.104 to 150.744 um (cft_1200_spare)
    floorplan picture: 18 macros, 28526 cells, 1919 pins, band 43.104 to 140.520 um (cft_1200_compact)
    power breakdown: Release 2.1 (cft_1200_spare): 132.2 mW, instance list 82.0 mW, full-rate SRAM 50.2 mW, clock tree 379 cells
    power breakdown: Release 3.1 (cft_1200_compact): 132.4 mW, instance list 82.2 mW, full-rate SRAM 50.2 mW, clock tree 337 cells
    make signoff exit 0 after 7429 s
    --release, cft_1200_compact:     SIGNOFF PASS cft_1200_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lock check of ``cft`` and ``cft_eco1`` had nothing to compare, since the
locked files were not beside the clone when those two sign-offs started. They
were there for the other four, whose lock checks passed, and ``signoff lock``
in the clone then passed on all 37 locked files, as did ``signoff run --only
lock`` on ``cft`` (3 of 3 items) and ``cft_eco1`` (2 of 2).

The compact layout equals that of ``compact-6`` and ``compact-7`` byte for
byte (DEF, netlist, LEF, SDC and the three Liberty views). Every figure of the
six configurations equals its row of runs/signoff.csv, so their record checks
passed. No source, script or setting of Releases 1.0 to 2.2 changed after
``release-7``; the Makefile only gained a define that they do not use. The SHA-1 sums of the final DEFs, for later runs to compare:

=============================  ========================================
Layout                         Final DEF, SHA-1
=============================  ========================================
``cft``                        e0ea8c02862d9fb5a4b5ea0ced6500aa48ddaaf0
``cft_eco1``                   d563c4708db0f2165b19d6ecec0568e4f38f58e4
``cft_1200``                   162d72fcee8080919004bbaa982654485452f287
``cft_1200_spare``             ba6ce9011809e4ef76fc44cb873280d81b877d1d
``cft_1200_eco1``              55ba3bc925059702310011c8002d9f265c37efa0
``cft_1200_compact``           e3de803a2b90b2c8ae95601d8ee227810042d664
=============================  ========================================

The run rewrote doc/floorplan_cft_1200_compact.png and runs/power_tables.rst
for Release 3.1, and they are committed from it. The spare layout's picture
came out equal to the committed file.

Beside it, run ``ci-10`` ran ``.ci/run`` in another fresh clone of the same
commit with an empty HOME: 40 steps passed, 0 failed, in 1,711 s (28.5
minutes), with the release run on the same machine. The three new steps are
the function checks of Release 3.1 (130 s), its patched sources and ``make
compact-bench-bad``. Run ``ci-11`` repeated CI alone on commit 87060e6, which
records ``release-8`` and ``ci-10`` and changes only documents and pictures:
40 steps passed in 1,362 s (22.7 minutes).
