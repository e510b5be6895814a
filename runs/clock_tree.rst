Clock tree
==========

The clock tree stage was developed on the netlist of commit 2484530
(``FEISTEL_UNROLL`` = 2, 24,551 placed cells, 7,200 flops on ``clk`` and 96 on
``hclk``). Three runs decided how the SRAM clock pins are hung on the register
tree and where the tree ends up. All figures are at SS unless a corner is named.

Natural tree
------------

The tree builder, with the M5 wire values and BUFx12 buffers, gives a balanced
tree that is too short for the edge window::

    [INFO CTS-0901]  Latency 165.2 - 183.3 ps, skew 18.1 ps, largest slew at a register 39.4 ps, wire 9680 um
    CTS mean flop arrival at SS 159.1 ps

The mean flop arrival is then raised by whole BUFx12 buffers ahead of the root
(about 22 ps each), as many as bring it nearest the target. Six buffers gave
288.3 ps before the SRAM drivers, and routing added the rest (304.3 ps at the
end).

SRAM clock pins
---------------

The SRAM clock pins are taken off the clock net before the tree is built and
hung on it afterwards, aimed 40 ps ahead of the mean flop arrival.

* ``cts-1`` joined each macro pin, through a buffer at the pin, to the tree tap
  whose arrival came nearest the aim. Within 45 um half of the macros stayed 25
  to 30 ps late, since the taps lie a whole tree level (about 25 ps) apart. With
  a reach of 90 um all 18 macros picked the root net, and their long wires slowed
  every flop: the insertion rose to 384.4 ps.
* ``cts-2`` gives each macro a driver at its pin, fed from a tree net that is early
  enough through a first delay buffer standing at the tap, so the tree net sees
  only one input. Further BUFx2 delay buffers and the driver size then bring the
  pin to the aim, each change measured before the next. After routing the flops
  had moved about 14 ps later than the SRAM drivers, so the leads grew and the
  skew passed 80 ps.
* ``cts-3`` aims the SRAM pins 14 ps later to allow for that drift. One macro
  swung between one and two delay buffers until the rounds ran out, 68 ps ahead.
* ``cts-4`` adds or removes a delay buffer only for an error over 0.6 of its
  delay, and trims the rest with the driver size.

================================  ==============  ==============  ==============  ==============
Figure (final layout)             cts-1           cts-2           cts-3           cts-4
================================  ==============  ==============  ==============  ==============
Mean flop arrival                 319.0           310.3           305.7           304.3
SRAM lead, smallest to largest    31.1 to 47.7    24.0 to 70.3    6.5 to 67.8     16.5 to 50.4
Skew, flops and SRAM pins         85.7            84.4            81.3            62.3
Insertion (late)                  384.4           349.6           344.9           341.6
Header input flops                308.9 to 324.2  up to 323.7     304.4 to 319.3  304.6 to 316.2
Payload flops                     302.6 to 356.9  301.5 to 318.2  296.4 to 314.0  296.1 to 311.0
Verdict flops                     326.0 to 331.7  306.6 to 312.0  301.5 to 308.0  301.5 to 307.9
Clock report at SS                fail            fail            fail            pass
================================  ==============  ==============  ==============  ==============

At FF the ``cts-4`` tree spans 142.9 to 197.1 ps with 54.3 ps of skew and
212.0 ps of insertion. Every SRAM figure rests on the macros' typical-only view
and is an estimate.

Hold
----

Hold is repaired in both modes at SS and FF within the stage, and the budget of
10% of cell area held: in ``cts-4`` 2,601 hold buffers went in at the tree, 1,160
at the global route and 316 in the ECO, 4,077 in all on 294 um2, 6.4% of the
cell area. With the ECO margin of 8 ps that sign-off needed, as the record
Routing and hand-off shows, the total is 4,974, 7.7% of the cell area.

Not checked
-----------

The lead of each SRAM pin after routing still scatters by about 10 ps around
what the clock stage measured on estimated wires. The ECO does not trim the SRAM
drivers on extracted wires.
