Hold closure and routing congestion
===================================

The run of record at commit 16b5c2f (``signoff-4``) signed off with 6,074 hold
buffers on 8.31% of the cell area, against the specification's 10%, and with
+9.1 ps of hold at FF. These runs found why so many were needed and took them
down to 3,725 on 6.15%, with hold still met at every corner on sign-off's own
timing. Each ``hold-`` run is the late flow (clock tree to GDS) from the placed
database of the run of record, on the committed sources of its column plus the
one change named. ``make hold-report`` (scripts/hold_buffers.tcl) sorts every
hold buffer by the path it sits on, tracing through buffers to the pin that
launches the path and the pins that end it.

Where the buffers were
----------------------

The run of record, read by the same report::

    Hold buffers of cft.def: 6074, 390.1 um2, 8.31 % of 4693.8 um2 cell area
      payload stage 1 to stage 2               15      0.9 um2    0.2 %
      port inputs                            2820    200.0 um2   51.3 %
      port outputs                              0      0.0 um2    0.0 %
      register to SRAM input                   52      3.0 um2    0.8 %
      SRAM output to register                   0      0.0 um2    0.0 %
      shift paths (end on a scan input)      2511    146.6 um2   37.6 %
      other                                   676     39.6 um2   10.1 %

The clock stage added 2,489 of them, global routing 2,094 and the ECO 1,491.
Port inputs are the largest class. An input's hold is measured from the
reference register at the mean clock arrival, with the early derate, to the
capturing flop's late arrival, and the two share no clock path that the timer
credits, so each input needs about 20 ps of delay at FF. 4,737 of the buffers
were ``HB1xp67``, stacked two or three deep.

Why the flow and sign-off differed
----------------------------------

Sign-off read hold at the payload port flops about 6 ps worse than the router's
own timing, and the ECO carried an 8 ps margin everywhere to cover it. The cause
is the extractor. On the routed layout of the run of record, the layout tool's
``extract_parasitics`` gave a median 17% more capacitance a net than OpenROAD's,
which sign-off runs (59.96 pF against 56.12 pF over 32,881 nets, resistance 2%
lower). More wire capacitance slows the short port paths, so the flow saw their
hold as better than it was, and setup at SS as worse (+90.3 against +99.5 ps).
Loading sign-off's own SPEF into the flow's session gave +9.3 ps of hold at FF
against sign-off's +9.1, so the timer and the constraints agree.

The flow now extracts the routed DEF with OpenROAD (flow/extract.tcl) before the
ECO and again for the hand-off SPEF, and the layout tool reads the SPEF back. On
the same layout this SPEF equals sign-off's net for net. What remains between
the ECO and sign-off is the wiring of the nets that the ECO adds or moves, which
the repair can only estimate, and 0.2 ps between several corners in one session
and one corner a session. The ECO margin is therefore 2 ps, for every class,
since the classes share the extractor. The global route keeps its 5 ps: against
the extracted layout, its estimate of endpoints within 15 ps of a miss was off
by at most 13.3 ps and by 6.9 ps for 99% of them, and the ECO mends the few it
leaves.

What was tried
--------------

=======  ===========================================  =======  ===========  ==========  ==========  =========
Run      Change (on what the row above kept)          Buffers  Area share   Hold FF     Setup SS    Kept
=======  ===========================================  =======  ===========  ==========  ==========  =========
record   ``signoff-4``, commit 16b5c2f                6,074    8.31%        +9.1        +99.5
hold-1   ECO on OpenROAD's extraction, margin 2 ps    4,788    6.82%        +5.3        +99.9       yes
hold-2   input flops clocked 15 ps ahead of the mean  5,861    8.02%        +7.2        +90.6       no
hold-3   hold repair with HB3 and HB4 only            4,074    7.35%        +4.8        +103.0      no
hold-4   hold repair with HB2 to HB4                  3,839    6.36%        +5.3        +84.7       yes
hold-5   no hold repair in the clock stage            stopped                                       no
hold-6   clock-stage hold margin 5 ps instead of 10   3,725    6.15%        +5.0        +103.8      yes
hold-7   clock-stage hold margin 0 ps                 3,722    6.15%        +5.4        +99.9       no
=======  ===========================================  =======  ===========  ==========  ==========  =========

Slack is in ps, function mode, on the flow's final timing, which reads OpenROAD's
extraction from ``hold-1`` on. Shift mode has the same hold at FF in every run.

