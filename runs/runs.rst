Runs
====

Each row is one run of the flow from an empty build folder on the sources of the
commit named. Timing is at SS in function mode with the 5% derates, 10% on the
SRAMs, and the setup and hold uncertainty. Until the clock tree is built the
clocks are ideal, so these figures are estimates. Area is standard-cell area
without taps, and cells leave out taps and macros, as sign-off counts them. DRC is
counted once the design is routed.

============  ================  ========  ========  =========  ========  ===  ========  ======  =======  ====================
Run           Stage reached     WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area um2  Cells   Commit   Record
============  ================  ========  ========  =========  ========  ===  ========  ======  =======  ====================
size-4        synthesis         +2        0         n/a        n/a       n/a  3,432     21,200  af64cd6  Sizing
size-2        detailed place    +77.3     0         +10.7      0.099     n/a  4,256     24,491  af64cd6  Sizing
place-bare    detailed place    -25.1     -53.4     +11.2      0.100     n/a  4,179     23,899  af64cd6  Placed timing
place-1       detailed place    +145.4    0         +11.2      0.100     n/a  4,207     23,896  af64cd6  Placed timing
ci-faults     stopped as meant  n/a       n/a       n/a        n/a       n/a  n/a       n/a     26566dc  CI faults
cts-1         GDS and views     +79.2     0         +28.7      13        0    4,715     30,267  2484530  Clock tree
cts-2         GDS and views     +34.7     0         +21.5      13        0    4,598     29,043  2484530  Clock tree
cts-3         GDS and views     +80.0     0         +18.5      13        0    4,602     28,938  2484530  Clock tree
cts-4         GDS and views     +97.3     0         +25.6      7         82   4,599     28,733  2484530  Routing and hand-off
eco-8         GDS               +97.3     0         +26.5      7         n/a  4,665     29,630  2484530  Routing and hand-off
hb-all        GDS and views     +101.5    0         +31.8      7         0    4,642     29,964  2484530  Routing and hand-off
signoff-1     whole sign-off    +83.2     0         +10.6      n/a       0    4,673     30,469  d10819a  Sign-off
signoff-2     sign-off, layout  +99.5     0         +9.1       2         0    4,694     30,828  7a3ea1e  Sign-off
signoff-3     SIGNOFF PASS      +99.5     0         +9.1       2         0    4,694     30,828  8a7faf0  Sign-off
signoff-4     SIGNOFF PASS      +99.5     0         +9.1       2         0    4,694     30,828  16b5c2f  Sign-off
hold-1        GDS and views     +99.9     0         +5.3       1         0    4,619     29,542  e68b326  Hold closure
hold-2        GDS               +90.6     0         +7.2       1         0    4,690     30,602  e68b326  Hold closure
hold-3        GDS               +103.0    0         +4.8       3         0    4,676     28,718  e68b326  Hold closure
hold-4        GDS               +84.7     0         +5.3       1         0    4,601     28,155  e68b326  Hold closure
hold-5        global route      +84.4     0         -12.5      2         n/a  n/a       n/a     e68b326  Hold closure
hold-6        GDS and views     +103.8    0         +5.0       1         0    4,592     28,041  636887a  Hold closure
hold-7        GDS               +99.9     0         +5.4       2         0    4,590     28,038  636887a  Hold closure
route-1       GDS and views     +90.7     0         +5.2       100       0    4,593     28,041  636887a  Hold closure
signoff-5     SIGNOFF PASS      +103.8    0         +4.8       1         0    4,592     28,041  9a96eb8  Sign-off
release-1     SIGNOFF PASS      +103.8    0         +4.8       1         0    4,592     28,041  0055026  Sign-off
hold-8        GDS               +103.8    0         +9.4       1         0    4,630     28,570  0055026  Hold closure
eco1-1        SIGNOFF FAIL      +103.8    0         +4.8       1         0    4,592     28,043  a89187d  Release 1.1 ECO
eco1-2        SIGNOFF PASS      +103.8    0         +4.8       1         0    4,592     28,043  41d1aed  Release 1.1 ECO
release-2     SIGNOFF PASS      +103.8    0         +4.8       1         0    4,592     28,043  2113a59  Release 1.1 ECO
grade-base    timing at 833 ps  -6.2      -8.0      n/a        n/a       n/a  4,592     28,041  e43ea77  1.2 GHz grade
grade-1       SIGNOFF FAIL      +53.1     0         +7.6       314       0    4,597     28,374  e43ea77  1.2 GHz grade
grade-2       GDS and views     +43.7     0         +7.0       1         0    4,629     28,783  4946bc9  1.2 GHz grade
grade-3       GDS and views     +57.5     0         +7.1       3         0    4,597     28,339  4946bc9  1.2 GHz grade
grade-4       SIGNOFF PASS      +56.8     0         +7.1       2         0    4,616     28,573  a406bac  1.2 GHz grade
release-3     SIGNOFF PASS      +56.8     0         +7.1       2         0    4,616     28,573  c3efcf1  Sign-off
spare-1       SIGNOFF PASS      +54.3     0         +6.9       1         0    4,655     28,817  924a081  Release 2.1
release-4     SIGNOFF PASS      +54.3     0         +6.9       1         0    4,655     28,817  8c2ad31  Sign-off
metal-1       SIGNOFF PASS      +54.3     0         +6.9       n/a       0    4,655     28,817  701a661  Release 2.2
release-5     SIGNOFF PASS      +54.3     0         +6.9       n/a       0    4,655     28,817  572de0f  Sign-off
compact-0     global route      +13.3     0         +6.2       42        n/a  -         -       effa066  Compact floorplan
compact-1     final DEF         +13.5     0         +5.2       1         0    -         -       d48785f  Compact floorplan
compact-2     final DEF         +39.8     0         +6.8       -         -    -         -       d48785f  Compact power grid
compact-trim  final DEF         +17.4     0         +4.7       -         -    -         -       d48785f  Compact power grid
compact-3     final DEF         +22.9     0         +5.8       -         0    -         -       3ad0988  Compact power grid
compact-4     SIGNOFF FAIL      +22.0     0         +6.4       3         0    4,602     28,321  55e5bbb  Compact closure
compact-5     SIGNOFF PASS      +22.0     0         +6.4       3         0    4,602     28,321  d79f774  Compact closure
release-6     SIGNOFF PASS      +22.0     0         +6.4       3         0    4,602     28,321  ad97f0b  Sign-off
release-7     SIGNOFF PASS      +22.0     0         +6.4       3         0    4,602     28,321  172d7d2  Sign-off
compact-6     SIGNOFF FAIL      +49.6     0         +6.4       16        0    4,631     28,456  0057b8d  Release 3.1 age sweep
compact-7     SIGNOFF PASS      +49.6     0         +6.4       16        0    4,631     28,456  7a73e29  Release 3.1 age sweep
release-8     SIGNOFF PASS      +49.6     0         +6.4       16        0    4,631     28,456  b879fc0  Sign-off
============  ================  ========  ========  =========  ========  ===  ========  ======  =======  ====================

