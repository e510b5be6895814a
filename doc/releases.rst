Gannett-CFT releases
====================

Gannett-CFT (``cft``) is one flat ASAP7 block with 18 SRAM macros. It has been
released seven times. Release 3.1 replaced Release 3.0 in the compact
configuration, so Release 3.0 rebuilds from its release commit, and every other
release still rebuilds from this checkout. Each release run is ``make signoff``
followed by ``signoff run --release`` in a fresh clone of the commit named, with
an empty build folder, and later commits change only records and documents.

+---------+------------------------+------------------------------------+---------------+---------+
| Release | Configuration          | Content                            | Release run   | Commit  |
+=========+========================+====================================+===============+=========+
| 1.0     | ``cft``                | The design at 1.06 GHz (943 ps)    | ``release-1`` | 0055026 |
+---------+------------------------+------------------------------------+---------------+---------+
| 1.1     | ``cft_eco1``           | ECO on the routed Release 1.0      | ``release-2`` | 2113a59 |
|         |                        | database: NO_BACKEND verdicts      |               |         |
|         |                        | carry bits 32:0                    |               |         |
+---------+------------------------+------------------------------------+---------------+---------+
| 2.0     | ``cft_1200``           | 1.2 GHz grade (833 ps) in the      | ``release-3`` | c3efcf1 |
|         |                        | Release 1.0 slot                   |               |         |
+---------+------------------------+------------------------------------+---------------+---------+
| 2.1     | ``cft_1200_spare``     | The grade with 42 spare clusters,  | ``release-4`` | 8c2ad31 |
|         |                        | the layout that the chip takes     |               |         |
+---------+------------------------+------------------------------------+---------------+---------+
| 2.2     | ``cft_1200_eco1``      | Metal-only ECO on the Release 2.1  | ``release-5`` | 572de0f |
|         |                        | layout: hashed NO_BACKEND verdicts |               |         |
|         |                        | carry their set in bits 44:36      |               |         |
+---------+------------------------+------------------------------------+---------------+---------+
| 3.0     | ``cft_1200_compact``   | Release 2.2 with spare clusters in | ``release-6`` | ad97f0b |
|         |                        | the next chip's slot, 10.2%        |               |         |
|         |                        | smaller                            |               |         |
+---------+------------------------+------------------------------------+---------------+---------+
| 3.1     | ``cft_1200_compact``   | Release 3.0 with the age sweep at  | ``release-8`` | b879fc0 |
|         |                        | every read edge, laid out again;   |               |         |
|         |                        | replaces Release 3.0               |               |         |
+---------+------------------------+------------------------------------+---------------+---------+

After Release 3.0, run ``release-7`` (commit 172d7d2) repeated ``make signoff``
with the tool name check in CI, the floorplan pictures and the power breakdown
(runs/power.rst) added. It gave SIGNOFF PASS on all six configurations in 91
minutes, and every layout equalled that of ``release-6`` byte for byte (SPEF
and GDS up to their date fields), so no release changed.

The RTL of Release 1.0 is frozen at commit d10819a, the last change to rtl/.
Release 1.1 changes it only through eco/rtl.patch, Releases 2.0 and 2.1 not at
all, and Release 2.2 only through metal_eco/rtl.patch. Release 3.0 takes the
RTL of Release 2.2 as it is, and Release 3.1 adds compact/rtl.patch.

Release 3.1
-----------

Release 3.1, ``cft_1200_compact``, is Release 3.0 with a new age sweep, laid
out again in the same slot. It replaces Release 3.0 for the next chip. In
Releases 1.0 to 3.0 the sweep starts an operation only when none is in flight,
so it reads at every second read edge, and a full-rate stream whose headers
read the two session banks in turn leaves one bank unswept. A session idle past
its timeout in that bank comes back as a hit once its 9-bit age wraps
(Gannett-CFT design review, S1). In Release 3.1 the sweep reads at every read
edge, the bank that no header reads there, with two operations in flight
(Gannett-CFT plan, Age sweep). Ports, registers, counters, latency and
throughput are unchanged.

- compact/rtl.patch changes only the age sweep of ``cft_session`` and applies after the patches of Releases 1.1 and 2.2. compact/bench.patch adds the alternating-bank case to ``test=ageing`` and runs it alone as ``test=sweep_alternate``, and ``make compact-bench-bad`` (in CI) must see the case fail on the Release 3.0 RTL (Gannett-CFT verification, Release 3.1 bench). The model is unchanged.
- The configuration, make targets, settings and limits are those of Release 3.0. The flow builds the layout again from synthesis, so the floorplan, pins, power grid and spare clusters follow from the same settings, while the cells, the clock tree and the wiring are new.
- The sweep reads four session macros at every read edge instead of every second one. Sign-off's power at TT rises by 0.8 mW, from 131.5 to 132.4 mW, with the SRAMs charged as before (runs/power.rst).

The release run of Release 3.1 is ``release-8`` at commit b879fc0. From a
fresh clone with an empty build folder, ``make signoff`` gave SIGNOFF PASS on
all six configurations with every own script passing, and ``signoff run
--release`` passed on ``cft_1200_compact`` (runs/signoff.rst, release-8). The
figures below come from it, beside those of Release 3.0 (run ``compact-4``).

+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Item                            | Target                             | Release 3.0                        | Release 3.1                        |
+=================================+====================================+====================================+====================================+
| Setup, worst (func, SS)         | no negative slack                  | +22.0 ps                           | +49.6 ps, register to backend SRAM |
|                                 |                                    |                                    | address (estimate)                 |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup, worst (func, TT and FF)  | no negative slack                  | +161.6 ps, +193.2 ps               | +160.7 ps, +209.6 ps               |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold, worst (SS, TT, FF, both   | no negative slack                  | +21.7, +12.0, +6.4 ps              | +22.2, +12.6, +6.4 ps              |
| modes)                          |                                    |                                    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup by class at SS (func),    | no negative slack                  | registers +22.0, register to SRAM  | registers +53.2, register to SRAM  |
| clock report                    |                                    | +43.9, SRAM to register +48.9,     | +44.1, SRAM to register +88.4,     |
|                                 |                                    | port in +109.1, port out +86.9,    | port in +72.2, port out +130.4,    |
|                                 |                                    | payload +611.7 ps                  | payload +615.9 ps                  |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Clock insertion at SS           | at most 350 ps                     | 333.8 ps (clk), 328.9 ps (hclk)    | 316.4 ps (clk), 322.9 ps (hclk)    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Skew at SS                      | at most 80 ps                      | 49.1 ps (clk), 1.5 ps (hclk)       | 55.4 ps (clk), 1.5 ps (hclk)       |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Edge arrivals at SS             | 280 to 320 ps                      | 300.4 to 308.1 ps (clk), 308.3 to  | 282.3 to 293.4 ps (clk), 302.4 to  |
|                                 |                                    | 309.8 ps (hclk)                    | 303.8 ps (hclk)                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Vt mix                          | SLVT at most 32% of cells          | 3.3% of 28,321 cells               | 5.6% of 28,456 cells               |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold buffers                    | under 10% of cell area             | 3,116 buffers, 5.20%               | 2,943 buffers, 4.90%               |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Static IR drop                  | at most 3% per rail                | 0.93% (VDD), 1.44% (VSS)           | 1.06% (VDD), 1.61% (VSS)           |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Power at TT                     | figure only                        | 131.5 mW                           | 132.4 mW                           |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Size                            | 60,000 cells (limits)              | 27,866 placed and 455 spare cells, | 28,001 placed and 455 spare cells, |
|                                 |                                    | 21,524 synthesized                 | 21,696 synthesized                 |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Spare clusters                  | every band cell within 20 um of    | 35 clusters, worst cell 15.58 um   | 35 clusters, worst cell 15.58 um   |
|                                 | one                                |                                    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Global route, the route stage's | no gcell edge over capacity        | 3 edges over the adjusted capacity | 16 edges over the adjusted         |
| own                             |                                    | by one track                       | capacity, 18 tracks in all         |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+

