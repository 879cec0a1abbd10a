Release notes
=============

Release 2.2
-----------

Release 2.2 of the scg block is a new base layout (base revision 5, metal revision 1) of release 2.1, built at
commit b9bd31b with a word queue of eleven words in place of eight (``runs/release_2_2.rst``). It serves the same
two speed grades on one layout: 1.1 GHz (``scg_1g1``) and 1.0 GHz (``scg``). ``make signoff`` built it in a clean
clone and passed, with the whole sign-off runs ending in ``SIGNOFF PASS scg_1g1: 28 passed`` and ``SIGNOFF PASS
scg: 28 passed``, and the release runs on that build, at commit 577a250, ended in ``SIGNOFF PASS scg_1g1: 29
passed`` and ``SIGNOFF PASS scg: 29 passed``. The ports, the pins, the pin order, the outline, the registers,
``ID`` 0x5C470002, the constraints and the power goals are release 2.1's, and the abstract is the same file, byte
for byte. The changes:

- With ``ROB_DEPTH`` = 28, the egress always ready and at most four selected rows in each row beat,
  ``s_axis_tready`` stays 1 through the row beats of a tile when groups replay as well. Release 2.1 and earlier
  could drop it while a word of two replaying groups held the gather: the bench's replay case took 1,101 cycles a
  tile there and takes 1,033 now. A stream of such tiles takes at most 1,041 cycles a tile, and at most 1,034
  without replays in a tile's last row beats ("Interface of the scg block", Stream handshakes).
- Wherever the gather falls behind the row beats for other reasons, the ingress stops when three more words wait
  than in release 2.1. Function and the gather latency are release 2.1's.
- The word queue's even and odd entries load from two buses. Synthesis gives 50,056 cells and 13,977 flip-flops
  (49,922 and 12,875 in release 2.1), and the datapath utilization at placement is 48.4%.
- The scan chains hold 13,961 stages in nine chains (four of 1,735, four of 1,736 and one of 77), so scan patterns
  must be generated again from the hand-off's scan order. The placement, the clock tree, the hold cells (2,986) and
  the spare cells (63 groups, 693 cells) are new.
- Each grade's workload power at TT: 72.88 mW (21.84 mW of standard cells) at 1.1 GHz, 70.13 mW (19.95 mW) at
  1.0 GHz.

Known limits of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has a typical timing view only. Every path through a macro, the macros' power and the drop that it
  causes are estimates, and the read cycle's margin at 1.1 GHz (at least +240.1 ps) rests on that view.
- The power check takes its activity from a simulation without cell delays, so glitch power is left out.
- Scan does not reach the SRAMs or their clock gates, and a scan test loses the SRAMs' contents.
- The static drop is 0.47% (3.31 mV on VSS, at a macro clock tap) at 1.1 GHz, within the block's own share of 0.5%
  by 0.03 points (0.37% in release 2.1).
- Global routing ends with one edge over the capacity held back for detailed routing, with free tracks, in the
  band at (81.5, 97.5) um. Detailed routing is clean.
- A tile whose last row beats bring replaying groups can take up to 1,041 cycles, 9.3% above 460.8 Gb/s where the
  target asks for about 10%. The bound is derived in the design plan. The bench times one replay case (1,033
  cycles), and the most that a probe simulation outside the repository reached was 1,038 cycles.
- The word queue has no spare entry: with at most four rows a beat up to seven words can be in credit, and the
  credit check keeps four more for the beats on their way.
- Mutant 22 counts as a survivor in sign-off's check. Mutant 110 is set aside by sign-off's own rule where its
  analysis of it finishes, as in this release's whole sign-off runs, and counted as a survivor where the analysis
  ends without a result within its CPU limit, so its verdict depends on the machine. Each has a finished proof of
  the project's own (``make proofs``) that it changes no output. Mutant 109 needs 131,072 tiles, and the bench of
  its own that catches it does not count at a release.
