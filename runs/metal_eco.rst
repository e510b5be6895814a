Release 2.2: metal-only ECO
===========================

From Release 2.2 on, a NO_BACKEND verdict whose backend-map index came from the
connection-ID hash (bit 32, ``decoded``, is 0) carries that index, the session
set of its lookup, in bits 44:36 (Gannett-CFT interface, Release 2.2). The
change was made on the routed database of Release 2.1 with spare cells and
wiring only, as a fix after the base layers are committed must be made. Run
``metal-1`` is the ECO of commit 701a661 on the ``spare-1`` layout, and
the later commits changed only the bench, checks, records and documents.

What changed
------------

In the RTL (metal_eco/rtl.patch) the S8 format of ``cft_verdict`` keeps bits
44:36 under ``keep_set = ~code[3] | (code == 14 & ~decoded_b)``, where they
were under ``~code[3]`` alone. No register is added. With ``keep_decode =
~code[3] | code == 14``, the mask of bits 32:0 since Release 1.1, the same
function is ``~code[3] | (keep_decode & ~decoded_b)``, which takes one AOI22
and one inverter from nets that the routed design already has.

The edit script (metal_eco/metal_eco.tcl) finds its objects by query, from
register instances, and walks past the buffers that repair added:

- ``~code[3]`` is the output of the one gate that reads both
  ``u_verdict.code_b[3]`` and ``u_session.result_code[3]``, an OA21.
- The format gate of verdict bit i is the first cell ahead of the D pin of
  ``u_verdict.vrd_data[i]`` that is not a buffer. Of each format gate of bits
  44:36 exactly one input reaches ``~code[3]``, and the script stops unless it
  finds nine such pins.
- ``keep_decode`` is the one net that every format gate of bits 32:0 reads and
  whose gate reads ``~code[3]``.
- ``~decoded_b`` is the QN output of ``u_verdict.decoded_b``.

::

    METAL_ECO ~code[3] is _13665_ from _28012_
    METAL_ECO 9 mask pins on net2246: _30398_/A1, _30399_/A1, _30400_/A1, _30401_/A1, _30402_/A1, _30403_/A1, _30404_/A1, _30405_/A1, _30406_/A1
    METAL_ECO keep_decode is _13678_ from _28025_
    METAL_ECO ~decoded_b is _07237_
    METAL_ECO cluster spare_20, AOI22 9.144 um from the middle of the mask gates (115.398, 94.275)

The nine mask pins hang on ``net2246``, a repair buffer's copy of
``~code[3]``. The script took the cluster whose AOI22 lies nearest the middle
of the nine format gates, ``spare_20`` at the east end of the band, and used
its AOI22 and first inverter:

==================  ====  ===================================================
Spare               Pin   Net
==================  ====  ===================================================
``spare_20_aoi22``  A1    ``_13678_`` (``keep_decode``)
``spare_20_aoi22``  A2    ``_07237_`` (``~decoded_b``)
``spare_20_aoi22``  B1    ``net2246`` (``~code[3]``)
``spare_20_aoi22``  B2    ``spare_20_one``, still tied high
``spare_20_aoi22``  Y     ``metal_eco_keep_set_n``
``spare_20_inv_0``  A     ``metal_eco_keep_set_n``
``spare_20_inv_0``  Y     ``metal_eco_keep_set``, to the nine mask pins
==================  ====  ===================================================

The database refuses to disconnect a pin from a ``dont_touch`` net, so the
script cleared ``dont_touch`` on the two spares and on the cluster's tie nets
for the edit, and set it again on the tie nets (review finding M1)::

    METAL_ECO dont_touch cleared on spare_20_aoi22, spare_20_inv_0, spare_20_one and spare_20_zero
    METAL_ECO dont_touch set again on spare_20_one and spare_20_zero

Routing
-------

Seven nets change their pins, and each needs its route again:

- ``net2246`` hands its nine mask pins over and gains the AOI22's B1.
- ``_13678_`` and ``_07237_`` each gain an AOI22 input.
- ``spare_20_one`` loses three AOI22 inputs and ``spare_20_zero`` the inverter's input.
- ``metal_eco_keep_set_n`` and ``metal_eco_keep_set`` are new.

