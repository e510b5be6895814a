Integration notes
=================

Gannett-CFT is one hardened ASAP7 block, ``cft``, 128.952 x 193.860 um, and the
chip holds eight instances of it, one per 400GbE port. The header and payload
come in on the west edge, the verdict and payload leave on the east edge, the
fabric's AHB-Lite bus and the clocks arrive on the north edge and scan uses the
south edge. What the ports carry is in the interface note (Gannett-CFT
interface). These notes give what the chip needs beyond it.

Unless a figure names another run, it comes from the release run (Release 1.0,
run ``release-1`` in the runs table, commit 0055026), which built the views
below from a fresh clone and passed sign-off and its release bars. Figures that rest on the SRAMs' typical-only
view are estimates.

Release 1.1
-----------

Release 1.1 changes one function: a NO_BACKEND verdict carries the decode fields
and the tuple set in bits 32:0 (Gannett-CFT interface, Verdict port). It was made
as an ECO on the Release 1.0 layout (run record Release 1.1 ECO), and
``make eco1-views`` writes its views into ``build/cft/eco1/final/`` under the
same names. Against Release 1.0:

- ``cft.lef``, ``cft_func.sdc`` and ``cft_shift.sdc`` are the same files, byte for byte. Ports, pin shapes, pin order, outline and clock tree are unchanged, and sign-off's frozen check holds them.
- ``cft.def``, ``cft.gds`` and ``cft.v`` hold two more cells (a NOR2 and an AO21 beside the verdict logic), seven nets with new wiring and seven fillers fewer and one more. No other cell moved.
- ``cft.spef`` differs on those seven nets and their neighbours' coupling.
- The Liberty views give the same timing: read back, every arc is within 0.01 ps of Release 1.0's. Some tables have other index points, since the view writer picks them from the extracted design, so the files differ in text.

A top that was built with Release 1.0 needs no change of floorplan, routing or
constraints to take Release 1.1. Its verdict consumer must expect the new fields
in NO_BACKEND verdicts.

1.2 GHz grade
-------------

The grade ``cft_1200`` is the Release 1.1 function with ``clk`` at 833 ps
(1.2 GHz) in the same slot (Gannett-CFT plan, Speed grade: 1.2 GHz).
``make grade-views`` writes its views into ``build/cft_1200/final/`` under the
names of the table below. It is a new layout, not an ECO, so every view but
the abstract differs in content from Release 1.0. For the chip:

- ``cft.lef`` is the same file as Release 1.0's, byte for byte, and sign-off's frozen check holds ports, pin shapes, pin order and outline against the Release 1.0 DEF. The chip's floorplan, routing to the pins and power connection do not change.
- ``cft_func.sdc`` times ``clk`` at 833 ps. The crossings from ``hclk`` to ``clk`` and the ``rst_n`` pin are bounded at 833 ps. ``hclk``, shift mode and every port budget in picoseconds are those of Release 1.0, so the neighbours' budgets stand as they are.
- The Liberty views carry the grade's arcs and clock arrivals. A top that takes the grade must time its ``clk`` at 833 ps or less and must read these views, not Release 1.0's.
- The verdict function is that of Release 1.1, and every figure in ``clk`` cycles is unchanged. Figures in time change with the period (Gannett-CFT interface, 1.2 GHz grade).

Each port's budget counts from the grade's mean clock arrival, and its edge
registers stand in the same window of 280 to 320 ps at SS:

==============  =======  ==================  ==================  ==================
Edge group      Flops    SS (ps)             TT (ps)             FF (ps)
==============  =======  ==================  ==================  ==================
Header in       530      308.7 to 311.7      233.3 to 236.4      191.0 to 194.6
``hdr_ready``   1        309.4               235.4               193.8
Payload in      576      305.2 to 314.5      232.6 to 239.2      191.6 to 198.1
Payload out     576      305.2 to 314.6      232.6 to 239.4      191.6 to 198.1
Verdict         97       308.6 to 310.5      235.1 to 237.2      193.8 to 196.2
AHB in          49       307.6 to 309.2      230.5 to 232.1      186.9 to 188.5
AHB out         36       308.1 to 309.2      231.1 to 232.1      187.6 to 188.5
==============  =======  ==================  ==================  ==================

=========================  ==============  ==============  ==============
Tree                       SS (ps)         TT (ps)         FF (ps)
=========================  ==============  ==============  ==============
``clk`` mean flop arrival  310.8           236.1           194.1
``clk`` insertion          343.1           260.6           214.8
``clk`` skew               67.0            61.3            57.8
``hclk`` mean arrival      308.4           231.4           187.8
``hclk`` insertion         328.4           246.3           199.9
``hclk`` skew              1.6             1.6             1.6
=========================  ==============  ==============  ==============

