Release 2.1: the port groups' clock held by the tree, the grid on the track grid, and hold at sign-off's reference
==================================================================================================================

Release 2.1 is a new base layout (base revision 4, metal revision 1) of release 2.0, with release 2.0's RTL,
constraints, outline, pins, macros and scan chains. The design plan's section "Port clocks and grid landings
(release 2.1)" sets its aims, and the design review's section "Port clocks and grid landings" its findings. This
record gives each run that decided something on the way, in order, and the sign-off of the released layout.

The builds of the trials below ran on a machine that was later shut down, and their logs went with it. Their
figures here are those written down when each trial ran, in the commit messages and the plan. The runs of the
sign-off section, and the trial on release 2.0's grid, were run again on a new machine, and their logs were read
for this record.

The port groups' clock branch
-----------------------------

Commit 423055a builds the branch. The tree stage finds by query the registers of both stream groups, as
``make check-port-clocks`` finds them (1,131 registers, ``regs.tiles_open`` and ``regs.done`` in both), and the
90 pins of ``clk`` in front of them: the ingress beat's clock gate, the ten egress row gates, and 79 registers
that hang on ``clk`` itself. These pins move to a net ``port_clock`` behind one BUFx12 root buffer at their
centre. The stage takes every other pin off ``clk``, builds the branch alone with its own skew aim, marks its
cells and nets as not to be touched, takes out any buffer that the builder put above the branch's root, puts the
other pins back, and builds the main tree. The stage writes every group register's arrival at SS and FF into
``build/flow/7_1_cts_port_clocks.tsv``, and the final stage prints each group's spread and the range of its
change since the tree.

The aim follows the plan's rule: the 30 ps bar less the range of the tree-estimate-to-final-stage difference over
a group, less at least 5 ps. Release 2.0's ranges (8.0 ps and 4.1 ps over the ingress group at SS and FF, 10.1 ps
and 6.8 ps over the egress group) gave 14 ps for the first layout with the branch, on release 2.0's placement and
grid, whose range over the ingress group at SS was 16.2 ps. The aim is therefore 8 ps (30 - 16.2 - 5 = 8.8 ps).
The stage passes the aim to the builder as its skew limit for the branch, which it holds at the slow corner, and
forbids it to copy gates in the clock network, which could leave part of the branch on buffers above its root.

The spread on the final stage of each layout with the branch, by ``make check-port-clocks``:

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Layout
     - Ingress at SS, FF
     - Egress at SS, FF
     - Change since the tree at SS, ingress and egress
     - Insertion at SS, FF
     - Macro advance at FF
   * - Release 2.0, no branch (its record)
     - 29.6 ps, 26.8 ps
     - 20.0 ps, 13.6 ps
     - 8.0 ps, 10.1 ps
     - 306.2 ps, 185.3 ps
     - 43.8 to 82.2 ps
   * - Layout c: on-grid landings, bank pairs kept, density 0.62 (build of commit 14f9713)
     - 3.9 ps, 4.2 ps
     - 7.3 ps, 3.5 ps
     - not kept
     - not kept
     - not kept
   * - Release 2.1's placement with release 2.0's grid (commit 74c2787 with the landings of commit 52b9e65
       taken back, ``make finish check-port-clocks THREADS=4``)
     - 2.8 ps, 4.6 ps
     - 4.7 ps, 3.6 ps
     - 4.3 ps, 6.0 ps
     - 313.2 ps, 187.3 ps
     - 39.8 to 79.4 ps
   * - Layout e, released: on-grid landings, density 0.56 with corner blockages (``make signoff`` at commit
       74c2787)
     - 5.2 ps, 7.1 ps
     - 8.2 ps, 6.3 ps
     - 4.4 ps, 8.6 ps
     - 322.8 ps, 192.1 ps
     - 53.1 to 76.0 ps

The spread held on both grids and on every layout of the table, and its change from the tree to the final stage
(4.3 to 8.6 ps at SS where it was kept) stayed within the 16.2 ps that the aim allows for. On the released layout the widest group is the egress at SS, 8.2 ps,
21.8 ps below the bar, and the APB group spreads 3.5 ps at SS and 2.8 ps at FF.

