Release 1.1 ECO
===============

From Release 1.1 on, a NO_BACKEND verdict carries bits 32:0 as a tracked verdict
does (Gannett-CFT interface, Verdict port). The slow path that installs a missing
backend-map entry then reads the server ID from the verdict and does not decode
the connection ID again. The change was made as an ECO on the routed database of
Release 1.0 (commit 0055026), so that the released layout, clock tree and
timing stay as they were signed off.

What changed
------------

In the RTL the verdict formatter gates the 60 detail bits with ``~code[3]``. The
patch (eco/rtl.patch) splits that gate in two: bits 59:33 keep ``~code[3]``, and
bits 32:0 take ``keep_decode = ~code[3] | code == 14``. The model and the bench
follow in their own patches (Gannett-CFT verification, Release 1.1).

The layout script (eco/eco1.tcl) finds the edit in the released database by
query:

- The code select of bit k is the one gate that reads both
  ``u_verdict.code_b[k]`` and ``u_session.result_code[k]``. In the released
  netlist each is an OA21 whose output is ``~code[k]``. The script stops if
  there is not exactly one such gate or if it is another cell.
- The format gate of verdict bit i is the first cell ahead of the D pin of
  ``u_verdict.vrd_data[i]`` that is not a buffer. Of each format gate of bits 32:0,
  exactly one input must reach ``~code[3]`` through buffers. All 33 do, through
  the buffer net ``net2031``.

With n0 to n3 the inverted code bits, ``keep_decode = n3 | (~n2 & ~n1 & n0)``.
Two gates build it: a NOR2x1 (``eco1_code_2_1_nor``) of n2 and n1, and an AO21x2
(``eco1_keep_decode_ao``) of that, n0 and n3. The 33 format-gate pins move from
``net2031`` to the AO21's output. Bits 59:33, the code field and the counter
events keep their gates.

Each new gate takes the fillers nearest its target, from a filler's left edge
over as many abutting fillers as it needs. The AO21 aims at the median of the
pins that it joins and landed 0.30 um from it, at (94.932, 100.170). The NOR2
aims at the code selects and the AO21 and landed 0.35 um away, at (82.458,
101.520). Seven fillers came out and one FILLERxp5 went into the sliver left
beside the AO21. No other cell moved and nothing was resized.

The incremental global route follows the edits. The seven nets whose pins
changed lose their wires and are routed again, and the detailed router kept
every other wire. It reached 0 violations in its second pass, and the antenna
check found none. No timing repair ran. Instead, eco/eco1_timing.tcl times every
path through the seven nets on the extracted layout and stops if one misses.

Targets
-------

The targets were set in signoff/cft_eco1.toml from the size of the change, after
a trial of the layout script had placed the two gates and before the sign-off
command had measured any frozen figure. Two gates are added. A filler sliver beside each may need
one new filler. No logic cell is removed, and at most one filler for each of the
13 sites under the new gates. Nothing moves or is resized. The nets rerouted are
the four inverted code bits, which gain a load, the ~code[3] buffer net, which
loses 33, and the two new nets.

==============  ======  =============  ==================================
Figure          Target  ECO (eco1-2)   Note
==============  ======  =============  ==================================
cells_added     4       2              fill is not counted
cells_removed   13      0              fill is not counted
cells_resized   0       0
cells_moved     0       0
nets_rerouted   7       7              the seven nets named above
==============  ======  =============  ==================================

The targets of 4 added and 13 removed count fillers, but the frozen figures of
the sign-off command leave fillers out. As sign-off counts them, the change
added 2 cells and removed none, so the targets allowed two and thirteen more
cells than the change needed.

The frozen check compares the ECO's DEF with the Release 1.0 DEF and keeps
ports, pins, pin order, outline, clock tree and placement::

    PASS  frozen       6 of 6 items passed
      ports 0 changes, pins 0 changes, pin_order 0 changes,
      outline 0 changes, clock_tree 0 changes, placement 0 changes

Timing
------

Paths through the touched nets, before (Release 1.0) and after, from
eco/eco1_timing.tcl on OpenROAD's extraction (slack in ps)::

    net               setup SS func       hold FF func
                      before   after      before   after
    _13644_ (~code0)   578.8   535.2        43.9    45.4
    _13645_ (~code1)   582.8   503.6        43.3    44.5
    _13646_ (~code2)   598.0   498.1        41.9    43.9
    _13647_ (~code3)   508.1   522.1        66.9    63.3
    net2031            508.1   522.1        66.9    63.3
    eco1_code_2_1          -   498.1           -   106.9
    eco1_keep_decode       -   498.1           -    86.5