The slack of ``size-4`` is synthesis's own estimate of the layout.
``size-2`` is the flow with ``FEISTEL_UNROLL`` set to 2 for synthesis only.
``place-bare`` is ``place-1`` without setup repair at detailed placement.
``place-1`` is the placement run of record, and the floorplan record derives its die.

From ``cts-1`` on, WNS is setup at SS and Hold the worst hold slack at FF, both
on extracted parasitics. ``signoff-1`` to ``signoff-3`` are the sign-off
command's own figures. ``signoff-2`` ran the layout, timing, decks and logic groups
only. ``signoff-3`` is ``make signoff`` from a clean build that recorded runs/signoff.csv, and ``signoff-4``
repeats it with the longer bench and was the run of record until the release.

The ``hold-`` runs and ``route-1`` are the late flow from the placed database,
on the commit named plus the one change that the record Hold closure and
routing congestion gives for each. Their slack is the flow's final timing on
OpenROAD's extraction, which equals sign-off's. ``hold-5`` was stopped after the
global route, whose hold repair had hit its buffer limit. Overflow from
``hold-1`` on is the count of gcell edges over their adjusted capacity when the
detailed route starts. ``signoff-5`` is ``make signoff`` at commit 9a96eb8 from a
clean build, which recorded runs/signoff.csv. ``release-1`` is the release run:
``make signoff`` and then ``signoff run signoff/cft.toml --release`` in a fresh
clone of commit 0055026 with an empty build folder.

