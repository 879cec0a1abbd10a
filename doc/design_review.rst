Design review
=============

The architecture plan was worked through with concrete cases before design work, and each fault that a case could
show was fixed in the plan. The table keeps each finding with the run that covers it, and the status that the
runs of the frozen RTL (commit 6478967) and its layout (commit 168e58b) give. R13 was found later, in the gather's
own smoke test and in the Murphi pipeline model, and changed the reorder depth. R14 to R18 came from a second
reading of the plan against the requirements. R14 changed the floorplan after RTL freeze, and the other four
were already settled in the specification, where R18's rule is now stated outright. R19 to R24 came from a review of
three later changes to the plan: the scan order along the clock tree, the denser M5 straps, and the macro clock
advance aimed at FF with delay cells for hold. R25 to R33 came from a review of the release 1.1 change to the plan:
gated macro clocks, held macro inputs, more register gating, spare cells, hold repair and threshold swaps. The
review worked each case from the requirements and the changed plan alone. R34 to R37 came from a second review of
the same kind, of the codes written into the reorder buffer from G2. R38 to R44 came from a review of the release
1.2 change (``STATUS`` ``done`` and the new ``ID`` from spare cells), worked from the requirements, the changed
interface description and the change's plan alone, before its patches were committed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - The kit's model of ``fakeram_256x128`` ORs a write into the old line. A value of 0x00000005 written over an
       unknown line reads X in every zero bit, and 0x0000000A written over it in the next tile reads 0x0000000F,
       so every self-checking run fails.
     - serious
     - The project's own model of the macro overwrites, as the Liberty view describes, and the sign-off
       configuration names it as the macro's model.
     - bench runs ``full`` and ``workload``, which write and read every line in successive tiles, on RTL and
       netlists
     - passes: bench ``sparse`` on RTL and both netlists
   * - R2
     - A slot taken as a 6-bit sequence number modulo 24 fails at the wrap. Sequences 40 to 63 hold slots 16 to 23
       and 0 to 15, and sequence 0 then takes slot 0 while sequence 48 still holds it. No binary width wraps at a
       multiple of 24, so rows are reordered wrongly or the retire pointer deadlocks.
     - serious
     - Slots come from their own counter that wraps at ``ROB_DEPTH``, and a count of reserved slots stops issue.
     - Murphi pipeline model at depth 3 (``make model``), bench run ``backpressure``, which wraps the slot counter
       many times
     - passes: bench ``backpressure``, Murphi pipeline model
   * - R3
     - "Accept the next tile once its last position has issued" has no trigger. A tile that keeps no row hangs
       the ingress, and a tile whose last rows left in an earlier full word gives the egress no beat to carry
       ``tlast``.
     - serious
     - A tile-end marker follows the last group through Q, G0 and G1 and closes the tile at the egress, with a
       null beat (``tkeep`` = 0) where no row is left.
     - bench runs ``sparse`` (empty tile, rows kept only in row beat 100) and ``lane15`` (tile that ends in a
       replay)
     - passes: bench ``sparse``
   * - R4
     - The drain after ``tlast`` through P, B1, B2, K, Q, G0 and G1 holds the next tile's first column beat 8 to 9
       cycles, so a tile takes 1,032 to 1,033 cycles against 1,034. With 24 entries, three egress stalls in a tile
       reach 1,035.
     - serious
     - The next tile's column fill overlaps the drain under a line interlock and a read-first rule. The egress has
       a two-beat output queue, and depths above 24 are allowed to absorb stalls.
     - bench run ``workload`` (``tile_cycles`` at most 1,034), bench run ``backpressure`` (figure recorded)
     - passes: 1,025 cycles in ``workload``; 1,070 in ``backpressure``
   * - R5
     - Toggle handshakes break when one side is reset alone. After ``apb_presetn`` alone the APB toggle returns to
       0 while the ``clk`` side holds 1, which takes a false transfer and loads reset values mid-tile. After
       ``rst_n`` alone, a write that was answered with an error is applied when the reset ends.
     - serious
     - Four-phase level handshakes. The main domain answers every request, with an error and no effect while it
       is in reset, and an open access is signalled through its own synchronizer so that a reset shorter than an
       ``apb_pclk`` cycle still fails it. An earlier form, in which the APB side dropped its request on its own
       late view of the main reset, reported an error for a write that the main domain had applied; a sweep of
       short resets over every handshake phase found it, and it was replaced.
     - bench runs ``reset_main``, ``reset_apb`` and ``registers``, Murphi message model (``make model``)
     - passes: bench ``reset_main``, ``reset_apb``, Murphi message model
   * - R6
     - A latency monitor that keeps the largest G0-to-exit time fails correct hardware. With only lane 15 kept,
       positions 47 and 63 lose arbitration to 15 and 31 and take 8 cycles.
     - serious
     - The monitor counts only positions that issue at their first try, up to the reorder write.
     - bench run ``latency`` on RTL and the final netlist, bench run ``lane15`` for the replay path
     - passes: 7 in ``latency`` on RTL and both netlists
   * - R7
     - ``rst_n`` alone at row beat 300 misframes every later tile. Upstream sends row beat 301 where the block
       expects a column beat, and its ``tlast`` lands on beat 210 of the block's count. Downstream holds a tile
       with no ``tlast``.
     - serious
     - Tiles are framed on ``tlast`` as well as the count. After ``rst_n`` a tile starts only on a column beat, a
       malformed tile sets a sticky error and is dropped up to its ``tlast``, and the egress consumer is reset
       with ``rst_n`` (see "Integration notes").
     - bench runs ``reset_main`` and ``malformed``
     - passes: bench ``reset_main`` and ``malformed``
   * - R8
     - A 196 um box sized for 48% overall puts the datapath band at about 59% and its east third at about 75%,
       because channels, short rows and the south gap hold little of the datapath.
     - serious
     - Utilization is defined over the area outside the bank channels, so the trial box grows to 210 um. The
       reorder buffer and egress get the east 100 um of the band, and gather control moves to the centroid of
       the read pins.
     - utilization check (both figures), floorplan check
     - passes: 48.2% datapath, 39.3% overall at 220 um
   * - R9
     - Each upright pair's 10 um channel has 311 row pieces, too short for the stock tap placement, so about 750
       cells in each channel break the 30 um tap rule.
     - serious
     - The floorplan script places a tap in every channel row. The column between bank 1 and the notch is
       blocked.
     - early sign-off run (tap rule on the placed design), floorplan check
     - passes: sign-off ``placement`` and the floorplan check
   * - R10
     - The rotated banks 2 and 3 have their M4 supply stripes running north to south, parallel to M5, so M5 straps
       land on them only by chance. A single V4 cut at 7.1 mA drops 84 mV against the 14 mV allowed.
     - serious
     - Horizontal M6 straps crossed banks 2 and 3, with vias down to M4, until R14 stood the banks upright. Every
       bank now has its stripes east to west, crossed by M5 straps.
     - sign-off checks ``macros``, ``grid`` and ``ir``
     - superseded by R14
   * - R11
     - A macro clock 50 ps early at SS comes about 25 ps early at FF, less about 14 ps of OCV, which saves only about
       one of the five hold cells of each macro input.
     - minor
     - The clock advance is set to about 90 ps at SS and measured at the first clock tree. Delay cells make up the rest,
       within a budget of about 5,500.
     - sign-off check ``slack`` (hold at FF)
     - measured on the routed layout: advance 34 to 112 ps at SS, 10 to 63 ps at FF, 2,029 hold buffers in the
       channels; hold +2.0 ps at FF
   * - R12
     - By min(4, ``ROB_DEPTH`` / 6), a depth above 24 adds no throughput, so 28 entries look like padding toward
       50,000 cells.
     - minor
     - Not taken. ``ROB_DEPTH`` is the requirements' sizing parameter, set within 24 to 28 from the first
       synthesis cell count, and entries above 24 absorb egress backpressure at 25% selectivity (R4).
     - bench run ``backpressure``, cell count of the first synthesis
     - decided: ``ROB_DEPTH`` = 28 (see R13)
   * - R13
     - The count of reserved slots that admits a group is taken from registers, so a slot freed at one edge is
       reserved again one edge later and serves one row every seven cycles. At 24 entries the gather takes 3.43 rows
       a cycle and a 25% tile takes 1,108 cycles.
     - serious
     - ``ROB_DEPTH`` is 28, which gives four rows a cycle and is also the depth whose cell count comes nearest
       50,000. Counting the same cycle's frees would put the retire logic on the word queue's pop path.
     - bench ``workload``, Murphi pipeline model (a variant that counts frees early is held to fail)
     - passes: 1,025 cycles at 28 entries
   * - R14
     - Banks 2 and 3 are turned by 90 degrees. ASAP7 is a FinFET kit whose fins, gates and M4 run one way across
       the die, so four of the eight macros would have their transistors and M4 at right angles to the rest. The
       macros are abstracts, so placement, DRC and LVS can pass while the block cannot be made. The turned macros'
       M4 pins also lie along an edge parallel to M4, where the router found no legal access.
     - serious
     - Only unturned, mirrored and 180-degree macros are allowed. Banks 2 and 3 stand upright below banks 0 and 1,
       M5 straps cross every bank, and the flow's macro check and the floorplan check refuse a quarter turn.
     - floorplan check (macro orientation, with a quarter-turned macro as its bad input), sign-off ``routing``
     - fixed: no quarter turn, and sign-off ``routing``, ``drc`` and ``lvs`` pass with no marker
   * - R15
     - Tile-end markers that leave G1 with no storage behind them are lost while the egress is held. With
       ``m_axis_tready`` low, four tiles without survivors give four markers for a two-beat output queue, and tiles
       of one survivor each could merge at the egress.
     - serious
     - None needed. The specification (Shared resources) lets a marker leave G1 only when no earlier tile still
       waits to close, and the next tile's first row beat only after that marker has left G1, so at most one
       close waits at the egress and the ingress stops behind it.
     - bench run ``held_ends`` (four empty tiles, then four one-row tiles, against a held egress)
     - passes: bench ``held_ends`` on RTL and both netlists
   * - R16
     - The ready ports have no budget in ``func``. The specification's limits give ``s_axis_*`` an input delay and
       ``m_axis_*`` an output delay, which leaves out ``s_axis_tready`` (an output) and ``m_axis_tready`` (an input).
       A path from ``m_axis_tready`` to the egress enables would go untimed.
     - serious
     - None needed. The constraints and the sign-off configuration give ``s_axis_tready`` a 400 ps output delay and
       ``m_axis_tready`` a 450 ps input delay in ``func``, and the integration notes list both.
     - sign-off check ``slack`` (paths from ``m_axis_tready`` and to ``s_axis_tready``)
     - passes: sign-off ``slack`` in ``func`` at SS, TT and FF
   * - R17
     - A tlast rule that sets ``m_axis_tlast`` on a full beat when the tile-end marker arrives would change a beat
       that waits for ``m_axis_tready``, which AXI4-Stream forbids.
     - serious
     - None needed. A full beat never carries ``tlast``: a tile whose row count is a multiple of 8 ends with a
       null beat, and a waiting beat holds its data, ``tkeep`` and ``tlast`` until it moves (specification, Tile
       format and Stream handshakes).
     - bench assertion on every waiting beat, bench run ``held_ends`` (eight rows held 600 cycles)
     - passes: bench ``held_ends`` on RTL and both netlists
   * - R18
     - After a reset of one domain the register file and the datapath could disagree on the control value, if
       the main domain held a copy of a register kept on the APB side.
     - minor
     - None needed. ``CTRL`` exists only in the main domain and every access reaches it through the handshake,
       so the value read back is always the value in use: ``rst_n`` returns it to 0 and ``apb_presetn`` leaves
       it alone. The specification now says so.
     - bench runs ``reset_main`` (hold set, then cleared by ``rst_n``, a tile accepted) and ``reset_apb`` (hold
       kept across ``apb_presetn``, ingress still stopped)
     - passes: bench ``reset_main`` and ``reset_apb``
   * - R19
     - Read as a walk of the clock tree, "latest branch first" can join the early leaf of one branch to the late
       leaf of the next. Branches at 60 ps (leaves at 130 and 95 ps) and 50 ps (leaves at 125 and 100 ps) give the
       link 95 to 125 ps, which captures 30 ps late and misses shift hold at FF by about 13 ps.
     - moderate
     - The plan now says what the reorder does. Branches at each level go by mean arrival at FF, those within
       5 ps nearest first, and the flip-flops of one leaf by nearest neighbour. Links where this leaves capture
       late get hold cells from repair, which is counted by class.
     - ``make hold-cells`` (scan class) on the routed block
     - passes: no failing scan link before repair at FF, 32 scan-class hold cells in the routed block, shift hold +5.7 ps at FF
   * - R20
     - The plan did not say at which corner the chains are ordered. Leaves at 40 and 66 ps at FF are at 136 and
       119 ps at SS, so an order taken at SS would capture 26 ps late at FF and miss hold by about 9 ps.
     - minor
     - The order is taken at FF, where shift hold has the least margin, and hold repair still runs at both
       corners.
     - sign-off ``slack`` in ``shift`` at SS, TT and FF
     - passes: shift hold +28.9 ps at SS, +13.5 ps at TT, +5.7 ps at FF
   * - R21
     - By the plan's own power estimate the rails and via stacks carry only about 0.4 mV, so halving the M5
       pitch could not take the 1.4 mV that the block's share asks.
     - moderate
     - None needed. The estimate spread the current evenly. Sign-off's drop report put the worst point at a
       clock leaf buffer south of bank 0's channel mouth, where the rails across the 5.4 um gap, one M2 to M5
       stack and the M5 strap carried about 2.0, 1.3 and 1.3 mV of the 4.7 mV. The drop after the change is
       recorded.
     - sign-off ``ir``
     - passes: drop 0.36% (2.49 mV) against 0.69% before
   * - R22
     - Straps of 0.12 um every 2.7 um take about 14% of the M5 tracks where 7% was planned, and 2.7 um is not a
       whole number of 48 nm M5 tracks, so three of every four straps sit off the track grid.
     - minor
     - Kept, since detailed routing ends with no marker and the timing closes. The router's loss of resources
       is recorded (7.0% on M5, about 4% on M3 and M4). A pitch of 2.688 um would keep the straps on the grid,
       and is left for a later layout.
     - sign-off ``routing``, ``drc``, ``ir``
     - closed in release 1.1: the core straps stand every 2.688 um with each centre on a track, 0 router
       markers, drop 0.41%
   * - R23
     - The aim of 65 ps of advance at FF counts 28 ps of hold uncertainty where the specification's is 8 ps, so it
       asks about 25 ps more advance than needed, which comes off the channel registers' path to the macros.
     - minor
     - None needed. The 20 ps above the specification's 8 ps is the flow's own margin for the estimate of the
       macro clock's long link before routing, which the plan now states. The read cycle keeps over 400 ps at SS.
     - sign-off ``slack`` in ``func`` at SS
     - passes: setup +121.7 ps at SS; macro clock advance 80 to 143 ps at SS and 44 to 86 ps at FF
   * - R24
     - Cells standing in a channel join its region once, after the tree. Hold cells that repair adds later on
       the macro inputs are not members, so legalization puts them outside the channel, against the plan's
       budget of delay cells in the channels.
     - minor
     - Not changed in this layout. Only 213 of the 320 of the hold cells on macro inputs stand outside their channel,
       and their wires cost no slack that sign-off sees. Taking membership again after each repair is left for a
       later layout.
     - ``make hold-cells`` (channel class), sign-off ``slack``
     - closed in release 1.1: hold cells join the channel of their loads after each repair, and all 357
       channel-class cells stand in their channels
   * - R25
     - The address gate and the first lane-select gate take their enables from G1's arbitration late in the
       cycle, and an ICG's clock pin comes earlier than its registers' by the gated branch's own delay. With a
       32-input OR of the lane selects in front of the lane-select gate, that path loses about 100 ps at SS.
     - medium
     - The lane-select gate takes the registered G1 pending flags instead, which open it in every cycle in
       which a lane select can be set. The address gate keeps ``read_enable`` | ``write_enable``, since it also
       decides what the address holds, and its enable path is timed like any other.
     - sign-off ``slack`` in ``func`` at SS, gate enable pins included
     - passes: setup +62.1 ps at SS in release 1.1
   * - R26
     - A gate enable written as "the counter counts" drops the synchronous reset: a counter at 1,234 when
       ``rst_n`` falls with its upstream valid already low gets no edge and keeps 1,234.
     - medium
     - Every new gate of a register group with a reset has the reset in its enable (``g6_slot``, the three
       reorder base copies, both lane-select stages), and the plan states each group's enable. No free-running
       counter is gated.
     - bench run ``reset_main``, which resets the block in mid-traffic, sign-off ``equiv`` and ``rtl``
     - passes: bench ``reset_main``, sign-off ``equiv`` and ``rtl`` in release 1.1
   * - R27
     - The plan's 63.0 mW of macro power does not equal 8 x (5 + 2.71) = 61.68 mW, and adding the stated 5 mW
       to each macro's own view could count a macro's power twice. The 20.0 mW target for the standard cells is
       not derived from the changes.
     - medium
     - The power breakdown (``make power-groups``) now gives the macro rows from the run: 2.69 mW of clock pin,
       0.06 mW of access and 0.13 mW of leakage per macro, 2.88 mW in all, plus the 5 mW each that sign-off's
       power check adds by its own rule, 63.0 mW in all. The standard-cell target stands as the release's goal,
       with each change naming the row that it cuts and the run that measured it.
     - ``make power-groups`` on the release 1.0 and 1.1 sign-off runs
     - closed: 69.58 mW, 19.37 mW in the standard cells, each row in ``runs/release_1_1.rst``
   * - R28
     - With no reset on the lane-select pipe, its gate enable is unknown after power-up, the ICG latches X,
       and in four-state simulation the pipe never leaves X, so the read data turn X.
     - low
     - Both lane-select enables include the reset.
     - ``make xcheck`` on RTL and the routed netlist, sign-off ``gatesim``
     - passes: ``make xcheck`` on RTL and the routed netlist, sign-off ``gatesim`` in release 1.1
   * - R29
     - Spare cells: free sites are not defined during global placement, the spare flip-flop with its clock tied
       low is an unclocked register that the scan chain checks and the constraint checks may reject, and the
       requirement that every cell serves the function does not name spare cells.
     - low
     - Spares are placed after placement repair, before legalization, which finds them sites. The project's
       chain checks leave out cells named ``spare_*``. Spare cells are what a metal-only change needs, and are
       counted in every figure.
     - ``make check-floorplan``, ``make scan-shift``, sign-off ``constrained``, ``equiv``, ``lvs``
     - passes: equivalence, LVS and every sign-off check with 649 spare cells in release 1.1
   * - R30
     - A threshold swap that touches the macro clock's tap buffer or clock gate moves the advance that the
       macros' input hold rests on, and "slack to spare" needs a number.
     - low
     - The swap leaves clock network cells, sequential cells and cells held from repair alone, and takes only
       cells with more than 150 ps of setup slack at SS. The hold ECO runs after it.
     - ``make eco`` log, sign-off ``slack`` at SS and FF
     - passes: 480 cells moved, setup +62.1 ps at SS and hold +11.7 ps at FF in release 1.1
   * - R31
     - The macro's clock gate is now in the netlist. Taking only the macro's pin off the clock before the tree
       would leave the gate a sink of the tree, which would balance the macro with the registers and lose the
       advance.
     - low
     - The tree stage takes the gate's clock pin off the clock, and hangs the gate on the tap buffer after the
       tree, at the macro's pin.
     - macro clock report of each layout stage
     - passes: advance 34.0 to 83.7 ps at FF on the routed layout of release 1.1
   * - R32
     - Scan cannot reach a stuck-at fault on a macro's clock gate, since the macros are black boxes to ATPG and
       the gate is open in shift. A gate stuck closed in function passes every scan test.
     - low
     - None in this release. A functional test of the macros (write and read each macro after scan) is left
       to the product test plan, and the integration notes say so.
     - none
     - open: no macro test
   * - R33
     - Every register of the change holds what it held before in every cycle, so a slower tile is a fault even
       within the limit of 1,034 cycles.
     - low
     - The tile cycles are compared with release 1.0's 1,025 exactly.
     - bench ``workload``, sign-off figure ``bench_tile_cycles``
     - passes: 1,025 cycles in release 1.1
   * - R34
     - Codes written into the reorder buffer at G2: if a codes gate opens on a slot match alone, an idle G2 lane
       that still holds an old slot number writes its old codes back into that slot once the slot is reserved
       again, and the row retires with wrong codes.
     - serious
     - Each lane's match is qualified by its ``g2_valid`` flag, in the gate enable and in the data select. An RTL
       assertion checks that no two lanes write one slot's codes in a cycle, and that no codes write meets a slot
       whose value is written or being written.
     - bench runs ``sparse``, ``lane15`` and ``random25`` (short groups and slot wrap, codes checked against the
       reference model), assertions ``code_lanes_apart`` and ``codes_before_value``
     - passes: every bench run in release 1.1, with both assertions
   * - R35
     - With the codes overwritten three edges after a slot is freed, where the value was overwritten six edges
       after, a retired row read from the buffer after the freeing edge (an egress stall) would get the next row's
       codes.
     - medium
     - None needed. The egress copies each retired row into its output or spare registers at the edge that frees
       the slot (``out_value``, ``spare_value``), so nothing reads a slot after it is freed. The plan now states it.
     - bench run ``backpressure``, which stalls ``m_axis_tready`` with the buffer full
     - passes: bench ``backpressure`` in release 1.1
   * - R36
     - The codes write is a new path from the G2 registers across the block to the reorder buffer's 28 codes
       gates, with a wide fan-out, checked at gates whose clock comes earlier than their registers'.
     - medium
     - Kept as a one-cycle path from registers, judged at layout. A registered one-hot write vector at G2, or a
       write from a G3 copy, is the fallback if it does not close.
     - sign-off ``slack`` in ``func`` at SS
     - passes: setup +62.1 ps at SS in release 1.1
   * - R37
     - The change does not say where the tile-end marker travels once the codes leave G3 to G6, nor how the
       missing lanes of a short group are handled.
     - low
     - None needed. The marker travels through Q, G0 and G1 only and never went with the codes, and a missing lane
       reserves no slot and has no ``g2_valid``, so it writes no codes. The plan states both.
     - bench runs ``sparse`` and ``held_ends``
     - passes: bench ``sparse`` and ``held_ends`` in release 1.1
   * - R38
     - The new flip-flop lengthens scan chain 0 from 1,597 to 1,598 stages and adds an inverting stage, while the
       release 1.2 changes said that nothing else changed at the ports. Release 1.1's patterns, loaded through
       ``scan_in[0]``, arrive a shift later and inverted, so every pattern on chain 0 fails.
     - medium
     - The changes in release 1.2 now name chain 0's new length and the new scan order, and say that patterns must
       be generated again. The hand-off scan order is written from the changed chains.
     - ``make eco-checks`` scan shift through all nine chains with the hand-off order
     - passes: scan shift of the release 1.2 netlist, chain 0 with 1,598 stages
   * - R39
     - "Poll ``STATUS``, clear ``done``, poll again" loses a tile. Tile A ends, a read sees ``done``, tile B ends
       before the clear reaches ``clk`` (3 to 6 ``apb_pclk`` cycles), and the clear wipes out B's end, so software
       waiting for B waits for ever.
     - medium
     - The description now says that ``done`` means at least one tile ended since the last clear, that it is
       cleared before the tile that software waits for is sent, and that ``TILES`` serves where every tile counts.
     - description only
     - closed by the description
   * - R40
     - The flip-flop's clock pin joins a clock leaf, so the whole leaf is routed again with the other changed nets,
       and the arrival at its other sinks (egress port registers among them) can move. The frozen clock-tree
       comparison excepts only the flip-flop.
     - medium
     - The leaf keeps its wiring, and the flip-flop's clock pin gets a branch from the leaf buffer's output. So do
       the other changed nets that only gain pins and reach above M3, which also keeps M6, M7 and their vias out
       of the change. The port registers' clock spread and insertion are measured on the changed layout.
     - ``make check-port-clocks`` on the changed layout, sign-off ``clocks`` and ``frozen``
     - fixed: every old wire of the leaf is kept (comparison of the two DEFs)
   * - R41
     - The description gave "a clear and a set in the same cycle give the cleared value" for a count only, so the
       outcome of a ``CMD`` bit 2 clear against a faulty beat in the same cycle was not stated.
     - low
     - Stated for the error bits and for ``done``, with a row among the shared resources.
     - bench ``done`` for ``done``; no bench case lands a clear on a faulty beat
     - closed by the description; the error-bit case is not tested
   * - R42
     - The plan promised what the change costs and gave no figure: masks, slack on the new paths, power.
     - low
     - The change's record gives the changed masks from the mask comparison, the slacks on the new paths at SS and
       FF, and power before and after.
     - ``make mask-diff``, sign-off ``slack`` and ``power`` on the changed layout
     - closed by the record
   * - R43
     - The snapshot's AO22 names three signals for four inputs. If A2 stayed on the tie-low cell, bit 2 of every
       snapshot would lose its old value (``TILES`` = 4 would read 0).
     - low
     - Both A inputs take the old D net, and the plan gives the pin map. The script takes every used input off the
       tie net before it connects it.
     - equivalence of the changed netlist with the patched RTL, sign-off ``equiv``
     - passes: equivalence of the release 1.2 netlist
   * - R44
     - The scan links into and out of the new flip-flop are short paths between two clock leaves, and no cell may
       be added to pad them for hold at FF.
     - low
     - The link is chosen as the one that the flip-flop lengthens least, and its hold is measured. A spare buffer
       or inverter pair of the group is the remedy if it misses.
     - sign-off ``slack`` in ``func`` and ``shift`` at FF
     - passes: hold +6.3 ps at FF on the link into ``gather.g_replays[8]``, the block's worst (sign-off of release
       1.2); the spare buffer was not needed

