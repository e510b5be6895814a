Release 3.1: age sweep
======================

Releases 1.0 to 3.0 start an age sweep operation only when none is in flight,
so the sweep reads at every second read edge. In a full-rate stream those
edges always fall beside every second header, and at each of them the sweep
takes the bank that its header does not read. When the headers read the two
session banks in turn, every header beside a sweep read reads the same bank,
so the sweep reads only the other one. The row pointer of the first bank never
moves, its dead ways are never marked, and once their 9-bit age wraps they
look young again, both to a hit and to the victim choice.

Cause and fix
-------------

The bench case of the Release 3.1 bench shows it on the Release 3.0 RTL. With
``TICK`` 0 and ``TIMEOUT`` 255, session A (bank 0) and session B (bank 1) are
opened, a stream of unmapped headers reads the banks 0, 1, 0, 1 at every
accepting edge for 515 ticks, and A and B are sent again. ``make
compact-bench-bad`` runs it at seed 13::

  MISMATCH 120561000 ps cycle 144731: verdict of header accepted at cycle 144722
  MISMATCH 120565000 ps cycle 144736: header A of session set 235 gave HIT (code 0) after 515 idle ticks, not NEW
  BENCH FAIL sweep_alternate: 2 mismatches

A came back with state 1, its old way, port and backend. At seed 5 the stream
starts two cycles later and B is the one that comes back. The locked
``test=ageing`` could not see this, since its header stream reads one bank
only.

The fix (compact/rtl.patch) reads at every read edge. The operation keeps its
four steps, read, capture, mark and write-back at the third edge, and the next
read comes at the edge of the mark, so two operations are in flight. Each
register of the sweep is loaded only after its last use by the operation
before, so the one set of capture, mark and row registers serves both. The row
pointer moves at the capture edge, and the write-back takes its row and bank
from registers loaded at the capture. The bank choice is unchanged: the bank
that the header of that edge does not read, or the other bank than the last
when no header reads. The write-back had no share in the fault and keeps its
edge: the only header write at the third edge after a read is that of the
header that read beside the sweep's read, which is always in the other bank,
so the write-back never waits. A bank is then read at least at every second read edge
that headers leave free in it (Gannett-CFT plan, Age sweep). The review of the
new sweep found no fault in it (Gannett-CFT design review, Review of the age
sweep of Release 3.1).

Layout
------

``compact-6`` is the whole flow of ``cft_1200_compact`` from synthesis to GDS
and views with the patch, on the settings of Release 3.0 (commit 0057b8d).
The flow took six minutes. Sign-off passed 29 checks and failed only its
record, on the two figures that moved by more than the record allows::

  fail excepted_endpoints: 14984, recorded as 14960 (within 0.02)
  fail setup_slack_ns: 0.049575, recorded as 0.021972 (within 0.0167)

Every own script passed on it. ``compact-7`` judged the same layout with
``--record`` and the bench of Release 3.1 (commit 7a73e29). It gave SIGNOFF
PASS with 29 checks passed and wrote the compact rows of runs/signoff.csv
(commit b879fc0).

+---------------------------------------+--------------------------------+--------------------------------+
| Figure                                | Release 3.0 (``compact-4``)    | Release 3.1 (``compact-7``)    |
+=======================================+================================+================================+
| Synthesized cells                     | 21,524                         | 21,696                         |
+---------------------------------------+--------------------------------+--------------------------------+
| Placed cells, spare cells apart       | 27,866                         | 28,001                         |
+---------------------------------------+--------------------------------+--------------------------------+
| Cell area                             | 4,602.0 um2                    | 4,630.9 um2                    |
+---------------------------------------+--------------------------------+--------------------------------+
| Setup, worst, func at SS              | +22.0 ps                       | +49.6 ps                       |
+---------------------------------------+--------------------------------+--------------------------------+
| Hold, worst, at FF                    | +6.4 ps                        | +6.4 ps                        |
+---------------------------------------+--------------------------------+--------------------------------+
| ``clk`` edge flops at SS              | 300.4 to 308.1 ps              | 282.3 to 293.4 ps              |
+---------------------------------------+--------------------------------+--------------------------------+
| ``clk`` insertion and skew at SS      | 333.8 ps, 49.1 ps              | 316.4 ps, 55.4 ps              |
+---------------------------------------+--------------------------------+--------------------------------+
| Hold buffers                          | 3,116, 5.20% of cell area      | 2,943, 4.90% of cell area      |
+---------------------------------------+--------------------------------+--------------------------------+
| SLVT share of cells                   | 3.3%                           | 5.6%                           |
+---------------------------------------+--------------------------------+--------------------------------+
| Power at TT                           | 131.5 mW                       | 132.4 mW                       |
+---------------------------------------+--------------------------------+--------------------------------+
| Static IR drop, VDD and VSS           | 0.93%, 1.44%                   | 1.06%, 1.61%                   |
+---------------------------------------+--------------------------------+--------------------------------+
| Gcell edges over the adjusted         | 3                              | 16 (18 tracks)                 |
| capacity, route stage                 |                                |                                |
+---------------------------------------+--------------------------------+--------------------------------+

The new sweep adds ten registers (three stage flags in place of the two-bit
state, and the write-back's row and bank) and a row mux in front of each
bank's address, so most of the 172 more synthesized cells come from a
different mapping of the same logic. The worst
setup path is now a register into the address of a backend SRAM (an
estimate), and the register class gained 31 ps.

The tree step chose five delay buffers ahead of the ``clk`` root and predicted
the routed edge flops at 285.9 to 297.3 ps, 5.9 ps inside the window. Six
would have given 308.1 to 319.5 ps with 345.0 ps of insertion, 0.5 ps inside.
Routing moved the edge flops 3.6 ps earlier than predicted, so they lie 2.3 ps
above the bottom of the window.

What is still open
------------------

- The route stage's global route leaves 16 gcell edges over the adjusted capacity, against 3 for Release 3.0. Twelve lie in a patch of about 4 by 7 um below the mouth of the channel between ``u_ram_s00`` and ``u_ram_s10`` (57.0 to 61.6 um, 126.0 to 133.4 um), where the placer put registers of ``u_regs`` and twelve of their clock gates under the payload bus (``pay_in[415]`` to ``pay_in[493]``). Each edge keeps free tracks, and the detailed route is clean. No trial place was run against it.
- ``make compact-read-back`` matched 174 of 177 items on this layout. The three misses are the hold of a rising ``hsel``, which the timing views state 14.9, 10.5 and 8.1 ps stricter than the routed timing at SS, TT and FF (13.5, 10.3 and 8.4 ps in Release 3.0), on the safe side.
- The bench case covers the alternating stream only. A stream in which nearly every header reads one bank still stops that bank's sweep, as the specification states, and the model cannot follow it.