- The timing models leave out the full adders' CON to SN arcs. On this layout the ingress inputs keep +49.8 ps of
  setup slack at SS at 1.1 GHz, above the 6.5 ps that the models may read too high.

Release 2.1
-----------

Release 2.1 of the scg block is a new base layout (base revision 4, metal revision 1) of release 2.0, built at
commit 74c2787 with release 2.0's RTL, function and cycle behaviour at every port (``runs/release_2_1.rst``).
It serves the same two speed grades on one layout: 1.1 GHz (``scg_1g1``) and 1.0 GHz (``scg``). ``make signoff``
built it in a clean clone and passed, with the whole sign-off runs ending in ``SIGNOFF PASS scg_1g1: 28 passed`` and ``SIGNOFF PASS scg: 28 passed``, and the
release runs on that build, at commit 209b9dc, ended in ``SIGNOFF PASS scg_1g1: 29 passed`` and
``SIGNOFF PASS scg: 29 passed``. The ports, the
pins, the pin order, the outline and the abstract are release 2.0's: the abstract is the same file, byte for byte,
with all 1,221 pins. The constraints, the scan chains' count and lengths, ``ID`` 0x5C470002 and the power goals
are release 2.0's. The changes:

- The registers of both stream groups (1,131) and the eleven clock gates in front of them hang on one branch of
  ``clk``, which the clock tree stage builds and balances on its own before the rest of the tree. Their spread on
  the routed block is at most 8.2 ps (29.6 ps in release 2.0), against the 30 ps that the integration
  notes promise, and the insertion at the port registers is at most 322.8 ps at SS and 192.1 ps
  at FF.
- The power grid's via stacks land on M3 and M4 on the routing tracks at least width. Global routing ends with
  two edges over the capacity held back for detailed routing (109 in release 2.0). The static drop is
  0.37% (2.56 mV) at 1.1 GHz.
- The hold repair times the routed block at SS, TT and FF with its extracted wires, so that it takes the inputs'
  clock reference from the same register as sign-off, and pads to 6.0 ps inside and 8.0 ps from the inputs in
  place of 2 ps and 20 ps. The least hold slack at FF is +11.9 ps (release 2.0: +4.2 ps), and the block holds
  3,180 hold cells, all delay cells (2,928 in release 2.0).
- The macros' clock advance at FF is 53.1 to 76.0 ps (release 2.0: 43.8 to 82.2 ps).
- Synthesis keeps each bank pair as a module, so the routed netlist's hierarchy names differ from release 2.0's.
  The placement, the clock tree, the hold cells, the spare cells (63 groups, 693 cells) and the scan order are new,
  so scan patterns must be generated again from the hand-off's scan order.
- Each grade's workload power at TT: 73.33 mW (22.28 mW of standard cells) at 1.1 GHz, 70.53 mW (20.36 mW) at 1.0 GHz.

Known limits of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has a typical timing view only. Every path through a macro, the macros' power and the drop that it
  causes are estimates, and the read cycle's margin at 1.1 GHz (at least +257.2 ps) rests on that view.
- The power check takes its activity from a simulation without cell delays, so glitch power is left out.
- Scan does not reach the SRAMs or their clock gates, and a scan test loses the SRAMs' contents.
- The clock tree and its gates draw 4.35 mW at 1.1 GHz, 0.65 mW more than in release 2.0, and the static drop's
  worst point is the branch's root buffer.
- Global routing ends with two edges over the capacity held back for detailed routing, both with free tracks:
  one on M6 over bank 3's east half at its east edge and one in bank 1's channel. Detailed routing is clean.
- Setup at 1.1 GHz is +42.1 ps at SS (release 2.0: +66.3 ps). The hold repair before routing pads the input
  paths against a reference register chosen without wires, and on the worst setup path two of those delay cells,
  135.5 ps together at SS, stand on ``s_axis_tuser[0]``'s way to ``ingress.row_bitmap[12]``.
