# Gannett-CFT

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It takes one 512-bit header slice every two core cycles, parses it down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict nine cycles later. A 32-bit AHB-Lite slave on the fabric clock carries the keys, the backend map and the counters, and a 576-bit payload bus passes straight through. It is one flat ASAP7 block, `cft`, at 1.06 GHz with 18 SRAM macros.

<img src="doc/layout.png" width="240" alt="Placed layout of cft">

The picture is the placed design of run `place-2` (see runs/).

## Targets and results

| Item | Target | Result | Run, commit |
|---|---|---|---|
| Outline | 1.5 times as tall as wide, 52% utilization | 128.736 x 193.320 um die, 51.9% at the floorplan | place-2, see below |
| Layers | signals M1 to M7, pins M4 to M7, power M8 and M9 | held by the floorplan check at placement | place-2 |
| Placed setup at SS (ideal clocks) | WNS no worse than -47 ps | +77.3 ps, TNS 0 | place-2 |
| Vt mix | SLVT at most 32% of cells | 2.8% at placement | place-2 |
| Header to verdict | at most 11 cycles | 9 by design, bench figure open | |
| Throughput | 530 M headers/s | one header every two cycles by design, bench figure open | |
| Clock insertion | at most 350 ps | open, no clock tree yet | |
| Skew | at most 80 ps | open | |
| Edge arrivals | 280 to 320 ps | open | |
| Hold buffers | under 10% of cell area | open | |
| Static IR drop | at most 3% per rail | open | |
| Size | about 48,000 placed cells (plan) | 24,491 placed before the tree and hold repair, about 27,700 estimated after | place-2 |

The planned size was an estimate. The full design, every unit and all 18 macros, comes to about 27,700 placed cells, and the plan's rule corrects the planned size to that figure instead of padding the design. `FEISTEL_UNROLL` is 2, the nearer of its two values.

## Status

The design is not signed off. Closed: the specification and interface note, the RTL of every unit, the constraints of both modes, and the flow through synthesis, floorplan, power grid, scan swap, global placement, scan stitching and detailed placement, with equivalence of the placed netlist to the RTL and the early sign-off passing. Open: the items marked open above, and every row of signoff/pending.

## Using it

| Command | What it does |
|---|---|
| `make ci` | The test command: function checks (lock, design, bench, mutants), the flow through placement, the floorplan checks, equivalence and the early sign-off. `.ci/run` calls it. |
| `make dplace` | The flow through detailed placement, under build/cft/ |
| `make signoff` | Everything from a clean checkout to GDS, the sign-off command and the project's own checks |

The project needs the machine's `signoff` command for sign-off, and the synthesis, layout, simulation and equivalence tools named in tools/README.rst, with OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts. Only `SIGNOFF PASS` from `signoff run signoff/cft.toml` counts as signed off.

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
| runs/ | The table of runs and a record of each run that decided something |
| tests/cases/ | Inputs that the project's own checks are seen to fail on |
