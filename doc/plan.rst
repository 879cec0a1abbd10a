Design plan of the scg block
============================

The scg block filters one tile of 8,192 rows at a time for a data-center analytics accelerator. It writes the
tile's deferred 32-bit column into eight ``fakeram_256x128`` SRAM macros, packs the rows that the selection bitmap
keeps, reads each kept row's column value back from the macros, and sends the joined 64-bit rows out in position
order. It runs at 1.1 GHz or 1.0 GHz on ASAP7 with about 50,000 standard cells, placed flat in an L-shaped
outline. Both speed grades come from one layout (see "Speed grade of 1.1 GHz" below). What you
see at the ports and in the registers is specified in "Interface of the scg block". This page states how the block
is built and derives its sizes and margins.

Pipeline
--------

A row beat that moves at edge *e* is held in I at *e*, P at *e* + 1, B1 at *e* + 2, B2 at *e* + 3 and K at
*e* + 4, and its word enters Q at *e* + 5. The word's first group of four rows is loaded into G0 at *e* + 6 and its
second at *e* + 7. A group in G0 at edge *g* passes G1 at *g* + 1, the macro input registers (G2) at *g* + 2 and
the macro read (G3) at *g* + 3, reaches the value register (G4) at *g* + 4 and G5 and G6 after it, and its value is
written into the reorder buffer at *g* + 7. Each lane's codes are written into its slot from G2 at *g* + 3, so they
leave the pipeline there. A column beat that moves at edge *c* is in W1 at *c* + 1, in the macro input
registers at *c* + 2, and written at *c* + 3.

======== ======================= ============ ==========================================================================
Stage    Unit                    Registers    Work
======== ======================= ============ ==========================================================================
I        ingress                 540          Stream handshake, beat count, tile framing and error checks, ``CTRL.hold``,
                                              word queue credits
W1, W2   column write            540          Carries the column beat to the bank channels, writes one macro in every bank
P        prefix popcount         600          Exclusive prefix sum of the bitmap gives each kept lane its packed lane,
                                              and the survivor count
B1, B2   compaction butterfly    1,200        Four stages of 2:1 lane moves by 1, 2, 4 and 8 lanes, two stages a cycle,
                                              36 bits a lane (code pair and 4-bit lane number)
K        offset carry, packer    1,100        3-bit running offset, rotation of the packed rows into a 24-lane window,
                                              full 8-row words out, partial word and tile-end marker on ``tlast``
Q        word queue              4,050        Eleven words of eight 45-bit rows (code pair and 13-bit position)
G0 to G6 banked gather           900          Decode, arbitration, replay, slot reservation, macro access, word and bank
                                              select, alignment
R        reorder buffer          1,900        ``ROB_DEPTH`` entries of 64 bits in flip-flops (1,792 at 28 entries),
                                              retirement in position order
E        egress                  1,150        Eight rows a beat, ``tkeep`` and ``tlast``, tile close, two-beat output queue
A        register file           450          APB slave, control, status, counters, latency monitor, crossings
======== ======================= ============ ==========================================================================

The first estimate was about 9,500 flip-flops and 770 cells a reorder entry. Synthesis of the frozen RTL gives
50,711 cells and 13,379 flip-flops at ``ROB_DEPTH`` = 28, with about 400 cells an entry (the first synthesis
record in ``runs/`` has the count by unit). ``ROB_DEPTH`` was set within 24 to 28 from that count, to come nearest
50,000, and the gather rate asks for 28 as well (see Throughput and latency).

The word queue holds eleven words, a head register and a ring of ten. Its ready is registered, so the credit check
keeps four words for the two beats that can still enter (up to two words each), and the other seven cover the words
that can wait while G1 works through replays with at most four rows a beat (see Throughput and latency). The two
words of a cycle always go to ring entries of opposite parity, because the ring's size is even, so the even entries
load from one bus and the odd entries from the other, each bus picked once by a registered parity flag instead of
a select in front of every entry. Release 2.2's RTL synthesizes to 50,056 cells and 13,977 flip-flops, and its
datapath utilization at placement is 48.4%. A twelve-word queue with a select in front of every entry gave 53,668
cells and 51.5%, outside the target (``runs/release_2_2.rst``).

Every register group of 32 bits or more that shares an enable is clocked through an ICG cell behind the
``scg_clock_gate`` wrapper, with its test enable on ``scan_en``. These are the reorder entries, the packer window,
the word queue entries, the column write data and the egress data. SRAMs, clock gates and synchronizers are always
instantiated through their wrappers.

Memory map and gather
---------------------

Each bank is a pair of 256x128 macros (half 0 and half 1), so a bank holds 256 lines of 256 bits. A 13-bit
position *p* is split as follows.

======= ============ ==================================================
Field   Bits         Selects
======= ============ ==================================================
bank    ``p[1:0]``   one of four banks
word    ``p[3:2]``   one of four 32-bit words of a 128-bit macro line
half    ``p[4]``     one macro of the bank's pair
line    ``p[12:5]``  one of 256 lines
======= ============ ==================================================

Column beat *k* holds positions 16\ *k* to 16\ *k* + 15, so lane *i* goes to bank ``i[1:0]``, word ``i[3:2]``,
half ``k[0]`` and line ``k[8:1]``. Bank *b* therefore receives lanes *b*, *b* + 4, *b* + 8 and *b* + 12 as words
0 to 3 of one line, and every column beat writes exactly one macro in each bank (4 x 128 = 512 bits in one cycle).
The other macro of each pair stays free for reads.

Row beat *k* covers the same positions, which all lie in half ``k[0]`` and line ``k[8:1]``. The kept rows of one
beat that fall in one bank share one macro and one line, and one read returns all their words (line merging). A
conflict needs two positions of one group on the same macro but on different lines, which means rows of beats
*k* and *k* + 2 or further apart in one group of four. That happens only when the beats in between keep almost
nothing, so it is rare at 25% selectivity and common only at low selectivity, where the gather has time to spare.

G1 arbitrates each macro among the positions of its group. The oldest position wins, positions on the winner's
line are merged with it, and the others stay in G1 as replays that compete again in the next cycle. G1 takes no
new group until it has issued every position it holds, so a conflict costs one gather cycle and replays always
go first. A replayed value returns late, and the reorder buffer puts it back in order.

