Release 2.0: the block at 1.1 GHz on a new base
===============================================

Release 2.0 closes the block at 1.1 GHz as well as 1.0 GHz on a new layout with release 1.2's function. This record
gives each run that decided something on the way, in order.

Release 1.2 folded into the sources
-----------------------------------

At commit 0494c5c release 1.2's two patches became the sources: ``rtl/scg_regs.sv`` gains the ``done`` register and
``STATUS`` bit 2, ``rtl/scg_apb.sv`` the ``ID`` 0x5C470002, and ``tb/scg_tb.sv``, ``tb/scg_ref_pkg.sv`` and
``tests/bench/scg_tiles_tb.sv`` are release 1.2's bench, byte for byte the locked copies (``signoff lock``: 0 of 6
locked files missing or changed). The metal-only change stage left main at commit b8dfab7.

``signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants -j 6`` on commit 0494c5c's sources, in the
working build:

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Figure
     - Folded sources
     - Release 1.2 (patched copy)
     - Moved
   * - Bench runs
     - 16 of 16 passed
     - 16 of 16
     - no
   * - Lines, branches
     - 99.27%, 99.02% (954 of 961, 302 of 305)
     - 99.3%, 99.0%
     - no
   * - The same by the design's own bench alone
     - 99.0%, 98.7%
     - not recorded in release 1.2's record
     - no figure to compare
   * - Mutants caught, all and control
     - 93.3% (28 of 30), 100% (20 of 20)
     - 93.3%, 100%
     - no
   * - Control mutants by the design's own bench alone
     - 95.0%
     - 95.0%
     - no
   * - Survivors
     - 22 and 33 (the proofs of ``make proofs`` cover them); 110 set aside by sign-off's rule
     - the same
     - no
   * - Bench tile cycles (workload, random, back-pressure), gather latency
     - 1,025, 1,061, 1,070; 7
     - 1,025; 7
     - no

Nothing moved: the draw of mutants hit the same lines, and the uncovered lines are those of release 1.2.

CI (``.ci/run`` with ``THREADS=8``, an empty ``HOME`` and a clean clone of commit 9458937) passed 18 of 18 steps
in 7 min 32 s. On the folded sources, synthesis gave 49,578 cells with 12,875 registers (one more than release 1.1,
the ``done`` register), with the estimate meeting 1,000 ps by 2 ps; the flow ran through the floorplan, global
placement and scan stitching (chains of 1,597 and 1,598 stages and one of 77, datapath utilization 46.4%), the
stitched netlist was proven equal to the RTL, the scan shift and four-state simulations passed, and the early
sign-off run ended in ``SIGNOFF PARTIAL`` with lock, placement, exceptions, constrained and sdc passed.

Closure at 1.1 GHz
------------------

The first layout at 909 ps came from release 1.2's flow with only the constraints changed, so that synthesis and
every repair aimed at the new period. Synthesis gave 49,025 cells (12,875 registers), with its estimate meeting
909 ps by 0 ps. Detailed placement ended at +64.3 ps with ideal clocks. The routed layout had +36.5 ps of setup
slack at SS by the flow's extraction, and ``signoff run signoff/scg_1g1.toml --only slack,electrical`` passed with
+32.3 ps at SS (``s_axis_tuser[0]`` to ``regs.tiles_open[4]``) and +12.8 ps of hold at FF. The path classes that
the records had named closed where synthesis and repair aimed at 909 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Path class
     - Release 1.2 at 1.0 GHz, SS
     - First layout at 909 ps, SS (flow)
   * - Ingress input through the popcount to ``ingress.survivors``
     - +62.5 ps (sign-off)
     - +64.3 ps placed, worst routed ingress path +36.5 ps to ``regs.tiles_open[4]``
   * - Word queue occupancy through the packer
     - +79 to +86 ps (trial, placed)
     - +38.6 ps routed (``egress.allowed[6]`` and ``rob.written`` at +36.7 to +38.7 ps)
   * - Endpoints under 91 ps
     - 41 (under 91 ps at 1.0 GHz)
     - 0 under 30 ps, 469 under 91 ps, 957 under 120 ps (``scripts/setup_endpoints.tcl``)

The layout had given up the macros' clock advance, though: bank 0's macros led their input registers by only
13.0 ps at FF, against release 1.1's least of 34.0 ps. The tree at 909 ps was 23 ps shorter than release 1.2's
(177 ps against 200 ps at FF at the launch registers), while the macro clock path kept its length. The trace of
that path at FF showed where it went: 35 ps in the root buffer, 35 to 40 ps in the tap buffer that drives the long
link to the channel, and 71 to 80 ps in the synthesized ICGx2 at the macro, whose output carried the macro's 25 fF
clock pin with 82 ps of slew. Bank 0 already hung on the root net, so no later choice of tap could help.