What the branch costs, release 2.0 against release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack at SS, 0.909 ns and 1.0 ns (sign-off)
     - +66.3 ps, +157.3 ps (``m_axis_tready`` to the gating check of ``egress.row[0].out_gate``)
     - +42.1 ps, +133.1 ps (``s_axis_tuser[0]`` to ``ingress.row_bitmap[12]``)
   * - Hold slack at FF (sign-off), on input ports and inside
     - +4.2 ps (``s_axis_tdata[366]``)
     - +11.9 ps (``apb_paddr[3]``), +12.4 ps inside (``regs.tiles_high[9]`` to ``regs.rows_high[15]``)
   * - Hold cells on input paths
     - 1,976
     - 2,053
   * - Insertion at the port registers, SS and FF
     - 306.2 ps, 185.3 ps
     - 322.8 ps, 192.1 ps
   * - Macros' clock advance at FF
     - 43.8 to 82.2 ps
     - 53.1 to 76.0 ps
   * - Clock tree and clock gates at TT, 1.1 and 1.0 GHz
     - 3.70 mW, 3.37 mW
     - 4.35 mW, 3.97 mW
   * - Port skew at SS, TT, FF (sign-off's ``clocks``, 1,133 port registers)
     - 16.5 ps at most
     - 14.6, 16.9, 18.0 ps

The worst setup path at 0.909 ns is no longer a gating check but an ingress input, and it carries two hold cells,
an HB1 and an HB4 of 135.5 ps together, from the repair before routing, from ``signoff/scg_1g1``'s
``timing/func/SS/setup.rpt`` (lines cut)::

  Startpoint: s_axis_tuser[0] (input port clocked by clk)
  Endpoint: ingress.row_bitmap[12]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
      0.3342 ^ gather.g1_codes[3][29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)     reference register
      0.7342 v input external delay                                       400 ps after it
      0.9735 v ingress._3298_/Y (AND2x2_ASAP7_75t_SL)
      1.0050 v hold11817/Y (HB1xp67_ASAP7_75t_R)
      1.1090 v hold10035/Y (HB4xp67_ASAP7_75t_R)
      1.1091 v ingress.row_bitmap[12]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
      1.0095 ^ port_clock_root/Y (BUFx12_ASAP7_75t_L)                      the branch's root
      1.2059 ^ ingress.row_bitmap[12]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)  clock 0.909 later
      1.1511   data required time (30 ps uncertainty, 24.8 ps setup)
      0.0421   slack (MET)

The clock tree and its gates draw 0.65 mW more at 1.1 GHz. The tree stage's log gives the branch 231 cells and
nets of its own, and the routed tree holds 1,312 buffers and inverters in all; how much of the growth is the
branch's own buffers and how much the main tree's balancing of them was not split. The static drop's worst point
is now the branch's root buffer, ``clkbuf_0_port_clock``, at 2.56 mV (below).

Global routing
--------------

With the spread held by the branch, the grid change of release 2.0's trial f came back (commit 52b9e65): the
stacks from the M2 rails to the M5 straps land on M3 and M4 on the routing tracks at least width. On release 2.0's
placement it had taken the global route's edges over the held-back capacity from 110 to 76 at the first route and
from 109 to 71 after repair. The congestion map of the on-grid layout then showed two causes, each fixed on its
own, and the held-back capacity of 25% stayed as it was:

- Bank pairs flattened into the gather. The bank pairs' word select merged in synthesis with the OR of the four
  banks' read words into about 250 gates that each read the macros of two banks, so their read data crossed the
  band between the channel mouths. Synthesis keeps each bank pair (``scg_bank``) as a module (commit 29acf1f),
  and then 6 gates read two banks. The first route's edges fell from 76 to 23 and those after repair from 71 to 14,
  with placed setup +78.4 ps against +68.5 ps. The build of commit 14f9713 with it (layout c below) read 24 and 19.