Reorder slots are reserved for a whole group as it enters G1, in position order, from a slot counter that wraps
at ``ROB_DEPTH``. A count of reserved slots, taken from registers, lets a group enter only if its rows still fit.
A slot is never derived from a binary sequence number, because the range of a binary counter, a power of two, is
never a multiple of 24 or 28. A row retires when its value is written and every older row has retired, up to
eight rows a cycle and never across a beat.

The next tile's column beats enter while the current tile drains. A column write waits while an unissued position
of the earlier tile lies on its line or below, and a read of a macro goes ahead of a column write to it. The
tile-end marker follows the last group through Q, G0 and G1 and lifts the wait when it leaves G1. The outcome of
each of these meetings is stated in "Interface of the scg block", Shared resources. The replay, slot and fill
rules are checked before their RTL by two Murphi models run by ``make model`` (one of the messages and one of the
G0 to G6 pipeline), at two banks and a reorder depth of three.

The kit's Verilog model of ``fakeram_256x128`` ORs a write into the old data. The project simulates with its own
model, which overwrites as the Liberty view describes. The generated technology set-up lists only released
macros and fails on any instance of the withdrawn ``fakeram7_256x256``.

Throughput and latency
----------------------

The target is two 7.2 Gb/s pseudo-channels of 32 bits, 2 x 32 x 7.2 = 460.8 Gb/s, with about 10% to spare, so
the block must take 460.8 x 1.1 = 506.9 Gb/s. A tile is 1,024 beats of 512 bits, 524,288 bits, which at
506.9 Gb/s is 1,034.3 ns. At 1.0 GHz a tile may therefore take at most 1,034 cycles (507.0 Gb/s, 10.0% above
460.8). The ideal 1,024 cycles would leave 11.1%. Replaying reads in a tile's last row beats can take it to at most
1,041 cycles (9.3%), as derived below.

A slot is reserved as its group enters G1 at *g* + 1 and freed when its row retires at *g* + 7, six cycles later. The
count of reserved slots that admits a group is taken from registers, so a slot freed at one edge is reserved again at
the next edge at the earliest, and each slot serves one row every seven cycles. A group of four enters G1 only if its
rows fit, so at most floor(``ROB_DEPTH`` / 4) full groups hold slots, and the gather sustains min(4, 4 x
floor(``ROB_DEPTH`` / 4) / 7) rows a cycle. At 25% selectivity a tile keeps 2,048 rows, which the row beats bring at
four a cycle. At 28 entries the gather keeps that pace. At 24 entries it takes 3.43 rows a cycle, and a smoke test of
the gather measured 1,108 cycles a tile. Counting a cycle's frees in the same cycle would restore the six-cycle
turnaround, but it puts the reorder buffer's retire logic on the word queue's pop path, across the band. The depth is
therefore 28, the top of the accepted range, which is also the depth whose cell count comes nearest 50,000 (see the
first synthesis record in ``runs/``).

At 25% the ingress sets the pace, and a tile takes its 1,024 beats plus the cycles that the next tile's first column
writes lose to the current tile's last reads. Let the tile's last row beat move at edge *e*, and take ``ROB_DEPTH`` =
28, the egress always ready and at most four rows in each row beat. Without replays (no group of four with two
lines on one macro) G1 takes a group every cycle, since 28 slots serve four rows a cycle. A word of eight rows is
completed at most every second row beat, because a beat keeps at most four, so a word's two groups never wait behind
the word before, the word queue never fills, and ``s_axis_tready`` stays 1 through the row beats. A word completed by
the beat at edge *b* reads at *b* + 9 and *b* + 10. The next tile's first column beat moves at *e* + 1 at the
earliest and writes at *e* + 3. Its column writes can be held only by this tile, since the next tile reads nothing
before its row beats: by a read of their half, by the bound, which lies at or below the line of this tile's first
position not yet issued (line 0 while none of its positions has entered G1), and by the bound of line 0 in the cycle
after this tile's end marker leaves G1, after which nothing holds them.

