Gannett-CFT verification
========================

The top-level testbench ``cft_tb`` drives the block through its ports only and checks it against a reference model written from the specification (Gannett-CFT plan) and the interface note (Gannett-CFT interface). The model, ``cft_model_pkg``, parses the slice, decodes the server ID, computes both hashes, keeps the session and tuple tables with every rule of "Session and tuple rules", and holds the registers and counters. It also has the encoder that a server would use, so the bench builds connection IDs with chosen server IDs, sets and tags. The bench itself is a class behind a virtual interface. The simulator inlines module tasks at every call, and the tests grew too large to compile that way.

We run ``clk`` from ``+period_ns`` and ``hclk`` at 2.0 ns from a phase that the seed picks. Every run starts with both resets held at their minimum length (16 ns, eight ``hclk`` edges), and its first AHB transfer is issued in the first cycle after ``hresetn`` rises.

Checks
------

- Every verdict is compared in all 96 bits, in acceptance order, exactly nine cycles after its accepting edge. A missing, late or extra verdict fails.
- ``pay_out`` is compared with ``pay_in`` of two cycles earlier in every cycle, resets included.
- ``hdr_ready`` alternates in every cycle once the start-up sweep is done. It is low from the third ``clk`` edge after ``rst_n`` falls, and rises 257 to 261 cycles after ``rst_n`` rises (258 is seen).
- The AHB master checks the two-cycle ERROR response, zero-wait OKAY for IDLE and BUSY, an idle slave during ``hresetn``, and, at the functional ``clk`` period, the access times of a transfer on its own, one whose address phase falls in no other transfer's data phase (Gannett-CFT interface, AHB-Lite slave). A transfer whose address phase falls in the last data cycle of a core access is therefore not checked.
- Counters are read through ``SNAPSHOT``. The sixteen values must equal the model's counters at one edge between the start and the end of the ``SNAPSHOT`` write. Counter 14 must lie in the range that the model allows for the age sweep.

Where the specification allows more than one outcome, the bench accepts exactly those outcomes and then follows the one that the block took:

- A header accepted while a register or map write is still open is checked against the old and the new value.
- A write cut short by a fabric reset may or may not take effect. The word is settled by the next read, or, for a write-only key, by the first later header whose verdict tells the two keys apart. A read that returns anything but the old or the new word fails.
- The tick phase is not visible at the ports, so the ageing run places ticks by the rules of the specification. Tick k starts (``TICK`` + 1) x 256 k cycles after tick 0, which starts at the edge that the specification gives (Gannett-CFT plan, Session and tuple rules), and a header takes ``now`` four cycles after its acceptance. Headers near a boundary are kept 48 cycles or more away from it. After a ``TICK`` write that ends a running tick early, a probe flow sent in every slot with ``TIMEOUT`` at 0 finds the boundary to the slot, and it must lie within 8 cycles of the predicted one. From there the run places every header by that boundary.
- A dead way that a header reuses may or may not have been marked by the sweep, so counter 14 is held to a range. After an idle time of two full sweep passes the model marks every dead way. A snapshot read at that point gives the count exactly, and the ageing run then closes the range on it.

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
     - One set filled back to back and evicted, five bindings into one tuple set, unbound retries, a same-set and tag pair from two flows (bound and unbound), migration inside a full tuple set, to another set of the same bank (freed way left out) and of the other bank, two sessions on one tuple, a map word rewritten during traffic then a migration, NO_BACKEND, a victim whose binding lies in the new tuple set, random traffic on three sets and six tuples, one flow under two service ports that differ in one bit (each of the 16 bits around 8443), 1,500 mixed headers under ``SERVICE_PORT`` 8443
     - first 6 and 7, second 1 and 2
   * - ``test=ageing``
     - Tick length at ``TICK`` 20 from the core reset over six boundaries, the end of a running tick after a ``TICK`` write of 0, eviction among four live ways at twelve age patterns from 0 to 255, eviction of the oldest live way and the lower way on a tie, a session live at an age of ``TIMEOUT`` and dead one tick later, a session idle for 515 ticks, headers at the timeout while the sweep runs, one bank swept during a header stream on the other, counter 14. The Release 3.1 bench adds two sessions idle for 515 ticks under a stream that reads the banks in turn (Release 3.1 bench)
     - second 3, S1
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
     - Fabric reset at each ``hclk`` edge from one before the address phase to 15 after it, on a map write, a map read and a key write. Core reset at each ``clk`` edge from 0 to 31 after the address phase, on the same three, and from 0 to 47 after the first of two back-to-back register writes. Register writes, each followed by a ``STATUS`` read, across the end of the start-up sweep at 16 phases.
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
     - 0.21
     - 3,325 verdicts
   * - ``test=ageing``
     - pass
     - 2.35
     - 6,122 verdicts, the predicted tick boundary 1 cycle from the one found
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
     - 1.81
     -
   * - ``test=both_resets``
     - pass
     - 0.25
     -
   * - ``test=backpressure``
     - pass
     - 0.17
     -