- The band's lowest rows packed. At a placement density of 0.62 the band's lowest rows were full, and their east
  to west nets filled the gcells at the macro corners beside the channel mouths, which lose M2 and M4 to the
  macro. Placement runs at a density of 0.56 with soft blockages at the macro corners that face the band
  (commit 3232582). The edges fell from 24 to 10 at the first route and from 19 to 2 after repair.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Layout
     - Edges over, first route
     - After repair
     - Setup at SS, 0.909 ns
     - Hold at FF
     - Static drop, 1.1 GHz
   * - Release 2.0 (its record), grid off the track grid
     - 110
     - 109
     - +66.3 ps (sign-off)
     - +4.2 ps (sign-off)
     - 0.46% (3.25 mV)
   * - Release 2.0's trial f: release 2.0 with on-grid landings (its record)
     - 76
     - 71
     - +45.1 ps (sign-off)
     - +12.9 ps (sign-off)
     - not run
   * - First trial of the kept bank pairs (commit 29acf1f), on-grid landings, density 0.62
     - 23
     - 14
     - +78.4 ps placed (flow)
     - not kept
     - not run
   * - Layout c: the build of commit 14f9713, on-grid landings, bank pairs kept, density 0.62
     - 24
     - 19
     - +64.8 ps (sign-off)
     - +7.8 ps (sign-off)
     - 0.38%
   * - Release 2.1's placement with release 2.0's grid (commit 74c2787 with the landings taken back)
     - 7
     - 4
     - +36.0 ps (flow, final stage)
     - +12.6 ps (flow, final stage)
     - not run
   * - Layout e, released: on-grid landings, bank pairs kept, density 0.56 with corner blockages
     - 10
     - 2
     - +42.1 ps (sign-off); +42.3 ps (flow, final stage)
     - +11.9 ps (sign-off); +12.5 ps (flow, final stage)
     - 0.37% (2.56 mV)

The two edges left after repair both have free tracks, and each is over by one track. One is a horizontal edge at
the east edge of bank 3's east half (x = 89.5 um, y = 79.2 um), where M6 is the only horizontal layer over the
macro and the edge holds 7 routes against 6: seven nets run from the band north of the macro (the butterfly's
middle registers, the gather's value select) to cells beside the macro's east side at y = 76 to 80 um (the
butterfly's output stage and the gather's ``g4_value`` registers), and their routes cross the macro's edge at their
loads' row. The other is a vertical edge in bank 1's channel (x = 69.0 um, y = 152.2 um) with 26 routes against 25,
where the bank pair's word select stands and its outputs run south to the channel's mouth. Detailed routing ended
with no marker on the layouts read here. The target of no edge stays open in ``signoff/pending`` with these figures,
after three changes that each took part.

On release 2.1's placement the grid matters less than on release 2.0's: with release 2.0's landings off the track
grid the same placement ended with 7 edges at the first route and 4 after repair, against 10 and 2 on the track
grid. Its four edges after repair lie where the released layout's two lie: two horizontal edges at the east edge of
bank 3's east half (at y = 70.1 and 79.2 um, 6 tracks each), one horizontal edge in the band at the mouth of bank
3's channel, and the vertical edge in bank 1's channel. The strap columns no longer hold a group of edges of their own;
the landings stay for their effect on release 2.0's placement, for two edges fewer after repair here (though
three more at the first route), and for the drop below. Routing harder does not remove the last two: the global route with its 50 rounds of congestion repair asked
for outright (``-congestion_iterations 50``, which turns off the early end, on the released layout's database after
the tree) stopped after the same six rounds with the same 10 edges, since every edge left has free tracks, and
after repair ended with the same 2.

A fourth change was judged at global route only, after the release's sign-off: soft blockages 10 um wide on the
east sides of the east halves, over the 15 um below the corner that faces the band, so that the cells that the
band's nets reach beside bank 3's east half stand beyond the gcells that the macro's edge takes (commit 209b9dc
with ``flow/global_place.tcl`` changed, ``make global-route THREADS=4``). The edges at bank 3's east edge went,
but the count fell only to 4 at the first route and stayed at 2 after repair, both now vertical edges in bank 1's
channel at y = 150 um (24 routes against 23), with setup at SS on the global routes at +25.8 ps after repair,
against +18.4 ps on layout e. The channel's edges are the group left; no change was made for them.