Open in Release 3.1:

- The global route of the route stage leaves 16 gcell edges over the adjusted capacity, 18 tracks in all and at most 3 on one edge, all with free tracks. Twelve of them lie in a patch of about 4 by 7 um below the mouth of the channel between ``u_ram_s00`` and ``u_ram_s10``, where the placer put registers of ``u_regs`` with their clock gates under the payload bus. The detailed route is clean. No trial place was run for this layout.
- The ``clk`` edge flops lie at 282.3 to 293.4 ps at SS, 2.3 ps above the bottom of the window. One padding step of the tree moves them by about 22 ps.
- Hold at FF has 6.4 ps of slack, and every figure at the SRAM pins rests on the macros' typical-only view.
- The timing views state the hold of a rising ``hsel`` 14.9, 10.5 and 8.1 ps stricter than the routed timing at SS, TT and FF, the three misses of ``make compact-read-back`` (174 of 177 items match, on the layout of ``compact-6``). The error is on the safe side, as in Release 3.0.

Release 3.0
-----------

Release 3.1 replaced Release 3.0, which builds from its release commit ad97f0b.
Release 3.0, ``cft_1200_compact``, is the compact derivative for the next
chip, which gives each of its trackers a slot 10.2% smaller than the Release
1.0 slot. It has the function of Release 2.2 at 833 ps and the spare cells of
Release 2.1, in a die of 122.256 x 183.600 um (Gannett-CFT plan, Compact
derivative). Ports and their order along each edge, clocks, modes,
constraints, port budgets, layers and every target but the outline are those
of the grade.

- Its sources are those of Release 2.2: the base RTL with the patches of Releases 1.1 and 2.2, and the bench and model of Release 2.2. No RTL, bench or model was changed.
- Its configuration, signoff/cft_1200_compact.toml, includes the locked signoff/cft_1200_compact.limits.toml, which holds the grade's limits with a die area of 22,440 to 22,450 um2, and has the modes ``func`` and ``shift``. Its frozen table keeps ports and pin order against the Release 2.1 final DEF.
- It builds under build/cft_1200_compact/ through the flow's own stages, with the ``compact-*`` make targets and the settings in compact/: the slot, the pair channels of 4.944 um, the backend pair between the channel mouths, each edge's pin sequence of Release 2.1 (compact/pin_sequence.txt), the M9 straps at 2.0 um per net and the tree aim. Where a stage held a rule of the Release 1.0 floorplan, it gained a setting whose default keeps that rule.
- The tree step takes its drift apart for the earliest edge flop, the latest edge flop and insertion, since routing widens their spread in the compact layout (run record Compact derivative: closure).

The release run of Release 3.0 is ``release-6`` at commit ad97f0b. From a
fresh clone with an empty build folder, ``make signoff`` gave SIGNOFF PASS on
all six configurations with every own script passing, Releases 1.0 to 2.2
rebuilt byte for byte (SPEF and GDS apart from their date fields), the compact
views equalled those of ``compact-4``, and ``signoff run --release`` then
passed on all six (runs/signoff.rst, release-6). The figures below come from run
``compact-4``, the whole flow from synthesis to GDS and views at commit
55e5bbb, and from the own scripts on its layout:

- ``signoff run signoff/cft_1200_compact.toml`` without ``--record`` passed 29 checks and failed only its record, because runs/signoff.csv had no row for the configuration yet. Run ``compact-5`` judged the same layout with ``--record`` at commit d79f774, gave SIGNOFF PASS with 29 checks passed and wrote the compact rows of runs/signoff.csv.
- Every own script passed on the layout: the clock report at SS, TT and FF in function mode and FF in shift mode, own checks, the hold-buffer report, scan shift through all 16 chains, the four-state reset simulation, equivalence of the routed netlist to the Release 2.2 RTL, the floorplan check with the derivative's targets, the pin sequence check and the spare check.
- ``make compact-read-back`` matched 174 of 177 items (below).

The frozen figures against the goals of signoff/cft_1200_compact.toml:

+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Item                               | Goal                               | Release 3.0                        | Source                             |
+====================================+====================================+====================================+====================================+
| Ports against the Release 2.1      | no change                          | 0 changes                          | sign-off frozen                    |
| final DEF                          |                                    |                                    |                                    |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Pin order along each edge against  | no change                          | 0 changes                          | sign-off frozen, and the floorplan |
| the Release 2.1 final DEF          |                                    |                                    | check ``pin_sequence`` on every    |
|                                    |                                    |                                    | edge                               |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Die area                           | 22,440 to 22,450 um2 (limits)      | 22,446.2 um2, 122.256 x 183.600 um | sign-off goals                     |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Outline, pin and strap coordinates | change on purpose, so not kept     | new abstract, ``SIZE`` 122.256 by  | ``make compact-pin-table``,        |
|                                    |                                    | 183.6 um                           | read-back                          |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+

The worst slack by corner and mode, from sign-off:

+-------+-------------+-------------+-------------+----------+----------+---------+
| Mode  | Setup SS    | Setup TT    | Setup FF    | Hold SS  | Hold TT  | Hold FF |
+=======+=============+=============+=============+==========+==========+=========+
| func  | +22.0 ps    | +161.6 ps   | +193.2 ps   | +21.7 ps | +12.0 ps | +6.4 ps |
+-------+-------------+-------------+-------------+----------+----------+---------+
| shift | +4,888.0 ps | +4,887.8 ps | +4,892.1 ps | +21.7 ps | +12.0 ps | +6.4 ps |
+-------+-------------+-------------+-------------+----------+----------+---------+

Targets against results, beside those of Release 2.1:

+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Item                            | Target                             | Release 2.1 (``cft_1200_spare``)   | Release 3.0 (``cft_1200_compact``) | Source                             |
+=================================+====================================+====================================+====================================+====================================+
| Core clock                      | 833 ps                             | 833 ps                             | 833 ps                             | sign-off sdc                       |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Outline                         | die area 24,990 to 25,000 um2 in   | 128.952 x 193.860 um, 24,999 um2   | 122.256 x 183.600 um, 22,446.2     | sign-off goals and frozen          |
|                                 | the Release 1.0 slot, 22,440 to    |                                    | um2; ports and pin order unchanged |                                    |
|                                 | 22,450 um2 in the compact slot     |                                    | against Release 2.1                |                                    |
|                                 | (limits)                           |                                    |                                    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup, both modes, every corner | no negative slack                  | +54.3 ps worst (func, SS)          | +22.0 ps worst (func, SS)          | sign-off slack                     |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold, both modes, every corner  | no negative slack                  | +6.9 ps worst (FF)                 | +6.4 ps worst (FF, both modes)     | sign-off slack                     |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup by class at SS (func)     | no negative slack                  | registers +57.1, register to SRAM  | registers +22.0, register to SRAM  | clock report (SRAM classes are     |
|                                 |                                    | +59.2, SRAM to register +54.0,     | +43.9, SRAM to register +48.9,     | estimates)                         |
|                                 |                                    | port in +81.1, port out +88.0,     | port in +109.1, port out +86.9,    |                                    |
|                                 |                                    | payload +613.7 ps                  | payload +611.7 ps                  |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Vt mix                          | SLVT at most 32% of cells          | 4.7% of 28,817 cells               | 3.3% of 28,321 cells, and 3.3% of  | own checks                         |
|                                 |                                    |                                    | the 27,866 without spares          |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Header to verdict               | at most 11 cycles                  | 9                                  | 9                                  | bench,                             |
|                                 |                                    |                                    |                                    | ``bench_max_latency_cycles``       |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Throughput                      | at least 600 M headers/s           | 600.2 M headers/s                  | 600.2 M headers/s                  | bench, ``throughput_mhps``         |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Clock insertion                 | at most 350 ps at every flop and   | 341.4 ps (clk, spare flops         | 333.8 ps (clk, spare flops         | clock report                       |
|                                 | SRAM clock pin                     | counted), 329.1 ps (hclk) at SS    | counted), 328.9 ps (hclk) at SS    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Skew                            | at most 80 ps across flops and     | 58.7 ps (clk, spare flops          | 49.1 ps (clk, spare flops          | clock report (SRAM pins are        |
|                                 | SRAM clock pins                    | counted), 1.3 ps (hclk) at SS      | counted), 1.5 ps (hclk) at SS      | estimates)                         |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Edge arrivals                   | port and pass-through flops at 280 | 306.3 to 314.9 ps (clk), 308.5 to  | 300.4 to 308.1 ps (clk), 308.3 to  | clock report                       |
|                                 | to 320 ps                          | 309.9 ps (hclk) at SS              | 309.8 ps (hclk) at SS; spare       |                                    |
|                                 |                                    |                                    | flops, in no edge group, at 301.4  |                                    |
|                                 |                                    |                                    | to 306.9 ps                        |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold buffers                    | under 10% of cell area; grade      | 3,482 buffers, 5.74% of cell area  | 3,116 buffers, 5.20% of cell area, | own checks, hold report            |
|                                 | budget 8%                          |                                    | 5.25% without spares               |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Static IR drop                  | at most 3% per rail, SRAMs at 3.4  | 1.53% (VDD), 2.55% (VSS), M9 at    | 0.93% (VDD), 1.44% (VSS), M9 at    | sign-off ir (SRAM power is an      |
|                                 | and 2.3 mW                         | 3.0 um per net                     | 2.0 um per net                     | estimate)                          |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Power at TT                     | figure only                        | 132.2 mW                           | 131.5 mW, 111.2 mW of it SRAM      | sign-off power, workload run       |
|                                 |                                    |                                    | (estimate)                         |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Size                            | 60,000 cells (limits)              | 28,271 placed and 630 spare cells  | 27,866 placed and 525 spare cells  | sign-off size, own checks          |
|                                 |                                    | (61.2 um2) apart, 21,495           | apart (the 455 without ties take   |                                    |
|                                 |                                    | synthesized                        | 48.0 um2), 21,524 synthesized      |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Spare clusters                  | every cell of the band within 20   | 42 clusters of 15 cells on 7 by 6  | 35 clusters of 15 cells on 7 by 5  | spare check                        |
|                                 | um of one; each spare within 1 um  | tiles of 18.1 by 17.8 um; worst    | tiles of 17.16 by 19.27 um; worst  |                                    |
|                                 | of its place                       | cell 12.6 um from its cluster      | cell 15.58 um from its cluster;    |                                    |
|                                 |                                    |                                    | every spare at 0.000 um from its   |                                    |
|                                 |                                    |                                    | place                              |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+

Open in Release 3.0:

- The timing views state the hold of a rising ``hsel`` 13.5, 10.3 and 8.4 ps stricter than the routed timing at SS, TT and FF, the three read-back misses. The error is on the safe side, as in the earlier releases.
- The global route leaves three gcell edges over the adjusted capacity by one track each, all with free tracks, two over the east macro of the backend pair and one above its channel. The detailed route is clean.
- Hold at FF has 6.4 ps of slack, and every figure at the SRAM pins rests on the macros' typical-only view, so it is an estimate. The power and IR drop rest on the specification's full-rate SRAM power.

The chip takes a new abstract, new pin coordinates and new M9 strap pins, 60
per net at 2.0 um, with the names, edges, layers and order of Release 2.1
(Gannett-CFT integration notes, Compact derivative).

Release 2.2
-----------

Release 2.2, ``cft_1200_eco1``, is a metal-only functional ECO on the routed
database of Release 2.1. A NO_BACKEND verdict whose backend-map index came from
the connection-ID hash (``decoded`` = 0) carries that index, which is the session
set of its lookup, in bits 44:36. The slow path can then install the missing
backend-map entry without hashing the connection ID itself (Gannett-CFT
interface, Release 2.2).

The RTL, model and bench changes are patches in metal_eco/, which make applies
to a copy after those of Releases 1.1, 2.0 and 2.1. The RTL patch changes only
the mask of bits 44:36 in the S8 format of the verdict. The layout change
(metal_eco/metal_eco.tcl) works as follows:

- It finds its nets by query from the verdict and session registers, walking past repair buffers, and stops unless it finds exactly nine mask pins.
- It builds ``~code[3] | (keep_decode & ~decoded_b)`` from the AOI22 and an inverter of spare cluster ``spare_20``, the nearest to the nine format gates.
- ``dont_touch`` is cleared on the two spares and, for the edit, on the tie nets of the cluster, and then set again on the tie nets.
- The router moved five neighbouring nets when it routed the seven touched nets in the edited database. The route therefore runs in a session of its own with every other net held as special shapes, and its wiring is spliced into the DEF (run record Release 2.2: metal-only ECO).

The resynthesis of the patched RTL at 833 ps serves only as the reference for
equivalence.

The figures come from the release run of Release 2.2 (``release-5`` in the runs
table), a fresh clone of commit 572de0f. There ``make signoff`` took 67 minutes
to rebuild and sign off every release. The results were:

- SIGNOFF PASS on ``cft`` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults).
- SIGNOFF PASS on ``cft_eco1``, ``cft_1200``, ``cft_1200_spare`` and ``cft_1200_eco1`` (30 passed each; not applicable: antenna, rebuilt, levels, faults).
- Every own script passed on the five layouts, including the spare check on the ECO layout with its list of used spares and ``test=collide`` at seeds 1 to 60.
- The DEF, netlist, abstract, constraints and Liberty views of Releases 1.0, 1.1 and 2.0 equal those of ``release-4`` byte for byte (their SPEF and GDS differ only in date fields). The spare layout equals ``spare-1``, and the metal-only ECO equals ``metal-1``.
- ``signoff run --release`` then passed on all five configurations.

The frozen figures of the ECO against the goals of signoff/cft_1200_eco1.toml:

+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Item                               | Goal                               | Release 2.2                        | Source                             |
+====================================+====================================+====================================+====================================+
| Cells added, removed, resized,     | 0, 0, 0, 0 (spares and wiring      | 0, 0, 0, 0                         | sign-off frozen                    |
| moved                              | only, fill included)               |                                    |                                    |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Nets rerouted                      | 7: ``net2246`` (the ``~code[3]``   | 7                                  | sign-off frozen                    |
|                                    | buffer net, which hands nine mask  |                                    |                                    |
|                                    | pins over), ``keep_decode`` and    |                                    |                                    |
|                                    | ``~decoded_b`` (each gains an      |                                    |                                    |
|                                    | AOI22 input), the two tie nets of  |                                    |                                    |
|                                    | the cluster, and the two new nets  |                                    |                                    |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Kept from Release 2.1              | base layers, ports, pins, pin      | all kept                           | sign-off frozen                    |
|                                    | order, outline, clock tree         |                                    |                                    |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Layers changed                     | a metal fix changes V1 to M7 and   | M2 to M7 wires and V1 to V6 vias   | ``make metal-eco-layers``          |
|                                    | leaves M1 wiring                   | of the seven nets; no M1 wire      | (scripts/def_layers.py)            |
|                                    |                                    | (every M1 item is a V1 landing on  |                                    |
|                                    |                                    | a pin)                             |                                    |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Spares used                        | one cluster, unused inputs tied    | ``spare_20_aoi22`` and             | ECO log, spare check               |
|                                    |                                    | ``spare_20_inv_0`` of              |                                    |
|                                    |                                    | ``spare_20``, 9.1 um from the      |                                    |
|                                    |                                    | middle of the nine format gates;   |                                    |
|                                    |                                    | the B2 input of the AOI22 stays on |                                    |
|                                    |                                    | its high tie                       |                                    |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup into bits 44:36 at SS        | no negative slack                  | +255.6 ps (Release 2.1: +367.7 ps) | metal_eco/timing.tcl               |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold into bits 44:36 at FF         | no negative slack                  | +29.3 ps, unchanged                | metal_eco/timing.tcl               |
+------------------------------------+------------------------------------+------------------------------------+------------------------------------+