The ``eco1-`` runs are the Release 1.1 ECO on the routed database of ``release-1``
(run record Release 1.1 ECO), judged by ``signoff run signoff/cft_eco1.toml``.
``eco1-1`` failed only its record check, since the configuration had no row in
runs/signoff.csv yet, and ``eco1-2`` is the same layout with ``--record``.
``release-2`` is the release run of Release 1.1: ``make signoff`` and then
``signoff run --release`` on both configurations in a fresh clone of commit
2113a59 with an empty build folder. Its row gives the ECO layout. Release 1.0's
layout in that run equals ``release-1`` byte for byte. Their
overflow is the edge of Release 1.0 that the ECO's global route left as it was.

The ``grade-`` runs are the 1.2 GHz grade ``cft_1200`` at 833 ps (run record
1.2 GHz grade). ``grade-base`` is the routed layout of ``release-1`` timed
against the grade's constraints at SS, with no layout work. ``grade-1`` to
``grade-4`` are the whole flow of the grade from synthesis, each in a build
folder of its own. ``grade-1`` passed every sign-off check but its record, since
the configuration had no row in runs/signoff.csv yet. ``grade-3`` is the commit
named with the tree aimed at 275 ps and no trim buffer, a trial that the own
clock report failed. ``grade-4`` was signed off with ``--record``, which wrote
the grade's rows of runs/signoff.csv. WNS there is setup at SS in function mode
at 833 ps.

``release-3`` is the release run of Release 2.0: ``make signoff`` and then
``signoff run --release`` on all three configurations in a fresh clone of commit
c3efcf1 with an empty build folder. Its row gives the grade's layout, which
equals ``grade-4`` byte for byte. Releases 1.0 and 1.1 in that run equal
``release-2``.

``spare-1`` is the spare layout ``cft_1200_spare`` of Release 2.1 (run record
Release 2.1): the grade's flow with the spare stage and the predicted tree
padding, from synthesis to GDS and views at the commit named. Its cells hold
546 spare cells (the 84 spare tie cells are not counted, as no tie cell is),
and its area the 61.2 um2 of all 630 spares. Its first whole sign-off failed
only where the bench's thirteenth run counts (design, bench, coverage,
mutants, gatesim) and on its record, the second only on its record, and ``signoff run --record`` at commit 8c2ad31 then wrote its rows of
runs/signoff.csv with SIGNOFF PASS.

``release-4`` is the release run of Release 2.1: ``make signoff`` and then
``signoff run --release`` on all four configurations in a fresh clone of commit
8c2ad31 with an empty build folder. Its row gives the spare layout, which
equals ``spare-1`` byte for byte. Releases 1.0, 1.1 and 2.0 in that run equal
``release-3``.

``metal-1`` is the metal-only ECO ``cft_1200_eco1`` of Release 2.2 (run
record Release 2.2: metal-only ECO) on the routed database of ``spare-1``: the
edit, the route of the seven touched nets with every other net held, the
splice, extraction and views. The route reads the edited DEF with no global
route of the whole design, so the overflow column has no figure. Its cells and
area equal those of ``spare-1``, since no cell changed. Its first whole
sign-off failed only on its record, and ``signoff run --record`` with the
bench of commit 5cd83c6 then wrote its rows of runs/signoff.csv with SIGNOFF
PASS.

