Gannett-CFT plan
================

Gannett-CFT is the connection-ID flow tracker of one 400GbE port of a QUIC-aware load balancer. It parses one header slice every two core cycles down to the QUIC destination connection ID, recovers the server ID with a keyed four-round Feistel, looks the flow up in a 2,048-entry session table and a 2,048-entry tuple index, and sends a 96-bit verdict east nine cycles later. It is one flat ASAP7 block (level and top module ``cft``) at 1.06 GHz, with about 48,000 placed cells and 18 SRAM macros. The ports, registers, verdict format and the ordering rules seen from outside are in the interface note (Gannett-CFT interface). This note fixes the function behind them and the implementation.

Header parsing
--------------

Slice byte k (k = 0 to 63) is frame byte 12 + k and lies in ``hdr_data[511-8k -: 8]``. Multi-byte fields are big-endian. Parsing stops at the first rule that fails, in the order of the table, and the header then gets that verdict code.

.. list-table::
   :header-rows: 1
   :widths: 6 60 34

   * - Step
     - Rule
     - On failure
   * - 1
     - Bytes 0 and 1 are the first EtherType. 0x8100 or 0x88A8 is a VLAN tag, and the next EtherType follows 4 bytes later. Up to two tags are taken. A third TPID, or an EtherType other than 0x0800 and 0x86DD, fails.
     - NOT_IP
   * - 2
     - The L3 header starts at o3 = 4 n + 2, with n tags. IPv4: the version nibble is 4 and the header length IHL is at least 5. IPv6: the version nibble is 6.
     - MALFORMED
   * - 3
     - IPv4 only: the more-fragments flag and the fragment offset are 0.
     - FRAGMENT
   * - 4
     - IPv4 protocol (o3 + 9) or IPv6 next header (o3 + 6) is 17.
     - NOT_UDP
   * - 5
     - The UDP header starts at o4 = o3 + 4 IHL (IPv4) or o3 + 40 (IPv6). The QUIC first byte at o4 + 8 lies inside the slice (o4 + 8 <= 63).
     - TRUNCATED
   * - 6
     - The UDP destination port (o4 + 2) equals ``SERVICE_PORT``.
     - NOT_QUIC
   * - 7
     - Long header (first byte bit 7 set): the DCID length byte at o4 + 13 lies inside the slice and holds 1 to 20, and the DCID starts at o4 + 14. Short header: the DCID starts at o4 + 9, its setting r is the top two bits of its first byte, r is not 3, ``LEN<r>`` is 8 to 16, and the DCID length is 1 + ``LEN<r>``.
     - MALFORMED, or TRUNCATED when the length byte lies outside the slice
   * - 8
     - The DCID ends inside the slice (start + length <= 64).
     - TRUNCATED

A header that passes every step is trackable. While ``CTRL.enable`` is 0 every header gets DISABLED, whatever it holds. The 5-tuple is the source and destination address (IPv4 addresses in the low 32 bits of a 128-bit field, upper bits 0), the UDP source and destination ports, and an IPv6 flag. The protocol is always UDP and is not kept.

The slice is an interface limit. It starts at frame byte 12, the latest start from which two VLAN tags can still be found, and holds 64 bytes. Every IPv4 case without options fits. IPv6 fits only short headers with a DCID of up to 13 bytes untagged (an encrypted field of up to 12 bytes), 9 bytes with one tag and 5 with two, and long headers with a DCID of up to 8 bytes untagged. Other IPv6 headers get TRUNCATED, write no table and are counted.

Server-ID decode
----------------

The DCID is c[0] to c[n-1]. Its setting is r = c[0][7:6]. With L = ``LEN<r>``, the header is decodable when r is not 3, L is 8 to 16 and n >= 1 + L. The encrypted field is c[1] to c[L]. Its left half is the first h = ceil(L/2) bytes and its right half the other L - h bytes. Each half is held left-aligned in a 64-bit word (its first byte in bits 63:56) with zeros below, and its mask has ones over the half's bits.

The round function is F(x, k) = P(S(x xor k)) on 64 bits:

- S applies the 4-bit S-box ``C 5 6 B 9 0 A D 3 E F 8 4 7 1 2`` (input 0 to F, hexadecimal) to each of the 16 nibbles.
- P moves bit i to bit 16 i mod 63 for i = 0 to 62, and bit 63 stays.

With the setting's 128-bit key K (``KEY<r>_0`` in bits 127:96), the round keys are k1 = K[127:64], k2 = K[63:0], k3 = rotl(k1, 17) xor 0x9E3779B97F4A7C15 and k4 = rotl(k2, 17) xor 0xC2B2AE3D27D4EB4F. The decode is four rounds:

1. R = R xor (F(L, k1) and mask_R)
2. L = L xor (F(R, k2) and mask_L)
3. R = R xor (F(L, k3) and mask_R)
4. L = L xor (F(R, k4) and mask_L)

The server ID is bits 63:48 of the final L. The encoder that a server uses runs the same four steps in the opposite order (4, 3, 2, 1). When the header is decodable and the server ID is below 512, the backend-map index is the server ID (``decoded`` = 1). Otherwise it is the CID hash's set (``decoded`` = 0), which gives a new client connection a stable backend before the server has issued its own connection ID.

Hashes
------

Both hashes are fixed linear maps, chosen for a short XOR depth. rotl is a left rotation of a 64-bit word.

CID hash. C is the DCID in 160 bits, c[0] in bits 159:152, zero beyond its length, and n its length.