The worst slack of the ECO layout by corner and mode, from sign-off, equals
that of Release 2.1 except for setup at TT. That path drives the ``~code[3]``
buffer net, which lost nine loads.

+-------+-------------+-------------+-------------+----------+----------+---------+
| Mode  | Setup SS    | Setup TT    | Setup FF    | Hold SS  | Hold TT  | Hold FF |
+=======+=============+=============+=============+==========+==========+=========+
| func  | +54.3 ps    | +166.6 ps   | +196.8 ps   | +21.6 ps | +12.1 ps | +6.9 ps |
+-------+-------------+-------------+-------------+----------+----------+---------+
| shift | +4,884.8 ps | +4,885.4 ps | +4,890.3 ps | +20.4 ps | +12.1 ps | +6.9 ps |
+-------+-------------+-------------+-------------+----------+----------+---------+

The Release 2.2 bench replaces one locked check in its copy. The Release 1.1
rule held every NO_BACKEND verdict to zero in bits 59:33, which the new function
breaks. In its place, bits 59:45 and 35:33 must be zero, and bits 44:36 must
hold the session set of the header when bit 32 is 0 and zero when it is 1.
``test=no_backend`` gains twelve directed cases of each kind and counts both.
The copy also mends two places of the locked bench that the simulator breaks
(every valid server ID was 0). The bench fails on the Release 2.1 RTL
(``make metal-eco-bench-bad``, in CI) with this line::

    NO_BACKEND verdict of the header accepted at cycle 12944 has 0 in bits 44:36, not its session set 282

The abstract and both constraint files equal those of Release 2.1 byte for
byte, and the abstract is still that of Release 1.0 (Gannett-CFT integration
notes, Metal-only ECO).

Release 2.1
-----------

Release 2.1 is the grade of Release 2.0 with spare cells, ``cft_1200_spare``. It
has the same RTL, function, constraints, limits, slot and targets, with 42
clusters of 15 spare cells on a 7 by 6 grid over the logic band, so that a late
functional fix can be made in metal alone. Each cluster holds two NAND2, two
NOR2, two inverters, an AOI22, an XOR2, two buffers, the hold delay cells
HB2xp67 and HB4xp67, a plain D flop on the ``clk`` tree, and a tie-high and a
tie-low.

- A stage of its own (flow/spares.tcl) finds the band and the macros by query. After the scan stitch and before detailed placement, it places each cluster at the free row place nearest to the centre of its tile, ties the inputs, leaves the outputs open, locks every spare and makes the gates and ties ``dont_touch``.
- The tree takes its padding from the routed edge flops and insertion that it predicts (spare/layout_settings.tcl).
- A spare check (scripts/spare_check.tcl) holds the clusters, their places, ties and clock, and the 20 um coverage on the final layout.
- Release 2.1 also has a bench patch of its own (spare/bench.patch). ``test=ahb`` now reaches the access-time window right after a core access, and ``test=collide`` reaches its intended case at every seed from 1 to 60 at 833 and 943 ps (run record Release 2.1).

The verdicts come from the release run of Release 2.1 (``release-4`` in the
runs table), a fresh clone of commit 8c2ad31. There ``make signoff`` took 55
minutes to rebuild and sign off every release. The slack, clock, IR drop and
power figures of the spare layout below were first recorded by run
``spare-1`` (its sign-off with ``--record`` at commit 8c2ad31), whose layout
``release-4`` rebuilt byte for byte, and every later release run gave them
again. The results were:

- SIGNOFF PASS on ``cft`` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults).
- SIGNOFF PASS on ``cft_eco1``, ``cft_1200`` and ``cft_1200_spare`` (30 passed each; not applicable: antenna, rebuilt, levels, faults).
- Every own script passed on the four layouts, including the spare check and ``test=collide`` at seeds 1 to 60.
- The DEF, netlist, abstract, constraints and Liberty views of Releases 1.0, 1.1 and 2.0 equal those of their release run ``release-3`` byte for byte, and their SPEF and GDS differ only in date fields. The spare layout equals that of ``spare-1`` byte for byte.
- ``signoff run --release`` then passed on all four configurations.

The worst slack of the spare layout by corner and mode, from sign-off:

+-------+-------------+-------------+-------------+----------+----------+---------+
| Mode  | Setup SS    | Setup TT    | Setup FF    | Hold SS  | Hold TT  | Hold FF |
+=======+=============+=============+=============+==========+==========+=========+
| func  | +54.3 ps    | +165.9 ps   | +196.8 ps   | +21.6 ps | +12.1 ps | +6.9 ps |
+-------+-------------+-------------+-------------+----------+----------+---------+
| shift | +4,884.8 ps | +4,885.4 ps | +4,890.3 ps | +20.4 ps | +12.1 ps | +6.9 ps |
+-------+-------------+-------------+-------------+----------+----------+---------+

Targets against results, beside those of the grade:

+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Item                              | Target                             | Release 2.0 grade (``cft_1200``)   | Release 2.1 (``cft_1200_spare``)   | Source                             |
+===================================+====================================+====================================+====================================+====================================+
| Core clock                        | 833 ps                             | 833 ps                             | 833 ps                             | sign-off sdc                       |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Outline                           | die area 24,990 to 25,000 um2      | 128.952 x 193.860 um, 24,999 um2;  | the same, and the same LEF as      | sign-off goals and frozen          |
|                                   | (limits); the Release 1.0 slot     | ports, pins, pin order and outline | Release 1.0 byte for byte          |                                    |
|                                   |                                    | unchanged against Release 1.0      |                                    |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup, both modes, every corner   | no negative slack                  | +56.8 ps worst (func, SS)          | +54.3 ps worst (func, SS)          | sign-off slack                     |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold, both modes, every corner    | no negative slack                  | +7.1 ps worst (FF)                 | +6.9 ps worst (FF)                 | sign-off slack                     |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup by class at SS (func)       | no negative slack                  | registers +56.8, register to SRAM  | registers +57.1, register to SRAM  | clock report (SRAM classes are     |
|                                   |                                    | +68.7, SRAM to register +63.8,     | +59.2, SRAM to register +54.0,     | estimates)                         |
|                                   |                                    | port in +81.9, port out +99.2,     | port in +81.1, port out +88.0,     |                                    |
|                                   |                                    | payload +614.4 ps                  | payload +613.7 ps                  |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Vt mix                            | SLVT at most 32% of cells          | 3.3%                               | 4.7% of 28,817 cells, and 4.7% of  | own checks                         |
|                                   |                                    |                                    | the 28,271 without spares          |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Header to verdict                 | at most 11 cycles                  | 9                                  | 9                                  | bench,                             |
|                                   |                                    |                                    |                                    | ``bench_max_latency_cycles``       |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Throughput                        | at least 600 M headers/s           | 600.2 M headers/s                  | 600.2 M headers/s                  | bench, ``throughput_mhps``         |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Clock insertion                   | at most 350 ps at every flop and   | 343.1 ps (clk), 328.4 ps (hclk) at | 341.4 ps (clk, spare flops         | clock report                       |
|                                   | SRAM clock pin                     | SS                                 | counted), 329.1 ps (hclk) at SS    |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Skew                              | at most 80 ps across flops and     | 67.0 ps (clk), 1.6 ps (hclk) at SS | 58.7 ps (clk, spare flops          | clock report (SRAM pins are        |
|                                   | SRAM clock pins                    |                                    | counted), 1.3 ps (hclk) at SS      | estimates)                         |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Edge arrivals                     | port and pass-through flops at 280 | 305.2 to 314.6 ps (clk), 307.6 to  | 306.3 to 314.9 ps (clk), 308.5 to  | clock report                       |
|                                   | to 320 ps                          | 309.2 ps (hclk) at SS              | 309.9 ps (hclk) at SS; spare       |                                    |
|                                   |                                    |                                    | flops, in no edge group, at 306.7  |                                    |
|                                   |                                    |                                    | to 315.0 ps                        |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold buffers                      | under 10% of cell area; grade      | 3,607 buffers, 6.00% of cell area  | 3,482 buffers, 5.74% of cell area, | own checks, hold report            |
|                                   | budget 8%                          |                                    | 5.81% without spares               |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Static IR drop                    | at most 3% per rail, SRAMs at 3.4  | 1.70% (VDD), 2.39% (VSS)           | 1.53% (VDD), 2.55% (VSS)           | sign-off ir (SRAM power is an      |
|                                   | and 2.3 mW                         |                                    |                                    | estimate)                          |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Power at TT                       | figure only                        | 131.8 mW                           | 132.2 mW                           | sign-off power, workload run       |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Size                              | 60,000 cells (limits)              | 28,573 placed, 21,495 synthesized  | 28,271 placed and 630 spare cells  | sign-off size, own checks          |
|                                   |                                    |                                    | (61.2 um2) apart, 21,495           |                                    |
|                                   |                                    |                                    | synthesized                        |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Spare clusters                    | about 40 on a grid over the band   | none                               | 42 clusters of 15 cells on 7 by 6  | spare check                        |
|                                   | less the macros; every cell of the |                                    | tiles of 18.1 by 17.8 um; worst    |                                    |
|                                   | band within 20 um of one; each     |                                    | cell 12.6 um from its cluster;     |                                    |
|                                   | spare within 1 um of its place     |                                    | every spare at 0.000 um from its   |                                    |
|                                   |                                    |                                    | place                              |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| ``test=collide`` at seeds 1 to 60 | no miss at 833 and 943 ps          | seeds 11, 22, 54 (833 ps) and 34,  | no miss                            | ``make spare-collide-seeds``       |
|                                   |                                    | 40 (943 ps) miss                   |                                    |                                    |
+-----------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+