Each later trial changed one cause, was routed through the ECO, and was read at the slow and fast corners:

.. list-table::
   :header-rows: 1
   :widths: 4 38 10 10 12 14 12

   * - Trial
     - Change
     - Setup WS at SS (flow)
     - Hold WS at FF (flow)
     - Least macro advance at FF
     - Global route edges over (first, after repair)
     - Sign-off
   * - a
     - constraints at 909 ps only
     - +36.5 ps
     - +9.3 ps
     - 13.0 ps
     - 90, 88
     - slack, electrical PASS (+32.3 ps, +12.8 ps)
   * - b
     - macro clock gates sized up to ICGx5 (RVT)
     - +15.1 ps
     - +12.2 ps
     - 29.2 ps
     - 114, 102
     - not run
   * - c
     - b, and RVT cells on paths under 60 ps move to LVT after routing
     - +37.9 ps
     - +12.2 ps
     - 29.2 ps
     - 114, 102
     - not run
   * - d
     - c, with LVT ICGx5 gates and BUFx16f taps
     - +40.3 ps
     - +12.8 ps
     - 47.2 ps
     - 115 after repair
     - slack FAIL at both grades: ``scan_in[7]`` hold -3.9 ps at FF
   * - e
     - d, with hold repair in delay cells alone and a wider hold floor on input paths
     - +49.2 ps
     - +13.1 ps
     - 43.8 ps
     - 110, 109
     - slack, electrical PASS
   * - f
     - e, with the power grid's via landings on M3 and M4 on the tracks at least width
     - +35.8 ps
     - +13.4 ps
     - 47.8 ps
     - 76, 71
     - slack, electrical, routing, LVS, power PASS (+45.1 ps, +12.9 ps); ingress port registers 39.9 ps apart
   * - g
     - f, with clock buffers at the tree before the ingress port registers more than 10 ps ahead of the median
     - +29.2 ps
     - +2.8 ps
     - 45.9 ps
     - 59, 56
     - ingress 33.5 ps and egress 32.7 ps apart at SS
   * - h
     - f, with those clock buffers put in by the ECO on the routed layout
     - +56.1 ps
     - +2.8 ps
     - 47.8 ps
     - 76, 71
     - ingress 18.2 ps, egress 33.0 ps apart at SS
   * - i
     - h, moving a register that both streams reach only if it stays within 25 ps of each group's earliest
     - not read
     - not read
     - 47.8 ps
     - 76, 71
     - egress 33.6 ps apart at SS

Trial b cost 21 ps of setup on the word queue's occupancy path, whose routed cells were mostly RVT, as synthesis
had mapped them: five RVT cells and a scan flip-flop driving an INVx1 with a fanout of 11. Repair before routing
had not needed them faster. The threshold step of the ECO, which had only raised slack-rich cells to RVT, now also
lowers the RVT cells on paths under its 60 ps floor to LVT, with no change of footprint or wire. In trial c it
moved 454 cells and took the worst path from +15.1 to +37.9 ps; SLVT is left alone, so its share does not grow.

Sign-off of trial d failed hold at one endpoint at every corner in both modes and at both grades: ``scan_in[7]``
to ``gather.g2_slot[0][2]/SI`` by 3.4 ps at SS and 3.9 ps at FF. The flow's own timing had it at +13.7 ps at FF.
Sign-off times an input against the one register nearest the mean clock arrival over its three corners, which at
FF was ``packer.g_group[3].rows[1][5]`` at 158.1 ps, while the flow, with the fast corner alone, took a register
at 173.9 ps. The ECO now puts a delay cell in front of every endpoint of an input path with less than 20 ps of
hold at FF, where its setup slack is over 60 ps. In trial e it placed 43.

Setup repair mends the hold misses that its own moves make, with the cells that the don't-use list leaves it,
which are buffers, and names them as hold cells. That is the cause of release 1.1's 41 buffers among the hold
cells; trial a had 68 (16 BUFx2, 52 BUFx4), from the repair behind the tree and after global routing. The
delay-cell repair now takes those buffers out first and pads their ends again with delay cells, and trial e had
none (3,634 hold cells, 237.0 um2).

The global route's edges over the capacity held back for detailed routing sat in gcells across the power grid's
M5 strap columns beside the macros' pin edges: about 30 in the band west of bank 3's channel mouth, 19 over bank 3
half 0 along its pin edge, and 18 at banks 1 and 0. 60 of 69 such edges lay on strap columns, against about 23 by
chance. The stacks from the M2 rails up to each strap put M3 and M4 landings off the track grid, which took three
to five of the twelve M4 tracks in those gcells, and with the via shapes taken out in memory the count fell from
78 to 35. Three placement changes made it worse: a placement density of 0.55 (116 edges), a density cap of 45% at
the channel mouths (108) and a higher detailed placement effort (102). A smaller held-back capacity would reach
none, but only by holding back less, so it was not taken. Putting the landings on the tracks at least width
(trial f) took the count from 110 to 76 at the first route and 71 after repair, and sign-off's slack,
electrical, routing, LVS and power checks passed on it at 1.1 GHz.

