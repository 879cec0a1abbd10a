# scg: selection-compaction and gather block

scg is one slice of a data-center analytics accelerator. It takes a tile of 8,192 rows on a 512-bit AXI4-Stream,
keeps the rows that a 16-bit selection bitmap per beat selects, joins each kept row's two 16-bit codes to its value
from a deferred 32-bit column held in eight `fakeram_256x128` SRAMs, and sends the joined 64-bit rows out in
position order on a second 512-bit stream. An APB register file on its own 100 MHz clock gives control, status,
counters and a gather latency monitor. It is built on ASAP7 at 1.0 GHz, about 50,000 standard cells placed flat in
an L-shaped outline whose northeast quarter belongs to the neighbouring block.

![Routed layout of scg](doc/scg_layout.png)

The picture is the routed layout of commit 7f8662d in the 220 um box: banks 0 and 1 on the north edge, banks 2
and 3 below them on the south edge, all four pairs standing upright with their channels between the halves, and
the neighbour's quarter shaded. It is written by `flow/final_picture.tcl` and scaled down for this page.

**Release 1.0 is signed off.** `make signoff` from a clean clone of commit 7f8662d rebuilt the block and passed
every check of the project's own, and its whole sign-off run ended in `SIGNOFF PASS scg: 28 passed`
(`runs/closure_signoff.rst`, figures in `runs/signoff.csv`). The release run `signoff run signoff/scg.toml
--release` on that build then ended in `SIGNOFF PASS scg: 29 passed`, the record among them (`runs/release.rst`).
The RTL is frozen at commit 6478967, apart from assertions that no netlist holds, and the outline at the 220 x 220
um box, which the specification's limits now hold as a goal. `signoff/pending` lists no open item. `make handoff`
builds the hand-off views, and the release notes (`doc/release_notes.rst`) list them with the known limits.

## Targets and results