At least width the landings carry fewer cuts, and the stacks carry most of the block's own drop, so the drop was
read on the routed layout of the changed grid at 1.1 GHz before the release runs: 0.37% (2.56 mV) on VDD and 0.36%
(2.49 mV) on VSS at 1.1 GHz, and 0.33% (2.33 mV) and 0.32% at 1.0 GHz, with the worst point at the branch's root
buffer ``clkbuf_0_port_clock``, within the block's 0.5% share and below release 2.0's 0.46% (3.25 mV). The grid
stays.

Layout c read +64.8 ps of setup at SS at 0.909 ns and 72.4 mW, and layout e +42.1 ps and 73.3 mW. The density
change moved the whole placement, so not all of the 22.7 ps and 0.9 mW is the density's own; layout e's wires are
647,170 um long, against release 2.0's 626,589 um.

Hold aimed at sign-off's reference
----------------------------------

Commit 5d130c4 splits the ECO. The first session keeps the threshold swap, whose raise and lower rounds share one
search of the cells on paths under the floor. The second session, ``flow/eco_hold.tcl``, reads the routed
database, the SS, TT and FF libraries and the extracted wires of each corner, and only then the constraints, so
that the port budgets take the register nearest the mean clock arrival over the three corners with wires, as
sign-off does. It prints that register and its arrival at FF. Its floors come from the plan: 6.0 ps inside and
8.0 ps from the inputs, in place of release 2.0's 2 ps and 20 ps. A delay cell goes in only where the endpoint's
setup slack at SS at 0.909 ns is at least 60 ps, and the ECO counts the endpoints that it leaves for want of room.

On the released layout the ECO read +12.4 ps of hold at FF before its edits (+35.7 ps at SS, +18.9 ps at TT),
found no endpoint under its floors, left none for want of setup room, and made no edit::

  eco: clk ports are timed from rob.slot[1].codes[1]$_DFF_P_/CLK, 177.2 ps at FF
  eco: 0 hold endpoints under 6.0 ps, or 8.0 ps from an input, 0 left for their setup slack
  eco: 0 edits, 0 nets rerouted

Sign-off took ``gather.g6_slot[3][3]`` as the reference of the ``clk`` inputs at FF (its ``timing/func/FF/sta.tsv``
at 0.909 ns). In the flow's timing of the final stage, loaded as the ECO loads it, that register's clock arrives at
177.3 ps at FF, 0.1 ps after the ECO's ``rob.slot[1].codes[1]`` at 177.2 ps, so the two references agree. Before
the split, the flow had taken its reference from arrivals without wires, up to 16 ps away at FF in release 2.0.

The least hold slack at FF from each input bus, by the ECO after its edits, by sign-off, and in the hand-off timing
model at 0.909 ns against flat timing of the routed block (``make check-handoff``):

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 24 24

   * - Input bus
     - Ports
     - ECO after its edits
     - Flat timing of the hand-off check (its own budgets)
     - Sign-off (its ten worst hold paths at FF)
   * - ``apb_paddr``
     - 12
     - +12.4 ps (``apb_paddr[4]``)
     - +12.44 ps
     - +11.9 ps (``apb_paddr[3]``), +12.0 ps (``[4]``)
   * - ``apb_pwdata``
     - 32
     - +12.8 ps
     - +12.82 ps
     - +12.8 ps (``apb_pwdata[1]`` and ``[2]``)
   * - ``apb_psel``, ``apb_pwrite``, ``apb_penable``
     - 3
     - +13.5, +20.1, +35.2 ps
     - +13.47, +20.11, +35.25 ps
     - not among the ten
   * - ``m_axis_tready``
     - 1
     - +31.3 ps
     - +31.25 ps
     - not among the ten
   * - ``s_axis_tdata``
     - 512
     - +35.8 ps (``s_axis_tdata[72]``)
     - +35.79 ps
     - not among the ten
   * - ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``
     - 19
     - +42.7, +50.6, +54.7 ps
     - +42.73, +50.58, +54.75 ps
     - not among the ten
   * - ``scan_in``
     - 9
     - +33.1 ps (``scan_in[7]``)
     - +18.10 ps (the check gives the inputs an input delay of its own)
     - not among the ten

