Compact derivative: power grid
==============================

The compact layout keeps the released grid and changes only the M9 straps,
which are 0.5 um wide and 0.5 um apart, 2.0 um per net, where Release 1.0 to
2.2 have them 1.0 um apart at 3.0 um per net. The pitch was chosen before routing, from a
static IR estimate on the tree database, and the estimate was first held
against the sign-off figures of Release 2.1. Everything here is an estimate.
Sign-off's IR check on the routed compact layout decides whether the drop
stays within the specification's 3% per rail, and no such figure is recorded
yet.

The estimate
------------

scripts/placed_ir.tcl runs the layout tool's static drop analysis on a placed
database at TT. The standard cells draw the sustained workload's measured cell
power (20.98 mW of the 132.16 mW that sign-off measured on Release 2.2). Each
input bit changes with probability one half on every new header, one every
second cycle, and one default activity for all other nets is found by secant
steps until the cells draw that power. Clock gates keep their own power
without the switching of their gated nets. Each SRAM draws its Liberty power
plus the specification's full-rate figure (3.4 mW for a 256x64 and 2.3 mW for
a 256x32 at 833 ps). M8 and M9 take M7's sheet resistance, 0.401 ohm per
square, as sign-off does. The script reports the worst drop of each supply at
any pin and at a standard cell, and with a trial pitch it draws the whole grid
again in its own session, so one database can be compared at several pitches.

Calibration on Release 2.1
--------------------------

On the tree database of Release 2.1 at its own pitch of 3.0 um per net the
estimate reads low against sign-off of the routed layout of that release::

    IR VDD worst drop 5.16 mV (0.74% of 0.7 V) at hclk_delay_102591 (68.3100, 192.5100)
    IR VSS worst drop 6.88 mV (0.98% of 0.7 V) at u_tuple.u_ram_t20.u_macro (30.1660, 171.9600)
    IR VSS worst cell drop 5.75 mV (0.82% of 0.7 V) at sram_clk_62599 (104.0040, 151.2000)

=====================  ==============================  ==============================
Figure                 Estimate, tree database         Sign-off, routed layout
=====================  ==============================  ==============================
VDD, worst             0.74% (5.16 mV)                 1.53% (10.70 mV)
VSS, worst             0.98% (6.88 mV)                 2.55% (17.82 mV)
VSS, worst place       macro ``u_tuple.u_ram_t20``     ``sram_delay_272620``
VSS, worst cell        5.75 mV at ``sram_clk_62599``   17.82 mV at ``sram_delay_272620``
=====================  ==============================  ==============================

Sign-off found its worst drop on both supplies at SRAM clock delay buffers at
the top of the first session channel of the north row (x 65.259 um, y 192.24
and 192.51 um). The estimate puts the VSS worst pin at a macro and its worst
cell at an SRAM clock buffer in another north channel (x 104.004 um). It reads
2.1 times low on VDD and 2.6 times low on VSS, and not by a fixed factor. We
use it only to compare pitches on one database.

Pitch on the compact tree database
----------------------------------

The tree database of ``compact-2``, built on the released pitch, was analysed
with the straps drawn at 3.0, 2.4 and 2.0 um per net (spacing 1.0, 0.7 and
0.5 um):

=============  ===============  ===============  ===================
M9 per net     VDD worst        VSS worst        VSS worst cell
=============  ===============  ===============  ===================
3.0 um         0.75% (5.22 mV)  0.98% (6.88 mV)  5.98 mV
2.4 um         0.78% (5.47 mV)  0.96% (6.73 mV)  5.31 mV
2.0 um         0.65% (4.52 mV)  0.95% (6.64 mV)  3.88 mV
=============  ===============  ===============  ===================

At 3.0 um the estimate reads about what it read on Release 2.1 (0.98% on VSS),
although the band's cells sit denser, so it does not show the rise to about
3.06% that scaling Release 2.1's sign-off figure by density gives. The worst
VSS pin stays at the macro ``u_tuple.u_ram_t20`` at every pitch and moves by
0.24 mV. The worst cell drop is the figure that moves with the pitch, and it
lies in the row channels::

    3.0 um  IR VSS worst cell drop 5.98 mV (0.85% of 0.7 V) at PHY_EDGE_ROW_669_6_Left_313 (61.7220, 181.9800)
    2.0 um  IR VSS worst cell drop 3.88 mV (0.55% of 0.7 V) at sram_clk_102694 (10.5840, 140.9400)

