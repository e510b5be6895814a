# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, with 18 SRAM macros. Releases 1.0 and 1.1 run at 1.06 GHz and Release 2.0 at 1.2 GHz in the same slot. The chip takes Release 2.1, that grade with spare cells, and Release 2.2 is a metal-only fix on them. Release 3.1 puts Release 2.2, with an age sweep that reads at every read edge, into the next chip's slot, 10% smaller, and replaces Release 3.0.

<img src="doc/floorplan_cft_1200_spare.png" width="300" alt="Floorplan of cft_1200_spare: tuple and session SRAM rows north and south, the backend pair on the east edge of the logic band, port groups on their edges">

The picture is the floorplan of Release 2.1, which Release 2.2 keeps, drawn from its final DEF in run `release-8`. That of Release 3.1 is [doc/floorplan_cft_1200_compact.png](doc/floorplan_cft_1200_compact.png), and the routed pictures are in runs/.

## Targets and results

Every figure in the table comes from run `release-8` (commit b879fc0), the release run of Release 3.1, which rebuilt every layout from a fresh clone and ran sign-off and the own scripts on each. Releases 1.0 to 2.2, whose sources did not change, gave every figure of their record again, and runs `spare-1`, `release-4` and `release-5` first recorded them. SRAM-based figures are estimates.

| Item | Target | Release 2.1/2.2 (Release 1.0 slot) | Release 3.1 (compact slot) | Measured by |
|---|---|---|---|---|
| Core clock | 833 ps | 833 ps | 833 ps | sign-off sdc |
| Outline | the die of the slot that the chip fixes (Release 1.0 slot: 24,990 to 25,000 um2) | 128.952 x 193.860 um, 24,999 um2, LEF of Release 1.0 | 122.256 x 183.600 um, 22,446 um2, the next chip's slot, 57.9% utilization at the floorplan | sign-off goals and frozen |
| Setup, every mode and corner | no negative slack | +54.3 ps (func, SS) | +49.6 ps (func, SS) | sign-off slack |
| Hold, every mode and corner | no negative slack | +6.9 ps (FF) | +6.4 ps (FF) | sign-off slack |
| Vt mix | SLVT at most 32% of cells | 4.7% of 28,817 cells | 5.6% of 28,456 cells | own checks |
| Header to verdict | at most 11 cycles | 9 | 9 | bench (`bench_max_latency_cycles`) |
| Throughput | at least 600 M headers/s | 600.2 M headers/s | 600.2 M headers/s | bench (`throughput_mhps`) |
| Clock insertion | at most 350 ps | 341.4 ps (clk), 329.1 ps (hclk) at SS | 316.4 ps (clk), 322.9 ps (hclk) at SS | clock report |
| Skew | at most 80 ps | 58.7 ps (clk), 1.3 ps (hclk) at SS | 55.4 ps (clk), 1.5 ps (hclk) at SS | clock report |
| Edge arrivals | 280 to 320 ps | 306.3 to 314.9 ps (clk), 308.5 to 309.9 ps (hclk) at SS | 282.3 to 293.4 ps (clk), 302.4 to 303.8 ps (hclk) at SS | clock report |
| Hold buffers | under 10% of cell area (grade budget 8%) | 3,482 buffers, 5.74% of cell area | 2,943 buffers, 4.90% of cell area | own checks, hold report |
| Static IR drop | at most 3% per rail | 1.53% (VDD), 2.55% (VSS) | 1.06% (VDD), 1.61% (VSS), M9 at 2.0 um per net | sign-off ir |
| Power at TT | figure only | 132.2 mW (2.1), 132.3 mW (2.2), 84% SRAM | 132.4 mW, 84% SRAM | sign-off power, [runs/power.rst](runs/power.rst) |
| Size | 60,000 cells | 28,271 placed and 546 spare cells apart, 21,495 (2.1) and 21,524 (2.2) synthesized | 28,001 placed and 455 spare cells apart, 21,696 synthesized | own checks, synthesis |
| Spare clusters | every band cell within 20 um of one | 42 clusters of 15 cells, worst cell 12.6 um | 35 clusters of 15 cells, worst cell 15.6 um | spare check |
| Pin order | the chip's bus order on each edge | Release 1.0's | 0 changes against Release 2.1 | sign-off frozen, floorplan check |
| Global route | no gcell edge over capacity | 1 edge over the adjusted capacity | 16 edges over the adjusted capacity, 18 tracks, free tracks left | route log |

## Status

The design is signed off. In run `release-8` (commit b879fc0), the release run of Release 3.1, `make signoff` from a fresh clone gave SIGNOFF PASS on all six configurations and every own script passed, and `signoff run --release` passed on `cft_1200_compact`. Releases 1.0 to 2.2, whose sources did not change, gave every figure of runs/signoff.csv again, and their `--release` passes of `release-6` stand. Closed:

- Release 3.1 (`cft_1200_compact`, `release-8`, commit b879fc0) mends the age sweep: it reads the session table at every read edge, so a full-rate stream whose headers read the two banks in turn no longer leaves one bank unswept, where an idle session came back as a hit once its age wrapped. Its bench fails on the Release 3.0 RTL with that stream (`make compact-bench-bad`, in CI). The layout was built again from synthesis with the settings of Release 3.0 and keeps its outline, pins and straps.
- Release 3.0 (`release-6`, commit ad97f0b) put the function of Release 2.2 and 35 spare clusters into the 22,446 um2 slot of the next chip, with the pin order of Release 2.1 on each edge, the backend macros as a pair in the band and M9 at 2.0 um per net. Release 3.1 replaces it, and it builds from its release commit.
- Release 2.2 (`cft_1200_eco1`, `release-5`, commit 572de0f) changes 0 cells and reroutes 7 nets, and a hashed NO_BACKEND verdict now carries its backend-map index in bits 44:36.
- Release 2.1 (`cft_1200_spare`, `release-4`, commit 8c2ad31) holds 42 spare clusters.
- Release 2.0 (`cft_1200`, `release-3`, commit c3efcf1) closes 833 ps at +56.8 ps without an RTL change.
- Release 1.1 (`cft_eco1`, `release-2`, commit 2113a59) is a scripted ECO on Release 1.0 (`release-1`, commit 0055026).
- The RTL of Release 1.0 is frozen at commit d10819a, and later releases change it only through patches.

Open items, each with its best figure and cause:

- Releases 1.0 to 3.0 keep the age sweep that reads at every second read edge, so under a full-rate stream whose headers read the banks in turn a session idle for 512 ticks or more can come back as a hit. Only Release 3.1 carries the mend.
- The global route of Release 3.1 leaves 16 gcell edges over the adjusted capacity (18 tracks, at most 3 on an edge), with free tracks, twelve of them below the mouth of the channel between `u_ram_s00` and `u_ram_s10`, where registers of `u_regs` and their clock gates sit under the payload bus. No trial place was run against it, and the detailed route is clean. Release 3.0 left 3 such edges, Releases 1.0, 1.1 and 2.1 one beside `u_ram_b1`, Release 2.0 two, and Release 2.2 keeps the routing of 2.1.
- The `clk` edge flops of Release 3.1 sit at 282.3 to 293.4 ps, 2.3 ps above the bottom of the window. The padding of the tree moves in steps of about 22 ps, and one more step would have left 0.5 ps at the top (run record Release 3.1: age sweep). The spare layout's leave 5.1 ps to the top.
- The timing views state some `hsel` arcs stricter than the routed timing: setup and hold by 2.4 to 4.9 ps on the spare and ECO layouts (170 of 177 items match, run `metal-1`), and the hold of a rising `hsel` by 8.1 to 14.9 ps on the compact layout of Release 3.1 (174 of 177). The error is on the safe side, so `make read-back` stays out of `make signoff`.
- Hold at FF has 6.4 ps (Release 3.1) and 6.9 ps (Release 2.2) of slack, with SRAM clock leads that are estimates.
- Two mutants survive the bench (29 of 30 and 19 of 20 caught, within the bars).
- The locked bench of Releases 1.0 to 2.1 draws every valid server ID as 0 (a simulator fault in loops inside class methods) and, up to Release 2.0, misses `test=collide` at some seeds. The Release 2.1 bench mends the second, and the Release 2.2 bench, on which that of Release 3.1 builds, mends both.
- Releases 1.1 to 2.1 leave bits 44:36 of a hashed NO_BACKEND verdict zero.
- The functional limits of the specification stand: TRUNCATED past frame byte 75, false tag hits, and a stream in which nearly every header reads one session bank stops that bank's sweep, which a source can make since the hash is fixed.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` (called by `.ci/run`) | Document and tool name checks, function checks of every release, each flow through placement with its floorplan and equivalence checks and the early sign-off. Its 40 steps passed in 22.7 minutes (`ci-11`, a fresh clone of commit 87060e6, empty HOME), and in 28.5 minutes beside the release run (`ci-10`). Routing, views and the whole sign-off run only in `make signoff`. |
| `make gds views` | Routed database, GDS, LEF, Liberty, netlist, SPEF and SDC under build/cft/ |
| `make spare-views`, `make metal-eco-views`, `make compact-views` | The same for Releases 2.1, 2.2 and 3.1 |
| `make signoff` | Every release from a clean checkout to GDS, with `signoff run` and the own scripts on each, then the floorplan pictures and the power breakdown: 124 minutes in `release-8` (CI beside it for 28 minutes), 91 in `release-7`. |
| `make docs-check` | Parses every .rst file |

The project needs the installed `signoff` command, which alone decides sign-off (only `SIGNOFF PASS` counts). Synthesis, layout, simulation and equivalence use the tools named in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, KLayout, docutils, ImageMagick (pictures only) and the ASAP7 platform of OpenROAD-flow-scripts.

## Release history

[doc/releases.rst](doc/releases.rst) holds every release with its tables and figures, the full status, all make targets and the repository layout. The other documents are in doc/ and the run records in runs/.