Hold at FF inside the grade is +7.1 ps, against +4.8 ps in Release 1.0, so
the margin that flat timing at the chip may take is a little wider. The SRAM
clock pins lead the mean flop arrival by 8.5 to 60.4 ps at SS and 10.5 to
52.4 ps at FF, on the macros' typical-only view (estimates).

=========================================  ==================================
Figure (TT, workload of the bench)         Value
=========================================  ==================================
Power                                      131.8 mW
of which the SRAMs                         111.2 mW (estimate)
Static IR drop, ``VDD``                    1.70% (11.9 mV of 0.7 V)
Static IR drop, ``VSS``                    2.39% (16.7 mV)
=========================================  ==================================

The SRAM figure adds 3.4 mW for each 256x64 macro and 2.3 mW for each 256x32
macro, the specification's full-rate figures at 833 ps, to the macros' own
typical power. The chip's grid must reach every M9 strap of the block as for
Release 1.0, and its own drop adds to the block's.

Spare cells (Release 2.1)
-------------------------

``cft_1200_spare`` is the grade with 42 clusters of spare cells, and the
layout that the chip takes (Gannett-CFT plan, Spare cells). It has the
grade's function, constraints, targets and slot. ``make spare-views`` writes
its views into ``build/cft_1200_spare/final/`` under the names of the table
below. For the chip:

- ``cft.lef`` is the same file as Release 1.0's, byte for byte, and sign-off's frozen check holds ports, pin shapes, pin order and outline against the Release 1.0 DEF.
- ``cft_func.sdc`` is the grade's, with ``clk`` at 833 ps. The spares need no constraint: their inputs are tied and their outputs are open.
- The Liberty views and the netlist are new, since the tree and the placement were built again with the spares. The netlist holds the 630 spare cells, each named ``spare_NN_ROLE``, with their tie nets ``spare_NN_one`` and ``spare_NN_zero``.

The floorplan below, which Release 2.2 keeps, names each SRAM by the end of its
instance path (``s00`` is ``u_session.u_ram_s00``, ``t21`` is
``u_tuple.u_ram_t21``, ``b1`` is ``u_backend.u_ram_b1``) and marks the port
groups of the pin table (Pins) on their edges. ``make floorplan-pictures``
draws it and that of Release 3.1 from the final DEFs.

.. image:: floorplan_cft_1200_spare.png
   :alt: Floorplan of cft_1200_spare: tuple and session SRAMs in a north and a south row, the backend pair on the east edge of the logic band, header and payload pins on the west edge, payload outputs and verdict on the east edge

The edge groups stand in the window of 280 to 320 ps at SS:

==============  =======  ==================  ==================  ==================
Edge group      Flops    SS (ps)             TT (ps)             FF (ps)
==============  =======  ==================  ==================  ==================
Header in       530      311.6 to 314.4      235.8 to 238.5      193.3 to 196.0
``hdr_ready``   1        311.5               235.9               193.4
Payload in      576      306.3 to 314.9      231.7 to 238.3      189.1 to 195.1
Payload out     576      306.3 to 313.9      231.7 to 237.6      189.7 to 194.8
Verdict         97       308.9 to 310.5      233.3 to 235.2      190.7 to 192.9
AHB in          49       308.5 to 309.9      231.4 to 232.7      187.8 to 189.2
AHB out         36       308.7 to 309.9      231.6 to 232.7      188.0 to 189.2
==============  =======  ==================  ==================  ==================

=========================  ==============  ==============  ==============
Tree                       SS (ps)         TT (ps)         FF (ps)
=========================  ==============  ==============  ==============
``clk`` mean flop arrival  311.2           235.5           193.0
``clk`` insertion          341.4           256.8           210.6
``clk`` skew               58.7            53.6            52.0
Spare flops on ``clk``     306.7 to 315.0  232.2 to 238.3  190.2 to 196.1
``hclk`` mean arrival      309.2           232.1           188.5
``hclk`` insertion         329.1           247.0           200.6
``hclk`` skew              1.3             1.3             1.4
=========================  ==============  ==============  ==============

The ``clk`` figures count the 42 spare flops. The SRAM clock pins lead the
mean flop arrival by 10.2 to 52.7 ps at SS and 14.3 to 48.6 ps at FF, on the
macros' typical-only view (estimates). Hold at FF inside the block is +6.9 ps.

=========================================  ==================================
Figure (TT, workload of the bench)         Value
=========================================  ==================================
Power                                      132.2 mW
Static IR drop, ``VDD``                    1.53% (10.7 mV of 0.7 V)
Static IR drop, ``VSS``                    2.55% (17.8 mV)
=========================================  ==================================