Let G1 take the item after the tile's last group, the end marker, at edge *F*. The last read is at *F* + 1, the
marker leaves G1 at *F* + 2 and the bound is line 0 at *F* + 3, so the writes can be held at the edges from *e* + 3
to *F* + 3, *F* - *e* + 1 edges. At *F* + 2 G1 holds only the marker, whose bound lies after the tile's last
position. When *F* is *e* + 10 or later, G1 worked on rows of the tile's last row beats, so that position lies far
above the next tile's first lines and *F* + 2 holds no write, which leaves *F* - *e* edges. Without replays the last
word is taken at *e* + 7 and *F* is *e* + 9, or *e* + 10 when the beat at *e* - 1 completes a full word or the beat
at *e* completes a full word and a partial one, so at most ten edges hold a write. A held write holds every later
one for that cycle, which costs the ingress at most that cycle. A tile without replays therefore takes at most
1,024 + 10 = 1,034 cycles. That is also the limit of the workload at 25% selectivity, which takes 1,025 cycles
(bench run ``workload`` in release 2.2's sign-off).

Replays lengthen G1's work. G1 holds a group for as many cycles as the most lines that its positions hold on one
macro. Positions on one macro and different lines come from row beats of one parity, so a group whose rows lie in
the row beats from *s* to *t* takes at most 1 + floor((*t* - *s*) / 2) cycles, which is at most *t* - *s* when *t* >
*s*. A group of four rows within one beat takes one cycle and fills that beat, so the groups before and after it
lie in other beats. Groups that follow each other in a tile, with their rows in the beats from *a* to *b*,
therefore take at most *b* - *a* + 1 cycles in all, and one more where the last is a tile's partial group. A word
of two groups takes at most 8 cycles. A replayed row is written into the reorder buffer six cycles after it issues,
so a group that enters G1 at *s* finds only the rows of the groups whose last issue lies from *s* - 6 to *s* - 1,
at most six groups, and 28 slots never hold G1.

A word holds a credit from the cycle in which the beat that completes it is in I until G1 takes its first group,
at least seven edges after that beat moved. Let *u* be the last word that G1 has taken, with its last rows in row
beat *r'*, and let G1's run of busy cycles up to it have begun with word *k*, completed by row beat *r* at edge *c*,
at *c* + 7. Words *k* + 1 to *u* take at most *r'* - *r* + 1 cycles, so G1 takes the word after *u* by *c* + 8 +
*C* + *r'* - *r*, where *C* is at most 8 for word *k*. Since beats move at most one a cycle, every word still in
credit before then was completed at most 6 + *C*, at most 14, row beats after *r'*, and its rows lie in those beats
and in *r'* itself: at most 15 beats and 60 rows, so at most seven full words. A word of eight lines on one macro
followed by beats of four rows reaches seven. The credit check keeps four words more for the two beats that can
still enter, so a queue of eleven words never stops a row beat. With ``ROB_DEPTH`` = 28, the egress always ready
and at most four rows in each row beat, ``s_axis_tready`` therefore stays 1 through the row beats of a tile,
replays or not. The tile's partial word and end marker add two words after its last row beat, and the next tile's
column beats keep at most two words in reserve, so these nine words never stop them.

At a tile's end the same work delays the next tile's column writes. By the run above, *F* is at most *c* + 7 + *C*
+ (*e* - *c*) + 2, at most *e* + 17, so at most 17 edges hold a write and a tile takes at most 1,041 cycles
(503.6 Gb/s, 9.3% above 460.8), a few cycles over the 1,034 of the target, which only replaying reads in a tile's
last row beats cause. The bench's replay case, in which each 29 row beats bring a word of eight lines on one macro
ahead of 14 beats of four rows, takes 1,033 cycles (bench run ``random25`` in release 2.2's sign-off). A probe
simulation outside the repository timed 8,400 tiles of at most four rows a beat at the ingress, most of them built
to end in a word of eight lines on one macro, and measured at most 1,038 cycles a tile, with ``s_axis_tready`` at 1
through every row beat. Above 25% the gather sets the pace at four rows a cycle, and a tile with every row kept
takes about 512 + 8,192 / 4 = 2,560 cycles.

The gather latency of a first-try position is seven cycles, from its group's load into G0 at *g* to its write at
*g* + 7, which is the requirements' limit. There is no room for a register between a pair's two macros and the
word select, so the read cycle from the macro clock to the value register carries the macro's clock-to-output,
the word select in the channel, the wire to the value register and the bank select. The value register sits at
the centroid of the four pairs' read pins, about (45, 110) um, where the read-data ends of all four pairs lie about
50 um away. The budget at the slow corner is an estimate, because the macro has only a typical timing view.

================================================================= ======
Read cycle at SS (estimate)                                       ps
================================================================= ======
Macro clock-to-output, 218 ps typical with the 10% macro derate   240
Word select of eight words in the channel                         70
Wire of up to 50 um with a repeater on M6 and M7                  50
Bank select, 4 to 1                                               60
Value register setup                                              40
Total, against the period less 30 ps of uncertainty, plus the     460
macro clock advance
================================================================= ======

The offset carry is the other long path. The packed rows are 16 lanes of 45 bits, 720 bits, rotated by 0 to 7
lanes into the 24-lane window. A window of 24 lanes holds the worst case of 7 waiting rows plus 16 new ones, and
K emits 0, 1 or 2 full words a cycle. Each of the three offset bits selects one 2:1 stage of the rotator, between
720 and 23 x 45 = 1,035 bits wide, so each bit drives about 1,000 mux inputs in the cycle in which the offset
updates. The offset register and its 3-bit add are therefore copied for each group of four lanes, each copy beside
its lanes, and each copy drives about 260 inputs through about three buffer levels. The path is estimated at
about 500 ps at SS.

Clocks, resets and modes
------------------------

============== ============================ ================================ ===========================
Clock          Mode                         Period                           Uncertainty (setup, hold)
============== ============================ ================================ ===========================
``clk``        ``func``                     0.909 ns (1.1 GHz grade) or      30 ps, 8 ps
                                            1.0 ns (1.0 GHz grade)
``apb_pclk``   ``func``                     10 ns, asynchronous to ``clk``   30 ps, 8 ps
both           ``shift`` (``scan_en`` = 1)  10 ns                            30 ps, 8 ps
============== ============================ ================================ ===========================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF. Cells and nets are derated by 5% early and late,
and the macros by 10%, because their only timing view is typical. SLVT cells are at most 32% of the cell count.
In ``func`` the specification budgets only the stream and APB ports. ``scan_out`` is gated to 0 while ``scan_en``
is 0, and ``scan_in`` carries a functional input budget of the block's own, because the scan flip-flops keep their
scan-input setup checks.

Every multi-bit value that crosses between ``clk`` and ``apb_pclk`` uses a four-phase handshake with level request
and acknowledge. Control values cross toward ``clk`` and counter snapshots toward ``apb_pclk``. A toggle
handshake is not used, because a reset of one side alone would make the other side see a false request. Single
bits cross through a two-flop synchronizer behind the ``scg_sync`` wrapper. Each crossing path is bounded with
``set_max_delay -ignore_clock_latency`` of one ``clk`` period and cut for hold with ``set_false_path -hold``. No clock group
is declared, so a crossing that is not bounded shows up as a failing path. The response's data and error bit are
held while the acknowledge is high, with one exception: when ``rst_n`` falls, the main reset sets the error bit at
the next ``clk`` edge, which may land at the APB side's last load of it. The error flag then has most of an
``apb_pclk`` cycle to resolve before ``apb_pslverr`` is sampled, and either value is correct, since the reset and
the load fall on the same edge.

Each reset acts on its own domain, with the outcomes in "Interface of the scg block", Resets. ``rst_n`` is asserted
asynchronously and released through a two-flop reset synchronizer. Main-domain control flip-flops use a
synchronous reset from the synchronizer's output, because ASAP7's scan flip-flops have no asynchronous reset.
Datapath registers have no reset. ``s_axis_tready`` and ``m_axis_tvalid`` are gated with the synchronizer output,
so they fall with ``rst_n`` without a clock edge. ``apb_presetn`` has its own synchronizer in the APB domain.

Scan replaces every flip-flop except those of the synchronizers and reset synchronizers. Chains 0 to 7 are
clocked by ``clk`` and chain 8 by ``apb_pclk``, so no chain changes clock. The chains are first stitched by
location after the first global placement, and no chain ends on a synchronizer's first stage. Once the clock tree
stands, each clock's flip-flops are put in order again and cut into the same nine chains of the same lengths. At
each level of the tree the branches go in the order of their mean clock arrival at FF, latest first, where shift
hold has the least margin, and branches within 5 ps of each other go nearest first. The flip-flops of one leaf go
by nearest neighbour. A link between branches then mostly runs from a later clock to an earlier one. Stitched by
location alone, every one of the 1,903 links that failed hold at FF before repair joined two leaves, and none
failed before repair once the chains followed the new order.

Power and spare cells
---------------------

The eight macros take most of the block's power, and nearly all of a macro's own share is the energy of its clock
pin, which is charged on every edge that reaches it. Each macro is therefore clocked only in the cycles that read or
write it. An ICG cell behind the ``scg_clock_gate`` wrapper sits in the macro wrapper ``scg_sram``, with the
macro's registered ``chip_enable`` as its enable and ``scan_en`` as its test enable. ``chip_enable`` is loaded at
*g* + 2 (or *c* + 2 for a column write) and the ICG's latch takes it while the clock is low, so the macro edge at
*g* + 3 passes exactly when ``ce_in`` is high. The macro sees the same edges with ``ce_in`` high as before and
none with it low, so the gather latency stays 7 cycles. In the layout the ICG stands at the macro's clock pin and
drives only that pin, and the tap buffer on the register tree feeds its clock input. The macro's clock pin takes
25 fF, so the layout sizes this ICG up to an ICGx5 in LVT, where the synthesized ICGx2 gave 80 ps of slew. The
advance is measured at the macro pin, so it includes the ICG's delay. The enable path runs from the bank's ``chip_enable`` register
beside the macro to the ICG and has one cycle less the advance at SS, the ICG's delay and its setup.

Each half's address register loads only when that half is read or written, through a clock gate of its own, so
the address stands still while the macro is idle. Its enable is the same ``read_enable`` | ``write_enable`` that
loads ``chip_enable``, so a macro is never enabled with an address from an earlier access. The column write data
register already loads only while a column request waits.

The larger register groups that were clocked on every edge now have clock gates whose enables keep every
register's value equal, cycle by cycle, to that of an ungated register. Each enable includes the reset, so that
a synchronous reset still clears the group and the registers leave an unknown state in four-state simulation.

====================================== ======= ==================================================================
Group                                  Bits    Gate enable
====================================== ======= ==================================================================
``select_issued`` (each bank)          32      reset, any position waiting in G1, or ``select_issued`` not zero
``select_read`` (each bank)            32      reset, ``select_issued`` or ``select_read`` not zero
``address`` (each macro)               8       ``read_enable`` | ``write_enable`` of that macro
``g6_slot`` (gather)                   112     reset, or any lane flag in G5 or G6
``base``, ``free_base``, ``read_base``  84      reset, or the beat done flag of the reorder buffer
====================================== ======= ==================================================================

A lane's ``g6_slot`` is not zero only while its G6 flag is set, and a lane select is not zero only while G1
holds a position, so each gate opens in every cycle in which the register's next value differs from its present
one. In shift mode every gate is open, so every macro is clocked on every shift edge, with ``ce_in`` and ``we_in``
from the shifted ``chip_enable`` and ``macro_write``. A scan test does not keep the macros' contents, and scan does
not reach a fault in a macro's clock gate, which is left to a functional test of the macros.

Each lane's two codes leave the gather at G2. A lane with its ``g2_valid`` flag set writes them into the codes
half of its slot at the next edge, through that half's own clock gate, while the value half is written from G6 as
before. A lane that holds no row has no flag and writes nothing, and the tile-end marker never travels with the
codes. The codes are in the slot four edges before the value, and the egress copies each retired row into its
output or spare registers at the edge that frees the slot, so a slot that is reserved again at the next edge and
takes new codes two edges later never hands out the wrong codes. This leaves out 512 registers of G3 to G6.

About 1.2% of the cells are spare cells for metal-only changes after tape-out. A group holds two NAND2, two NOR2,
two inverters, a buffer, an AO22, an OA21 and a scan flip-flop, all RVT, with every input on the group's own tie-low
cell and every output open. The flip-flop's clock is tied low too, so it is no sink of the clock tree. Groups stand
on a grid over the standard-cell area, with more along the datapath band and beside each bank's channel. Their
names begin with ``spare_``. They are placed after placement repair and before legalization, and neither repair
nor the tree builder touches them.

Hold repair takes the RVT delay cells, with buffers barred. After global routing the hold cells are held from the setup repair,
and hold cells that repair puts in a bank's channel join the channel's region before legalization. After detailed
routing, combinational cells that are not on the clock network and have more than 150 ps of setup slack at SS move
from LVT or SLVT to RVT, and cells on any path that falls under 60 ps go back. Then the RVT cells that remain on
paths under 60 ps move to LVT, never to SLVT. Every input path with less than 20 ps of hold at FF gets a delay cell
where its setup has room, because sign-off takes the inputs' clock from a register that can lie 16 ps ahead of the
flow's at FF.

Floorplan
---------

The die is the bounding box, 220 x 220 um since RTL freeze (210 x 210 um in the trial), with a core 1.08 um inside
it. The northeast quarter (x and y above 110 um) belongs to the neighbouring scan-filter block. It gets no rows, a
hard blockage on every layer and a 1 um keep-out, and the power grid stops at its edge. The outline is frozen at RTL
freeze. The positions below are those of the frozen outline.

======================== ================================= =================================================
Region                   Position (um)                     Content
======================== ================================= =================================================
Banks 0 and 1            x 1.1 to 44.5 and 46.5 to 90.0,   Upper-left quarter against the north edge, west
                         y 134.7 to 218.7                  halves mirrored (MY), east halves unturned (R0)
Banks 2 and 3            x 1.1 to 44.5 and 46.5 to 90.0,   Lower leg against the south edge, below banks 0
                         y 1.1 to 85.1                     and 1, west halves turned by 180 degrees (R180),
                                                           east halves mirrored (MX)
Datapath band            x 0 to 91, y 86 to 134, and the   Ingress, popcount and gather control between the
                         lower leg east of the banks       banks, butterfly, packer and word queue in the
                                                           middle, reorder buffer and egress in the east
South entry              x 100 to 160, y 1 to 20           APB register file, reset synchronizers, clock entry
Blocked column           x 91 to 109, y 134 to 219         Placement blockage between bank 1 and the notch
======================== ================================= =================================================

A bank is its two macros (16.72 x 84 um each) facing a 10 um channel, so a pair is 43.44 x 84 um with a 1 um halo
outside. The macro pins are all on one long edge on M4, and each macro turns that edge into the channel. Both
macros of a pair put the read-data end of the edge on the same side, toward the band. The channel holds the bank's
macro input registers, write data register, word select and hold cells. A channel has 311 rows of 10 um
(84 / 0.27), too short for the stock tap placement, so the floorplan script places a tap in every channel row
where the stock placement left none, and the floorplan check looks for them. Taps elsewhere are at most 25 um
apart, within the 30 um rule.

ASAP7 is a FinFET kit, in which fins, gates and M4 run in one direction across the whole die, so a macro may be
unturned, mirrored or turned by 180 degrees but never by a quarter turn. The trial floorplan turned banks 2 and 3
by 90 degrees to lay them along the south edge (design review R14). They now stand upright below banks 0 and 1, so
all four channels run north to south on the same two columns, and all four pairs' read-data ends face the band
between them. The gather control and value registers sit at the centroid of the read pins, about (45, 110). The
band between the pairs is 48 um high, and the lower leg east of the banks, 128 x 108 um, holds the wide datapath.
The butterfly and packer sit in its west half, next to the gather, and the reorder buffer and egress, about
2,600 um2 of cells, in its east 100 um beside the egress pins.

=============== ====================================== ====== ======== =============================================
Edge            Ports                                  Pins   Layers   Space
=============== ====================================== ====== ======== =============================================
West            ingress, by lane, a lane's bits        532    M4, M6   45 um between bank 2 and bank 0 (87.5 to
                together                                               132.5 um), a pin every 169 nm on each layer
East, lower leg egress, by row                         579    M4, M6   94 um (12 to 106 um), a pin every 325 nm on
                                                                       each layer
South           APB, scan, ``clk``, ``rst_n``          108    M5, M7   40 um east of bank 3 (110 to 150 um), a pin
                                                                       every 740 nm on each layer
=============== ====================================== ====== ======== =============================================

The supplier's pin order is a committed file that the flow reads. Signals route on M1 to M7, and M8 and M9 carry
only the power grid. The cell rails on M1 and M2 are strapped by vertical M5 and horizontal M6 straps in the
standard-cell area, under a mesh of horizontal M8 and vertical M9 straps over the whole L. The M5 straps stand
every 2.7 um, half the M6 pitch, because the 18 nm rails between straps and the via stacks from M2 to M5 carry
most of the block's own drop. The M9 straps are the
block's power pins. Over every bank, vertical M5 straps cross the macros' horizontal M4 supply stripes with vias
down to them, since no allowed orientation turns those stripes.

Sign-off feeds the grid at the M9 pins and checks a static drop within 2% per rail, 14 mV of the typical 0.7 V. In a
hierarchy the drops of the levels add, so the limit is divided between them. The block keeps 0.5% (3.5 mV) for its
own drop from the M9 pins to any cell, and the chip's grid down to the pins gets 1.5% (10.5 mV). Each macro draws 5
mW in the drop analysis, 7.1 mA at 0.7 V, and the eight draw 40 mW of a block estimate of about 70 mW (57%). A V4
cut of 11.8 ohm would drop 84 mV at 7.1 mA, so each macro gets at least two straps of each rail, each crossing all
110 of that rail's stripes, which spreads the current over at least 220 cuts on each via level (about 0.4 mV a
level).