Trial f's placement gave another tree, though, and ``make check-port-clocks`` failed on it: the ingress port
registers lay 39.9 ps apart at SS and 36.8 ps at FF, from ``regs.tiles_open[2]`` at 277.9 ps to
``ingress.row_bitmap[11]`` at 317.8 ps. The early ones were the ingress state registers and the register file's
tile and error counters, which the stream's controls reach through logic. The tree builder balances all 12,800
registers of ``clk`` to its own skew and knows nothing of the port groups, so the spread at the ports changes from
layout to layout (26.8 ps in trial e, 39.9 ps in trial f). Three attempts to delay the early registers' clock
failed:

- Clock buffers placed by the tree stage in front of the registers more than 10 ps ahead of the group's median
  (trial g) used placement estimates, which differed from the routed arrivals by up to 20 ps. Both groups ended
  over the bar.
- The same buffers put in by the ECO on the extracted layout (trial h) brought the ingress group to 18.2 ps. But
  ``regs.tiles_open`` and ``regs.done`` lie on the paths of both streams, and the delayed counters became the
  egress group's latest, 33.0 ps after ``regs.done``.
- Moving a register that both streams reach only where it stays within 25 ps of each group's earliest (trial i)
  still failed, since one BUFx4 on a leaf of seven registers delayed them by 31.4 ps at SS, not the 18 ps assumed.

A buffer is too coarse a step for a 10 ps correction, and a finer one needs registers moved to other leaves of
the tree, which was not tried. The grid change was therefore taken back, and release 2.0 is trial e's layout, whose
port registers pass with the tree as built. The global route's edges over the held-back capacity stay at 110 (109
after repair) in ``signoff/pending``, more than release 1.1's 87, with the on-grid landings as the known remedy once
the port registers' spread is held by the flow rather than by the tree's draw.

The split of release 1.1's 60 ps setup loss between its flip-flop flavour and its tree was not measured. It no
longer bears on closure: the grade closed with the tree and flip-flops that this flow builds.
Sign-off of release 2.0
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 64a5eee with an empty ``build/`` and
a ``HOME`` of its own took 92 min 25 s. It built trial e's layout again, byte for byte in its DEF, passed every check
of the project's own, and ran both configurations side by side with four threads each:

::

  SIGNOFF PASS scg_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS scg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``scg_1g1`` (0.909 ns)
     - ``scg`` (1.0 ns)
     - Release 1.2 (1.0 ns)
   * - Setup slack at SS
     - +66.3 ps
     - +157.3 ps
     - +62.5 ps
   * - Its path
     - ``m_axis_tready`` to the gating check of ``egress.row[0].out_gate``
     - the same
     - ``s_axis_tuser`` to ``ingress.survivors``
   * - Hold slack, worst of SS, TT and FF
     - +4.2 ps (FF, ``s_axis_tdata[366]`` to ``ingress.beat_data[366]``)
     - the same
     - +6.3 ps
   * - Workload power at TT, standard cells
     - 72.46 mW, 21.37 mW (goals 78.5 mW, 23.1 mW)
     - 69.74 mW, 19.53 mW (goals 75.0 mW, 21.0 mW)
     - 69.58 mW, 19.37 mW
   * - Static drop, VDD and VSS
     - 0.46% (3.25 mV), 0.34%
     - 0.42% (2.96 mV), 0.31%
     - 0.41% (2.84 mV)
   * - Port skew at SS (sign-off's ``clocks``)
     - 16.5 ps, at most 45.5 ps
     - 16.5 ps, at most 50 ps
     - 9.7 ps
   * - Coverage, mutants
     - 99.27%, 99.02%; 93.3%, 100%
     - the same
     - the same
   * - Tile cycles, gather latency
     - 1,025, 1,061, 1,070; 7
     - the same
     - the same
   * - Cell area, wire length, synthesized cells
     - 9,634 um2, 626,589 um, 49,017
     - the same
     - 9,566 um2, 632,843 um, 49,570

The worst setup path at 0.909 ns, from ``signoff/scg_1g1``'s ``timing/func/SS/setup.rpt`` (lines cut)::

  Startpoint: m_axis_tready (input port clocked by clk)
  Endpoint: egress.row[0].out_gate.gate (rising clock gating-check end-point clocked by clk)
      0.3184 ^ butterfly.out_codes[120]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)     reference register
      0.7684 ^ input external delay                                         450 ps after it
      0.8283 ^ input4620/Y (BUFx2_ASAP7_75t_R)
      0.9174 ^ egress.row[0].out_gate.gate/ENA (ICGx2_ASAP7_75t_R)
      1.0831 ^ egress.row[0].out_gate.gate/CLK                              clock 0.909 later
      0.9837   data required time (30 ps uncertainty, 69.5 ps gating setup)
      0.0663   slack (MET)

