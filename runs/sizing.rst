Sizing
======

The plan sizes the block at about 48,000 placed cells and leaves ``FEISTEL_UNROLL``
(4 or 2) to be set to whichever value comes nearer that figure once the first
synthesis has been counted. We counted both values at commit af64cd6.

Cells by unit
-------------

Synthesis flattens the design, so each value was also synthesized with every unit
kept as a module and built in place. That run gives the counts by unit. The flat
run, which the layout uses, is about 1,700 cells smaller because logic is shared
across the unit borders. Macros are counted in their units (8, 8 and 2).

==================  ======================  ======================
Unit                FEISTEL_UNROLL = 4      FEISTEL_UNROLL = 2
==================  ======================  ======================
u_passthru          2,304                   2,304
u_hdr_port          1,092                   1,092
u_extract           6,869                   6,847
u_hash              286                     280
u_sid_decode        1,676                   1,908
u_session           3,414                   3,430
u_tuple             739                     737
u_backend           204                     204
u_verdict           763                     763
u_regs              4,685                   4,694
u_bridge            483                     483
u_ahb               136                     138
u_ctrl              267                     267
top and u_rst_sync  37                      39
Kept units          22,955                  23,186
Flat synthesis      21,200                  21,588
==================  ======================  ======================

The decoder is larger with two round units. At 4 the last round builds only the
16-bit server ID, while at 2 both units stay 64 bits wide for their second use,
with multiplexers on their halves, masks and keys and one more mask register.

Placed estimate
---------------

Both values were taken through detailed placement. The counts there hold the scan
swap (in place, no new cells), the port buffers (1,866), the scan_en tree and the
scan port buffers (579) and the placement repair. The clock tree and hold repair
are still to come. We estimate about 400 tree buffers for 7,300 sinks and, as in
the plan, about 2,800 hold buffers (1,000 on SRAM inputs and one for every four
flops on the shift paths).

======================  ============  ============
Figure                  4             2
======================  ============  ============
Flat synthesis          21,200        21,588
Placed (measured)       23,896        24,491
Clock tree (estimate)   400           400
Hold (estimate)         2,800         2,800
Placed total            about 27,100  about 27,700
======================  ============  ============

Decision
--------

``FEISTEL_UNROLL = 2`` comes nearer 48,000 and is the value to set. The two values
differ by about 600 cells (2%), as the plan expected, but the design is far below
the planned size at either value. Following the plan, nothing is padded or cut:
the planned size should be corrected to about 28,000 placed cells.

Both values meet the placed timing with room. At 2 the worst placed setup slack
is +77.3 ps against +145.4 ps at 4. At 2 the decodable flag of S5 reaches the
backend-map enable and address with +92.5 ps, the tightest path after the event
counters, as the plan's budget predicts for the Feistel into the backend map.
