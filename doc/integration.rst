Integration notes
=================

The scg block is delivered as a hardened, routed block with an L-shaped outline, to be placed beside the
scan-filter block, which takes the northeast quarter of its bounding box. This page gives what you need to place,
power, clock, time and test it in the chip. Its ports and registers are specified in "Interface of the scg block".
Figures name the run record in ``runs/`` that measured them.

Placement
---------

The LEF abstract gives the bounding box, 220 x 220 um, as its size, with the origin at the south-west corner. Its
obstructions cover only the L on every layer from M1 to M9, so the quarter with x and y above 110 um is free for
the neighbouring block. Your placer must allow that block inside the scg block's bounding box. Place the scan-filter
block with its south-west corner at (110, 110) um in the scg block's frame, or further out. The scg block keeps a
1 um keep-out along the notch, and its grid stops at the notch edge, so the two blocks may abut there.

You may place the block unturned or mirrored, which moves the neighbour's quarter to the mirrored corner, but
never turned by a quarter, since its macros' M4 pins and supply stripes must keep their direction.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Edge
     - Ports
     - Layers
   * - West, 87.5 to 132.5 um, between banks 2 and 0
     - ingress stream, ordered by lane
     - M4, M6
   * - East face of the lower leg, 12 to 106 um
     - egress stream, ordered by row
     - M4, M6
   * - South, 110 to 150 um, east of bank 3
     - APB, scan, ``clk``, ``rst_n``
     - M5, M7

The pin order is ``pin_order.txt`` in the hand-off, the same file that the block's flow reads. The block routes
signals on M1 to M7 and uses M8 and M9 for its power grid only, so the chip routes no signal across it.

Power
-----

``VDD`` and ``VSS`` are pins on the block's vertical M9 straps, 1.6 um wide every 10.8 um, where the chip's grid
lands. The specification's limit is a static drop of 2% per rail (14 mV at 0.7 V). Because the drops of the two
levels add, the block takes at most 0.5% (3.5 mV) from its M9 pins to any cell, and the chip's grid gets 1.5%
(10.5 mV) down to those pins. With 64 slices on the chip each slice draws its own current through its own pins,
so the share does not change with the slice count. Release 2.2 measured 0.47% (3.31 mV) at 1.1 GHz and 0.43%
(3.02 mV) at 1.0 GHz with every M9 pin taken as a source, with the worst point on ``VSS`` at a macro clock gate's
tap (``runs/release_2_2.rst``; release 2.1: 0.37% and 0.33%).

The block draws 72.9 mW at 1.1 GHz and 70.1 mW at 1.0 GHz in the workload of the bench at TT (release 2.2): 51.0 mW
and 50.2 mW in the eight SRAMs, of which sign-off's power check and its drop analysis take 5 mW each by their own
rule, and 21.8 mW and 20.0 mW in the standard cells. Each SRAM is
clocked only in the cycles in which it is read or written, about 40% of the workload's cycles, so its clock pin
takes 1.09 mW rather than 2.69 mW. The SRAMs' current therefore follows the gather's load and peaks when the
gather runs at its full rate.

Clocks
------

The block comes in two speed grades cut from one layout: ``clk`` runs at 1.1 GHz (0.909 ns) in the 1.1 GHz grade
and at 1.0 GHz in the 1.0 GHz grade. Their constraints differ only in ``clk``'s period, and the hand-off carries
each grade's constraints. ``apb_pclk`` runs at 100 MHz, asynchronous to ``clk``, in both. The block
generates no clock of its own, and every crossing between the two clocks is inside it, so you may treat the two
clocks as asynchronous at the chip level. In the shift mode both clocks run at 10 ns.

The block's clock tree reaches the port registers within a budget that your clock plan can rely on: an insertion
delay of at most 350 ps at SS and 250 ps at FF from the clock pin, spread over at most 30 ps within the ingress,
the egress and the APB registers. ``make check-port-clocks`` holds the routed block to it. The registers of both
stream groups hang on a branch of the tree that is balanced on its own to 8 ps before the rest of the tree is
built around it. Release 2.2 measured 321.3 ps at SS and 189.1 ps at FF, with a spread of at most 7.9 ps, in the
ingress group at SS (``runs/release_2_2.rst``). The timing models carry the insertion in their arcs.

Each SRAM's clock passes its own clock gate, which stands at the macro's clock pin and is fed from a net near the
root of the tree, so that the macro's edge comes 59.2 to 77.8 ps ahead of its input registers at FF. 140 clock gates
in all carry 96.6% of the registers, so the clock tree's load, and the current it draws, follow the traffic.

