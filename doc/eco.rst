Release 1.2: metal-only change
==============================

Release 1.2 is the routed layout of release 1.1 with two register changes made in the metal and via layers alone.
``STATUS`` bit 2 ``done`` becomes a sticky tile-end flag, and ``ID`` reads 0x5C470002, whose low byte is the
revision of the metal masks. The interface description gives the function. This note gives how the change is
built from the spare cells that release 1.1 placed, how it is checked, and what it costs.

This note describes the repository as it stood for release 1.2, up to commit 8a8eda8. Release 2.0 folded the two
patches into ``rtl/`` and ``tb/`` and removed the change's stage (``eco/``, ``mk/eco.mk``, ``mk/masks.mk``), its
sign-off configuration and its base hash check from main, since they apply to release 1.1's database only. The
files, targets and paths named below are those of commit 8a8eda8, where ``make signoff`` still rebuilds release
1.2 (README, the rebuild of earlier releases).

The frozen design
-----------------

Release 1.1's RTL, testbench, constraints and flow scripts stay as they are, so ``make`` still rebuilds its routed
database. That database is the start of the change. ``make eco-base-check`` compares the SHA-256 of its DEF with
the one recorded in ``eco/base_def.sha256`` and stops the change where they differ. The flow reproduces the
database byte for byte with ``THREADS=8``, the thread count that the record was made with.

The RTL and the testbench change through patches, which ``make eco-src`` applies to a copy in ``build/eco/src``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Patch
     - Change
   * - ``eco/tb.patch``
     - The reference model gains ``done`` and the new ``ID``. The testbench takes its expected ``STATUS`` values
       from the model and gains the tests of ``done`` and ``ID``.
   * - ``eco/rtl.patch``
     - ``scg_regs`` gains the register ``done``, set by the tile-end event and cleared with the sticky error bits,
       and puts it in bit 2 of the ``STATUS`` snapshot. ``scg_apb`` gets the new ``ID``.

The synthesized netlist of the patched copy (``make eco-synth``) is the functional reference of the changed
layout. The layout is never synthesized again.

The change on the spare cells
-----------------------------

