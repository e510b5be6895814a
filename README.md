# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, with 18 SRAM macros, built at 1.06 GHz (Releases 1.0 and 1.1), as a 1.2 GHz grade in the same slot (Release 2.0), as that grade with spare cells for a metal-only fix, the layout that the chip takes (Release 2.1), and with a first metal-only fix made on those spares (Release 2.2).

<img src="doc/layout.png" width="300" alt="Floorplan of cft: macro rows, logic band, pin edges and clock tree">

The picture is the routed design of the Release 1.0 run, drawn as a plan: the SRAM rows along the north and south edges (tuple pairs west, session pairs east, named where the macro is wide enough), the two backend macros at the east end of the logic band, the placed cells, the clock tree wiring and the pins (header and payload in on the west edge, payload out and verdict on the east edge, AHB and clocks north, scan south). The ECO of Release 1.1 adds two cells and changes nothing that it shows, and the 1.2 GHz grade keeps the same outline, pins and macros. runs/layout_routed.png, runs/layout_cft_1200_routed.png and runs/layout_cft_1200_spare_routed.png show the signal wiring of Release 1.0, of the grade and of the spare layout, and runs/spare_clusters.png shows the 42 spare clusters over the logic band with the 20 um circle that each covers. runs/metal_eco_nets.png shows the seven nets that the metal-only fix of Release 2.2 routed again, over the placed cells.

## Release 2.2

Release 2.2, `cft_1200_eco1`, is a metal-only functional ECO on the routed database of Release 2.1: a NO_BACKEND verdict whose backend-map index came from the connection-ID hash (`decoded` = 0) carries that index, the session set of its lookup, in bits 44:36, so the slow path can install the missing backend-map entry without hashing the connection ID itself (Gannett-CFT interface, Release 2.2). The RTL, model and bench changes are patches in metal_eco/, applied by make to a copy after those of Releases 1.1, 2.0 and 2.1. The RTL patch changes only the mask of bits 44:36 in the verdict's S8 format. The layout change (metal_eco/metal_eco.tcl) finds its nets by query from the verdict and session registers, walking past repair buffers, and stops unless it finds exactly nine mask pins. It then builds `~code[3] | (keep_decode & ~decoded_b)` from the AOI22 and an inverter of spare cluster `spare_20`, the nearest to the nine format gates, with `dont_touch` cleared on the two spares and, for the edit, on the cluster's tie nets, then set again on the tie nets. The router moved five neighbouring nets when it routed the seven touched nets in the edited database, so the route runs in a session of its own with every other net held as special shapes, and its wiring is spliced into the DEF (run record Release 2.2: metal-only ECO). The resynthesis of the patched RTL at 833 ps serves only as the reference of equivalence.

Figures come from the release run of Release 2.2 (`release-5` in runs/runs.rst): a fresh clone of commit 572de0f with an empty build folder, where `make signoff` (67 minutes) rebuilt and signed off every release, with SIGNOFF PASS on `cft` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), `cft_eco1`, `cft_1200`, `cft_1200_spare` and `cft_1200_eco1` (30 passed each; not applicable: antenna, rebuilt, levels, faults), and every own script passed on the five layouts, the spare check on the ECO layout with its list of used spares and `test=collide` at seeds 1 to 60 included. The DEF, netlist, abstract, constraints and Liberty views of Releases 1.0, 1.1 and 2.0 equal those of `release-4` byte for byte (their SPEF and GDS differ only in date fields), the spare layout equals `spare-1`, and the metal-only ECO equals `metal-1`. `signoff run --release` then passed on all five configurations. Later commits change only records and documents. The frozen figures of the ECO against the goals of signoff/cft_1200_eco1.toml:

| Item | Goal | Release 2.2 | Source |
|---|---|---|---|
| Cells added, removed, resized, moved | 0, 0, 0, 0 (spares and wiring only, fill included) | 0, 0, 0, 0 | sign-off frozen |
| Nets rerouted | 7: `net2246` (the `~code[3]` buffer net, which hands nine mask pins over), `keep_decode` and `~decoded_b` (each gains an AOI22 input), the cluster's two tie nets, and the two new nets | 7 | sign-off frozen |
| Kept from Release 2.1 | base layers, ports, pins, pin order, outline, clock tree | all kept | sign-off frozen |
| Layers changed | a metal fix changes V1 to M7 and leaves M1 wiring | M2 to M7 wires and V1 to V6 vias of the seven nets; no M1 wire (every M1 item is a V1 landing on a pin) | `make metal-eco-layers` (scripts/def_layers.py) |
| Spares used | one cluster, unused inputs tied | `spare_20_aoi22` and `spare_20_inv_0` of `spare_20`, 9.1 um from the middle of the nine format gates; the AOI22's B2 stays on its high tie | ECO log, spare check |
| Setup into bits 44:36 at SS | no negative slack | +255.6 ps (Release 2.1: +367.7 ps) | metal_eco/timing.tcl |
| Hold into bits 44:36 at FF | no negative slack | +29.3 ps, unchanged | metal_eco/timing.tcl |

Worst slack of the ECO layout by corner and mode, from sign-off, equal to those of Release 2.1 but for setup at TT, whose path drives the `~code[3]` buffer net that lost nine loads:

| Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| func | +54.3 ps | +166.6 ps | +196.8 ps | +21.6 ps | +12.1 ps | +6.9 ps |
| shift | +4,884.8 ps | +4,885.4 ps | +4,890.3 ps | +20.4 ps | +12.1 ps | +6.9 ps |

The Release 2.2 bench replaces one locked check in its copy, the Release 1.1 rule that held every NO_BACKEND verdict to zero in bits 59:33, which the new function breaks: bits 59:45 and 35:33 must be zero, and bits 44:36 the header's session set when bit 32 is 0 and zero when it is 1. `test=no_backend` gains twelve directed cases of each kind and counts both, the copy mends two places of the locked bench that the simulator breaks (every valid server ID was 0), and the bench fails on the Release 2.1 RTL (`make metal-eco-bench-bad`, in CI) with `NO_BACKEND verdict of the header accepted at cycle 12944 has 0 in bits 44:36, not its session set 282`. The abstract and both constraint files equal those of Release 2.1 byte for byte, and the abstract is still that of Release 1.0 (Gannett-CFT integration notes, Metal-only ECO).

## Release 2.1

Release 2.1 is the grade of Release 2.0 with spare cells, `cft_1200_spare`: the same RTL, function, constraints, limits, slot and targets, with 42 clusters of 15 spare cells (two NAND2, two NOR2, two inverters, an AOI22, an XOR2, two buffers, the hold delay cells HB2xp67 and HB4xp67, a plain D flop on the `clk` tree, and a tie-high and a tie-low) on a 7 by 6 grid over the logic band, so that a late functional fix can be made in metal alone. A stage of its own (flow/spares.tcl) finds the band and the macros by query, places each cluster at the nearest free row place to its tile's centre after the scan stitch and before detailed placement, ties the inputs, leaves the outputs open, locks every spare and makes the gates and ties `dont_touch`. The tree takes its padding from the routed edge flops and insertion that it predicts (spare/layout_settings.tcl). A spare check (scripts/spare_check.tcl) holds the clusters, their places, ties and clock, and the 20 um coverage on the final layout. Release 2.1 also has a bench patch of its own (spare/bench.patch): `test=ahb` now reaches the access-time window right after a core access, and `test=collide` reaches its intended case at every seed from 1 to 60 at 833 and 943 ps (run record Release 2.1).

Figures come from the release run of Release 2.1 (`release-4` in runs/runs.rst): a fresh clone of commit 8c2ad31 with an empty build folder, where `make signoff` (55 minutes) rebuilt and signed off every release, with SIGNOFF PASS on `cft` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), `cft_eco1`, `cft_1200` and `cft_1200_spare` (30 passed each; not applicable: antenna, rebuilt, levels, faults), and every own script passed on the four layouts, the spare check and `test=collide` at seeds 1 to 60 included. The DEF, netlist, abstract, constraints and Liberty views of Releases 1.0, 1.1 and 2.0 equal those of their release run `release-3` byte for byte, and their SPEF and GDS differ only in date fields. The spare layout equals that of `spare-1` byte for byte. `signoff run --release` then passed on all four configurations. Later commits change only records and documents. Worst slack of the spare layout by corner and mode, from sign-off:

| Mode | Setup SS | Setup TT | Setup FF | Hold SS | Hold TT | Hold FF |
|---|---|---|---|---|---|---|
| func | +54.3 ps | +165.9 ps | +196.8 ps | +21.6 ps | +12.1 ps | +6.9 ps |
| shift | +4,884.8 ps | +4,885.4 ps | +4,890.3 ps | +20.4 ps | +12.1 ps | +6.9 ps |

| Item | Target | Release 2.0 grade (`cft_1200`) | Release 2.1 (`cft_1200_spare`) | Source |
|---|---|---|---|---|
| Core clock | 833 ps | 833 ps | 833 ps | sign-off sdc |
| Outline | die area 24,990 to 25,000 um2 (limits); the Release 1.0 slot | 128.952 x 193.860 um, 24,999 um2; ports, pins, pin order and outline unchanged against Release 1.0 | the same, and the same LEF as Release 1.0 byte for byte | sign-off goals and frozen |
| Setup, both modes, every corner | no negative slack | +56.8 ps worst (func, SS) | +54.3 ps worst (func, SS) | sign-off slack |
| Hold, both modes, every corner | no negative slack | +7.1 ps worst (FF) | +6.9 ps worst (FF) | sign-off slack |
| Setup by class at SS (func) | no negative slack | registers +56.8, register to SRAM +68.7, SRAM to register +63.8, port in +81.9, port out +99.2, payload +614.4 ps | registers +57.1, register to SRAM +59.2, SRAM to register +54.0, port in +81.1, port out +88.0, payload +613.7 ps | clock report (SRAM classes are estimates) |
| Vt mix | SLVT at most 32% of cells | 3.3% | 4.7% of 28,817 cells, and 4.7% of the 28,271 without spares | own checks |
| Header to verdict | at most 11 cycles | 9 | 9 | bench, `bench_max_latency_cycles` |
| Throughput | at least 600 M headers/s | 600.2 M headers/s | 600.2 M headers/s | bench, `throughput_mhps` |
| Clock insertion | at most 350 ps at every flop and SRAM clock pin | 343.1 ps (clk), 328.4 ps (hclk) at SS | 341.4 ps (clk, spare flops counted), 329.1 ps (hclk) at SS | clock report |
| Skew | at most 80 ps across flops and SRAM clock pins | 67.0 ps (clk), 1.6 ps (hclk) at SS | 58.7 ps (clk, spare flops counted), 1.3 ps (hclk) at SS | clock report (SRAM pins are estimates) |
| Edge arrivals | port and pass-through flops at 280 to 320 ps | 305.2 to 314.6 ps (clk), 307.6 to 309.2 ps (hclk) at SS | 306.3 to 314.9 ps (clk), 308.5 to 309.9 ps (hclk) at SS; spare flops, in no edge group, at 306.7 to 315.0 ps | clock report |
| Hold buffers | under 10% of cell area; grade budget 8% | 3,607 buffers, 6.00% of cell area | 3,482 buffers, 5.74% of cell area, 5.81% without spares | own checks, hold report |
| Static IR drop | at most 3% per rail, SRAMs at 3.4 and 2.3 mW | 1.70% (VDD), 2.39% (VSS) | 1.53% (VDD), 2.55% (VSS) | sign-off ir (SRAM power is an estimate) |
| Power at TT | figure only | 131.8 mW | 132.2 mW | sign-off power, workload run |
| Size | 60,000 cells (limits) | 28,573 placed, 21,495 synthesized | 28,271 placed and 630 spare cells (61.2 um2) apart, 21,495 synthesized | sign-off size, own checks |
| Spare clusters | about 40 on a grid over the band less the macros; every cell of the band within 20 um of one; each spare within 1 um of its place | none | 42 clusters of 15 cells on 7 by 6 tiles of 18.1 by 17.8 um; worst cell 12.6 um from its cluster; every spare at 0.000 um from its place | spare check |
| `test=collide` at seeds 1 to 60 | no miss at 833 and 943 ps | seeds 11, 22, 54 (833 ps) and 34, 40 (943 ps) miss | no miss | `make spare-collide-seeds` |