- Mutants 22 and 33 count as survivors in sign-off's check. Mutant 110 is set aside by sign-off's own rule where
  its analysis of it finishes, as in this release's whole sign-off runs (control mutants 100%, 20 of 20; 95% in
  the release runs, where the design's own bench alone binds and mutant 109 survives), and counted as a
  survivor where the analysis ends without a result within its CPU limit, as on a clean rebuild of release 2.0's layout at
  commit 4562889 (95%, 19 of 20), so its verdict depends on the machine. Each of the three has a finished proof of the
  project's own (``make proofs``) that it changes no output. Mutant 109 needs 131,072 tiles, and the bench of its
  own that catches it does not count at a release.
- The timing models leave out the full adders' CON to SN arcs. On this layout the ingress inputs keep
  +42.1 ps of setup slack at SS at 1.1 GHz, above the 6.5 ps that the models may read too high.
- The tile time of at most 1,034 cycles is derived for row beats of at most four rows without replays. Replays
  can take a tile at 25% selectivity or less beyond it and stop the ingress during row beats, and no bound is
  stated for them ("Interface of the scg block", Stream handshakes), as in every release before.

Release 2.0
-----------

Release 2.0 of the scg block is a new base layout, closed at 1.1 GHz, built at commit 64a5eee with release 1.2's
function and cycle behaviour at every port (``runs/release_2_0.rst``). Parts of it serve two speed grades: at
1.1 GHz (``clk`` at 0.909 ns, configuration ``scg_1g1``) and at 1.0 GHz (``scg``). ``make signoff`` built it in a
clean clone and passed, with the whole sign-off runs ending in ``SIGNOFF PASS scg_1g1: 28 passed`` and ``SIGNOFF PASS scg: 28 passed``, and
the release runs on that build, at commit e69613c, ended in ``SIGNOFF PASS scg_1g1: 29 passed`` and
``SIGNOFF PASS scg: 29 passed``. The ports, the pins, the pin order, the outline and the abstract's pins are release 1.2's.
The changes:

- The hand-off carries each grade's constraints: ``scg_1g1_func.sdc`` and ``scg_1g1_shift.sdc`` for 1.1 GHz, and
  ``scg_func.sdc`` and ``scg_shift.sdc`` for 1.0 GHz. They differ only in ``clk``'s period and the bounds that
  follow it. One set of timing models serves both.
- ``ID`` reads 0x5C470002, as in release 1.2, and names the register interface from this release on. The hand-off
  manifest gives the layout's base and metal revision: base 3, metal 1.
- The RTL, the bench and the scan chain lengths are release 1.2's. The layout, the clock tree, the hold cells, the
  spare cells and the scan order are new, so scan patterns must be generated again from the hand-off's scan order.
- Each macro's clock gate is an ICGx5 in LVT, fed by a BUFx16f tap, and the macros' clock advance at FF is
  43.8 to 82.2 ps (release 1.1: 34.0 to 83.7 ps).
- No hold cell is a buffer (42 of 2,149 were in release 1.1).
- Each grade's workload power at TT: 72.46 mW (21.37 mW of standard cells) at 1.1 GHz, 69.74 mW (19.53 mW) at
  1.0 GHz.

Known limits of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has a typical timing view only. Every path through a macro, the macros' power and the drop that it
  causes are estimates, and the read cycle's margin at 1.1 GHz rests on that view.
- The power check takes its activity from a simulation without cell delays, so glitch power is left out.
- Scan does not reach the SRAMs or their clock gates, and a scan test loses the SRAMs' contents.
- Global routing ends with 109 edges over the capacity held back for detailed routing (87 in release 1.1), all
  with free tracks, across the power grid's strap columns beside the macros' pin edges. Detailed routing is clean.
- Mutants 22 and 33 count as survivors in sign-off's check, and each has a finished proof of the project's own
  (``make proofs``). Mutant 110 was set aside by sign-off's own rule in release 2.0's runs; a later rebuild of
  the same layout on another machine counted it as a survivor, with control mutants at 95% (19 of 20), since its
  verdict depends on whether sign-off's analysis of it ends within its CPU limit (see release 2.1). Mutant 109
  needs 131,072 tiles, and the bench of its own that catches it does not count at a release.