The timing models read 0.3 to 4.5 ps less hold than flat timing at FF: 12.11 ps against 12.44 ps on the APB
inputs, 27.40 against 31.25 ps on ``m_axis_tready``, 31.30 against 35.79 ps on the ingress inputs and 17.84
against 18.10 ps on ``scan_in``. The least port slack in the model, +12.11 ps at both grades, is 11.5 ps above
release 2.0's +0.6 ps. Sign-off's least input hold, +11.9 ps, is 0.5 ps under the ECO's least, where the plan
allowed for 1.8 ps, and the ECO's floor of 8.0 ps was not reached on any input, so no input needed an edit.

Hold cells by class, from ``make hold-cells``:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Layout
     - On input paths
     - On macro inputs in the channels
     - Functional
     - On scan links
     - All, area
   * - Release 2.0 (its record)
     - 1,976
     - 329
     - 607
     - 16
     - 2,928, 190.2 um2
   * - Release 2.1
     - 2,053
     - 15
     - 1,091
     - 21
     - 3,180, 217.07 um2

All are delay cells, none a buffer: in release 2.1 2,138 HB1, 49 HB2, 860 HB3 and 133 HB4 (release 2.0: 2,351, 65,
266, 246). Every one of them was put in before the ECO, by the repair after the tree and after global routing; the
ECO, at its new floors and reference, added none. The input paths gained 77 cells, though their floor in the ECO
fell from 20 ps to 8 ps: the branch brings the stream groups' early registers level with their late ones (the
ingress group from 315.5 to 320.7 ps at SS, where release 2.0's spread over 29.6 ps), which takes hold from the
inputs that feed the early ones, and the repair before routing pads them against a reference register chosen
without wires. The functional class grew by 484 cells, as the design review (R69) expected from the skew between
the stream groups and their neighbours; the cells were not traced to those paths one by one. The macro inputs took
314 fewer, with the macros' clock advance at FF at least 53.1 ps, where release 2.0's least was 43.8 ps. The hold
cells add 26.9 um2 and 0.04 mW (0.52 mW against 0.48 mW at 1.1 GHz) of workload power.

The read cycle as a committed check
-----------------------------------

``make check-read-cycle`` (commit 402e95b, ``scripts/check_read_cycle.tcl``) times the routed block at SS at both
grades: each macro's read cycle to the value register and the channel registers' paths into its inputs, by bank
and half, with the macro's clock advance at SS and FF. Its bar is 0 ps of setup slack at SS. Run on release 2.0's
layout it gave the one-off report's figures (+118.6 ps least read slack at 0.909 ns), and its refusal case
``read-cycle-refuses-slow-read`` slows one macro's read in a copy of its timing view and fails as it should. On
release 2.1's layout:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Macro
     - Read at 0.909 ns
     - Inputs at 0.909 ns
     - Read at 1.0 ns
     - Inputs at 1.0 ns
     - Advance at SS
     - Advance at FF
   * - bank 0 half 0
     - +263.9 ps
     - +423.2 ps
     - +354.9 ps
     - +514.2 ps
     - 128.7 ps
     - 64.1 ps
   * - bank 0 half 1
     - +280.9 ps
     - +404.4 ps
     - +371.9 ps
     - +495.4 ps
     - 143.0 ps
     - 76.0 ps
   * - bank 1 half 0
     - +257.2 ps
     - +491.6 ps
     - +348.2 ps
     - +582.6 ps
     - 103.2 ps
     - 53.1 ps
   * - bank 1 half 1
     - +276.4 ps
     - +417.2 ps
     - +367.4 ps
     - +508.2 ps
     - 123.7 ps
     - 69.9 ps
   * - bank 2 half 0
     - +281.7 ps
     - +469.0 ps
     - +372.7 ps
     - +560.0 ps
     - 124.5 ps
     - 67.7 ps
   * - bank 2 half 1
     - +285.6 ps
     - +429.1 ps
     - +376.6 ps
     - +520.1 ps
     - 128.1 ps
     - 70.4 ps
   * - bank 3 half 0
     - +335.6 ps
     - +424.4 ps
     - +426.6 ps
     - +515.4 ps
     - 134.3 ps
     - 74.2 ps
   * - bank 3 half 1
     - +302.2 ps
     - +459.6 ps
     - +393.2 ps
     - +550.6 ps
     - 100.1 ps
     - 59.8 ps