Speed grade of 1.1 GHz
----------------------

The plan of release 2.0 was reviewed twice before design work. The first review, of the grade's first draft,
found G1 to G5, and each changed the plan before it was adopted. The second was worked from the requirements and
the changed plan alone, and found R45 to R63. The status column gives the result on release 2.0's layout, whose
figures are in the release 2.0 record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - G1
     - A reorder buffer of 24 slots, as a draft of the grade had it, serves 24 / 7 = 3.43 rows a cycle, since a
       slot serves one row every seven cycles. A tile at 25% then takes about 1,108 cycles against 1,034, and the
       bench fails on the tile time and on ``s_axis_tready`` during row beats.
     - serious
     - ``ROB_DEPTH`` stays 28, as built. The gather rate is min(4, 4 x floor(``ROB_DEPTH`` / 4) / 7) rows a cycle.
     - bench ``workload``, sign-off goal ``bench_tile_cycles``
     - passes: 1,025 cycles a tile at both grades (sign-off of release 2.0)
   * - G2
     - A draft counted the egress registers' clock insertion inside the 429 ps output budget, although the
       constraints count port budgets from the mean arrival at the port registers. With 305.6 ps of insertion the
       sum missed by 6 to 16 ps, and the obvious cure, a shorter tree, takes the time from the macros' clock
       advance (34 ps at FF in release 1.1), which carries their 50 ps input hold.
     - serious
     - Port budgets count from the mean arrival, and the chip balances the insertion. The block's bars at the port
       registers stay (spread 30 ps, insertion 350 ps at SS and 250 ps at FF), and the advance is not spent.
     - sign-off ``slack`` at 0.909 ns, ``make check-port-clocks``, the macro clock report at FF
     - passes: port registers at most 29.6 ps apart, insertion 306.2 ps at SS and 185.3 ps at FF; least macro advance 43.8 ps at FF
   * - G3
     - A draft scaled all of 75 mW by 1.1, although 40 mW of it is the macros' fixed share. A goal of 82.5 mW could
       never bind, and 22.0 mW of standard cells at 1.1 GHz equals release 1.1's 20.0 mW at 1.0 GHz, which left
       0.63 mW for the whole speed-up.
     - serious
     - At 1.0 GHz at most 75.0 mW and 21.0 mW of standard cells (1.0 mW for the speed-up). At 1.1 GHz at most
       78.5 mW (40 + 1.1 x 35) and 23.1 mW.
     - sign-off ``power`` and ``goals`` in both configurations
     - passes: 72.46 mW and 21.37 mW at 1.1 GHz, 69.74 mW and 19.53 mW at 1.0 GHz
   * - G4
     - The hand-off timing model leaves out the full adders' CON to SN arcs and reads up to 6.5 ps worse than the
       layout on ``s_axis_tuser``. A layout closed with 0 ps on those paths shows about -6.5 ps in the chip's
       timing, which an absolute budget cannot give back.
     - serious
     - The ingress paths keep at least 6.5 ps at SS, and the timing model at 0.909 ns must show no negative slack
       at any port.
     - ``make check-handoff`` at both grades, ``make timing-model-refuses-bad``
     - passes: ingress inputs +49.2 ps at SS by the flow; models with no negative port slack at either grade
   * - G5
     - ``ID`` bits 7:0 were the metal revision. Release 2.0 has new masks but must read 0x5C470002 under the
       locked bench, so the first metal fix on 2.0 would either hide from software or collide with a fix on
       release 1.2.
     - serious
     - From release 2.0 on, ``ID`` names the register interface. The specification gives each release's ID and
       layout revision, and the hand-off manifest gives the base and metal revision.
     - bench ``identity``, hand-off manifest, ``make register-id-refuses-missing``
     - passes: bench ``identity``; the manifest names base 3, metal 1 and ID 0x5C470002
   * - R45
     - The plan lets logic move across register boundaries. Moving the ingress popcount past stage I would move
       the credit update, and with it ``s_axis_tready``, one cycle later, which equivalence of the new netlist
       with the new RTL cannot see.
     - serious
     - A retiming is made in the RTL only, and it keeps the cycle in which every value is used. The locked bench,
       which checks every port against the reference model cycle by cycle with fixed front and back stages, runs
       on the RTL and on both netlists.
     - sign-off ``bench`` and ``gatesim``, sign-off ``rtl`` and ``equiv``
     - closed: ``rtl/`` is unchanged since release 1.2 was folded in (commit 0494c5c); bench and gate-level runs pass at both grades
   * - R46
     - The read cycle's estimate of 490 ps against 879 ps plus the advance predicts over 400 ps of slack, where the
       trial measured +118 ps. The table still said "against 1,000 ps" and counted the setup uncertainty twice.
     - moderate
     - The plan gives the read cycle as measured on the routed layout, for each macro with its advance at SS, and
       counts the uncertainty once.
     - the read cycle report of each macro at SS in the release 2.0 record
     - measured: +118.6 to +281.3 ps from the eight macros at SS, with 83.9 to 143.7 ps of advance
   * - R47
     - A port register 30 ps early against the mean at SS also loses 5% of its insertion (about 17 ps at 350 ps)
       to the early derate, which no common path gives back. The ready rows left out the register's offset.
     - moderate
     - The port table names the offset and the derate for every row, and the spread is defined as the latest
       less the earliest arrival over a port group's registers, as the port clock check measures it.
     - sign-off ``slack`` and ``clocks``, ``make check-port-clocks``
     - passes: 29.6 ps at SS in the ingress group, at the bar's edge (see the record)
   * - R48
     - An ingress endpoint with +95 ps at 1.0 GHz has +4 ps at 0.909 ns, which breaks the 6.5 ps rule, yet it is
       not among the endpoints under 91 ps.
     - minor
     - The ingress paths are judged at 0.909 ns against 6.5 ps, not through the 1.0 GHz list.
     - the endpoint report at SS in the release 2.0 record
     - passes: the ingress paths' least setup slack at SS is +49.2 ps by the flow's timing
   * - R49
     - The clock table said hold is signed off at SS and FF, where the requirements ask for SS, TT and FF.
     - moderate
     - Hold is signed off at SS, TT and FF in both configurations.
     - sign-off ``slack`` (hold at SS, TT and FF)
     - passes: hold +4.2 ps at FF, +19.1 ps at TT, +28.5 ps at SS at both grades
   * - R50
     - The advance had an aim of 65 ps and no floor. A shorter tree could lower every macro's advance while delay
       cells hide it, which is what the rule forbids.
     - moderate
     - Every macro keeps at least release 1.1's least advance, 34.0 ps at FF, on the routed layout. Where the
       reach falls short of the aim, delay cells make up the hold, never a lower aim.
     - the macro clock report at FF of the final stage, in the release 2.0 record
     - passes: 43.8 ps at least, in ``make check-port-clocks``, whose case ``macro-clocks-refuses-late`` fails as it should
   * - R51
     - The power goals rest on "release 1.1's 20.0 mW", where the plan's own table gives 19.4 mW, and 35 mW was
       not explained. Sign-off's power of release 1.1 put 50.2 mW in the macros, not 40 mW.
     - moderate
     - The goals are the specification's. The plan says that the standard cells' goal at 1.0 GHz binds, and the
       record gives both grades' figures from sign-off's workload at each grade's period.
     - sign-off ``power`` and ``goals`` in both configurations
     - passes: the standard cells' 19.53 mW at 1.0 GHz and 21.37 mW at 1.1 GHz, each grade's workload at its period
   * - R52
     - The grade's section gave the static drop as 2% per rail, where the floorplan keeps 0.5% for the block's own
       drop. At 1.1 GHz the standard cells draw about 10% more.
     - moderate
     - The grade keeps the block's 0.5% share. Sign-off's drop analysis takes the macros at their fixed 5 mW each.
     - sign-off ``ir`` in both configurations
     - passes: 0.46% (3.25 mV) at 1.1 GHz, 0.42% (2.96 mV) at 1.0 GHz, within the block's 0.5%
   * - R53
     - The outline is fixed, and at 48% the datapath area has room for only about 4% more cells, which
       duplicated registers, larger cells and delay cells could use up.
     - moderate
     - Utilization at placement stays within 2 points of 48%, which the floorplan check holds.
     - ``make check-floorplan`` at placement and on the final stage
     - passes: 47.0% datapath utilization at placement
   * - R54
     - "The grade changes no shift path" overlooked the new tree, placement and stitch. A changed flop count would
       also change the chain lengths.
     - moderate
     - The chains are stitched and reordered on the new layout as before, and their lengths are stated. Shift
       hold is signed off at every corner.
     - ``make scan-shift`` on the final netlist, sign-off ``slack`` in ``shift``
     - passes: 9 chains (two of 1,597, six of 1,598, 77) shift on the routed netlist
   * - R55
     - The plan did not repeat that a new multicycle or false path within ``clk`` needs a proof or an assertion,
       and "every path loses 91 ps" is not true of the APB, shift and bounded crossing paths.
     - moderate
     - No exception is added. The existing bounds follow ``clk``'s period, so they take 909 ps at 1.1 GHz.
     - sign-off ``exceptions`` and ``sdc`` in both configurations
     - passes: 22 exceptions as in release 1.2, the bounds at 909 ps at 1.1 GHz
   * - R56
     - The 6.5 ps belongs to the released popcount. A restructured popcount with more full adders on the
       ``s_axis_tuser`` paths could read worse in the model.
     - minor
     - The popcount is not restructured. The model is compared with the layout at each grade.
     - ``make check-handoff`` at both grades
     - passes: the popcount is release 1.2's; models within 3.2 ps of flat timing at both grades
   * - R57
     - Each configuration sets its period, but nothing said that both read the same layout.
     - minor
     - Both configurations read the one layout that ``make signoff`` builds, and the bounds follow the period.
     - sign-off ``rebuilt`` and the input hashes of both reports
     - passes: both runs read the one layout of ``make signoff`` (same cell area, wire length and endpoints)
   * - R58
     - The channel registers' 780 ps to the macro used the least advance. At the largest advance at SS and with
       the clock-to-output, about 670 ps remain, below the floorplan's "over 700 ps".
     - minor
     - The plan gives the figure with the largest advance and the clock-to-output.
     - sign-off ``slack`` into the macro input pins
     - passes: at least +396.2 ps into the macro inputs at SS
   * - R59
     - The offset carry's 500 ps is an estimate of the same kind that was far off for the read cycle.
     - moderate
     - The record gives the packer's endpoints at SS on the routed layout.
     - the endpoint report at SS in the release 2.0 record
     - measured: the packer's least setup slack at SS is +67.4 ps
   * - R60
     - ``s_axis_tvalid`` and ``m_axis_tready`` drive clock gate enables, which are clocked earlier than the port
       registers and lie outside the spread bar.
     - minor
     - Sign-off times the gating checks from the ports at every corner, with the ports' budgets.
     - sign-off ``slack`` (gating) at 0.909 ns
     - passes: the worst setup path at 1.1 GHz is such a gating check, +66.3 ps from ``m_axis_tready``
   * - R61
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by a reset synchronizer whose path to the ports was not
       budgeted.
     - minor
     - Each interface has its own copy of the reset synchronizer's last stage, and its path to the port is timed
       with the port's budget.
     - sign-off ``slack`` (output setup) at 0.909 ns
     - passes: output setup +131.5 ps at SS at 1.1 GHz
   * - R62
     - Threshold swaps after routing could raise the SLVT share after it was counted, and faster cells could break
       hold at FF.
     - minor
     - Swaps after routing move cells between RVT and LVT only, the SLVT share is counted on the final netlist,
       and hold is timed after the swaps.
     - ``make signoff`` (SLVT share of the final netlist), sign-off ``slack``
     - passes: SLVT 0.92% of the routed netlist's cells; the ECO moves RVT cells to LVT only
   * - R63
     - The plan gave ``scan_in`` no budget at 1.1 GHz and did not say how ``scan_en`` is treated in the
       functional mode.
     - minor
     - ``scan_in`` of the ``clk`` chains keeps half a ``clk`` cycle (454.5 ps at 1.1 GHz), and ``scan_en`` is held
       at 0 by case analysis in the functional mode.
     - sign-off ``sdc`` and ``constrained`` in both configurations
     - passes: sign-off ``sdc`` and ``constrained`` in both configurations