The macros' clock edge comes ahead of the channel registers that drive them. This advance is aimed at 65 ps at FF, where hold
is checked: the macros' 50 ps input hold and 28 ps of uncertainty (the constraints' 8 ps and 20 ps more for the
estimate of the macro clock's long link before routing), less a channel register's 30 ps clock to
output, ask about 50 ps between the early launch and the late macro clock, and the derates take 15 to 25 ps more
from the advance of mean arrivals. At SS the advance is longer and adds to the read cycle, and the channel
registers still have about 670 ps at 1.1 GHz to reach the macro inputs a few microns away. Each macro's clock comes
from the ungated clock net above its channel registers that gives the advance nearest the aim, over a BUFx16f tap
beside that net and the macro's ICG at its clock pin. Every cell that stands in a channel after the tree is a member of the channel's region,
so that legalization during repair cannot move those buffers away from the pins. Where the advance falls short,
delay cells in the channel make up the hold. Without any advance an input needs about 40 ps at FF, about five delay
cells, so the budget is 8 x 138 inputs x 5 = 5,520 cells, all in the channels. The clock advance and the hold
figures rest on the typical-only macro model and are estimates.

Hold repair behind the tree may use the RVT delay cells (HB1xp67 to HB4xp67), which other repairs keep off. Setup
repair mends the hold misses of its own moves with buffers, so those buffers are taken out and their ends padded
again with delay cells before the hold repair. At FF
HB4xp67 gives about 40 ps for 0.10 um2, where a BUFx2 gives 17 ps for 0.073 um2 and leaks three times as much.
The input ports cannot avoid some hold cells, because the budgets' zero minimum input delay is taken against a
register at the mean clock arrival, with no common clock path to take back the derate.

