# scg: selection-compaction and gather block

scg is one slice of a data-center analytics accelerator. It takes a tile of 8,192 rows on a 512-bit AXI4-Stream,
keeps the rows that a 16-bit selection bitmap per beat selects, joins each kept row's two 16-bit codes to its value
from a deferred 32-bit column held in eight `fakeram_256x128` SRAMs, and sends the joined 64-bit rows out in
position order on a second 512-bit stream. An APB register file on its own 100 MHz clock gives control, status,
counters and a gather latency monitor. It is built on ASAP7 at 1.0 GHz, about 50,000 standard cells placed flat in
an L-shaped outline whose northeast quarter belongs to the neighbouring block.

![Routed layout of scg](doc/scg_layout.png)

The picture is the routed layout of release 1.1 (commit 05fedb8) in the 220 um box: banks 0 and 1 on the north
edge, banks 2 and 3 below them on the south edge, all four pairs standing upright with their channels between the
halves, and the neighbour's quarter shaded. It is written by `flow/final_picture.tcl` and scaled down for this page.
Release 1.2 differs only in 289 um of wiring on M2 to M5 around two spare-cell groups, which this scale does not
show; `doc/eco.rst` has a picture of the change.

**Release 1.2 is signed off; release 2.0 is in progress on main.** Release 2.0 is the same block closed at 1.1 GHz
as well as 1.0 GHz on a new base-layer revision. Its first step is done: release 1.2's RTL and bench changes
(`STATUS` bit 2 `done`, `ID` 0x5C470002) are folded into `rtl/`, `tb/` and `tests/bench/`, and release 1.2's
metal-only change stage, its patches, its base hash check and its sign-off configuration have left main, since
they apply to release 1.1's database only. `make layout` on main therefore builds a new layout of release 1.2's
function at 1.0 GHz, which is not yet signed off; `runs/release_2_0.rst` records what has been run on it. From
release 2.0 on `ID` names the register interface, and the hand-off manifest gives each layout's base and metal
revision (`doc/interface.rst`, Releases). The figures below are release 1.2's.