The SRAMs are taken at their grade power as for Release 2.0, so the power
and the drop are estimates. The spares add no switching power, since their
inputs are tied.

Metal-only fixes
~~~~~~~~~~~~~~~~

Once the base layers are committed, a fix may use the following, and nothing
that needs a new cell or a moved one:

- Any spare cell of any cluster. An input is freed by cutting it from its tie net and joining it to the fix's net. An unused input stays on its tie net, and an output that the fix does not use stays open.
- The spare flop as a new register. Its clock pin is already a sink of the ``clk`` tree at 306.7 to 315.0 ps at SS, so it needs no tree change. It has no scan, so a fix that adds state leaves it off the chains.
- The cluster's two buffers for a long wire, and its ``HB2xp67`` and ``HB4xp67`` for hold on a new short path. A fix that feeds a spare flop from an existing flop is such a path, and hold at FF inside the block has about 7 ps of slack with about 52 ps of ``clk`` skew.
- Routing on M2 to M7 and vias V1 to V6, within the layer plan. Cell pins lie on M1, so every new or cut connection lands a V1 via on a pin: a metal fix changes V1 to M7 and leaves the M1 wiring as it is. The straps on M8 and M9 and the pins stay as they are.

Every path that a fix adds or changes is timed at SS for setup and at FF for
hold, in both modes and on extracted parasitics, before the fix is accepted.
The fix is then signed off against the layout of Release 2.1 with a frozen
table that keeps the base layers.

The clusters lie on a grid of 7 by 6 tiles of 18.1 by 17.8 um over the logic
band, so every logic cell of the band has a cluster within 12.6 um (the limit
is 20 um). Each cluster is one row of 15 cells, 5.40 um long. Its place below
is the south-west corner of its first cell (``TIELOx1``), and its cells follow
eastward in the order tie low, flop, NOR2, NOR2, INV, INV, XOR2, BUF, BUF,
HB2, HB4, NAND2, NAND2, AOI22, tie high. The NAND2 and AOI22 inputs are on
the high tie net, every other input on the low one. ``make metal-eco-table``
writes this table from the final DEF of Release 2.2, and its last column names
the spares in use, which are those of the Release 2.2 fix.

.. include:: spare_table.rst

Metal-only ECO (Release 2.2)
----------------------------

``cft_1200_eco1`` is the spare layout with one metal-only fix: a NO_BACKEND
verdict whose index came from the hash carries the session set in bits 44:36
(Gannett-CFT interface, Release 2.2). The fix uses ``spare_20_aoi22`` and
``spare_20_inv_0`` and reroutes seven nets, and no cell was added, removed,
resized or moved (run record Release 2.2: metal-only ECO). ``make
metal-eco-views`` writes its views into ``build/cft_1200_spare/metal_eco/final/``
under the names of the table below. Against Release 2.1:

- ``cft.lef``, ``cft_func.sdc`` and ``cft_shift.sdc`` are the same files, byte for byte, and the LEF is still that of Release 1.0. Sign-off's frozen check holds base layers, ports, pin shapes, pin order, outline and clock tree against the Release 2.1 DEF.
- ``cft.def``, ``cft.gds`` and ``cft.v`` differ in the wiring of seven nets on M2 to M7 and V1 to V6, and in the connections of the two spares. M1 wiring and every cell and place are unchanged, so the base layers of Release 2.1 serve.
- ``cft.spef`` differs on those seven nets and their neighbours' coupling. The Liberty views differ in the index points of some tables, as the view writer picks them from the extracted design, and the edge groups and clock arrivals are those of Release 2.1, but for the clock pin of ``u_ram_b1``, beside the new wires, which moves by 0.1 ps.
- The worst slack at SS and FF is unchanged, and the paths into bits 44:36 of ``vrd_data`` keep 255.6 ps of setup slack at SS.

A top that takes Release 2.1 needs no change of floorplan, routing or
constraints to take Release 2.2. Its verdict consumer may use bits 44:36 of a
NO_BACKEND verdict with ``decoded`` 0.

Compact derivative (Release 3.1)
--------------------------------

``cft_1200_compact`` is the function of Release 2.2 with the age sweep of
Release 3.1 at 833 ps, with the spare cells of Release 2.1, in the slot of the
next chip, which is 10.2% smaller (Gannett-CFT plan, Compact derivative). It
is a new layout with its own floorplan, power grid and clock tree. ``make
compact-views`` writes its views into ``build/cft_1200_compact/final/`` under
the names of the table below. Its figures come from the release run
``release-8`` at commit b879fc0 (run record Release 3.1: age sweep). For the
chip:

- ``cft.lef`` is new. Its ``SIZE`` is 122.256 by 183.6 um (2,264 sites by 680 rows, 22,446 um2), where Releases 1.0 to 2.2 are 128.952 by 193.860 um.
- Every signal pin keeps its name, direction, edge and layer, and its place in its edge's order. Sign-off's frozen check compared ports and pin order with the Release 2.1 final DEF and found 0 changes. Only the pin coordinates move, since each group keeps its share of a shorter edge.
- The M9 supply straps keep their nets, layer and width, and change in pitch, number and coordinates (below).
- ``cft_func.sdc`` and ``cft_shift.sdc`` time the block with the grade's constraints, ``clk`` at 833 ps, and every port budget is unchanged.
- The netlist and the Liberty views are new, and the verdict function is that of Release 2.2.
- Release 3.1 replaces Release 3.0, whose outline, pin places and strap places it keeps (``make compact-pin-table`` gives the same pin and strap tables). Its netlist, timing views, GDS and scan chain lengths are new, so a top that took Release 3.0 takes the new views and chain table.

The floorplan keeps the two SRAM rows of Release 2.1 with narrower channels and
stands the backend pair in the middle of the logic band:

.. image:: floorplan_cft_1200_compact.png
   :alt: Floorplan of cft_1200_compact: the same SRAM rows in the smaller slot, the backend pair b0 and b1 in the middle of the logic band, the port groups on the same edges as Release 2.1

A top that took Release 2.1 or 2.2 needs the new outline, must connect to the
new pin coordinates and must draw its grid again for the new straps. The bus
order along every edge stays as it was, so the top's routing order does not
change.

The floorplan places the pins of each edge in the sequence of the Release 2.1
final DEF, each on its own layer and in its group's share of the edge. ``make
compact-pin-table`` gives this table from the final DEF. Positions are in um
from the die's lower-left corner, along the edge:

=================  ====  =====  ======  =========================================================================
Group              Pins  Edge   Layers  Span along the edge (um)
=================  ====  =====  ======  =========================================================================
Header in          545   West   M4 M6   75.792 to 107.832
Header ready       1     West   M4      98.400 to 98.424 (hdr_ready)
Payload in         576   West   M4      45.648 to 70.584, 115.008 to 139.896
Payload out        576   East   M4      45.648 to 70.584, 115.008 to 139.896
Verdict            97    East   M4      82.896 to 91.224
AHB in             52    North  M5 M7   41.184 to 41.208 (htrans[0]), 69.120 to 75.192
AHB out            34    North  M5 M7   73.856 to 81.096
Clocks and resets  4     North  M5 M7   49.440 to 49.464 (clk), 71.232 to 74.616 (hclk, rst_n, hresetn)
Scan and test      34    South  M5 M7   6.144 to 6.944 (scan_in), 60.224 to 70.872 (scan_out, scan_en, test_mode)
=================  ====  =====  ======  =========================================================================

The header pins take 32.04 um of the west edge, against 35.45 um in Release
1.0. ``pay_out[i]`` still lies at exactly the height of ``pay_in[i]``.

The block's supply pins are its M9 straps, which run the full height of the
die. They are 0.5 um wide as before, now 0.5 um apart at 2.0 um per net, where
Releases 1.0 to 2.2 have them 1.0 um apart at 3.0 um per net (Power, below).
``make compact-pin-table`` gives them from the final DEF:

===  =====  ======  ==========  ==========  ================
Net  Layer  Straps  Width (um)  Pitch (um)  From and to (um)
===  =====  ======  ==========  ==========  ================
VDD  M9     60      0.500       2.000       2.370 to 120.870
VSS  M9     60      0.500       2.000       1.370 to 119.870
===  =====  ======  ==========  ==========  ================

The chip's grid must land on every one of these straps, net to net, since
sign-off fed each strap along its whole length. A chip grid drawn for the
3.0 um pitch of the earlier releases does not match them.

The 16 scan chains keep their pins. ``make compact-pin-table`` counts them in
the final DEF:

=====  ===========  =====  ===================================================
Chain  Input        Flops  Note
=====  ===========  =====  ===================================================
0      scan_in[0]   457
1      scan_in[1]   456
2      scan_in[2]   456
3      scan_in[3]   456
4      scan_in[4]   456    lockup latch scan_lockup_4 after the first 92 flops
5      scan_in[5]   456
6      scan_in[6]   456
7      scan_in[7]   456
8      scan_in[8]   456
9      scan_in[9]   456
10     scan_in[10]  457
11     scan_in[11]  457
12     scan_in[12]  457
13     scan_in[13]  456
14     scan_in[14]  456
15     scan_in[15]  456
=====  ===========  =====  ===================================================