- ``hold-2`` is the fix tried at the cause of the largest class. The clock stage
  gave the flops that take a west input straight from the pin leaf buffers of
  their own, fed one tree level higher, and moved the header port's clock gate
  and its 528 flops up the tree likewise, aiming 15 ps ahead of the mean at SS
  inside the edge window. The groups came out 2 to 18 ps ahead, which moved the
  mean down by 5 ps and with it the reference of every input. Port inputs fell
  only from 2,693 to 2,502, while paths launched by the earlier flops needed
  1,593 buffers in the other class instead of 418, and the payload stage 150
  more. It was dropped.
- ``HB1xp67`` gives 9.8 ps at FF for 0.058 um2, the least delay for its area of
  the four delay cells (``HB4xp67`` 28.6 ps for 0.102 um2). The repair picked it
  first and stacked it. With ``HB3`` and ``HB4`` alone (``hold-3``) the count fell
  but small needs got a large cell and the area rose. With ``HB2`` to ``HB4``
  (``hold-4``) both fell.
- Without hold repair in the clock stage (``hold-5``), the global-route pass hit
  its buffer limit (``RSZ-0508`` after 2,923 buffers, 10% of the cells) with
  -12.5 ps left at FF, so the clock stage keeps a pass. Its margin of 10 ps on
  the placement estimate was more than global routing needed ahead of its own
  pass. At 5 ps (``hold-6``) the count fell by 114, at 0 ps (``hold-7``) by 3
  more, and 5 ps was kept to leave the later passes less to do.

``hold-6`` is the flow as committed at 636887a. ``signoff run --only
slack,electrical,clocks,parasitics`` on its layout passed, with +103.8 ps of
setup and +4.8 ps of hold::

    PASS  slack        36 of 36 items passed, 146 s
    PASS  clocks       16 of 16 items passed, 679 s
    figures: period_ns=0.943 setup_slack_ns=0.1038 hold_slack_ns=0.0048

===============================  ===================  ===================
Hold buffers by class            ``signoff-4``        ``hold-6``
===============================  ===================  ===================
Payload stage 1 to stage 2       15                   5
Port inputs                      2,820                2,004
Port outputs                     0                    0
Register to SRAM input           52                   34
SRAM output to register          0                    0
Shift paths                      2,511                1,325
Other                            676                  357
All, and their area share        6,074, 8.31%         3,725, 6.15%
===============================  ===================  ===================

Hold at FF is now about 5 ps where it was 9 ps, because the ECO no longer pads
every path to 8 ps on an extraction that read it better than it was. Flat
timing at the chip may read hold inside a block a few ps worse than the block
alone, which the integration notes state. Run ``hold-8`` priced a block margin
for that: the ECO of the release layout (commit 0055026) repaired to 6 ps
instead of 2. It inserted 743 buffers for 35 endpoints under 6 ps, and the
design then had 4,254 hold buffers on 6.93% of the cell area and +9.4 ps of
hold at FF. That margin was not taken, since no flat timing of the chip exists
yet to size it.

Global-route overflow
---------------------

The run of record began its detailed route with gcell edges over their adjusted
capacity: two after the first global route and one after the repairs' incremental
route. The first route now writes its own congestion report
(``global_route_first.congestion.rpt``). In every run the edges lie at the west
edge of the backend macro ``u_backend.u_ram_b1`` (x 119.5 to 127.9 um, y 54.0 to
96.0 um), where payload outputs cross onto it::

    violation type: Horizontal congestion
        srcs: net:pay_out[183] net:pay_out[186]
        comment: capacity:1 usage:2 congestion:1
        bbox = (119.7000, 63.2700) - (120.2700, 63.8400) on Layer -

The backend macros stand at the east end of the logic band, because the macro
rows have no room for them, and the east pins from y 54 to 140 um lie behind
them. The macros block M1 to M4, so the payload and verdict outputs cross them
on M6, the only horizontal signal layer left, and the via stacks from the M5
straps over the macro to M8 take most of the M6 tracks of a gcell at its edge
(capacity 1 in the report). The edge is over its capacity after the 20%
adjustment, not over the layer's tracks, so the router reports it with free
tracks, and the detailed route ends with no violation in every run. ``route-1`` gave the layers above the
macros their full capacity (``set_global_routing_region_adjustment`` of 0 on M5
to M7 over each macro): the router then took more nets across the macros and
left 100 edges over, so it was dropped. The overflow stands as harmless. Moving
the backend macros off the pin edge would need room in the rows that the frozen
outline does not have.

========================  ====================  ===================
Overflow (gcell edges)    ``signoff-4``         ``hold-6``
========================  ====================  ===================
After the first route     2                     1
At the detailed route     1                     1
Router violations         0                     0
========================  ====================  ===================

Not checked: ``hold-2`` to ``hold-7`` were not run through the whole sign-off,
only ``hold-6`` through its timing checks; the layouts of the rejected runs were
not kept.