The least read slack at 0.909 ns is +257.2 ps (bank 1 half 0), against +118.6 ps in release 2.0, where the
check's first run read the same figure as the one-off report. In this run's refusal case the slowed read of bank 3
half 1 read -19.6 ps and the check failed on it alone.

Mutant 110
----------

Mutant 110 of sign-off's draw removes the popcount's whole control reset, so that its valid flag, end flag and
count follow their inputs through the main reset. Sign-off sets it aside by its own rule where its analysis of
the mutant finishes, and counts it as a survivor where the analysis ends without a result within its CPU limit.
The verdict therefore depends on the machine: a clean rebuild of commit 4562889, which builds release 2.0's
layout, counted it as a survivor, with control
mutants at 95% (19 of 20), and 90% by the design's own bench alone. ``make proofs`` holds a finished proof of the
project's own, ``proof-popcount-reset``: two copies of the popcount and butterfly, the second with the mutant's
popcount, give the same butterfly outputs in every cycle. It passed in 17 s in this release's ``make signoff``
run. In this release's run at both grades sign-off's analysis of mutant 110 finished and set it aside by
its rule, so control mutants read 100% (20 of 20), and 95.0% by the design's own bench alone; 22 and 33 survived
again, and all mutants read 93.3% (28 of 30). On another machine, or another run, the same sources may read 95%
(19 of 20), as that rebuild did; ``make proofs`` settles mutant 110 either way.

Shared steps in the scripts
---------------------------

Commit 1daaad5 sets the hold cells' name patterns once in ``flow/settings.tcl``, read by the flow, the hold cell
count and the power split; ``scripts/check_timing_model.tcl`` judges each figure in one procedure for the group
and the per-bus comparisons; ``mk/handoff.mk`` runs its refusal cases through one function; and the ECO's raise
and lower rounds share one search (commit 5d130c4). On release 2.0's layout the hand-off checks, their refusals,
the hold cell count (2,928) and the power split (72.46 mW) gave the same results as before.