Utilization
-----------

The networks that limit routing live in the datapath band, so utilization is defined over the area that the
datapath can use. It is the standard-cell area outside the bank channels divided by the placeable area outside
them, which is the L-shaped core less the notch keep-out, macros, halos, channels and blocked column. At
placement it must be 48%. The project's scripts also report the overall figure, all standard-cell area over the
L-shaped core less the macros.

The cell area is estimated from the planned counts. The 9,500 scan flip-flops of 0.3645 um2 take 3,460 um2, and
40,500 other cells at an average of 0.10 um2 take 4,050 um2, 7,510 um2 in all. The channels hold about 590 of the
flip-flops (215 um2), which leaves about 7,300 um2 outside them. At 48% that needs 7,300 / 0.48 = 15,200 um2 of
placeable area.

============================================ ============ ============
Area of the trial outline (um2)              196 um box   210 um box
============================================ ============ ============
L-shaped core                                28,180       32,400
Notch keep-out                               190          210
Macros, 8 x 16.72 x 84                       11,240       11,240
Channels, 4 x 10 x 84                        3,360        3,360
Halos, 1 um around each pair                 1,040        1,040
Blocked column                               510          1,110
Placeable area outside the channels          11,840       15,450
Utilization with 7,300 um2 of cells          62%          47%
============================================ ============ ============

