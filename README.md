# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `route-r4` (see `runs/`; made by
`make readme-picture`): the input macros on the west edge, the three
power-of-ten table macros on the north edge above the number converter, the
sixteen backfill macros in two rows of facing pairs on the east side, the
patch table and scope stack macros at the west end of the middle band, and
the keep-out in the converter's column.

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

Layout figures are from run `route-r4` (commit `a649c04`, built by
`make signoff` from a clean checkout with eight threads; later commits change
no input of the flow). Sign-off figures are from `signoff-w2`, the whole run
of `make signoff` on that layout (`runs/signoff-w2.rst`). These are the base
revision's. The ECO revisions have no signed-off layout yet (see Status).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | +27.6 ps | signoff-w2 |
| Hold at SS, TT and FF | no negative slack | +6.3 ps at FF | signoff-w2 |
| Scan shift and capture at 100 MHz | no negative slack | setup +175.6 ps at SS, hold +6.3 ps at FF | signoff-w2 |
| Slew, capacitance, port buffers | Liberty's limits, a buffer at each port | met | signoff-w2 |
| Port registers on the clock | within 5% of the period of the mean arrival | moved to leaves near the mean at the tree step; sign-off's clocks check had not ended (see Status) | signoff-w2 |
| Clock trees, own check | skew 75 ps, insertion 500 ps at SS and FF | skew 52.0 ps at SS, 28.8 at FF; latest arrival 497.9 ps | route-r4 |
| Static IR drop | at most 3% per supply, 2.5 mW for each SRAM | 2.55% on VDD and on VSS at 166 mW | signoff-w2 |
| Equivalence | final netlist proved equal to the RTL | proved (own check, sign-off's equiv and rtl) | route-r4, signoff-w2 |
| Gate-level simulation | every run on both netlists | 16 of 16 | signoff-w2 |
| Scan chains | 16 core chains and one ring chain shift | 17 of 17 on the routed netlist | route-r4 |
| Benchmark document | at most 136 cycles | 132 cycles | signoff-w2 |
| Throughput bound at full rate | every document within its bound | met: mixed stream worst at 97%, deep nesting worst at 98% | `make rate` at `8ada948` |
| Coverage | 90% of lines and branches | 98.72% lines, 98.36% branches | CI at `6274d81` (same RTL and testbench) |
| Mutants | 85% of 30, 70% of 20 in control | 93.3%, 90% | CI at `6274d81` |
| Outline | about 1.6 to 1, never grows | core 406.134 x 254.340 um, die 410.238 x 258.660 um (106,112 um2) | route-r4 |
| Starting utilization | 56% | 56.8% placed, 57.9% final | route-r4 |
| Keep-out | 24 x 24 um, no cells, no M1 to M4 | checked on the final layout | route-r4 |
| Pins | s_axis west, m_axis east, the rest north | checked on the final layout | route-r4 |
| SLVT share | at most 28% of cells | 11.9% of 187,480 logic cells | route-r4 |
| Instances | about 80,000 | 187,480 final logic cells (161,308 synthesized), the planned size since the window moves only the token scanner | route-r4 |
| Global route | no overflow | 179 edges one track over the kept capacity (open) | route-r4 |
| Router violations | none | 0 | route-r4 |
| DRC, LVS | no class beyond a stock block's | DRC had not ended in the whole run; LVS passes | signoff-w2 |
| Grid, placement, macros, routing, power | pass | pass | signoff-w2 |
| Constraints (sdc, constrained, exceptions) | pass | pass in sign-off's early check on the placed design; the whole run's audits had not ended | CI at `6274d81`, signoff-w2 |

## Status

The base revision is not signed off. The whole run of `make signoff` on
`route-r4` (`signoff-w2`) passed every check that it ended, 21 of them,
among them slack in every mode and corner, IR drop, LVS, power and
gate-level simulation, but it had not ended its DRC, mutant, clock and
constraint audits when this revision landed, so it gave no verdict. Its
first whole run (`signoff-w1`, on `route-r3`) was stopped by the
out-of-memory killer. A whole run needs about 26 GB and three hours alone.

Closed since `route-r3`: the static drop (the grid's M8 straps had never been
built; a crossing mesh gives 2.55%), the port registers' clock arrival, the
test-mode reset paths, the clock tree's own skew, and the full-rate
throughput of deeply nested and escape-heavy documents (three RTL changes,
listed under RTL freeze).

Open, each listed in `signoff/pending` with its figure:

* `global_route_overflow`: 179 gcell edges one track over the capacity that
  global routing keeps for detailed routing, all with free tracks, in the
  band where the banks' read buses cross; three changes were tried
  (`runs/route-p.rst`), and detailed routing is clean.
* `eco1_instance_count`, `eco2_instance_count`: the ECO flow's patches of a
  routed database of this RTL take 3,153 and 1,290 counted cells against
  600, because they copy whole register cones.
* `eco1_setup_slack`, `eco2_setup_slack`: those ECO databases miss setup at
  SS by 307.9 and 209.9 ps.

Not done yet: netlist freeze, ECO databases within the limit, their sign-off
runs, the hand-off views of the ECO revisions and the release. Integers of
more than 32 characters stay text under ECO 2, a stated miss of its change
order (see the encoding's ECO 2 section). The latest clock arrival at SS is
497.9 ps against the own 500 ps limit.

Known weaknesses that no check fails on: mutant 24 (all) cannot be reached by
any input, and mutants 29 (all) and 91 (control) only move timing by a cycle,
which the specification leaves free. The patch table's guard on a full table
is no longer reached by any test, since the table now drains ahead of new
patches.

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
applied by make to a copy of the tree. `make eco1` and `make eco2` apply them
to the routed base database (see `runs/eco-r1.rst`), `make ecoN-equiv` proves
the result equal to the patched RTL, and `signoff/cyanite_enc_eco1.toml` and
`_eco2.toml` configure their sign-off.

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
