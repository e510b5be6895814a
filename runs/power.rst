Power breakdown of Releases 2.1 and 3.0
=======================================

Sign-off measures the block's power at TT on the bench's workload run
(``test=workload``, seed 1, mode ``func``, ``clk`` at 0.833 ns, 50.8 us) with
the extracted parasitics, and gives one total. We split that total for the two
layouts that chips take, the tape-out layout of Release 2.1
(``cft_1200_spare``) and the compact layout of Release 3.0
(``cft_1200_compact``). The figures are those of the sign-off of both
configurations in run ``release-7`` (commit 172d7d2, ``make signoff`` in a
fresh clone), whose layouts equal those of the release run ``release-6``
(commit ad97f0b) byte for byte. We read its reports, its instance power lists
and the final DEFs of the two layouts. The design did not change.

``make power-breakdown``, the last step of ``make signoff``, runs
scripts/power_breakdown.py on those files::

    python3 scripts/power_breakdown.py \
        --run "Release 2.1 (cft_1200_spare)=build/signoff/cft_1200_spare" \
        --def build/cft_1200_spare/final/cft.def --config signoff/cft_1200_spare.toml \
        --run "Release 3.0 (cft_1200_compact)=build/signoff/cft_1200_compact" \
        --def build/cft_1200_compact/final/cft.def --config signoff/cft_1200_compact.toml \
        --lef ... --out runs/power_tables.rst

It took about 6 s for both layouts. On the reports of ``release-6`` it wrote
the same tables.

The power check of each report.json holds these items and notes (first
Release 2.1, then Release 3.0)::

    {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 110776 pins"}
    {"name": "total", "status": "pass", "text": "132.2 mW on the run test=workload,seed=1, mode func, corner TT"}
    {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 109956 pins"}
    {"name": "total", "status": "pass", "text": "131.5 mW on the run test=workload,seed=1, mode func, corner TT"}
    "activity comes from a run without cell delays, so glitch power is left out"
    "the power of fakeram7_256x32, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"

Results
-------

.. include:: power_tables.rst

How the rows are made
---------------------

- Groups and kinds are the sign-off report's own figures. The instance list
  (one line for each leaf cell) sums to the internal, switching and leakage
  power, 82.0 and 81.3 mW.
- The rest of the total is the specification's full-rate SRAM power, which
  sign-off adds to every macro from ``power.macro_mw`` of the configuration.
  Both layouts have 8 macros of 256x64 at 3.4 mW and 10 of 256x32 at 2.3 mW,
  50.2 mW in all. The script stops when the total less the instance list
  differs from that sum by more than 0.05 mW, and so does every other sum in
  the tables.
- The clock tree is every cell reached forward from ``clk`` and ``hclk``
  through cells that are not registers or macros. It holds the tree buffers,
  the root delay buffers, the SRAM clock buffers (``sram_clk_``,
  ``sram_delay_``) and the 14 clock gates, 379 cells in Release 2.1 and 316 in
  Release 3.0. Its power equals the report's clock group (4.96 and 4.48 mW),
  and the flops equal the sequential group (11.47 and 11.51 mW).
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
  report (3,482 and 3,116 cells). Flops are the cells with a clock pin other
  than clock gates: the DFF and SDF cells, spare flops included, and the scan
  lockup latch ``scan_lockup_5`` (``DLLx1``).

What rests on the SRAM models
-----------------------------

- The SRAM abstract's Liberty view charges the same energy to the clock pin on
  every edge, whether the chip enable is asserted or not. With 0.129 mW of
  leakage that comes to about 3.4 mW for each macro and 61.0 mW for the 18
  macros, in both layouts.
- The full-rate SRAM power of the specification (Gannett-CFT plan, section
  Speed grade: 1.2 GHz) is added on top, 50.2 mW.
- Both are charged to every macro, so the SRAM share of about 85% (111.2 of
  132.2 and 131.5 mW) is an estimate, and an upper one. Without the abstract's
  share the SRAMs would be 50.2 of 71.2 mW (70.5%) in Release 2.1 and of 70.5
  mW (71.2%) in Release 3.0.
- The logic's 21.0 and 20.3 mW rest on the workload's activity and the kit's
  Liberty. Glitch power is left out, since the activity comes from a
  simulation without cell delays.

Release 3.0 against 2.1
-----------------------

The compact layout draws 0.6 mW less. The clock tree has 63 fewer cells in the
smaller band and draws 0.49 mW less, and the cells that drive only output
ports draw 0.26 mW less. Every unit and the SRAMs are within 0.12 mW of
Release 2.1.

What was not checked
--------------------

- The unit rule gives a shared cell to one unit. ``u_hash`` has no register of
  its own, so its gates count to ``u_session`` and ``u_tuple``, whose macros
  they address. The unit table keeps the 14 clock gates in ``u_regs`` and
  ``u_hdr_port`` (about 8 uW), and the cell kind table counts them in the clock
  tree.
- Only TT and the one workload run were read. We did not look for the cause
  of the lower output-port power of Release 3.0.
- Release 2.1 takes ``power.macro_mw`` from the grade's limits, which its
  configuration includes.

A macro model with separate read, write and idle energies would replace both
SRAM estimates.