Port clocks and grid landings
-----------------------------

The plan of release 2.1 was reviewed before design work. A first review of its draft found H1 to H7, and each
changed the plan before it was adopted. A second was worked from the requirements and the changed plan alone,
and found R64 to R69. The status column gives the result on release 2.1's layout, whose figures are in the
release 2.1 record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - H1
     - A draft put the port registers on leaves of their own. Every register already sits on a leaf, and the
       builder balances leaves only to its 30 ps target, so with up to 20 ps of routed error the ingress group
       (ungated ``regs.tiles_open``, ``regs.errors`` and ``regs.done`` near the clock entry, 533 gated registers
       at the west face) can spread to 50 ps, as release 2.0's trial f (39.9 ps) showed. The registers of both
       streams must sit in both windows (trial h, egress 33.0 ps).
     - serious
     - All registers of both stream groups and the clock gates in front of them hang under one branch, built
       alone to its own aim; leaf assignment alone is dropped.
     - ``make check-port-clocks`` on the final stage at both corners; the spread printed after the tree
     - passes: one branch of 90 pins; spread at most 8.2 ps at SS and 7.1 ps at FF on the final stage
   * - H2
     - An aim of 30 less 20 ps has no margin, and the 20 ps is per register, so one register 20 ps late beside
       one 5 ps early gives 35 ps. The draft reported the spread after routing, before the ECO and finishing
       stages that the check reads.
     - serious
     - Aim = bar less the range of the estimate-to-final difference over each group, less at least 5 ps; the
       spread is reported on the final stage.
     - the spread and the range of its change on the final stage, in the record
     - passes: aim 8 ps from a measured range of 16.2 ps; on release 2.1 the range was 4.4 and 8.6 ps at SS
   * - H3
     - With sign-off's reference in the flow, a floor taken from what is left is about 4 ps. Sign-off read
       1.8 ps worse than the flow beyond the reference gap (``scan_in[7]``) and the model 5.1 ps worse than
       flat timing, so an input left at +4 ps reads about +2.2 ps at sign-off and -1.4 ps in the model, and
       ``make check-handoff`` fails.
     - serious
     - The least hold at FF stays at least +4.2 ps at sign-off and +0.6 ps in the model; the floors come from
       those figures and the measured differences.
     - sign-off ``slack`` (hold at FF); ``make check-handoff``
     - passes: least hold at FF +11.9 ps by sign-off, least port slack +12.1 ps in the model at both grades
   * - H4
     - Balancing the groups makes early port registers (``regs.tiles_open`` at 277.9 ps against 317.8 ps)
       later, which takes hold from the paths that feed them; trials g and h of release 2.0 ended at +2.8 ps at
       FF, and the ECO mended internal paths only under 2 ps.
     - serious
     - The internal hold floor follows the same figure as the inputs' (6.0 ps).
     - sign-off ``slack`` (hold at FF)
     - passes: least internal hold at FF +12.4 ps by sign-off
   * - H5
     - The flow reads the constraints before any parasitics, so the port budgets' reference register is chosen
       on arrivals without wires, and the ECO keeps it after extraction. The gap is the missing wires, not the
       corner: a flow that only adds corners keeps it, and an input cut to a 4 ps floor reads about -13.6 ps at
       sign-off.
     - serious
     - The ECO's hold repair runs in a session of its own with SS, TT and FF libraries and the extracted wires
       read before the constraints, and prints its reference register and arrival.
     - ECO log and record; sign-off ``slack`` (hold)
     - passes: sign-off's reference and the ECO's arrive 0.1 ps apart at FF in the flow's timing (177.3 and 177.2 ps)
   * - H6
     - The draft's three spreads mixed layouts and corners.
     - minor
     - Both corners of the two layouts are quoted (29.6 and 26.8 ps as released, 39.9 and 36.8 ps with on-grid
       landings).
     - none needed
     - done
   * - H7
     - "110 to 71" compared a first route with a count after repair.
     - minor
     - After repair, 109 to 71 (first route 110 to 76).
     - none needed
     - done
   * - R64
     - The rule that a delay cell goes in only where setup has room can leave an endpoint under its floor with
       nothing to mend it: an internal endpoint at +3 ps with 40 ps of setup reads 1.2 ps at sign-off, and an
       input at +5 ps reads -1.9 ps in the model. The room was not stated against the cell's own delay or the
       grade, and 60 ps at 1.0 ns is -31 ps at 0.909 ns.
     - serious
     - The room is 60 ps of setup slack at SS at 0.909 ns, against about 30 ps for HB1xp67 at SS, which leaves
       more than the ingress paths' 6.5 ps. The ECO prints and counts every endpoint that it leaves, and the
       record lists them. The 5% gate for detailed routing is 45 ps at 0.909 ns.
     - ECO log; sign-off ``slack`` (hold at every corner); ``make check-handoff``
     - passes: no endpoint left for want of room on release 2.1, none on layout c
   * - R65
     - Landings at least width touch the via stacks that carry most of the block's own drop, with 0.25 mV left
       of its 3.5 mV share. A stack level that goes from several cuts to one doubles or triples its share.
     - serious
     - The static drop is measured on the routed layout of the changed grid at 1.1 GHz before the release
       runs, and the grid is kept only within the block's 0.5%.
     - sign-off ``ir`` at both grades
     - passes: 0.37% (2.56 mV) at 1.1 GHz, against 0.46% in release 2.0
   * - R66
     - The plan said the scan chains stay while the tree changes. Their order follows the tree, and without a
       new order release 2.0's first stitch failed shift hold on 1,903 links at FF.
     - minor
     - The chains keep count, lengths and clocks; their order is rebuilt along the new tree, as in every layout
       since release 1.1.
     - sign-off ``slack`` (shift mode at every corner); ``make scan-shift`` on the routed netlist
     - passes: shift mode in sign-off slack at every corner, shift simulation of all nine chains on the routed netlist
   * - R67
     - The floors rest on thin inputs: +4.2 ps is release 2.0's figure, not sign-off's bar (0 ps), the 1.8 ps
       comes from one input, and the input floor is only 0.5 ps above its derivation.
     - minor
     - The plan names +4.2 ps and +0.6 ps as release 2.0's figures kept as floors, and the record compares
       the ECO's hold at FF with sign-off's and the model's at every port of the new layout.
     - the record's per-port comparison; ``make check-handoff``
     - passes: ECO and sign-off within 0.5 ps at the least input (APB); model 0.3 ps under flat timing at the least port
   * - R68
     - The read-cycle check times paths that sign-off also times, and its 0 ps bar rests on the macro's
       typical-only view.
     - minor
     - The check gives the figures by macro, which sign-off's summary does not, and does not stand in for
       sign-off. The plan marks its figures as estimates on the typical view.
     - ``make check-read-cycle``; sign-off ``slack``
     - passes: least read slack +257.2 ps at 0.909 ns (bank 1 half 0), inputs at least +404.4 ps
   * - R69
     - The corner of the branch's aim was not stated, and the main tree balances the branch's root only to its
       own 30 ps target, so paths between the stream groups and their neighbours can see about 30 ps of skew at
       SS and 21 ps at FF, more than the 6.0 ps hold floor.
     - minor
     - The builder holds its estimate of the branch at the slow corner and the flow reports both corners. The
       neighbours' hold is mended by the ECO's floors and counted in the hold cells by class.
     - the final stage's spread at both corners; ``make hold-cells``; sign-off ``slack``
     - passes: 1,091 functional hold cells; least internal hold at FF +12.4 ps by sign-off