The eleven runs take about 6.4 s together, and the times of single runs vary by up to half a second with the load on the machine. The sign-off bench check, which also builds the bench, took between 39 s and 78 s for the same reason. The workload prints ``FIGURE headers_per_kcycle 500`` and ``FIGURE latency_cycles 9``. At the end of the workload 2,036 of 2,048 sessions are valid and 24% of them are unbound.

Mutation check
--------------

The sign-off mutation check draws 30 mutants over all modules and 20 more in control logic. Its first run on this bench caught 25 of 30, one short of the 26 needed. Each survivor marked a place the bench did not look, and we added the checks below for them.

- Destination port in the tuple hash. Every run used service port 443, whose bit 8 is 1, so bit 8 of the destination port stuck at 1 in the tuple hash changed nothing. Plain traffic under another port does not show it either. All tracked headers carry the same port, so the stuck bit moves every tuple tag by the same amount, and matches stay matches. The collide run now sends one flow under a service port and again under the port with one bit flipped, for each of the 16 bits around 8443 (0x20FB). The second header must be MIGRATED, because its tuple is not the bound one. The exception is bits 10 to 13, which the tuple hash leaves out of both set and tag, so there the flow hits. The run then sends 1,500 mixed headers under 8443, checked verdict by verdict.
- Tick length. The ageing run used to find the tick by calibration, which adapts to a wrong tick length. It now writes ``TICK`` 20 early in tick 0 and checks six boundaries at multiples of 5,376 cycles from the core reset. With ``TIMEOUT`` at 2, two sessions are made in the middle of tick k. The first must hit 48 cycles before tick k + 3 starts (age 2), and the second must be new 48 cycles after it (age 3). The run then writes ``TICK`` 0 when a tick has lasted 288 cycles, so that tick must end at its next 256-cycle step, 512 cycles after it began. The calibration that follows must find that boundary within 8 cycles.
- Victim choice. The eviction tests used ages one tick apart and below 8, so a wrong bit 3 in the compare of way 1 survived. The ageing run now fills twelve sets with four live sessions each (``TIMEOUT`` 255), made in way order and then refreshed so that their ages are those of the table when a new flow arrives. The new flow must be NEW_EVICT in the way given. Ties and one-tick gaps at 255 make any of bits 0 to 7 of the winner's age, read as 0, change the victim. The patterns at 0 and 1 do the same for a loser's bit read as 1, except bit 0 of a way above the winner.
- One-bank streams. The control draw has a mutant that marks bank 0 as read by every header. The earlier ageing run caught it through a chance mismatch in its random traffic, and after the changes above it no longer did. The ageing run now makes 16 sessions in one bank and then sends headers that all read the other bank, back to back, until the sessions have been dead for two passes of their bank. Counter 14 must then count every one of them. It does this for both banks. The mutant fails it with counter 14 at 991 where 839 is expected.
- Core reset behind a pair of writes, and writes across the end of the start-up sweep. These were written for the bridge mutant below and did not catch it. They still check two interface rules that no run covered. A core reset that lands while a second write waits behind the first leaves both registers at their reset values, and a write that ends with ERROR around the end of the sweep has no effect.

.. list-table:: Age patterns of the victim check
   :header-rows: 1
   :widths: 40 20 40

   * - Ages of ways 0 to 3 (ticks)
     - Victim
     - Purpose
   * - 27 18 9 0, and its rotations
     - oldest, in each way in turn
     - Gaps of 9 ticks
   * - 255 255 254 253
     - 0
     - Tie with a higher way
   * - 253 255 255 254
     - 1
     - Tie with a higher way
   * - 254 253 255 255
     - 2
     - Tie with a higher way
   * - 252 253 254 255
     - 3
     - One tick over a lower way
   * - 0 0 0 0
     - 0
     - Tie of all four
   * - 0 1 0 0, 0 0 1 1, 0 0 0 1
     - 1, 2, 3
     - Winners one tick above the rest