A chain of 457 flops (chains 0 and 10 to 12) delivers the complement of what
went in. The ten registers that the age sweep of Release 3.1 adds lengthen the
chains against Release 3.0, and the lockup latch lies on chain 4. The 35
spare flops are on no chain.

The edge groups stand in the window of 280 to 320 ps at SS:

==============  =======  ==================  ==================  ==================
Edge group      Flops    SS (ps)             TT (ps)             FF (ps)
==============  =======  ==================  ==================  ==================
Header in       530      285.6 to 289.5      214.9 to 218.9      175.1 to 179.1
``hdr_ready``   1        287.2               217.5               178.3
Payload in      576      282.7 to 293.4      213.8 to 224.7      175.1 to 186.4
Payload out     576      282.3 to 293.3      213.3 to 224.5      174.6 to 186.2
Verdict         97       285.3 to 287.8      215.7 to 218.3      176.7 to 179.3
AHB in          49       302.4 to 303.8      226.3 to 227.8      183.2 to 184.8
AHB out         36       302.4 to 303.1      226.3 to 227.1      183.1 to 184.1
==============  =======  ==================  ==================  ==================

=========================  ==============  ==============  ==============
Tree                       SS (ps)         TT (ps)         FF (ps)
=========================  ==============  ==============  ==============
``clk`` mean flop arrival  287.4           218.1           179.3
``clk`` insertion          316.4           241.9           200.3
``clk`` skew               55.4            53.3            53.2
Spare flops on ``clk``     283.7 to 292.1  214.3 to 223.5  175.3 to 185.2
``hclk`` mean arrival      303.0           227.0           183.9
``hclk`` insertion         322.9           241.9           196.1
``hclk`` skew              1.5             1.6             1.7
=========================  ==============  ==============  ==============

The ``clk`` figures count the 35 spare flops, and insertion and skew also
count the SRAM clock pins. The SRAM
clock pins lead the mean flop arrival by 18.0 to 49.4 ps at SS, 17.0 to 46.7
ps at TT and 16.5 to 46.1 ps at FF, on the macros' typical-only view
(estimates). Sign-off's worst slack is +49.6 ps for setup at SS and +6.4 ps
for hold at FF, against +54.3 and +6.9 ps in Release 2.1. The ``clk`` edge
flops lie 2.3 ps above the bottom of the window.

=========================================  ==================================
Figure (TT, workload of the bench)         Value
=========================================  ==================================
Power                                      132.4 mW
of which the SRAMs                         111.3 mW (estimate)
Static IR drop, ``VDD``                    1.06% (7.41 mV of 0.7 V)
Static IR drop, ``VSS``                    1.61% (11.2 mV)
=========================================  ==================================

The SRAM figure adds 3.4 mW for each 256x64 macro and 2.3 mW for each 256x32
macro to the macros' own typical power, so the power and the drop are
estimates. The worst ``VDD`` drop is at ``clkbuf_0_clk``, the first buffer of
the ``clk`` tree, in the channel of the backend pair. The worst ``VSS`` drop
is at an SRAM clock delay buffer at the top of the session channel between
``u_session.u_ram_s00`` and ``u_session.u_ram_s10``, under the clock pins.
The chip's own drop adds to the block's.

The 35 spare clusters stand on 7 by 5 tiles of 17.16 by 19.27 um, and every
logic cell of the band has one within 15.58 um. The rules of Metal-only fixes
above hold. The clusters of the compact layout, none of them in use, are:

.. include:: spare_table_compact.rst

``make compact-read-back`` read the views back against the routed design, and
174 of its 177 items match. The other three are the hold of a rising ``hsel``
at SS, TT and FF, which the views state 13.5, 10.3 and 8.4 ps stricter than
the routed timing. The error is on the safe side, as in the earlier releases.
The orientation rules of Placement on the chip, below, are unchanged.

Hand-off views
--------------

