Function checks
===============

Two failures held up the bench and mutation checks. Neither was a fault of the design's function, but both had to be understood before the results could be trusted.

AHB inputs settled once
-----------------------

The first bench runs failed at every ``STATUS`` read, and ``test=ahb`` saw bad transfers end OKAY and land on registers::

    MISMATCH ... STATUS read ends with ERROR during the start-up sweep
    write to 00a (hsize 2) ended OKAY, expected ERROR

A directed test of ``cft_ahb`` alone, in both simulators, gave the right responses. In the full bench the slave's decode wires (``legal``, ``to_core``) were computed only in the simulator's start-up settling and never again, because their inputs were written only through the bench's virtual interface. The bench now copies the AHB inputs in its top module at each falling ``hclk`` edge and connects the copies to the design. All eleven runs then passed, in about 6 s together.

Mutation baseline
-----------------

With no mutant switched on, the mutation check's own reading of the RTL failed ``test=ageing``::

    expected side=7cf0044c NEW ... set=477 way=1
    seen     side=7cf0044c HIT ... set=477 way=0

A probe on the session macros showed that, in that reading, the age sweep read row 0 of bank 1 at every turn. The sweep rows of both banks were one 16-bit register, written through ``sweep_pointer[8 * sweep_bank +: 8]``, and the bank 1 half never advanced there, although it did in the simulator and in synthesis. The idle session was never marked expired, and after 512 ticks its stamp looked fresh. Each bank's row now has a register of its own. The function is unchanged, and the bench passes as before.

=====================  ==================  ==================
Check                  Before              After
=====================  ==================  ==================
bench (11 runs)        11 failed           11 passed
coverage               not reached         passed
mutants                baseline failed     see runs table
=====================  ==================  ==================
