# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, with 18 SRAM macros. Releases 1.0 and 1.1 run at 1.06 GHz, and Release 2.0 is a 1.2 GHz grade in the same slot. The chip takes Release 2.1, which is that grade with spare cells for a metal-only fix, and Release 2.2 makes a first metal-only fix on those spares.

<img src="runs/layout_cft_1200_spare_routed.png" width="300" alt="Routed layout of cft_1200_spare: SRAM rows north and south, logic band, pins on the west and east edges">

The picture is the routed layout of run `spare-1` (Release 2.1), which Release 2.2 keeps except for the wiring of seven nets.

## Targets and results

The Release 2.1/2.2 figures come from the release run `release-4` (commit 8c2ad31). The release run of Release 2.2, `release-5` (commit 572de0f), gives the same worst slack, and only setup at TT moves (+166.6 ps against +165.9 ps). Figures that rest on the typical-only SRAM views are estimates. Release 3.0 (`cft_1200_compact`) will put the function of Release 2.2 into the slot of the next chip, which is 10% smaller. It is not built yet.

| Item | Target | Release 2.1/2.2 (Release 1.0 slot) | Release 3.0 (compact slot) | Measured by |
|---|---|---|---|---|
| Core clock | 833 ps | 833 ps | not built yet | sign-off sdc |
| Outline | the die of the slot that the chip fixes (Release 1.0 slot: 24,990 to 25,000 um2) | 128.952 x 193.860 um, 24,999 um2, LEF of Release 1.0 | not built yet | sign-off goals and frozen |
| Setup, every mode and corner | no negative slack | +54.3 ps (func, SS) | not built yet | sign-off slack |
| Hold, every mode and corner | no negative slack | +6.9 ps (FF) | not built yet | sign-off slack |
| Vt mix | SLVT at most 32% of cells | 4.7% of 28,817 cells | not built yet | own checks |
| Header to verdict | at most 11 cycles | 9 | not built yet | bench (`bench_max_latency_cycles`) |
| Throughput | at least 600 M headers/s | 600.2 M headers/s | not built yet | bench (`throughput_mhps`) |
| Clock insertion | at most 350 ps | 341.4 ps (clk), 329.1 ps (hclk) at SS | not built yet | clock report |
| Skew | at most 80 ps | 58.7 ps (clk), 1.3 ps (hclk) at SS | not built yet | clock report |
| Edge arrivals | 280 to 320 ps | 306.3 to 314.9 ps (clk), 308.5 to 309.9 ps (hclk) at SS | not built yet | clock report |
| Hold buffers | under 10% of cell area (grade budget 8%) | 3,482 buffers, 5.74% of cell area | not built yet | own checks, hold report |
| Static IR drop | at most 3% per rail | 1.53% (VDD), 2.55% (VSS) | not built yet | sign-off ir |
| Power at TT | figure only | 132.2 mW | not built yet | sign-off power |
| Size | 60,000 cells | 28,271 placed and 630 spare cells apart, 21,495 synthesized | not built yet | sign-off size |
| Spare clusters | every band cell within 20 um of one | 42 clusters of 15 cells, worst cell 12.6 um | not built yet | spare check |

## Status

The design is signed off. In the release run of Release 2.2, `make signoff` gave SIGNOFF PASS on all five configurations and every own script passed, and Releases 1.0 to 2.1 rebuilt byte for byte. Closed:

- Release 2.2 (`cft_1200_eco1`, `release-5`, commit 572de0f) changes 0 cells and reroutes 7 nets, and a hashed NO_BACKEND verdict now carries its backend-map index in bits 44:36.
- Release 2.1 (`cft_1200_spare`, `release-4`, commit 8c2ad31) holds 42 spare clusters, and its bench reaches `test=collide` at seeds 1 to 60.
- Release 2.0 (`cft_1200`, `release-3`, commit c3efcf1) closes 833 ps at +56.8 ps without an RTL change.
- Release 1.1 (`cft_eco1`, `release-2`, commit 2113a59) is a scripted ECO on the routed database of Release 1.0 (`release-1`, commit 0055026), and its NO_BACKEND verdicts carry bits 32:0.
- The RTL of Release 1.0 is frozen at commit d10819a, and later releases change it only through patches.

Open items, each with its best figure and cause:

- The timing views state `hsel` 2.4 to 4.9 ps stricter than the routed timing on the spare and ECO layouts (170 of 177 items match). The error is on the safe side, so `make read-back` stays out of `make signoff`.
- One gcell edge beside `u_ram_b1` is over its adjusted capacity after global route, because payload outputs cross the backend macros. Every detailed route is clean.
- Two mutants survive the bench (29 of 30 and 19 of 20 caught, within the bars).
- In the locked bench of Releases 1.0 to 2.1 every valid server ID is 0, because the simulator breaks a loop inside a class method. The Release 2.2 bench mends it.
- The locked bench of Releases 1.0 to 2.0 misses `test=collide` at some seeds. The Release 2.1 bench fixes it.
- The edge flops of the spare layout leave 5.1 ps to the top of the window, not the predicted 12.2 ps.
- Releases 1.1 to 2.1 leave bits 44:36 of a hashed NO_BACKEND verdict zero.
- The frozen table of Release 2.2 names no layer, as a V1 landing counts as M1. The DEF comparison shows no M1 wire changed.
- Hold at FF has 6.9 ps of slack, and the SRAM clock leads in it are estimates. Flat timing at the chip may read it a few ps worse.
- The `clk` insertion at SS is 341.4 ps, 8.6 ps inside the limit.
- The reset tick of `TICK` is 0.25 s at 943 ps and 0.221 s at 833 ps.
- The functional limits of the specification stand (TRUNCATED past frame byte 75, false tag hits, the age sweep).

## Building and testing

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | Document check, function checks of every release, each flow through placement with its floorplan and equivalence checks and the early sign-off. Its 30 steps passed in 13.9 minutes from a fresh clone of commit 472052f. |
| `make gds views` | Routed database, GDS, LEF, Liberty, netlist, SPEF and SDC under build/cft/ |
| `make spare-views`, `make metal-eco-views` | The same for Release 2.1 and Release 2.2 |
| `make signoff` | Every release from a clean checkout to GDS, with `signoff run` and the own scripts on each |
| `make docs-check` | Parses every .rst file at warning level |

The project needs the installed `signoff` command, which alone decides sign-off (only `SIGNOFF PASS` counts). Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout, docutils, ImageMagick (pictures only) and the ASAP7 platform of OpenROAD-flow-scripts.

## Release history

[doc/releases.rst](doc/releases.rst) holds every release with its frozen tables and figures, the full status, all make targets and the layout of the repository. The plan, interface, integration notes, verification and design review are in doc/, and the run records are in runs/.
