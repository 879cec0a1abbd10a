# scg: selection-compaction and gather block

scg is one slice of a data-center analytics accelerator. It takes a tile of 8,192 rows on a 512-bit AXI4-Stream,
keeps the rows that a 16-bit selection bitmap per beat selects, joins each kept row's two 16-bit codes to its value
from a deferred 32-bit column held in eight `fakeram_256x128` SRAMs, and sends the joined 64-bit rows out in
position order on a second 512-bit stream. An APB register file on its own 100 MHz clock gives control, status,
counters and a gather latency monitor. It is built on ASAP7 at 1.0 GHz, about 50,000 standard cells placed flat in
an L-shaped outline whose northeast quarter belongs to the neighbouring block.

![Routed layout of scg](doc/scg_layout.png)

The picture is the routed layout of commit 168e58b in the 220 um box: banks 0 and 1 on the north edge, banks 2
and 3 below them on the south edge, all four pairs standing upright with their channels between the halves, and
the neighbour's quarter shaded. It is written by `flow/final_picture.tcl` and scaled down for this page.

**The block is signed off.** The whole sign-off run on the layout of commit 168e58b ends in `SIGNOFF PASS scg: 28
passed` (`runs/final_signoff.rst`), and its figures stand in `runs/signoff.csv`. A repeat run on commit 1dbaae5
passed all 29 checks, the record among them. The RTL is frozen at commit
6478967 and the outline at 220 x 220 um. `signoff/pending` lists no open item. `make views` builds the hand-off
views (see the integration notes).

## Targets and results

Figures come from the whole sign-off run on commit 168e58b (`runs/final_signoff.rst`) unless the row names
another run. Setup is at SS and hold at SS, TT and FF, with 5% OCV (10% on the macros) and the specification's
uncertainty.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, func | 1.0 GHz, slack at least 0 | +92.3 ps | met | sign-off `slack` |
| Hold, func, worst of SS/TT/FF | at least 0 | +2.0 ps (FF) | met | sign-off `slack` |
| Scan shift at 100 MHz, setup and hold | at least 0 | +420.3 ps, +2.0 ps | met | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | crossings listed and bounded | met | sign-off `crossings`, `constrained` |
| Tile time at 25% selectivity | at most 1,034 cycles | 1,025 | met | bench `workload` |
| Gather latency without conflicts | at most 7 cycles | 7 on RTL and both netlists | met | bench `latency`, sign-off `gatesim` |
| Static IR drop per rail | at most 2% | 0.69% | met | sign-off `ir` |
| SLVT share of cells | at most 32% | 1.28% | met | `scripts/vt_share.tcl` on the routed netlist |
| Datapath utilization at placement | 48% | 48.2% (overall 39.3%) | met | `scripts/check_floorplan.tcl` |
| Cells | about 50,000 | 50,663 synthesized, 68,122 placed | met | sign-off `size`, `placement` |
| Signal layers | M1 to M7, M8 and M9 power only | as limited | met | sign-off `routing` (`top_layer`) |
| Clock skew and port skew | sign-off's bars | 38.0 ps, 14.5 ps | met | sign-off `clocks` |
| Clock spread and insertion at port registers | 30 ps; 350 ps SS, 250 ps FF | 22.3 ps; 303.2 ps SS, 182.8 ps FF | met | `make check-port-clocks` |
| Full scan | every flip-flop but synchronizers | 9 chains (7 x 1,661, 1,662, 77) | met | `make scan-shift` on the routed netlist |
| No control output unknown after reset | four-state simulation | none unknown | met | `make xcheck` on RTL and the routed netlist |
| Equivalence of the routed netlist | equal to the RTL | equivalent (`scan_en` = 0) | met | `make equiv-final`, sign-off `equiv` |
| Line and branch coverage | at least 90% | 98.9%, 98.7% | met | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | met | sign-off `mutants` |
| Routing, DRC, LVS | no marker, no open | none | met | sign-off `routing`, `drc`, `lvs` |
| Slew, capacitance | Liberty's limits | within | met | sign-off `electrical` |

Timing, power and drop figures rest on extracted parasitics and on the macros' typical-only timing view, so those
that touch the macros are estimates. The block's own drop of 0.69% is above the 0.5% share that the integration
notes give it and within the 2% limit. Four mutants survive, within the bars (`runs/final_signoff.rst`).

## Building

The project needs the installed sign-off command `signoff` and the design tools named in `tools/README.rst`
(synthesis, place and route, simulation, equivalence), OpenROAD, Verilator and KLayout, with the ASAP7 platform
under `$FLOW_HOME`. `build/` receives every result.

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/scg.toml` and the project's checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants`,
synthesis, the flow through scan stitching with the floorplan check and its refusal cases, the equivalence of the
stitched netlist, the scan shift and four-state simulations with their refusal cases, and `signoff run --early` on
the stitched DEF.

## Documents

- `doc/plan.rst`: the design plan (pipeline, memory map, throughput, clocks, floorplan, utilization)
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
