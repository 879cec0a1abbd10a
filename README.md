# scg: selection-compaction and gather block

scg is one slice of a data-center analytics accelerator. It takes a tile of 8,192 rows on a 512-bit AXI4-Stream,
keeps the rows that a 16-bit selection bitmap per beat selects, joins each kept row's two 16-bit codes to its value
from a deferred 32-bit column held in eight `fakeram_256x128` SRAMs, and sends the joined 64-bit rows out in
position order on a second 512-bit stream. An APB register file on its own 100 MHz clock gives control, status,
counters and a gather latency monitor. It is built on ASAP7 at 1.0 GHz, about 50,000 standard cells placed flat in
an L-shaped outline whose northeast quarter belongs to the neighbouring block.

![Routed layout of scg](doc/scg_layout.png)

The picture is the routed layout of commit 75b5911 in the 220 um box (banks 0 and 1 upright on the north edge,
banks 2 and 3 rotated on the south edge, the neighbour's quarter shaded). It is written by `flow/final_picture.tcl`
and scaled down for this page.

**The block is not signed off.** The RTL is frozen at commit 6478967 and the outline at 220 x 220 um (commit
c11b9b1). The items that the last sign-off run failed stand in `signoff/pending` with their figures and causes.
The hand-off views are not delivered yet: `make views` stops while the routed layout has shorts.

## Targets and results

Figures come from the whole sign-off run on commit 75b5911 (`runs/final_signoff.rst`) unless the row names
another run. Setup is at SS and hold at SS, TT and FF, with 5% OCV (10% on the macros) and the specification's
uncertainty.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, func | 1.0 GHz, slack at least 0 | +59.3 ps | met | sign-off `slack` |
| Hold, func, worst of SS/TT/FF | at least 0 | +6.1 ps (FF) | met | sign-off `slack` |
| Scan shift at 100 MHz, setup and hold | at least 0 | +415.1 ps, +6.1 ps | met | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | crossings listed and bounded | met | sign-off `crossings`, `constrained` |
| Tile time at 25% selectivity | at most 1,034 cycles | 1,025 | met | bench `workload` |
| Gather latency without conflicts | at most 7 cycles | 7 on RTL and both netlists | met | bench `latency`, sign-off `gatesim` |
| Static IR drop per rail | at most 2% | 0.62% | met | sign-off `ir` |
| SLVT share of cells | at most 32% | 0.99% | met | `scripts/vt_share.tcl` on the routed netlist |
| Datapath utilization at placement | 48% | 48.2% (overall 39.4%) | met | `scripts/check_floorplan.tcl` |
| Cells | about 50,000 | 50,663 synthesized, 67,581 placed | met | sign-off `size` |
| Signal layers | M1 to M7, M8 and M9 power only | as limited | met | sign-off `routing` (`top_layer`) |
| Clock skew and port skew | sign-off's bars | 30.1 ps, 10.2 ps | met | sign-off `clocks` |
| Full scan | every flip-flop but synchronizers | 9 chains (8 x 1,661, 77) | met | `make scan-shift` |
| Line and branch coverage | at least 90% | 98.9%, 98.7% | met | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 90.0% | met | sign-off `mutants` |
| Routing, DRC, LVS | no marker, no open | 3,225 router markers, 3 opens, 5 DRC markers | **open** | sign-off `routing`, `drc`, `lvs` |
| Slew | Liberty's limits | 3 pins of the scan_en tree at 0.326 ns (0.32) | **open** | sign-off `electrical` |

The router markers lie along the pin edges of the rotated macros of banks 2 and 3, and the opens, DRC markers
and missing parasitics follow from the same unfinished detailed route (`runs/final_signoff.rst`). Timing, power
and drop figures rest on extracted parasitics of that layout and on the macros' typical-only timing view, so those
that touch the macros are estimates.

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
| `make equiv-stitch` | equivalence of the stitched netlist with the RTL |
| `make scan-shift` | shift simulation through all nine scan chains |
| `make xcheck` | four-state check that no control output is unknown after reset, on RTL and netlist |
| `make model` | the two Murphi models of the gather protocol (installs `rumur`; outside CI) |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run signoff/scg.toml` and the project's checks |

The test command is `bash .ci/run`. It runs `signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants`,
synthesis, the flow through scan stitching with the floorplan check and its refusal cases, the equivalence of the
stitched netlist, the scan shift and four-state simulations, and `signoff run --early` on the stitched DEF.

## Documents

- `doc/plan.rst`: the design plan (pipeline, memory map, throughput, clocks, floorplan, utilization)
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: the review findings and what covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