- The timing models leave out the full adders' CON to SN arcs. On this layout the ingress inputs keep
  +49.2 ps of setup slack at SS at 1.1 GHz, above the 6.5 ps that the models may read too high.
- The flow and sign-off take the inputs' clock reference from different registers, up to 16 ps apart at FF, so the
  flow pads input paths for hold to 20 ps at FF. The least hold slack is +4.2 ps at FF, on ``s_axis_tdata[366]``.
- The ingress port registers spread over 29.6 ps at SS, against the 30 ps that the integration notes promise. The
  clock tree does not know the port groups, and the flow does not hold the spread by itself.

Release 1.2
-----------

Release 1.2 of the scg block is release 1.1's routed layout changed in its metal and via layers alone, from its
spare cells, by the ECO stage of commit 14c6da6 (``runs/release_1_2.rst``, "Release 1.2: metal-only change").
``make signoff`` rebuilt release 1.1 byte for byte in a clean clone, applied the change and passed, with the
whole sign-off runs ending in ``SIGNOFF PASS scg_eco: 29 passed`` and ``SIGNOFF PASS scg: 29 passed``, and the
release run on that build, at commit 8c51360, ended in ``SIGNOFF PASS scg_eco: 30 passed``. The base
layers, the placement, the clock tree, the ports, the pins, the pin order and the outline are release 1.1's, and
the sign-off's frozen comparison holds them so. The hand-off views keep release 1.1's abstract and pin order.
The changes:

- ``STATUS`` bit 2 ``done``: sticky, set by a tile's last egress beat, cleared by ``CMD`` bit 2 and ``rst_n``.
- ``ID`` reads 0x5C470002, whose low byte is the revision of the metal masks.
- Scan chain 0 holds 1,598 flip-flops (1,597 before), so scan patterns must be generated again from the hand-off's
  scan order.
- Eight spare cells of groups g025 and g024 are used, and 641 remain. The masks M2 to M5 and V1 to V4 change.

Known limits of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Every known limit of release 1.1 below stands, the open global routing target among them.
- The old driver of ``apb.read_data[1]``, an AO32, stays in place with no load.
- The tests of ``done`` against a clear or a snapshot in the same cycle rest on the error bits, which share the
  clear and the snapshot: they check that ``done`` and ``err_early`` agree at every offset of a sweep. No test lands
  a clear exactly on a faulty beat by itself.
- The scan link from the new flip-flop into ``gather.g_replays[8]`` is now the block's tightest hold path at FF,
  +6.3 ps after the 8 ps uncertainty (+11.7 ps was the worst in release 1.1).

Release 1.1
-----------

Release 1.1 of the scg block is the routed layout of commit 05fedb8. ``make signoff`` rebuilt it from a clean
clone and passed, with its whole sign-off run ending in ``SIGNOFF PASS scg: 28 passed``, and the release run on
that build ended in ``SIGNOFF PASS scg: 29 passed`` (``runs/release_1_1.rst``). It has the function, the ports, the outline and the hand-off
files of release 1.0, and these changes:

- Each SRAM is clocked through a clock gate of its own, only in the cycles that read or write it, and holds its
  address while idle. Workload power fell from 85.2 to 69.6 mW, and the standard cells' share from 22.2 to
  19.4 mW.
- More register groups are gated (96.4% of the registers, from 92.7%), the flip-flops are RVT, the clock tree's
  buffers are sized by load, and each row's codes are written into the reorder buffer from G2, which leaves out
  512 registers. The gather latency stays 7 cycles and a tile 1,025 cycles.
- 649 spare cells in 59 groups stand over the block for metal-only changes ("Integration notes", Spare cells).
- Hold repair takes delay cells, and every hold cell on a macro input stands in its channel. The block holds
  2,149 hold cells, from 2,871, and 2,107 of them are delay cells.
