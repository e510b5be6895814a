# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, at 1.06 GHz with 18 SRAM macros.

<img src="doc/layout.png" width="300" alt="Floorplan of cft: macro rows, logic band, pin edges and clock tree">

The picture is the routed design of the Release 1.0 run, drawn as a plan (the ECO of Release 1.1 adds two cells and changes nothing that it shows): the SRAM rows along the north and south edges (tuple pairs west, session pairs east, named where the macro is wide enough), the two backend macros at the east end of the logic band, the placed cells, the clock tree wiring and the pins (header and payload in on the west edge, payload out and verdict on the east edge, AHB and clocks north, scan south). runs/layout_routed.png shows the signal wiring too.

## Release 1.1

Release 1.1 changes one function: a NO_BACKEND verdict carries the decode fields and the tuple set in bits 32:0 (Gannett-CFT interface, Verdict port), where Release 1.0 gives zeros. It was made as an ECO on the routed database of Release 1.0, as a change after hand-off is made. The RTL, model and bench changes are patches in eco/ that make applies to a copy under build/, and eco/eco1.tcl edits the released layout: two gates placed in fill beside the verdict logic, 33 pins moved to the new gate, seven nets routed again and nothing else moved (run record Release 1.1 ECO). `make` still rebuilds the Release 1.0 database byte for byte, and signoff/cft.toml still signs it off.

Figures come from the release run of Release 1.1 (`release-2` in runs/runs.rst): a fresh clone of commit 2113a59 with an empty build folder, where `make signoff` rebuilt Release 1.0 byte for byte as released, signed it off, applied the ECO and signed that off, with SIGNOFF PASS on both configurations, `cft` (29 passed; not applicable: frozen, antenna, rebuilt, levels, faults) and `cft_eco1` (30 passed; not applicable: antenna, rebuilt, levels, faults), and every own script passed on both layouts. `signoff run --release` then passed on both configurations too. Later commits change only records and documents. The clock report and own checks are the project's scripts in scripts/. The SRAM views have a typical corner only, so every figure that rests on them is an estimate. The hand-off views and what changed in them are in doc/integration.rst.

| Item | Target | Release 1.0 (`cft`) | Release 1.1 (`cft_eco1`) | Source |
|---|---|---|---|---|
| Outline | 1.5 times as tall as wide, 52% starting utilization; die area 24,990 to 25,000 um2 (limits) | 128.952 x 193.860 um die, 24,999 um2, 51.8% at the floorplan | unchanged (frozen) | sign-off goals and frozen, own checks |
| Layers | signals M1 to M7, pins M4 to M7, power M8 and M9 | signals on M2 to M7, pins on M4 to M7, straps on M8 and M9 | the same | sign-off routing, floorplan check |
| Setup, both modes, every corner | no negative slack | +103.8 ps worst (func, SS) | +103.8 ps | sign-off slack |
| Hold, both modes, every corner | no negative slack | +4.8 ps worst (FF, both modes) | +4.8 ps | sign-off slack |
| Vt mix | SLVT at most 32% of cells | 1.9% | 1.9% | own checks |
| Header to verdict | at most 11 cycles | 9 | 9 | bench, `bench_max_latency_cycles` |
| Throughput | at least 530 M headers/s | 530.2 M headers/s (500 headers per 1,000 cycles) | 530.2 M headers/s | bench, `throughput_mhps` |
| Clock insertion | at most 350 ps at every flop and SRAM clock pin | 337.5 ps (clk), 333.9 ps (hclk) at SS | the same | clock report |
| Skew | at most 80 ps across flops and SRAM clock pins | 58.6 ps (clk), 0.9 ps (hclk) at SS; 51.4 ps (clk) at FF | the same | clock report (SRAM pins are estimates) |
| Edge arrivals | port and pass-through flops at 280 to 320 ps | 304.3 to 310.9 ps (clk), 313.7 to 314.5 ps (hclk) at SS | the same | clock report |
| Hold buffers | under 10% of cell area | 3,725 buffers, 6.15% of cell area | the same | own checks, hold report |
| Static IR drop | at most 3% per rail | 1.14% (VDD), 1.90% (VSS) | the same | sign-off ir (SRAM power is an estimate) |
| Size | 60,000 cells (limits), twice the corrected plan of about 30,000 | 28,041 placed cells, 21,382 synthesized | 28,043 placed, 21,351 synthesized from the patched RTL | sign-off size and placement, run record Sizing |
| ECO: cells added | at most 4 (two gates, a filler sliver beside each) | | 2 | sign-off frozen |
| ECO: cells removed, resized, moved | at most 13 removed (fillers under the gates), none resized or moved | | 0, 0, 0 | sign-off frozen |
| ECO: nets rerouted | at most 7 (the nets whose pins change) | | 7 | sign-off frozen |
| ECO: kept from Release 1.0 | ports, pins, pin order, outline, clock tree, placement | | all kept | sign-off frozen |

