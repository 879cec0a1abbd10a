Interface of the scg block
==========================

The scg block takes one tile of 8,192 rows at a time on a 512-bit AXI4-Stream, keeps the rows that the selection
bitmap selects, joins each selected row to its value from a deferred 32-bit column, and sends the joined rows out in
position order on a second 512-bit AXI4-Stream. An APB4 register file on its own clock gives you control, status,
counters and a gather latency monitor. This page states everything that you can see at the ports and in the
registers. It is the reference for the testbench and for the reference model.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Main clock, 1.0 GHz in the functional mode; release 2.0 adds a grade at 1.1 GHz.
   * - ``rst_n``
     - in
     - async
     - Main reset, active low. Assertion is asynchronous, release is synchronized inside the block.
   * - ``s_axis_tvalid``
     - in
     - clk
     - Ingress beat valid.
   * - ``s_axis_tready``
     - out
     - clk
     - Ingress ready. Driven from registers only, never from an input in the same cycle.
   * - ``s_axis_tdata[511:0]``
     - in
     - clk
     - Ingress data, 16 lanes of 32 bits, lane *i* in bits ``32i+31:32i``.
   * - ``s_axis_tuser[16:0]``
     - in
     - clk
     - Bit 0 is the beat type (0 column, 1 row). Bits 16:1 are the selection bitmap, bit 1 for lane 0. The bitmap is
       read on row beats only.
   * - ``s_axis_tlast``
     - in
     - clk
     - Marks the last beat of a tile.
   * - ``m_axis_tvalid``
     - out
     - clk
     - Egress beat valid.
   * - ``m_axis_tready``
     - in
     - clk
     - Egress ready.
   * - ``m_axis_tdata[511:0]``
     - out
     - clk
     - Eight joined rows of 64 bits, row 0 in bits 63:0.
   * - ``m_axis_tkeep[63:0]``
     - out
     - clk
     - Byte enables, eight bits for each row that the beat carries. Rows are packed from row 0 upward.
   * - ``m_axis_tlast``
     - out
     - clk
     - Marks the last beat of a tile.
   * - ``apb_pclk``
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``
     - in
     - apb_pclk
     - APB4 request.
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_pclk
     - APB4 response.
   * - ``scan_en``
     - in
     -
     - Scan shift enable. Hold it at 0 in the functional mode.
   * - ``scan_in[8:0]``
     - in
     -
     - Scan chain inputs. Chains 0 to 7 are clocked by ``clk``, chain 8 by ``apb_pclk``.
   * - ``scan_out[8:0]``
     - out
     -
     - Scan chain outputs. They read 0 while ``scan_en`` is 0.

Tile format
-----------

A tile is 8,192 rows and takes exactly 1,024 ingress beats: 512 column beats, then 512 row beats. ``s_axis_tlast``
is 1 on row beat 511 and on no other beat.

Column beat *k* (0 to 511) carries the deferred column values of rows 16k to 16k+15, lane *i* holding the value of
row 16k+i. Row beat *k* carries the same rows, lane *i* holding ``{code_b[15:0], code_a[15:0]}`` of row 16k+i, and
bit *i* of the bitmap (``s_axis_tuser[i+1]``) selects that row. The position of a row is its 13-bit row number, so the
position of lane *i* of row beat *k* is 16k+i.

Each selected row leaves on the egress as one 64-bit row ``{value[31:0], code_b[15:0], code_a[15:0]}``, where
``value`` is the column value of the same position in the same tile. Rows leave in position order, eight to a beat.
Every beat but the last one of a tile carries eight rows and has ``m_axis_tkeep`` all ones. The tile ends with exactly
one beat that has ``m_axis_tlast`` = 1:

- if the number of selected rows is not a multiple of 8, the last beat carries the remaining 1 to 7 rows in rows 0 and
  up, with ``m_axis_tkeep`` set for those rows only and ``m_axis_tlast`` = 1;
- otherwise (including a tile with no selected row) the tile ends with a null beat: ``m_axis_tkeep`` = 0,
  ``m_axis_tlast`` = 1 and ``m_axis_tdata`` = 0.

The data bytes of rows that ``m_axis_tkeep`` leaves out read 0 in every beat. While ``m_axis_tvalid`` is 0, ``m_axis_tdata`` carries no meaning.

Stream handshakes
-----------------

