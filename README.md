# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `route-r3` (see `runs/`; made by
`make readme-picture`): the input macros on the west edge, the three
power-of-ten table macros on the north edge above the number converter, the
sixteen backfill macros in two rows of facing pairs on the east side, the
scope stack and patch table macros in the middle band, and the keep-out in the
converter's column.

## RTL freeze

The RTL was frozen at commit `b3f4372`. The floorplan derives the outline
from the synthesized area at the starting utilization of 56%: a core of
406.134 x 254.340 um inside a die of 410.238 x 258.660 um, which is
106,112 um2 (aspect ratio 1.586). The outline stays as set.

Three changes were made after the freeze, each for a throughput bound that
the full-rate runs missed, each with a unit check that failed before it:

| Commit | Unit | Change | Reason |
|---|---|---|---|
| `1eb7c65` | scope stack (`scope.sv`) | the window takes read data straight from the stack macros and accepts a landing pair that fits after the cycle's pushes and pops | a pair of structural events waited for the window to refill (back unit pair rate: 667 of 749 documents over one cycle a pair) |
| `1eb7c65` | aligner (`align.sv`, `align_escape.sv`) | an escape cut at a piece's end is decoded with the next piece, and a queue lets plain pieces pass one being decoded | escape-heavy documents took up to 138% of their bound |
| `8ada948` | backfill patch engine (`backfill*.sv`) | a bank's patch slot merges three fields and takes its next word at its write, and the patch table drains ahead of new patches | with the scope fix in, the size patches starved the register queue (depth 64: 179 cycles against 136) |

Synthesis grew from 156,606 to about 161,500 cells. The netlist is not
frozen yet.

## Targets and results

Layout figures are from run `route-r3` (commit `bb2ff9f`, built as CI builds
it with eight threads); later commits change no input of the flow, so the current checkout builds the same layout, and sign-off figures from `signoff-r2` on that layout.
Testbench, coverage and mutant figures are from `signoff-r2`'s function
group at commit `70e51c0`. The sign-off command ran in groups, one output
folder each, because a whole run of this design needs more memory than the
machine has (`runs/signoff-r2.rst`). The design is not signed off: the items
under Status below are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | +11.1 ps in sign-off; 0 in the flow's own extraction | signoff-r2, route-r3 |
| Hold at SS, TT and FF | no negative slack | +7.3 ps at FF in sign-off | signoff-r2 |
| Scan shift and capture at 100 MHz | no negative slack | -25.2 ps at SS on 3 reset paths under the current test-mode constraints (open); met at TT and FF, and every other path | signoff-r2 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff-r2 |
| Clock trees, own check | skew 75 ps, insertion 500 ps at SS and FF | skew 79.1 ps at SS (open), 45.3 at FF; insertion 488.7 ps | route-r3 |
| Equivalence | routed netlist proved equal to the RTL | proved (own check and sign-off's equiv) | route-r3, signoff-r2 |
| Gate-level simulation | every run on both netlists | 16 of 16 | signoff-r2 |
| Scan chains | 16 core chains and one ring chain shift | 17 of 17 on the routed netlist | route-r3 |
| Benchmark document | at most 136 cycles | 134 cycles | signoff-r2 |
| Throughput bound at full rate | every document within its bound | mixed stream 16 of 60 over (worst 138%); deep nesting 2 of 15 over | rate runs |
| Coverage | 90% of lines and branches | 99.18% lines, 98.36% branches | signoff-r2 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90% | signoff-r2 |
| Outline | about 1.6 to 1 | core 406.13 x 254.34 um (1.597) | route-r3 |
| Starting utilization | 56% | 57% placed | route-r3 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | checked on the final layout | route-r3 |
| Pins | s_axis west, m_axis east, the rest north | checked on the final layout | route-r3 |
| SLVT share | at most 28% of cells | 10.6% of 185,756 logic cells | route-r3 |
| Instances | about 80,000 | 187,094 final cells without taps and fill (156,606 synthesized) | route-r3 |
| Router violations | none | 0 | route-r3 |
| DRC, LVS | no class beyond a stock block's | pass (219 of 1,092 windows, as the command samples) | signoff-r2 |
| Grid, placement, macros, routing, power | pass | pass | signoff-r2 |
| Constraints (sdc, constrained, exceptions) | pass | pass with the current test-mode constraints (early check on the placed design) | signoff-r2 |
| Static IR drop | at most 3% per rail | 28.0% on VDD, 34.2% on VSS at 167 mW (open) | signoff-r2 |
| Port registers on the clock | within 5% of the period of the mean arrival | 47.5 ps against 37.0 at SS on two registers (open); TT and FF pass | signoff-r2 |
| Clock-pin slew at TT | at most 60 ps | 27.2 ps | signoff-r2 |

## Status

Closed: the specification (`doc/`), the reference model and its vectors, the
whole RTL at full size (all eleven units and 24 macros), the top-level
testbench with coverage and mutants above their bars, the constraints of the
three modes, and the flow from synthesis through scan, the power grid,
placement, clock trees, routing and a post-route repair stage to GDS. The
flow's own checks (floorplan and final layout, scan shift, four-state reset,
clock trees, router and slack gates, equivalence) each show failing once on a
bad input.

