Gannett-CFT interface
=====================

Gannett-CFT takes one packet header slice every two core cycles on its west edge, and answers each accepted slice with one 96-bit verdict on its east edge, exactly nine cycles later. Software configures it over a 32-bit AHB-Lite slave on the fabric clock. A 576-bit payload bus passes straight through the block. This note gives everything that can be seen at the ports and registers. The parsing rules, the server-ID decode, the hashes and the table rules that decide each verdict are in the specification (Gannett-CFT plan, sections "Header parsing", "Server-ID decode", "Hashes" and "Session and tuple rules").

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 54

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.06 GHz (0.943 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, asynchronous at the pin
   * - ``hclk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - Fabric reset, active low, released on an ``hclk`` edge
   * - ``hdr_valid``
     - in
     - 1
     - ``clk``
     - A header slice is offered
   * - ``hdr_ready``
     - out
     - 1
     - ``clk``
     - The block takes the slice at this edge (register output)
   * - ``hdr_data``
     - in
     - 512
     - ``clk``
     - Frame bytes 12 to 75, byte 12 in bits 511:504
   * - ``hdr_side``
     - in
     - 32
     - ``clk``
     - Sideband, returned unchanged in the verdict
   * - ``vrd_valid``
     - out
     - 1
     - ``clk``
     - One-cycle strobe, one per accepted header
   * - ``vrd_data``
     - out
     - 96
     - ``clk``
     - Verdict, valid while ``vrd_valid`` is high
   * - ``pay_in``
     - in
     - 576
     - ``clk``
     - Payload bus from the ingress buffer
   * - ``pay_out``
     - out
     - 576
     - ``clk``
     - ``pay_in`` delayed by exactly two cycles
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - in
     -
     -
     - Scan. Held at 0 in functional use.
   * - ``scan_out[15:0]``
     - out
     - 16
     -
     - Scan chain outputs. Driven low until the chains are stitched.

Header port
-----------

- A slice is accepted at a rising edge of ``clk`` where ``hdr_valid`` and ``hdr_ready`` are both high. ``hdr_data`` and ``hdr_side`` are sampled at that edge only.
- After the start-up sweep, ``hdr_ready`` is high in every other cycle, whatever ``hdr_valid`` does, so at most one slice is taken every two cycles (530 M headers/s at 1.06 GHz). A source that keeps ``hdr_valid`` high is served at that full rate.
- ``hdr_ready`` is low while the core is in reset and during the start-up sweep (256 cycles after the reset ends).
- There is no back-pressure on the verdict side and no stage waits on another header.

Verdict port
------------

``vrd_valid`` is high for exactly one cycle, nine cycles after the accepting edge: a slice accepted at edge E0 gives its verdict on ``vrd_data`` in the cycle after edge E9. Verdicts leave in the order in which the slices were accepted.

.. list-table:: ``vrd_data`` fields
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 95:64
     - side
     - ``hdr_side`` of this header
   * - 63:60
     - code
     - Verdict code, table below
   * - 59:57
     - port
     - Egress port of the backend
   * - 56:47
     - backend
     - Backend index
   * - 46:45
     - state
     - Session state after this header (0 open, 1 established, 2 migrated)
   * - 44:34
     - location
     - Session location: set in 44:36, way in 35:34
   * - 33
     - bound
     - The session holds a tuple binding after this header
   * - 32
     - decoded
     - The backend-map index came from the decoded server ID (1) or from the connection-ID hash (0)
   * - 31:16
     - server_id
     - Decoded server ID, 0 when the connection ID could not be decoded
   * - 15:14
     - setting
     - Rotation bits of the connection ID (its first byte, bits 7:6)
   * - 13:9
     - cid_length
     - Length of the destination connection ID in bytes
   * - 8:0
     - tuple_set
     - Set of the tuple index that holds, or would hold, this header's tuple

A NO_BACKEND verdict (code 14) carries bits 32:0 as a tracked verdict does: ``decoded``, ``server_id``, ``setting``, ``cid_length`` and ``tuple_set``. Its bits 59:33 are zero, because no session was read into the verdict or written. The slow path that installs the missing backend-map entry can then take the server ID from the verdict without decoding the connection ID again. Release 1.0 gives zeros in bits 32:0 of a NO_BACKEND verdict. From Release 2.2 on, a NO_BACKEND verdict whose index came from the hash also carries that index in bits 44:36 (Release 2.2 below).

For the other slow-path codes (8 to 13 and 15) only side and code are meaningful and bits 59:0 are zero.

.. list-table:: Verdict codes
   :header-rows: 1
   :widths: 8 18 74

   * - Code
     - Name
     - Meaning
   * - 0
     - HIT
     - A live session matched, from its bound tuple or while unbound
   * - 1
     - NEW
     - No live session matched; a new session was written into a free or expired way
   * - 2
     - MIGRATED
     - A live, bound session matched from a tuple that is not bound to it; the binding moved, the backend was kept
   * - 3
     - NEW_EVICT
     - As NEW, but the new session replaced a live session (the oldest in its set)
   * - 8
     - NOT_IP
     - EtherType neither IPv4 nor IPv6, or more than two VLAN tags
   * - 9
     - NOT_UDP
     - IP protocol or IPv6 next header other than UDP (IPv6 extension headers included)
   * - 10
     - NOT_QUIC
     - UDP destination port differs from the service port
   * - 11
     - MALFORMED
     - Bad IP version or IPv4 header length, destination connection ID length of 0 or over 20, or a short header whose setting has no valid length
   * - 12
     - TRUNCATED
     - A field that the verdict needs ends beyond frame byte 75
   * - 13
     - FRAGMENT
     - IPv4 fragment (more-fragments flag or a non-zero offset)
   * - 14
     - NO_BACKEND
     - No live session matched and the header's backend-map entry is not valid
   * - 15
     - DISABLED
     - The enable bit is 0

Codes 4 to 7 are not used. Slow-path headers (codes 8 to 15) never read or write the session or tuple tables, and NO_BACKEND headers read them but write nothing.

Payload bus
-----------

``pay_out`` equals ``pay_in`` two cycles earlier, in every cycle. The two register stages have no reset and no enable, so the bus passes unchanged during and after either reset.

AHB-Lite slave
--------------

The slave follows AMBA 3 AHB-Lite with a 32-bit data bus and a 12-bit byte address. Only word transfers are supported.

- A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high. IDLE and BUSY transfers get a zero-wait OKAY response.
- A transfer with ``hsize`` other than 2 (word), an address with ``haddr[1:0]`` other than 0, or an address outside the map below gets an ERROR response (two cycles, as the protocol requires) and has no effect.
- Accesses to core registers and to the backend map cross into the core clock and take wait states (``hreadyout`` low). A register access takes 7 to 8 ``hclk`` cycles from its address phase to the end of its data phase, a map access 8 to 10. A transfer whose address phase falls in the last data cycle of a core access takes one cycle more, 8 to 9 for a register and 9 to 11 for a map word, because the bridge raises its request only once it sees that access's acknowledge fall. ``STATUS`` and IDLE or BUSY transfers take no wait state, and an ERROR response takes the protocol's two cycles.
- While the core is in reset or in its start-up sweep, every access except to ``STATUS`` gets an ERROR response and has no effect.
- Every register field that is not listed reads as 0 and ignores writes. Writes to read-only registers and reads of write-only ones complete with OKAY.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 8 18 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``: headers are tracked when 1, else each gets DISABLED
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``core_ready``: the core is out of reset and its start-up sweep is done. Answered on the fabric side without wait states, also while the core is in reset.
   * - 0x008
     - ``SERVICE_PORT``
     - RW
     - 443
     - bits 15:0, the UDP destination port of QUIC traffic
   * - 0x00C
     - ``TIMEOUT``
     - RW
     - 120
     - bits 7:0, the idle timeout in ticks
   * - 0x010
     - ``TICK``
     - RW
     - 0x0FCB93
     - bits 23:0, one tick is (``TICK`` + 1) x 256 core cycles (0.25 s at reset)
   * - 0x020 + 0x20 s, for s = 0, 1, 2
     - ``KEY<s>_0``
     - WO
     - 0
     - Key of setting s, bits 127:96. Reads as 0.
   * - 0x024 + 0x20 s
     - ``KEY<s>_1``
     - WO
     - 0
     - Key bits 95:64
   * - 0x028 + 0x20 s
     - ``KEY<s>_2``
     - WO
     - 0
     - Key bits 63:32
   * - 0x02C + 0x20 s
     - ``KEY<s>_3``
     - WO
     - 0
     - Key bits 31:0
   * - 0x030 + 0x20 s
     - ``LEN<s>``
     - RW
     - 0
     - bits 4:0, the length L in bytes of the encrypted field of setting s. A setting is usable only with L from 8 to 16.
   * - 0x0FC
     - ``SNAPSHOT``
     - WO
     -
     - Any write copies all 16 counters into their snapshot registers at once
   * - 0x100 + 4 n, for n = 0 to 15
     - ``COUNT<n>``
     - RO
     - 0
     - Snapshot of counter n, table below
   * - 0x800 + 4 i, for i = 0 to 511
     - ``MAP<i>``
     - RW
     - 0
     - Backend-map entry of server ID i: bit 31 ``valid``, bits 12:10 ``port``, bits 9:0 ``backend``. Bits 30:13 are stored and read back but have no function.

.. list-table:: Counters
   :header-rows: 1
   :widths: 8 92

   * - n
     - Counts
   * - 0
     - Headers accepted
   * - 1
     - HIT verdicts
   * - 2
     - NEW verdicts
   * - 3
     - MIGRATED verdicts
   * - 4
     - NEW_EVICT verdicts
   * - 5
     - NOT_IP verdicts
   * - 6
     - NOT_UDP verdicts
   * - 7
     - NOT_QUIC verdicts
   * - 8
     - MALFORMED verdicts
   * - 9
     - TRUNCATED verdicts
   * - 10
     - FRAGMENT verdicts
   * - 11
     - NO_BACKEND verdicts
   * - 12
     - DISABLED verdicts
   * - 13
     - Tuple bindings that could not be placed for lack of a free way (see Where requests meet) on a NEW, NEW_EVICT, MIGRATED, or HIT of an unbound session
   * - 14
     - Sessions marked expired by the age sweep
   * - 15
     - Headers that looked the tables up (codes 0 to 3 and NO_BACKEND) whose backend-map index came from the connection-ID hash

Counters are 32 bits wide and wrap. Counter 0 counts a header one cycle after it is accepted, counters 1 to 13 and 15 one cycle after its verdict leaves, and counter 14 one cycle after the sweep's write. Counters are cleared by a core reset only.

Resets
------

Both resets are active low. Each must last at least 16 ns (eight ``hclk`` cycles, seventeen ``clk`` cycles), so that the other domain sees it.

Core reset (``rst_n``) alone:

- The pipeline is flushed. Headers accepted before the reset get no verdict, except those whose verdict leaves before ``vrd_valid`` goes low. ``vrd_valid`` is low from the first ``clk`` edge at which the synchronized reset is seen (at most three edges after ``rst_n`` falls) until a new header's verdict.
- ``hdr_ready`` falls within three ``clk`` edges of ``rst_n`` falling, and rises again 256 cycles (the start-up sweep) plus the synchronizer's two cycles after ``rst_n`` rises. It is first high at the 259th ``clk`` edge after ``rst_n`` rises.
- Every core register returns to its reset value: ``enable`` is 0, the keys, lengths and counters are 0, and the start-up sweep writes zero into every session, tuple and backend-map entry. Each header accepted after the sweep gets DISABLED until software has reloaded the configuration and set ``enable``.
- An AHB transfer to a core register or the map that is open when the fabric side sees the core reset ends with ERROR. Its ERROR starts at most one ``hclk`` cycle after ``STATUS.core_ready`` first reads 0. A write that the core had already performed stays written. Transfers that start while the core is in reset or sweeping get ERROR. ``STATUS.core_ready`` reads 0 from when the fabric side sees the reset (at most 4 ``hclk`` cycles after the core's synchronized reset) until the sweep is done, and reads 1 at most three ``hclk`` cycles after ``hdr_ready`` first rises.
- The payload bus is not affected.

Fabric reset (``hresetn``) alone:

- The AHB slave is idle from the first ``hclk`` edge with ``hresetn`` low, and takes a transfer in the first cycle after ``hresetn`` rises. From that edge until the release, ``hreadyout`` is 1 and ``hresp`` OKAY.
- A transfer that was open when the reset came is dropped without a response. If it was a write and the core had already taken the request, the write takes effect with its full, correct data; otherwise it has no effect. A register or map word is never written with partial or cleared data.
- A transfer that starts right after the release completes normally. The core finishes a request that the reset cut short within about 12 ``clk`` cycles, well inside the minimum reset length, and the fabric side raises a new request only once it sees the core's acknowledge low.
- The core, its tables and the header and verdict ports keep running.

Both resets together: the block starts as after a core reset, and the first AHB transfer after ``hresetn`` rises gets ERROR until ``STATUS.core_ready`` is 1.

Where requests meet
-------------------

Headers are processed in acceptance order, and each sees every table write of every header accepted before it. The cases below state the outcome where two requests meet on one address or resource.

- Back-to-back headers on one set: the second header's decision includes the first one's session and tuple writes, as if the first had finished before the second started.
- Drop and insert: a header that places a tuple binding (NEW, NEW_EVICT, MIGRATED, or HIT of an unbound session) takes the lowest free way of its tuple set. When the same header removes a binding (a MIGRATED verdict, or a new session whose victim way held one) and both lie in one tuple set, the new binding takes the freed way. Otherwise it leaves out the freed way's memory. If no way is left, the binding is not placed (counter 13) and the session is stored unbound.
- Two sessions may bind the same tuple. A session is on its known tuple when any tuple way that matches the header's tuple holds that session's location.
- AHB map write against a header's map read: every header accepted after the write's data phase ended with OKAY sees the new entry. A header accepted before the write's address phase sees the old entry. A header accepted while the write was waiting may see the old or the new entry. A map read returns the entry as last written.
- Key, length, service-port, enable, timeout and tick writes with headers in flight: a header accepted after the write completed uses the new value. A header accepted before the write's address phase uses the old value. A header accepted while the write was waiting may use the old or the new value, and for a key it may use a mix of old and new words. The age sweep may use the old or the new ``TIMEOUT`` while the write waits. Software changes a setting's key and length only while no connection ID carries that setting's rotation bits.
- Counter reads: a ``SNAPSHOT`` write captures all counters at one ``clk`` edge, after every verdict that left before the write's address phase and possibly after some that left while it waited. Counter reads return that capture until the next ``SNAPSHOT`` write.
- Age sweep against headers: the sweep never delays a header, and a header that uses a session in the cycle the sweep marks it still sees the session as the timeout rule gives it. A session idle for 512 ticks or more comes back live only if headers left its session bank free at fewer than 512 read edges in the 256 ticks before its age wrapped (Gannett-CFT plan, Age sweep), which takes a stream in which nearly every header reads that bank. In Releases 1.0 to 3.0 a full-rate stream whose headers read the two banks in turn does the same to one bank.
- Accesses during reset and during the start-up sweep: as in Resets above.
- Two core accesses never overlap, since the bridge raises a request only after the previous one's acknowledge has fallen.

1.2 GHz grade
-------------

The 1.2 GHz grade (``cft_1200``) is the same block with ``clk`` at 0.833 ns. Its ports, registers, reset values and verdicts are those of Release 1.1, ``hclk`` stays at 500 MHz, and every figure that this note gives in ``clk`` cycles holds for the grade as well. A figure given in time changes with the period.

.. list-table:: Figures in time
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 1.0 and 1.1, ``clk`` at 0.943 ns
     - Grade, ``clk`` at 0.833 ns
   * - Core clock
     - 1.06 GHz
     - 1.2 GHz
   * - Throughput at one header every two cycles
     - 530.2 M headers/s
     - 600.2 M headers/s
   * - Header to verdict, 9 cycles
     - 8.5 ns
     - 7.5 ns
   * - Payload bus, 2 cycles
     - 1.9 ns
     - 1.7 ns
   * - Tick at the reset value of ``TICK`` (0x0FCB93, 265.0 M cycles)
     - 0.250 s
     - 0.221 s
   * - Idle timeout at the reset values (``TIMEOUT`` 120 ticks)
     - 30.0 s
     - 26.5 s
   * - ``TICK`` for a tick of 0.25 s
     - 0x0FCB93
     - 0x11E377
   * - Minimum reset length, 16 ns
     - 17 ``clk`` cycles, 8 ``hclk`` cycles
     - 19.2 ``clk`` cycles, 8 ``hclk`` cycles

After a core reset the grade therefore ticks every 0.221 s, and the idle timeout of 120 ticks lasts 26.5 s, until software writes ``TICK`` and ``TIMEOUT``. With ``TICK`` at 0x11E377 a tick lasts 300,120,064 cycles, which is 0.250 s at 0.833 ns. The 16 ns reset is still eight ``hclk`` cycles, and the core still finishes a request that a fabric reset cut short well inside it (about 12 ``clk`` cycles, 10.0 ns).

At 0.833 ns an AHB transfer on its own takes, from its address phase to the end of its data phase, 7 ``hclk`` cycles for a register and 8 or 9 for a map word while the bridge is idle. A transfer whose address phase comes in the cycle after the last data cycle of a core access can wait one cycle more, until the bridge sees that access's acknowledge fall, so the windows are 7 to 8 and 8 to 10 in that cycle. For an address phase in that last data cycle itself, the windows given in AHB-Lite slave above hold at 0.833 ns as well.

Release 2.2
-----------

Release 2.2 (``cft_1200_eco1``) is the 1.2 GHz grade with one change to the verdict. A NO_BACKEND verdict with ``decoded`` = 0 carries the session set of its lookup in bits 44:36, the field that holds the session location of a tracked verdict. For such a header the backend-map index is that set, so the slow path can install the missing entry without hashing the connection ID itself.

.. list-table:: NO_BACKEND verdict, bits 59:0
   :header-rows: 1
   :widths: 20 40 40

   * - Bits
     - ``decoded`` = 0 (index from the hash)
     - ``decoded`` = 1 (index from ``server_id``)
   * - 59:45
     - zero
     - zero
   * - 44:36
     - session set of the lookup, the backend-map index
     - zero (the index is ``server_id`` bits 8:0, verdict bits 24:16)
   * - 35:33
     - zero
     - zero
   * - 32:0
     - as in Release 1.1
     - as in Release 1.1

Every other code, port, register, counter and the cycle timing are those of the grade.