Both streams follow AXI4-Stream: a beat moves on a rising edge of ``clk`` at which valid and ready are both 1. Once
``m_axis_tvalid`` is 1 it stays 1, with ``m_axis_tdata``, ``m_axis_tkeep`` and ``m_axis_tlast`` unchanged, until the
beat moves. The block never waits for ``m_axis_tready`` before it raises ``m_axis_tvalid``. A beat's ``m_axis_tlast``
is therefore fixed when the beat is first offered. A full beat never carries ``tlast``, so when a tile's end marker
arrives while its last full beat waits, the tile ends with a separate null beat.

``s_axis_tready`` falls only for these reasons:

- ``rst_n`` is low, or the block is still leaving reset (see Resets);
- the column write stage is full, because a column write waits for the gather (see Shared resources);
- the word queue could overflow if another row beat entered, which can happen with more than four selected rows in
  a row beat (above 25% selectivity), when the egress is held off, or with ``ROB_DEPTH`` below 28;
- a row beat waits for the gather to finish the previous tile (see Shared resources);
- ``CTRL.hold`` is 1 and no tile is in progress;
- fifteen tile-end markers have entered the ingress and not yet left G1, which only a run of one-beat malformed
  tiles against a held egress can cause.

With ``ROB_DEPTH`` = 28, the egress always ready and at most 4 selected rows in each row beat, ``s_axis_tready`` stays
1 through the row beats of a tile, and a stream of back-to-back tiles takes at most 1,041 cycles a tile (9.3% above
460.8 Gb/s). Without replays (no group of four positions with two lines on one macro, see Shared resources) it takes
at most 1,034 cycles a tile, which is also the workload's limit at 25% selectivity. Replays add cycles only where
they come in a tile's last row beats, since the next tile's column writes wait for those reads.

Framing and errors
------------------

The ingress counts the beats of each tile and checks them against the tile format. It finds these faults:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Fault
     - Seen on
     - Sticky bit in ``STATUS``
   * - Row beat where a column beat is expected
     - column beat 0 to 511
     - ``err_type``
   * - Column beat where a row beat is expected
     - row beat 0 to 511
     - ``err_type``
   * - ``s_axis_tlast`` on any beat before row beat 511
     - that beat
     - ``err_early``
   * - ``s_axis_tlast`` = 0 on row beat 511
     - row beat 511
     - ``err_late``

Where a beat has both a wrong type and an early ``tlast``, both bits are set.

The beat with the fault is the faulty beat. The outcome of every fault is the same:

1. The faulty beat and every later beat up to and including the next beat with ``s_axis_tlast`` = 1 are accepted and
   dropped. If the faulty beat itself has ``s_axis_tlast`` = 1, only that beat is dropped.
2. The rows selected by row beats before the faulty beat leave on the egress as usual.
3. The tile then ends on the egress as any tile does, with exactly one beat that has ``m_axis_tlast`` = 1, so a
   malformed tile still gives one tile on the egress.
4. The next beat after the dropped ones starts a new tile and must be a column beat.
5. ``TILES`` counts the tile and ``ERRORS`` counts one malformed tile.

Column values written by the column beats of a malformed tile may overwrite the banks, but no row of that tile reads
a position that its own column beats have not written.

Performance and latency
-----------------------

The gather serves up to four positions a cycle. Values are fetched from four banks, each a pair of 256x128 SRAM
macros. Position *p* lies in bank ``p[1:0]``, half ``p[4]``, line ``p[12:5]`` and word ``p[3:2]``.

The gather latency of a position is the number of cycles from the cycle in which its group is first held in stage G0
to the cycle in which its value is written into the reorder buffer, both counted. A position that wins the macro
arbitration on its first try, while G1 takes its group in the next cycle, has a gather latency of exactly 7 cycles.
The latency monitor (``LATENCY``) keeps the largest gather latency of any position that won on its first try. A
position that lost once (a replay) is left out of the monitor. Cycles that a group waits in G0, behind a replay of
the group ahead or for reorder slots, count in its latency, so the monitor reads 7 only while no group has waited.

The fixed stage counts at the ports are, with the egress ready, an empty word queue and a word that the beat fills:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From
     - To
   * - Rising edge at which a row beat moves on the ingress (edge *e*)
     - first group of its word loaded into G0 at edge *e* + 6
   * - Second group of the same word
     - loaded into G0 at edge *e* + 7
   * - Group loaded into G0 at edge *g*
     - its values written into the reorder buffer at edge *g* + 7
   * - Last value of a beat written at edge *w*
     - ``m_axis_tvalid`` = 1 from edge *w* onward, so the beat can move at edge *w* + 1

So a row beat with exactly eight selected rows, entering an idle block with no rows waiting in the packer, leaves as
one full egress beat that can move at edge *e* + 15. The testbench derives the gather latency from port timing with
these counts.

Resets
------

Each reset acts on its own domain.

