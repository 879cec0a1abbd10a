Sign-off of the upright banks
=============================

Runs: ``make layout`` at commit 168e58b (RTL frozen at 6478967, 220 um box, 8 threads), which is the layout of
commit 3859007 with one ECO buffer, then ``signoff run signoff/scg.toml --record`` (whole, both modes, SS, TT and
FF). A layout-only sign-off run (``--only`` the layout checks) on commit 3859007's layout came first and found the
one hold miss that the ECO mends.

Cause and fix
-------------

The first whole sign-off (``first_signoff.rst``) left 3,225 router markers at the pin edges of banks 2 and 3,
which the trial floorplan had turned by 90 degrees. A quarter turn is also not allowed in a FinFET kit (design
review R14). Banks 2 and 3 now stand below banks 0 and 1 (R180 and MX), all four channels run north to south, and
M5 straps cross every bank. The pins moved with the banks: the ingress has 45 um of the west edge between bank 2
and bank 0, the egress 94 um of the east edge of the lower leg.

Detailed routing then ended with no marker after its fifth pass (102 after the first). Two flow faults showed up
on the way and were fixed. The routed stages timed the layout without wires, because the extraction reached the
timer only through a SPEF, so the flow reported hold at -22.9 ps where the extracted layout had +18.4 ps at SS. The
timer now takes the extraction at once. Repair behind the clock tree had moved seven channel inverters out of
their channels, so the channel regions are made again before that repair.

The layout-only run failed one path at FF, in both modes::

    fail hold/func/FF: -0.00379 ns (at least 0), scan_in[1] to butterfly.middle_beat[6]$_DFF_P_/SI; 1 of 27884 endpoints miss

The flow's extraction had +7.7 ps on this path, because the two place the port's clock reference 8 ps apart. The
ECO stage (``flow/eco.tcl``) puts one ``BUFx2_ASAP7_75t_R`` in front of the SI pin, with every routed cell
locked, and reroutes the two nets. The router left no marker.

Verdict
-------

Verdict lines of the whole run::

    PASS  lock, size, design, placement, structure, grid, bench, coverage, equiv, electrical, parasitics, slack
    PASS  corners, lvs, crossings, macros, rtl, gatesim, power, routing, ir, exceptions, constrained, clocks
    PASS  sdc, drc, mutants, goals
    N/A   rebuilt, frozen, antenna, levels, faults, record (17 figures written to runs/signoff.csv)
    SIGNOFF PASS scg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A repeat whole run without ``--record``, on commit 1dbaae5, whose changes after 168e58b touch no file that sign-off
reads, compared its figures with ``runs/signoff.csv``::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS scg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commits a616b8e and 3523ef4 later reworded the flow's extraction call and the ECO's cell locking. The layout
rebuilt from them gave a ``6_final.def`` byte for byte equal to the one signed off (sha256 44fc9a60...).

=========================================== ==================================== =================================
Figure                                      First whole run (rotated banks)      This run (upright banks, ECO)
=========================================== ==================================== =================================
setup slack, func, SS / TT / FF             +59.3 / +214.9 / +297.8 ps           +92.3 / +236.7 / +308.8 ps
hold slack, func, SS / TT / FF              +17.4 / +9.8 / +6.1 ps               +19.9 / +11.5 / +2.0 ps
setup slack, shift, SS                      +415.1 ps                            +420.3 ps
clock skew, latency, port skew              30.1 ps, 280.8 ps, 10.2 ps           38.0 ps, 294.1 ps, 14.5 ps
clock slew at TT                            32.5 ps                              38.1 ps (limit 60)
static IR drop                              0.62% (4.3 mV)                       0.69% (4.9 mV)
power (workload)                            85.8 mW                              86.1 mW, 63.0 mW in the macros
cells placed, synthesized                   67,581, 50,663                       68,122, 50,663
cell area                                   10,470 um2                           10,531 um2
gcell edges over the adjusted capacity      39                                   27, all with free tracks
router markers, DRC markers                 3,225, 5                             0, 0
opens (routing, LVS)                        3                                    0
slew misses                                 3 (scan_en trunk)                    0
bench tile cycles, gather latency           1,025, 7                             1,025, 7
lines, branches covered                     98.9%, 98.7%                         98.9%, 98.7%
mutants caught, all and control             93.3%, 90.0%                         93.3%, 90.0%
=========================================== ==================================== =================================

The datapath utilization at detailed placement was 48.2% and the overall figure 39.3%. After the clock tree,
repair added 9,727 cells, nearly all hold buffers. The routed block holds 11,514 hold buffers, 2,029 of them in
the bank channels, where the plan budgeted about 5,500. The rest sit on scan chain links and port paths, where a
flip-flop's output reaches the next one's SI or D within a few microns.

The macros' clock pins come ahead of the channel registers that launch into them by 34 to 112 ps at SS and 10 to 63 ps at
FF on the routed layout (``6_final.log``). Bank 2 has the least advance (34 and 41 ps at SS), because its clock
wire came out longer than the tree stage's estimate, and its inputs take more hold cells than the other banks'.

Checks of the project's own on the routed netlist and database, all passing:

============================================= ====================================================================
Check                                         Result
============================================= ====================================================================
``scripts/vt_share.tcl``                      SLVT 1.28% of cells (874), at most 32%
``make scan-shift`` on ``6_final.v``          9 chains, 13,366 stages, 3,500 shifts, no error
``make xcheck-netlist`` on ``6_final.v``      no control output unknown after reset
``make equiv-final``                          routed netlist equivalent to the RTL, with ``scan_en`` = 0
``make check-floorplan`` on ``6_final``       every item that applies passes; datapath 53.2% reported, not held
``make check-port-clocks``                    spread 22.3 / 11.4 / 10.0 ps (ingress, egress, APB) at SS,
                                              insertion 303.2 / 290.1 / 91.7 ps at SS, 182.8 / 171.6 / 51.3 ps at FF
============================================= ====================================================================

Left as they were: the IR drop of 0.69% is above the 0.5% share that the integration notes give the block, and
within the 2% limit. Four mutants survive, as in the first run, and no short test was found for any of them. Each
was applied by hand to a copy of the RTL and run through all twelve bench runs with a hash of every output in
every half cycle, which came out equal to the real RTL's in every run:

- 22 (ingress, bit 4 of the credit sum on the pop path) changes the design only when the word queue's credit
  count reaches 16, and the count stayed at 8 or below in every run and in 20,000 back-to-back one-beat tiles. A
  model-checking proof that it never exceeds 8 did not finish in 30 minutes, so this is not proved.
- 31 (ingress, the row-phase forecast of a column beat without ``tlast``) matters only at column beat 511, where
  every earlier marker has left G1 and the credit count is 0, so both forecasts agree. The same fault on the row
  beats' copy is caught by ``backpressure``.
- 104 (upper half of ``TILES``, bit 7 of its precomputed increment) shows only at the second carry, after
  131,072 tiles. A scratch run of 131,200 one-beat malformed tiles caught it (``TILES`` read 0x00820080) in
  394,078 cycles, 33 s, which is over the bench's time budget.
- 105 (popcount valid flag without reset) loads one beat into the butterfly's data registers inside a main reset,
  and the next valid beat overwrites them before any output can change while ``scan_en`` is 0. The sign-off DRC ran on 97 of the die's 484 windows, as it draws
them, and its equivalence rests on random cycles for one of 41,871 compare points (``ingress.survivors[1]``).