Resets
------

``rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released through synchronizers inside
the block. Each acts on its own domain ("Interface of the scg block", Resets), so you may assert and release them
in any order. A domain leaves reset through a two-flop synchronizer, so its clock must run when its reset is
released. ``clk`` must also run until three ``apb_pclk`` cycles after ``rst_n`` falls, and until every access to a
main-domain register begun by then has completed, since such an access waits for the main domain's answer. Reset the
consumer of the egress stream with ``rst_n``, because a tile that the reset cuts off has no ``tlast``. The producer
of the ingress stream needs no reset, because the block drops row beats after a reset until a ``tlast`` has passed
and then waits for a column beat. An APB access to a main-domain register while ``rst_n`` is low completes with
``apb_pslverr`` = 1: at once, whether ``clk`` runs or not, if its setup phase ends three ``apb_pclk`` cycles or more
after the fall, and otherwise once ``clk`` has run as above.

Port timing
-----------

The budgets are the part of the cycle that the chip may use outside the block. They are the same absolute times
at both grades, so the block's own share is 91 ps shorter at 1.1 GHz. Setup uncertainty is 30 ps and hold
uncertainty 8 ps on every clock. The hand-off constraints give each budget as a number against the clock, taken
at the register clock pin nearest the mean arrival at the block's registers, so read them with the block's
netlist and SPEF or with its timing model.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - Ports
     - Mode
     - Outside the block
     - Inside the block
   * - ``s_axis_*`` inputs
     - ``func``
     - 400 ps input delay
     - 479 ps (1.1 GHz) or 570 ps (1.0 GHz) from pin to register
   * - ``s_axis_tready`` output
     - ``func``
     - 400 ps output delay
     - 479 ps or 570 ps from clock pin to output pin
   * - ``m_axis_*`` outputs
     - ``func``
     - 450 ps output delay
     - 429 ps or 520 ps from clock pin to output pin
   * - ``m_axis_tready`` input
     - ``func``
     - 450 ps input delay
     - 429 ps or 520 ps from pin to register
   * - ``scan_in`` inputs
     - ``func``
     - half a ``clk`` cycle, 454.5 ps or 500 ps
     - 424.5 ps or 470 ps from pin to register
   * - ``apb_*`` inputs and outputs
     - ``func``
     - 4.5 ns each way
     - 5.47 ns
   * - every timed port
     - ``shift``
     - 4.5 ns each way
     - 5.47 ns

``s_axis_tready`` is driven from a register only. The specification's limits budget the ingress inputs and the
egress outputs, so the two ready ports take their stream's budget in the other direction, and ``scan_in`` keeps a
functional budget because the scan flip-flops keep their scan-input checks. Every minimum delay is 0, which the
block meets with its own hold cells on the input paths.

Scan
----

The block has nine chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 shift on ``clk`` and chain 8 on
``apb_pclk``. In release 2.2 chains 0, 2, 4 and 6 hold 1,735 flip-flops, chains 1, 3, 5 and 7 hold 1,736, and
chain 8 holds 77 (``scan_chains.txt`` in the hand-off gives the order, from ``scan_in`` on). The order follows each
layout's clock tree, so patterns must be generated again from each release's scan order. To shift, hold both resets high, set ``scan_en`` to 1 and run both clocks at 10 ns. Clock gates
pass the clock while ``scan_en`` is 1. A load takes 1,736 cycles, 17.36 us at 100 MHz. Every stage is
a flip-flop with an inverting scan output, so a bit arrives at ``scan_out`` inverted once for each stage it passed.
Synchronizer and reset synchronizer flip-flops are on no chain, so keep both resets high through capture as well.
``scan_out`` reads 0 while ``scan_en`` is 0.

Scan does not reach the SRAMs or their clock gates. Each macro's clock gate is open while ``scan_en`` is 1, so the
macros are clocked on every shift edge with enables from the shifted registers, and their contents are lost in a
scan test. A gate stuck closed passes every scan pattern, so the product test must write and read each macro in
the functional mode (design review R32).

Spare cells
-----------

