Design review
=============

The plan was reviewed twice before design work, each time by reviewers who had no part in it and had only the requirements and the plan, and its sections on the 1.2 GHz grade, on spare cells, on the metal-only ECO, on the compact derivative and on the age sweep of Release 3.1 were each reviewed once more before that work was built. The reviewers worked concrete cases through it and reported only faults they could show. The table keeps each fault, what the specification now says, and the bench run or flow run that covers it. Bench runs are named by their plusargs (``test=collide``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A reset clears the bridge's held address and data while the other side still samples them, so a key is written with cleared data, or a read returns OKAY with zero data.
     - high
     - Held fields and synchronizer flops have no reset and load only with their qualifier. A core reset seen by the fabric overrides any acknowledge in flight.
     - ``test=reset_xfer``
   * - 2
     - With the AHB slave behind a reset synchronizer, a transfer in the first cycle after ``hresetn`` rises completes with OKAY while the slave is still in reset, so a write is lost.
     - high
     - The slave uses ``hresetn`` directly as a synchronous reset, timed as an ``hclk`` input. Only the core's copy is synchronized.
     - ``test=fabric_reset``, ``test=core_reset``
   * - 3
     - The 64-byte slice cannot hold every IPv6 connection ID (an untagged long header's 9-byte DCID ends at frame byte 76).
     - high
     - No fix inside the interface, whose slice width the requirements fix. Such a header gets TRUNCATED, writes no table and is counted. The specification lists the limit.
     - ``test=parse`` (DCIDs ending at frame bytes 75 and 76)
   * - 4
     - After a core reset the header port reopens 256 cycles later, long before software has reloaded the backend map, so sessions are created with wrong backends.
     - high
     - Every header gets DISABLED until software sets the enable bit, which a core reset clears.
     - ``test=core_reset``
   * - 5
     - Synchronizers behind a locally reset gate, and raw resets reaching the flops through ``test_mode``, fail the crossing check.
     - medium
     - Synchronizers have no reset. The reset crossing entry holds in ``func`` only, and ``shift`` has its own entry with its reason. Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``.
     - Sign-off crossings and constrained checks, both modes, passed in the full sign-off run (runs table, ``signoff-2``)
   * - 6
     - At full load each tuple set draws about Poisson(4) bindings, 57% of sets are full and about 20% of sessions stay unbound. A same-set migration into a full set could find no way.
     - medium
     - A same-set drop and insert is one write into the freed way. An unbound session retries its insert on each header, never reports a migration, and counter 13 counts failed inserts.
     - ``test=workload``, ``test=collide``
   * - 7
     - A false 24-bit tag hit let a new flow take over another flow's session.
     - medium
     - Revised by case 1 of the second review. The tag is 27 bits (false hit about 3 x 10^-8 a lookup of a new flow in a full set), and a false hit is taken as a migration with the stored backend. The specification states the rate.
     - ``test=collide`` (two flows forced onto one set and tag)
   * - 8
     - The planned macro orientations left every pin edge facing west, so each macro needed its own channel and the row no longer fitted the die.
     - medium
     - North pairs R180 then MX, south pairs MY then R0, so both pin edges of a pair face one channel.
     - Floorplan check of the placed design (``make check-floorplan``, in CI), run record Floorplan
   * - 9
     - ``FEISTEL_UNROLL`` moves only about 1,000 cells, and the plan compared a synthesized count with a placed one.
     - medium
     - The placed count is estimated from the synthesized count plus what the flow adds. The parameter takes the nearer value, and the planned size is corrected if the design is still off.
     - Run record Sizing: cell counts by unit at both values, ``FEISTEL_UNROLL`` set to 2 and the plan corrected to 30,000 cells
   * - 10
     - The early SRAM clock was sized at SS only. At FF the lead shrinks to about 18 ps against the macros' 50 ps of input hold.
     - medium
     - The lead is aimed at 40 ps at SS, and each register-driven SRAM input is budgeted a hold buffer.
     - Sign-off slack at FF (hold) in the full sign-off run, and the clock report's SRAM leads at SS and FF (run record Clock tree)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Software rewrites the map entry of a live session's server ID. When the client then migrates, the rule that compared the stored backend with the map entry opened a second session on the new backend, and the connection lost its server.
     - high
     - The map comparison is removed. Every tag hit from a tuple not bound to the session is a migration that keeps the stored backend. Three spare entry bits lengthen the tag to 27 bits.
     - ``test=collide`` (map rewrite, then migration)
   * - 2
     - A client uses its own connection ID and then the server's over the same tuple, so two tuple entries match. Taking the first match would report every later packet as a migration.
     - medium
     - Several sessions may bind one tuple. A session is on its known tuple when any matching tuple way holds its location.
     - ``test=collide`` (two sessions on one tuple)
   * - 3
     - A stamp that wraps lets a session idle for longer than the wrap period look live again.
     - medium
     - A 9-bit stamp with an age sweep that marks dead ways expired, using the read edges that headers leave free in each bank, and that skips a way a header has just written. ``TIMEOUT`` is at most 255 ticks. A bank's sweep stops only while every header reads that bank, which the specification states. In Releases 1.0 to 3.0 a stream whose headers read the banks in turn stops one bank's sweep too (S1 below).
     - ``test=ageing`` (a session idle for more than 512 ticks under a stream that reads one bank, and in the Release 3.1 bench two sessions idle for 515 ticks under a full-rate stream that reads the banks in turn, also run alone as ``test=sweep_alternate``)
   * - 4
     - Resetting the payload stages with the core reset replaced about 17 words of the pass-through bus with zeros.
     - medium
     - The payload stages have no reset, and ``pay_out`` equals ``pay_in`` two cycles earlier in every cycle.
     - Payload checker in every bench run, ``test=core_reset``

Review of the 1.2 GHz grade
---------------------------

The section of the plan on the 1.2 GHz grade (Gannett-CFT plan, section "Speed grade: 1.2 GHz") and the grade's limits were given, with the requirements and the released design's documents, to one reviewer who had no part in them. Four faults were shown, none high. A bench check that does not run at the grade's period was found as well, and the last row keeps it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The reset values give other times at 833 ps. ``TICK`` resets to 0x0FCB93, a tick of 265.0 M cycles, which is 0.250 s at 943 ps but 0.221 s at 833 ps, and the default ``TIMEOUT`` of 120 ticks falls from 30.0 to 26.5 s. The 16 ns reset is 19.2 ``clk`` cycles, not 17. The reset values are fixed in the locked model and bench.
     - medium
     - The reset values stay. The grade's interface gives the tick, the timeout and the reset length at 833 ps, and ``TICK`` 0x11E377 for a tick of 0.25 s (Gannett-CFT interface, 1.2 GHz grade).
     - ``test=ageing``, ``test=core_reset`` and ``test=both_resets`` of the locked bench at 833 ps in the grade's sign-off (bench check), and the grade's interface table checked against the model's reset values
   * - G2
     - The grade would still be timed and repaired at 943 ps. The function-mode SDC sets the period to 943 ps and derives the ``rst_n`` and crossing bounds from it. Sign-off's sdc check then fails against the 833 ps limit, the power workload runs 13% off the SDC period, and the flow never works on the register class. Editing that SDC in place breaks the byte-for-byte rebuild of Releases 1.0 and 1.1.
     - medium
     - The grade has its own function-mode SDC at 833 ps, and every bound derived from the period follows it.
     - The grade's sign-off at 833 ps (sdc, constrained, slack, power), and Releases 1.0 and 1.1 rebuilt byte for byte in the same ``make signoff``
   * - G3
     - The plan's example of an RTL fallback broke ``SNAPSHOT``. A counter split into halves with a registered carry, at 0x0000_FFFF with an event at edge E and a ``SNAPSHOT`` at E+1, captures 0x0000_0000 instead of 0x0001_0000. The locked bench reads the counters only after traffic stops and would likely miss it.
     - medium
     - The example is replaced. An RTL change must keep the cycle behaviour at the ports and registers, ``SNAPSHOT`` included, which a carry-select increment that completes in one cycle does.
     - No counter was changed for the grade, so no ``SNAPSHOT`` test after a low-half wrap is needed
   * - G4
     - The grade placed SLVT where the released plan did not allow it (only S4, S5 and the Feistel), although its worst paths are the counters in ``u_regs``. The planned Feistel budget of about 850 ps also exceeds 833 ps, while the grade claimed that only the register class misses.
     - low
     - SLVT goes wherever a path class needs it, within 32% of cells. The budgets are restated from measured slacks (Feistel to the backend-map address 819 ps, +14 ps at 833 ps).
     - Own checks of the grade (SLVT share), and setup by path class at SS from the clock report of the grade
   * - note
     - The locked bench checks the AHB access times only for a ``clk`` period of 0.933 to 0.953 ns, so at 833 ps that check does not run.
     - not rated
     - The grade's bench adds the check at 833 ps, with the windows given in the grade's interface, as a patch that only adds lines.
     - The grade's bench patch, which adds the access-time check at 833 ps (Gannett-CFT verification, 1.2 GHz grade)

Review of the spare cells
-------------------------

The section of the plan on spare cells (Gannett-CFT plan, section "Spare cells") was given, with the requirements, the whole plan and the released design's documents, to one reviewer who had no part in it. Five faults were shown, none high.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - The tree is built again with more sinks and a new placement, but the spare layout kept the grade's aim. The padding adds whole delay buffers while the mean moves nearer 280 ps, and after five the grade's mean was 271.9 ps, so a shift of 2 ps adds a sixth and about 20 ps. That is the layout of run ``grade-2``, with edge flops up to 319.8 ps and an insertion of 348.8 ps. Retuning the grade's settings would break the byte-for-byte rebuild of Release 2.0.
     - medium
     - The spare layout has its own layout settings, and its padding is chosen by the predicted routed edge flops and insertion, not by the mean alone.
     - Clock report of the spare layout at SS, TT and FF (edge window, insertion, skew with the spare flops counted), and Release 2.0 rebuilt byte for byte in the same ``make signoff``
   * - S2
     - ``dont_touch`` stops removal and resizing, not movement. Hold repair legalizes three more times after the spares go in (2,601, 1,160 and 316 buffers in Release 1.0), so spares are pushed off their grid, and a spare check with a wide tolerance would pass real moves.
     - medium
     - Spares are locked in place once placed on their sites, and the spare check allows each cell 1 um from its planned place.
     - The spare check on the final layout, and its bad case with a cell moved by 1.5 um (``make spare-check-bad``)
   * - S3
     - A metal-only fix cannot repair hold. A fix that adds a register path is a short path like the shift paths, which needed hold buffers in every release, with 7 ps of hold slack and 58 ps of skew at FF, while a cluster had one buffer and no delay cell, and the committed base layers allow no new cell.
     - medium
     - Each cluster holds two buffers and two hold delay cells (``HB2xp67``, ``HB4xp67``), and every path of a metal fix is timed at SS and FF before it is accepted (Gannett-CFT integration notes, Spare cells).
     - The spare check, which counts each cluster's cells by master, and its bad case with a missing delay cell; the sign-off of the metal fix at FF
   * - S4
     - The grid met the backend macros and the figures were low. The backend macros stand in the band's east end, so a 20 um grid over the band puts points inside them, and a 12-cell cluster gave 480 cells, not 400.
     - low
     - The grid covers the band less every macro and its halo, a point in a keep-out moves to the nearest free place, coverage is measured on the final placement, and the figures are corrected (15 cells and about 1.5 um2 a cluster, 630 cells).
     - The spare check's coverage item on the final layout: every logic cell of the band within 20 um of a cluster
   * - S5
     - The bench changes of Release 2.1 leaked into Release 2.0, since the grade's rule applies every grade patch, and the claim for ``test=collide`` at 943 ps had no run, since the grade's design fixes ``clk`` at 833 ps.
     - medium
     - Release 2.1 has its own bench patch, applied only by its own rule, and a make target runs ``test=collide`` at seeds 1 to 60 at 833 and 943 ps with that bench and fails on any miss.
     - Release 2.0's bench unchanged byte for byte, and ``make spare-collide-seeds`` before and after (Gannett-CFT verification, Release 2.1 bench)

Review of the metal-only ECO
----------------------------

The section of the plan on the metal-only ECO (Gannett-CFT plan, section "Metal-only ECO on the tape-out layout") was given, with the requirements, the whole plan and the built design's sources, to one reviewer who had no part in it. Five faults were shown, two of them blocking. The reviewer also found the timing risk overstated: the S8 paths into ``vrd_data`` had about 400 ps of setup slack at 833 ps, and the worst register path lies elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - The ECO stops at its first rewire. Every spare tie net is ``dont_touch`` (84 in the Release 2.1 database), and the database refuses to disconnect an input from a ``dont_touch`` net, so freeing a spare input from its cluster's tie net fails. The plan cleared ``dont_touch`` on the gates only.
     - blocking
     - The ECO script clears ``dont_touch`` on the used cluster's tie nets for the edit, sets it again, and logs both.
     - The ECO script's log (``spare_20_one`` and ``spare_20_zero`` cleared and set again), and the spare check on the ECO database, which finds the 84 tie nets ``dont_touch`` and every unused input tied, with its bad case of a tie net without ``dont_touch`` (``make spare-check-used-bad``)
   * - M2
     - The locked bench of Release 1.1 rejects the new function. Its field rule holds every NO_BACKEND verdict to zero in bits 59:33, and ``test=no_backend`` sends at least 80 hashed unmapped flows, so with the set in bits 44:36 the bench and the gate-level runs fail. A bench patch that only adds a case leaves that rule in force.
     - blocking
     - The Release 2.2 bench patch replaces that one rule in its copy: bits 59:45 and 35:33 zero, bits 44:36 the session set when bit 32 is 0 and zero when it is 1. The record names the locked check that changed and why, and the interface has a Release 2.2 entry.
     - Sign-off bench and gate-level runs of ``cft_1200_eco1``, and the Release 2.2 bench on the Release 2.1 RTL, which must fail (``make metal-eco-bench-bad``, in CI)
   * - M3
     - The ECO changes V1, which the notes left out of a metal fix, and nothing checked it. ASAP7 pins are on M1 and signals route on M2 to M7, so every cut or new connection changes a V1 via, while ``base_layers`` compares only cells and places.
     - high
     - The frozen table names M1 unless the check counts a V1 landing on a cell pin as an M1 change. It does count them, so the table names no layer and the record shows the check's lines. The notes say that a metal fix changes V1 to M7 and leaves M1 wiring, and the record lists the changed layers from a DEF comparison.
     - Run record Release 2.2 ECO: the frozen check's M1 lines and the layer list of ``scripts/def_layers.py`` (no M1 wire changed)
   * - M4
     - Names from a new synthesis do not name the routed nets. The Release 1.1 ECO found its pins through repair buffer nets and numbered nets, which a patched synthesis numbers anew, so a name could find nothing or an unrelated net.
     - medium
     - The script starts from register instances in the routed database, walks past repair buffers, and stops unless it finds exactly nine mask pins. The resynthesis is only the reference of equivalence.
     - The ECO script's log (nine mask pins on one buffer net), and equivalence of the routed netlist to the patched RTL
   * - M5
     - The build folder was already taken. The spare build runs a second make in which the Release 1.1 rules claim ``build/cft_1200_spare/eco1/``, so one stray target overwrites the Release 2.2 sources or layout.
     - low
     - Release 2.2 builds under ``build/cft_1200_spare/metal_eco/`` with ``metal-eco-*`` targets.
     - ``make signoff`` from a clean checkout, which builds all five configurations, with Releases 1.0 to 2.1 rebuilt byte for byte

Review of the compact derivative
--------------------------------

The section of the plan on the compact derivative (Gannett-CFT plan, section "Compact derivative") was given, with the requirements, the whole plan and the released design's sources, to one reviewer who had no part in it. Four faults were shown, one of them high. Where the sign-off of the compact layout will give the final figure, the last column names the check.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - Pins placed again lose the order of Release 1.0. Only the verdict and payload groups were ordered groups. The 546 header pins, the 90 north pins and the 34 south pins got a region only, so their order is the one the pin placer chose (``hdr_ready`` inside the header span, the 16 ``scan_in`` pins together). A new placement in the 32.12 um header third, about 586 slots for 546 pins, would not repeat it, sign-off's frozen pin order would fail only after routing, and the chip would see a new bus order.
     - high
     - The floorplan places every pin in its edge's sequence of the Release 2.1 final DEF, on its own layer and in its share of its group's region. The floorplan check compares every edge with the committed sequence, which must equal what that DEF gives, so a difference stops the flow at the floorplan.
     - The floorplan check's ``pin_sequence`` items (``make compact-check-floorplan``, in CI), its bad case with two header pins swapped by tests/cases/pin_sequence_swapped.awk (``make compact-check-floorplan-bad``, in CI), ``make compact-pin-sequence-check``, and sign-off frozen ``ports`` and ``pin_order`` of ``cft_1200_compact``
   * - C2
     - The IR estimate credited the derivative with a shorter path to the supply pins, which it does not have. The block is fed along every M9 strap at a fixed pitch, so the drop follows the local current density, and the band's cells go from 36.6% to about 43.8% of its rows. Release 2.1's 2.55% on VSS then scales to about 3.06%, over the 3% limit. The fallback of more M8 straps does nothing, since the rails reach M9 through single stacked vias.
     - medium
     - The M9 pitch is set for the derivative from the start: 0.5 um straps 0.5 um apart, 2.0 um per net, the densest that the kit allows, chosen before routing from a static IR estimate with the workload's power.
     - The placed IR estimate on the tree database (scripts/placed_ir.tcl) of runs ``compact-2`` and ``compact-3`` (run record Compact derivative: power grid), and sign-off ``ir`` of ``cft_1200_compact`` at 3% per rail
   * - C3
     - The channel minimum ignored the site grid. 3.5 um of rows is 64.8 sites, and a 4.58 um channel keeps 63 or 64 sites (3.40 to 3.46 um) when the halo edges fall between sites, as the 5.0 um channel of Release 1.0 kept 3.888 um. The M4 track shift is a move in y and does not narrow a channel.
     - low
     - A channel may be 4.644 to 4.944 um, and the derivative takes 4.944 um (71 sites, 3.834 um of rows). The track shift is counted against the band. The first floorplan prints the row budget and stops if it does not close or a channel keeps less than 3.5 um of rows.
     - The first floorplan's row budget and channel rows (run ``compact-1`` and every later run), and the floorplan check's ``channel`` and ``channel_rows`` items (in CI)
   * - C4
     - The backend pair was placed on a wrong data flow. Its read data becomes ``map_valid``, ``map_port`` and ``map_backend``, which feed the S6 decision of the session unit and end in its S7 registers and in the tuple unit's ``insert_hit`` and ``drop_hit``, not in the verdict formatter. The SRAM-to-register class was the tightest of Release 2.1 (+54.0 ps, an estimate).
     - low
     - The pair stands between the Feistel and the session and tuple decision logic, halfway between the mouths of the last tuple channel and the first session channel, and its place is judged by both of its SRAM classes at placement and global route.
     - The pair trials and ``compact-1`` (run record Compact derivative: floorplan), with the address and read classes of scripts/pair_paths.tcl at placement and global route (``make compact-pair-report``), and the clock report's ``register_to_sram`` and ``sram_to_register`` classes on the routed layout

Checked and found sound by the reviewer: the slot and core, the 86 um that stacked backend macros would take of the 97.44 um band, the fit of every pin group in its share, the horizontal tracks of the band against the 576 payload nets, the spare stage's queries for the band and the pair, the predicted tree padding, and the defaults of the stage settings, which rebuild Releases 1.0 to 2.2 unchanged.

Review of the age sweep of Release 3.1
--------------------------------------

The section of the plan on the age sweep (Gannett-CFT plan, section "Age sweep") was given, with the requirements, the whole plan, the interface and the Release 3.1 RTL, to one reviewer who had no part in it. The first row is the fault of Releases 1.0 to 3.0 that the new sweep mends. The reviewer found no fault in the new sweep itself and showed three around it, none high.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Releases 1.0 to 3.0 start a sweep operation only when none is in flight, so the sweep reads at every second read edge, always beside every second header of a full-rate stream, and takes the bank that header does not read. When headers read the banks in turn, every header beside a sweep read reads the same bank, and the other bank is never swept. Sessions A (bank 0) and B (bank 1), idle for 515 ticks under such a stream with ``TICK`` 0 and ``TIMEOUT`` 255, should come back NEW, and one of them comes back HIT with its old location, port and backend. A dead way whose age has wrapped also looks young to the victim choice, so a live session can be evicted in its place. A source can make such a stream on purpose, since the hash is fixed.
     - high
     - The sweep reads at every read edge, the bank that no header reads there, or the banks in turn when no header reads, with two operations in flight. A bank is then read at least at every second read edge that headers leave free in it.
     - ``test=ageing`` and ``test=sweep_alternate`` of the Release 3.1 bench, and ``make compact-bench-bad`` (in CI), which must see the case fail on the Release 3.0 RTL
   * - S2
     - Release 3.1 takes the compact configuration, so ``make`` no longer builds the Release 3.0 layout, while the plan and the release history still call ``cft_1200_compact`` Release 3.0 and say that every release rebuilds from the checkout.
     - medium
     - Release 3.1 replaces Release 3.0 for the next chip. The plan and the release history say so, Release 3.0 builds from its release commit, and the release run of Release 3.1 makes every figure and record of the compact layout again.
     - The release run of Release 3.1 (runs/signoff.rst)
   * - S3
     - A stream in which nearly every header reads one bank still stops that bank's sweep, as the plan states, but neither the interface nor the bench says so. A session idle for 514 ticks under such a stream comes back HIT, while the model, which ages sessions on a tick count that does not wrap, predicts NEW.
     - low
     - The interface gives the condition under which an idle session can come back live (Gannett-CFT interface, Where requests meet), and the verification note says that the model holds only inside it (Release 3.1 bench).
     - No bench run reaches the limit, since the model cannot follow it
   * - S4
     - The plan gave the chance of a one-bank stream lasting 100 headers as below 2^-99. It is 2 x 2^-100, which is 2^-99.
     - low
     - The plan gives 2^-99.
     -

Checked and found sound by the reviewer: the bank choice at every read edge, the overlap of two operations on one set of registers, the header write at the write-back edge going to the other bank, the skip rule, the row pointers, the write-back of state 3 with every other bit kept, counter 14, the start after the start-up sweep and after a core reset, ``TIMEOUT`` writes, and the plan's bounds (every second free read edge of a bank, 512 free read edges a pass, 32,768 read edges of dead time at the shortest tick, one in 64). The reviewer ran a scratch testbench of the session unit beside the Release 3.0 unit on the same inputs, with a shadow copy of the tables, in 216 runs of 125,000 cycles over six bank patterns, three header densities and twelve seeds, 36 runs of 1.5 million cycles with ``TIMEOUT`` changes and wrapping ages, and 24 runs with core resets: no error, and no header output that differs from Release 3.0. Its checker caught each of three faulty copies of the sweep at once. Synthesis, timing, the project's own bench and ``TICK`` writes were left to the project's runs.