Word queue depth
----------------

Release 2.1's word queue held eight words, and the bench's replay case (each 29 row beats bring a word of eight
lines on one macro ahead of 14 beats of four rows) took 1,101 cycles a tile, with ``s_axis_tready`` low during row
beats (R70). Release 2.2's plan mends it with a queue of eleven words and derives the bounds in
Throughput and latency. That change was worked from the requirements and the changed plan alone, and the review
found R71 to R73. It found no fault in the bound of seven words in credit during row beats (a case reaches seven),
in the reorder slots, in the bound on the cycles of consecutive groups, or in the parity of the ring's two buses.
The status column gives the result on release 2.2's layout, whose figures are in the release 2.2 record in
``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R70
     - A word of two groups with four lines of one macro each brings eight cycles of G1 work at once. Row beats of
       four rows behind it bring a group a cycle, G1's whole rate, and the eight-word queue, with four words kept
       for the beats on their way, fills within about four beats. The ingress stops during row beats and never
       makes the cycles up: 1,101 cycles a tile against 1,034.
     - serious
     - The queue holds eleven words, which covers the seven words that can be in credit with at most four rows a
       beat. Its even and odd entries load from two buses, so that the datapath utilization stays within the
       target (48.4%).
     - bench run ``random25`` (``tile_cycles_replays`` at most 1,034)
     - passes: 1,033 cycles, ``s_axis_tready`` at 1 through the row beats
   * - R71
     - The new bound of 1,041 cycles a tile with replays lies above the 1,034 cycles of the 10% target. All rows
       in bank 0 half 0, a word of eight lines closed 15 beats before a tile's end and groups of three rows of one
       beat and one of the next after it keep G1 reading half 0 through the next tile's first writes, and the
       tile takes 1,038 cycles (9.6%).
     - serious
     - Only replaying reads in a tile's last row beats take a tile above 1,034, by at most seven cycles. The plan
       and the interface state the bound, and the README lists it beside the target. Letting the next tile's
       column writes go ahead of the earlier tile's reads would remove it, but it changes the replays and the
       latencies of the earlier tile's last positions, which the bench's reference model counts.
     - bench run ``random25``; the derivation in Throughput and latency
     - bound of 1,041 cycles (9.3%) stated; 1,038 the most reached
   * - R72
     - "At most seven words in credit" does not hold after a tile's last row beat: with seven full words in
       credit, the beat with ``tlast`` also closes a partial word, and the end marker follows.
     - minor
     - The plan counts the partial word and the marker, and states that the next tile's column beats keep at
       most two words in reserve, so nine words never stop them.
     - bench runs ``random25`` and ``workload``
     - done
   * - R73
     - The count of held edges included *F* + 2, at which G1 holds only the end marker, and the case in which the
       beat with ``tlast`` completes a full word and a partial one was not named.
     - minor
     - The plan counts the edges from *e* + 3 to *F* + 3 less *F* + 2 once *F* is *e* + 10 or later, and names
       both cases in which *F* is *e* + 10 without replays.
     - the derivation in Throughput and latency
     - done