``release-8`` is the release run of Release 3.1: ``make signoff`` and then
``signoff run --release`` on ``cft_1200_compact`` in a fresh clone of commit
b879fc0 with an empty build folder. Its row gives the compact layout of
Release 3.1, which equals ``compact-6`` and ``compact-7`` byte for byte.
Releases 1.0 to 2.2, whose sources did not change, gave every figure of
runs/signoff.csv again in that run.

``compact-6`` is the whole flow of ``cft_1200_compact`` from synthesis with the
age sweep of Release 3.1 (compact/rtl.patch) on the settings of Release 3.0.
Sign-off passed every check but its record, whose setup slack and count of
excepted endpoints the new layout moved, and every own script passed.
``compact-7`` judged the same layout with ``--record`` and the bench of
Release 3.1, gave SIGNOFF PASS and wrote the compact rows of runs/signoff.csv
(run record Release 3.1: age sweep). Their overflow is the count of edges that
the route stage's log gives after the repair of the global route.

``release-7`` repeats ``make signoff`` in a fresh clone of commit 172d7d2 with
an empty build folder, after the tool name check, the floorplan pictures and
the power breakdown were added, with no change to the design or the flow. Its
row gives the compact layout. Every layout of that run equals ``release-6``
byte for byte.

``release-6`` is the release run of Release 3.0: ``make signoff`` and then
``signoff run --release`` on all six configurations in a fresh clone of commit
ad97f0b with an empty build folder. Its row gives the compact layout, which
equals ``compact-4`` and ``compact-5`` byte for byte. Releases 1.0 to 2.2 in
that run equal ``release-5``.

``release-5`` is the release run of Release 2.2: ``make signoff`` and then
``signoff run --release`` on all five configurations in a fresh clone of commit
572de0f with an empty build folder. Its row gives the metal-only ECO, which
equals ``metal-1`` byte for byte. Releases 1.0 to 2.0 in that run equal
``release-4``, and Release 2.1 equals ``spare-1``.


The ``compact-`` runs are the compact derivative ``cft_1200_compact`` of
Release 3.0 in its own build folder (run records Compact derivative: floorplan
and Compact derivative: power grid), each on the commit named with the one
change that this paragraph gives. ``compact-0`` stopped after the global route,
with the backend pair centred under the first session channel of the north
row, and its figures are those of the global route after repair. ``compact-1``
places the pair by query and runs to the final DEF with the tree aim of
Release 2.1. ``compact-2`` takes the compact layout's own tree drift, 16.5 ps
at the earliest edge flop and 25.8 ps at the latest. ``compact-trim`` is a
trial with five delay buffers and a BUFx4f trim forced ahead of the ``clk``
root, and ``compact-3`` is ``compact-2`` with the M9 straps at 2.0 um per net. ``compact-4``
is the commit named, with the drift given apart for the earliest and latest
edge flop and for insertion, and the BUFx4f trim. From ``compact-1`` on, WNS and
Hold are the flow's final setup at SS and hold at FF on extracted parasitics.
The overflow of ``compact-2``, ``compact-trim`` and ``compact-3``, the DRC
count of the first two and the cell report of every run before ``compact-4``
were not kept. ``compact-4`` was
then judged by ``signoff run signoff/cft_1200_compact.toml`` without
``--record`` and passed every check but its record, since the configuration
had no row in runs/signoff.csv (run record Compact derivative: closure). Its
WNS, Hold and area are sign-off's figures (WNS and Hold equal the flow's), and its
overflow is the count of edges that the route stage's log gives after the
repair of the global route. ``compact-5`` is the same layout judged again with
``--record`` after the own checks took the compact utilization target (commit
d79f774). It gave SIGNOFF PASS with 29 checks passed and wrote the compact
rows of runs/signoff.csv.
