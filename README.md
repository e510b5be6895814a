# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, at 1.06 GHz with 18 SRAM macros.

<img src="doc/layout.png" width="300" alt="Floorplan of cft: macro rows, logic band, pin edges and clock tree">

The picture is the routed design of the release run, drawn as a plan: the SRAM rows along the north and south edges (tuple pairs west, session pairs east, named where the macro is wide enough), the two backend macros at the east end of the logic band, the placed cells, the clock tree wiring and the pins (header and payload in on the west edge, payload out and verdict on the east edge, AHB and clocks north, scan south). runs/layout_routed.png shows the signal wiring too.

## Release 1.0

Figures come from the release run (`release-1` in runs/runs.rst): a fresh clone of commit 0055026 with an empty build folder, where `make signoff` rebuilt the block to GDS and views and gave SIGNOFF PASS (29 passed, the record check included; not applicable: frozen, antenna, rebuilt, levels, faults), every own script passed, and `signoff run signoff/cft.toml --release` then gave SIGNOFF PASS too. Later commits change only records and documents. The clock report and own checks are the project's scripts in scripts/. The SRAM views have a typical corner only, so every figure that rests on them is an estimate. The hand-off views and how to use them are in doc/integration.rst.

| Item | Target | Result | Source |
|---|---|---|---|
| Outline | 1.5 times as tall as wide, 52% starting utilization; die area 24,990 to 25,000 um2 (limits) | 128.952 x 193.860 um die, 24,999 um2, aspect 1.503, 51.8% at the floorplan | sign-off goals, own checks, floorplan check |
| Layers | signals M1 to M7, pins M4 to M7, power M8 and M9 | signals on M2 to M7, pins on M4 to M7, straps on M8 and M9 | sign-off routing, floorplan check |
| Setup, both modes, every corner | no negative slack | +103.8 ps worst (func, SS) | sign-off slack |
| Hold, both modes, every corner | no negative slack | +4.8 ps worst (FF, both modes) | sign-off slack |
| Vt mix | SLVT at most 32% of cells | 1.9% | own checks |
| Header to verdict | at most 11 cycles | 9 | bench, `bench_max_latency_cycles` |
| Throughput | at least 530 M headers/s | 530.2 M headers/s (500 headers per 1,000 cycles) | bench, `throughput_mhps` |
| Clock insertion | at most 350 ps at every flop and SRAM clock pin | 337.5 ps (clk), 333.9 ps (hclk) at SS | clock report |
| Skew | at most 80 ps across flops and SRAM clock pins | 58.6 ps (clk), 0.9 ps (hclk) at SS; 51.4 ps (clk) at FF | clock report (SRAM pins are estimates) |
| Edge arrivals | port and pass-through flops at 280 to 320 ps | 304.3 to 310.9 ps (clk), 313.7 to 314.5 ps (hclk) at SS | clock report |
| Hold buffers | under 10% of cell area | 3,725 buffers, 6.15% of cell area | own checks, hold report |
| Static IR drop | at most 3% per rail | 1.14% (VDD), 1.90% (VSS) | sign-off ir (SRAM power is an estimate) |
| Size | 60,000 cells (limits), twice the corrected plan of about 30,000 | 28,041 placed cells, 21,382 synthesized | sign-off size and placement, run record Sizing |

The placed size is about 30,000 cells, not the 48,000 of the first estimate. The full design, every unit and all 18 macros, is that size, and the plan corrects its estimate to match rather than padding the design. `FEISTEL_UNROLL` is 2, the nearer of its two values.

## Status

Closed in this release:

- Sign-off at the limits fixed at RTL freeze (60,000 cells, the die-area goal). signoff/pending is empty.
- Hold closed at its cause (run record Hold closure and routing congestion). The layout tool's extractor gave 17% more capacitance a net than sign-off's, so the ECO carried an 8 ps margin everywhere. The flow now times the ECO and the hand-off on OpenROAD's extraction, which equals sign-off's, with a 2 ps margin, and hold repair leaves out the least efficient delay cell. Hold buffers fell from 6,074 (8.31% of cell area) to 3,725 (6.15%).
- The clock report counts every flop and SRAM clock pin and fails on one without an arrival, gives SS, TT and FF, and hold by path class at FF in both modes. The clock stage stops on a pin without an arrival too.
- The hand-off views are read back against the routed design (`make read-back`, run record Hand-off views read back) and the integration notes give the views, pins, budgets, clocks, resets, scan, power and placement rules.

Open, with the best figure and cause:

- The timing views state the hold of a rising `hsel` 9 to 14 ps stricter than the routed timing (SS +14.3, TT +10.5, FF +8.5 ps), and a few other AHB input arcs by less. The layout tool's timer, which writes the views, and OpenSTA treat the wire of that input net differently. The error is on the safe side. A slow view written by OpenSTA instead missed every arc compared, by up to 25 ps and on both sides, so the views stay as they are and `make read-back` stays out of `make signoff`.
- The global route leaves one gcell edge over its adjusted capacity, with free tracks, where payload outputs cross the backend macro `u_ram_b1` on M6. The detailed route is clean. The pins behind the backend macros are the cause, and the frozen outline has no room to move the macros.
- Two mutants survive the bench (the bridge's request guard on `core_ready`, and the load enable of the verdict's setting field), within the bars (29 of 30 and 19 of 20 caught). doc/verification.rst says why no test at the ports shows them.
- Hold at FF has 4.8 ps of slack, and the SRAM clock leads at FF are 12.3 to 46.2 ps, all on the macros' typical-only view, so they are estimates. Flat timing at the chip may read hold inside the block a few ps worse than the block alone.
- The functional limits that the specification states stand: IPv6 connection IDs that end beyond frame byte 75 get TRUNCATED, a false 27-bit tag hit is taken as a migration, and the age sweep of a bank stops while every header reads that bank.

RTL freeze: the RTL is frozen at commit d10819a, the last change to rtl/, which the release run was built from. After it, an RTL change needs a reason from a report, a review or a failing test.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: the function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan checks, equivalence of the placed netlist and the early sign-off. `.ci/run` calls it. |
| `make gds views` | The flow to the routed database, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, under build/cft/ |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cft.toml` and the project's own checks (clock report, own checks, hold-buffer report, scan shift simulation, four-state reset simulation) |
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
| tools/ | Tool commands, the synthesis script and tool notes |
| scripts/ | The project's own checks and helpers |
| signoff/ | Sign-off configuration, locked limits and the pending list |
| runs/ | The table of runs, the sign-off record and a record of each run that decided something |
| tests/cases/ | Inputs that the project's own checks are seen to fail on |
