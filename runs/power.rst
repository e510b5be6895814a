Power breakdown of Releases 2.1 and 3.1
=======================================

Sign-off measures the block's power at TT on the bench's workload run
(``test=workload``, seed 1, mode ``func``, ``clk`` at 0.833 ns, 50.8 us) with
the extracted parasitics, and gives one total. We split that total for the two
layouts that chips take, the tape-out layout of Release 2.1
(``cft_1200_spare``) and the compact layout of Release 3.1
(``cft_1200_compact``). The figures are those of the sign-off of both
configurations in the release run ``release-8`` (commit b879fc0, ``make
signoff`` in a fresh clone). We read its reports, its instance power lists and
the final DEFs of the two layouts.

``make power-breakdown``, the last step of ``make signoff``, runs
scripts/power_breakdown.py on those files::

    python3 scripts/power_breakdown.py \
        --run "Release 2.1 (cft_1200_spare)=build/signoff/cft_1200_spare" \
        --def build/cft_1200_spare/final/cft.def --config signoff/cft_1200_spare.toml \
        --run "Release 3.1 (cft_1200_compact)=build/signoff/cft_1200_compact" \
        --def build/cft_1200_compact/final/cft.def --config signoff/cft_1200_compact.toml \
        --lef ... --out runs/power_tables.rst

It took about 7 s for both layouts. The Release 2.1 columns equal those that
it wrote on the reports of ``release-6`` and ``release-7``.

The power check of each report.json holds these items and notes (first
Release 2.1, then Release 3.1)::

    {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 110776 pins"}
    {"name": "total", "status": "pass", "text": "132.2 mW on the run test=workload,seed=1, mode func, corner TT"}
    {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 110359 pins"}
    {"name": "total", "status": "pass", "text": "132.4 mW on the run test=workload,seed=1, mode func, corner TT"}
    "activity comes from a run without cell delays, so glitch power is left out"
    "the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

Results
-------

.. include:: power_tables.rst

How the rows are made
---------------------

- Groups and kinds are the sign-off report's own figures. The instance list
  (one line for each leaf cell) sums to the internal, switching and leakage
  power, 82.0 and 82.2 mW.
- The rest of the total is the specification's full-rate SRAM power, which
  sign-off adds to every macro from ``power.macro_mw`` of the configuration.
  Both layouts have 8 macros of 256x64 at 3.4 mW and 10 of 256x32 at 2.3 mW,
  50.2 mW in all. The script stops when the total less the instance list
  differs from that sum by more than 0.05 mW, and so does every other sum in
  the tables.
- The clock tree is every cell reached forward from ``clk`` and ``hclk``
  through cells that are not registers or macros. It holds the tree buffers,
  the root delay buffers, the SRAM clock buffers (``sram_clk_``,
  ``sram_delay_``) and the 14 clock gates, 379 cells in Release 2.1 and 337 in
  Release 3.1. Its power equals the report's clock group (4.96 and 4.92 mW),
  and the flops equal the sequential group (11.47 and 11.52 mW).
- A cell whose name begins with a unit instance (``u_session`` in
  ``u_session.u_ram_s00.u_macro``) counts to that unit. Synthesis flattens the
  netlist, so only registers, macros and clock gates keep such names. Any other
  cell counts to the unit of the nearest named register or macro in its
  fan-out, searched breadth first through unnamed cells, and a tie goes to the
  unit with the most such cells at that depth and then to the first by name.
  A cell whose fan-out reaches only output ports counts to "(output ports)".
  Clock-tree cells and spare cells have rows of their own. Fill, tap and decap
  cells carry no power, and the script checks that.
- Hold buffers are the cells named ``hold`` and a number, as in the hold-buffer
  report (3,482 and 2,943 cells). Flops are the cells with a clock pin other
  than clock gates: the DFF and SDF cells, spare flops included, and the scan
  lockup latch (``scan_lockup_5`` and ``scan_lockup_4``, ``DLLx1``).

What rests on the SRAM models
-----------------------------

- The SRAM abstract's Liberty view charges the same energy to the clock pin on
  every edge, whether the chip enable is asserted or not. With 0.129 mW of
  leakage that comes to about 3.4 mW for each macro, and 61.0 and 61.1 mW for
  the 18 macros of the two layouts.
- The full-rate SRAM power of the specification (Gannett-CFT plan, section
  Speed grade: 1.2 GHz) is added on top, 50.2 mW.
- Both are charged to every macro, so the SRAM share of about 84% (111.2 of
  132.2 mW and 111.3 of 132.4 mW) is an estimate, and an upper one. Without
  the abstract's share the SRAMs would be 50.2 of 71.2 mW (70.5%) in both
  layouts.
- The logic's 21.0 mW in each layout rests on the workload's activity and the kit's
  Liberty. Glitch power is left out, since the activity comes from a
  simulation without cell delays.

Release 3.1 against 2.1 and 3.0
-------------------------------

The compact layout of Release 3.1 draws 0.2 mW more than Release 2.1 and 0.8
mW more than Release 3.0 (131.5 mW in ``release-7``). Against Release 3.0:

- ``u_session`` draws 0.4 mW more (29.8 against 29.4 mW). Its sweep reads four session macros at every read edge instead of every second one, which adds 0.13 mW of SRAM abstract power (61.1 against 61.0 mW), and the rest is its own logic.
- The clock tree has 21 more cells (337 against 316) and draws 0.44 mW more.
- The other units and the cells that drive only output ports are within 0.1 mW of Release 3.0.

Against Release 2.1 the clock tree has 42 fewer cells and draws 0.04 mW less,
and the cells that drive only output ports draw 0.3 mW less.

What was not checked
--------------------

- The unit rule gives a shared cell to one unit. ``u_hash`` has no register of
  its own, so its gates count to ``u_session`` and ``u_tuple``, whose macros
  they address. The unit table keeps the 14 clock gates in ``u_regs`` and
  ``u_hdr_port`` (about 8 uW), and the cell kind table counts them in the clock
  tree.
- Only TT and the one workload run were read. We did not look for the cause
  of the lower output-port power of the compact layout.
- Release 2.1 takes ``power.macro_mw`` from the grade's limits, which its
  configuration includes.

A macro model with separate read, write and idle energies would replace both
SRAM estimates.