The block holds 63 groups of spare cells for a metal-only change after tape-out, 693 cells and 72.6 um2 in all,
1.24% of its 55,968 cells (release 2.2, ``runs/release_2_2.rst``). Each group holds two NAND2x1, two NOR2x1, two
INVx1, a BUFx2, an AO22x1, an OA21x2 and an SDFHx1, all RVT, with every input on the group's own TIELOx1 and every
output open. The flip-flop's clock is tied low too, so it is no sink of the clock tree and on no scan chain. 39
groups stand on a grid over the standard-cell area at a pitch of 21.1 um, 8 along the datapath band between the
banks, and 4 along each bank's channel. The cells are named ``spare_gNNN_KIND_N`` and the tie net
``spare_gNNN_tie``, so a script finds a group by name and its cells by kind. They are held from repair in the
block's flow, so a change must lift that hold on the cells it uses. They are in the netlist, the GDS, the LEF's
obstructions and every figure of the block, and they pass equivalence and LVS as they stand.

Release 1.2 uses eight cells of two groups, g025 and g024, for ``STATUS`` ``done`` and the new ``ID``
("Release 1.2: metal-only change"). Its flip-flop is clocked from a ``clk`` leaf and is on scan chain 0. The other
57 groups and the unused cells of the two are left as they were, 641 cells in all.

Hand-off views
--------------

``make handoff`` builds ``build/handoff/`` from the routed block. ``MANIFEST`` lists each file with its size and
SHA-256, and the commit that built it. The views are built, not committed.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - View
     - File
     - Notes
   * - Layout
     - ``scg.gds``
     - Routed block, the SRAM macros as abstracts (the kit has no layout of them)
   * - Abstract
     - ``scg.lef``
     - L outline as above, pins and obstructions
   * - Timing models
     - ``scg_func_slow.lib`` and the other five
     - Each mode (``func``, ``shift``) at SS (0.63 V, 100 C), TT and FF. A model holds no period, so one set
       serves both grades.
   * - Netlist
     - ``scg.v``
     - Routed netlist with the scan chains stitched
   * - Parasitics
     - ``scg_slow.spef``, ``scg_typical.spef``, ``scg_fast.spef``
     - One per corner. The kit has one set of extraction rules, so the three hold the same extraction.
   * - Constraints
     - ``scg_1g1_func.sdc``, ``scg_1g1_shift.sdc`` (1.1 GHz), ``scg_func.sdc``, ``scg_shift.sdc`` (1.0 GHz)
     - Each grade's and mode's constraints with every budget as a number and no file sourced
   * - Pin order, scan order
     - ``pin_order.txt``, ``scan_chains.txt``
     - The flow's pin order, and the chains along the clock tree
   * - Technology set-up
     - ``tech.tcl``, ``tech.mk``
     - Generated from the installed kit, with released shapes only, and failing on the withdrawn macro

Each timing model is written in a session with its own corner loaded, from constraints without the ports'
driving cells, so its arcs leave out the driver and you add your real one. The models carry the block's clock tree
inside their check and clock-to-output arcs, with the block's 5% on-chip variation already applied, so do not
derate them again. A derate on the instance does not reach those arcs.

``make check-handoff`` compares each view with the layout it comes from, with each grade's constraints, by
interface and by port bus. On the release 2.2 layout the models agree with flat timing of the routed block within
6.1 ps at SS and FF (5.9 ps on release 2.1's), and show no negative slack at any port at either grade; the least
port slack is +10.2 ps in the model and +10.3 ps in flat timing, APB input hold at FF. One limit is known:

- The model writer leaves out the full adders' arcs from CON to SN, which the block's flat timing follows. On the
  ``s_axis_tuser`` inputs the model therefore reads input setup too high, by 4.1 ps at SS on the release 2.2
  layout, 3.4 ps on release 2.1's, 1.3 ps on release 2.0's and up to 6.5 ps on release 1.1's. Keep 6.5 ps more
  setup margin on those inputs.

The model's ``clk`` pin is a lumped load, so your clock reaches it a few ps later than it reaches the flat
netlist. On the release 1.0 layout that moved input setup and output hold 3 to 4 ps and input hold and output setup
4 to 6 ps. On the release 1.1 layout every figure but the one above agreed within 1 ps, on the release 2.0
layout the largest difference is 6.2 ps at SS and 5.5 ps at FF, on the release 2.1 layout 5.9 ps at SS and
5.0 ps at FF, and on the release 2.2 layout 6.1 ps at SS and 5.2 ps at FF.

The SRAM has only a typical timing view, which every corner uses with a 10% derate. Every path through a macro,
in the block's timing and in its models, and the macros' share of the power and the drop, are therefore estimates.
