Whole sign-off run on the frozen RTL
====================================

Run: ``make layout`` at commit 75b5911 (RTL frozen at 6478967, 220 um box, 8 threads), then
``signoff run signoff/scg.toml`` (whole, both modes, SS, TT and FF), started 03:06 and finished 03:53.

Verdict lines of the report, one a check::

    PASS   lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings
    PASS   placement, macros, grid, power, ir, corners, slack, clocks, sdc, constrained, exceptions, goals
    FAIL   routing      4 of 16 items passed
    FAIL   drc          3 of 5 items passed
    FAIL   lvs          6 of 7 items passed
    FAIL   parasitics   0 of 3 items passed
    FAIL   electrical   11 of 13 items passed
    ERROR  record       runs/signoff.csv has no row for scg
    N/A    frozen, antenna, rebuilt, levels, faults

Failing items as the report gives them::

    rules/Short/M4           2141  gather._02946_ and inst:gather.bank[3].pair.half[1].macro.macro at 218.827 27.852 um ...
    rules/Metal_Spacing/M4    801  VDD and gather._02947_ at 218.526 27.876 um ...
    rules/Corner_Spacing/M4   266  VDD and gather._02947_ at 218.526 27.876 um ...
    opens                       3  rob._01045_ (rob._19380_/B2 on M1 at 195.291 76.527 um does not reach hold9579/A) ...
    drc rule/M4.W.5             4  'Min. horizontal width of M4 : 44nm' at (149.79, 56.36) ...
    drc rule/M2.S.6             1  at (183.88, 93.52)
    slew/func/SS                3  scan_enable_l2_62/A 0.3259 ns (at most 0.32)

Nearly all router markers sit on one line, y = 27.85 um (and 17.83 um), along the pin edges of the four rotated
macros of banks 2 and 3. After the R90 and R270 turns the macros' pins lie in one row on M4, where the macros' own
M4 supply stripes run north to south beside them. The router reaches the pins on M4 and its wires touch the
stripes and the macro obstruction next to each pin. Aligning the pins to the M4 tracks (commit 75b5911) let the
router reach every pin, but not without these shorts. The upright banks 0 and 1 route clean. The likely remedies
are to enter the rotated pins from M5 with M4 blocked beside the pin edge, or to turn banks 2 and 3 so that their
pin edges face away from the supply stripes' ends. Neither has been tried yet.

The three open nets in the reorder buffer and the five DRC markers sit where detailed routing ended with markers
left (2,331 after its last pass), and global routing still had 39 overflowing gcell edges. The scan_en slew
misses by 6 ps on three second-level buffers of the hand-built tree, which repair is kept away from.

=========================================== ==========================================
Figure                                      Value
=========================================== ==========================================
setup slack, func, SS / TT / FF             +59.3 / +214.9 / +297.8 ps
hold slack, func, SS / TT / FF              +17.4 / +9.8 / +6.1 ps
setup slack, shift, SS                      +415.1 ps
clock skew, latency, port skew              30.1 ps, 280.8 ps, 10.2 ps
clock slew at TT                            32.5 ps (limit 60)
static IR drop                              0.62% (4.3 mV)
power (workload)                            85.8 mW, 63.1 mW of it in the macros
cells placed, synthesized                   67,581, 50,663
cell area                                   10,470 um2
bench tile cycles, gather latency           1,025, 7
lines, branches covered                     98.9%, 98.7%
mutants caught, all and control             93.3%, 90.0%
router markers, DRC markers                 3,225, 5
=========================================== ==========================================

The macros' clock pins led the channel registers that launch into them by 71 to 111 ps at SS and 43 to 64 ps at FF
after the tree (``flow/cts.tcl``'s report in ``6_final.log``), against the 90 ps planned at SS. The datapath
utilization at detailed placement was 48.2% and the overall figure 39.4%. SLVT cells were 0.99% of the routed
netlist's cells (``scripts/vt_share.tcl``).

Checks of the project's own on the routed netlist: the shift simulation passed all nine chains (13,366 stages,
3,500 shifts), the routed netlist was proved equal to the RTL with ``scan_en`` held low, and SLVT was 0.99% of cells.
The floorplan check, written for the placed design, gave 944 faults on the routed one: it cannot trace the chains
through the hold buffers that repair put on chain links, it looks for the channel regions that the clock tree
stage removes, and it holds the routed cell area to the placement target. It passes at placement.