The own checks count no tie cells, so their 28,817 cells hold 546 of the 630 spares. The spares are not logic added to reach a size: they serve a later fix, and the size figures count them apart. How a metal-only fix may use them, and the table of clusters with their places and tie nets, are in the integration notes (Gannett-CFT integration notes, Spare cells).

## Release 2.0

Release 2.0 adds the 1.2 GHz grade `cft_1200`: the function of Release 1.1 with `clk` at 833 ps, which carries 600.2 M headers/s, above the 595.2 M of 400GbE at 64-byte frames. It keeps the cycle behaviour of Release 1.1 at every port and register, and the outline, pins, pin order, macro rows and layers of Release 1.0, so the chip's floorplan does not change. Its sources are the Release 1.1 sources with one bench patch of the grade (grade/bench.patch), which only adds the AHB access-time check at 833 ps. No RTL was changed. The grade has its own function-mode constraints (constraints/cft_1200_func.sdc), its own layout settings for the clock tree (grade/layout_settings.tcl), and builds from the Release 1.0 floorplan under build/cft_1200/ (run record 1.2 GHz grade). Releases 1.0 and 1.1 still rebuild byte for byte and sign off as before.

Figures come from the release run of Release 2.0 (`release-3` in runs/runs.rst): a fresh clone of commit c3efcf1 with an empty build folder, where `make signoff` rebuilt Releases 1.0 and 1.1, signed them off, built the grade and signed it off, with SIGNOFF PASS on `cft` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults), `cft_eco1` (30 passed; not applicable: antenna, rebuilt, levels, faults) and `cft_1200` (30 passed; not applicable: antenna, rebuilt, levels, faults), and every own script passed on the three layouts. The DEF, netlist, abstract, constraints and Liberty views of Releases 1.0 and 1.1 equal those of their release run `release-2` byte for byte, and their SPEF and GDS differ only in the date fields of their headers. `signoff run --release` then passed on all three configurations. The grade's layout of that run equals `grade-4` byte for byte. Later commits change only records and documents.

