# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, at 1.06 GHz with 18 SRAM macros.

<img src="doc/layout.png" width="240" alt="Routed layout of cft">

The picture is the routed design of the sign-off run of record (see below).

## Targets and results

Figures come from the run of record: `make signoff` at commit 16b5c2f, which rebuilt the block from a clean build folder to GDS, ran `signoff run signoff/cft.toml` (SIGNOFF PASS, its figures within 2% of runs/signoff.csv, recorded at 8a7faf0) and the project's own checks. The clock report and own checks are the project's scripts in scripts/. The SRAM views have a typical corner only, so every figure that rests on them is an estimate.

| Item | Target | Result | Source |
|---|---|---|---|
| Outline | 1.5 times as tall as wide, 52% starting utilization | 128.952 x 193.860 um die (24,999 um2), aspect 1.503, 51.8% at the floorplan | own checks, floorplan check |
| Layers | signals M1 to M7, pins M4 to M7, power M8 and M9 | signals on M2 to M7, pins on M4 to M7, straps on M8 and M9 | sign-off routing, floorplan check |
| Setup, both modes, every corner | no negative slack | +99.5 ps worst (func, SS) | sign-off slack |
| Hold, both modes, every corner | no negative slack | +9.1 ps worst (FF) | sign-off slack |
| Vt mix | SLVT at most 32% of cells | 1.3% | own checks |
| Header to verdict | at most 11 cycles | 9 | bench, `bench_max_latency_cycles` |
| Throughput | at least 530 M headers/s | 530.2 M headers/s (500 headers per 1,000 cycles) | bench, `throughput_mhps` |
| Clock insertion | at most 350 ps at every flop and SRAM clock pin | 337.4 ps (clk), 332.7 ps (hclk) at SS | clock report |
| Skew | at most 80 ps across flops and SRAM clock pins | 57.5 ps (clk), 1.0 ps (hclk) at SS, 49.8 ps (clk) at FF | clock report |
| Edge arrivals | port and pass-through flops at 280 to 320 ps | 303.7 to 310.3 ps (clk), 312.3 to 313.4 ps (hclk) at SS | clock report |
| Hold buffers | under 10% of cell area | 6,074 buffers, 8.3% of cell area | own checks |
| Static IR drop | at most 3% per rail | 1.95% | sign-off ir |
| Size | about 48,000 placed cells (estimate) | 30,828 placed cells, 21,382 synthesized | sign-off placement, run record Sizing |

The placed size is about 30,000 cells, not the 48,000 of the first estimate. The full design, every unit and all 18 macros, is that size, and the plan corrects its estimate to match rather than padding the design. `FEISTEL_UNROLL` is 2, the nearer of its two values.

## Status

The block signs off. The run of record gave SIGNOFF PASS with 29 checks passed and 5 not applicable (frozen, antenna, rebuilt, levels, faults), and every own check passed: the clock report at SS and FF, utilization, Vt mix, hold buffers and cell count, the scan shift simulation through all 16 chains, and the four-state reset simulation. signoff/pending lists no failing check.

What is still open or weak, in short:

- The size limit locked for the block reads 96,000 cells, twice the planned 48,000, and the design came out at about 30,000. The row `limits-cells` in signoff/pending records this.
- Two mutants survive the bench (the bridge's request guard on `core_ready`, and the load enable of the verdict's setting field), within the bars (29 of 30 and 19 of 20 caught). doc/verification.rst says why no test at the ports shows them.
- Hold at FF has 9.1 ps of slack, and the SRAM clock leads at FF are 15 to 42 ps, all on the macros' typical-only view, so they are estimates.
- The functional limits that the specification states stand: IPv6 connection IDs that end beyond frame byte 75 get TRUNCATED, a false 27-bit tag hit is taken as a migration, and the age sweep of a bank stops while every header reads that bank.

RTL freeze: the RTL is frozen at commit d10819a, the last change to rtl/, which the run of record was built from. After it, an RTL change needs a reason from a report, a review or a failing test.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: the function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan checks, equivalence of the placed netlist and the early sign-off. `.ci/run` calls it. |
| `make gds views` | The flow to the routed database, GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC, under build/cft/ |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run signoff/cft.toml` and the project's own checks (clock report, own checks, scan shift simulation, four-state reset simulation) |

The project needs the machine's `signoff` command, which alone decides sign-off (only `SIGNOFF PASS` counts), and the synthesis, layout, simulation and equivalence tools that tools/README.rst names, with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts.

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
