First synthesis and the reorder depth
=====================================

Run: ``make synth`` on the RTL of commit 8474cd8, slow corner, LVT then RVT then SLVT, with
every register kept. The depth was swept over the parameter's range on one copy of the RTL to set
``ROB_DEPTH``.

========= ======== ======== ======== ======== ========
ROB_DEPTH 24       25       26       27       28
========= ======== ======== ======== ======== ========
cells     48,509   48,706   49,488   49,404   50,108
========= ======== ======== ======== ======== ========

28 comes nearest the planned 50,000 cells. A reorder entry costs about 400 cells, not the 770 that
the plan assumed, and the counts move by about 400 cells from run to run.

The same choice follows from the gather rate. The RTL counts reserved slots from registers, so a
slot freed in one cycle is reserved again only in the next, and each slot serves one row every
seven cycles. A smoke test of the gather measured these rates with a backlog of groups:

========= ============== ==============
ROB_DEPTH rows a cycle   latency monitor
========= ============== ==============
16        2.29           10
24        3.43           8
28        4.00           7
========= ============== ==============

At 24 a 25% tile took 1,108 cycles against the limit of 1,034, and groups waiting for slots in G0
raised the latency monitor to 8. Counting the cycle's frees would have put the retire logic on the
word queue's pop path, across the band from the reorder buffer to the gather control. The
depth was set to 28 instead, and a 25% tile then took 1,025 cycles.

Cells by unit at 28 entries, with the worst setup slack of each unit by synthesis's own estimate
(ideal clocks, wires by fanout):

=============== ======= ======= ============
unit            cells   flops   slack (ps)
=============== ======= ======= ============
reorder buffer  14,773  1,876   10
gather          8,714   2,679   -7.9
word queue      7,860   2,945   45
butterfly       5,353   1,216   177
packer          5,167   1,066   129
ingress         2,950   1,611   25
egress          2,868   1,073   93
popcount        1,386   592     28
registers       571     127     17
APB             275     81      714
=============== ======= ======= ============

SLVT was 2.15% of cells. The netlist was proved equal to the RTL.