Open, each listed in `signoff/pending` with its figure:

* `bench_rate_mixed`, `unit_front_escape_rate`: escape-heavy documents
  exceed their throughput bound at full rate.
* `bench_rate_deep`: deeply nested documents exceed their bound at full rate
  (depth 40 and 64), because the scope stack waits for three levels in its
  window.
* `clock_tree_skew`: 79.1 ps of skew at SS against the own 75 ps target.
* `placed_setup_slack`: -5.85 ps on ideal clocks after placement, closed by
  the later stages.
* `cyanite_enc:ir:drop/VDD`, `cyanite_enc:ir:drop/VSS`: static drop of 28.0%
  and 34.2% against 3%, worst at the macros. Twice the strap metal on M8 and
  M9 lowered it only to 22.8% and 21.2% in a trial layout, so the cause is
  still to be found (`runs/signoff-r2.rst`); the plan's grid density does
  not hold.
* `cyanite_enc:clocks:port_skew/func/SS/core_clk`: two port registers on a
  late leaf, 47.5 ps after the mean arrival at SS against 37.0 ps.
* `cyanite_enc:slack:setup/shift/SS`, `cyanite_enc:slack:setup/capture/SS`:
  three paths from `ring_rst_n` through the bypassed reset tree miss the
  one-period bound by 25.2 ps, because the layout steps do not time the
  test-mode reset.

Known weaknesses that no check fails on: mutant 24 (all) cannot be reached by
any input, and mutants 29 (all) and 91 (control) only move timing by a cycle,
which the specification leaves free. Global routing leaves 230 gcell edges one
track over the capacity it keeps for detailed routing (all with free tracks),
and detailed routing is clean.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks that the committed vectors are what the model writes, runs
the unit testbenches and the four-state reset check, runs sign-off's design,
testbench, coverage and mutant checks, runs the full-rate bound checks
(`make rate`), takes the flow to GDS, and runs the own checks on the placed
and final layouts with their failing twins: floorplan and final-layout
checks, scan shift of the routed netlist, slack and router gates against
`signoff/pending`, the clock tree check, sign-off's early check on the placed
design, and the proof that the routed netlist equals the RTL.

Other targets: `make bench` (every testbench run), `make rate` (the
full-rate bound runs), `make synth`, `make floorplan`, `make place`,
`make cts`, `make grt`, `make route`, `make eco` (post-route repair and the
final DEF), `make gds`, `make picture`, `make check`, `make check-final`,
`make scan-shift`, `make clock-check`, `make equiv`, `make cases`,
`make views` (GDS, LEF abstract, Liberty at SS, TT and FF, netlist, SPEF at
each corner and the modes' SDC, under `build/views/REV/`), and
`make signoff`, which rebuilds to GDS, runs the own checks and then one whole
run of the sign-off command at `-j 3`, sampling the machine's used memory
every 30 s (`build/signoff/memory.log`, summed up in
`build/signoff/profile.txt`). A whole run needs about 26 GB and most of three
hours for this design, so run nothing else large beside it.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and
`make signoff-groups` runs the checks group by group in folders of their own,
as a working tool that gives no verdict. Give every layout target the same
`THREADS` (CI and `make signoff` use 8): the thread count is part of each
stage's stamp, and another count builds the layout again. Everything is built
under `build/`.

The ECO revisions' RTL changes are patches in `eco/` (see `eco/README.rst`),
applied by make to a copy of the tree; the ECO flow on the routed database is
not in the repository yet.

The project needs these installed tools: the `signoff` command (the
project's sign-off), Verilator, OpenROAD, KLayout, ImageMagick for the README
picture, and the synthesis, layout, four-state simulation and equivalence
tools that `tools/` names; see `tools/README.rst` for their versions and which
tool runs each step. The flow uses the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, encoding, units and pipeline, clocks and floorplan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | top-level testbench, SRAM simulation models, four-state reset check |
| `model/` | Python reference model, power-of-ten table, benchmark and vector generators |
| `tests/` | vectors (`tests/cases/`) and unit testbenches (`tests/unit/`) |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes, and the scan paths' layout constraints |
| `flow/` | floorplan, scan, power grid, placement, clock tree, routing and post-route repair scripts |
| `scripts/` | own checks and gates, CI |
| `tools/` | synthesis script and the commands of the tools |
| `eco/` | RTL patches of ECO 1 and ECO 2 |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
