Hand-off views read back
========================

We read the hand-off views of the run of record (``make signoff`` at commit
16b5c2f, run ``signoff-4``) back as a chip team would, with ``make read-back``
at commit a49aa29, and compared each with the routed design it was written
from. Nothing was rebuilt. The run read 177 items: 174 matched and 3 did not,
so the target fails and the slow, typical and fast views stay open on one point.

What was compared
-----------------

* The abstract against the DEF, in OpenROAD: size and origin against the die,
  pin count and names, and for every pin its direction, use, shapes, layers and
  die edge.
* Each Liberty view against the netlist, in OpenSTA: port names, directions and
  bus ranges, and the clock pins against the clocks that the constraints create.
* One arc of each kind in each view against the routed timing at the same
  corner: the setup and hold constraints of ``hdr_valid`` (``clk``) and ``hsel``
  (``hclk``), and the early and late clock-to-output of ``hdr_ready`` and
  ``hreadyout``, each for a rising and a falling pin, and the earliest and
  latest clock arrival inside the block. The views hold no combinational arc.
* The constraints as timed (``cft_func.sdc``, ``cft_shift.sdc``) against the
  project's constraints, both read with the routed netlist and parasitics at SS,
  and the parasitics' coverage of the nets.

The view is used as a chip would use it: an instance of ``cft`` in a top of its
own, clocks propagated, with the chip's 5% derate. The routed side is the
netlist, the SPEF and the constraints without ``set_driving_cell``
(``build/cft/final/views/cft_func.sdc``) with that corner's libraries. Both sides
get a 40 ps slew on every input, clocks included, and 4 fF on every output,
with the port's external delay at 0 and no clock uncertainty. 40 ps is a point
of every slew axis in the views, so no value is interpolated along slew. The
tolerance is 2 ps. That is far above the views' rounding (0.01 ps) and the
interpolation along their load axis, and well below the 9.1 ps of hold slack at
FF that a difference could eat.

Results
-------

==========================================  =========================================
Item                                        Result
==========================================  =========================================
Abstract size, pins, shapes, layers, edges  1,921 pins, all the same as the DEF
Liberty ports, directions, bus ranges       26 ports (1,919 bits) in every view
Clock pins                                  ``clk`` and ``hclk``, as the constraints
Arcs at SS, TT and FF                       45 of 48 within 0.5 ps, 3 off by 9.6 to 15.3 ps
Clock arrival inside the block              within 0.1 ps at every corner
Constraints as timed, func and shift        same clocks, same worst slacks
Parasitics                                  every net with a load annotated
==========================================  =========================================

A few lines of the report::

    PASS arc SS clk hdr_valid setup rise: view -33.03 ps, routed -33.03 ps, difference +0.00
    PASS arc SS clk hdr_ready late rise: view 528.28 ps, routed 528.15 ps, difference +0.13
    FAIL arc SS hclk hsel hold rise: view 190.73 ps, routed 175.47 ps, difference +15.26
    PASS latency SS clk latest: view 343.17 ps with the 5% derate, routed 343.16 ps
    PASS constraints func SS setup: worst slack +90.29 ps with the timed copy, +90.29 ps with the project's
    PASS parasitics SS: 222 drivers without parasitics, 0 of them with a load, 0 partly annotated
    READ BACK FAIL: 3 items differ or could not be read

The three misses are the hold constraint of a rising ``hsel``:

========  ===========  ===========  ==========
Corner    View (ps)    Routed (ps)  Difference
========  ===========  ===========  ==========
SS        190.73       175.47       +15.26
TT        154.48       142.27       +12.21
FF        134.58       124.96       +9.62
========  ===========  ===========  ==========

Cause
-----