The own checks count no tie cells, so their 28,817 cells hold 546 of the 630
spares. The spares are not logic added to reach a size. They serve a later fix,
and the size figures count them apart. How a metal-only fix may use them, and
the table of clusters with their places and tie nets, are given in the
integration notes (Gannett-CFT integration notes, Spare cells).

Release 2.0
-----------

Release 2.0 adds the 1.2 GHz grade ``cft_1200``. It has the function of Release
1.1 with ``clk`` at 833 ps, which carries 600.2 M headers/s, above the 595.2 M
of 400GbE at 64-byte frames. It keeps the cycle behaviour of Release 1.1 at
every port and register, and the outline, pins, pin order, macro rows and
layers of Release 1.0, so the floorplan of the chip does not change.

- Its sources are the Release 1.1 sources with one bench patch of the grade (grade/bench.patch), which only adds the AHB access-time check at 833 ps. No RTL was changed.
- The grade has its own function-mode constraints (constraints/cft_1200_func.sdc) and its own layout settings for the clock tree (grade/layout_settings.tcl), and builds from the Release 1.0 floorplan under build/cft_1200/ (run record 1.2 GHz grade).
- Releases 1.0 and 1.1 still rebuild byte for byte and sign off as before.

The figures come from the release run of Release 2.0 (``release-3`` in the runs
table), a fresh clone of commit c3efcf1. There ``make signoff`` rebuilt
Releases 1.0 and 1.1 and signed them off, then built the grade and signed it
off. The results were:

- SIGNOFF PASS on ``cft`` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults).
- SIGNOFF PASS on ``cft_eco1`` (30 passed; not applicable: antenna, rebuilt, levels, faults) and on ``cft_1200`` (30 passed; not applicable: antenna, rebuilt, levels, faults).
- Every own script passed on the three layouts.
- The DEF, netlist, abstract, constraints and Liberty views of Releases 1.0 and 1.1 equal those of their release run ``release-2`` byte for byte, and their SPEF and GDS differ only in the date fields of their headers. The layout of the grade in that run equals ``grade-4`` byte for byte.
- ``signoff run --release`` then passed on all three configurations.

+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Item                            | Target                             | Release 1.1 (``cft_eco1``)         | Release 2.0 grade (``cft_1200``)   | Source                             |
+=================================+====================================+====================================+====================================+====================================+
| Core clock                      | 943 ps; grade 833 ps               | 943 ps                             | 833 ps                             | sign-off sdc                       |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Outline                         | 1.5 times as tall as wide, 52%     | 128.952 x 193.860 um die, 24,999   | the same; ports, pins, pin order   | sign-off goals and frozen, own     |
|                                 | starting utilization; die area     | um2, 51.8% at the floorplan        | and outline unchanged against      | checks                             |
|                                 | 24,990 to 25,000 um2 (limits);     |                                    | Release 1.0                        |                                    |
|                                 | grade in the Release 1.0 slot      |                                    |                                    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Layers                          | signals M1 to M7, pins M4 to M7,   | signals on M2 to M7, pins on M4 to | the same                           | sign-off routing, floorplan check  |
|                                 | power M8 and M9                    | M7, straps on M8 and M9            |                                    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup, both modes, every corner | no negative slack                  | +103.8 ps worst (func, SS)         | +56.8 ps worst (func, SS)          | sign-off slack                     |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold, both modes, every corner  | no negative slack                  | +4.8 ps worst (FF, both modes)     | +7.1 ps worst (FF, both modes)     | sign-off slack                     |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Setup by class at SS (func)     | no negative slack                  | registers +103.8, register to SRAM | registers +56.8, register to SRAM  | clock report                       |
|                                 |                                    | +124.0, SRAM to register +125.7,   | +68.7, SRAM to register +63.8,     |                                    |
|                                 |                                    | port in +190.0, port out +186.9,   | port in +81.9, port out +99.2,     |                                    |
|                                 |                                    | payload +725.6 ps                  | payload +614.4 ps                  |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Vt mix                          | SLVT at most 32% of cells          | 1.9%                               | 3.3%                               | own checks                         |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Header to verdict               | at most 11 cycles                  | 9                                  | 9                                  | bench,                             |
|                                 |                                    |                                    |                                    | ``bench_max_latency_cycles``       |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Throughput                      | at least 530 M headers/s; grade    | 530.2 M headers/s (500 headers per | 600.2 M headers/s (500 per 1,000   | bench, ``throughput_mhps``         |
|                                 | 600                                | 1,000 cycles)                      | cycles)                            |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Clock insertion                 | at most 350 ps at every flop and   | 337.5 ps (clk), 333.9 ps (hclk) at | 343.1 ps (clk), 328.4 ps (hclk) at | clock report                       |
|                                 | SRAM clock pin                     | SS                                 | SS                                 |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Skew                            | at most 80 ps across flops and     | 58.6 ps (clk), 0.9 ps (hclk) at SS | 67.0 ps (clk), 1.6 ps (hclk) at    | clock report (SRAM pins are        |
|                                 | SRAM clock pins                    |                                    | SS; 57.8 ps (clk) at FF            | estimates)                         |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Edge arrivals                   | port and pass-through flops at 280 | 304.3 to 310.9 ps (clk), 313.7 to  | 305.2 to 314.6 ps (clk), 307.6 to  | clock report                       |
|                                 | to 320 ps                          | 314.5 ps (hclk) at SS              | 309.2 ps (hclk) at SS              |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Hold buffers                    | under 10% of cell area; grade      | 3,725 buffers, 6.15% of cell area  | 3,607 buffers, 6.00% of cell area  | own checks, hold report            |
|                                 | budget 8%                          |                                    |                                    |                                    |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Static IR drop                  | at most 3% per rail, SRAMs at 3.0  | 1.14% (VDD), 1.90% (VSS)           | 1.70% (VDD), 2.39% (VSS)           | sign-off ir (SRAM power is an      |
|                                 | and 2.0 mW; grade 3.4 and 2.3 mW   |                                    |                                    | estimate)                          |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Power at TT                     | figure only                        | 116.7 mW                           | 131.8 mW                           | sign-off power, workload run       |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+
| Size                            | 60,000 cells (limits)              | 28,043 placed, 21,351 synthesized  | 28,573 placed, 21,495 synthesized  | sign-off size and placement        |
+---------------------------------+------------------------------------+------------------------------------+------------------------------------+------------------------------------+