- a = C[159:96], b = C[95:32], c = {C[31:0], 27'b0, n}
- f = a xor rotl(b, 23) xor rotl(c, 41)
- m = f xor rotl(f, 13) xor rotl(f, 31)
- set = m[8:0], tag = m[35:9] (27 bits)

Tuple hash. S and D are the 128-bit source and destination addresses.

- a = S[127:64], b = S[63:0], c = D[127:64], d = D[63:0], e = {source port, destination port, 31'b0, IPv6 flag}
- f = a xor rotl(b, 11) xor rotl(c, 23) xor rotl(d, 37) xor rotl(e, 51)
- m = f xor rotl(f, 13) xor rotl(f, 31)
- set = m[8:0], tag = m[28:9] (20 bits)

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Table
     - Macros
     - Organization
     - Placement
   * - Session
     - 8 x ``fakeram_256x64``
     - 512 sets x 4 ways
     - Way w of set s in ``u_session.u_ram_s<w><s[8]>``, row s[7:0]
   * - Tuple index
     - 8 x ``fakeram7_256x32``
     - 512 sets x 4 ways
     - Way w of set t in ``u_tuple.u_ram_t<w><t[8]>``, row t[7:0]
   * - Backend map
     - 2 x ``fakeram7_256x32``
     - 512 entries
     - Entry i in ``u_backend.u_ram_b<i[8]>``, row i[7:0]

.. list-table:: Session entry (64 bits)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 63
     - valid
     - Written by a header since the start-up sweep
   * - 62:61
     - state
     - 0 open, 1 established, 2 migrated, 3 expired (marked by the age sweep)
   * - 60:34
     - tag
     - CID hash tag
   * - 33:31
     - port
     - Egress port
   * - 30:21
     - backend
     - Backend index
   * - 20
     - bound
     - The session holds a tuple binding
   * - 19:9
     - binding
     - Location of the binding, tuple set in 19:11 and way in 10:9 (0 when unbound)
   * - 8:0
     - stamp
     - Tick of the last header

.. list-table:: Tuple entry (32 bits)
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 31
     - valid
     - The entry holds a binding
   * - 30:11
     - tag
     - Tuple hash tag
   * - 10:0
     - session
     - Location of the bound session, set in 10:2 and way in 1:0

The backend-map entry is the ``MAP<i>`` register word.

Session and tuple rules
-----------------------

A tick counter ``now`` of 9 bits counts ticks of (``TICK`` + 1) x 256 cycles from 0 at the second ``clk`` edge after ``rst_n`` rises. A header uses the value of ``now`` in its S4 cycle, both for its live checks and for the stamps it writes. A ``TICK`` write applies to the tick in progress, which ends once it has lasted (``TICK`` + 1) x 256 cycles under the new value, or at its next 256-cycle step if it has already lasted longer. The age of a session entry is (now - stamp) mod 512. A way is live when it is valid, its state is not 3 and its age is at most ``TIMEOUT``. It is dead when it is valid but not live.

For a trackable header with CID set s and tag g, tuple set t and tag u:

1. Session match: way w matches when it is live and its tag equals g. Tuple match: way v matches when it is valid and its tag equals u. A matching session way w is on its known tuple when some matching tuple way holds the location (s, w).
2. Hit way: the lowest matching way on its known tuple, or else the lowest matching way.
3. Hit on the known tuple: HIT. The stamp becomes now, state 0 becomes 1, and no tuple entry is written.
4. Hit, not on the known tuple, session unbound: HIT. The stamp and state change as in 3, and the binding is inserted as in 7 with no drop.
5. Hit, not on the known tuple, session bound: MIGRATED. The old binding is dropped, the new one inserted as in 7, the state becomes 2 and the stamp now. Port and backend stay as stored.
6. No match: the backend-map entry is read. If it is not valid, the verdict is NO_BACKEND, carries the decode fields and the tuple set in bits 32:0 (Release 1.1 on), and nothing is written. Otherwise the victim way is the lowest invalid way, or else the lowest dead way, or else the live way with the largest age (lowest way on a tie), which gives NEW_EVICT instead of NEW. A valid victim that is bound has its binding dropped. The new entry is valid, state 0, tag g, the map's port and backend, stamp now, and its binding inserted as in 7.
7. Insert into tuple set t: when the drop lies in set t, the insert takes the dropped way as one write. Otherwise it takes the lowest invalid way of set t, leaving out the dropped way's memory (same way and same bank as the drop). With no such way the binding is not placed, the session is stored unbound and counter 13 counts it. The new tuple entry is valid, tag u and session location (s, w).

A drop writes the tuple entry with valid 0. The other bits of an invalid tuple entry are never used. A binding is removed only by its own session, and an insert never replaces a valid tuple entry, so a bound session's binding location always points at its own binding. Several sessions may bind one tuple, which is the normal case when a client moves from its own connection ID to one issued by the server over the same 5-tuple.

Rates. A CID tag of 27 bits gives a false hit with probability about 4 x 2^-27 (3 x 10^-8) for a lookup of a new flow in a full set. A false hit is taken as a migration of the other flow's session, with that session's backend. At full load, random hashing puts about Poisson(4) bindings on each tuple set, and about 20% of sessions stay unbound. An unbound session retries its insert on each of its headers and never reports a migration.

Age sweep
---------

The stamp has 9 bits, so a session left idle for 512 ticks would look fresh again. An age sweep therefore marks dead ways expired (state 3) before that can happen.

- Each bank has its own row pointer. At every read edge (odd edge, see Slot schedule) after the start-up sweep, the sweep reads all four session ways of the next row of one bank: the bank that no header reads at that edge, or, when no header reads, the bank that the sweep did not read last.
- The data is registered at the next edge. Each way that is valid, not in state 3 and older than ``TIMEOUT`` is marked.
- At the third edge after the read (an even edge whose only header write goes to the other bank), the marked ways are written back with state 3 and every other bit unchanged. A way that a header wrote in the same row at the first edge after the read is left out, since that header's data is newer.
- The next read comes at the edge of the mark, so two operations are in flight at once. The row pointer moves at the edge after the read, before the next read of that bank.
- Counter 14 counts the marked ways that are written.

A bank is read at every read edge at which a header reads the other bank, and at least at every second read edge that headers leave free in it, whatever the other bank's headers do. A pass over a bank's 256 rows therefore takes at most 512 read edges that headers leave free in that bank, and 1,024 cycles for both banks when no header arrives. A dead way stays dead for at least 256 ticks before its age wraps, since ``TIMEOUT`` is at most 255, and that is 32,768 read edges at the shortest tick of 256 cycles. Every dead way is therefore marked before its age wraps as long as headers leave its bank free at 512 of those read edges, one in 64. A stream in which every header reads one bank stops that bank's sweep. With random hashing the chance of that lasting 100 headers is 2^-99, but the hash is fixed, so a source that picks its connection IDs can make such a stream. A header that reads a row just before the sweep writes it evaluates the timeout itself and reaches the same result. Each session macro takes at most a read at every odd edge and a write at every even edge, which the specification's SRAM power at full rate covers.

Releases 1.0 to 3.0 start an operation only when none is in flight, so they read at every second read edge. A full-rate stream whose headers read the two banks in turn then puts the same bank's headers beside every sweep read, and the other bank is never swept. Release 3.1 has the sweep described above.

Slot schedule
-------------

``cft_ctrl`` keeps a phase that alternates every cycle. Headers are accepted only at even edges, called E0 for that header, and stage k lies between edges Ek and Ek+1.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - Port register holds the slice (loaded at E0 under a clock gate). TPID and EtherType compares, tag count, L3 fields, UDP offset.
   * - S1
     - L3 checks, UDP window, service-port compare
   * - S2
     - QUIC form, DCID offset and length, length checks, ``LEN<r>`` sampled
   * - S3
     - DCID and 5-tuple extraction, setting select, key and halves latched for this header
   * - S4
     - Both hashes straight into the session and tuple address pins (read at E5). Feistel rounds 1 and 2.
   * - S5
     - Session and tuple read, live check and 4-way tag compares, also against the previous header's writes. Feistel rounds 3 and 4 and the index select straight into the backend-map address pins (read at E6).
   * - S6
     - Decision: merge of the previous header's writes, hit way, known tuple, victim, drop and insert, backend
   * - S7
     - Write data held in registers at the macro pins; session and tuple writes at E8
   * - S8
     - Verdict formatted, east port register loaded at E9

Parsing starts in S0 from the port register itself, since a stage that only copied the slice would add 545 flops that do nothing. Slice bytes 3 and 7 (the low byte of a VLAN tag's TCI, or the IPv4 DSCP byte) are used by no rule, so they stay unread.

Every session and tuple macro is read only at odd edges and written only at even edges. Header h + 1 reads at h's E7, one edge before h writes at E8, so its S6 merges h's writes (one session way, up to two tuple entries). Header h + 2 reads after them, and one level of bypass is enough. The backend map is read by headers at even edges. Its odd edges serve AHB reads and writes, so the fabric never stalls the header path. The start-up sweep writes row i of all 18 macros in cycle i after the core reset ends.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 36

   * - Clock
     - Period (func)
     - Period (shift)
     - Uncertainty
     - Domain
   * - ``clk``
     - 0.943 ns
     - 10 ns
     - 28 ps setup, 8 ps hold
     - Everything but the AHB slave and the fabric half of the bridge
   * - ``hclk``
     - 2.0 ns
     - 10 ns
     - 60 ps setup, 8 ps hold
     - ``cft_ahb`` and the fabric half of ``cft_bridge``

- No ASAP7 scan flop has an asynchronous reset, so every reset flop is reset synchronously.
- ``rst_n`` passes a two-flop ``cft_sync`` on ``clk`` (``u_rst_sync``). The core uses the synchronized copy. In ``shift`` mode ``test_mode`` selects ``rst_n`` directly.
- ``hresetn`` is used directly by the fabric flops as a synchronous reset, timed as an ``hclk`` input, so the slave takes a transfer in the first cycle after its release.
- Synchronizer flops have no reset. The bridge's held fields (address, write data, write flag, read data) have no reset and load only with their qualifier.
- The payload stages have no reset.
- Minimum reset length is 16 ns for each reset, eight cycles of the slower clock. That covers the two-flop synchronizers on both sides and the bridge's return to idle.

``cft_bridge`` carries one core access at a time with a four-phase handshake. The fabric half loads address, write flag and write data, then raises ``req``. The core half sees ``req`` through a ``cft_sync``, performs the access (a map access waits for the next odd edge), loads the read data and raises ``ack``. The fabric half sees ``ack`` through a ``cft_sync``, completes the AHB transfer, drops ``req``, and starts no new request until it sees ``ack`` low. A core reset clears ``ack`` and ``core_ready``, and a fabric side that sees ``core_ready`` low ends its transfer with ERROR, which overrides an ``ack`` seen in the same cycle. After a fabric reset, the fabric half waits for ``ack`` low before it raises ``req`` again, so it never replays or mixes a transfer that the reset cut short.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Scheme
     - Reason
   * - ``rst_n`` into ``u_rst_sync``
     - reset (func), other (shift)
     - Outside pin. In shift mode ``test_mode`` routes the pin straight to the flops.
   * - ``req`` (hclk to clk)
     - synchronizer
     - Four-phase handshake
   * - ``ack``, ``core_ready`` (clk to hclk)
     - synchronizer
     - Four-phase handshake and core status
   * - address, write flag, write data
     - qualified
     - Held while ``req`` is up, enable from the synchronized ``req``
   * - read data
     - qualified
     - Held while ``ack`` is up, enable from the synchronized ``ack``

Crossings are bounded in the constraints by ``set_max_delay -ignore_clock_latency`` of one destination period, with ``set_false_path -hold``.

Units
-----

One module per file, every name prefixed ``cft_``. Kit cells appear only inside the wrappers.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Unit
     - Function
     - Planned cells
   * - ``cft_passthru``
     - Payload bus, two register stages
     - 2,400
   * - ``cft_hdr_port``, ``cft_extract``
     - Port register, then parsing stages S1 to S3
     - 10,000
   * - ``cft_hash``
     - CID and tuple hashes
     - 2,500
   * - ``cft_sid_decode``, ``cft_feistel_round``
     - Setting select, four-round Feistel, index select
     - 3,500
   * - ``cft_session``
     - Session table, compares, decision, victim, bypass, writes, age sweep
     - 6,000
   * - ``cft_tuple``
     - Tuple index, compares, drop and insert
     - 4,000
   * - ``cft_backend``
     - Backend-map read, AHB slot
     - 800
   * - ``cft_verdict``
     - Verdict formatter and east port register
     - 1,500
   * - ``cft_ahb``, ``cft_bridge``, ``cft_regs``
     - AHB-Lite slave, crossing, keys, configuration, 16 counters and snapshots
     - 6,500
   * - ``cft_ctrl``
     - Slot phase, start-up sweep, tick
     - 500
   * - ``cft_sram_256x64``, ``cft_sram_256x32``, ``cft_clock_gate``, ``cft_sync``
     - Wrappers
     - 0
   * - Repair, port buffers, clock tree, hold
     - Added by the flow
     - 10,000

``FEISTEL_UNROLL`` (4, or 2 with each pair of round units used twice) is set at the first synthesis to the value whose placed estimate comes nearest 48,000 cells. Three is not built, since three rounds do not divide four over the two-cycle slot.

The first synthesis counted 21,200 cells at 4 and 21,588 at 2, and the placed estimate, with the tree and hold buffers, came to about 27,100 and 27,700 (run records, Sizing). Two is nearer, so ``FEISTEL_UNROLL`` is 2. It is the larger value because at 4 the last round builds only the 16 server-ID bits. Every unit came out below its planned count, the table, tuple and hash units most, since their rules need less logic than the plan assumed. The planned size is therefore corrected to about 30,000 placed cells, the figure that the routed design reached with its clock tree and hold buffers. Nothing was padded or cut.

Floorplan
---------

The die is 1.5 times as tall as wide and sized for 52% utilization (synthesized cells and macros over the core). The macros stand in two rows flush with the north and south edges, bank 0 north and bank 1 south, west to east: tuple pairs, session pairs, backend. Each macro has all its pins on one long edge, with clock and control pins at its top end. In each pair both pin edges face a shared channel, north pairs R180 then MX and south pairs MY then R0. The band between the rows holds all logic. Header and payload-in pins are on the west edge between the rows (header in the middle third, payload above and below), payload-out at the same heights on the east edge, verdict in the middle third of the east edge, AHB and clock pins at the middle of the north edge and scan pins along the south edge. Signals use M1 to M7 and pins M4 to M7.

The first synthesis gave 3,451 um2 of cells at ``FEISTEL_UNROLL`` = 2, against the 6,000 um2 the first estimate assumed, so the die is 128.952 x 193.860 um (core 126.792 x 191.700 um) instead of about 139 x 210 um. A full macro row needs 133.68 um, more than the core is wide, so the two backend macros stand at the east end of the band, one above the other, R0 with their pins toward the logic. Each macro is then moved by less than one M4 pitch (48 nm) so that its pins lie on tracks, since the placement grid left them half a track off. The derivation and keep-outs are in the run record Floorplan.

Clock tree and power
--------------------

``clk`` enters at the north edge and fans out through a balanced tree with double-width, double-spaced wires on M5 to M7. The target is 300 ps of insertion at SS, every flop and SRAM clock pin within 350 ps and within 80 ps of each other, and the port and payload flops within 280 to 320 ps. SRAM clock pins hang on the register tree and are aimed 40 ps ahead of the mean flop arrival at SS. About 25 ps of that lead remains at FF against the macros' 50 ps of input hold, so each SRAM input driven straight from a register gets a hold buffer. ``hclk`` has its own small tree to the same targets. With 96 flops it is fast (about 64 ps), so delay buffers ahead of its root bring its flops into the 280 to 320 ps window like the other port flops.

Rails are on M1 and M2, straps on M8 (horizontal) and M9 (vertical), with stacked vias and the macros' supply pins joined. Static IR drop must stay within 3% per rail with 3.0 mW per 256x64 macro and 2.0 mW per 256x32 macro added to the workload's activity at TT.

Budgets
-------

- Session read cycle (S5): 943 ps less 28 ps uncertainty, 240 ps SRAM clock-to-output with derate, 25 ps setup and about 45 ps OCV, plus 40 ps from the early SRAM clock, leaves about 640 ps for wires, the live check, the 27-bit compares and the bypass compares.
- Hash cycle (S4): about 5 XOR levels (250 ps), 60 ps of wire to the macro rows, 50 ps SRAM setup and 40 ps lost to the early SRAM clock.
- Feistel to backend address (S5): two rounds with masking (about 500 ps), the index select and the AHB address mux (60 ps), 60 ps of wire and 50 ps setup. This is the tightest planned path.
- Hold buffers stay under 10% of cell area. The plan counted about 1,000 on register-driven SRAM inputs and one for every four flops on shift paths. The released layout has 3,725 on 6.15% of the cell area: 2,004 on the port inputs, whose hold counts from the mean clock arrival with the early derate against the capturing flop's late arrival, 1,325 on shift paths, 34 on SRAM inputs and 362 on other register paths. Hold repair uses the delay cells ``HB2xp67`` to ``HB4xp67`` with 5 ps of margin at the clock tree and global route and 2 ps in the ECO, which is timed on sign-off's extraction (run record Hold closure and routing congestion).
- Vt: LVT throughout, SLVT only where the S4 and S5 paths need it, at most 32% of cells.

Speed grade: 1.2 GHz
--------------------

The grade ``cft_1200`` runs ``clk`` at 833 ps (1.2 GHz), so that one header every two cycles carries 600.2 M headers/s, above the 595.2 M of 400GbE at 64-byte frames. It keeps the function and cycle behaviour of Release 1.1 at every port and register, the outline, pins, pin order, macro rows and layers of Release 1.0, and every other clock, mode, corner, uncertainty and port budget. Figures that the interface gives in time change with the period (Gannett-CFT interface, 1.2 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0 and 1.1
     - Grade
   * - ``clk`` in ``func``
     - 0.943 ns
     - 0.833 ns
   * - Bound of the ``hclk`` to ``clk`` crossings and of ``rst_n``
     - 943 ps
     - 833 ps
   * - Bound of the ``clk`` to ``hclk`` crossings
     - 2,000 ps
     - 2,000 ps
   * - SRAM power at full rate, 256x64 and 256x32
     - 3.0 and 2.0 mW
     - 3.4 and 2.3 mW
   * - Throughput goal
     - 530 M headers/s
     - 600 M headers/s

The grade has its own function-mode constraints, which set the period that every bound above derives from. The shift-mode constraints are shared.

We build the grade from the released floorplan. The die, rows, tracks, pins and macros are read from the Release 1.0 floorplan, and the pins are fixed there, since they are the chip's. Taps are placed again by the same rule. The tree is aimed 2 ps later than in Release 1.0 and takes a larger trim buffer, so that its edge flops land inside 280 to 320 ps after routing (run record 1.2 GHz grade).

Timing at 833 ps inside the block, against the same port budgets, leaves 385 ps for the header inputs and ``hdr_ready``, 475 ps for the payload bus and 285 ps for the verdict, after the 28 ps of setup uncertainty. The released layout, timed at 833 ps, missed only in the register class, by 6.2 ps on a counter carry that synthesis had built for area at 943 ps. Synthesis at 833 ps from the start closes every class:

.. list-table:: Setup by path class at SS (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Release 1.0 layout at 833 ps
     - Grade
   * - Register to register (counters, Feistel)
     - -6.2
     - +56.8
   * - Register to SRAM (hash and Feistel to address)
     - +14.0
     - +68.7
   * - SRAM to register (read and 4-way compare)
     - +15.7
     - +63.8
   * - Port inputs
     - +80.0
     - +81.9
   * - Port outputs
     - +76.9
     - +99.2
   * - Payload stages
     - +615.6
     - +614.4

- Session read cycle (S5): 833 ps less 28 ps uncertainty, 240 ps SRAM clock-to-output with derate, 25 ps setup and about 45 ps OCV, plus 40 ps from the early SRAM clock, leaves about 535 ps for the wires, the live check and the compares.
- Feistel to backend address (S5): the released layout took 819 ps, 14 ps inside 833 ps. The grade's synthesis shortens it to keep about 70 ps.
- Hold does not depend on the period. We budget up to 8% of cell area for hold buffers, since faster cells shorten the short paths.
- Vt: LVT throughout and SLVT wherever a class needs it, at most 32% of cells. The rule of the released plan, SLVT on S4 and S5 only, does not hold for the grade.
- Power rises with the clock to about 135 mW at TT, and the static IR drop stays within 3% per rail with the SRAMs at their grade power.

Spare cells
-----------

The layout that the chip takes, ``cft_1200_spare`` (Release 2.1), is the grade of Release 2.0 with clusters of spare cells, so that a late functional fix can be made in metal alone once the base layers are committed. It has the grade's RTL, function, constraints, limits, slot and targets. A cluster holds what a small fix in the verdict, control or counter logic needs, and the delay that such a fix needs to meet hold without a new cell:

.. list-table:: One spare cluster
   :header-rows: 1
   :widths: 25 15 60

   * - Cell
     - Count
     - Use
   * - NAND2x1, NOR2x1
     - 2 each
     - Any two-input function, with the inverters
   * - INVx1
     - 2
     - Polarity
   * - AOI22x1
     - 1
     - A two-way select or an enable term
   * - XOR2x1
     - 1
     - A compare or parity bit
   * - BUFx2
     - 2
     - A long wire of a fix
   * - HB2xp67, HB4xp67
     - 1 each
     - Hold delay on a new short path, of the kind hold repair uses
   * - DFFHQNx1
     - 1
     - A new register, without scan or reset
   * - TIEHIx1, TIELOx1
     - 1 each
     - The inputs of the cluster

That is 15 LVT cells in one row, 5.40 um long and 1.46 um2. A fix that adds a register path (an existing flop into the spare flop) is a short path like the shift paths, which needed hold buffers in every release, and the grade's hold at FF has about 7 ps of slack against about 58 ps of skew. No cell can be added once the base layers are committed, so the delay cells are part of every cluster.

The spare flop is a plain D flop with its D tied low and its clock pin on ``clk`` as a sink of the tree. A flop with a tied clock would be an unclocked register to every timing check, and a fix would then have to join the tree and balance its leaf again. Spare flops count in the insertion and skew of the tree like any flop, but not in the edge groups. They stay off the scan chains, so the chains and their shift simulation are those of the grade, and the scan check lists them as unscanned with that reason.

Place and pitch
~~~~~~~~~~~~~~~

The clusters stand on a regular grid over the logic band, which lies between the south and north macro rows (126.8 x 106.6 um), less the two backend macros at its east end and their halos. The rule is that every logic cell of the band has a cluster within 20 um, measured from the cell's centre to the cluster's centre on the final placement. A point at the centre of a square tile of pitch p lies at most p/√2 from the tile's corners, so a first pitch of 20 um leaves 5.9 um of the radius for a point that must move out of a keep-out and for the cluster's own length. That gives 7 by 6 tiles of 18.1 by 17.8 um, and 42 clusters of 630 cells and 61.2 um2, 1.3% of the cell area. The stage measures the worst distance on the global placement and shrinks the tiles if it comes within 2 um of the radius. It did not: the worst cell lies 12.6 um from its cluster.

Each grid point goes to the nearest free row place that holds the whole cluster on its row's sites, clear of taps, halos and other clusters. The stage finds the band and the macros by query, and writes each cell's planned place to ``spares.plan`` in the build folder. It runs between the scan stitch, which follows global placement, and detailed placement, so that legalization, the tree, timing repair and routing all see the spares. Their inputs are tied to the cluster's TIEHI or TIELO, their outputs are left open, and the gates and ties are ``dont_touch``, so no repair removes, resizes or uses them. Hold repair legalizes three more times after that, and ``dont_touch`` does not stop a cell from being pushed aside, so every spare is locked in place from the start. The flops are not ``dont_touch``, since the tree builder must connect them.

Clock tree
~~~~~~~~~~

The tree is built again with 42 more sinks and a changed placement. In the grade, the padding ahead of the ``clk`` root added whole delay buffers while the mean flop arrival moved nearer its aim, and one delay buffer moves every arrival by about 22 ps, against the 5.4 and 6.9 ps that the grade's edge flops and insertion had left. The spare layout therefore chooses its padding by what it predicts after routing. After each delay buffer the tree step reads the earliest and latest edge flop and the latest flop arrival at SS, adds the drift from this step to the routed tree, and keeps adding while the smallest of the three margins (to 280 ps, to 320 ps and to the 350 ps insertion limit) grows. It then tries each trim buffer in place and keeps the one that leaves the largest margin, if any does better. The drift was measured on the grade's runs: 14.8 ps with delay buffers alone, and 7.6 or 10.1 ps more with a BUFx4f or BUFx2 trim. The grade's own settings stay as they are, since Release 2.0 rebuilds from them.

Metal-only ECO on the tape-out layout
-------------------------------------

Release 2.2, ``cft_1200_eco1``, is the first fix made on the spares of Release 2.1, with the function the slow path asks for most: a NO_BACKEND verdict whose backend-map index came from the connection-ID hash (``decoded`` = 0) carries that index in bits 44:36. For such a header the index is the session set that it looked up, which the session unit loads into ``write_set`` at S6 and the verdict formatter already takes as the set field of a tracked verdict. In the S8 format those nine bits are kept under ``keep_set = ~code[3] | (code == 14 & ~decoded_b)``. Bits 59:45 and 35:33 of a NO_BACKEND verdict stay zero, a decoded one keeps zero in bits 44:36, and every other code, port, register, counter and the cycle timing stay as they are. No register is added.

Every earlier release keeps building byte for byte. The RTL, model and bench changes are patches in ``metal_eco/``, applied to a copy after those of Releases 1.1, 2.0 and 2.1, and the build lies under ``build/cft_1200_spare/metal_eco/``, since the spare build's second make already gives ``eco1/`` to the Release 1.1 rules. The configuration keeps the grade's locked limits and constraints, and ``files.synth`` is the resynthesis of the patched RTL at 833 ps, which serves only as the reference of equivalence.

The layout change
~~~~~~~~~~~~~~~~~

With ``keep_decode = ~code[3] | code == 14``, the mask of bits 32:0 since Release 1.1, the new mask is ``~code[3] | (keep_decode & ~decoded_b)``: one AOI22 with its fourth input on the high tie, and one inverter. Both nets and ``~decoded_b`` (the QN of its register) are already in the routed design. The script finds them by query from register instances and walks past repair buffers, because the numbered nets of a new synthesis do not name the routed ones, and it stops unless it finds exactly nine mask pins, one on each format gate of bits 44:36. It takes the cluster whose AOI22 lies nearest the middle of those gates, clears ``dont_touch`` on the two spares and, for the edit, on the cluster's tie nets, and sets it again on the tie nets. No cell is added, removed, resized or moved, fill included.

Only the nets whose pins change are routed again: the ``~code[3]`` net that hands the nine pins over, the two nets that gain an AOI22 input, the cluster's two tie nets and the two new nets. The router moves neighbouring wires to make way, so the route runs on the edited DEF with every other routed net held as special shapes, and its wiring is put back into the DEF. Cell pins lie on M1 and signals route on M2 to M7, so every new or cut connection changes a V1 via and M1 wiring stays as it is. The frozen table starts from the Release 2.1 DEF and keeps base layers, ports, pins, pin order, outline and clock tree, and its goals are zero cells added, removed, resized and moved and seven nets rerouted.

The new logic sits on the S8 paths into the east-edge ``vrd_data`` registers, which had about 400 ps of setup slack at 833 ps. Two x1 gates and up to 40 um of wire cost well under 100 ps, and the block's worst register path (+57 ps) lies elsewhere. The detour lengthens only the paths from ``code_b``, ``result_code`` and ``decoded_b``, so hold at FF can only improve on them. No repair runs, so every path through a touched net is timed at SS and FF in both modes on the extracted layout before the fix is accepted, and sign-off times every corner.

Checks
~~~~~~

- Sign-off passes with the frozen figures at their goals, and every own script passes on the layout, equivalence of the routed netlist to the patched RTL included.
- The spare check runs on the ECO's database with the list of spares that the ECO used. It accepts those as connected, fails on a used spare that the list does not name, and holds ``dont_touch`` on every tie net and unused spare.
- The Release 1.1 bench holds every NO_BACKEND verdict to zero in bits 59:33, so the Release 2.2 bench replaces that one rule in its copy: bits 59:45 and 35:33 zero, bits 44:36 the header's session set when bit 32 is 0 and zero when it is 1. ``test=no_backend`` gains directed cases of both kinds, since sign-off takes twelve runs at most, and the bench must fail on the Release 2.1 RTL.

Compact derivative
------------------

The next chip gives each of its eight trackers a slot about 10% smaller than the Release 1.0 slot. ``cft_1200_compact`` (Release 3.1) is the function of Release 2.2 with the age sweep of Release 3.1 (section Age sweep) at 833 ps, with the spare cells of Release 2.1, in that slot. It replaces Release 3.0, the same derivative with the age sweep of Release 2.2, which builds from its release commit. Function, ports, clocks, modes, constraints, port budgets, layers and every other target are the grade's, and Releases 1.0 to 2.2 keep rebuilding byte for byte. The flow's own stages build it. Where a stage held a rule of the Release 1.0 floorplan, it gained a setting whose default keeps that rule, and the derivative's settings give the slot, the channels, the backend pair, the pin sequence, the M9 pitch and the tree aim.

.. list-table:: The two slots
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 to 2.2
     - Compact
   * - Die
     - 128.952 x 193.860 um
     - 122.256 x 183.600 um
   * - Core
     - 126.792 x 191.700 um
     - 120.096 x 181.440 um
   * - Pair channel
     - 5.0 um
     - 4.944 um
   * - Band between the macro rows
     - 106.08 um
     - 97.44 um
   * - Backend macros
     - East end of the band, one above the other
     - A pair in the band
   * - M9 straps, spacing and pitch per net
     - 1.0 um and 3.0 um
     - 0.5 um and 2.0 um

Slot and core
~~~~~~~~~~~~~

The chip fixes the slot, so the die is exactly 2,264 sites of 0.054 um by 680 rows of 0.270 um: 122.256 x 183.600 um, 22,446 um2 against 24,999 um2 (10.2% smaller), 1.502 times as tall as wide. With the released margin of four rows (1.08 um) the core is 120.096 x 181.440 um, 21,790 um2. The first synthesis at 833 ps gave 3,462.3 um2 of cells and 9,129.1 um2 of macros, so the floorplan starts at 57.8% utilization. The 52% target sized the Release 1.0 die, whereas here the slot comes first, and the floorplan check holds the derivative to its own figures (slot, aspect 1.502, utilization 57.8%).

Row budget
~~~~~~~~~~

The eight macros of each row take 4 x 8.36 + 4 x 16.72 = 100.32 um of the 120.096 um core, which leaves 19.776 um for the four pair channels and the two row ends.

- Rows stop 0.54 um short of every macro edge and come in whole sites. With the released grid a channel must keep 3.5 um of rows so that the short rails between paired macros reach a strap of each supply net.
- A halo edge can fall between two sites and cost one site, so the narrowest channel is 1.08 + 66 x 0.054 = 4.644 um. The widest is 19.776 / 4 = 4.944 um, which leaves no row end.
- We take 4.944 um, because the channels hold the hold buffers of the SRAM inputs. Each channel then keeps 71 whole sites, 3.834 um of rows, against the 3.5 um needed. The backend pair's channel has the same width.

The first floorplan prints the row budget and stops if a channel lies outside 4.644 to 4.944 um or the row does not close. After the taps it measures the rows in every pair channel and stops if any is shorter than 3.5 um.

Band and backend pair
~~~~~~~~~~~~~~~~~~~~~

The macro rows stand flush with the north and south core edges, so the band between them is 181.44 - 2 x 42 = 97.44 um tall, with 96.36 um of rows. The shift that puts each macro's M4 pins on tracks moves it by less than 48 nm toward the inside of the core, so it comes out of the band and not out of a channel.

Stacked at the east end as before, the two backend macros would take 86 um of the band's height and leave about 10 um for the payload-out and verdict wiring. They therefore stand side by side as a pair in the band, with one shared pin channel of 4.944 um: bank 0 west and mirrored (MY), bank 1 east (R0), both clock pins toward the north. The place follows the data flow. The backend-map address comes from the Feistel and index select (S5). The read data (``map_valid``, ``map_port``, ``map_backend``) goes to the S6 decision of the session unit, whose S7 registers (``write_en``, ``write_data``, ``result_code``) and the tuple unit's ``insert_hit`` and ``drop_hit`` take it, not to the verdict formatter. The session and tuple decision logic sits at the mouths of the row channels, so the pair stands between the Feistel and that logic, and the east strip stays free for payload stage 2 and the verdict register.

The floorplan finds by query the mouths of the last tuple channel and the first session channel of the north row, puts the middle of the pair's channel halfway between them and the pair's middle at the middle of the band, and rounds to sites and rows. The pair then stands at x 37.746 to 59.410 um and y 70.740 to 112.740 um, under the north row's ``u_tuple.u_ram_t30`` and ``u_session.u_ram_s00``. A pair placed across a channel mouth meets that channel's pin wiring and the upper payload wires above its top edge. The place was judged against seven others at global route, by the gcell edges over the adjusted capacity and by the setup slack of the pair's address and read classes at SS. Centred under the first session channel (run ``compact-0``) the pair left 42 edges over the adjusted capacity and +9.9 ps in the address class. At the derived place (run ``compact-1``) it leaves 1 edge and +21.8 ps. Both classes end or start at SRAM pins, so their slacks are estimates (run record Compact derivative: floorplan).

Pins
~~~~

The chip keeps each edge's bus order. In Release 1.0 only the verdict and payload groups were placed as ordered groups, and the header, north and south pins took the order that the pin placer chose, which a new placement on a new edge would not repeat. The derivative's floorplan therefore reads each edge's pin sequence of the Release 2.1 final layout from a committed list and places every pin in that order:

- Every pin keeps its layer and its share of its group's region, so that the groups keep their thirds of the band's edge.
- It goes to the nearest track of its layer that lies past the previous pin and at least one track from the last pin on the same layer.
- Payload out pins take the heights of their payload in pins, and every pin is fixed.

.. list-table:: Pin groups in the compact slot
   :header-rows: 1
   :widths: 24 44 14 18

   * - Group
     - Region
     - Pins
     - Layers
   * - Header
     - West edge, middle third of the band (32.12 um)
     - 546
     - 314 M4, 232 M6
   * - Payload in
     - West edge, lower and upper thirds
     - 288 a third
     - M4
   * - Payload out
     - East edge, at the heights of payload in
     - 288 a third
     - M4
   * - Verdict
     - East edge, middle third
     - 97
     - M4
   * - AHB, clocks, resets
     - North edge, 40 um at the middle
     - 90
     - 50 M5, 40 M7
   * - Scan and test
     - South edge, core width less 5 um at each end
     - 34
     - 18 M5, 16 M7

The header third is the tight one. At the flow's spacing of two tracks it holds 335 M4 and 251 M6 slots, 586 in all, for 546 pins. The sequence changes layer irregularly, though, and packing it in order at two tracks would need about 33 um. With the one-track rule the header fits its third, and 61 M4 and 50 M6 neighbours stand one track apart. The floorplan check compares every edge's sequence with the committed sequence, and the committed sequence must equal what the Release 2.1 final DEF gives. A difference therefore stops the flow at the floorplan, not at sign-off, whose frozen table keeps ports and pin order against that DEF.

Power grid
~~~~~~~~~~

The grid keeps the released layers: rails on M1 and M2, M9 straps along the die joined to the rails by single stacked vias, and M5 and M8 over the macros. Only the M9 pitch changes, to 0.5 um straps 0.5 um apart, 2.0 um per net, the densest that the kit allows for straps as long as the die. The block pins are the M9 straps, so the chip grid lands on the new pitch.

About 132 mW at TT now flows in 10% less area, and the cells of the band sit denser (about 43.8% of its rows against 36.6% in Release 2.1). The block is fed along every M9 strap, so the drop follows the local current density, and Release 2.1's 2.55% on VSS scaled by density comes to about 3.06%, over the specification's 3%. The worst standard cells are clock buffers in the row channels, which switch every cycle, many at high drive: the delay buffers of the ``clk`` and ``hclk`` roots and of the SRAM clocks in the top rows of the first session channel, under the clock pins, and the SRAM clock drivers at the channel mouths. A channel's rows are pieces 3.834 um long between halos, and their rails reach M9 only where a strap crosses them, each through one stacked via. At 3.0 um per net such a piece is crossed by one or two straps of each net, at 2.0 um by about two, so the rail runs less far to a via and the current shares more vias. More M8 straps over the band would not help, since the rails reach the straps only through those vias.

The pitch was chosen before routing, from a static IR estimate on the tree database of run ``compact-2``. The worst drop at a standard cell, the figure that moves with the pitch, fell from 5.98 mV at 3.0 um per net to 5.31 mV at 2.4 um and 3.88 mV at 2.0 um, and the tree database of ``compact-4`` ranks the pitches the same way. The estimate reads low. On the tree database of Release 2.1 it gives 0.74% on VDD and 0.98% on VSS, where sign-off of that layout measured 1.53% and 2.55%, so it serves to compare pitches, and sign-off's IR check must show the routed drop within 3% per rail (run record Compact derivative: power grid).

Clock tree
~~~~~~~~~~

The tree keeps the released structure, and the padding ahead of the ``clk`` root is chosen by prediction as in Release 2.1. The tree step adds delay buffers while the smallest of three predicted margins grows (to 280 ps and to 320 ps at the edge flops, and to the 350 ps insertion limit), then tries the trim buffer in place of the next one and keeps it if the margin is larger. The trunk and band are shorter, so the tree before padding is about 10 ps faster than the grade's. The drift from the tree step to the routed tree is the derivative's own and is given apart for the earliest edge flop, the latest edge flop and insertion, since routing widens their spread: 16.5, 22.3 and 25.8 ps, measured on run ``compact-1``, where the grade's runs had given one figure of 14.8 ps. A BUFx4f trim ahead of the first delay buffer adds about 3.5 ps to each (run ``compact-trim``), and it is the only trim tried. A whole delay buffer moves every arrival by 22 ps at SS. With these figures the tree step of run ``compact-4`` chose five delay buffers and the trim, and the routed edge flops came to 300.4 to 308.1 ps at SS with an insertion of 333.8 ps. The ``hclk`` tree keeps the grade's padding and trim.

Spare cells
~~~~~~~~~~~

The Release 2.1 cluster of 15 cells and its rules stay as they are: locked once legalized, ``dont_touch`` on gates and ties, the spare flop on the tree, every logic cell of the band within 20 um of a cluster and every spare within 1 um of its planned place. The spare stage finds the band and the backend pair in it by query. In the compact band (1.080 to 121.176 um by 43.644 to 139.980 um) it places 35 clusters on 7 by 5 tiles of 17.16 by 19.27 um, and the worst cell lies 15.63 um from its cluster at placement. The spare check on the final layout measures the distance again.
