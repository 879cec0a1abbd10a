# scg: selection-compaction and gather block

scg is one slice of a data-center analytics accelerator. It takes a tile of 8,192 rows on a 512-bit AXI4-Stream,
keeps the rows that a 16-bit selection bitmap per beat selects, joins each kept row's two 16-bit codes to its value
from a deferred 32-bit column held in eight `fakeram_256x128` SRAMs, and sends the joined 64-bit rows out in
position order on a second 512-bit stream. An APB register file on its own 100 MHz clock gives control, status,
counters and a gather latency monitor. It is built on ASAP7 at 1.1 GHz, about 50,000 standard cells placed flat in
an L-shaped outline whose northeast quarter belongs to the neighbouring block, and parts of one layout serve a
1.1 GHz and a 1.0 GHz speed grade.

![Routed layout of scg](doc/scg_layout.png)

The picture is the routed layout of release 2.2 (commit b9bd31b) in the 220 um box: banks 0 and 1 on the north
edge, banks 2 and 3 below them on the south edge, all four pairs standing upright with their channels between the
halves, and the neighbour's quarter shaded. It is written by `flow/final_picture.tcl` and scaled down for this page.

**Release 2.2** is a new base layout (base revision 5, metal revision 1) of release 2.1 whose word queue holds eleven
words in place of eight, so that tiles of at most four rows a beat keep `s_axis_tready` at 1 through their row beats
when groups replay as well. The bench's replay case (each 29 row beats bring a word of eight lines on one macro ahead
of 14 beats of four rows) took 1,101 cycles a tile on release 2.1's RTL and takes 1,033 on release 2.2's. The queue's
even and odd entries load from two buses, which keeps the cell count at 50,056 and the datapath utilization at
48.4%. The ports, pins, abstract, registers, constraints, outline and grades are release 2.1's. The one layout is
judged at 1.1 GHz (`clk` at 0.909 ns, `signoff/scg_1g1.toml`) and at 1.0 GHz (`signoff/scg.toml`).
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` in a clean clone of commit b9bd31b with an empty `build/` built the
layout, passed every check of the project's own, and ended in `SIGNOFF PASS scg_1g1: 28 passed` and
`SIGNOFF PASS scg: 28 passed` side by side (`runs/release_2_2.rst`, figures in `runs/signoff.csv`). The release
runs of both configurations on that build, at commit 577a250, ended in `SIGNOFF PASS scg_1g1: 29 passed` and
`SIGNOFF PASS scg: 29 passed`. `ID` reads 0x5C470002, and the hand-off manifest gives base 5, metal 1.
`signoff/pending` lists no sign-off item, and one open target of the project's own: global routing ends with 1 edge
over its held-back capacity (2 in release 2.1), where the target is none. The release notes (`doc/release_notes.rst`)
list the hand-off views of each release with the known limits.

| Release | Commit it was built from | Record |
|---|---|---|
| 2.2 | b9bd31b (release runs at 577a250) | `runs/release_2_2.rst` |
| 2.1 | 74c2787 (release runs at 209b9dc; sign-off again at 98d88b2 and release runs at b421e66, with the response waiver restated) | `runs/release_2_1.rst` |
| 2.0 | 64a5eee (release runs at e69613c) | `runs/release_2_0.rst` |
| 1.2 | 14c6da6 (record and release run at 8c51360; the change's scripts last mended at 8a8eda8) | `runs/release_1_2.rst` |
| 1.1 | 05fedb8 (record at f1d8a79 and e62c100) | `runs/release_1_1.rst` |
| 1.0 | 7f8662d (record at 1a9a597 and 89ace38) | `runs/closure_signoff.rst`, `runs/release.rst` |

Each earlier release is rebuilt from its own commit, in a clone of its own with an empty `build/` (or a folder of
its own), by `make signoff THREADS=8`; that commit's flow, RTL and configuration are the release's:

- Release 2.1: check out commit 74c2787 (or 98d88b2, with the response waiver restated). `make signoff` builds its
  layout, and its release runs compare with the record of commit 209b9dc (or b421e66).
- Release 2.0: check out commit 64a5eee (or e69613c, which adds its record only). `make signoff` builds its layout,
  trial e of its record, and its release runs compare with the record of commit e69613c.
- Release 1.2: check out commit 8a8eda8 (or 14c6da6, from which it was signed off; the later commits up to 8a8eda8
  change records and the change's scripts only, and rebuild the same DEF and netlist). `make signoff` rebuilds
  release 1.1's database with `THREADS=8`, holds it to the recorded hash, applies the change, and runs
  `signoff/scg_eco.toml` for release 1.2 and `signoff/scg.toml` for release 1.1. `make eco-views` then builds
  release 1.2's hand-off views in `build/eco/handoff`. Its release run compares with the record of commit 8c51360.
- Release 1.1: the same `make signoff` at commit 8a8eda8 rebuilds it in `build/flow`, and `build/handoff` holds its
  views; or check out 05fedb8. Its release run compares with the record of commit e62c100.
- Release 1.0: check out commit 7f8662d. Its release run compares with the record of commit 1a9a597.

## Targets and results

These are release 2.2's figures, from the whole sign-off runs of `make signoff` on commit b9bd31b
(`runs/release_2_2.rst`) unless the row names another run, with release 2.1's from commit 74c2787
(`runs/release_2_1.rst`) beside them. Setup is at SS and hold at SS, TT and FF, with 5% OCV (10% on the macros)
and the specification's uncertainty. Where the grades differ, the 1.1 GHz figure comes first.

| Target | Limit | Release 2.2 | Release 2.1 | Status | Run |
|---|---|---|---|---|---|
| Main clock, setup at SS, func | 1.1 GHz and 1.0 GHz, slack at least 0 | +50.9 ps at 0.909 ns, +141.9 ps at 1.0 ns (`s_axis_tuser[4]` to `ingress.survivors[1]`) | +42.1 ps, +133.1 ps | met | sign-off `slack`, both grades |
| Hold, func, worst of SS/TT/FF | at least 0 | +9.7 ps (FF, `apb_pwrite` to its register) | +11.9 ps | met | sign-off `slack` |
| Scan shift at 100 MHz, setup and hold | at least 0 | +289.5 ps, +9.7 ps | +284.8 ps, +11.9 ps | met | sign-off `slack` |
| Ingress inputs, setup at SS at 1.1 GHz | at least the timing models' 6.5 ps | +49.8 ps (`ingress.survivors[1]`, flow timing) | +42.3 ps | met | `make setup-endpoints` |
| APB clock | 100 MHz, asynchronous | crossings listed and bounded by one `clk` period | the same | met | sign-off `crossings`, `constrained` |
| Tile time at 25% selectivity | at most 1,034 cycles | 1,025 | 1,025 | met | bench `workload` |
| Tile time with replays ahead of dense row beats | at most 1,034 cycles | 1,033 | 1,101 (bench of commit b4d71f2 on release 2.1's RTL) | met | bench `random25` (`tile_cycles_replays`) |
| Tile time, any tile of at most four rows a beat | about 10% to spare (1,034 cycles) | at most 1,041 cycles derived (9.3%), at most 1,034 without replays; 1,038 the most that a probe reached | no bound | 9.3% to spare at the bound, 10% without replays in a tile's last row beats | plan, Throughput and latency; a probe simulation outside the repository |
| Gather latency without conflicts | at most 7 cycles | 7 on RTL and both netlists | 7 | met | bench `latency`, sign-off `gatesim` |
| Workload power at TT | at most 78.5 mW at 1.1 GHz, 75.0 mW at 1.0 GHz | 72.88 mW, 70.13 mW | 73.33 mW, 70.53 mW | met | sign-off `power`, `goals` |
| Standard-cell power (all less the macros) | at most 23.1 mW at 1.1 GHz, 21.0 mW at 1.0 GHz | 21.84 mW, 19.95 mW | 22.28 mW, 20.36 mW | met | sign-off `power`, `goals` |
| Static IR drop per rail | at most 2% (0.5% for the block's own share) | 0.47% (3.31 mV, VSS) at 1.1 GHz, 0.43% (3.02 mV) at 1.0 GHz | 0.37%, 0.33% | met | sign-off `ir` |
| SLVT share of cells | at most 32% | 1.11% | 0.62% | met | `scripts/vt_share.tcl` on the routed netlist |
| Datapath utilization at placement | 48% | 48.4% | 47.0% | met | `scripts/check_floorplan.tcl` |
| Outline | the 220 x 220 um box | 48,400 um2 | the same | met | sign-off `goals` |
| Cells | about 50,000 | 50,056 synthesized, 61,151 in the routed netlist | 49,922, 61,027 | met | synthesis, `scripts/vt_share.tcl` |
| Spare cells | 1% to 2% of the cells | 693 in 63 groups, 1.24% | 693 in 63 groups, 1.23% | met | `flow/spares.tcl` |
| Signal layers | M1 to M7, M8 and M9 power only | as limited | the same | met | sign-off `routing` (`top_layer`) |
| Port skew | sign-off's bars | 7.6 ps at FF (against 45.5 ps at 1.1 GHz) | 18.0 ps | met | sign-off `clocks` |
| Clock spread and insertion at port registers | 30 ps; 350 ps SS, 250 ps FF | 7.9 ps; 321.3 ps SS, 189.1 ps FF | 8.2 ps; 322.8 ps, 192.1 ps | met | `make check-port-clocks` |
| Macro clock advance at FF | at least 34.0 ps (release 1.1's least) | 59.2 to 77.8 ps | 53.1 to 76.0 ps | met | `make check-port-clocks` |
| Read cycle of each macro at SS | slack at least 0 | +240.1 ps at 0.909 ns (bank 1 half 0), inputs at least +390.1 ps | +257.2 ps, +404.4 ps | met | `make check-read-cycle` at both grades |
| Full scan | every flip-flop but synchronizers | 9 chains (4 x 1,735, 4 x 1,736, 77) | 9 chains (2 x 1,597, 6 x 1,598, 77) | met | `make scan-shift` on the routed netlist |
| No control output unknown after reset | four-state simulation | none unknown | the same | met | `make xcheck` on RTL and the routed netlist |
| Equivalence of the stitched and routed netlists | equal to the RTL | equivalent (`scan_en` = 0) | the same | met | `make equiv-stitch`, `make equiv-final`, sign-off `equiv`, `rtl` |
| Line and branch coverage | at least 90% | 99.2%, 99.0% | 99.3%, 99.0% | met | sign-off `coverage` |
| Mutants caught, all and control | 85%, 70% | 96.7%, 100% (control 95% by the design's own bench alone, where mutant 109 survives) | 93.3%, 100% | met | sign-off `mutants` |
| Routing, DRC, LVS | no marker, no open | none | none | met | sign-off `routing`, `drc`, `lvs` |
| Global routing | no edge over the held-back capacity | 1 edge after repair (2 at the first route), with free tracks | 2 (10) | open | layout flow, `signoff/pending` |
| Slew, capacitance | Liberty's limits | within | within | met | sign-off `electrical` |
| Hold cells | delay cells only | 2,986, no buffer | 3,180 | met | `make hold-cells` |
| Abstract | outline and pins of release 2.0 | 220 x 220 um, all 1,221 pins equal, the same file | the same | met | `make check-abstract`, comparison in the record |
| Hand-off views against the layout | models within 10 ps, constraints within 0.5 ps, no negative port slack at 0.909 ns | models within 6.1 ps beyond the allowance, constraints equal (0.00 ps), least port slack +10.2 ps (model, APB input hold at FF) | within 5.9 ps, +12.1 ps | met | `make check-handoff` at both grades |

Workload power by group at TT, from `make power-groups` on each grade's whole sign-off run:

| Group | 2.2 at 1.1 GHz (mW) | 2.2 at 1.0 GHz (mW) | 2.1 at 1.1 GHz (mW) | 2.1 at 1.0 GHz (mW) |
|---|---|---|---|---|
| Macros, clock pin | 9.53 | 8.71 | 9.53 | 8.71 |
| Macros, access and leakage | 1.51 | 1.47 | 1.51 | 1.47 |
| Macros, sign-off's 5 mW each | 40.00 | 40.00 | 40.00 | 40.00 |
| Clock tree and clock gates | 4.01 | 3.66 | 4.35 | 3.97 |
| Registers | 9.72 | 8.88 | 9.58 | 8.75 |
| Logic by unit | 4.51 | 4.13 | 4.69 | 4.29 |
| Port buffers, timing repair, spare cells | 3.09 | 2.83 | 3.14 | 2.87 |
| Hold cells | 0.50 | 0.46 | 0.52 | 0.48 |
| All | 72.88 | 70.13 | 73.33 | 70.53 |

Of 13,977 registers, 13,506 (96.6%) are behind one of 140 clock gates; the word queue's 4,047 registers draw
0.77 mW at 1.1 GHz. The registers of both stream groups and the eleven clock gates in front of them hang on a
branch of `clk` that the tree stage builds alone to an aim of 8 ps, and their spread is at most 7.9 ps. The routed
block holds 2,986 hold cells, all of them delay cells: 2,024 on input paths, 24 on macro inputs in their channels,
915 functional and 23 on scan links. The ECO times hold against sign-off's reference register at SS, TT and FF with
the extracted wires, and on this layout found nothing under its floors of 6.0 ps inside and 8.0 ps from the inputs.

Timing, power and drop figures rest on extracted parasitics and on the macros' typical-only timing view, so those
that touch the macros are estimates. The power check takes the activity from a simulation without cell delays, so
glitch power is left out. Sign-off's DRC samples some of the die's windows, and its equivalence rests on random
cycles for one compare point. Sign-off draws its mutants from the RTL, so release 2.2's draw differs from release
2.1's. Mutant 22 (bit 4 of the credit sum stuck at 0) survives in sign-off's count and has a finished proof of the
project's own (`make proofs`); sign-off's own analysis shows mutants 20, 27 and 104 to change nothing. Mutant 110
(the popcount's control reset lost) is set aside by sign-off's own rule where its analysis of it finishes, as in
this release's runs, and counted as a survivor where that analysis ends without a result within its CPU limit, as
in a clean rebuild of release 2.0's layout (commit 4562889), where control mutants read 95% (19 of 20). Its verdict
therefore depends on the machine; `make proofs` holds a finished proof that it changes no output
(`proof-popcount-reset`). Mutant 109 is caught by a bench of its own, which does not count at a release. The
timing models leave out the full adders' arcs from CON to SN, and the integration notes give what that and their
lumped clock pin cost.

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
| `make check-port-clocks` | clock spread and insertion at the port registers, and each macro's clock advance at FF, on the routed block |
| `make check-read-cycle` | setup slack at SS of each macro's read paths to the value register and of the paths into its inputs, and its clock advance at SS and FF, on the routed block at both grades |
| `make equiv-stitch` | equivalence of the stitched netlist with the RTL |
| `make scan-shift` | shift simulation through all nine scan chains |
| `make xcheck` | four-state check that no control output is unknown after reset, on RTL and netlist |
| `make model` | the two Murphi models of the gather protocol (installs `rumur`; outside CI) |
| `make setup-endpoints` | setup endpoints of the routed block by unit under 0, 30, 91 and 120 ps at SS, and its worst paths |
| `make hold-cells` | hold cells of a stage by class, with area and leakage |
| `make gating-share` | the share of the synthesized registers behind a clock gate |
| `make power-groups` | the workload power of the whole sign-off run by group, unit and flavour |
| `make proofs` | the proofs behind the surviving mutants, and `make proofs-refusals` their failing cases |
| `make handoff` | the hand-off folder `build/handoff/` with its manifest, which names the layout's base and metal revision and the register interface ID |
| `make check-handoff` | the abstract, and the hand-off constraints and timing models of both grades, against the layout |
| `make signoff` | everything from a clean checkout to GDS, the project's checks on the layout, then `signoff run` on `signoff/scg_1g1.toml` and `signoff/scg.toml` side by side (`SIGNOFF_FLAGS=--record` records their figures) and the power split of each |

The test command is `bash .ci/run`. It runs `signoff run signoff/scg.toml --only lock,design,bench,coverage,mutants`
beside synthesis and the flow through scan stitching with the floorplan check, then the floorplan check's refusal
cases (whose utilization case needs the detailed placement, which it builds), the equivalence of the stitched
netlist, the scan shift and four-state simulations, the proofs, their refusal cases, and `signoff run --early` on
the stitched DEF at both grades, side by side.

## Documents

- `doc/plan.rst`: the design plan (pipeline, memory map, throughput, clocks, floorplan, utilization)
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for chip integration
- `doc/eco.rst`: release 1.2, the metal-only change on the spare cells (its scripts are at commit 8a8eda8)
- `doc/design_review.rst`: the review findings and what covers each
- `doc/release_notes.rst`: what each release hands off and its known limits
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and which runs each step
