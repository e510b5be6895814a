Floorplan
=========

The first floorplan on the full RTL (run ``place-1``, commit af64cd6) sets the die,
the macro rows, the keep-outs, the pins and the grid. The floorplan check passed
on it and on the placed design.

Die
---

The core holds the synthesized cells and the macros at 52%. The die keeps a margin
of four rows (1.08 um) around the core and is 1.5 times as tall as wide, so with
width w the core is (w - 2.16)(1.5w - 2.16).

=====================  ===============================================
Figure                 Value
=====================  ===============================================
Synthesized cells      3,432 um2 (21,200 cells)
Macros                 9,129 um2 (8 x 256x64, 10 x 256x32)
Core needed            (3,432 + 9,129) / 0.52 = 24,155 um2
Width                  128.70 um, rounded up to 128.736 (four sites)
Height                 193.104 um, rounded up to 193.32 (two rows)
Core                   126.576 x 191.16 um = 24,196 um2
Utilization            51.9% at the floorplan, aspect 1.502
=====================  ===============================================

The plan's estimate of 6,000 um2 of cells gave a die near 139 x 210 um. The real
design has 3,432 um2 of cells, so the die is 10 um narrower.

Macro rows
----------

A full row needs 4 x 8.36 + 4 x 16.72 + 8.36 um of macros and five 5 um channels,
133.68 um, against a core of 126.576 um. As the plan allows, the two backend
macros move to the east end of the band, one above the other with 2 um between
them, R0 so that their pins face the logic. The rows then hold two tuple pairs and
two session pairs, 120.32 um, with 3.08 um to the west and 3.18 um to the east. North pairs are
R180 then MX, south pairs MY then R0, so both pin edges of a pair face their
channel and the clock pins face the band.

Keep-outs and channels
----------------------

Rows stop 0.54 um short of every macro edge. A channel of 5 um therefore keeps
3.888 um of rows for the hold buffers of the SRAM inputs. The four channels and
the two strips at the row ends hold 930 row pieces along the south row, and the
tap insertion gave each piece its own tap.

Grid
----

The rails (M1 and M2) reach the M9 straps by single stacked vias. The M9 pairs are
0.5 um wide at a pitch of 3.0 um per net, and 1.0 um apart, the spacing that the
kit asks for straps as long as the die. A whole strap of each net fits in any
stretch of 3.0 + 0.5 = 3.5 um, less than a channel's 3.888 um of rows, so the short
rails between paired macros reach both nets wherever the channels fall. M8 straps
run only over the macros, where no rail lies under them, and join the M5 straps
that pick up the SRAMs' M4 supply bars to M9. check_power_grid found every shape
of VDD and VSS connected.

Pins
----

The band runs from 43.62 to 149.70 um. The 546 header pins take its middle third
on the west edge, the 576 payload inputs the thirds above and below it, and the
payload outputs mirror them on the east edge at the same heights (offset 0.000
um). The 97 verdict pins take the middle third of the east edge, the 90 AHB, clock
and reset pins 40 um at the middle of the north edge, and the 34 scan and test
pins the south edge. Pins use M4 and M6 on the side edges and M5 and M7 on the
north and south edges.

==============================  =========
Check                           Result
==============================  =========
Pins off their planned edge     0
Pins outside M4 to M7           0
Row pieces inside a keep-out    0
Macros flush and as planned     16 of 16
Backend macros in the band      R0
==============================  =========

Not checked here
----------------

Routing congestion through the channels, IR drop on this grid, and DRC on the
stacked vias come with the routed design.