Release 1.2 is release 1.1's routed layout changed in its metal and via layers alone, from its spare cells
(`doc/eco.rst`). `make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit 14c6da6 with an empty
`build/` rebuilt release 1.1 byte for byte, checked its hash, applied the patches and the change, passed every check
of the project's own on both layouts, and ended in `SIGNOFF PASS scg_eco: 29 passed` for release 1.2 and `SIGNOFF
PASS scg: 29 passed` for release 1.1 (`runs/release_1_2.rst`, figures in `runs/signoff.csv`). The frozen
comparison with release 1.1 found no cell added, removed, resized or moved, and 25 nets rerouted, the ones that the
change touches. Eight masks change: M2 to M5 and V1 to V4. The release run `signoff run signoff/scg_eco.toml
--release` on that build, at commit 8c51360, ended in `SIGNOFF PASS scg_eco: 30 passed`, the record among them.
`signoff/pending` lists no sign-off item, and one open target of the project's own: global routing of release 1.1
ended with 87 edges over its held-back capacity, where the target is none. The release notes
(`doc/release_notes.rst`) list the hand-off views of each release with the known limits.

| Release | Commit it was built from | Record |
|---|---|---|
| 1.2 | 14c6da6 (record and release run at 8c51360; the change's scripts last mended at 8a8eda8) | `runs/release_1_2.rst` |
| 1.1 | 05fedb8 (record at f1d8a79 and e62c100) | `runs/release_1_1.rst` |
| 1.0 | 7f8662d (record at 1a9a597 and 89ace38) | `runs/closure_signoff.rst`, `runs/release.rst` |

Each earlier release is rebuilt from its own commit, in a clone of its own with an empty `build/` (or a folder of
its own), by `make signoff THREADS=8`; that commit's flow, RTL and configuration are the release's:

- Release 1.2: check out commit 8a8eda8 (or 14c6da6, from which it was signed off; the later commits up to 8a8eda8
  change records and the change's scripts only, and rebuild the same DEF and netlist). `make signoff` rebuilds
  release 1.1's database with `THREADS=8`, holds it to the recorded hash, applies the change, and runs
  `signoff/scg_eco.toml` for release 1.2 and `signoff/scg.toml` for release 1.1. `make eco-views` then builds
  release 1.2's hand-off views in `build/eco/handoff`. Its release run compares with the record of commit 8c51360.
- Release 1.1: the same `make signoff` at commit 8a8eda8 rebuilds it in `build/flow`, and `build/handoff` holds its
  views; or check out 05fedb8. Its release run compares with the record of commit e62c100.
- Release 1.0: check out commit 7f8662d. Its release run compares with the record of commit 1a9a597.

## Targets and results

These are release 1.2's figures. They come from its whole sign-off run in `make signoff` on commit 14c6da6
(`runs/release_1_2.rst`) unless the row names another run; release 1.1's are in `runs/release_1_1.rst`. Setup is at SS and hold at SS, TT and FF, with 5% OCV (10% on the macros) and the
specification's uncertainty.

| Target | Limit | Measured | Status | Run |
|---|---|---|---|---|
| Main clock, setup at SS, func | 1.0 GHz, slack at least 0 | +62.5 ps | met | sign-off `slack` |
| Hold, func, worst of SS/TT/FF | at least 0 | +6.3 ps (FF, the new scan link) | met | sign-off `slack` |
| Scan shift at 100 MHz, setup and hold | at least 0 | +381.1 ps, +6.3 ps | met | sign-off `slack` |
| APB clock | 100 MHz, asynchronous | crossings listed and bounded | met | sign-off `crossings`, `constrained` |
| Tile time at 25% selectivity | at most 1,034 cycles | 1,025 | met | bench `workload` |
| Gather latency without conflicts | at most 7 cycles | 7 on RTL and both netlists | met | bench `latency`, sign-off `gatesim` |
| Workload power at TT | at most 75.0 mW | 69.58 mW | met | sign-off `power`, `goals` |
| Standard-cell power (all less the macros) | at most 20.0 mW | 19.37 mW | met | sign-off `power`, `goals` |
| Static IR drop per rail | at most 2% (0.5% for the block's own share) | 0.41% (2.84 mV) | met | sign-off `ir` |
| SLVT share of cells | at most 32% | 0.13% | met | `scripts/vt_share.tcl` on the routed netlist |
| Datapath utilization at placement | 48% | 46.3% | met | `scripts/check_floorplan.tcl` |
| Outline | the 220 x 220 um box | 48,400 um2 | met | sign-off `goals` |
| Cells | about 50,000 | 49,570 synthesized (patched RTL), 58,503 placed | met | sign-off `size`, `placement` |
| Spare cells | 1% to 2% of the cells | 649 in 59 groups, 1.19%; 8 used by release 1.2, 641 left | met | `flow/spares.tcl`, `eco/spare_eco.tcl` at 8a8eda8 |
| Signal layers | M1 to M7, M8 and M9 power only | as limited | met | sign-off `routing` (`top_layer`) |
| Clock skew and port skew | sign-off's bars | 27.1 ps, 9.7 ps | met | sign-off `clocks` |
| Clock spread and insertion at port registers | 30 ps; 350 ps SS, 250 ps FF | 13.9 ps; 305.6 ps SS, 188.9 ps FF | met | `make check-port-clocks` |
| Full scan | every flip-flop but synchronizers | 9 chains (2 x 1,597, 6 x 1,598, 77) | met | `make scan-shift` on the routed netlist |
| No control output unknown after reset | four-state simulation | none unknown | met | `make xcheck` on RTL and the routed netlist |
| Equivalence of the routed netlist | equal to the RTL | equivalent to the patched RTL (`scan_en` = 0) | met | `make eco-checks` at 8a8eda8, sign-off `equiv` |
| Line and branch coverage | at least 90% | 99.3%, 99.0% | met | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 93.3%, 100% (95.0% by the main bench alone, which binds at a release) | met | sign-off `mutants` |
| Routing, DRC, LVS | no marker, no open | none | met | sign-off `routing`, `drc`, `lvs` |
| Global routing | no edge over the held-back capacity | 87 edges, all with free tracks | open | layout flow, `runs/release_1_1.rst` |
| Slew, capacitance | Liberty's limits | within | met | sign-off `electrical` |
| Frozen layout of release 1.2 | no cell added, removed, resized or moved; at most the 25 changed nets rerouted | 0, 0, 0, 0; 25 | met | sign-off `frozen`, `goals` |
| Masks of release 1.2 | no base layer changed | M2 to M5, V1 to V4 changed; no base layer | met | `make mask-diff` |
| Hand-off views against the layout | models within 10 ps, constraints within 0.5 ps | models within 0.8 ps beyond the allowance for left-out arcs, constraints within 0.01 ps | met | `make check-handoff` |

Workload power by group at TT, from `make power-groups` on the whole sign-off run of each release:

| Group | 1.0 (mW) | 1.1 (mW) |
|---|---|---|
| Macros, clock pin | 21.52 | 8.71 |
| Macros, access and leakage | 1.49 | 1.50 |
| Macros, sign-off's 5 mW each | 40.00 | 40.00 |
| Clock tree and clock gates | 4.16 | 3.30 |
| Registers | 10.16 | 8.78 |
| Logic by unit | 4.71 | 4.40 |
| Port buffers, timing repair, spare cells | 2.43 | 2.41 |
| Hold cells | 0.70 | 0.48 |
| All | 85.18 | 69.58 |

Of 12,874 registers, 12,411 (96.4%) are behind one of 137 clock gates, where release 1.0 had 12,407 of 13,382
(92.7%) behind 83. The routed block holds 2,149 hold cells (2,871 in release 1.0), 2,107 of them delay cells, and
every one on a macro input stands in its channel (review R24). The core M5 straps now stand on the track grid (R22).

Timing, power and drop figures rest on extracted parasitics and on the macros' typical-only timing view, so those
that touch the macros are estimates. The power check takes the activity from a simulation without cell delays, so
glitch power is left out. Sign-off's DRC samples some of the die's windows, and its equivalence rests on random
cycles for one compare point. Mutants 22 and 33 survive in sign-off's count, and 110 in control logic survives in
some runs and is set aside by sign-off's own rule in others. No input sequence exposes them, and each has a
finished proof of the project's own (`make proofs`). Mutant 109 is caught by
a bench of its own, which does not count at a release. The timing models leave out the full adders' arcs from CON
to SN, and the integration notes give what that and their lumped clock pin cost.

Global routing still ends with 87 gcell edges over the capacity that it holds back for detailed routing, all
with free tracks, at the mouths of the north channels (`runs/release_1_1.rst`). Detailed routing ends clean.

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
| `make gating-share` | the share of the synthesized registers behind a clock gate |
| `make power-groups` | the workload power of the whole sign-off run by group, unit and flavour |
| `make proofs` | the proofs behind the surviving mutants, and `make proofs-refusals` their failing cases |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, which names the layout's base and metal revision and the register interface ID |
| `make check-handoff` | the abstract, the hand-off constraints and the timing models against the layout |
| `make signoff` | everything from a clean checkout to GDS, the project's checks on the layout, then `signoff run` on `signoff/scg.toml` (`SIGNOFF_FLAGS=--record` records its figures) and the power split |

The test command is `bash .ci/run`. It runs `signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants`
beside synthesis and the flow through scan stitching with the floorplan check and its refusal cases, then the
equivalence of the stitched netlist, the scan shift and four-state simulations, the proofs, their refusal cases,
and `signoff run --early` on the stitched DEF, side by side.

## Documents

- `doc/plan.rst`: the design plan (pipeline, memory map, throughput, clocks, floorplan, utilization)
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/eco.rst`: release 1.2, the metal-only change on the spare cells (its scripts are at commit 8a8eda8)
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release_notes.rst`: what each release hands off and its known limits
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
