Compact derivative: floorplan
=============================

``cft_1200_compact`` (Release 3.0) puts the function of Release 2.2 at 833 ps,
with the spare cells of Release 2.1, into the chip's smaller slot. These runs
set its floorplan. ``compact-0`` is the flow to global route at commit
effa066, with the backend pair centred under the first session channel of the
north row. The trials A to F are the same flow with the pair moved by the
``backend_pair_center`` setting. ``compact-1`` is the whole flow to the final
layout at commit d48785f, which places the pair by query. The slot, the row
budget and the pins are the same in every run.

Slot and row budget
-------------------

The first floorplan of the Release 2.2 RTL synthesized at 833 ps closed its
row budget with channels of 4.944 um and no row ends::

    FLOORPLAN cells 3462.3 um2, macros 9129.1 um2, die 122.256 x 183.600 um
    FLOORPLAN core 120.096 x 181.440 um, utilization 57.8%
    FLOORPLAN row budget: macros 100.320 um, pair channels of 4.944 um, row ends 0.000 um, core 120.096 um
    FLOORPLAN backend pair at 37.746 to 59.410 um east, 70.740 to 112.740 um north
    FLOORPLAN channel of bank 0 slots 0 and 1: 4.944 um wide, 155 rows of 3.834 um or more
    FLOORPLAN channel of bank 1 slots 0 and 1: 4.944 um wide, 154 rows of 3.834 um or more
    FLOORPLAN channel of backend pair: 4.944 um wide, 154 rows of 3.834 um or more

=================================  ========================================
Figure                             Value
=================================  ========================================
Die                                2,264 sites by 680 rows, 22,446 um2
Core                               2,224 sites by 672 rows, 21,790 um2
Utilization at the floorplan       (3,462.3 + 9,129.1) / 21,790 = 57.8%
Macros of a row                    4 x 8.36 + 4 x 16.72 = 100.32 um
Pair channels                      4 x 4.944 = 19.776 um, row ends 0
Rows in each channel               71 sites, 3.834 um (3.5 um needed)
Band between the macro rows        43.104 to 140.520 um
Rows of the band                   43.644 to 139.980 um
Taps and end caps                  640 and 3,240
=================================  ========================================

The M4 track shift moved the south row 24 nm north and the backend pair 12 nm
north, and left the north row where it was, so it took 24 nm from the band and
nothing from the channels. The floorplan check passed with the derivative's
own targets. Some of its lines::

    PASS slot: die 122.256 x 183.600 um, slot 122.256 x 183.600 um
    PASS utilization: synthesized cells 3462 um2 and macros 9129 um2 fill 57.8% of the core
    PASS macro: u_backend.u_ram_b0.u_macro in the band, MY (plan MY, pins on the shared channel)
    PASS channel: backend pair: 4.944 um (plan 4.644 to 4.944 um)
    PASS channel_rows: backend pair: rows of 3.834 um or more (plan 3.500 um)
    PASS backend_pair: bank 0 west of bank 1 at one height
    PASS keep_out: 0 row pieces within 0.54 um of a macro

Pins
----

The floorplan placed every signal pin in the sequence of the Release 2.1 final
DEF, each on its own layer, in its share of its group's region::

    FLOORPLAN 1122 pins on the left edge in the kept sequence
    FLOORPLAN 673 pins on the right edge in the kept sequence
    FLOORPLAN 34 pins on the bottom edge in the kept sequence
    FLOORPLAN 90 pins on the top edge in the kept sequence

The header is the tight group. Its third of the band is 32.12 um and holds 335
M4 and 251 M6 slots at two tracks, 586 in all, for 314 M4 and 232 M6 pins. The
sequence changes layer irregularly, and packing it in order at two tracks
would need about 33 um. With the rule of at least one track from the last pin
on the same layer, the 546 header pins run from 75.804 to 107.820 um, and of
their neighbours on one layer 61 on M4 and 50 on M6 stand one track apart, the
others two or more. The payload pins take 288 a third on M4, with the outputs
at the heights of the inputs (offset 0.000 um), the verdict 97 pins in the
middle third of the east edge, the north pins 41.196 to 81.084 um and the
south pins 6.156 to 70.860 um.

The floorplan check compares each edge with the committed sequence, and the
bad case (``make compact-check-floorplan-bad``) swaps ``hdr_data[465]`` and
``hdr_data[469]``, both on M4, with tests/cases/pin_sequence_swapped.awk::

    PASS pin_sequence: left edge, 1122 pins in the planned order
    FAIL pin_sequence: left edge, 1122 pins position 288 holds hdr_data[469], planned hdr_data[465]

Backend pair
------------