**Main reset** (``rst_n``). While ``rst_n`` is low, and at the first three rising edges of ``clk`` after it rises,
``s_axis_tready`` and ``m_axis_tvalid`` are low, and they fall as soon as ``rst_n`` falls, without a clock edge. The
tile in progress is dropped, with no ``tlast`` on the egress, and the control, status and counter registers of the
main domain return to their reset values. After the reset the ingress waits for a column beat: it accepts and drops
row beats until one with ``s_axis_tlast`` = 1 has passed, without setting an error bit, and a column beat starts a new
tile. The consumer on the egress must be reset with ``rst_n``, because a tile cut by the reset has no ``tlast``.

An APB access to a register of the main domain is refused (``apb_pslverr`` = 1, no effect) if ``rst_n`` is low at
the ``apb_pclk`` edge that ends its setup phase, or falls between that edge and the APB side taking its response,
however short the reset, even if its request reaches the main domain only after the reset has ended. A reset that
has ended before that edge may go unseen, and the access then completes normally and acts after the reset. An
access that starts within three ``apb_pclk`` cycles after ``rst_n`` rises may still be refused. An access whose
response was taken before the reset completes normally, and the reset then clears its effect. An access in flight
when ``rst_n`` falls, or whose setup phase ends by the second ``apb_pclk`` edge after the fall, completes only
once ``clk`` runs ("Integration notes", Resets).

``CTRL`` and the other registers of the main domain exist only in that domain, and the APB side keeps no copy of
them, so a register always reads back the value that the datapath uses. After ``rst_n`` alone ``CTRL`` reads 0 and
the datapath runs with ``hold`` = 0. After ``apb_presetn`` alone ``CTRL`` keeps its value and the datapath keeps
using it. Neither reset sends anything across the handshake when it ends.

**APB reset** (``apb_presetn``). While ``apb_presetn`` is low, the APB side returns to its defaults (``SCRATCH`` = 0,
no request in flight), ``apb_pready`` is 0, and the datapath keeps running on its last control values. A write in
flight when ``apb_presetn`` falls is applied whole or not at all. An access that starts in the first cycle after
``apb_presetn`` rises completes with wait states, and otherwise as it would in any other cycle. From the first rising
edge of ``apb_pclk`` with ``apb_presetn`` low until the next access begins, ``apb_prdata`` and ``apb_pslverr`` are 0.

Registers
---------

Addresses are byte addresses in ``apb_paddr``. An access to an address that is not listed completes with
``apb_pslverr`` = 1 and no effect. ``apb_pstrb`` is ignored: every write writes all 32 bits. Reserved bits read 0
and ignore writes. A write to a read-only register completes normally and has no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 8 58

   * - Address
     - Name
     - Domain
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - APB
     - RO
     - 0x5C470002 from release 1.2 on (0x5C470001 in releases 1.0 and 1.1). From release 2.0 on the value names
       the register interface: it changes only when the registers change, and a new layout or metal fix with the
       same registers keeps it. In releases 1.0 to 1.2 bits 7:0 counted the metal mask revisions. The hand-off
       manifest gives the base and metal revision of each layout (see Releases).
   * - 0x004
     - ``SCRATCH``
     - APB
     - RW
     - Free 32-bit register, reset 0.
   * - 0x008
     - ``CTRL``
     - main
     - RW
     - Bit 0 ``hold``: while 1, the ingress starts no new tile. Reset 0.
   * - 0x00C
     - ``CMD``
     - main
     - WO
     - Writing 1 to bit 0 clears ``TILES``, ``ROWS`` and ``ERRORS``; bit 1 clears ``LATENCY``; bit 2 clears the sticky
       bits of ``STATUS`` (``done`` and the error bits). Bits 0 and 1 act one ``clk`` cycle after bit 2. Reads 0.
   * - 0x010
     - ``STATUS``
     - main
     - RO
     - Bit 0 ``busy``: a tile is in the block (accepted and not yet ended on the egress). Bit 1 ``held``: reads 1
       while ``hold`` is 1 and no tile is in progress, whether a beat waits or not, which includes the drop of row
       beats after a reset and not the drop of the rest of a malformed tile. Bit 2 ``done`` (from release 1.2):
       sticky, a tile has ended on the egress. Bit 4 ``err_type``, bit 5 ``err_early``, bit 6 ``err_late``: sticky
       error bits.
   * - 0x014
     - ``TILES``
     - main
     - RO
     - Tiles ended on the egress (beats that moved with ``m_axis_tlast`` = 1), 32 bits, wraps.
   * - 0x018
     - ``ROWS``
     - main
     - RO
     - Rows that moved on the egress, 32 bits, wraps.
   * - 0x01C
     - ``ERRORS``
     - main
     - RO
     - Malformed tiles, 16 bits in bits 15:0, saturates at 0xFFFF.
   * - 0x020
     - ``LATENCY``
     - main
     - RO
     - Bits 3:0: largest gather latency of a first-try position since the last clear, saturating at 15. Bits 31:16:
       number of positions that were replayed since the last clear, saturating at 0xFFFF.