- The core M5 straps stand on the track grid. The drop is 0.41% (2.84 mV).
- The timing models' setup error on ``s_axis_tuser`` is 6.5 ps at SS, and the rest agree within 1 ps.

Known limits of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has a typical timing view only. Every path through a macro, the macros' power and the drop that it
  causes are estimates. Sign-off adds 5 mW to each macro's own power by its own rule, which the gated clocks do
  not change.
- The power check takes its activity from a simulation without cell delays, so glitch power is left out.
- Scan does not reach the SRAMs or their clock gates, and a scan test loses the SRAMs' contents. The product test
  must write and read each macro (design review R32).
- Global routing ends with 87 edges over the capacity held back for detailed routing, all with free tracks, at the
  mouths of the north channels. Detailed routing is clean.
- Mutants 22 and 33 count as survivors in sign-off's check, and 110 in control logic survives in some runs and is
  set aside by sign-off's own rule in others. No input sequence exposes them, and each has a finished proof of the project's own (``make proofs``). Mutant 109 needs 131,072 tiles, and
  the bench of its own that catches it does not count at a release.
- The timing models leave out the full adders' CON to SN arcs, as in release 1.0.
- Hold repair behind the clock tree put in 41 buffers although buffers were barred while it ran, so 42 of the
  2,149 hold cells are buffers rather than delay cells.

Release 1.0
-----------

Release 1.0 of the scg block is the routed layout of commit 7f8662d. ``make signoff`` rebuilt it from a clean
clone and passed, and the release run ``signoff run signoff/scg.toml --release`` on that build ended in ``SIGNOFF
PASS scg: 29 passed``. The RTL is frozen
at commit 6478967, apart from assertions that no netlist contains, and the outline at the 220 x 220 um box.
``runs/release.rst`` records the run.

Contents of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` builds the hand-off folder ``build/handoff/`` from a checkout, and ``make signoff`` builds it and
checks each view against the layout. ``MANIFEST`` in the folder gives every file with its size and SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Content
   * - ``scg.gds``
     - Routed block, with the SRAM macros as abstracts
   * - ``scg.lef``
     - Abstract with the L outline, pins and obstructions
   * - ``scg_func_{slow,typical,fast}.lib``, ``scg_shift_{slow,typical,fast}.lib``
     - Timing models of each mode at SS, TT and FF
   * - ``scg.v``
     - Routed netlist with the scan chains stitched
   * - ``scg_{slow,typical,fast}.spef``
     - Extracted parasitics of each corner
   * - ``scg_func.sdc``, ``scg_shift.sdc``
     - Constraints of each mode, standing alone
   * - ``pin_order.txt``, ``scan_chains.txt``
     - Pin order, and the order of the nine scan chains
   * - ``tech.tcl``, ``tech.mk``
     - Technology set-up generated from the installed kit

Known limits of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The SRAM has a typical timing view only. Every path through a macro, the macros' power and the drop that it
  causes are estimates, with a 10% derate on the macros at every corner.
- The timing models leave out the full adders' CON to SN arcs, which makes them read the setup of
  ``s_axis_tuser[3]`` and ``[8]`` to ``[16]`` up to 6.2 ps too high at SS. Their lumped clock pin moves
  other figures by 3 to 6 ps, and at FF they read the ingress input hold at 6.9 ps where the flat block
  gives 12.1 ps ("Integration notes", Hand-off views).
- Sign-off's DRC ran on 97 of 484 of the die's windows, as it draws them, and its equivalence rests on random
  cycles for one of 41,871 compare points (``ingress.survivors[1]``).
- Mutants 22 and 31 count as survivors in sign-off's check, and 104 as well at a release. No input sequence exposes them, and each has a
  finished proof of the project's own (``make proofs``). Mutant 104 needs 131,072 tiles, and the bench of its own
  that catches it does not count at a release.
- 213 of the 320 hold cells on macro inputs stand outside their channel, since repair adds them after the
  channel regions take their members (design review R24). Their wires cost no slack that sign-off sees.