Worst slack by path class from the clock report (setup at SS in function mode,
hold at FF in function mode; slack in ps). No class changed by more than 0.1 ps::

    class              endpoints   setup before  after   hold before  after
    port_input              1174          190.0  190.0           5.0    5.0
    port_output              724          186.9  186.9          33.9   33.9
    register_to_sram        1012          124.0  124.0          20.2   20.2
    sram_to_register         481          125.7  125.7         145.3  145.4
    shift                   7274          648.9  648.9           8.4    8.4
    payload_stage            576          725.6  725.6          17.6   17.6
    register_other          5630          103.8  103.8          11.2   11.2

(Hold counts 1,171 port-input, 7,273 shift and 5,627 other endpoints. The SRAM
classes rest on the macros' typical-only view and are estimates.)

Edge groups at SS, earliest and latest clock arrival in ps, window 280 to 320::

    group         flops   before          after
    header_in       530   305.5 - 310.9   305.5 - 310.9
    hdr_ready         1   308.8           308.8
    payload_in      576   304.3 - 310.3   304.3 - 310.3
    payload_out     576   304.5 - 310.3   304.5 - 310.3
    verdict          97   306.8 - 310.0   306.8 - 309.9
    ahb_in           49   313.7 - 314.5   313.7 - 314.5
    ahb_out          36   313.9 - 314.5   313.9 - 314.5

The trees are unchanged: clk insertion 337.5 ps and skew 58.6 ps, hclk 333.9 and
0.9 ps at SS. Sign-off's worst setup is +103.8 ps at SS and its worst hold +4.8 ps
at FF in both modes, as in Release 1.0.

Sign-off
--------

``eco1-1`` ran ``signoff run signoff/cft_eco1.toml`` on the ECO layout of
commit a89187d with the model and bench patches in place. Every check passed but
``record``, which had no row for the configuration yet. ``eco1-2`` is the same
run with ``--record`` at commit 41d1aed, which wrote the configuration's rows
into runs/signoff.csv and gave::

    SIGNOFF PASS cft_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed   (7296 of 7296 registers' next states proved equal to the synthesised netlist)
    PASS  rtl          6 of 6 items passed   (7296 of 7296 registers' next states proved equal to the RTL)
    PASS  slack        36 of 36 items passed (setup +0.10381 ns at SS, hold +0.0048 ns at FF)
    PASS  ir           2 of 2 items passed   (1.1386 % VDD, 1.8986 % VSS)
    PASS  mutants      2 of 2 items passed   (29 of 30, and 19 of 20 in control)
    PASS  goals        9 of 9 items passed   (cells_added 2, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 7)

Equivalence proves the ECO netlist against the patched RTL
resynthesized (``files.synth``), and the rtl check against the patched RTL
itself.

The own scripts on the ECO layout (``make eco1-checks``) passed: the equivalence
run above, the clock report
at SS, TT and FF in function mode and at FF in shift mode, the own checks
(utilization 51.8%, SLVT 1.9%, 3,725 hold buffers at 6.15% of cell area,
28,043 placed cells), the hold-buffer report, the scan shift through all 16
chains and the four-state reset simulation of the patched RTL.

Not checked, or failed
----------------------

- Our own equivalence run with the team's equivalence checker
  (``make eco1-equivalence``, part of ``make eco1-checks``) proves the routed ECO
  netlist equal to the patched RTL in about 5 seconds. It needs the hints of the
  patched RTL's resynthesis. The first attempt, with the hints of the Release 1.0
  synthesis, found no relation between the registers in 9 minutes and gave no
  answer. Against the Release 1.0 RTL, which the ECO netlist does not implement,
  the check fails (no answer, exit 2, after 6 minutes) rather than proving a
  difference.
- The hand-off views were read back as for Release 1.0 (``make read-back``
  with ``FINAL`` set to the ECO's folder): 174 of 177 items match, and the three
  misses are the same rising-``hsel`` hold arcs as in Release 1.0.
- A hashed NO_BACKEND verdict (``decoded`` 0) does not carry its map index,
  because bits 44:36 stay zero as the change asks. The slow path must hash the
  connection ID itself in that case.
