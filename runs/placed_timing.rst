Placed timing
=============

We timed the placed design at SS in function mode with the scan flops, the clock
gates, the 5% derates (10% on the SRAMs) and the 28 ps setup uncertainty in place.
The clocks are still ideal, so the SRAM clock lead of the plan is not yet counted
and the figures are estimates. The goal at this stage was a worst setup slack no
worse than -47 ps.

Without setup repair
--------------------

Run ``place-bare`` stopped after repair of slew and load and legalization. It
missed by 25.1 ps at three endpoints of the extractor's first stage::

    u_hdr_port.s0_data[511]$_DFF_P_/QN  u_extract.s1_dst[11]$_DFF_P_/D  -25.10
    u_hdr_port.s0_data[511]$_DFF_P_/QN  u_extract.s1_dst[10]$_DFF_P_/D  -24.86
    u_hdr_port.s0_data[511]$_DFF_P_/QN  u_extract.s1_dst[9]$_DFF_P_/D    -3.39

The path starts at the first bit of the slice (frame byte 12), decodes the tag
and L3 type in four gates, and then passes four nets with fanouts of 23, 20, 19 and
41 and slews of 140 to 200 ps into the UDP destination-port select. The logic is
short; the loads are not buffered.

Fix
---

Detailed placement now runs setup repair after the repair of slew and load. It
resized 1,902 cells (509 of them to SLVT), buffered the wide nets and rebuilt 81
small cones, and the equivalence check still proves the netlist against the RTL.

=====================  ============  ============
Figure                 place-bare    place-1
=====================  ============  ============
Setup WNS              -25.1 ps      +145.4 ps
Setup TNS              -53.4 ps      0
Hold WNS               +11.2 ps      +11.2 ps
Cells                  23,899        23,896
Cell area              4,179 um2     4,207 um2
SLVT cells             338 (1.4%)    662 (2.8%)
=====================  ============  ============

Worst paths after repair
------------------------

===  ====================================  ====================================  ========  ===================================
#    Startpoint                            Endpoint                              Slack ps  Unit and stage
===  ====================================  ====================================  ========  ===================================
1    u_verdict.hashed_q                    u_regs.counter[15].count_q[30]        +145.4    u_regs, counter increment
2    u_regs.counter[9].count_q[0]          u_regs.counter[9].count_q[30]         +147.3    u_regs, counter increment
3    u_verdict.code_q[0]                   u_regs.counter[1].count_q[30]         +148.4    u_regs, counter increment
4    u_regs.counter[8].count_q[0]          u_regs.counter[8].count_q[30]         +148.7    u_regs, counter increment
5    u_regs.counter[4].count_q[0]          u_regs.counter[4].count_q[30]         +153.2    u_regs, counter increment
6    u_sid_decode.left2_q[49]              u_backend.u_ram_b0 addr_in[2]         +154.0    u_sid_decode S5, rounds 3 and 4
7    u_verdict.expired_q[0]                u_regs.counter[14].count_q[30]        +154.4    u_regs, counter increment
8    u_sid_decode.left2_q[49]              u_backend.u_ram_b0 addr_in[4]         +155.0    u_sid_decode S5, rounds 3 and 4
9    u_regs.counter[12].count_q[0]         u_regs.counter[12].count_q[30]        +155.1    u_regs, counter increment
10   u_verdict.expired_q[0]                u_regs.counter[14].count_q[31]        +155.4    u_regs, counter increment
===  ====================================  ====================================  ========  ===================================

The 32-bit event counters lead: each verdict event enters a full carry chain in
the same cycle. Next comes the Feistel into the backend-map address, the path that
the plan calls the tightest. The worst hold paths are the header inputs into the
port register (+11.2 ps), behind their port buffers. The worst fabric-clock path
has +495 ps and every crossing meets its one-period bound by over 700 ps.

Not checked
-----------

Timing with the clock tree, extracted wires, the FF corner and shift-mode hold
comes with the clock-tree stage. The shift constraints were read on this layout
with a clean constraint check and no setup or hold miss with ideal clocks.