Solving for 15,200 um2 gives a box of 209.1 um, so the trial box is 210 um. The overall figure at 210 um is
about 7,830 / 21,160 = 37% with the hold cells. The box is resized at RTL freeze so that the measured figure at
placement is 48%, because placement buffering grows the cell area.

Speed grade of 1.1 GHz
----------------------

Release 2.0 closes the block at 1.1 GHz on a new base layout, and parts of both speed grades come from it. The
layout is judged at 1.1 GHz (``clk`` at 0.909 ns, configuration ``scg_1g1``) and at 1.0 GHz (``clk`` at 1.0 ns,
configuration ``scg``), and both must pass. Function, cycle behaviour at every port, modes, ports, port budgets,
uncertainty, derates, corners, the outline, the pin order, the eight macros, ``ROB_DEPTH`` = 28, the gather
latency of seven cycles, the one-cycle offset update and the tile time of at most 1,034 cycles are those of
release 1.2. No stage is added or removed between ``s_axis`` and ``m_axis``. What may change lies below the cycle
behaviour: logic moved across existing register boundaries, duplicated registers, the structure of the popcount,
offset carry, butterfly and read cycle, cell sizes and the threshold voltage mix (SLVT at most 32% of the cells on
the routed netlist), placement inside the outline, the clock tree, hold repair and the spare cells.

The two grades' functional constraints differ only in ``clk``'s period. Each configuration sets the period, and
synthesis and the layout close at 0.909 ns. The bounds of the crossings and resets are one ``clk`` period, 909 ps
at 1.1 GHz. Since the tile time is counted in cycles, the 1.1 GHz grade carries 10% more than the 1.0 GHz grade,
524,288 bits in 1,034 cycles of 0.909 ns (557.8 Gb/s). The gather keeps its rate of min(4, 4 x
floor(``ROB_DEPTH`` / 4) / 7) = 4 rows a cycle.

The port budgets stay at 400 ps in and 450 ps out in absolute time, because they stand for the neighbours'
clock-to-output, logic and top-level wire, which do not shrink with this block's period. They count from the mean
clock arrival at the port registers, and the chip's tree balances the insertion, so the insertion itself is not
part of any port budget. The block's own bars at the port registers stay, since the chip budgets against them:
a spread of at most 30 ps, the latest less the earliest arrival over a port group's registers, and an insertion
of at most 350 ps at SS and 250 ps at FF. The figures below are at SS, from the mean arrival, with the setup
uncertainty of 30 ps. A register that is clocked early against the mean loses its offset, and also 5% of its
insertion to the early derate, about 17 ps at 350 ps, because no common clock path gives it back.

============================================== ========== ========== ==============================================
Path                                           1.0 GHz    1.1 GHz    Carries
============================================== ========== ========== ==============================================
Ingress input to its first register            570 ps     479 ps     port buffer, logic, register setup, the
                                                                     register's offset and derate
``s_axis_tready``, register to port            570 ps     479 ps     clock-to-output, logic, port buffer, the
                                                                     register's offset and derate
Egress register to output port                 520 ps     429 ps     spread of the port registers (30 ps),
                                                                     clock-to-output (about 50 ps), port buffer
                                                                     and wire, which leaves about 300 ps spare
``m_axis_tready`` to its registers             520 ps     429 ps     port buffer, logic, register setup, the
                                                                     register's offset and derate
Macro read to the value register (G3 to G4)    970 ps     879 ps     plus the macro clock advance, against the
                                                                     read cycle's estimate of 460 ps
Channel register to macro input                about      about      50 ps of macro setup, 50 ps of clock to
                                               760 ps     670 ps     output, the largest advance at SS (about
                                                                     110 ps) and a few microns of wire
============================================== ========== ========== ==============================================

The hand-off timing model leaves out the full adders' CON to SN arcs, and reads up to 6.5 ps worse than the
layout on ``s_axis_tuser``. The chip cannot give that back under an absolute budget. So every ingress path keeps
at least 6.5 ps of setup slack at SS in the layout, and the timing model at 0.909 ns must show no negative slack at
any port. An ingress endpoint is judged by that rule at 0.909 ns itself, since one with +95 ps at 1.0 GHz keeps
only +4 ps. Release 1.2's worst path at SS ran from ``s_axis_tuser`` through the popcount to ``ingress.survivors``
with +62.5 ps at 1.0 GHz, which is about -29 ps at 1.1 GHz. Every path at 1.0 GHz loses 91 ps at 0.909 ns, so the
41 endpoints that had less than 91 ps in release 1.2 are the first to be closed, each at its cause, and the routed
layout's own figures at 0.909 ns decide what follows. A layout closed at 0.909 ns passes at 1.0 GHz with 91 ps
more on every path within ``clk``. No timing exception is added for the grade. The existing bounds on the resets
and crossings are one ``clk`` period, and the APB and shift paths keep their 10 ns.

