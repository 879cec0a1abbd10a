Closure runs: hold cells at their cause, the drop share, and a whole sign-off
=============================================================================

The layout of commit 168e58b passed sign-off with 11,515 hold cells and a drop of 0.69%, above the 0.5% share that
the integration notes give the block. Two trial layouts then took each problem at its cause, and the closure run
rebuilt the block from a clean clone of commit 7f8662d with both fixes and ran ``make signoff
SIGNOFF_FLAGS=--record``.

Hold cells
----------

``make hold-cells`` (``scripts/hold_cells.tcl``) classes each hold cell by the worst hold path through its output:
a scan link (into an SI pin), a port path, a channel input of a macro, or another functional path. The worst hold
path of each class at FF before repair, read on ``7_1_cts`` of the old layout with the constraints as repair reads
them (5% OCV, 10% on the macros), was:

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 10 25 15

   * - Class
     - Path
     - Launch clock (ps)
     - Capture clock (ps)
     - Cell figures (ps)
     - Slack (ps)
   * - Scan
     - ``word_queue.head[216]`` QN to ``butterfly.out_codes[272]`` SI
     - 161.7
     - 207.1
     - clock to QN 30.6, SI hold 7.4, uncertainty 8.0, CRPR -7.7
     - -22.5
   * - Port
     - ``s_axis_tdata[477]`` to ``ingress.beat_data[477]`` D
     - 170.6 (reference)
     - 204.7
     - input buffer 12.1, hold 6.8, uncertainty 8.0
     - -36.3
   * - Channel
     - ``write_register[24]`` of bank 2 through an inverter to the SRAM's ``wd_in[24]``
     - 167.5
     - 158.1 (SRAM)
     - clock to QN 32.1, inverter 18.5, SRAM hold 50, uncertainty 28.0, CRPR -7.7
     - -7.5
   * - Functional
     - ``select_issued[5]`` of bank 3 through an inverter to ``select_read[5]``
     - 170.0
     - 210.9
     - clock to QN 31.1, inverter 6.3, hold 5.1, uncertainty 8.0, CRPR -7.7
     - -8.8

The causes:

- Scan. The chains were stitched by location before the clock tree existed. Every one of the 1,903 failing links
  joined two clock leaves, behind different clock gates, and none failed between flip-flops of one leaf.
- Channel. The advance of the macro clock was aimed at 90 ps of mean arrival at SS, which is 33 ps at FF, and the
  derates took it to 9 ps. Legalization in the repair stage had also moved all eight macro clock buffers 65 to
  86 um from their pins, which made the macro clock 57 ps later. Setup repair then left the worst channel path at
  -64.7 ps, and hold repair put eight buffers on it.
- Port. The budgets' minimum input delay of 0 is taken against a register at the mean clock arrival, with no common
  clock path to take back the derate on about 180 ps of clock (about 18 ps). The capturing register sits 12 ps
  after the mean.
- Functional. Skew between two leaves on paths of one gate.

The fixes: ``flow/scan_reorder.tcl`` orders the chains along the clock tree after it is built (at FF, latest
branches first), which left no failing scan link before repair. Cells in a channel join the channel's region, so
that legalization keeps the clock buffers at the macros, and the advance is aimed at 65 ps at FF. Hold repair may use
the RVT delay cells, which give two to three times a buffer's delay for a third of its leakage. The port budgets are
the specification's, so the port paths keep their hold cells, now single delay cells.

Before is the layout of commit 168e58b (rebuilt byte for byte at commit b4bfda9), after is the closure run. Power
is each class's share of the workload run at TT from sign-off's power check, joined with ``make hold-cells``'s list
of the cells.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Class
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
     - Power before (mW)
     - Power after (mW)
   * - Scan
     - 6,445
     - 32
     - 512.7
     - 2.1
     - 0.484
     - 0.002
   * - Port
     - 1,804
     - 1,049
     - 151.6
     - 83.4
     - 0.749
     - 0.211
   * - Channel
     - 2,411
     - 320
     - 193.7
     - 22.0
     - 0.626
     - 0.298
   * - Functional
     - 855
     - 1,470
     - 66.2
     - 103.3
     - 0.147
     - 0.193
   * - All
     - 11,515
     - 2,871
     - 924.2
     - 210.9
     - 2.006
     - 0.703

The block as a whole went from 68,122 to 59,739 placed cells, from 10,531 to 9,844 um2 of cell area and from 86.1
to 85.2 mW in the workload, while its wire grew from 649,927 to 673,912 um with the longer scan links. Two classes
moved the wrong way. The functional class grew, and the channel class leaks more at SS (7.5 against 2.7 uW): in the
trial layout, the repair after global routing swapped cells for faster ones, turned 242 channel hold cells into
SLVT buffers and padded new hold misses with buffers, since the delay cells are open to the repair behind the tree
only. 213 of the 320 channel-class cells stand outside their channel, because repair adds them after the channel
regions take their members (design review R24).

Drop share
----------

Sign-off's drop report on the old layout put the worst point at ``clkbuf_leaf_71_clk``, in the row south of bank
0's channel mouth:

.. code-block:: text

   VSS  0.694%  4.86 mV  at (26.028, 133.380)
   VDD  0.666%  4.66 mV  at (26.028, 133.110)

M9 carries no current in this check, since every M9 pin is a source. An estimate from the current files split the
4.7 mV into about 2.0 mV in the 18 nm M1 and M2 rails across the 5.4 um gap between M5 straps, 1.3 mV in one M2 to
M5 via stack and 1.3 mV in the M5 strap and its via to M6. The core M5 straps now stand every 2.7 um, which halves
the rail span and doubles the via stacks. On the trial layout of the new clock tree scripts, the old grid measured
1.02% and the new one 0.37%, with 0 router markers. M5 lost 7.0% of the router's resources, and M3 and M4 about 4%.

