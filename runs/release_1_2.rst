Release 1.2: metal-only change from the spare cells
===================================================

Release 1.2 adds ``STATUS`` bit 2 ``done`` and raises ``ID`` to 0x5C470002 on release 1.1's routed database,
with eight of its spare cells and new wiring on M2 to M5 alone. This record gives the runs that built and judged
it, what failed on the way, and the figures before and after. "Release 1.2: metal-only change" gives the method.

The base
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 14c6da6, with an empty ``build/``,
rebuilt release 1.1 from the unchanged sources. Its ``6_final.def`` has the SHA-256 ``efd9748c27ad3a95...`` of
the release 1.1 build, recorded in ``eco/base_def.sha256``, and ``make eco-base-check`` passed. The flow gave
the same database in three clones on this machine with ``THREADS=8``, so no mending was needed.
``make eco-base-check-refuses-other`` shows the check stopping on another database (the ECO's own DEF,
``38c284bd614b5298``).

The change
----------

The stage's own report, from the clean run::

  eco: group spare_g025 is 3.9 um from the middle of regs.sticky[0] regs.response_data[2]
  eco: group spare_g024 is 22.3 um from the middle of apb.read_data[0] apb.read_data[1]
  eco: clock from regs.tiles_carry$_SDFF_PP0_ on clknet_leaf_77_clk, scan enable scan_enable_l1_153_net
  eco: clk chains of 1597 stages: 0 2 5, detour 3.2 um
  eco: stitched into chain 0 between gather.g_replays[0]$_SDFF_PP0_ and gather.g_replays[8]$_SDFF_PP0_
  spare_g025_sdff_0  SDFHx1  QN=eco_done_n D=eco_done_next SE=scan_enable_l1_153_net SI=gather._02018_
  spare_g025_inv_0   INVx1   A=eco_done_n Y=eco_done
  spare_g025_oa21_0  OA21x2  A1=eco_done A2=_4017_ B=regs._0568_ Y=eco_done_next
  spare_g025_nor2_0  NOR2x1  A=regs._0258_ B=eco_done_n Y=eco_status_done
  spare_g025_ao22_0  AO22x1  A1=regs._0271_ A2=regs._0271_ B1=regs._0231_ B2=eco_status_done Y=eco_response_data_2
  spare_g024_oa21_0  OA21x2  A1=apb._134_ A2=apb._185_ B=apb._219_ Y=eco_read_data_0
  spare_g024_ao22_0  AO22x1  A1=apb._134_ A2=regs._0002_ B1=apb._005_ B2=apb._185_ Y=eco_read_data_1_terms
  spare_g024_nor2_0  NOR2x1  A=eco_read_data_1_terms B=apb._217_ Y=eco_read_data_1
  eco route: 18 nets to route whole, 7 to branch
  eco route: 0 violations left, and 14 markers between a branch and its own net

Before the spare gates were wired, the functions were worked out against release 1.1's netlist with a scratch
evaluator of the cones (not kept): over all 88,064 enabled states of the APB read with ``apb_paddr[11:7]`` at 0,
the old D pins matched the old RTL and the new gates matched the new RTL. The equivalence runs below are the proof.

Routing, three attempts
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Attempt
     - Result
     - What followed
   * - All 25 changed nets routed whole, every other net held
     - 0 router markers, 441 um of wire on M2 to M6, flow slack +55.2 ps setup, +8.2 ps hold at FF
     - The old wiring of the changed nets, on M1 to M7, was removed with them, so 13 masks would change, and the
       clock leaf's other sinks lost their wires (review R40).
   * - The 11 nets that only gain pins keep their wiring and get branches
     - Stopped: one end-of-line keep-out on M2 between the branch of ``regs._0258_`` and ``regs._0260_``, and
       minimum area markers on held wiring at the branch pins
     - Only the clock leaf and nets that reach above M3 are branched, since M1 to M3 change anyway. A marker
       between a branch and its own net is passed by name.
   * - 7 branches, 18 nets routed whole
     - Stopped on seven shorts, each between a branch and its own net at the old pin
     - Those are the same net once joined, so shorts joined the passed markers. The stage then ended with 0 other
       markers, 289 um of new wire on M2 to M5.

The DEFs of release 1.1 and 1.2 differ in the 25 changed nets alone. The 7 branched nets keep every wiring
statement they had, and no other net differs.

Masks
-----

``make mask-diff`` on the GDS of the two clean builds::

  mask-diff: M2   20/0  metal  differs   985700   985758   0.493776   71
  mask-diff: V1   21/0  metal  differs  2625843  2625855   0.016200   50
  mask-diff: V2   25/0  metal  differs   388316   388348   0.033048  102
  mask-diff: M3   30/0  metal  differs   777133   777248   1.720620   68
  mask-diff: V3   35/0  metal  differs   186674   186716   0.019872   46
  mask-diff: M4   40/0  metal  differs   376825   376890   3.770736   26
  mask-diff: V4   45/0  metal  differs   140166   140168   0.003456    6
  mask-diff: M5   50/0  metal  differs   220796   220799   0.368496    3
  mask-diff: PASS, no base layer differs
  mask-diff: changed masks: M2 M3 M4 M5 V1 V2 V3 V4

Eight masks change. Every joined pin needs V1 and a short M2 or M3 stub, and the new nets run on M2 to M4. M5
and V4 change because the old D net of ``regs.response_data[2]``, which loses its flip-flop pin and is routed
again whole, ran on M5, and the router took M5 for 10 um of the new wiring. M1 does not change: the new V1
landings fall within the cells' M1 pins. M6, M7 and their vias, which the first attempt would have changed, are
untouched. ``make mask-diff-refuses-base`` shows the comparison failing on a copy of release 1.1 with one Gate
box added.