The error bits of ``STATUS`` are set, and ``ERRORS`` counts, in the cycle in which the faulty beat moves. ``TILES``
and ``ROWS`` count in the cycle in which the egress beat moves. A clear through ``CMD`` and a count in the same cycle
give the cleared value.

``done`` is set in the cycle in which an egress beat with ``m_axis_tlast`` = 1 moves, the event that counts
``TILES``, and stays set until a write of 1 to ``CMD`` bit 2 or ``rst_n`` clears it. It tells that at least one
tile has ended since the last clear. A clear and a set in the same cycle give the cleared value, for ``done`` as
for the error bits, and ``rst_n`` low clears it whatever the egress does. To wait for a tile, clear ``done`` before
the tile is sent and then poll ``STATUS``. A tile that ends between a read of ``STATUS`` and the next clear leaves no
mark in ``done``, though it counts in ``TILES``, so use ``TILES`` where every tile must be seen.

Every access to a register of the main domain crosses to ``clk`` through a four-phase handshake and takes from 3 to 6
``apb_pclk`` cycles, with ``apb_pready`` low while it waits, except one that starts while the APB side sees the main
domain in reset, which completes in 2 cycles with no wait state (in 3 cycles with one wait state if it starts in the
first cycle after ``apb_presetn`` rises) and ``apb_pslverr`` = 1. A read of ``TILES``, ``ROWS``, ``ERRORS``,
``LATENCY`` or ``STATUS`` returns a snapshot taken in one ``clk`` cycle during the access.
Accesses to ``ID`` and ``SCRATCH`` complete without a wait state. The snapshot holds the registers' values before the
``clk`` edge at which it is taken, so a tile that ends at that edge shows in ``TILES`` and in ``done`` only from the
next read on.

Changes in release 1.2
----------------------

Release 1.2 is a metal-only change of the release 1.1 layout, made from its spare cells. Two things change at the
registers, and nothing else does (ports, pin order, timing budgets, latency and throughput stay as they were):

* ``STATUS`` bit 2 ``done``, as described above. Before release 1.2 the bit read 0.
* ``ID`` reads 0x5C470002. In release 1.2 its low byte counted the metal mask revisions, 1 for releases 1.0 and
  1.1; from release 2.0 on the value names the register interface.

The flip-flop that holds ``done`` is a scan stage, so scan chain 0 grows from 1,597 to 1,598 stages, which is
still the longest length, and the scan order of the hand-off views changes. Scan patterns of release 1.1 do not
serve release 1.2 and must be generated again from the new scan order.

Changes in release 2.0
----------------------

Release 2.0 is a new layout of release 1.2's design, with new base layers, built to be rated at 1.1 GHz as well as
1.0 GHz on ``clk``. The ports, the pin order, the registers, ``ID`` (0x5C470002), the port timing budgets in
absolute time, ``apb_pclk``, the gather latency and the cycle behaviour at every port are release 1.2's. The scan
chains are stitched again in the new layout, so their lengths and order are those of release 2.0's hand-off views,
and scan patterns of release 1.2 do not serve it.

Changes in release 2.2
----------------------

Release 2.2 is a new layout whose word queue holds eleven words in place of eight. With at most four selected rows in
each row beat and the egress ready, ``s_axis_tready`` now stays 1 through the row beats of a tile when groups replay
as well, where release 2.1 and earlier could drop it while a replaying word held the gather. Wherever the gather falls
behind the row beats for other reasons, the ingress stops when three more words wait than in release 2.1. The ports,
the pin order, the registers, ``ID`` (0x5C470002), the port timing budgets, ``apb_pclk``, the gather latency and the
function are release 2.1's. The scan chains are stitched again and hold more flip-flops, so scan patterns of release
2.1 do not serve release 2.2.

Releases
--------