The closure run's drop report:

.. code-block:: text

   drop/VDD  0.35586 % (at most 2), 2.49 mV at clkbuf_5_1__f_clk (64.8, 167.67)
   drop/VSS  0.34086 % (at most 2), 2.39 mV at hold7690 (21.357, 133.92)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout
     - Worst drop
     - Router markers
   * - Commit 168e58b, M5 every 5.4 um
     - 0.69% (4.86 mV, VSS)
     - 0
   * - Trial, new clock tree scripts, M5 every 5.4 um
     - 1.02% (7.12 mV, VSS)
     - 0
   * - Trial, new clock tree scripts, M5 every 2.7 um
     - 0.37% (2.59 mV, VDD)
     - 0
   * - Closure run, commit 7f8662d
     - 0.36% (2.49 mV, VDD)
     - 0

Mutants
-------

The four survivors of the earlier run each have an answer. Mutant 104 (bit 7 of the kept increment of ``TILES``)
is caught by ``tests/bench/scg_tiles_tb.sv``, an extra bench that offers 131,109 one-beat tiles (393,544 cycles,
about 3 s) and then checks the counters. No input sequence exposes 22, 31 and 105, and each has a finished proof
in ``tests/proofs`` (``make proofs``), each seen to find a counterexample for a wrong claim (``make
proofs-refusals``). Sign-off does not read these proofs, so it counts 22 and 31 as survivors, and 105 as set aside
by its own rule or as a survivor from run to run. The extra bench does not count at a release.

In the closure run the mutants check caught 28 of 30 drawn over all modules (93.3%, 4 others proved equivalent),
with 22 and 31 surviving, and 20 of 20 in control logic, 104 among them by the tile counter bench. It set 105 aside
by its own rule this time. By the main bench alone, which binds at a release, control logic stands at 95.0%. The
three proofs passed in 17 to 22 s each in the same ``make signoff``, and each refusal case found its counterexample.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 7f8662d with an empty ``build/``
in 60 min 15 s. Every check of the project's own passed: the shift simulation of the stitched and routed netlists
(9 chains, 13,366 stages), the four-state checks, the equivalence of both netlists, the floorplan check of
``6_final``, the port clocks (spread 21.9 ps, insertion 316.8 ps at SS and 190.8 ps at FF), the hold-cell count,
the hand-off checks, the proofs and every refusal case. The whole sign-off run ended:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 836 s
   PASS  ir           2 of 2 items passed, 2121 s
   PASS  drc          3 of 3 items passed, 2496 s
   PASS  mutants      2 of 2 items passed, 2637 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS scg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit 168e58b
     - Closure run
   * - Setup at SS, ``func``
     - +92.3 ps
     - +121.7 ps
   * - Hold at FF (SS, TT)
     - +2.0 ps
     - +5.7 ps (+28.9, +13.5)
   * - Shift setup at SS
     - +420.3 ps
     - +423.6 ps
   * - Clock skew, port skew
     - 38.0 ps, 14.5 ps
     - 37.1 ps, 14.6 ps
   * - SLVT share of cells
     - 1.28%
     - 2.36%
   * - Coverage, lines and branches
     - 98.9%, 98.7%
     - 99.3%, 99.0% (98.9%, 98.7% by the main bench)
   * - Outline goal
     - not held
     - 48,400 um2

Worst paths
-----------

From sign-off's reports of the closure run (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 14 42 10 34

   * - Check
     - Path
     - Slack
     - Cause
   * - setup, ``func``, SS
     - ``s_axis_tuser[11]`` to ``ingress.survivors[3]``
     - +121.7 ps
     - 400 ps of input budget, then the popcount's full-adder chain
   * - setup, ``func``, SS
     - ``s_axis_tuser[11]`` to ``ingress.survivors[2]``
     - +123.9 ps
     - the same chain to the next bit of the survivor count
   * - setup, ``func``, SS
     - ``s_axis_tuser[11]`` to ``ingress.survivors[4]``
     - +135.2 ps
     - the same chain to the count's top bit
   * - hold, ``func`` and ``shift``, FF
     - ``scan_in[8]`` to ``apb.main_pending`` SI
     - +5.7 ps
     - zero minimum input delay against the APB clock's mean arrival, held by delay cells
   * - hold, ``func`` and ``shift``, FF
     - ``apb_pwdata[1]`` to ``apb.scratch[1]``
     - +8.3 ps
     - zero minimum input delay on an APB input, held by delay cells
   * - hold, ``func`` and ``shift``, FF
     - ``ingress.g_entry[0].data[231]`` QN to ``ingress.g_entry[0].data[98]`` SI
     - +8.7 ps
     - a scan link between neighbours on one clock leaf, with no cell between them

The three worst hold paths are the same in both modes, since the shift mode differs only in the period and
``scan_en``.

CI
--

``.ci/run`` now runs its steps side by side: the function checks beside synthesis and the flow, and the checks of
the stitched netlist together. In a clean clone of commit c57869b with an empty HOME it passed 17 of 17 steps in
10 min 34 s, where the steps one after another took about 28 minutes. The first try failed three steps, because
make calls side by side raced on the synthesis stamp's temporary file, which now has the shell's number.

Not run
-------

- The models were compared with flat timing at SS and FF, not at TT.
- Sign-off's DRC ran on 97 of the die's 484 windows, and its equivalence rests on random cycles for one of 41,871
  compare points (``ingress.survivors[1]``).
- The worst hold paths before repair were read on the layout of commit 168e58b, and their fixes were judged on the
  trial layouts and this run. The proofs are not read by sign-off, whose mutant count still lists 22 and 31.
- The release run is recorded in ``release.rst``.