The targets of the ECO were derived from the size of the change, before the sign-off command measured any frozen figure (run record Release 1.1 ECO). The placed size is about 30,000 cells, not the 48,000 of the first estimate. The full design, every unit and all 18 macros, is that size, and the plan corrects its estimate to match rather than padding the design. `FEISTEL_UNROLL` is 2, the nearer of its two values.

## Status

Closed in Release 1.1:

- NO_BACKEND verdicts carry bits 32:0. The specification, model and bench follow, and the bench checks every slow-path verdict's fields from the header alone, with a run (`test=no_backend`) that covers a decoded and a hashed backend-map index. The new checks fail on the Release 1.0 RTL (Gannett-CFT verification, Release 1.1).
- The ECO is a scripted stage on the released routed database. Sign-off's equivalence proves its netlist against the resynthesized patched RTL, our own equivalence run proves it against the patched RTL, and the frozen check holds ports, pins, pin order, outline, clock tree and placement, with every frozen figure within its target.
- The clock report gives setup by path class at SS beside hold by class at FF, and no class moved by more than 0.1 ps in the ECO.
- `make signoff` builds and signs off both levels, and CI runs the ECO's function checks too.

Closed in Release 1.0 and still so: sign-off at the limits fixed at RTL freeze (signoff/pending is empty), hold closed at its cause with 3,725 hold buffers (6.15% of cell area), the clock report's checks of every clock pin, and the hand-off views read back against the routed design.

Open, with the best figure and cause:

- The timing views state the hold of a rising `hsel` 9 to 14 ps stricter than the routed timing (SS +14.3, TT +10.5, FF +8.5 ps), and a few other AHB input arcs by less, in both releases. The layout tool's timer, which writes the views, and OpenSTA treat the wire of that input net differently. The error is on the safe side. A slow view written by OpenSTA instead missed every arc compared, by up to 25 ps and on both sides, so the views stay as they are and `make read-back` stays out of `make signoff`.
- The global route leaves one gcell edge over its adjusted capacity, with free tracks, where payload outputs cross the backend macro `u_ram_b1` on M6. The detailed route is clean. The pins behind the backend macros are the cause, and the frozen outline has no room to move the macros. The ECO left it as it was.
- Two mutants survive the bench (the bridge's request guard on `core_ready`, and the load enable of the verdict's setting field), within the bars (29 of 30 and 19 of 20 caught), on both RTLs. doc/verification.rst says why no test at the ports shows them. The draw placed no mutant in the ECO's gating, and five hand-made changes of it each failed the new run.
- A hashed NO_BACKEND verdict does not carry its backend-map index, since bits 44:36 stay zero as the change asks, so the slow path hashes the connection ID itself in that case.
- Hold at FF has 4.8 ps of slack, and the SRAM clock leads at FF are 12.3 to 46.2 ps, all on the macros' typical-only view, so they are estimates. Flat timing at the chip may read hold inside the block a few ps worse than the block alone.
- The functional limits that the specification states stand: IPv6 connection IDs that end beyond frame byte 75 get TRUNCATED, a false 27-bit tag hit is taken as a migration, and the age sweep of a bank stops while every header reads that bank.

RTL freeze: the RTL of Release 1.0 is frozen at commit d10819a, the last change to rtl/. Release 1.1 changes it only through eco/rtl.patch.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: the function checks (lock, design, bench, coverage, mutants) of both releases, the flow through placement, the floorplan checks, equivalence of the placed netlist and the early sign-off. `.ci/run` calls it. |
| `make gds views` | The flow to the routed database, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, under build/cft/ |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cft.toml` and the project's own checks (clock report, own checks, hold-buffer report, scan shift simulation, four-state reset simulation); then the Release 1.1 ECO, `signoff run signoff/cft_eco1.toml` and the same checks on its layout |
| `make eco1-views`, `make eco1-checks` | The ECO's patched sources, resynthesis, layout ECO, extraction, GDS and views under build/cft/eco1/, and the own checks on its layout with the equivalence of its netlist to the patched RTL |
| `make read-back`, `make pin-table` | The hand-off views read back against the routed design, and the pin, strap and scan tables of the integration notes |
| `make own-script-tests` | Each own script run on its bad case in tests/cases, which it must fail |
| `make picture-routed` | doc/layout.png and runs/layout_routed.png from the final DEF (OpenROAD and ImageMagick) |

The project needs the machine's `signoff` command, which alone decides sign-off (only `SIGNOFF PASS` counts), and the synthesis, layout, simulation and equivalence tools that tools/README.rst names, with OpenROAD, Verilator, KLayout, ImageMagick (pictures only) and the ASAP7 platform of OpenROAD-flow-scripts.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | The plan (specification), the interface note, the design review, integration notes, verification |
| rtl/ | The RTL, one module per file |
| model/, tb/ | The reference model and the self-checking testbench |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | Layout scripts by stage |
| eco/ | The Release 1.1 ECO: RTL, model and bench patches, its design description, the layout script and its make rules |
| tools/ | Tool commands, the synthesis script and tool notes |
| scripts/ | The project's own checks and helpers |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | The table of runs, the sign-off record and a record of each run that decided something |
| tests/cases/ | Inputs that the project's own checks are seen to fail on |