``ID`` tells software which register interface it talks to. Which layout a part carries is told by the hand-off
manifest, which gives the base revision (a new set of base layers) and the metal revision (a metal-only change on
that base).

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - Release
     - ``ID``
     - Layout
     - Registers
   * - 1.0
     - 0x5C470001
     - base 1, metal 1
     - As described, with ``STATUS`` bit 2 reading 0
   * - 1.1
     - 0x5C470001
     - base 2, metal 1
     - As release 1.0
   * - 1.2
     - 0x5C470002
     - base 2, metal 2
     - ``STATUS`` bit 2 ``done`` added
   * - 2.0
     - 0x5C470002
     - base 3, metal 1
     - As release 1.2
   * - 2.1
     - 0x5C470002
     - base 4, metal 1
     - As release 1.2
   * - 2.2
     - 0x5C470002
     - base 5, metal 1
     - As release 1.2

Shared resources
----------------

This section lists every place where two requests can meet on one address or resource, and the outcome.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - Column write of the next tile against a read that is still pending for the current tile
     - The next tile's column beats are accepted as soon as the current tile's last beat has moved. The earlier tile
       is the oldest tile whose end marker has not left G1. A column write to line *L* waits in the column write stage
       while any position of the earlier tile that has not yet issued lies on line *L* or below. The bound is the
       lowest valid position held in G1, else the position after the last one that entered G1. It is lifted one cycle
       after the earlier tile's end marker leaves G1, in which cycle the bound is line 0. While no position of the
       earlier tile has entered G1 (a tile with no selected row, or one whose rows still wait in the packer), the
       bound is line 0, so the next tile's column writes wait for the marker. While the write waits, ``s_axis_tready``
       falls once the column write stage is full.
   * - Read and column write on one macro in the same cycle
     - The read goes first. A column beat writes one macro in each bank, and the whole beat waits one cycle if any
       of its four macros is read in that cycle.
   * - A tile's own column writes against its own reads
     - A column write reaches the macros 2 edges after its beat moves, and a row beat's first read 9 edges after.
       Every write of a tile lands before the tile's first read.
   * - First row beat of a tile against the previous tile's gather
     - The first row beat of a tile is accepted only when the previous tile's end marker has left G1, so at most
       one tile is in the gather at a time.
   * - Two positions of one group on the same macro and line
     - One read serves both (line merging).
   * - Two positions of one group on the same macro, different lines
     - The oldest position wins. The other stays in G1 as a replay and competes in the next cycle. G1 takes no new
       group until every position that it holds has issued, so replays always go ahead of new positions. A replayed
       value returns out of order, and the reorder buffer puts it back in place.
   * - Slot reservation against retirement
     - Reorder slots are reserved in position order, for a whole group as it enters G1, from a slot counter that
       wraps at ``ROB_DEPTH``. A group enters G1 only if the slots reserved and not yet freed, plus the group's
       rows, do not exceed ``ROB_DEPTH``. A slot that is freed in a cycle can be reserved again from the next cycle.
       A row retires in the cycle in which its value is written if every older row has retired, and rows retire in
       position order, up to eight a cycle and never across a beat boundary.
   * - Tile end marker against the tile's rows
     - The marker leaves G1 only when G1 holds no position and no earlier tile is still waiting to close at the
       egress. The egress closes the tile when every row reserved before the marker has retired.
   * - Tile close waiting for room against the next tile's rows
     - While a close waits for a free entry of the output queue, no row retires. The close takes the first free
       entry, so a tile's ``tlast`` beat always leaves before any row of the next tile.
   * - Egress beat against a full output queue
     - The output queue holds two beats. While both are full, rows do not retire, slots are not freed, and the
       gather stops issuing once ``ROB_DEPTH`` slots are reserved.
   * - APB access to the main domain against ``rst_n``
     - See Resets: the access is refused (``apb_pslverr`` = 1, no effect) unless the reset ended before the edge that
       ends its setup phase or began after its response was taken.
   * - Clear through ``CMD`` against a count in the same cycle
     - The register reads the cleared value.
   * - Clear of ``done`` through ``CMD`` against a tile's last egress beat in the same cycle
     - ``done`` reads 0 afterwards, and the tile still counts in ``TILES``.
   * - Clear of the error bits through ``CMD`` against a faulty beat in the same cycle
     - The error bits read 0 afterwards.

Reorder buffer depth
--------------------

``ROB_DEPTH`` sets the reorder buffer's entries, from 16 to 28, and is 28 by default. A slot is held for six cycles
from its reservation in G1 to its retirement, and the reserved count is taken from registers, so a freed slot can
be reserved again one cycle later. Each slot therefore serves one row every seven cycles, and a group of four enters
G1 only if its rows fit, so at most ``floor(ROB_DEPTH / 4)`` full groups hold slots and the gather sustains
``min(4, 4 x floor(ROB_DEPTH / 4) / 7)`` rows a cycle. Four rows a cycle, the rate of 25% selectivity, need 28
entries.