In ``compact-0`` the pair's channel lay under the first session channel of the
north row (middle at 63.7, 91.8 um). Global route after its repair left 42
gcell edges over the adjusted capacity, by 43 tracks, against one in Release
2.1. The congestion report of trial C, the same place 2.6 um lower, shows
where: 47 of the 48 entries of its report are horizontal, 42 of them carry
upper payload bits (``pay_in[299]`` to ``pay_in[506]``), and all lie at x 61.0
to 73.0 um and y 107.2 to 133.4 um, between the pair's top edge and the north
row, under the mouth of the session channel (x 61.128 to 66.072 um). The
pair's own channel, with the clock and control pins of both macros at its
north end, stood in the same x range. The pins of both channels were wired
through the strip where the upper payload bits cross the band.

The trials moved the pair along the band. Setup figures are the worst at SS in
function mode at global route, and the pair's address and read classes are
given at placement and at global route (``make compact-pair-report``). The class
figures end or start at SRAM pins, so they are estimates.

==========  ==============  =====  =========  ===============  ===============
Run         Middle (um)     Edges  WNS (ps)   Address (ps)     Read (ps)
==========  ==============  =====  =========  ===============  ===============
compact-0   63.7, 91.8      42     +13.3      +54.0, +9.9      +160.4, +169.4
C           63.7, 89.2      55     +25.0      +57.0, +42.5     +160.4, +174.7
B           74.4, 91.8      18     +29.5      +62.2, +28.1     +185.6, +200.6
E           52.8, 94.2      15     +13.1      +71.0, +26.0     +182.3, +195.0
A           52.8, 91.8      10     +24.9      +74.7, +34.3     +179.3, +188.0
F           47.0, 91.8      5      +23.4      +78.1, +31.2     +198.5, +204.8
D           50.0, 91.8      3      +21.0      +60.0, +34.8     +177.4, +180.6
compact-1   48.588, 91.8    1      +9.9       +70.0, +21.8     +191.2, +196.5
==========  ==============  =====  =========  ===============  ===============

Edges are gcell edges over the adjusted capacity after the global route's
repair. Hold at FF at global route was +5.1 to +7.3 ps in every run (+6.2 ps
in ``compact-0``, +7.3 ps in ``compact-1``).

The count fell as the pair moved west from the session channel's mouth, to 3
at 50.0 um and 1 at 48.588 um, where the pair stands under the tuple macro
``u_tuple.u_ram_t30`` and the session macro ``u_session.u_ram_s00`` and both
channel mouths lie outside its width. Further west (F) it rose to 5 again.
Raised by 2.4 um (E), the pair left 15 edges, most of them above its east end,
which reaches under the session channel's mouth, and east of that channel (B)
18 edges gathered at its south-west corner. The rule that followed is in the
floorplan stage: the pair stands between the mouths of the last tuple channel
and the first session channel of the north row, with its channel halfway
between them, at the middle of the band. Both mouths are found by query, so
the place follows the rows. In ``compact-1`` one edge is left, above the
pair's top edge and clear of both mouths::

    violation type: Horizontal congestion
        srcs: ... net:pay_in[447] net:pay_in[448] net:pay_in[449] net:pay_in[450] net:pay_in[452] net:pay_in[453]
        comment: capacity:15 usage:16 congestion:1
        bbox = (42.7500, 128.8200) - (43.3200, 129.3900) on Layer -

Every place met setup and hold at global route. The address class, from the
Feistel's ``s5_decodable_q`` to the pair's address and enable pins, loses most
between placement and global route (14.5 to 48.2 ps), and at global route it
is lower at the derived place than in any trial but ``compact-0``. The read
class into the session's ``bypass_way`` registers keeps more than 160 ps
everywhere. Congestion therefore decided, and the address class is followed on
the routed layout in the clock report's ``register_to_sram`` class.

The derived place through routing
---------------------------------

``compact-1`` took the derived place through detailed route and the ECO, with
the tree aim of Release 2.1 (one drift of 14.8 ps), at commit d48785f. Global
route after repair left 1 edge over by 1 track, the ECO ended with no DRC
violation, and the final timing at SS and FF on extracted parasitics passed::

    func_SS   setup     13.5        0.0  hold     21.5        0.0
    func_FF   setup    184.4        0.0  hold      5.2        0.0

The clock report gave ``register_to_sram`` +33.2 ps, ``sram_to_register``
+40.3 ps (estimates) and the register class +13.5 ps at SS. The tree landed
later than the tree step predicted (edge flops 307.1 to 316.7 ps against 305.4
to 309.2 ps), and the tree aim was then set from this run (run record Compact
derivative: power grid, Tree databases).

Not checked
-----------

- The trials stopped at global route. Detailed-route congestion and DRC were
  seen only at the derived place (``compact-1`` and later runs).
- No sign-off of a compact layout is recorded yet, so ``frozen`` (ports and
  pin order against the Release 2.1 final DEF) rests so far on the floorplan
  check's sequence items.
- The pair's class slacks rest on the SRAMs' typical-only view.
