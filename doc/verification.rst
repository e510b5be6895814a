Gannett-CFT verification
========================

The top-level testbench ``cft_tb`` drives the block through its ports only and checks it against a reference model written from the specification (Gannett-CFT plan) and the interface note (Gannett-CFT interface). The model, ``cft_model_pkg``, parses the slice, decodes the server ID, computes both hashes, keeps the session and tuple tables with every rule of "Session and tuple rules", and holds the registers and counters. It also has the encoder that a server would use, so the bench builds connection IDs with chosen server IDs, sets and tags. The bench itself is a class behind a virtual interface. The simulator inlines module tasks at every call, and the tests grew too large to compile that way.

We run ``clk`` from ``+period_ns`` and ``hclk`` at 2.0 ns from a phase that the seed picks. Every run starts with both resets held at their minimum length (16 ns, eight ``hclk`` edges), and its first AHB transfer is issued in the first cycle after ``hresetn`` rises.

Checks
------

- Every verdict is compared in all 96 bits, in acceptance order, exactly nine cycles after its accepting edge. A missing, late or extra verdict fails.
- ``pay_out`` is compared with ``pay_in`` of two cycles earlier in every cycle, resets included.
- ``hdr_ready`` alternates in every cycle once the start-up sweep is done. It is low from the third ``clk`` edge after ``rst_n`` falls, and rises 257 to 261 cycles after ``rst_n`` rises (258 is seen).
- The AHB master checks the two-cycle ERROR response, zero-wait OKAY for IDLE and BUSY, an idle slave during ``hresetn``, and, at the functional ``clk`` period, the access times of a transfer on its own (7 to 8 ``hclk`` cycles for a register, 8 to 10 for a map word).
- Counters are read through ``SNAPSHOT``. The sixteen values must equal the model's counters at one edge between the start and the end of the ``SNAPSHOT`` write. Counter 14 must lie in the range that the model allows for the age sweep.

Where the specification allows more than one outcome, the bench accepts exactly those outcomes and then follows the one that the block took:

- A header accepted while a register or map write is still open is checked against the old and the new value.
- A write cut short by a fabric reset may or may not take effect. The word is settled by the next read, or, for a write-only key, by the first later header whose verdict tells the two keys apart. A read that returns anything but the old or the new word fails.
- The tick phase is not visible at the ports. The ageing run first finds a tick boundary with ``TIMEOUT`` at 0 and a probe flow sent in every slot. After that it places every header in the middle of a tick.
- A dead way that a header reuses may or may not have been marked by the sweep, so counter 14 is held to a range. After an idle time of two full sweep passes the model marks every dead way, and the range closes.

Runs
----

All runs are listed in the design description, the workload first because its activity gives the power figure. Review findings are numbered as in the design review.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - Run
     - Covers
     - Review finding
   * - ``test=workload``
     - 24,000 headers at one every two cycles with ``hdr_valid`` held high, about 2,000 sessions live at the end, migrations, a client moving to the server's ID, evictions, slow-path headers, map reads during traffic. Prints ``FIGURE headers_per_kcycle`` and ``FIGURE latency_cycles``.
     - first 6
   * - ``test=parse``
     - IPv4 and IPv6 with 0 to 3 tags of both TPIDs, long and short headers, IDs ending at frame bytes 75 and 76, options, fragments, other protocols, service port, versions, ID lengths 0, 1, 20, 21, rotation bits 3, a setting with ``LEN`` of 0, 7, 17 and 31, rule order, DISABLED, 2,500 random headers with damaged bytes
     - first 3
   * - ``test=decode``
     - Model self-test (encode and decode round trip), every ``L`` from 8 to 16 on all three settings, server IDs below and above 512, fields too short to decode, setting 3, lengths outside 8 to 16
     -
   * - ``test=collide``
     - One set filled back to back and evicted, five bindings into one tuple set, unbound retries, a same-set and tag pair from two flows (bound and unbound), migration inside a full tuple set, to another set of the same bank (freed way left out) and of the other bank, two sessions on one tuple, a map word rewritten during traffic then a migration, NO_BACKEND, a victim whose binding lies in the new tuple set, random traffic on three sets and six tuples
     - first 6 and 7, second 1 and 2
   * - ``test=ageing``
     - Tick calibration, eviction of the oldest live way and the lower way on a tie, a session live at an age of ``TIMEOUT`` and dead one tick later, a session idle for 515 ticks, headers at the timeout while the sweep runs, counter 14
     - second 3
   * - ``test=ahb``
     - STATUS during the sweep, reset values, stored bits, write-only keys, ERROR for bad sizes, misaligned and unmapped addresses with no effect, IDLE and BUSY, a back-to-back mix, a write to a counter, map writes each followed at once by a header that must see them, key, length, port, timeout, tick and enable writes under traffic, snapshots under traffic
     -
   * - ``test=core_reset``
     - Three core resets of 16 ns in mid-traffic with a map write open, write and read in the first cycles after the reset, STATUS, registers and map at reset values, DISABLED until the reload, decode with zero keys, traffic after the reload
     - first 2 and 4, second 4
   * - ``test=fabric_reset``
     - Fourteen fabric resets of eight ``hclk`` cycles at random points of map and register transfers under traffic, a write then a read in the first cycles after each
     - first 2
   * - ``test=reset_xfer``
     - Fabric reset at each ``hclk`` edge from one before the address phase to 15 after it, on a map write, a map read and a key write. Core reset at each ``clk`` edge from 0 to 31 after the address phase, on the same three.
     - first 1
   * - ``test=both_resets``
     - Start from a random state (``+verilator+rand+reset+2``), then both resets together in mid-traffic with a transfer open
     -
   * - ``test=backpressure``
     - 5,000 headers with random gaps, some long, and random data while ``hdr_valid`` is low
     -