The first trial routed them in the edited database, as the Release 1.1 ECO
did, with an incremental global route and a detailed route. The router moved
the wiring of five neighbouring nets to make way (``_16072_``, ``net1795``,
``net1810``, ``net2094``, ``net2426``), so sign-off's frozen check counted 12
rerouted nets. Setting ``dont_touch`` on every other net changed nothing.
The route now runs in a session of its own (metal_eco/route.tcl) that reads
the edited DEF, turns every other routed net into a special net whose wires
are special shapes, which the router only routes around, and routes the seven
nets. metal_eco/splice_nets.py puts their wiring into the edited DEF and stops
if any other net's text differs, and metal_eco/merge.tcl reads the result
back into a database with the ``dont_touch`` marks of the edit. The route took
2.4 s and ended with 0 violations::

    METAL_ECO 30398 nets held as special shapes, 7 to route
    [INFO DRT-0199]   Number of violations = 0.
    SPLICE 7 nets routed into build/cft_1200_spare/metal_eco/metal_eco_spliced.def, 30622 kept

The final stage checks the spliced layout again with the router's own check
(no violations), an open check of the wiring (0 faults) and the antenna
check (0 violations). The DEF comparison of ``make metal-eco-layers``
(scripts/def_layers.py) against the Release 2.1 layout finds exactly the seven
nets, and no M1 wire:

======  ======  ========  ========
Layer   Kind    Removed   Added
======  ======  ========  ========
M2      wire    78        75
M2      patch   16        20
M3      wire    71        89
M3      patch   10        3
M4      wire    18        36
M4      patch   2         1
M5      wire    5         12
M5      patch   6         8
M6      wire    9         6
M7      wire    6         2
V1      via     34        35
V2      via     71        85
V3      via     25        46
V4      via     5         16
V5      via     5         8
V6      via     12        4
======  ======  ========  ========

Every M1 item of the seven nets is a V1 via landing on a cell pin. Sign-off's
frozen check counts such a landing as a change of M1: with M1 named in its
``layers``, a probe run failed with these lines, and the table of
signoff/cft_1200_eco1.toml names no layer (review finding M3)::

    fail layer/M1: 7 changes: _07237_ (VIA12 new at 81.945 100.395), _13678_ (VIA12 new at 98.577 99.783), metal_eco_keep_set (VIA12 new at 115.479 88.209), metal_eco_keep_set_n (VIA12 new at 118.665 88.173), net2246 (VIA12 new at 91.557 100.395) and 2 more

runs/metal_eco_nets.png (``make metal-eco-picture``) shows the seven nets
over the placed cells, with the backend macros on the right.

Frozen figures
--------------

The goals of signoff/cft_1200_eco1.toml were set from the size of the change
before sign-off measured it. The frozen check compares the ECO's DEF with the
final DEF of Release 2.1 and keeps base layers, ports, pins, pin order,
outline and clock tree::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7

=================  ====  ======  ==================================================
Figure             Goal  ECO     Reason
=================  ====  ======  ==================================================
cells_added        0     0       spares only, fill included
cells_removed      0     0
cells_resized      0     0       a metal fix may not resize a base cell
cells_moved        0     0       every spare and base cell stays where it is
nets_rerouted      7     7       the seven nets above, whose pins change
=================  ====  ======  ==================================================

Timing
------

No repair runs in a metal-only fix. metal_eco/timing.tcl times every path
through the seven nets on the extracted layout, setup at SS and hold at FF in
both modes, and stops if one misses. The tie nets carry no path::

    _07237_                 func_SS max    515.3  func_FF min     40.3  shift_SS max   9682.3  shift_FF min     40.3
    _13678_                 func_SS max    255.6  func_FF min     90.9  shift_SS max   9422.6  shift_FF min     90.9
    net2246                 func_SS max    255.6  func_FF min     82.2  shift_SS max   9422.6  shift_FF min     82.2
    metal_eco_keep_set_n    func_SS max    255.6  func_FF min     86.6  shift_SS max   9422.6  shift_FF min     86.6
    metal_eco_keep_set      func_SS max    255.6  func_FF min     86.6  shift_SS max   9422.6  shift_FF min     86.6

The S8 paths into the nine ``vrd_data`` registers of bits 44:36, before on
the Release 2.1 layout and after on the ECO layout, both on extracted wires:

===========  ==================  ==================  ==============  ==============
Register     Setup SS before     Setup SS after      Hold FF before  Hold FF after
===========  ==================  ==================  ==============  ==============
vrd_data 36  +368.7              +257.2              +31.0           +31.0
vrd_data 37  +367.9              +256.1              +30.8           +30.8
vrd_data 38  +368.3              +257.4              +29.5           +29.5
vrd_data 39  +367.7              +256.8              +34.6           +34.7
vrd_data 40  +369.0              +255.8              +33.6           +33.6
vrd_data 41  +368.1              +257.7              +29.3           +29.3
vrd_data 42  +368.8              +256.2              +30.9           +31.0
vrd_data 43  +368.7              +256.1              +32.7           +32.5
vrd_data 44  +367.7              +255.6              +31.6           +31.6
===========  ==================  ==================  ==============  ==============