A first comparison in the working build failed on eleven base layers, because that build's release 1.1 GDS was
older than its DEF (the GDS rule had not run after the last layout). The clean builds have no such GDS.

What failed in the make files
-----------------------------

The first ``make eco-checks`` built the hand-off views with ``FLOW_BUILD`` set to the ECO's folder. The main
layout rules for that folder then joined the ECO's own rule for ``6_final.odb`` and started the whole flow there,
from the floorplan on. It was stopped at the tree repair, the folder cleaned and the ECO rebuilt. The sub-makes
now take the ECO's final files as built (``make -o``), and the views are made anew whenever its database changes.
The abstract's pins come in another order once the database is read from the DEF, so the abstract is compared pin
by pin (``scripts/same_abstract.py``, refused by ``make eco-handoff-refuses-moved-pin``).

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in the clean clone of commit 14c6da6 took 78 min 28 s. It
passed every check of the project's own on both layouts (among them, on release 1.2's: the scan shift through all
nine chains, the four-state check, the equivalence with the patched RTL, the port clocks, the hold cells, the
floorplan check, the hand-off views and their checks, the abstract and pin order against release 1.1's, and the
mask comparison with its refusal), and ran both whole sign-off runs side by side with 7 threads each::

  SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS scg_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ECO's run wrote its figures to ``runs/signoff.csv`` (commit 8c51360), and its frozen check passed and judged
the layout against release 1.1's DEF::

  PASS  frozen       12 of 12 items passed
        note: clock_tree: frozen.except allows 1 changes
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=25

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - Release 1.1
     - Release 1.2
     - Change
   * - Setup slack, func, SS
     - +62.1 ps
     - +62.5 ps
     - +0.4 ps
   * - Hold slack, func and shift, FF
     - +11.7 ps
     - +6.3 ps
     - -5.4 ps
   * - Hold slack, func, TT
     - +24.3 ps
     - +19.5 ps
     - -4.8 ps
   * - Setup slack, shift, SS
     - +382.5 ps
     - +381.1 ps
     - -1.4 ps
   * - Workload power at TT
     - 69.577 mW
     - 69.579 mW
     - +0.002 mW
   * - Standard-cell power
     - 19.369 mW
     - 19.370 mW
     - +0.002 mW
   * - Static drop
     - 2.84 mV (0.41%)
     - 2.84 mV (0.41%)
     - none
   * - Clock skew, port skew
     - 27.1 ps, 9.7 ps
     - 27.1 ps, 9.7 ps
     - none
   * - Wire length
     - 632,592 um
     - 632,843 um
     - +251 um on M2 to M5
   * - Vias
     - 783,015
     - 783,103
     - +88
   * - Placed cells, cell area
     - 58,503, 9,566 um2
     - 58,503, 9,566 um2
     - none
   * - Registers in the netlist
     - 12,874
     - 12,875
     - the spare flip-flop
   * - Gather latency, tile time
     - 7, 1,025 cycles
     - 7, 1,025 cycles
     - none
   * - Line and branch coverage
     - 99.3%, 99.0%
     - 99.3%, 99.0%
     - none
   * - Mutants caught, all and control
     - 93.3%, 100%
     - 93.3%, 100%
     - none

Setup on the new paths has a wide margin in the layout's own report of the clean build: the done flip-flop's D
meets with +219.4 ps at SS on its worst path, through the tile-end event from ``m_axis_tready``, and snapshot bit 2
with +536.0 ps. The block's worst hold path at FF is now the new scan link (sign-off's timing table)::

  slack  min  hold  0.006336  gather.g_replays[8]$_SDFF_PP0_/SI  spare_g025_sdff_0/QN

It meets with +6.3 ps after the 8 ps hold uncertainty. The group's spare buffer in that link would add about 10 ps,
and was not taken, since the link meets. The hold on the event into the flip-flop is +55.2 ps at FF, and the port
registers' clocks stay within their bars (``make check-port-clocks``: egress spread 13.9 ps at SS, 12.6 ps at FF,
insertion 305.6 and 188.9 ps, as in release 1.1 but for 1.4 ps less spread at SS).

The mutant draw of the ECO's run hit no line of the change. The bench's tests of ``done`` were shown to fail on
the RTL without the patch (``done``, ``identity`` and the tiles bench's final ``STATUS``) and on six wrong versions
of ``scg_regs.sv`` made by hand (set beating clear, no reset of ``done``, the snapshot after the edge, a set by any
beat, a clear by ``CMD`` bit 0, a set a cycle late), each caught by the ``done`` test.

Release run
-----------

``signoff run signoff/scg_eco.toml --release -j 8`` on the build of that ``make signoff``, at commit 8c51360 with
the record in place, took 41 min 48 s and ended::

  PASS  record       20 of 20 items passed
  SIGNOFF PASS scg_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equalled the record (setup +62.5 ps, hold +6.3 ps, power 69.579 mW, standard cells 19.37 mW).

CI
--

``.ci/run`` passed 18 of 18 steps in a clean clone of commit 4d5ef05 with an empty HOME, in 10 min 24 s with
``THREADS=8``, the ECO's lock, design, bench, coverage and mutants on the patched copy among them (the ECO step
ended 619 s after its start). An earlier run on commit 14c6da6, beside ``make signoff``, passed 18 of 18 in 11 min 20 s with
``THREADS=4``.

Not run
-------

- The release run of release 1.1's configuration was not repeated. Its whole run in ``make signoff`` compared its
  figures with the record and passed.
- The error bits' own outcome for a ``CMD`` bit 2 clear on a faulty beat in the same cycle is not tested (R41).
- ``make power-groups`` splits release 1.1's power only. Release 1.2's total differs by 0.002 mW.