Sign-off of release 2.1
-----------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 74c2787 with an empty ``build/`` and
a ``HOME`` of its own took 96 min 33 s on the new machine. It built layout e again, byte for byte in its DEF
(``6_final.def`` with MD5 ``0742bfcef5e065cbe65825c4ce64b932``, as the trial's), passed every check of the
project's own, and ran both configurations side by side with four threads each::

  SIGNOFF PASS scg_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS scg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``scg_1g1`` (0.909 ns)
     - ``scg`` (1.0 ns)
     - Release 2.0 (0.909 ns, 1.0 ns)
   * - Setup slack at SS
     - +42.1 ps
     - +133.1 ps
     - +66.3 ps, +157.3 ps
   * - Its path
     - ``s_axis_tuser[0]`` to ``ingress.row_bitmap[12]``
     - the same
     - ``m_axis_tready`` to the gating check of ``egress.row[0].out_gate``
   * - Hold slack, worst of SS, TT and FF
     - +11.9 ps (FF, ``apb_paddr[3]`` to ``apb.request_index[1]``)
     - the same
     - +4.2 ps
   * - Workload power at TT, standard cells
     - 73.33 mW, 22.28 mW (goals 78.5 mW, 23.1 mW)
     - 70.53 mW, 20.36 mW (goals 75.0 mW, 21.0 mW)
     - 72.46 mW, 21.37 mW; 69.74 mW, 19.53 mW
   * - Static drop, VDD and VSS
     - 0.37% (2.56 mV), 0.36%
     - 0.33% (2.33 mV), 0.32%
     - 0.46% (3.25 mV); 0.42% (2.96 mV)
   * - Port skew of ``clk`` (sign-off's ``clocks``)
     - 18.0 ps at FF, at most 45.5 ps
     - the same, at most 50 ps
     - 16.5 ps
   * - Coverage, mutants
     - 99.27%, 99.02%; 93.3%, 100%
     - the same
     - the same
   * - Tile cycles, gather latency
     - 1,025, 1,061, 1,070; 7
     - the same
     - the same
   * - Cell area, wire length, synthesized cells
     - 9,751 um2, 647,170 um, 49,922
     - the same
     - 9,634 um2, 626,589 um, 49,017

Workload power by group at TT, from ``make power-groups`` on each grade's whole sign-off run, with release 2.0's
beside it:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Group
     - 2.1 at 1.1 GHz
     - 2.1 at 1.0 GHz
     - 2.0 at 1.1 GHz
     - 2.0 at 1.0 GHz
   * - Macros, clock pin
     - 9.53 mW
     - 8.71 mW
     - 9.53 mW
     - 8.71 mW
   * - Macros, access and leakage
     - 1.51 mW
     - 1.47 mW
     - 1.56 mW
     - 1.51 mW
   * - Macros, sign-off's 5 mW each
     - 40.00 mW
     - 40.00 mW
     - 40.00 mW
     - 40.00 mW
   * - Clock tree and clock gates
     - 4.35 mW
     - 3.97 mW
     - 3.70 mW
     - 3.37 mW
   * - Registers
     - 9.58 mW
     - 8.75 mW
     - 9.60 mW
     - 8.77 mW
   * - Logic by unit
     - 4.69 mW
     - 4.29 mW
     - 4.98 mW
     - 4.55 mW
   * - Port buffers, timing repair, spare cells
     - 3.14 mW
     - 2.87 mW
     - 2.62 mW
     - 2.39 mW
   * - Hold cells
     - 0.52 mW
     - 0.48 mW
     - 0.48 mW
     - 0.44 mW
   * - All
     - 73.33 mW
     - 70.53 mW
     - 72.46 mW
     - 69.74 mW

The project's own checks on the routed layout, in ``make signoff``:

- Scan shift through all nine chains (12,859 stages, 3,372 shifts) on the stitched and the routed netlists, and
  its refusal case on five broken netlists.
- The four-state check on RTL and the routed netlist, and its refusal case.
- Equivalence of the stitched and the routed netlists with the RTL (``scan_en`` = 0).
- Port clocks: ingress 5.2 ps apart at SS and 7.1 ps at FF, egress 8.2 and 6.3 ps, APB 3.5 and 2.8 ps; insertion
  at most 322.8 ps at SS and 192.1 ps at FF. Macro clock advance at FF 53.1 to 76.0 ps, floor 34.0 ps. Both refusal
  cases failed as they should.
- The read cycle at both grades (above), and its refusal case.
- Hold cells by class (above), and the refusal cases of the count.
- The floorplan check on the final stage (datapath utilization 49.1% there, reported only; 47.0% at the detailed
  placement, where the 48% target holds, within 2 points), SLVT at 0.62% of the routed netlist's cells, 12,411 of 12,875 registers (96.4%) behind 137 clock gates,
  and 63 groups of spare cells (693 cells, 1.23% of 56,149 cells) placed again by query.
- The hand-off checks at both grades: the abstract (1,219 ordered pins, the L blocked), the hand-off constraints
  equal to the layout's timing (0.00 ps), and the timing models within 5.87 ps of flat timing beyond the allowance
  for the left-out arcs, by group and by port bus, with no negative port slack at either grade. The least port
  slack is +35.3 ps at SS and +12.1 ps at FF in the model (APB input hold; +35.7 and +12.4 ps flat). Every
  refusal case failed as it should.
- The proofs of the surviving mutants (``make proofs``), each in 14 to 18 s, and their refusal cases.

The abstract's outline and pins equal release 2.0's: ``build/handoff/scg.lef`` of this build and that of a build of
commit 64a5eee (``make build/handoff/scg.lef THREADS=8`` in a clone of its own, run once for this comparison) are
the same file, byte for byte (MD5 ``08d9c9b65327439e34748bf5d52afe0c``), with ``SIZE 220 BY 220`` and 1,221
pins. The hand-off manifest names release 2.1, base revision 4 and metal revision 1.

The release runs ``signoff run signoff/scg_1g1.toml --release -j 4`` and ``signoff run signoff/scg.toml
--release -j 4`` on that build, side by side at commit 209b9dc, which adds the recorded figures, took 85 min 11 s
and ended in::

  SIGNOFF PASS scg_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure within the record (``record``: 20 of 20 items passed). At a release the design's own bench alone
binds: lines 98.96%, branches 98.69%, all mutants 93.3% and control mutants 95% (19 of 20), where mutant 109
survives, since the bench of its own that catches it does not count, and mutant 110 was set aside by rule.

``.ci/run`` with an empty ``HOME`` and a bare environment in a clean clone of commit 209b9dc, beside the two
release runs, passed 19 of 19 steps in 16 min 47 s (the two early sign-off runs took 13 min 19 s of it). Alone on the
machine, in a clean clone of commit 85d8b21, it passed 19 of 19 steps in 11 min 42 s.


Sign-off after the response waiver's reason was restated
--------------------------------------------------------

Commit 98d88b2 changes text only: the crossing waiver of the response in ``signoff/scg_layout.toml``, now one entry
for ``regs.response_data`` and one for ``regs.response_error`` with the reason that holds for each, the comments
above the bound on the response in both mode constraints, and a comment in the APB unit. The constraints' commands
do not change. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 98d88b2 with an empty
``build/`` took 52 min 15 s and ended in::

  SIGNOFF PASS scg_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS scg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It rebuilt release 2.1's layout: ``6_final.def`` has the MD5 ``0742bfcef5e065cbe65825c4ce64b932`` of the sign-off
above, and the netlists (synthesis and routed), the database, the abstract and every hand-off view but the GDS equal,
byte for byte, those of a build of commit 8f83d38 (``make layout handoff THREADS=8`` in a clone of its own, run once
for this comparison). The two GDS files differ only in their date stamps: a layout comparison of the two in the
layout viewer's Python module found them equal. The recorded figures came out the same, so ``--record`` left
``runs/signoff.csv`` unchanged. The crossing check read 9 of 9 items (215 crossings), with the response's two
entries as items of their own (``qualified/regs.response_data``: 32 crossings, ``qualified/regs.response_error``:
1), and ``sdc``, ``constrained`` and ``exceptions`` (22 exceptions, each with its reason) passed at both grades.

The release runs of both configurations on that build, side by side with four threads each at commit b421e66,
whose later changes since commit 98d88b2 are to documents only, took 44 min 19 s and ended in::

  SIGNOFF PASS scg_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` at 20 of 20 items and the same survivors as the earlier release runs (22 and 33, and 109 among the
control mutants, with 110 set aside by rule). ``.ci/run`` with an empty ``HOME``, a bare environment and six threads
in a clean clone of commit b421e66, beside those runs, passed 19 of 19 steps in 8 min 38 s.


Left open or unchecked
----------------------

- Global routing ends with two edges over the held-back capacity, where the target is none (``signoff/pending``).
  Three changes took the count from 109 to 2, and asking the router for more rounds changed nothing. A fourth,
  blockages beside bank 3's east half, moved the edges into bank 1's channel at global route and was not routed
  further; the channel's vertical edges have no fix yet.
- The hold repair before routing still pads input paths against the reference register that the flow picks
  without wires. On the worst setup path at 0.909 ns two of those delay cells, 135.5 ps at SS, stand on
  ``s_axis_tuser[0]``'s way; the ECO, with the reference fixed, made no edit on the released layout. Moving the
  early repair to a wired estimate was not tried.
- The comparison of the ECO's hold with sign-off's by input bus is complete only for the APB buses, since
  sign-off's report lists its ten worst hold paths at FF; the other buses are compared with the flat timing of the
  hand-off check. The two reference registers were compared in the flow's timing, not in sign-off's.
- The spread of the first layout with the branch, on release 2.0's placement and grid, and layout c's insertion
  and change since the tree were lost with the machine that ran them; only the figures kept in the plan and the
  commit messages are given.
- The clock tree draws 0.65 mW more than in release 2.0, and its split between the branch and the main tree was
  not measured.
- The spare cells' share is 1.23% (63 groups), against release 2.0's 1.18%; the spares follow the cell count
  and the placement, and stay within the 1% to 2% range.
