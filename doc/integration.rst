Integration notes
=================

Gannett-CFT is one hardened ASAP7 block, ``cft``, 128.952 x 193.860 um, and the
chip holds eight instances of it, one per 400GbE port. The header and payload
come in on the west edge, the verdict and payload leave on the east edge, the
fabric's AHB-Lite bus and the clocks arrive on the north edge and scan uses the
south edge. What the ports carry is in the interface note (Gannett-CFT
interface). These notes give what the chip needs beyond it.

Unless a figure names another run, it comes from the run of record: ``make
signoff`` at commit 16b5c2f, which built the views below and passed sign-off.
Figures that rest on the SRAMs' typical-only view are estimates.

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
     - The final stage's extraction. Every net with a load is annotated.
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
``hsel``, ``hready`` and ``htrans[1]`` and a few other AHB arcs, which the views
state 4 to 15 ps stricter than sign-off's timer at SS. The views were written
without the clock-crossing exceptions, so ``rst_n`` and ``scan_in[5]`` carry
arcs that the block does not time in function mode. ``rst_n`` must be timed as
asynchronous at the top and the scan inputs tied. There is no timing view of
shift mode. Scan timing at the top uses the netlist, the SPEF and
``cft_shift.sdc``.

Pins
----

``make pin-table`` (commit a49aa29) gives the table below from the DEF of the
run of record. Positions are in um from the die's lower-left corner, along the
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
SS         308.9 ps    315.0 ps
TT         233.0 ps    236.2 ps
FF         190.3 ps    191.8 ps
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
window in which the neighbours place their own edge registers. At FF the
figures are given for the neighbours to match and are not judged. A report at TT
will follow.

==============  =======  ==================  ==================
Edge group      Flops    SS (ps)             FF (ps)
==============  =======  ==================  ==================
Header in       530      304.9 to 310.3      186.5 to 190.8
``hdr_ready``   1        308.3               188.8
Payload in      576      303.7 to 309.8      183.3 to 193.1
Payload out     576      304.1 to 309.9      183.3 to 193.1
Verdict         97       306.0 to 309.2      187.0 to 190.6
AHB in          49       312.3 to 313.4      189.8 to 190.9
AHB out         36       312.7 to 313.2      190.2 to 190.8
==============  =======  ==================  ==================

These are the project's clock reports (``build/cft/final/clock_SS.rpt`` and
``clock_FF.rpt``) of the run of record, with arrivals midway between early and
late. Insertion is 337.4 ps on ``clk`` and 332.7 ps on ``hclk`` at SS, skew
57.5 ps and 1.0 ps. The SRAM clock pins lead the mean flop arrival by 12.2 to
51.1 ps at SS and 12.2 to 44.7 ps at FF (estimates).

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
Static IR drop, ``VDD``                    1.18% (8.3 mV of 0.7 V)
Static IR drop, ``VSS``                    1.95% (13.7 mV)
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