The macros' input setup and hold are 50 ps each. Their clock edge comes ahead of the channel registers that
launch into them (see Floorplan), which carries the hold at FF and adds to the read cycle. This advance must not
be spent to shorten the tree. Release 1.1 had 34.0 ps to 83.7 ps of it at FF. It is aimed at 65 ps at FF as
before, and every macro keeps at least release 1.1's least advance, 34.0 ps at FF, on the routed layout. A gap
between the aim and the reach is made up by delay cells in the channels, never by a lower aim. The read cycle's
estimate of 460 ps stands against 879 ps plus the advance, but the trial layout of the grade had only +118 ps on
it after detailed placement, so the read cycle is judged on the routed layout's figures for each macro.

The offset carry updates the packer's 3-bit offset in one cycle, and each copy of the offset drives about 260 mux
inputs through three buffer levels. Its estimate of 500 ps at SS fits in 909 - 30 - 40 = 839 ps with the register
setup, and it is judged, like the read cycle, on the packer's endpoints in the routed layout.

Scan shift stays at 100 MHz on both clocks, and its hold is signed off at every corner on the new layout, whose
tree, placement and chain order are new. The chains keep their lengths as long as the flip-flop count stays,
and the shift mode's bounds on the resets and crossings take one functional ``clk`` period, as in the functional
mode. In the functional mode ``scan_en`` is held at 0 by case analysis, and ``scan_in`` of the ``clk`` chains
keeps half a ``clk`` cycle as its input budget, 454.5 ps at 1.1 GHz.

Power rises with the clock, except for the macros' fixed 5 mW each (40 mW) in sign-off's power analysis, and
standard-cell leakage is negligible. The speed-up may cost 1.0 mW of standard-cell power at 1.0 GHz, 5% of
release 1.1's 20.0 mW. On the shared layout the goals of workload power at TT are therefore:

=========== ================ ====================================================================
Grade       All, at most     Standard cells, at most
=========== ================ ====================================================================
1.0 GHz     75.0 mW          21.0 mW (20.0 mW and 1.0 mW for the speed-up)
1.1 GHz     78.5 mW          23.1 mW (1.1 x 21.0 mW)
=========== ================ ====================================================================

The total at 1.1 GHz is 40 mW + 1.1 x 35 mW = 78.5 mW. The standard cells' goal at 1.0 GHz binds, since their
power at 1.1 GHz is 1.1 times it and its goal is exactly 1.1 times as high. Sign-off measures each grade's power
on its own workload at that grade's period. The static drop stays within the specification's 2% per rail at both
grades, and within the block's own share of 0.5%, with the macros at their fixed 5 mW each.

The outline is fixed, so the speed-up must fit the cell area that the datapath area has: utilization at placement
stays within 2 points of 48%.

Port clocks and grid landings (release 2.1)
-------------------------------------------

Release 2.1 is a new base revision (base 4, metal 1) of release 2.0. The RTL, function, cycle behaviour at every
port, both grades with their limits, the constraints, the outline, the pin order, the macros and their clock
advance floor of 34.0 ps at FF, the scan chains, the spare cells' share, the power goals and ``ID`` 0x5C470002
stay. The clock tree, the power grid's via landings and the hold repair change, and with them placement and
routing.

The stream groups are the registers that a stream port reaches through logic, as the port clock check finds
them: 582 for the ingress and 549 for the egress in release 2.0, ``regs.tiles_open`` and ``regs.done`` in both.
Most of them sit behind the beat's clock gates (one at the ingress, ten at the egress), and the rest hang on
``clk`` itself, some near the clock entry. In release 2.0 the tree builder balanced them with the other 11,700
registers to its own 30 ps target, and the ingress spread was 29.6 ps at SS, 0.4 ps inside the bar, by the
draw of that tree. In release 2.1 the 90 pins of ``clk`` in front of the stream groups (their clock gates and
their ungated registers) are found by query and moved to a branch net, ``port_clock``, driven by one BUFx12
root buffer at their centre. The tree stage takes every other pin off ``clk``, builds the branch alone to its
own skew aim, keeps the branch's cells and nets, and then builds the main tree with the rest back on ``clk``.
The main tree takes the branch's root as a sink with the branch's latency behind it, so it balances the root
with the rest of ``clk``.

The aim is the 30 ps bar less the range of the difference between the tree's estimate and the final stage's
arrival over a group's registers, less a margin of at least 5 ps. In release 2.0 that range was 8.0 ps at SS
and 4.1 ps at FF over the ingress group and 10.1 ps and 6.8 ps over the egress group, which gives 14 ps. The
first layout with the branch measured 16.2 ps over the ingress group at SS, so the aim is 30 - 16.2 - 5 =
8.8 ps, taken as 8 ps. The builder holds its own estimate of the branch to the aim at the slow corner, and the
flow reports both corners, so a spread that the fast corner widens is seen too. The tree stage writes every
group register's arrival at both corners, and the final stage prints each group's spread with the range of
its change since the tree, so each layout shows whether the aim held. The port clock check still refuses a
final layout with a spread over 30 ps or an insertion over 350 ps at SS or 250 ps at FF, and a macro advance
under 34.0 ps at FF.

The main tree balances the branch's root with the rest of ``clk`` only to its own 30 ps target, so paths
between the stream groups and their neighbours (the popcount, the register file and the egress queue) can see
that skew at SS and about 20 ps at FF. The branch also makes the groups' early registers later, which costs
hold on the paths into them. The ECO's hold floors below cover both, and the hold cells are counted by class
on the final layout. The scan chains keep their count, lengths and clocks, and their order is rebuilt along
the new tree, as in every layout since release 1.1, so that shift hold follows the branch. Setup at both
grades, the macros' advance, clock power and hold on the paths into the port registers are compared with
release 2.0.

The power grid's via stacks from the M2 rails to the M5 straps land on M3 and M4 on the routing tracks at least
width. Off the track grid at full width, each landing took three to five of the twelve M4 tracks in a gcell
at every strap column, where most of global routing's edges over the held-back capacity lay. The remaining
edges are read on the congestion map and fixed by cause, without reducing the 25% of capacity that global
routing holds back for detailed routing. The target is no edge over that capacity. Detailed routing starts
only with no edge over and placed timing within 5% of the 0.909 ns period (45 ps). At least width a landing
carries fewer cuts than at full width (one V2 and one V3 cut in place of three and two), and the stacks carry
most of the block's own drop, which had 3.25 mV of its 3.5 mV share in release 2.0. The static drop is
therefore measured on the routed layout of the changed grid at 1.1 GHz before the release runs, and a grid
that passes the block's 0.5% is kept only then.