The SRAM views have a typical corner only, so every figure that rests on them
is an estimate. The hand-off views of each release, and what differs for the
chip, are given in the integration notes (Gannett-CFT integration notes).

Release 1.1
-----------

Release 1.1 changes one function. A NO_BACKEND verdict carries the decode
fields and the tuple set in bits 32:0 (Gannett-CFT interface, Verdict port),
where Release 1.0 gives zeros. It was made as an ECO on the routed database of
Release 1.0, as a change after hand-off is made. The RTL, model and bench
changes are patches in eco/ that make applies to a copy under build/, and
eco/eco1.tcl edits the released layout. Two gates are placed in fill beside the
verdict logic, 33 pins move to the new gate, seven nets are routed again, and
nothing else moves (run record Release 1.1 ECO). Its frozen figures against the
targets of signoff/cft_eco1.toml:

+-------------------------------+------------------------------------+-------------+-----------------+
| Item                          | Target                             | Release 1.1 | Source          |
+===============================+====================================+=============+=================+
| Cells added                   | at most 4                          | 2           | sign-off frozen |
+-------------------------------+------------------------------------+-------------+-----------------+
| Cells removed, resized, moved | at most 13, 0, 0                   | 0, 0, 0     | sign-off frozen |
+-------------------------------+------------------------------------+-------------+-----------------+
| Nets rerouted                 | at most 7 (the nets whose pins     | 7           | sign-off frozen |
|                               | change)                            |             |                 |
+-------------------------------+------------------------------------+-------------+-----------------+
| Kept from Release 1.0         | ports, pins, pin order, outline,   | all kept    | sign-off frozen |
|                               | clock tree, placement              |             |                 |
+-------------------------------+------------------------------------+-------------+-----------------+

The targets of 4 added and 13 removed count the fillers beside and under the
new gates. The frozen figures leave fillers out, so they allowed two and
thirteen more cells than the change needed (run record Release 1.1 ECO). Every
other figure of Release 1.1 is in the table of Release 2.0, and those of
Release 1.0 equal them except for the two cells of the ECO.

Pictures
--------

doc/layout.png is the routed design of the Release 1.0 run, drawn as a plan.
It shows the SRAM rows along the north and south edges (tuple pairs west,
session pairs east, named where the macro is wide enough), the two backend
macros at the east end of the logic band, the placed cells, the clock tree
wiring and the pins. The header and payload come in on the west edge, payload
out and verdict leave on the east edge, AHB and clocks are on the north edge
and scan on the south edge. The ECO of Release 1.1 adds two cells and changes
nothing that it shows, and the 1.2 GHz grade keeps the same outline, pins and
macros.

+-----------------------------------------+------------------------------------+----------------------------+
| Picture                                 | What it shows                      | Target                     |
+=========================================+====================================+============================+
| runs/layout_routed.png                  | Signal wiring of Release 1.0       | ``make picture-routed``    |
+-----------------------------------------+------------------------------------+----------------------------+
| runs/layout_cft_1200_routed.png         | Signal wiring of the grade         | ``make grade-picture``     |
+-----------------------------------------+------------------------------------+----------------------------+
| runs/layout_cft_1200_spare_routed.png   | Signal wiring of the spare layout  | ``make spare-picture``     |
|                                         | (run ``spare-1``)                  |                            |
+-----------------------------------------+------------------------------------+----------------------------+
| runs/spare_clusters.png                 | The 42 spare clusters over the     | ``make spare-map``         |
|                                         | logic band, with the 20 um circle  |                            |
|                                         | that each covers (run ``spare-1``) |                            |
+-----------------------------------------+------------------------------------+----------------------------+
| runs/metal_eco_nets.png                 | The seven nets that the metal-only | ``make metal-eco-picture`` |
|                                         | fix of Release 2.2 routed again,   |                            |
|                                         | over the placed cells              |                            |
+-----------------------------------------+------------------------------------+----------------------------+
| runs/layout_cft_1200_compact_routed.png | Signal wiring of the compact       | ``make compact-picture``   |
|                                         | layout of Release 3.1 (run         |                            |
|                                         | ``release-8``)                     |                            |
+-----------------------------------------+------------------------------------+----------------------------+

Status
------

Closed in Release 3.1
~~~~~~~~~~~~~~~~~~~~~

- The age sweep reads at every read edge, so a bank is swept at least at every second read edge that headers leave free in it, and a stream whose headers read the two banks in turn no longer stops one bank's sweep (Gannett-CFT design review, S1). The Release 3.1 bench fails on the Release 3.0 RTL with that stream (``make compact-bench-bad``, in CI).
- The compact layout of Release 3.1 signs off at 833 ps with the limits of the compact slot and its frozen check of ports and pin order against Release 2.1, and every own script passes on it, with the equivalence of its routed netlist to the Release 3.1 RTL.

Closed in Release 2.2
~~~~~~~~~~~~~~~~~~~~~

- The metal-only ECO ``cft_1200_eco1`` signs off at 833 ps on the spare layout, with 0 cells added, removed, resized or moved and 7 nets rerouted. Its frozen check holds base layers, ports, pins, pin order, outline and clock tree against the Release 2.1 DEF. Every own script passes on it: the clock report at SS, TT and FF in function mode and FF in shift mode, own checks, the hold-buffer report, scan shift through all 16 chains, the four-state reset simulation, equivalence of the routed netlist to the patched RTL, and the spare check with the list of the two spares in use.
- A hashed NO_BACKEND verdict carries its backend-map index in bits 44:36 (it did not up to Release 2.1).
- The spare check takes a list of used spares and reads the database, so it also holds ``dont_touch`` on every tie net and unused spare. It fails on a spare used but not listed and on a tie net without ``dont_touch`` (``make spare-check-used-bad``, in CI). It now reads the database on the spare layout too.
- The hand-off views were read back on the spare layout and on the ECO layout (results under Open).

Closed in Release 2.1
~~~~~~~~~~~~~~~~~~~~~

- The spare layout ``cft_1200_spare`` signs off at 833 ps in the Release 1.0 slot, with the limits of the grade and its frozen check of ports, pins, pin order and outline. Every own script passes on it: the clock report at SS, TT and FF in function mode and FF in shift mode (spare flops counted in insertion and skew, in no edge group), own checks, the hold-buffer report, scan shift through all 16 chains (the spare flops listed as unscanned with their reason), the four-state reset simulation, the equivalence of the routed netlist to the RTL of the grade, and the spare check.
- The padding of the tree is chosen by the predicted routed edge flops and insertion (review finding S1), and Release 2.0 still rebuilds byte for byte from its own settings.
- The spare check fails on a layout with a spare moved by 1.5 um and on one with a missing delay cell (``make spare-check-bad``, in CI), and the scan simulation fails on a flop off the chains without a reason.
- The Release 2.1 bench reaches the access-time window right after a core access in the sign-off run ``test=ahb``, which fails on a faulty bridge (``make spare-bench-bad``, in CI), and ``test=collide`` reaches its intended case at seeds 1 to 60 at 833 and 943 ps. Release 2.0 keeps its own bench.