``make gds views`` writes every view into ``build/cft/final/``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Use
     - How it is made
   * - ``cft.def``
     - Routed layout for OpenROAD and sign-off
     - Written by the final stage after fill, before extraction
   * - ``cft.odb``
     - The layout tool's own database, for ECOs in this flow
     - Same moment as the DEF. OpenROAD cannot read it, so the DEF is the layout to exchange.
   * - ``cft.gds``
     - Layout for the chip's GDS
     - The DEF merged with the kit's cell layouts. ``fakeram_256x64`` and ``fakeram7_256x32`` are empty cells, since the kit has no layout for them, so the chip merges the memories' own.
   * - ``cft.lef``
     - Abstract for placement and routing at the top
     - Pins as routed, and an obstruction over the whole die on M1 to M9 and the implant layers
   * - ``cft.v``
     - Netlist for flat timing and simulation
     - The routed netlist without fillers and taps
   * - ``cft.spef``
     - Parasitics for flat timing
     - OpenROAD's extraction of the final DEF with the platform's rules and via resistances, equal to sign-off's net for net. Every net with a load is annotated.
   * - ``cft_func.sdc``, ``cft_shift.sdc``
     - Constraints of each mode as timed
     - Written from the final session, with the clock reference pins resolved. They time the block exactly as the project's constraints do.
   * - ``cft_SS.lib``, ``cft_TT.lib``, ``cft_FF.lib``
     - Timing views of the block for the top
     - One session per corner, from the function-mode constraints without ``set_driving_cell`` (``build/cft/final/views/cft_func.sdc``) and the SPEF

The timing views describe function mode only. Each holds:

- a setup and a hold constraint on every input that reaches a register, against ``clk`` or ``hclk``;
- a pair of rising-edge clock-to-output arcs on every output, the early one in the group with an ``sdf_cond``;
- the block's earliest and latest clock arrival on ``clk`` and ``hclk`` (clock-tree path), a minimum period and a minimum pulse width.

They hold no combinational arc, since every port is registered. ``scan_en`` and
``test_mode`` have no arc (case analysis), nor have the unread inputs
(``hdr_data[448..455]``, ``hdr_data[480..487]``, ``htrans[0]``). ``rst_n`` has a
setup arc only. The setup and hold arcs include the 5% derate. The delay arcs
and the clock-tree latency do not, so the top must put its own 5% derate on the
instance to time it as the block was signed off.

We read every view back with ``make read-back`` (run record Hand-off views read
back). All of it matches the routed design except the hold of a rising
``hsel`` (14.3 ps at SS, 10.5 at TT, 8.5 at FF in the release run) and a few
other AHB arcs, which the views state stricter than sign-off's timer. The views were written
without the clock-crossing exceptions, so ``rst_n`` and ``scan_in[5]`` carry
arcs that the block does not time in function mode. ``rst_n`` must be timed as
asynchronous at the top and the scan inputs tied. There is no timing view of
shift mode. Scan timing at the top uses the netlist, the SPEF and
``cft_shift.sdc``.

Pins
----

``make pin-table`` gives the table below from the DEF of the release run. Positions are in um from the die's lower-left corner, along the
edge (y on the west and east edges, x on the north and south edges).

=================  ====  =====  ======  =========================================================================
Group              Pins  Edge   Layers  Span along the edge (um)
=================  ====  =====  ======  =========================================================================
Header in          545   West   M4 M6   79.200 to 114.648
Header ready       1     West   M4      104.256 to 104.280 (hdr_ready)
Payload in         576   West   M4      45.888 to 73.464, 122.592 to 150.168
Payload out        576   East   M4      45.888 to 73.464, 122.592 to 150.168
Verdict            97    East   M4      87.072 to 96.312
AHB in             52    North  M5 M7   44.544 to 44.568 (htrans[0]), 72.448 to 78.552
AHB out            34    North  M5 M7   77.184 to 84.408
Clocks and resets  4     North  M5 M7   52.800 to 52.824 (clk), 74.592 to 77.976 (hclk, rst_n, hresetn)
Scan and test      34    South  M5 M7   6.144 to 6.944 (scan_in), 63.488 to 74.808 (scan_out, scan_en, test_mode)
=================  ====  =====  ======  =========================================================================

``pay_out[i]`` lies at exactly the height of ``pay_in[i]``, so the bus runs
straight through a row of blocks.

Clocks and port budgets
-----------------------

``clk`` runs at 1.06 GHz (0.943 ns) and ``hclk`` at 500 MHz (2.0 ns),
asynchronous to each other. In scan shift both run at 100 MHz. Each port's budget counts from the mean clock arrival at the block's
registers, which sign-off measures at every corner:

=========  ==========  ===========
Corner     ``clk``     ``hclk``
=========  ==========  ===========
SS         307.1 ps    314.8 ps
TT         231.5 ps    235.9 ps
FF         188.9 ps    191.6 ps
=========  ==========  ===========

A budget is the time that the chip may take outside the block, from that
arrival to the pin (inputs) or from the pin to that arrival one period later
(outputs). Minimum delays are 0 everywhere.

=================================  ==========  ===========  ============  ===============
Ports                              Clock       Input (ps)   Output (ps)   Shift mode (ps)
=================================  ==========  ===========  ============  ===============
Header in, ``hdr_ready``           ``clk``     420          420           2,000
Payload in and out                 ``clk``     330          330           2,000
Verdict                            ``clk``                  520           2,000
AHB, ``hresetn``                   ``hclk``    1,000        1,000         2,000
Scan                               ``clk``     300          300           2,000
=================================  ==========  ===========  ============  ===============