The congestion map of the changed grid showed two more causes. Flattened into the gather, the bank pairs' word
select merged with the OR of the four banks' read words, so that about 250 gates read the macros of two banks and
their read data crossed the band between the channel mouths. Synthesis therefore keeps each bank pair as a module,
whose logic then stands in its channel. At a placement density of 0.62 the band's lowest rows were packed, and
their east to west nets filled the gcells at the macro corners beside the channel mouths, which lose M2 and M4 to
the macro, so placement runs at a density of 0.56 with soft blockages at those corners.

Sign-off times an input's hold against the register nearest the mean clock arrival at the corner that it
times. The ECO's hold repair therefore runs in a session of its own with the SS, TT and FF libraries and the
extracted wires read before the constraints, and prints its reference register and that register's arrival at
FF. Its floors follow from release 2.0's least hold slack at FF, +4.2 ps by sign-off and +0.6 ps at any port in
the hand-off timing model at both grades, which release 2.1 keeps as floors although sign-off's own bar is 0 ps,
and from the measured differences. Sign-off read 1.8 ps worse than the flow on ``scan_in[7]`` beyond the
reference gap, and the model 5.1 ps worse than flat timing. An internal endpoint therefore needs 4.2 + 1.8 =
6.0 ps in the ECO, and an input 0.6 + 5.1 + 1.8 = 7.5 ps, taken as 8.0 ps. These floors replace release 2.0's
2 ps inside and 20 ps from the inputs. The 1.8 ps come from one input, so the record compares the ECO's hold
at FF with sign-off's and the model's at every port of the new layout. The ECO's delay cell, HB1xp67, adds
about 30 ps at SS, and it goes in only where the endpoint's setup slack at SS at 0.909 ns is at least 60 ps,
which leaves at least 30 ps, more than the 6.5 ps that every ingress path keeps. The ECO prints and counts
every endpoint under its floor that it leaves for want of that room, and the record lists them.

The read cycle of each macro to the value register and the channel registers' paths into the macro inputs are
judged by a committed check of the routed block at both grades, by bank and half, with the clock advance at SS
and FF. Sign-off times the same paths in its summary of all paths, and the check gives them by macro. Its bar
is 0 ps of setup slack at SS, since the timer's slack already holds the uncertainty, the advance and the
macros' doubled derate. The macro's timing view is typical only, so these figures are estimates.

Figures from later runs
-----------------------

The RTL was frozen at commit 6478967 for release 1.0, and the box was then resized to the frozen netlist. Release
1.1 changed the RTL for power only (gated macro clocks, held addresses, more gated groups, codes out at G2).
Release 2.0 keeps release 1.2's RTL and closes a new layout at 0.909 ns, and release 2.1 builds a new base layout
of it. Release 2.2 deepens the word queue to eleven words and builds a new base layout. Each figure names its run
record in ``runs/``, and the newest release's figure comes first.

========================================== ============================================ ==========================
Figure                                     Value                                        Record
========================================== ============================================ ==========================
Cell count                                 50,056 synthesized for 2.2 (50,048 in        ``release_2_2.rst``
                                           sign-off); 49,930 for 2.1, with the bank     ``release_2_1.rst``
                                           pairs kept as modules; 49,025 for 2.0;       ``release_2_0.rst``
                                           50,711 synthesized (50,663 in sign-off)      ``first_synthesis.rst``
                                           for release 1.0, 49,012 in sign-off for 1.1  ``release_1_1.rst``
``ROB_DEPTH``                              28                                           ``first_synthesis.rst``
Frozen outline                             220 x 220 um box, L of 36,300 um2            ``outline.rst``
Utilization at placement                   48.4% datapath in 2.2, 47.0% in 2.1 and 2.0  ``release_2_2.rst``
                                           (46.3% in release 1.1)
Scan chain lengths                         four of 1,735 and four of 1,736 on ``clk``,  ``release_2_2.rst``
                                           77 on ``apb_pclk``
Macro clock advance on the routed layout   59.2 to 77.8 ps at FF (53.1 to 76.0 ps in    ``release_2_2.rst``
                                           2.1, 34.0 to 83.7 ps in 1.1)
Hold cells                                 2,986, all delay cells, 2,024 on input       ``release_2_2.rst``
                                           paths (3,180 in 2.1, 2,928 in 2.0)
Registers behind a clock gate              13,506 of 13,977 (96.6%); 12,411 of 12,875  ``release_2_2.rst``
                                           in 2.1
Spare cells                                63 groups, 693 cells, 1.24% of 55,968        ``release_2_2.rst``
                                           (1.23% in 2.1)
Worst setup slack at SS, hold at FF        +50.9 ps at 0.909 ns, +141.9 ps at 1.0 ns,   ``release_2_2.rst``
                                           +9.7 ps in 2.2; +42.1 ps, +133.1 ps,         ``release_2_1.rst``
                                           +11.9 ps in 2.1
Port group clock spread                    at most 7.9 ps in 2.2 (8.2 ps in 2.1)        ``release_2_2.rst``
Tile cycles at 25%                         1,025, and 1,033 in the replay case          ``release_2_2.rst``
Gather latency                             7 on RTL and both netlists                   ``release_2_2.rst``
Edges over the held-back capacity          1 after repair, 2 at the first route, in     ``release_2_2.rst``
                                           2.2 (2 and 10 in 2.1)
Static drop                                0.47% (3.31 mV) at 1.1 GHz in 2.2, 0.37%     ``release_2_2.rst``
                                           (2.56 mV) in 2.1
Workload power                             72.9 mW at 1.1 GHz, 21.8 mW of it in the     ``release_2_2.rst``
                                           standard cells; 70.1 mW and 20.0 mW at
                                           1.0 GHz (73.3 mW and 70.5 mW in 2.1, 72.5 mW
                                           and 69.7 mW in 2.0, 85.2 mW in 1.0)
========================================== ============================================ ==========================