| Item | Target | Release 1.1 (`cft_eco1`) | Release 2.0 grade (`cft_1200`) | Source |
|---|---|---|---|---|
| Core clock | 943 ps; grade 833 ps | 943 ps | 833 ps | sign-off sdc |
| Outline | 1.5 times as tall as wide, 52% starting utilization; die area 24,990 to 25,000 um2 (limits); grade in the Release 1.0 slot | 128.952 x 193.860 um die, 24,999 um2, 51.8% at the floorplan | the same; ports, pins, pin order and outline unchanged against Release 1.0 | sign-off goals and frozen, own checks |
| Layers | signals M1 to M7, pins M4 to M7, power M8 and M9 | signals on M2 to M7, pins on M4 to M7, straps on M8 and M9 | the same | sign-off routing, floorplan check |
| Setup, both modes, every corner | no negative slack | +103.8 ps worst (func, SS) | +56.8 ps worst (func, SS) | sign-off slack |
| Hold, both modes, every corner | no negative slack | +4.8 ps worst (FF, both modes) | +7.1 ps worst (FF, both modes) | sign-off slack |
| Setup by class at SS (func) | no negative slack | registers +103.8, register to SRAM +124.0, SRAM to register +125.7, port in +190.0, port out +186.9, payload +725.6 ps | registers +56.8, register to SRAM +68.7, SRAM to register +63.8, port in +81.9, port out +99.2, payload +614.4 ps | clock report |
| Vt mix | SLVT at most 32% of cells | 1.9% | 3.3% | own checks |
| Header to verdict | at most 11 cycles | 9 | 9 | bench, `bench_max_latency_cycles` |
| Throughput | at least 530 M headers/s; grade 600 | 530.2 M headers/s (500 headers per 1,000 cycles) | 600.2 M headers/s (500 per 1,000 cycles) | bench, `throughput_mhps` |
| Clock insertion | at most 350 ps at every flop and SRAM clock pin | 337.5 ps (clk), 333.9 ps (hclk) at SS | 343.1 ps (clk), 328.4 ps (hclk) at SS | clock report |
| Skew | at most 80 ps across flops and SRAM clock pins | 58.6 ps (clk), 0.9 ps (hclk) at SS | 67.0 ps (clk), 1.6 ps (hclk) at SS; 57.8 ps (clk) at FF | clock report (SRAM pins are estimates) |
| Edge arrivals | port and pass-through flops at 280 to 320 ps | 304.3 to 310.9 ps (clk), 313.7 to 314.5 ps (hclk) at SS | 305.2 to 314.6 ps (clk), 307.6 to 309.2 ps (hclk) at SS | clock report |
| Hold buffers | under 10% of cell area; grade budget 8% | 3,725 buffers, 6.15% of cell area | 3,607 buffers, 6.00% of cell area | own checks, hold report |
| Static IR drop | at most 3% per rail, SRAMs at 3.0 and 2.0 mW; grade 3.4 and 2.3 mW | 1.14% (VDD), 1.90% (VSS) | 1.70% (VDD), 2.39% (VSS) | sign-off ir (SRAM power is an estimate) |
| Power at TT | figure only | 116.7 mW | 131.8 mW | sign-off power, workload run |
| Size | 60,000 cells (limits) | 28,043 placed, 21,351 synthesized | 28,573 placed, 21,495 synthesized | sign-off size and placement |

The SRAM views have a typical corner only, so every figure that rests on them is an estimate. The hand-off views of each release and what differs for the chip are in doc/integration.rst.

## Release 1.1

Release 1.1 changes one function: a NO_BACKEND verdict carries the decode fields and the tuple set in bits 32:0 (Gannett-CFT interface, Verdict port), where Release 1.0 gives zeros. It was made as an ECO on the routed database of Release 1.0, as a change after hand-off is made. The RTL, model and bench changes are patches in eco/ that make applies to a copy under build/, and eco/eco1.tcl edits the released layout: two gates placed in fill beside the verdict logic, 33 pins moved to the new gate, seven nets routed again and nothing else moved (run record Release 1.1 ECO). Its frozen figures against the targets of signoff/cft_eco1.toml:

| Item | Target | Release 1.1 | Source |
|---|---|---|---|
| Cells added | at most 4 | 2 | sign-off frozen |
| Cells removed, resized, moved | at most 13, 0, 0 | 0, 0, 0 | sign-off frozen |
| Nets rerouted | at most 7 (the nets whose pins change) | 7 | sign-off frozen |
| Kept from Release 1.0 | ports, pins, pin order, outline, clock tree, placement | all kept | sign-off frozen |

The targets of 4 added and 13 removed count the fillers beside and under the new gates, but the frozen figures leave fillers out, so they allowed two and thirteen more cells than the change needed (run record Release 1.1 ECO). Every other figure of Release 1.1 is in the table above, and those of Release 1.0 equal them but for the ECO's two cells.

## Status

Closed in Release 2.2:

- The metal-only ECO `cft_1200_eco1` signs off at 833 ps on the spare layout, with 0 cells added, removed, resized or moved and 7 nets rerouted, and its frozen check holds base layers, ports, pins, pin order, outline and clock tree against the Release 2.1 DEF. Every own script passes on it: the clock report at SS, TT and FF in function mode and FF in shift mode, own checks, the hold-buffer report, scan shift through all 16 chains, the four-state reset simulation, equivalence of the routed netlist to the patched RTL, and the spare check with the list of the two spares in use.
- A hashed NO_BACKEND verdict carries its backend-map index in bits 44:36 (it did not up to Release 2.1).
- The spare check takes a list of used spares and reads the database, so it also holds `dont_touch` on every tie net and unused spare; it fails on a spare used but not listed and on a tie net without `dont_touch` (`make spare-check-used-bad`, in CI). It now reads the database on the spare layout too.
- The hand-off views were read back on the spare layout and on the ECO layout (results under Open).