Closed in Release 2.0
~~~~~~~~~~~~~~~~~~~~~

- The grade ``cft_1200`` signs off at 833 ps in the Release 1.0 slot. It gives SIGNOFF PASS with its frozen check of ports, pins, pin order and outline against the Release 1.0 DEF, and every own script passes on its layout (clock report at SS, TT and FF in function mode and FF in shift mode, own checks, hold-buffer report, scan shift through all 16 chains, four-state reset simulation, and our equivalence run of the routed netlist against the RTL of the grade).
- The register class, which missed by 6.2 ps when the Release 1.0 layout was timed at 833 ps, closes at +56.8 ps by synthesis and placement at 833 ps. No RTL change, no counter change and no SLVT beyond the choice of repair itself (3.3% of cells) was needed.
- The bench of the grade adds the AHB access-time check at 833 ps, with windows derived from the handshake of the bridge, and the check fails on two faulty RTL changes (``make grade-bench-bad``).
- The floorplan of the grade fixes the kept pins (the placer let placed pins float and drew port cells away from them), and its clock tree takes its own aim, which puts the edge flops at 305.2 to 314.6 ps at SS (run record 1.2 GHz grade).
- Every .rst file parses at warning level, and CI checks it.

Closed in Releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These items are still closed:

- Sign-off at the limits fixed at RTL freeze (tb/pending is empty).
- Hold closed at its cause.
- The checks of every clock pin in the clock report.
- NO_BACKEND verdicts with bits 32:0.
- The ECO as a scripted stage on the released database.

Open
~~~~

Each open item is given with its best figure and cause.

- The timing views state the hold of a rising ``hsel`` stricter than the routed timing: 8.5 to 14.3 ps in Releases 1.0 and 1.1 (174 of 177 read-back items match), and 3.7 ps at TT and 4.3 ps at FF in the grade (175 of 177). On the spare layout and the ECO layout the setup and hold of ``hsel`` at SS and TT are 2.4 to 4.9 ps stricter in the views (170 of 177). The timer of the layout tool, which writes the views, and OpenSTA treat the wire of that input net differently. The error is on the safe side, so the views stay as they are and ``make read-back`` stays out of ``make signoff``.
- The global route leaves one gcell edge over its adjusted capacity in Releases 1.0, 1.1 and 2.1 and two in the grade, with free tracks, beside the backend macros (``u_ram_b1``, and in the grade also ``u_ram_b0``), where payload outputs cross them. Every detailed route is clean. The pins behind the backend macros are the cause, and the frozen outline has no room to move the macros.
- Two mutants survive the bench (the request guard of the bridge on ``core_ready``, and the load enable of the setting field of the verdict), within the bars (29 of 30 and 19 of 20 caught), on every RTL. The verification document says why no test at the ports shows them (Gannett-CFT verification, Mutation check).
- In the locked bench, which Releases 1.0 to 2.1 keep, every valid server ID is 0. Inside a class method that calls another class method, the simulator that sign-off runs the bench in returns the value that a variable held before a loop, so ``pick_sid_valid`` returns 0 at every call (73,832 picks in the twelve Release 2.2 runs), and ``stop_traffic`` does not wait for the traffic loop (tests/cases/simulator_do_while.sv shows the fault). Decoded flows, migrations, the random IDs of ``test=decode`` and the map words rewritten during traffic therefore all use backend-map entry 0 in those releases. The Release 2.2 bench mends both in its copy and then draws all 502 valid IDs, and with the same change the Release 1.0 and 2.2 benches pass every run (Gannett-CFT verification, Server IDs under the simulator).
- The locked bench, which Releases 1.0 to 2.0 keep, still misses the intended case of ``test=collide`` at some seeds other than those of sign-off (34 and 40 at 943 ps, 11, 22 and 54 at 833 ps, of seeds 1 to 60), and none of its runs reaches the access-time window right after a core access. The Release 2.1 bench fixes both. The cause of the misses lies in the stimulus, not in the design.
- The tree of the spare layout came out later than its tree step predicted: edge flops at 306.3 to 314.9 ps against 303.1 to 307.8 ps, and an insertion of 341.4 ps against 334.2 ps, so its smallest margin is 5.1 ps to the top of the window, not 12.2 ps. One delay buffer moves every arrival by 22 ps, and five would have put the edge flops near 280 ps, so no padding does better.
- Releases 1.1 to 2.1 keep their function, in which a hashed NO_BACKEND verdict does not carry its backend-map index (bits 44:36 stay zero). With those releases the slow path hashes the connection ID itself.
- The frozen table of Release 2.2 names no layer. The frozen check of sign-off counts a V1 landing on a cell pin as a change of M1, and every new or cut connection needs one, so the table could not name M1 (its seven lines are in the run record). The DEF comparison of ``make metal-eco-layers`` shows that no M1 wire changed.
- Hold at FF has 4.8 ps of slack in Releases 1.0 and 1.1, 7.1 ps in the grade and 6.9 ps in the spare layout and its ECO. The SRAM clock leads are figures on the typical-only view of the macros, so they are estimates. Flat timing at the chip may read hold inside the block a few ps worse than the block alone.
- The ``clk`` insertion at SS is 343.1 ps in the grade and 341.4 ps in the spare layout, 6.9 and 8.6 ps inside the limit of 350 ps.
- The register map gives the tick of ``TICK`` at reset as 0.25 s, which holds at 943 ps. The section of the interface on the grade gives 0.221 s at 833 ps and the value for 0.25 s.
- Releases 1.0 to 3.0 keep their age sweep, which a full-rate stream whose headers read the two session banks in turn stops in one bank, so a session idle for 512 ticks or more in that bank can come back as a hit. Release 3.1 mends it.
- The functional limits that the specification states stand. IPv6 connection IDs that end beyond frame byte 75 get TRUNCATED, a false 27-bit tag hit is taken as a migration, and the age sweep of a bank stops while every header reads that bank, which a source that picks its connection IDs can arrange, since the hash is fixed.

Build targets
-------------

``make ci`` is the test command, which ``.ci/run`` calls. It runs these steps:

- the document check and the tool name check, each with its bad case;
- the function checks (lock, design, bench, coverage, mutants) of Releases 1.0 to 2.2, and the bench of the grade on its two faulty RTL changes;
- the Release 1.0 flow through placement with the floorplan checks, equivalence of the placed netlist and the early sign-off;
- the same for the grade from the Release 1.0 floorplan, and for the spare layout with its bench on faulty RTL, the spare check and its bad layouts and databases;
- the function checks of the metal-only ECO with its bench on the Release 2.1 RTL;
- the function checks of Release 3.1 with its bench on the Release 3.0 RTL;
- the compact flow through placement with its floorplan check and its bad case, equivalence and the early sign-off.

In a fresh clone of commit 472052f with an empty HOME, its 30 steps of then
passed in 13.9 minutes. At the release commit 572de0f they took 14.7 minutes,
at ad97f0b the 35 steps with the compact flow took 17.8 minutes, and at
b879fc0 the 40 steps with the function checks of Release 3.1 took 28.5
minutes, each time with the release run working beside them. Alone, at commit
87060e6, the 40 steps took 22.7 minutes.

``make signoff`` builds everything from a clean checkout to GDS, runs
``signoff run signoff/cft.toml`` and the own checks of the project (clock
report, own checks, hold-buffer report, scan shift simulation, four-state reset
simulation). It then does the same for each later release in turn:

- the Release 1.1 ECO, ``signoff run signoff/cft_eco1.toml`` and the same checks on its layout;
- the grade, ``signoff run signoff/cft_1200.toml`` and the same checks with the equivalence of its routed netlist;
- the spare layout, ``signoff run signoff/cft_1200_spare.toml``, the same checks with the spare check, and ``test=collide`` at seeds 1 to 60;
- the metal-only ECO, ``signoff run signoff/cft_1200_eco1.toml`` and the same checks with the spare check on its list of used spares;
- the compact derivative of Release 3.1, ``signoff run signoff/cft_1200_compact.toml`` and the same checks with the equivalence of its routed netlist, the floorplan check, the pin sequence check and the spare check;
- the floorplan pictures of Releases 2.1/2.2 and 3.1 (``make floorplan-pictures``) and the power breakdown of the same two layouts (``make power-breakdown``).

+------------------------------------+---------------------------------------+
| Command                            | What it does                          |
+====================================+=======================================+
| ``make gds views``                 | The flow to the routed database, GDS, |
|                                    | LEF, Liberty for SS, TT and FF,       |
|                                    | netlist, SPEF and SDC, under          |
|                                    | build/cft/                            |
+------------------------------------+---------------------------------------+
| ``make eco1-views``,               | The patched sources of the ECO,       |
| ``make eco1-checks``               | resynthesis, layout ECO, extraction,  |
|                                    | GDS and views under build/cft/eco1/,  |
|                                    | and the own checks on its layout with |
|                                    | the equivalence of its netlist to the |
|                                    | patched RTL                           |
+------------------------------------+---------------------------------------+
| ``make grade-views``,              | The patched sources, flow and views   |
| ``make grade-checks``              | of the grade under build/cft_1200/,   |
|                                    | and the own checks on its layout with |
|                                    | the equivalence of its routed netlist |
|                                    | to the RTL of the grade               |
+------------------------------------+---------------------------------------+
| ``make spare-views``,              | The sources, flow and views of the    |
| ``make spare-checks``              | spare layout under                    |
|                                    | build/cft_1200_spare/, and the own    |
|                                    | checks on its layout with the spare   |
|                                    | check and the equivalence of its      |
|                                    | routed netlist to the RTL of the      |
|                                    | grade                                 |
+------------------------------------+---------------------------------------+
| ``make metal-eco-views``,          | The patched sources of the metal-only |
| ``make metal-eco-checks``          | ECO, resynthesis, layout ECO on the   |
|                                    | Release 2.1 database, extraction, GDS |
|                                    | and views under                       |
|                                    | build/cft_1200_spare/metal_eco/, and  |
|                                    | the own checks on its layout with the |
|                                    | spare check on its database and the   |
|                                    | equivalence of its routed netlist to  |
|                                    | the patched RTL                       |
+------------------------------------+---------------------------------------+
| ``make metal-eco-table``,          | The spare table with the spares in    |
| ``make metal-eco-layers``,         | use (doc/spare_table.rst), the wiring |
| ``make metal-eco-picture``,        | changed against Release 2.1 layer by  |
| ``make spare-stage-read-back``,    | layer, runs/metal_eco_nets.png, and   |
| ``make metal-eco-read-back``       | the views of the spare and ECO        |
|                                    | layouts read back                     |
+------------------------------------+---------------------------------------+
| ``make spare-collide-seeds``,      | ``test=collide`` at seeds 1 to 60 at  |
| ``make spare-table``,              | 833 and 943 ps with the Release 2.1   |
| ``make spare-map``                 | bench; the spare table of the         |
|                                    | integration notes                     |
|                                    | (doc/spare_table.rst) and             |
|                                    | runs/spare_clusters.png from the      |
|                                    | final DEF                             |
+------------------------------------+---------------------------------------+
| ``make grade-baseline``            | The Release 1.0 layout timed against  |
|                                    | the constraints of the grade, by path |
|                                    | class and with its worst paths        |
+------------------------------------+---------------------------------------+
| ``make read-back``,                | The hand-off views read back against  |
| ``make pin-table``                 | the routed design, and the pin, strap |
|                                    | and scan tables of the integration    |
|                                    | notes                                 |
+------------------------------------+---------------------------------------+
| ``make own-script-tests``,         | Each own check run on its bad case in |
| ``make grade-bench-bad``,          | tests/cases, which it must fail       |
| ``make spare-bench-bad``,          |                                       |
| ``make spare-check-bad``,          |                                       |
| ``make spare-check-used-bad``,     |                                       |
| ``make metal-eco-bench-bad``,      |                                       |
| ``make compact-bench-bad``,        |                                       |
| ``make docs-check-bad``,           |                                       |
| ``make tool-names-check-bad``      |                                       |
+------------------------------------+---------------------------------------+
| ``make tool-names-check``          | Fails on a tracked file outside       |
|                                    | tools/ that names a team tool or its  |
|                                    | make variable                         |
+------------------------------------+---------------------------------------+
| ``make picture-routed``,           | doc/layout.png and                    |
| ``make grade-picture``,            | runs/layout_routed.png from the final |
| ``make spare-picture``             | DEF (OpenROAD and ImageMagick),       |
|                                    | runs/layout_cft_1200_routed.png from  |
|                                    | that of the grade and                 |
|                                    | runs/layout_cft_1200_spare_routed.png |
|                                    | from that of the spare layout         |
+------------------------------------+---------------------------------------+
| ``make floorplan-pictures``        | doc/floorplan_cft_1200_spare.png and  |
|                                    | doc/floorplan_cft_1200_compact.png    |
|                                    | from the final DEF of each (macros    |
|                                    | named, cells as a light fill, port    |
|                                    | groups on their edges)                |
+------------------------------------+---------------------------------------+

Layout of the repository
------------------------

+--------------+------------------------------------+
| Folder       | Contents                           |
+==============+====================================+
| doc/         | The plan (specification), the      |
|              | interface note, the design review, |
|              | integration notes, verification,   |
|              | and this release history           |
+--------------+------------------------------------+
| rtl/         | The RTL, one module per file       |
+--------------+------------------------------------+
| model/, tb/  | The reference model, the           |
|              | self-checking testbench and the    |
|              | pending list                       |
+--------------+------------------------------------+
| constraints/ | SDC for the ``func`` and ``shift`` |
|              | modes, and the ``func`` SDC of the |
|              | grade at 833 ps                    |
+--------------+------------------------------------+
| flow/        | Layout scripts by stage            |
+--------------+------------------------------------+
| eco/         | The Release 1.1 ECO: RTL, model    |
|              | and bench patches, its design      |
|              | description, the layout script and |
|              | its make rules                     |
+--------------+------------------------------------+
| grade/       | The 1.2 GHz grade: its design      |
|              | description, bench patch, layout   |
|              | settings and make rules            |
+--------------+------------------------------------+
| spare/       | The spare layout of Release 2.1:   |
|              | its design description, bench      |
|              | patch, layout settings and make    |
|              | rules                              |
+--------------+------------------------------------+
| metal_eco/   | The metal-only ECO of Release 2.2: |
|              | RTL, model and bench patches, its  |
|              | design description, the edit,      |
|              | route, splice and timing scripts,  |
|              | and its make rules                 |
+--------------+------------------------------------+
| compact/     | The compact derivative: its        |
|              | design description, slot, pin      |
|              | sequence and layout settings, the  |
|              | RTL and bench patches of Release   |
|              | 3.1, and its make rules            |
+--------------+------------------------------------+
| tools/       | Tool commands, the synthesis       |
|              | script and tool notes              |
+--------------+------------------------------------+
| scripts/     | The own checks of the project, and |
|              | the scripts that draw its tables   |
|              | and pictures                       |
+--------------+------------------------------------+
| signoff/     | Sign-off configurations and locked |
|              | limits                             |
+--------------+------------------------------------+
| runs/        | The table of runs, the sign-off    |
|              | record and a record of each run    |
|              | that decided something             |
+--------------+------------------------------------+
| tests/cases/ | Inputs that the own checks of the  |
|              | project are seen to fail on        |
+--------------+------------------------------------+