The budgets assume that every input is driven by a ``BUFx2_ASAP7_75t_L``, each
clock by a ``BUFx8_ASAP7_75t_L``, and that every output drives 4 fF. ``rst_n`` is
asynchronous and reaches only its synchronizer, bounded at one core period from
the pin.

The registers at the ports are placed in the window of 280 to 320 ps at SS, the
corner at which the specification sets it and the neighbours place their own
edge registers. At TT and FF the figures are given for the neighbours to match
and are not judged. Arrivals are midway between early and late.

==============  =======  ==================  ==================  ==================
Edge group      Flops    SS (ps)             TT (ps)             FF (ps)
==============  =======  ==================  ==================  ==================
Header in       530      305.5 to 310.9      229.9 to 234.5      187.4 to 192.0
``hdr_ready``   1        308.8               232.6               189.7
Payload in      576      304.3 to 310.3      226.7 to 235.9      182.8 to 194.1
Payload out     576      304.5 to 310.3      226.8 to 235.9      182.9 to 194.1
Verdict         97       306.8 to 310.0      230.8 to 233.9      188.0 to 191.3
AHB in          49       313.7 to 314.5      235.1 to 236.0      190.8 to 191.9
AHB out         36       313.9 to 314.5      235.4 to 236.0      191.2 to 191.9
==============  =======  ==================  ==================  ==================

=========================  ==============  ==============  ==============
Tree                       SS (ps)         TT (ps)         FF (ps)
=========================  ==============  ==============  ==============
``clk`` mean flop arrival  307.1           231.5           188.9
``clk`` insertion          337.5           253.1           207.9
``clk`` skew               58.6            52.6            51.4
``hclk`` mean arrival      314.2           235.7           191.5
``hclk`` insertion         333.9           250.5           203.5
``hclk`` skew              0.9             1.0             1.2
=========================  ==============  ==============  ==============

Insertion is the latest late arrival at any flop or SRAM clock pin, and the
``clk`` skew includes the SRAM clock pins (estimates). The SRAM clock pins are
aimed 40 ps ahead of the mean flop arrival at SS, so that the macros' clock-to-
output fits the read cycle:

======================= ===================  ===================
SRAM clock pin          SS arrival, lead     FF arrival, lead
======================= ===================  ===================
``u_backend.u_ram_b0``  276.7, 30.4          160.0, 28.9
``u_backend.u_ram_b1``  282.1, 25.0          163.6, 25.3
``u_session.u_ram_s00`` 273.9, 33.2          159.3, 29.6
``u_session.u_ram_s01`` 292.9, 14.2          176.6, 12.3
``u_session.u_ram_s10`` 272.5, 34.6          162.3, 26.6
``u_session.u_ram_s11`` 289.8, 17.3          175.4, 13.5
``u_session.u_ram_s20`` 254.1, 53.0          142.8, 46.2
``u_session.u_ram_s21`` 255.6, 51.5          146.1, 42.8
``u_session.u_ram_s30`` 262.3, 44.8          146.9, 42.1
``u_session.u_ram_s31`` 282.9, 24.2          162.4, 26.5
``u_tuple.u_ram_t00``   268.7, 38.4          149.6, 39.3
``u_tuple.u_ram_t01``   261.7, 45.4          148.1, 40.8
``u_tuple.u_ram_t10``   271.0, 36.1          150.6, 38.4
``u_tuple.u_ram_t11``   265.1, 42.0          147.5, 41.4
``u_tuple.u_ram_t20``   272.5, 34.6          151.0, 37.9
``u_tuple.u_ram_t21``   259.0, 48.1          143.3, 45.6
``u_tuple.u_ram_t30``   278.5, 28.6          153.9, 35.0
``u_tuple.u_ram_t31``   285.6, 21.5          159.4, 29.5
======================= ===================  ===================

All figures at the SRAM clock pins are estimates, since the SRAM views have a
typical corner only. Hold at FF by path class, the same in function and shift
mode (shift mode counts 10,072 port-input endpoints, since ``scan_en`` and the
reset reach every flop there):

=============================  =========  ===========  ==================================
Class                          Endpoints  Worst (ps)   Worst endpoint
=============================  =========  ===========  ==================================
Port inputs                    1,171      +5.0         ``u_bridge.held_wdata_q[25]``
Port outputs                   724        +33.9        ``pay_out[526]``
Payload stage to stage         576        +17.6        ``u_passthru.east_q[506]``
Register to SRAM input         1,012      +20.2        ``u_ram_s01`` ``wd_in[22]`` (estimate)
SRAM output to register        481        +145.3       ``u_session.sweep_data[188]`` (estimate)
Shift paths                    7,273      +8.4         ``u_regs.counter[13].snapshot_q[14]``
Other register paths           5,627      +11.2        ``u_bridge.u_req_sync.stage2_q``
=============================  =========  ===========  ==================================