Closed in Release 2.1:

- The spare layout `cft_1200_spare` signs off at 833 ps in the Release 1.0 slot, with the grade's limits and its frozen check of ports, pins, pin order and outline, and every own script passes on it: the clock report at SS, TT and FF in function mode and FF in shift mode (spare flops counted in insertion and skew, in no edge group), own checks, the hold-buffer report, scan shift through all 16 chains (the spare flops listed as unscanned with their reason), the four-state reset simulation, the equivalence of the routed netlist to the grade's RTL, and the spare check.
- The tree's padding is chosen by the predicted routed edge flops and insertion (review finding S1), and Release 2.0 still rebuilds byte for byte from its own settings.
- The spare check fails on a layout with a spare moved by 1.5 um and on one with a missing delay cell (`make spare-check-bad`, in CI), and the scan simulation fails on a flop off the chains without a reason.
- The Release 2.1 bench reaches the access-time window right after a core access in the sign-off run `test=ahb`, which fails on a faulty bridge (`make spare-bench-bad`, in CI), and `test=collide` reaches its intended case at seeds 1 to 60 at 833 and 943 ps. Release 2.0 keeps its own bench.

Closed in Release 2.0:

- The grade `cft_1200` signs off at 833 ps in the Release 1.0 slot: SIGNOFF PASS with its frozen check of ports, pins, pin order and outline against the Release 1.0 DEF, and every own script passes on its layout (clock report at SS, TT and FF in function mode and FF in shift mode, own checks, hold-buffer report, scan shift through all 16 chains, four-state reset simulation, and our equivalence run of the routed netlist against the grade's RTL).
- The register class, which missed by 6.2 ps when the Release 1.0 layout was timed at 833 ps, closes at +56.8 ps by synthesis and placement at 833 ps. No RTL change, no counter change and no SLVT beyond repair's own choice (3.3% of cells) was needed.
- The grade's bench adds the AHB access-time check at 833 ps, with windows derived from the bridge's handshake, and the check fails on two faulty RTL changes (`make grade-bench-bad`).
- The grade's floorplan fixes the kept pins (the placer let placed pins float and drew port cells away from them) and its clock tree takes its own aim, which puts the edge flops at 305.2 to 314.6 ps at SS (run record 1.2 GHz grade).
- Every .rst file parses at warning level, and CI checks it.

Closed in Releases 1.0 and 1.1 and still so: sign-off at the limits fixed at RTL freeze (tb/pending is empty), hold closed at its cause, the clock report's checks of every clock pin, NO_BACKEND verdicts with bits 32:0, and the ECO as a scripted stage on the released database.

Open, with the best figure and cause:

- The timing views state the hold of a rising `hsel` stricter than the routed timing: 8.5 to 14.3 ps in Releases 1.0 and 1.1 (174 of 177 read-back items match), and 3.7 ps at TT and 4.3 ps at FF in the grade (175 of 177). On the spare layout and the ECO layout the setup and hold of `hsel` at SS and TT are 2.4 to 4.9 ps stricter in the views (170 of 177). The layout tool's timer, which writes the views, and OpenSTA treat the wire of that input net differently. The error is on the safe side, so the views stay as they are and `make read-back` stays out of `make signoff`.
- The global route leaves one gcell edge over its adjusted capacity in Releases 1.0, 1.1 and 2.1 and two in the grade, with free tracks, beside the backend macros (`u_ram_b1`, and in the grade also `u_ram_b0`), where payload outputs cross them. Every detailed route is clean. The pins behind the backend macros are the cause, and the frozen outline has no room to move the macros.
- Two mutants survive the bench (the bridge's request guard on `core_ready`, and the load enable of the verdict's setting field), within the bars (29 of 30 and 19 of 20 caught), on every RTL. doc/verification.rst says why no test at the ports shows them.
- In the locked bench, which Releases 1.0 to 2.1 keep, every valid server ID is 0: the simulator that sign-off runs the bench in returns the value that a variable held before a loop inside a class method that calls another class method, so `pick_sid_valid` returns 0 at every call (73,832 picks in the twelve Release 2.2 runs), and `stop_traffic` does not wait for the traffic loop (tests/cases/simulator_do_while.sv shows the fault). Decoded flows, migrations, the random IDs of `test=decode` and the map words rewritten during traffic therefore all use backend-map entry 0 in those releases. The Release 2.2 bench mends both in its copy and then draws all 502 valid IDs, and with the same change the Release 1.0 and 2.2 benches pass every run (Gannett-CFT verification, Server IDs under the simulator).
- The locked bench, which Releases 1.0 to 2.0 keep, still misses the intended case of `test=collide` at some seeds other than sign-off's (34 and 40 at 943 ps, 11, 22 and 54 at 833 ps, of seeds 1 to 60), and none of its runs reaches the access-time window right after a core access. The Release 2.1 bench fixes both. The cause of the misses lies in the stimulus, not in the design.
- The spare layout's tree came out later than its tree step predicted: edge flops at 306.3 to 314.9 ps against 303.1 to 307.8 ps, and an insertion of 341.4 ps against 334.2 ps, so its smallest margin is 5.1 ps to the top of the window, not 12.2 ps. One delay buffer moves every arrival by 22 ps, and five would have put the edge flops near 280 ps, so no padding does better.
- Releases 1.1 to 2.1 keep their function, in which a hashed NO_BACKEND verdict does not carry its backend-map index (bits 44:36 stay zero), so with those releases the slow path hashes the connection ID itself.
- The frozen table of Release 2.2 names no layer. Sign-off's frozen check counts a V1 landing on a cell pin as a change of M1, and every new or cut connection needs one, so the table could not name M1 (its seven lines are in the run record). The DEF comparison of `make metal-eco-layers` shows that no M1 wire changed.
- Hold at FF has 4.8 ps of slack in Releases 1.0 and 1.1, 7.1 ps in the grade and 6.9 ps in the spare layout and its ECO, and the SRAM clock leads are figures on the macros' typical-only view, so they are estimates. Flat timing at the chip may read hold inside the block a few ps worse than the block alone.
- The `clk` insertion at SS is 343.1 ps in the grade and 341.4 ps in the spare layout, 6.9 and 8.6 ps inside the limit of 350 ps.
- The register map gives the tick of `TICK` at reset as 0.25 s, which holds at 943 ps. The grade's section of the interface gives 0.221 s at 833 ps and the value for 0.25 s.
- The functional limits that the specification states stand: IPv6 connection IDs that end beyond frame byte 75 get TRUNCATED, a false 27-bit tag hit is taken as a migration, and the age sweep of a bank stops while every header reads that bank.

RTL freeze: the RTL of Release 1.0 is frozen at commit d10819a, the last change to rtl/. Release 1.1 changes it only through eco/rtl.patch, Releases 2.0 and 2.1 not at all, and Release 2.2 only through metal_eco/rtl.patch.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: the document check and its bad case; the function checks (lock, design, bench, coverage, mutants) of Releases 1.0 to 2.2, and the grade's bench on its two faulty RTL changes; the Release 1.0 flow through placement with the floorplan checks, equivalence of the placed netlist and the early sign-off; then the same for the grade from the Release 1.0 floorplan, and for the spare layout with its bench on faulty RTL, the spare check and its bad layouts and databases; and the function checks of the metal-only ECO with its bench on the Release 2.1 RTL. In a fresh clone of commit 472052f with an empty HOME, its 30 steps passed in 13.9 minutes (14.7 at the release commit 572de0f, with the release run working beside it). |
| `make gds views` | The flow to the routed database, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, under build/cft/ |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cft.toml` and the project's own checks (clock report, own checks, hold-buffer report, scan shift simulation, four-state reset simulation); then the Release 1.1 ECO, `signoff run signoff/cft_eco1.toml` and the same checks on its layout; then the grade, `signoff run signoff/cft_1200.toml` and the same checks with the equivalence of its routed netlist; then the spare layout, `signoff run signoff/cft_1200_spare.toml`, the same checks with the spare check, and `test=collide` at seeds 1 to 60; then the metal-only ECO, `signoff run signoff/cft_1200_eco1.toml` and the same checks with the spare check on its list of used spares |
| `make eco1-views`, `make eco1-checks` | The ECO's patched sources, resynthesis, layout ECO, extraction, GDS and views under build/cft/eco1/, and the own checks on its layout with the equivalence of its netlist to the patched RTL |
| `make grade-views`, `make grade-checks` | The grade's patched sources, flow and views under build/cft_1200/, and the own checks on its layout with the equivalence of its routed netlist to the grade's RTL |
| `make spare-views`, `make spare-checks` | The spare layout's sources, flow and views under build/cft_1200_spare/, and the own checks on its layout with the spare check and the equivalence of its routed netlist to the grade's RTL |
| `make metal-eco-views`, `make metal-eco-checks` | The metal-only ECO's patched sources, resynthesis, layout ECO on the Release 2.1 database, extraction, GDS and views under build/cft_1200_spare/metal_eco/, and the own checks on its layout with the spare check on its database and the equivalence of its routed netlist to the patched RTL |
| `make metal-eco-table`, `make metal-eco-layers`, `make metal-eco-picture`, `make spare-stage-read-back`, `make metal-eco-read-back` | The spare table with the spares in use (doc/spare_table.rst), the wiring changed against Release 2.1 layer by layer, runs/metal_eco_nets.png, and the views of the spare and ECO layouts read back |
| `make spare-collide-seeds`, `make spare-table`, `make spare-map` | `test=collide` at seeds 1 to 60 at 833 and 943 ps with the Release 2.1 bench; the spare table of the integration notes (doc/spare_table.rst) and runs/spare_clusters.png from the final DEF |
| `make grade-baseline` | The Release 1.0 layout timed against the grade's constraints, by path class and with its worst paths |
| `make read-back`, `make pin-table` | The hand-off views read back against the routed design, and the pin, strap and scan tables of the integration notes |
| `make own-script-tests`, `make grade-bench-bad`, `make spare-bench-bad`, `make spare-check-bad`, `make spare-check-used-bad`, `make metal-eco-bench-bad`, `make docs-check-bad` | Each own check run on its bad case in tests/cases, which it must fail |
| `make picture-routed`, `make grade-picture`, `make spare-picture` | doc/layout.png and runs/layout_routed.png from the final DEF (OpenROAD and ImageMagick), runs/layout_cft_1200_routed.png from the grade's and runs/layout_cft_1200_spare_routed.png from the spare layout's |

The project needs the machine's `signoff` command, which alone decides sign-off (only `SIGNOFF PASS` counts), and the synthesis, layout, simulation and equivalence tools that tools/README.rst names, with OpenROAD, Verilator, KLayout, docutils, ImageMagick (pictures only) and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | The plan (specification), the interface note, the design review, integration notes, verification |
| rtl/ | The RTL, one module per file |
| model/, tb/ | The reference model, the self-checking testbench and the pending list |
| constraints/ | SDC for the `func` and `shift` modes, and the grade's `func` SDC at 833 ps |
| flow/ | Layout scripts by stage |
| eco/ | The Release 1.1 ECO: RTL, model and bench patches, its design description, the layout script and its make rules |
| grade/ | The 1.2 GHz grade: its design description, bench patch, layout settings and make rules |
| spare/ | The spare layout of Release 2.1: its design description, bench patch, layout settings and make rules |
| metal_eco/ | The metal-only ECO of Release 2.2: RTL, model and bench patches, its design description, the edit, route, splice and timing scripts, and its make rules |
| tools/ | Tool commands, the synthesis script and tool notes |
| scripts/ | The project's own checks and helpers |
| signoff/ | Sign-off configurations and locked limits |
| runs/ | The table of runs, the sign-off record and a record of each run that decided something |
| tests/cases/ | Inputs that the project's own checks are seen to fail on |