At 3.0 um it is an end cap at the top of the first session channel of the
north row, the place where sign-off found the worst drop of Release 2.1. The
top rows of that channel lie under the clock pins, and the tree step puts the
delay buffers of the ``clk`` and ``hclk`` roots and of the SRAM clocks there
(``clk_delay``, ``hclk_delay`` and ``sram_delay`` cells at x 61.8 to 65.0 um
and y 179.6 to 182.3 um in the tree database of ``compact-4``). At 2.0 um the
worst cell is an SRAM clock driver at the mouth of the first tuple channel.
These buffers switch every cycle, many of them at high drive (BUFx12), and the
rows of a channel are pieces 3.834 um long between halos, whose rails reach M9
only where a strap crosses them, through one stacked via. How many straps of
each net cross a piece depends on where the straps fall, so at 2.4 um a south
channel got fewer and the VDD drop at its buffer (``sram_clk_152699``) rose.
At 2.0 um every channel is crossed by about two straps of each net. The worst
cell drop fell by a third, from 5.98 to 3.88 mV, so we took 2.0 um, the
densest pitch that the kit allows.

``compact-3`` is ``compact-2`` with the grid built at 2.0 um per net, with the
same placement and tree. On its own tree database the estimate gives VDD 0.66%
(4.59 mV at ``clkbuf_0_clk``, the first buffer of the ``clk`` tree, in the
backend pair's channel), VSS 0.95% and a worst cell drop of 3.88 mV, the
figures of the redrawn grid. The estimate repeated on the tree database of
``compact-4`` (``make compact-placed-ir``) ranks the pitches the same way, with
worst cell drops of 5.95, 5.29 and 3.89 mV.

Tree databases
--------------

The estimates ran on the tree databases of these runs, which also set the
derivative's tree aim. The padding ahead of the ``clk`` root is chosen by the
routed edge flops and insertion that the tree step predicts from a drift.
``compact-1`` used the single drift of 14.8 ps measured on the grade, and its
routed tree came out later than predicted by 1.7 ps at the earliest edge flop,
7.5 ps at the latest and 11.0 ps at insertion. The drift became 16.5, 22.3 and
25.8 ps apart for the three. ``compact-trim`` forced five delay buffers and a
BUFx4f trim ahead of the first of them, and routing moved its arrivals about
3.5 ps more than the tree step had, which is the figure that the trim carries
in the settings.

=============  ======================  ============  ============  =========  ========
Run            Padding                 Edge flops    Insertion     Setup SS   Hold FF
=============  ======================  ============  ============  =========  ========
compact-1      6 delay buffers         307.1-316.7   343.5         +13.5      +5.2
compact-2      5 delay buffers         283.4-290.5   316.5         +39.8      +6.8
compact-trim   5 and a BUFx4f trim     305.9-313.9   341.2         +17.4      +4.7
compact-3      5 delay buffers         282.1-290.7   318.2         +22.9      +5.8
compact-4      5 and a BUFx4f trim     300.4-308.1   333.8         +22.0      +6.4
=============  ======================  ============  ============  =========  ========

Arrivals are routed at SS in ps, and setup and hold are the flow's final
timing on extracted parasitics. ``compact-2`` and ``compact-3`` ran with a
drift of 16.5 ps early and 25.8 ps late and left the earliest edge flop 3.4
and 2.1 ps inside the window. ``compact-4`` ran with the three drifts and the
trim, and its tree step chose five delay buffers and the trim::

    CTS clk root delay 5: routed edge flops predicted at 284.9 to 294.5 ps, insertion 320.0 ps, margin 4.9 ps
    CTS clk root delay 6: routed edge flops predicted at 307.1 to 316.7 ps, insertion 343.5 ps, margin 3.3 ps
    CTS clk root delay 6 (trim BUFx4f_ASAP7_75t_L): routed edge flops predicted at 304.9 to 314.5 ps, insertion 341.2 ps, margin 5.5 ps

Its routed edge flops came 4.5 to 6.4 ps earlier than predicted, 11.9 ps
inside the top of the window, with 16.2 ps left to the insertion limit.

Weaknesses of the estimate
--------------------------

- It has no activity per net from the workload. One default activity, scaled
  to the workload's cell power, gives every net the same switching, while
  sign-off takes each cell's power from the workload run.
- Its solver set-up and its spread of power differ from sign-off's, which
  analyses the routed layout with its own resistances and power list. The
  calibration above shows a factor of 2.1 to 2.6 and different worst places.

Not checked
-----------

No sign-off IR figure of a compact layout is recorded yet. The choice of 2.0 um
rests on the estimate's ranking of pitches and on the site of the worst drop,
not on a predicted sign-off figure. The kit allows no denser M9, so a rail
over 3% at sign-off would need another change to the grid.