These tables are the project's clock report (``make clock-report``, reports
``build/cft/final/clock_SS.rpt``, ``clock_TT.rpt``, ``clock_FF.rpt`` and
``clock_FF_shift.rpt``) of the release run. Sign-off's own worst hold at FF is
+4.8 ps, in both modes. Flat timing of the chip may read hold inside a block a
few ps worse than the block timed alone, so the chip should check hold at FF
flat across the block's port registers.

Resets
------

Both resets are active low. Each must last at least 16 ns, eight cycles of the
slower clock, so that the other clock's synchronizer sees it (Gannett-CFT plan,
section "Clocks, resets and crossings").

- ``rst_n`` is asynchronous at the pin and passes a two-flop synchronizer on ``clk``. After it the block sweeps its tables for 256 cycles with ``hdr_ready`` low, then gives DISABLED for every header until software has reloaded the configuration and set ``CTRL.enable``.
- ``hresetn`` is the AHB bus reset, released on an ``hclk`` edge and timed as an ``hclk`` input. The slave takes a transfer in the first cycle after it rises.
- In shift mode ``test_mode`` routes ``rst_n`` straight to the flops, so the tester controls the reset.

Scan
----

Scan uses 16 chains from ``scan_in[i]`` to ``scan_out[i]``, shifted with
``test_mode`` and ``scan_en`` high. The scan flops (``SDFHx*``) have an inverting
output only, so a chain of an odd number of flops delivers the complement of
what went in. ``make pin-table`` counts the chains in the DEF of the run of
record:

=============================  =====  ===========================================
Chains                         Flops  Note
=============================  =====  ===========================================
0 to 3, 10 to 15               456
4, 6 to 9                      455    delivers the complement
5                              455    the 92 ``hclk`` flops first, then the lockup latch ``scan_lockup_5``, then 363 ``clk`` flops; delivers the complement
=============================  =====  ===========================================

The lockup latch lets chain 5 cross from the fabric flops to the core flops when
both clocks shift together. Synchronizer flops are not scanned. In
functional use ``test_mode``, ``scan_en`` and every ``scan_in`` must be tied low.
``scan_out`` may be left open.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with rails on M1 and M2 and
straps on M8 over the SRAMs only (0.6 um wide, 6.0 um pitch). Its pins are the M9
straps, which run the full height of the die:

===  =====  ======  ==========  ==========  ================
Net  Layer  Straps  Width (um)  Pitch (um)  From and to (um)
===  =====  ======  ==========  ==========  ================
VDD  M9     42      0.500       3.000       2.870 to 126.370
VSS  M9     43      0.500       3.000       1.370 to 127.870
===  =====  ======  ==========  ==========  ================

The chip grid connects onto these straps, from its Pad layer through V9 or with
M9 straps of its own laid exactly over them. Sign-off fed every strap along its
whole length as an ideal supply, so the chip must reach every strap, and its own
drop adds to the block's.

=========================================  ==================================
Figure (TT, workload of the bench)         Value
=========================================  ==================================
Power                                      116.7 mW
of which the SRAMs                         98.1 mW (estimate)
Static IR drop, ``VDD``                    1.14% (8.0 mV of 0.7 V)
Static IR drop, ``VSS``                    1.90% (13.3 mV)
=========================================  ==================================

The SRAM figure adds 3.0 mW for each 256x64 macro and 2.0 mW for each 256x32
macro, the specification's full-rate figures, to the macros' own typical power
(about 3.0 mW each, 54.1 mW in all).

Placement on the chip
---------------------

The pin edges fix the orientation. ``R0`` keeps every edge facing its planned
neighbour. ``MY`` and ``R180`` put the header and payload inputs on the east
edge, so they fit only where the ingress buffer lies east of the block, and
``MX`` and ``R180`` put the AHB and clock pins on the south edge and the scan
pins on the north edge. Rotations by 90 degrees are not allowed: the side pins
on the horizontal layers M4 and M6 would run across their layers' direction,
and the M9 supply straps would turn horizontal. A mirrored instance needs an
origin that puts its pins back on the chip's tracks.

The abstract obstructs M1 to M9 over the whole die. The chip may route nothing
of its own on those layers over the block, on M8 and M9 included. On M9 it may
only join the block's supply straps, net to net, and its Pad layer and V9 are
free over the block.