.. list-table:: Mutants caught
   :header-rows: 1
   :widths: 40 30 30

   * - Bench
     - All (26 of 30 needed)
     - Control (14 of 20 needed)
   * - Before these checks
     - 25
     - 19
   * - With them
     - 28
     - 19
   * - With the long count
     - 29
     - 19

With the new checks the destination port (collide), the tick counter (ageing), the victim compare (ageing) and the bank mutant (ageing) are caught. Bit 16 of the counter 11 snapshot stuck at 0 survived too, until ``test=backpressure`` gained a long count: with every map entry invalid it sends 65,600 new flows, all NO_BACKEND, and then checks every counter. That adds about 1.2 s. Two mutants survive:

- The bridge's request raised while the fabric side sees ``core_ready`` low. The term matters only when a request waits while the core is in reset or sweeping. In every case we built (the pair above at 48 offsets, writes across the end of the sweep at 16 phases, the earlier core resets during transfers) the transfer ended with ERROR and nothing landed. We expect that the request it raises reaches the core only while the core is held in reset, which the 16 ns minimum reset length ensures, so a test would need a reset shorter than the interface allows. This is inferred from the ports alone.
- The load enable of the verdict's setting field stuck at 1 (control draw). It loads the field in cycles with no header, and no verdict in any run differed. A difference while ``vrd_valid`` is low would not break the interface, which defines ``vrd_data`` only while ``vrd_valid`` is high.

Release 1.1
-----------

From Release 1.1 on, a NO_BACKEND verdict carries the decode fields and the tuple set in bits 32:0 (Gannett-CFT interface, Verdict port). The model and testbench changes are patches of the ECO. They are applied with the RTL patch to a copy of the Release 1.0 sources, so the Release 1.0 bench above still builds as recorded. The ECO design description lists the eleven runs above and ``test=no_backend``.