The flow's own timing of the final stage gave +49.2 ps of setup at SS, on ``ingress.survivors[3]``, where sign-off
put the worst at +66.3 ps on a gating check; the two extract the wires and take the port reference each their own
way. By ``make setup-endpoints`` on the routed block at 0.909 ns, no endpoint is under 30 ps, 264 are under 91 ps
(161 in the egress, 44 in the ingress, 25 in the register file, 18 in the reorder buffer, 9 in the gather, 7 in the
word queue) and 629 under 120 ps. Each unit's least setup slack at SS:

========== ========= ================================== ========== =========
Unit       Slack     Endpoint                           Unit       Slack
========== ========= ================================== ========== =========
ingress    +49.2 ps  ``ingress.survivors[3]``           gather     +64.8 ps
regs       +55.0 ps  ``regs.tiles_open[1]``             packer     +67.4 ps
egress     +60.3 ps  ``egress.spare_rows[3]``           butterfly  +91.2 ps
rob        +61.9 ps  a reorder buffer register          popcount   +125.1 ps
word_queue +62.3 ps  ``word_queue.occupancy[4]``
========== ========= ================================== ========== =========

The read cycle from each macro to the value register has +118.6 ps (bank 1, half 0) to +281.3 ps at SS at
0.909 ns, with 83.9 to 143.7 ps of clock advance at SS, and the channel registers reach the macro inputs with at
least +396.2 ps. These come from a report of the routed block's paths from and to each macro, run once on the
final stage with the flow's procedures and not kept as a script.

The project's own checks on the routed layout, in ``make signoff``:

- Scan shift through all nine chains (12,859 stages, 3,372 shifts) on the stitched and the routed netlists, and
  its refusal case on a broken chain.
- The four-state check on RTL and the routed netlist, and its refusal case.
- Equivalence of the stitched and the routed netlists with the RTL (``scan_en`` = 0).
- Port clocks: ingress 29.6 ps apart at SS and 26.8 ps at FF, egress 20.0 and 13.6 ps, APB 2.8 ps; insertion at
  most 306.2 ps at SS and 185.3 ps at FF. Macro clock advance at FF 43.8 to 82.2 ps, floor 34.0 ps. Both refusal
  cases failed as they should.
- Hold cells by class: 2,928, all delay cells (2,351 HB1, 65 HB2, 266 HB3, 246 HB4): 1,976 on input paths, 329
  on macro inputs in their channels, 607 functional and 16 on scan links, 190.2 um2.
- The floorplan check on the final stage, SLVT at 0.92% of the 59,573 cells of the routed netlist, 12,411 of 12,875
  registers (96.4%) behind 137 clock gates, and 59 groups of spare cells (649 cells, 1.18%) placed again by query.
- The hand-off checks at both grades: the abstract (1,219 ordered pins, the L blocked), the hand-off constraints
  equal to the layout's timing (0.00 ps), and the timing models within 6.24 ps of flat timing beyond the allowance
  for the left-out arcs, by group and by port bus, with no negative port slack at either grade. The least port
  slack at 0.909 ns is +26.1 ps at SS and +0.6 ps at FF (ingress input hold in the model, +5.7 ps flat). Every
  refusal case failed as it should.

The abstract's outline and pins equal release 1.2's: a comparison of ``build/handoff/scg.lef`` with release 1.2's
hand-off abstract, run once by hand, found the same size, ``SIZE 220 BY 220``, and all 1,221 pins with the same
layer and shape.

The release runs ``signoff run signoff/scg_1g1.toml --release -j 4`` and ``signoff run signoff/scg.toml
--release -j 4`` on that build, side by side at commit e69613c, which adds the recorded figures, took 66 min 40 s and ended in::

  SIGNOFF PASS scg_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within the record (``record``: 20 of 20 items passed).

``.ci/run`` with an empty ``HOME`` in a clean clone of commit 33e806d, beside two sign-off runs, passed 18 of 18
steps in 15 min 17 s with the two grades' early runs in turn. Commit 23a4230 puts them side by side, and in a clean
clone of commit 7b42aa2, beside the two release runs, it passed 19 of 19 steps in 11 min 15 s.

Left unchecked or open:

- The global route's edges over the held-back capacity stay open (109), with their cause and the remedy that
  trial f showed.
- The ingress port registers' spread, 29.6 ps at SS, passes by 0.4 ps. It rests on the tree as built.
- The read-cycle and macro-input figures above come from a one-off report, not from a check of the project's.