The views were written by the layout tool, and its own timer gives exactly the
views' figures on the routed design (hold of a rising ``hsel`` 190.73 ps at SS).
OpenSTA and OpenROAD, which sign-off uses, give 175.47 ps on the same netlist,
parasitics and constraints. The difference sits in the wire of one large net.
On the shortest path from ``haddr[0]`` to ``u_ahb.error_q``, OpenSTA takes
5.4 ps of wire and 38.6 ps in the ``AO32x1`` behind the ``OR5x2`` that drives
the 9.8 fF net ``_27867_``, the layout tool 29.8 ps for both. Its min and max
delays of that net lie further apart, so its arcs are the more pessimistic in
both directions.

A one-off sweep of 22 inputs at SS (every AHB input kind, ``rst_n``, header,
payload and scan inputs) found the same on the AHB inputs that share this
logic, and no other difference apart from the exceptions below:

* hold of a rising ``hsel``, ``hready`` and ``htrans[1]``: 14.2 to 15.5 ps more in the view;
* hold of a falling ``haddr[0]``, ``hsize[0]`` and ``hsize[2]``: 14.5 ps more, setup of a rising one 8 ps more;
* setup of ``hresetn``: 4 ps (rising) and 10 ps (falling) more.

Every difference makes the view stricter than the routed design, so a top
timed with it can lose margin but cannot miss a real violation at the AHB
port. The fix belongs to the writing of the views, which must time the
routed design as sign-off does. Until then these arcs stay open.

Other findings
--------------

* The delay arcs and the clock-tree latency of the views carry no derate, while
  the setup and hold arcs include the 5%. A top that puts its own 5% on the
  instance reproduces the block's timing to 0.5 ps. Without it the late
  clock-to-output of ``hdr_ready`` at SS comes out about 25 ps short.
* The views were written with the crossings' exceptions left out (those with
  ``-to``). ``rst_n`` therefore carries a plain setup arc on ``clk``
  (-165.1 ps at SS) instead of its one-period bound, and ``scan_in[5]``, which
  reaches the ``hclk`` flops, carries setup and hold arcs on ``hclk`` that the
  block does not time in function mode. Neither matters where the chip ties
  the scan inputs and treats ``rst_n`` as asynchronous.
* There is no view of the shift mode, so scan timing at the top rests on the
  netlist and SPEF.
* With the final stage's SPEF OpenSTA read +90.3 ps of setup slack at SS in
  function mode, against sign-off's +99.5 ps on its own extraction. Hold agreed
  (+28.6 against +28.5 ps at SS). The SPEF now comes from OpenROAD's extractor
  and equals sign-off's (run record Hold closure and routing congestion).

Not checked
-----------

* The GDS is not read back here. Sign-off's DRC and LVS read it. Its cells
  ``fakeram_256x64`` and ``fakeram7_256x32`` are empty, since the kit ships no
  layout for them.
* Beyond the items above, input arcs were compared only in the sweep of 22
  inputs at SS, and no other output arc was compared.
* The Liberty views' minimum period and pulse width arcs were not compared.

Release run
-----------

``make read-back`` on the views of run ``signoff-5``, whose layout and views the
release run ``release-1`` rebuilt unchanged and whose SPEF is OpenROAD's
extraction, read the same 177 items: 174 matched and the
same 3 did not::

    FAIL arc SS hclk hsel hold rise: view 219.31 ps, routed 205.00 ps, difference +14.31
    FAIL arc TT hclk hsel hold rise: view 172.91 ps, routed 162.39 ps, difference +10.52
    FAIL arc FF hclk hsel hold rise: view 147.24 ps, routed 138.73 ps, difference +8.51
    READ BACK FAIL: 3 items differ or could not be read

The constraints as timed now give sign-off's setup slack at SS (+103.8 ps). A
slow view written by OpenSTA's ``write_timing_model`` from the same DEF, SPEF
and constraints was tried in place of the layout tool's. It missed 16 of the 16
arcs at SS by 2 to 25 ps in both directions and the clock latency by 10 to
13 ps, and gave ``VDD`` and ``VSS`` as signal inputs,
so the layout tool keeps writing the views and the ``hsel`` arcs stay open.