Figures are in ps. Before, the worst setup path of each started at
``u_verdict.valid_s8``. After, it starts at ``u_verdict.code_b[0]`` and runs
through ``keep_decode``, the AOI22 and the inverter, 112 ps longer, and it
still has 255.6 ps to spare. The worst hold path of each is the register's
own value held through the format gate, which the fix does not touch. The
clock report's setup and hold by path class in function mode are the same as
Release 2.1's at SS, TT and FF, since the block's worst paths lie elsewhere.
In shift mode the hold of the register to SRAM class at FF moved from 17.0 to
16.9 ps, and the clock pin of ``u_ram_b1``, beside the new wires, moved by
0.1 ps. Sign-off's worst slack is unchanged at SS and FF:

=====  ===========  ===========  ===========  =========  =========  =========
Mode   Setup SS     Setup TT     Setup FF     Hold SS    Hold TT    Hold FF
=====  ===========  ===========  ===========  =========  =========  =========
func   +54.3        +166.6       +196.8       +21.6      +12.1      +6.9
shift  +4,884.8     +4,885.4     +4,890.3     +20.4      +12.1      +6.9
=====  ===========  ===========  ===========  =========  =========  =========

The worst setup at TT rose from +165.9 ps to +166.6 ps, because its path
drives ``net2246``, which lost nine loads.

Bench
-----

The Release 2.2 bench patch (metal_eco/bench.patch) changes one locked check,
in its copy only: the Release 1.1 field rule of the verdict checker, which
held every NO_BACKEND verdict to zero in bits 59:33. The new function puts the
session set in bits 44:36, which that rule forbids, so the patch replaces it
by bits 59:45 and 35:33 zero, bits 44:36 the header's session set when bit 32
is 0 and zero when it is 1 (review finding M2). ``test=no_backend`` gains
twelve directed cases of each kind and counts both. At sign-off's seed 12::

    no_backend: bits 44:36 checked as the session set 247 (12 directed), as zero with a decoded ID 150 (12 directed), set bits seen at 1 1ff and at 0 1ff

On the Release 2.1 RTL the bench stops at the first hashed NO_BACKEND verdict
(``make metal-eco-bench-bad``, in CI)::

    MISMATCH 10790000 ps cycle 12953: NO_BACKEND verdict of the header accepted at cycle 12944 has 0 in bits 44:36, not its session set 282

The patch also mends, in its copy, two places of the locked bench that the
simulator breaks inside class methods, so that the server IDs of the Release
2.2 runs are no longer all 0. No check changed with them (Gannett-CFT
verification, Server IDs under the simulator).

Own scripts
-----------

On the ECO layout (``make metal-eco-checks``) the clock report passed at SS,
TT and FF in function mode and at FF in shift mode, the own checks and the
hold-buffer report passed, scan shift passed through all 16 chains, the
four-state simulation of the patched RTL saw no unknown, and the routed
netlist is equivalent to the patched RTL. The spare check read the ECO's
database with the list that the edit wrote::

    PASS  list     2 used spares listed in build/cft_1200_spare/metal_eco/metal_eco.used_spares.txt: spare_20_aoi22, spare_20_inv_0
    PASS  used     2 spares in use, every one listed
    PASS  touch    84 tie nets and 586 unused gates and tie cells are dont_touch, 42 unused flops are not held to it

It fails on a database in which ``spare_00_xor2`` takes a register's output
without being listed, and on one whose tie net ``spare_00_one`` lost its
``dont_touch`` (``make spare-check-used-bad``, in CI on the placed layout).

Read-back of the views
----------------------

The hand-off views were read back against the routed design on the spare
layout (``make spare-stage-read-back``) and on the ECO layout (``make
metal-eco-read-back``). Both gave the same result: 170 of 177 items matched,
and the seven others are all on the ``hsel`` input of ``hclk``, where the views state the
setup and hold constraints 2.4 to 4.9 ps stricter than the routed timing, the
safe side::

    FAIL arc SS hclk hsel setup rise: view -60.15 ps, routed -64.72 ps, difference +4.57
    FAIL arc SS hclk hsel hold rise: view 201.06 ps, routed 196.14 ps, difference +4.92
    FAIL arc TT hclk hsel hold fall: view 171.62 ps, routed 169.22 ps, difference +2.40

This is the known difference of the views' ``hsel`` arcs (run record
Hand-off views read back), and it stays open.