Figures come from the whole sign-off run of `make signoff` on commit 7f8662d (`runs/closure_signoff.rst`) unless
the row names another run. Setup is at SS and hold at SS, TT and FF, with 5% OCV (10% on the macros) and the
specification's uncertainty.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, func | 1.0 GHz, slack at least 0 | +121.7 ps | met | sign-off `slack` |
| Hold, func, worst of SS/TT/FF | at least 0 | +5.7 ps (FF) | met | sign-off `slack` |
| Scan shift at 100 MHz, setup and hold | at least 0 | +423.6 ps, +5.7 ps | met | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | crossings listed and bounded | met | sign-off `crossings`, `constrained` |
| Tile time at 25% selectivity | at most 1,034 cycles | 1,025 | met | bench `workload` |
| Gather latency without conflicts | at most 7 cycles | 7 on RTL and both netlists | met | bench `latency`, sign-off `gatesim` |
| Static IR drop per rail | at most 2% (0.5% for the block's own share) | 0.36% (2.49 mV) | met | sign-off `ir` |
| SLVT share of cells | at most 32% | 2.36% | met | `scripts/vt_share.tcl` on the routed netlist |
| Datapath utilization at placement | 48% | 48.2% (overall 39.4%) | met | `scripts/check_floorplan.tcl` |
| Outline | the 220 x 220 um box | 48,400 um2 | met | sign-off `goals` |
| Cells | about 50,000 | 50,663 synthesized, 59,739 placed | met | sign-off `size`, `placement` |
| Signal layers | M1 to M7, M8 and M9 power only | as limited | met | sign-off `routing` (`top_layer`) |
| Clock skew and port skew | sign-off's bars | 37.1 ps, 14.6 ps | met | sign-off `clocks` |
| Clock spread and insertion at port registers | 30 ps; 350 ps SS, 250 ps FF | 21.9 ps; 316.8 ps SS, 190.8 ps FF | met | `make check-port-clocks` |
| Full scan | every flip-flop but synchronizers | 9 chains (7 x 1,661, 1,662, 77) | met | `make scan-shift` on the routed netlist |
| No control output unknown after reset | four-state simulation | none unknown | met | `make xcheck` on RTL and the routed netlist |
| Equivalence of the routed netlist | equal to the RTL | equivalent (`scan_en` = 0) | met | `make equiv-final`, sign-off `equiv` |
| Line and branch coverage | at least 90% | 99.3%, 99.0% | met | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% (95.0% by the main bench alone, which binds at a release) | met | sign-off `mutants` |
| Routing, DRC, LVS | no marker, no open | none | met | sign-off `routing`, `drc`, `lvs` |
| Slew, capacitance | Liberty's limits | within | met | sign-off `electrical` |
| Hand-off views against the layout | models within 10 ps, constraints within 0.5 ps | models within 6.9 ps beyond the allowance for left-out arcs, constraints within 0.01 ps | met | `make check-handoff` |

The routed block holds 2,871 hold cells, where the layout before the closure run held 11,515. The scan chains now
follow the clock tree, the macros' clock buffers stay at their pins, and hold repair uses delay cells
(`runs/closure_signoff.rst`).

Timing, power and drop figures rest on extracted parasitics and on the macros' typical-only timing view, so those
that touch the macros are estimates. Sign-off's DRC samples 97 of the die's 484 windows, and its equivalence rests
on random cycles for one of 41,871 compare points (`ingress.survivors[1]`). Mutants 22 and 31 survive in
sign-off's count. No input sequence exposes them, and each has a finished proof of the project's own (`make
proofs`). Mutant 104 is caught by a bench of its own, which does not count at a release, where it survives too. The
timing models leave out the full adders' arcs from CON to SN, and the integration notes give what that and their
lumped clock pin cost.

Two findings of the design review stay open for a later layout: 213 of the 320 hold cells on macro inputs stand
outside their channel (R24), and three of every four M5 straps sit off the track grid (R22). Neither costs slack or
a marker that sign-off sees.

## Building

The project needs the installed sign-off command `signoff` and the design tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, Verilator, KLayout, and Yosys with SymbiYosys and
Yices for the proofs, with the ASAP7 platform under `$FLOW_HOME`. `build/` receives every result.

| Command | What it does |
|---|---|
| `make synth` | synthesis into `build/synth/scg.v`, with the cell count by unit |
| `make flow-ci` | floorplan, scan swap, global placement and scan stitch, then the floorplan check |
| `make place` | placement with repair, then the floorplan check |
| `make layout` | clock tree, routing, ECO, fill, GDS, hand-off views and the layout picture |
| `make check-port-clocks` | clock spread and insertion at the port registers of the routed block |
| `make equiv-stitch` | equivalence of the stitched netlist with the RTL |
| `make scan-shift` | shift simulation through all nine scan chains |
| `make xcheck` | four-state check that no control output is unknown after reset, on RTL and netlist |
| `make model` | the two Murphi models of the gather protocol (installs `rumur`; outside CI) |
| `make hold-cells` | hold cells of a stage by class, with area and leakage |
| `make proofs` | the proofs behind mutants 22, 31 and 105, and `make proofs-refusals` their failing cases |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest |
| `make check-handoff` | the abstract, the hand-off constraints and the timing models against the layout |
| `make signoff` | everything from a clean checkout to GDS, the project's checks, then `signoff run signoff/scg.toml` (`SIGNOFF_FLAGS=--record` records the figures) |

The test command is `bash .ci/run`. It runs `signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants`
beside synthesis and the flow through scan stitching with the floorplan check and its refusal cases, then the
equivalence of the stitched netlist, the scan shift and four-state simulations, the proofs, their refusal cases,
and `signoff run --early` on the stitched DEF, side by side.

## Documents

- `doc/plan.rst`: the design plan (pipeline, memory map, throughput, clocks, floorplan, utilization)
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release_notes.rst`: what release 1.0 hands off and its known limits
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