- The model fills bits 32:0 of a NO_BACKEND verdict as for a tracked one, so every NO_BACKEND verdict of every run is compared in all 96 bits.
- The testbench checks every slow-path verdict a second time, from the header and the configuration alone and apart from the model's decision. A NO_BACKEND verdict must have zeros in bits 59:33 and the header's ``decoded``, ``server_id``, ``setting``, ``cid_length`` and ``tuple_set`` in bits 32:0. Every other slow-path verdict must have zeros in bits 59:0.
- ``test=no_backend`` sends new flows whose map entry is invalid, with three kinds of index: the decoded server ID, the CID hash for an ID that cannot be decoded (setting 3, or too short for its setting's field), and the CID hash for a decoded ID of 512 or above. Forty of each kind go back to back, and each must give NO_BACKEND with its kind of index. The run also alternates a new session and an unmapped flow in one set back to back, in eight sets. For each kind it then writes the missing map entry, at the verdict's server ID when ``decoded`` is 1 and at the CID set otherwise, and the same header must come back NEW with the written port and backend and the same bits 32:0. Then follow 800 mixed headers, with corrupted copies of the unmapped flows, and 60 headers while ``enable`` is 0. The run fails if any kind of index was not seen.

.. list-table:: Release 1.1 runs on the ECO sources
   :header-rows: 1
   :widths: 28 12 60

   * - Run
     - Result
     - Notes
   * - ``test=no_backend`` (seed 12)
     - pass
     - 1,026 verdicts in 0.25 s. 397 NO_BACKEND, of which 146 by the decoded ID, 132 by the hash with server ID 0 and 119 by the hash with an ID of 512 or above. 174 other slow-path verdicts.
   * - The eleven runs above
     - pass
     - NO_BACKEND verdicts checked: 603 in ``workload``, 65,774 in ``backpressure``, between 8 and 126 in each of the others

To see the new checks fail, we applied the model and bench patches without the RTL patch, so that the Release 1.0 RTL gives zeros in bits 32:0 of a NO_BACKEND verdict. All twelve runs then fail at their first NO_BACKEND verdict, where both the field check and the model comparison report it::

  MISMATCH 10451000 ps cycle 11083: NO_BACKEND verdict of the header accepted at cycle 11074
    header fields decoded=1 sid=123 setting=0 len=9 tuple_set=115
    bits 32:0     decoded=0 sid=0 setting=0 len=0 tuple_set=0
  MISMATCH 10451000 ps cycle 11083: verdict of header accepted at cycle 11074
  BENCH FAIL no_backend: 6 mismatches

With the Release 1.0 model as well, which expects those zeros, only the field check fires, and every run still fails.

The sign-off checks of the ECO configuration pass. The bench passes all twelve runs. Coverage reaches 100% of lines (485) and 230 of 231 branches, where the one left is the ``test_mode`` arm of the core reset select. The mutants are caught at 29 of 30 (26 needed) and 19 of 20 in control logic (14 needed). The two survivors are the two of Release 1.0 above, the bridge's request term and the load enable of the verdict's setting field. The draw put no mutant in the new gating of the verdict formatter. In a copy of the ECO sources we changed that gating by hand, in five ways (the fields moved from NO_BACKEND to DISABLED, DISABLED or TRUNCATED given them as well, the fields kept for every code, and bits 59:33 kept for NO_BACKEND), and ``test=no_backend`` failed on each.

1.2 GHz grade
-------------

The grade runs the Release 1.1 bench, all twelve runs, with ``clk`` at 0.833 ns. The locked bench checks the AHB access times only for a ``clk`` period between 0.933 and 0.953 ns, so the grade's bench patch adds the same check for a period between 0.825 and 0.841 ns. The patch only adds lines to the bench. It applies to a transfer on its own, as the locked check does, once ``STATUS.core_ready`` has read 1, and it reports through the bench's mismatch path.

We derived the windows from the bridge's handshake (Gannett-CFT plan, Clocks, resets and crossings). Take the address phase to end at ``hclk`` edge A. The slave raises ``req`` at A + 1, the core sees it through two flops and takes the request one ``clk`` edge later, and a register access raises ``ack`` at the next edge. ``ack`` therefore rises 3 to 4 core cycles after A + 1 (2.50 to 3.33 ns), which always falls between edges A + 2 and A + 3. The fabric half sees ``ack`` through two flops and raises ``hreadyout`` one edge later, so a register access takes exactly 7 cycles. A map access waits for the next odd core edge and for the map's own acknowledge, so its ``ack`` rises 3 or 4 core cycles later, 5.00 to 6.66 ns after A + 1. That is on either side of edge A + 4, so a map access takes 8 or 9 cycles.

These figures hold when the bridge is idle at the address phase. The fabric half starts no new request until it sees ``ack`` low again. ``req`` falls one edge before the previous access ends, and ``ack`` follows 1.67 to 2.50 ns later, so an address phase in the cycle after that access's last data cycle can wait one cycle more. An address phase in the last data cycle itself ends one edge earlier, but its ``req`` waits for the same fall of ``ack``, so it takes exactly one cycle more than in the cycle after. That gives the three rows below, which are the windows that the interface gives for the grade (Gannett-CFT interface, 1.2 GHz grade). The bench checks the first two rows but not the third, since such a transfer is not on its own. The bench runs without path delays, and the register window keeps at least 0.5 ns of margin at both ends for the delays of the crossing in silicon.

.. list-table:: Access-time windows at 0.833 ns, in ``hclk`` cycles from the address phase to the end of the data phase
   :header-rows: 1
   :widths: 52 24 24

   * - Address phase of the transfer
     - Register
     - Map word
   * - Any later cycle, with the bridge idle
     - 7
     - 8 to 9
   * - In the cycle after the last data cycle of the previous core access
     - 7 to 8
     - 8 to 10
   * - In the last data cycle of the previous core access (not checked)
     - 8 to 9
     - 9 to 11

The design review gave 7 and 8 or 9 at 833 ps. That holds for an idle bridge, and the other two rows add the wait for the handshake's return.

We ran the grade's sign-off bench check on the grade's sources, with the seeds of the design description, and all twelve runs passed in 38 s. We also ran the twelve runs at seeds 1 to 60 (720 runs) with the grade's bench. The only failures were three ``test=collide`` runs (seeds 11, 22 and 54), where the bench's own stimulus check found that a directed header did not reach its intended case. At 0.943 ns the same run fails that way at seeds 34 and 40, so the cause is in the stimulus and not in the period. To see the access times themselves, a scratch copy of the bench printed every one in 576 runs at 0.833 ns (all twelve tests at seeds 1 to 12, and nine of them at seeds 13 to 60). The phase of ``hclk`` against ``clk`` moves by 334 ps every ``hclk`` cycle, so every run passes through all phases.

.. list-table:: Access times seen in 576 runs at 0.833 ns
   :header-rows: 1
   :widths: 46 18 12 12 12

   * - Transfer
     - Accesses
     - 7
     - 8
     - 9
   * - Register, on its own, bridge idle
     - 51,462
     - 51,462
     - 0
     - 0
   * - Map word, on its own, bridge idle
     - 110,345
     - 0
     - 46,706
     - 63,639
   * - Register right after a core access, behind a ``STATUS`` read
     - 60
     - 32
     - 28
     - 0

No locked run issues a transfer on its own in the cycle right after a core access ends, so the second row of the windows is not reached by the check. The extra cycle was seen only on register accesses queued behind a zero-wait ``STATUS`` read, which are not on their own.

To see the check fail, we applied two faulty RTL changes on top of the grade's sources, each in a copy of its own, and ran ``test=ahb`` (seed 6) at 0.833 ns under sign-off. ``make grade-bench-bad`` repeats this and succeeds only when each run fails with its message.

- ``bridge_slow_ack`` adds one ``hclk`` flop behind the acknowledge synchronizer, so every core access takes one cycle more. Every register access on its own then fails, and the run stops before its first map access.
- ``map_done_late`` completes a map access two core cycles after the map's acknowledge, one slot late, and leaves register accesses as they are. A map access then takes 9 or 10 cycles, and the first one at 10 fails.

::

  bridge_slow_ack:
  MISMATCH 280000 ps cycle 336: register access to 008 took 8 hclk cycles at clk 0.833 ns, not 7
  MISMATCH 298000 ps cycle 358: register access to 00c took 8 hclk cycles at clk 0.833 ns, not 7
  MISMATCH 318000 ps cycle 382: register access to 010 took 9 hclk cycles at clk 0.833 ns, not 7
  BENCH FAIL ahb: 3 mismatches
  map_done_late:
  MISMATCH 3328000 ps cycle 3995: map access to 800 took 10 hclk cycles at clk 0.833 ns, not 8 to 9
  BENCH FAIL ahb: 1 mismatches

Without the grade's bench patch, the run with the slow acknowledge passes. With the slow acknowledge, the window of 7 to 8 and 8 to 10 alone would have passed 28 of the 197 register accesses and 69 of the 74 map accesses of that run.

The grade's sign-off (run ``grade-4``) ran the twelve runs on RTL, on the synthesized and on the routed netlist, coverage and mutants with the new check, and all passed: 24 of 24 netlist runs, 100% of lines and 99.6% of branches, 29 of 30 mutants and 19 of 20 in control, with the two survivors of Release 1.1. The check is silent at 0.943 ns, so the Release 1.1 results above stand.

Release 2.1 bench
-----------------

Release 2.1 (the grade with spare cells) has a bench patch of its own, applied after the ECO and grade patches and only to its own sources, so that Release 2.0 keeps the bench it was released with. It changes two things, and the twelve runs of the design description stay as they are, since sign-off takes twelve runs at most.

``test=ahb`` ends with chains of two to four register and map accesses in which each transfer's address phase comes in the cycle after the last data cycle of the previous core access, 40 chains alone and 40 under header traffic. Reads are compared with the words written earlier in their chain or with the model. The grade's access-time check then reaches the second row of its windows, which no locked run reaches on its own. Its limits are unchanged, and its message now says which window it judged. At 0.833 ns the run fails unless both kinds of access were checked in that row. The same chains run alone as ``test=ahb_after_core``. No chain puts an address phase in the last data cycle of the access before it, so the third row of the windows stays unchecked.

.. list-table:: Access times of ``test=ahb`` (seed 6) at 0.833 ns with the Release 2.1 bench
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Transfer
     - 7
     - 8
     - 9
     - 10
   * - Register, bridge idle
     - 252
     - 0
     - 0
     - 0
   * - Map word, bridge idle
     - 0
     - 53
     - 62
     - 0
   * - Register right after a core access
     - 40
     - 40
     - 0
     - 0
   * - Map word right after a core access
     - 0
     - 26
     - 26
     - 24

``make spare-bench-bad`` runs ``test=ahb`` (seed 6) on a bridge that raises a request one ``hclk`` cycle late after it had to wait for the acknowledge to fall (tests/cases/bridge_late_release.patch). Only a transfer right after a core access takes longer, and the run fails with::

  MISMATCH 17194000 ps cycle 20641: register access to 00c took 9 hclk cycles at clk 0.833 ns right after a core access, not 7 to 8
  BENCH FAIL ahb: 1 mismatches

The twelve runs of the Release 2.0 bench all pass on that faulty RTL at 0.833 ns, so only the new chains show it.

``test=collide`` missed its intended case at some seeds. In every miss the RTL and the model agreed, and the stimulus was at fault:

- The colliding pair of the same-set-and-tag case drew its connection ID at random, so its session could land in a set that was still in the bench's pool, which a later case then took as empty (seeds 11 and 54 at 833 ps).
- The client's own ID is not decoded, so its map index is its session set, and the set came from the pool without regard to the map. Where the bench leaves that entry invalid, the header got NO_BACKEND instead of NEW (seed 22 at 833 ps, seed 40 at 943 ps).
- The server's ID over the client's tuple took a random set, once the full set of the first case, which gave NEW_EVICT instead of NEW (seed 34 at 943 ps).
- The random traffic of the map-rewrite case writes sets that are still in the pools, so a later port-bit case could draw a full tuple set (bound 0 instead of 1). This showed at seeds 45 and 49 at 833 ps once the other causes were fixed.

The Release 2.1 stimulus places every directed session in a set from the pool, gives an ID that takes its map entry from its set a set whose entry is valid, and drops from the pools every set that holds a valid way before the cases that need empty ones. No check was removed or widened. ``make spare-collide-seeds`` runs ``test=collide`` at seeds 1 to 60 at 0.833 and 0.943 ns and fails on any miss, and ``SPARE_SEEDS_DESIGN=grade/design.json`` runs the same seeds on the Release 2.0 bench:

.. list-table:: ``test=collide`` at seeds 1 to 60
   :header-rows: 1
   :widths: 20 40 40

   * - Period
     - Release 2.0 bench
     - Release 2.1 bench
   * - 0.833 ns
     - seeds 11, 22 and 54 fail
     - all 60 pass
   * - 0.943 ns
     - seeds 34 and 40 fail
     - all 60 pass

Seeds 61 to 400 were also run, outside any make target: the Release 2.0 bench failed at 16 seeds at 0.833 ns and 15 at 0.943 ns, and the Release 2.1 bench at none.

Spare cells
-----------

The spare cells drive nothing, so the function is that of the grade. Our equivalence run proves the routed netlist of the spare layout equal to the grade's RTL with the spares in it, and sign-off's netlist runs take the routed netlist through the twelve runs. The spare check (``make spare-check``) reads a layout and the planned places that the spare stage wrote, and fails where a cluster is missing or incomplete, a spare cell lies more than 1 um from its planned place, a spare input is not on its cluster's tie net (the flop's clock must reach ``clk`` through the tree's buffers), a spare output is connected, a tie net carries anything but its cluster's inputs, or a logic cell of the band has no cluster within 20 um. It is seen to fail on a layout with one spare cell moved by 1.5 um and on one with a cluster's HB4xp67 removed (``make spare-check-bad``). The scan simulation lists every flop off the chains with its reason (the synchronizer flops and the spare flops) and fails on a flop off the chains without one, as it does on tests/cases/scan_flop_unscanned.v.

Release 2.2 bench
-----------------

In Release 2.2 a NO_BACKEND verdict whose index came from the hash (``decoded`` 0) carries the session set of its lookup in bits 44:36 (Gannett-CFT interface, Release 2.2). The model and bench changes are patches of their own, applied after those of Release 2.1 and only to the Release 2.2 sources, so every earlier release keeps its bench. The model sets bits 44:36 of such a verdict to its CID set, so the model comparison covers all 96 bits as before.

The locked Release 1.1 field rule holds every NO_BACKEND verdict to zeros in bits 59:33. The new function puts the set in bits 44:36, which that rule forbids, and ``test=no_backend`` alone sends a few hundred hashed unmapped flows, so every run would fail (the set is 0 once in 512). The Release 2.2 bench patch replaces that one rule and nothing else:

- Bits 59:45 and 35:33 of a NO_BACKEND verdict must be zero.
- With bit 32 at 0, bits 44:36 must equal the header's session set. The bench takes it from the header alone, with the parser and CID hash of the reference functions that the field rule already uses, under the configuration that matched bits 32:0.
- With bit 32 at 1, bits 44:36 must be zero.

The checks of bits 32:0 and of the other slow-path codes are unchanged.

``test=no_backend`` gains a directed case in twelve sets. These are the ten sets whose map entry the bench leaves invalid, and sets 0 and 511, whose entries are cleared for the case, so that every bit of the field is checked at 1 and at 0. In each set a hashed unmapped header (an ID that cannot be decoded, or one of 512 or above, in turn) follows a tracked header of another set and comes right before a decoded unmapped header whose session set is the complement. A set left over from the header before, or a decoded verdict that keeps its set, then shows in the field. The entries of sets 0 and 511 are then written back at the index that bits 44:36 give, and each header must come back NEW with the written port and backend. The tracked header draws its own server ID and avoids 0 and 511, whose map entries the case clears.

The run counts the verdicts checked under each arm of the new rule and prints them with the directed share and the bits seen at each value. It fails if either directed count is not twelve, if either arm was never reached, or if a bit of the field was not seen at both values.

.. list-table:: ``test=no_backend`` with the Release 2.2 bench and RTL
   :header-rows: 1
   :widths: 16 28 28 28

   * - Seed
     - Set checked, ``decoded`` 0 (directed)
     - Zero checked, ``decoded`` 1 (directed)
     - Bits seen at 1 and at 0
   * - 12
     - 247 (12)
     - 150 (12)
     - 1ff, 1ff
   * - 1
     - 260 (12)
     - 162 (12)
     - 1ff, 1ff
   * - 2
     - 256 (12)
     - 161 (12)
     - 1ff, 1ff
   * - 3
     - 259 (12)
     - 166 (12)
     - 1ff, 1ff
   * - 5
     - 243 (12)
     - 148 (12)
     - 1ff, 1ff
   * - 7
     - 290 (12)
     - 139 (12)
     - 1ff, 1ff
   * - 13
     - 250 (12)
     - 169 (12)
     - 1ff, 1ff
   * - 21
     - 255 (12)
     - 156 (12)
     - 1ff, 1ff
   * - 34
     - 266 (12)
     - 159 (12)
     - 1ff, 1ff
   * - 55
     - 262 (12)
     - 160 (12)
     - 1ff, 1ff
   * - 60
     - 260 (12)
     - 158 (12)
     - 1ff, 1ff

Seed 12 is the sign-off run (``signoff run signoff/cft_1200_eco1.toml --only bench``, output in build/signoff/me_bench2), in which all twelve runs pass with 500 headers per 1,000 cycles and a largest latency of 9 cycles. The other seeds repeat that run's command line with another seed, outside any make target, and all pass (logs in build/me_seeds).

``make metal-eco-bench-bad`` applies the Release 2.2 bench and model patches without the RTL patch and runs ``test=no_backend`` (seed 12) under sign-off (output in build/signoff/metal_eco_bench_bad). The Release 2.1 RTL clears bits 44:36, and the run stops at the first hashed NO_BACKEND verdict::

  MISMATCH 10790000 ps cycle 12953: NO_BACKEND verdict of the header accepted at cycle 12944 has 0 in bits 44:36, not its session set 282
  MISMATCH 10790000 ps cycle 12953: verdict of header accepted at cycle 12944
  BENCH FAIL no_backend: 2 mismatches

The target fails unless the first line appears. The two other arms of the rule were seen to fail by hand, each on a copy of the Release 2.2 RTL with the verdict mask changed, at seed 12 (outputs in build/signoff/metal_eco_bench_fault_decoded and build/signoff/metal_eco_bench_fault_way):

- With bits 44:36 kept for every NO_BACKEND verdict, the run fails with ``NO_BACKEND verdict of the header accepted at cycle 12696 with a decoded ID has 438 in bits 44:36, not zero (session set 438)``.
- With bits 35:33 kept under the new mask, it fails with ``NO_BACKEND verdict of the header accepted at cycle 12944 has 0000 in bits 59:45 and 1 in bits 35:33, not zero``.

The two faulty masks were run with the bench before the stimulus fix below. The runs of sign-off's gate-level, coverage and mutant checks on the Release 2.2 configuration use this bench.

Server IDs under the simulator
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulator that sign-off runs the bench in loses values across a loop or branch inside a class method that calls another class method. A variable assigned in the loop reads afterwards as the constant that it held before the loop (0 for an uninitialized local), and an assignment before the loop whose value is overwritten after it can be dropped. Module and package functions are not affected. tests/cases/simulator_do_while.sv shows it: built by that simulator it fails with ``8 of 8 do-while picks are wrong``, and built with the pass behind it turned off (``-fno-life``), or run in the team's own simulator, it prints its PASS line.

Two places in the locked bench are hit, in every release:

- ``pick_sid_valid`` returns 0 at every call, so every valid server ID of the locked runs is 0. In the twelve sign-off runs of Release 2.2 that is 73,832 picks. Server-kind flows, client migrations, the random IDs of ``test=decode``, the map words that ``test=collide`` and ``test=ahb`` rewrite during traffic, and the key probe therefore always use backend-map entry 0.
- ``background_traffic`` loses its set of ``traffic_running``, so ``stop_traffic`` never waits for the traffic loop to end. No printed count changed when this was mended.

The Release 2.2 bench patch mends both in its copy: ``pick_sid_valid`` draws with a plain ``while`` loop, and the traffic loop runs in a task of its own. No check changed. With the mended copy the twelve runs drew all 502 valid server IDs of 0 to 511 and no invalid one, and every run passed. The same two changes on the Release 1.0 sources at 943 ps let all eleven runs pass, and builds of the unchanged sources with ``-fno-life`` print the same lines as the mended copies in every run (outputs in build/signoff/sim_fault_fixed and sim_fault_r10_fixed). The locked bench, which Releases 1.0 to 2.1 keep, still draws server ID 0.

Not covered
-----------

- Two live ways with one tag in a set, which would test the priority of the way on its known tuple. Such a pair only arises when ``TIMEOUT`` is raised before the sweep marks a dead way, and the sweep's position is not visible at the ports.
- Counter snapshots above bit 15, except counter 11, which the long count carries past bit 16.
- Scan, and the netlist runs, which sign-off makes from the same bench. For Release 1.1 sign-off ran all twelve runs, ``test=no_backend`` included, on the resynthesized netlist and on the routed ECO netlist, from three random start states and from all ones, and every one passed (run ``eco1-2``).

Questions on the specification
------------------------------

- The verdict's ``server_id`` is the decoded 16-bit value whenever the ID can be decoded, also when it is 512 or above and the index comes from the hash. The interface note reads so, and the block agrees.
- When a ``TICK`` write takes effect is stated in the specification (Gannett-CFT plan, Session and tuple rules). The ageing run checks both cases, a tick shorter than the new length and one that has already lasted longer.
- A write that a fabric reset cuts in its address phase cannot have reached the core, but the bench also accepts the new value there, as it does for every cut write.
- Up to Release 2.1, a NO_BACKEND verdict whose index came from the CID hash (``decoded`` 0) does not carry that index, since bits 44:36 are zero, and the slow path that installs the entry must hash the connection ID itself. ``test=no_backend`` installs such entries at the CID set that the bench computes. From Release 2.2 the verdict carries the set in bits 44:36 (Release 2.2 bench above).

Release 3.1 bench
-----------------

Release 3.1 reads the session table for the age sweep at every read edge (Gannett-CFT plan, Age sweep). Its bench patch, compact/bench.patch, applies after those of Release 2.2 and only to the Release 3.1 sources, so every earlier release keeps its bench. The model is unchanged. It ages sessions on a tick count that does not wrap, so it takes a session idle for more than ``TIMEOUT`` ticks as dead whatever the sweep did. That matches the RTL only while each bank gets the free read edges that the plan asks for, and the headers of every run stay within that.

The patch adds one case, which runs at the end of ``test=ageing`` after a core reset, since sign-off takes twelve runs at most, and alone as ``test=sweep_alternate``:

- With ``TICK`` 0, ``TIMEOUT`` 255 and every map entry valid but eight in each bank, session A (bank 0) and session B (bank 1) are opened with NEW.
- For 515 ticks, unmapped headers whose sets lie in those sixteen holes then arrive at every accepting edge, header k in bank k mod 2. Each gets NO_BACKEND and writes nothing.
- A and B are sent again and must both come back NEW, each with its own message if not.
- The run fails if a stream header is not accepted two cycles after the one before, if a verdict is missing or late, or if two headers in a row read the same bank. The bank is read from bit 44 of each verdict.
- The seed moves the start of the stream by 0 or 2 cycles, so the bank that Release 3.0 leaves unswept changes with the seed.

With the Release 3.1 RTL the stream has 65,857 headers and both sessions come back NEW. The twelve runs of the design description pass under sign-off, and ``test=ageing`` takes 368 us of simulated time instead of 247 us. ``make compact-bench-bad`` applies the Release 3.1 bench without its RTL patch and runs ``test=sweep_alternate`` (seed 13) under sign-off. The Release 3.0 RTL never sweeps bank 0 in it, and the run fails with::

  MISMATCH 120561000 ps cycle 144731: verdict of header accepted at cycle 144722
  MISMATCH 120565000 ps cycle 144736: header A of session set 235 gave HIT (code 0) after 515 idle ticks, not NEW
  BENCH FAIL sweep_alternate: 2 mismatches

The target fails unless the second line, or the same line for B, appears. Repeating the command lines of these sign-off runs with other seeds, outside any make target, ``test=ageing`` and ``test=sweep_alternate`` pass at seeds 1 to 40 at 0.833 and at 0.943 ns with the Release 3.1 RTL, and with the Release 3.0 RTL ``test=sweep_alternate`` fails at all 40 seeds at 0.833 ns, on A at 19 and on B at 21. The stall, verdict and bank-order checks were seen to fail by hand, once each, on a copy of the bench with one gap in the stream and one header in the wrong bank.