Each spare group holds an SDFH flip-flop, two NAND2, two NOR2, two INV, a BUF, an AO22 and an OA21, all RVT, with
every input on the group's tie-low cell. ``eco/spare_eco.tcl`` finds the registers that the change joins by their
names, finds the nets that it taps by query from those registers, and takes the nearest group whose needed
members are still free. Two groups are used:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Spare cell
     - Cell
     - Function
   * - ``spare_g025_sdff_0``
     - SDFHx1
     - Holds ``done``. Its QN gives NOT ``done``.
   * - ``spare_g025_inv_0``
     - INVx1
     - ``done`` from QN.
   * - ``spare_g025_oa21_0``
     - OA21x2
     - Next state: (``done`` OR tile-end event) AND clear_n. The event is the AND of ``egress.out_valid``,
       ``egress.out_last`` and ``m_axis_tready`` that also counts ``TILES``. clear_n is the net that the sticky
       error bits take, low in reset and on a write of 1 to ``CMD`` bit 2, so a clear wins over a set.
   * - ``spare_g025_nor2_0``
     - NOR2x1
     - (index is ``STATUS``) AND ``done``, from the existing NOT-``STATUS`` decode and QN.
   * - ``spare_g025_ao22_0``
     - AO22x1
     - Snapshot bit 2: the old D OR (``armed`` AND the NOR2's output).
   * - ``spare_g024_oa21_0``
     - OA21x2
     - ``apb.read_data[0]``: the old D kept only for a capture or a ``SCRATCH`` read, so ``ID`` bit 0 reads 0.
   * - ``spare_g024_ao22_0``
     - AO22x1
     - With the NOR2 below, bit 0's old form applied to bit 1: capture AND NOT response bit 1, OR NOT
       ``SCRATCH`` bit 1 AND scratch select.
   * - ``spare_g024_nor2_0``
     - NOR2x1
     - ``apb.read_data[1]``: NOT (the AO22's output OR "idle or reset"), so ``ID`` bit 1 reads 1.

The functions follow the patched netlist's cones. Synthesis of the patched RTL gives ``regs.done`` an OA21 of
``done``, the event's AND3 and the sticky bits' clear, ORs ``done`` into snapshot bit 2 under the ``STATUS``
decode and ``armed``, and gives ``apb.read_data[0]`` the form that bit 1 had (capture AND response, OR scratch
select AND ``SCRATCH``) and ``apb.read_data[1]`` the form that bit 0 had. The spare gates build the same functions
on the existing nets, each AO22 with both inputs of a pair on one net where it serves as a two-input term.

The old drivers of the three changed D pins stay in place. Two of them feed the new gates, and the AO32 that drove
``apb.read_data[1]`` is left without a load. No cell is added, removed, moved or resized.

.. figure:: eco_change.png

   The change around the two groups, g024 on the left and g025 on the right, from the clean build of release
   1.2: the 25 changed nets (whole, with the wiring that the branched nets keep) and the eight used spare cells
   highlighted. ``make eco-picture`` writes it (``eco/eco_picture.tcl``), scaled down here.

The flip-flop is clocked from the leaf of an ungated ``clk`` register that takes the same event, found by query
(``regs.tiles_carry``, leaf ``clknet_leaf_77_clk``), so it is an egress port register on a leaf of the port
registers' clock spread. Its scan enable comes from the same register's scan enable net. It is stitched into the
link of a 1,597-stage ``clk`` chain that it lengthens least (chain 0, between ``gather.g_replays[0]`` and
``gather.g_replays[8]``), so that chain grows to 1,598 and the longest chain stays 1,598. The ``apb_pclk`` chain
is not touched. The scan order in the hand-off views is written from the changed chains.

Routing
-------

The change touches 25 nets: the 8 new nets, the 15 nets that gain or lose a pin, and the two groups' tie nets.
The router would move neighbouring wires and the clock trunks if it were given the whole layout, so
``eco/eco_route.tcl`` works in a session of its own in which every other net's wiring is turned into special
wiring, which the router treats as fixed metal. Of the 25 nets, 7 keep their wiring and get a branch: the clock
leaf, and the nets whose wiring reaches above M3 and that only gain pins (the scan enable, the tile-end event,
the sticky clear, and the capture, scratch select and "idle or reset" terms of the APB read). Their wiring is held
too, and each new pin is routed to the net's old pin nearest to it, on a net of its own for the session. The
other 18 nets (new nets, nets that lose a pin, and nets that lie on M1 to M3 alone) are routed again whole, since
M1 to M3 and their vias change in any case where a pin is joined. ``eco/splice_def.tcl`` then puts the routed
wiring into the edited DEF, each branch appended to its net's old wiring, and ``eco/eco_finish.tcl`` reads it to
write the final database, netlist and timing report. Fill cells stay, and no metal fill is added.

In the routing session a branch meets its net's held wiring at the old pin, which belongs to the branch there, so
the router marks a short and a minimum area between the two. Those markers are passed by name, since the two are
one net in the layout. Every other marker stops the stage, and sign-off's DRC and LVS judge the joined layout.

Checks
------

``signoff/scg_eco.toml`` judges the changed layout with release 1.1's limits under the ECO's name. Its
``[frozen]`` table compares the layout with release 1.1's DEF: ports, base layers, placement, clock tree, pins,
pin order and outline must not change, nor the power-only layers above M7 and the vias onto them. Only the spare
flip-flop is excepted, since its clock pin joins the clock tree. Goals hold the frozen figures: no cell added,
removed, resized or moved, and no more than the 25 changed nets rerouted. ``equiv`` compares the layout's
netlist with the patched RTL's synthesis, ``rtl`` with the patched RTL, and the gate-level simulation measures
the gather latency on the changed netlist.

``make eco-checks`` runs the project's own checks on the changed netlist as on release 1.1's: the scan shift
through all nine chains, the four-state check, the equivalence with the patched RTL, port clocks, hold cells, the
floorplan check, the hand-off views and their checks, and the mask comparison. ``scripts/mask_diff.py`` compares
the two GDS files layer by layer and lists the masks that the change needs, and fails if a base layer differs.

Cost
----

The figures come from the whole sign-off runs of both releases in one ``make signoff`` (``runs/release_1_2.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Masks changed
     - none
     - M2 to M5, V1 to V4
   * - Spare cells left
     - 649
     - 641
   * - Wire length
     - 632,592 um
     - 632,843 um
   * - Setup slack at SS
     - +62.1 ps
     - +62.5 ps
   * - Hold slack at FF
     - +11.7 ps
     - +6.3 ps
   * - Workload power at TT
     - 69.58 mW
     - 69.58 mW

M2 to M4 with V1 to V3 carry the new wiring. M5 and V4 change because the old D net of snapshot bit 2, which loses
its flip-flop pin and is routed again, ran on M5. The worst hold path is now the scan link from the new flip-flop
into ``gather.g_replays[8]``, which meets without the group's spare buffer.
