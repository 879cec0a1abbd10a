Release 2.2: a word queue of eleven words
=========================================

Release 2.2 is a new base layout (base revision 5, metal revision 1) of release 2.1 with one change to the RTL: the
word queue holds eleven words in place of eight, and its even and odd entries load from two buses. The design plan's
sections "Pipeline" (the word queue's paragraph) and "Throughput and latency" give its sizing and bounds, and the
design review's section "Word queue depth" its findings. The constraints, the flow and its settings, the outline, the
pins and the grades are release 2.1's. This record gives each run that decided something, in order, and the sign-off
of the released layout.

The replay case
---------------

The bench's ``random25`` run also streams six tiles in which, of every 29 row beats, every second one of the first
15 keeps lane 0 alone and the next 14 keep lanes 0 to 3 (commit b4d71f2), and sign-off holds its tile time,
``tile_cycles_replays``, to the same 1,034 cycles as the workload's. On release 2.1's RTL the run read::

  FIGURE tile_cycles_replays 1101

Each word of the eight lane-0 rows has two groups of four lines on one macro, so G1 takes it in eight cycles, and
the 14 beats of four rows behind it bring a group every cycle, which is G1's whole rate. The queue of eight words
kept four for the two beats on their way, so it filled within about four beats and the ingress stopped during row
beats. The cycles lost there are never made up, because the dense beats leave G1 no spare cycle.

Depth and structure
-------------------

Each trial below changed only the queue's depth (and, in the last, its entry load), ran the bench's replay case on
the RTL, and ran ``make place THREADS=4`` (synthesis to detailed placement and the floorplan check) in a clone of
its own. None was committed but the last.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 16 26

   * - Queue
     - Replay case (cycles)
     - Synthesized cells
     - Word queue (cells, um2)
     - Datapath utilization at placement
   * - 8 words (release 2.1)
     - 1,101
     - 49,922
     - not split out
     - 47.0%
   * - 12 words, a select in front of every entry
     - 1,033
     - 53,668
     - 11,606, 2,127.6
     - 51.5%, which fails the 48% target's 2 points
   * - 16 words, a select in front of every entry
     - 1,033
     - 56,816
     - 14,949, 2,808.3
     - not placed
   * - 11 words, two buses (commit 48fdc34)
     - 1,033
     - 50,056
     - 7,908, 1,624.3
     - 48.4%

The select in front of every ring entry cost about 365 cells an entry, more than the entry's 365 flip-flops took in
area, and the twelve-word queue with it left the floorplan check failing. The two slots of a cycle always land on
entries of opposite parity, because the ring's size is even, so one bus for the even entries and one for the odd
entries, each picked once by a registered parity flag, take the place of every entry's select. Eleven words is the
least depth that the plan's bound allows: at most seven words in credit with at most four rows a beat, and four
kept for the beats on their way.

The credit proof's queue invariants gained the parity flag, and its bounds on the credits are now written from the
depth; ``make proofs`` passed (credit sum at most 15, forecast) and ``make proofs-refusals`` failed as it should.
``signoff run signoff/scg.toml --only lock,design,bench`` on the change passed 16 of 16 bench items, with
``bench_tile_cycles=1025``, ``bench_tile_cycles_random=1054`` (1,061 on release 2.1) and
``bench_tile_cycles_replays=1033``.

A probe
-------

A probe bench outside the repository, a copy of the bench with one more run, streamed tiles of at most four rows a
beat in nine patterns: random beats with most rows in one bank, runs of one-row beats on one macro between runs of
four-row beats, the bench's replay case with a random period, and tiles that end in a word of eight lines on one
macro with up to 24 beats of four rows after it, with beats of 0 to 4 rows on either side. It failed on any
``s_axis_tready`` low during a row beat and timed each tile at the ingress. 1,500 runs of eight tiles on the RTL
of commit 48fdc34 gave:

- ``s_axis_tready`` at 1 through every row beat of every tile, and every run passed the bench's checks;
- at most six words in credit (the plan's bound is seven, which the design review's case reaches);
- at most 1,038 cycles for a tile at the ingress over 8,400 timed tiles (the plan's bound is 1,041).

Sign-off of release 2.2
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit b9bd31b with an empty ``build/`` took
58 min 26 s. It passed every check of the project's own and ran both configurations side by side with four
threads each::

  SIGNOFF PASS scg_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS scg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout's ``6_final.def`` has the MD5 ``cb0502dbe7a369d06adae9456467f328``. The abstract
``build/handoff/scg.lef`` has the MD5 ``08d9c9b65327439e34748bf5d52afe0c`` of releases 2.0 and 2.1, so its outline
and 1,221 pins are theirs, and the hand-off manifest names release 2.2, base revision 5 and metal revision 1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``scg_1g1`` (0.909 ns)
     - ``scg`` (1.0 ns)
     - Release 2.1 (0.909 ns, 1.0 ns)
   * - Setup slack at SS
     - +50.9 ps
     - +141.9 ps
     - +42.1 ps, +133.1 ps
   * - Its path
     - ``s_axis_tuser[4]`` to ``ingress.survivors[1]``
     - the same
     - ``s_axis_tuser[0]`` to ``ingress.row_bitmap[12]``
   * - Hold slack, worst of SS, TT and FF
     - +9.7 ps (FF, ``apb_pwrite`` to ``apb.request_write``)
     - the same
     - +11.9 ps
   * - Workload power at TT, standard cells
     - 72.88 mW, 21.84 mW (goals 78.5 mW, 23.1 mW)
     - 70.13 mW, 19.95 mW (goals 75.0 mW, 21.0 mW)
     - 73.33 mW, 22.28 mW; 70.53 mW, 20.36 mW
   * - Static drop, VSS and VDD
     - 0.47% (3.31 mV), 0.41%
     - 0.43% (3.02 mV), 0.38%
     - 0.37% (2.56 mV); 0.33% (2.33 mV)
   * - Port skew of ``clk`` (sign-off's ``clocks``)
     - 7.6 ps at FF, at most 45.5 ps
     - the same, at most 50 ps
     - 18.0 ps
   * - Coverage, mutants all and control
     - 99.2%, 99.0%; 96.7%, 100%
     - the same
     - 99.27%, 99.02%; 93.3%, 100%
   * - Tile cycles: workload, random, replay case, backpressure; gather latency
     - 1,025, 1,054, 1,033, 1,060; 7
     - the same
     - 1,025, 1,061, 1,101 on the release 2.1 RTL, 1,070; 7
   * - Cell area, wire length, synthesized cells (sign-off)
     - 10,020 um2, 646,570 um, 50,048
     - the same
     - 9,751 um2, 647,170 um, 49,922

The mutants are drawn from the RTL, so this draw differs from release 2.1's. Of the 32 mutants of the whole draw,
29 were caught, 20 and 27 were shown by sign-off's own analysis to change nothing, and 22 (bit 4 of the credit sum
stuck at 0, the same change as release 2.1's mutant 22) survived; ``make proofs`` holds its proof. Of the control
draw, 20 were caught, 104 was shown to change nothing, and 110 (the popcount's control reset lost) was set aside by
sign-off's rule. Mutant 109 is caught only by the tile counter's bench of its own, so control mutants read 95% by
the design's own bench alone. The forecast mutant of earlier draws (33) is not drawn this time; its proof still
runs in ``make proofs``.

The project's own checks on the routed layout, in ``make signoff``:

- Global routing: 2 gcell edges over the held-back capacity at the first route and 1 after the repair on the
  routes, with free tracks, a horizontal edge in the band at (81.5, 97.5) um that butterfly nets cross (release
  2.1: 10 and 2). Detailed routing ended with no violation, and the ECO found no hold endpoint under its floors
  (0 edits).
- The floorplan check at detailed placement: datapath utilization 48.4%, within 2 points of 48%; 50.5% on the
  final stage, reported only.
- Scan shift through all nine chains (13,961 stages, 3,648 shifts) on the stitched and the routed netlists, and its
  refusal cases on five broken netlists.
- The four-state check on RTL and the routed netlist, equivalence of the stitched and the routed netlists with the
  RTL (``scan_en`` = 0), and their refusal cases.
- Port clocks: ingress 7.9 ps apart at SS and 5.6 ps at FF, egress 5.7 and 5.4 ps, APB 2.4 and 1.6 ps; insertion
  at most 321.3 ps at SS and 189.1 ps at FF. Macro clock advance at FF 59.2 to 77.8 ps, floor 34.0 ps.
- The read cycle at 0.909 ns: least read slack +240.1 ps (bank 1 half 0), inputs at least +390.1 ps.
- Hold cells: 2,986, all delay cells (2,024 on input paths, 24 in the channels, 915 functional, 23 on scan links).
- SLVT at 1.11% of the routed netlist's 61,151 cells; 13,506 of 13,977 registers (96.6%) behind 140 clock gates;
  63 groups of spare cells (693 cells, 1.24% of 55,968 cells).
- The hand-off checks at both grades: the abstract, the hand-off constraints equal to the layout's timing
  (0.00 ps), and the timing models within 6.08 ps of flat timing beyond the allowance for the left-out arcs, with
  no negative port slack; the least port slack is +10.2 ps at FF in the model (APB input hold).
- The proofs (credits 47 s, forecast 63 s, the two popcount proofs 9 s each) and their refusal cases.

``make setup-endpoints`` on the build, run once after it: no endpoint under 30 ps at SS at 0.909 ns, 280 under
91 ps, and the least at the ingress +49.8 ps (``ingress.survivors[1]``), above the 6.5 ps that the timing models
may read too high.

The release runs of both configurations on that build, side by side with four threads each at commit 577a250,
which adds the recorded figures and changes nothing else that the build reads, took 48 min 47 s and ended in::

  SIGNOFF PASS scg_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within the record (``record``: 21 of 21 items passed, the replay case's figure among them). At a
release the design's own bench alone binds: lines 99.17%, branches 99.03%, all mutants 96.7% (29 of 30) and
control mutants 95% (19 of 20), where mutant 109 survives, since the bench of its own that catches it does not
count, and mutant 110 was set aside by rule.

``.ci/run`` with an empty ``HOME``, a bare environment and six threads in a clean clone of commit 6ef530b, beside
the release runs, passed 19 of 19 steps in 10 min 9 s.

Left open or unchecked
----------------------

- Global routing ends with one edge over the held-back capacity, where the target is none (``signoff/pending``).
  Nothing was tried on this layout to remove it.
- The tile time bound of 1,041 cycles with replays rests on the plan's derivation, and the bench times one replay
  case. The probe that reached 1,038 cycles is not in the repository.
- The word queue has no spare entry above the plan's bound of seven words in credit.
- The static drop on VSS at 1.1 GHz rose from 0.37% to 0.47%, at a macro clock tap, within the block's 0.5%; the
  cause was not traced.
