Integration notes
=================

The scg block is delivered as a hardened, routed block with an L-shaped outline, ready to place beside the
scan-filter block, which takes the northeast quarter of its bounding box. This page lists what you need to place,
power, clock, time and test it in the chip. Its ports and registers are specified in "Interface of the scg block".

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz in the functional mode and ``apb_pclk`` at 100 MHz, asynchronous to it. The block
generates no clock of its own, and every crossing between the two clocks is inside it, so you may treat the two
clocks as asynchronous at the chip level.

``rst_n`` and ``apb_presetn`` are active low, asserted asynchronously and released through synchronizers inside
the block. Each acts on its own domain, as "Interface of the scg block", Resets states. You must reset the
consumer of the egress stream with ``rst_n``, because a tile that the reset cuts off has no ``tlast``. The
producer of the ingress stream needs no reset, because the block drops row beats after a reset until a
``tlast`` has passed and then waits for a column beat.

Outline and pins
----------------

The LEF abstract gives the bounding box, 220 x 220 um, as its size.
Its obstructions cover only the L, so the northeast quarter is free on every layer for the neighbouring block.
Your placer must allow that block inside the scg block's bounding box. The block keeps a 1 um keep-out along the
notch, and its grid stops at the notch edge.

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

The pin order is the committed file ``flow/pin_order.txt``, which the block's flow reads and which is delivered
with the views. The block routes signals on M1 to M7 and uses M8 and M9 for its power grid only, so the chip
routes no signal across it.

Power
-----

``VDD`` and ``VSS`` are pins on the block's vertical M9 straps, where the chip's grid lands. The limit is a static
drop of 2% per rail (14 mV at 0.7 V), and because the drops of the two levels add, it is divided between them. The
block is designed to take at most 0.5% (3.5 mV) from its M9 pins to any cell, which leaves 1.5% (10.5 mV) for the
chip's grid down to those pins. The block's own drop measured 0.69% (4.9 mV) in the whole sign-off run of
``runs/final_signoff.rst``, more than the 0.5% share, and within the 2% of the specification's limit. The block is
estimated at about 70 mW (100 mA at 0.7 V), of which the eight SRAMs draw 40 mW at the full gather rate.

Hand-off views
--------------

``make views`` builds the views from the routed block and writes them to ``build/flow/views/``. They are built, not
committed, so you get them from a checkout with ``make layout``.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - View
     - File
     - Notes
   * - Layout
     - ``build/flow/6_final.gds``
     - Routed block, the SRAM macros as black boxes (the kit has no layout of them)
   * - Abstract
     - ``scg.lef``
     - L outline as above, pins and obstructions
   * - Timing model
     - ``scg_slow.lib``, ``scg_typical.lib``, ``scg_fast.lib``
     - One Liberty file per corner, SS (0.63 V, 100 C) for setup and FF for hold
   * - Netlist
     - ``scg.v``
     - Routed netlist with scan stitched
   * - Parasitics
     - ``scg.spef``
     - Extracted from the routed block
   * - Constraints
     - ``scg.sdc``
     - The block's constraints as the views were written; the modes' own files are ``constraints/scg_func.sdc`` and ``constraints/scg_shift.sdc``
   * - Pin order
     - ``flow/pin_order.txt``
     - The committed pin order that the flow reads

Each Liberty file is written in a session with its own corner loaded, from constraints without the ports' driving
cells, so its arcs leave out the driver and you add your real one. The SRAM has only a typical timing view, so
the block's arcs through it carry its 10% derate and are estimates.

Port timing
-----------

Every port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF load. The budgets are the part of the cycle
that the chip may use outside the block. Setup uncertainty is 30 ps and hold uncertainty 8 ps on every clock.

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
     - 570 ps from pin to register
   * - ``s_axis_tready`` output
     - ``func``
     - 400 ps output delay
     - 570 ps from clock pin to output pin
   * - ``m_axis_*`` outputs
     - ``func``
     - 450 ps output delay
     - 520 ps from clock pin to output pin
   * - ``m_axis_tready`` input
     - ``func``
     - 450 ps input delay
     - 520 ps from pin to register
   * - ``scan_in`` inputs
     - ``func``
     - 500 ps input delay
     - 470 ps from pin to register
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
functional budget because the scan flip-flops keep their scan-input checks. The block's clock tree reaches the port registers within a budget that the chip's clock plan can rely on: an
insertion delay of at most 350 ps at SS and 250 ps at FF, spread over at most 30 ps within the ingress, the egress
and the APB registers. ``make check-port-clocks`` holds the routed block to it. The routed layout of the last run
measured 303 ps at SS and 183 ps at FF, with a spread of 22 ps at the ingress (``runs/final_signoff.rst``). The
Liberty view carries the insertion in its arcs.

Scan
----

The block has nine chains, ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 7 shift on ``clk`` and chain 8 on
``apb_pclk``. To shift, hold both resets high, set ``scan_en`` to 1 and run both clocks at 10 ns. Clock gates
pass the clock while ``scan_en`` is 1. Synchronizer and reset synchronizer flip-flops are on no chain, so keep
both resets high through capture as well. ``scan_out`` reads 0 while ``scan_en`` is 0. The chain lengths are not
yet measured (stitching after the first global placement), and chains 0 to 7 are estimated at about 1,170
flip-flops each, about 11.7 us a load at 100 MHz.