Results
-------

The first runs on the RTL failed at every ``STATUS`` read, and ``test=ahb`` also saw transfers with a bad size, a misaligned address or an unmapped address end with OKAY and land on registers. The slave was not at fault. The simulator had settled the slave's address decode once, at start, because its inputs were written only through the bench's virtual interface, so the decode kept the values of the first address. A directed test of the slave alone, in both simulators, gave the right responses. The bench now drives the AHB inputs through copies that its top module makes at each falling ``hclk`` edge, and every run passes.

.. list-table:: Runs with the seeds of the design description
   :header-rows: 1
   :widths: 34 14 16 36

   * - Run
     - Result
     - Time (s)
     - Notes
   * - ``test=workload``
     - pass
     - 0.44
     - 24,000 verdicts, 500 headers per 1,000 cycles, latency 9
   * - ``test=parse``
     - pass
     - 0.15
     - 2,656 verdicts
   * - ``test=decode``
     - pass
     - 0.12
     - 1,001 verdicts
   * - ``test=collide``
     - pass
     - 0.16
     - 1,785 verdicts
   * - ``test=ageing``
     - pass
     - 1.11
     - 1,093 verdicts
   * - ``test=ahb``
     - pass
     - 0.25
     - error responses, STATUS, access times
   * - ``test=core_reset``
     - pass
     - 0.51
     - 14 verdicts dropped by the resets, as allowed
   * - ``test=fabric_reset``
     - pass
     - 0.14
     -
   * - ``test=reset_xfer``
     - pass
     - 2.57
     -
   * - ``test=both_resets``
     - pass
     - 0.25
     -
   * - ``test=backpressure``
     - pass
     - 0.17
     -

The eleven runs take about 6 s together. The sign-off bench check, which also builds the bench, took 39 s. The workload prints ``FIGURE headers_per_kcycle 500`` and ``FIGURE latency_cycles 9``. At the end of the workload 2,036 of 2,048 sessions are valid and 24% of them are unbound.

Not covered
-----------

- Two live ways with one tag in a set, which would test the priority of the way on its known tuple. Such a pair only arises when ``TIMEOUT`` is raised before the sweep marks a dead way, and the sweep's position is not visible at the ports.
- The first tick after a ``TICK`` write. The ageing run writes ``TICK`` right after the start-up sweep and finds the boundary by calibration, so it does not check when the new length takes effect.
- Scan, and the netlist runs, which sign-off makes from the same bench.

Questions on the specification
------------------------------

- The verdict's ``server_id`` is the decoded 16-bit value whenever the ID can be decoded, also when it is 512 or above and the index comes from the hash. The interface note reads so, and the block agrees.
- When a ``TICK`` write takes effect is now stated in the specification (Gannett-CFT plan, Session and tuple rules). The bench does not yet check it.
- A write that a fabric reset cuts in its address phase cannot have reached the core, but the bench also accepts the new value there, as it does for every cut write.
