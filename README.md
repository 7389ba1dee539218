# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `route-r5` (see `runs/`; made by
`make readme-picture`): the input macros on the west edge, the three
power-of-ten table macros on the north edge above the number converter, the
sixteen backfill macros in two rows of facing pairs on the east side, the
patch table and scope stack macros at the west end of the middle band, and
the keep-out in the converter's column.

Release 1.0 is commit `9ca0e4b`. No revision is signed off: the sign-off
command's whole runs of the base and both ECO revisions at that commit
ended SIGNOFF OPEN, with no check failed and the misses listed below.

## Targets and results

The base layout's figures are from run `route-r5` (commit `6d73d36`, built
with eight threads). The ECO 1 column's layout figures are from run `eco-r4`
(commit `cdf677c`) and the ECO 2 column's from `eco-r3`, both on `route-r5`.
Every sign-off figure is from `make signoff` at commit `9ca0e4b`, release
1.0: `signoff-w8` for the base, `signoff-w9` for ECO 1 and `signoff-w10` for
ECO 2, the whole runs of the sign-off command (`runs/signoff-w8.rst`,
`runs/signoff-w9.rst`, `runs/signoff-w10.rst`); the outline row also
quotes `signoff-w3` on the earlier layout `route-r4`. The base's figures
equal those of `signoff-w4`, which rebuilt `route-r5` from a clean checkout
of commit `badfaf5`.

| Target | Limit | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | +14.1 ps (sign-off); 0 (own, routed) | +11.0 ps (sign-off); 0 (own) | +16.6 ps (sign-off); 0 (own) | signoff-w8, signoff-w9, signoff-w10, route-r5, eco-r4, eco-r3 |
| Hold at SS, TT and FF | no negative slack | +4.2 ps at FF | +4.2 ps at FF | +4.2 ps at FF | signoff-w8, signoff-w9, signoff-w10 |
| Scan shift and capture at 100 MHz | no negative slack | setup +199.0 ps at SS, hold +4.2 ps at FF | setup +199.0 ps at SS, hold +4.2 ps at FF | setup +184.7 ps at SS, hold +4.2 ps at FF | signoff-w8, signoff-w9, signoff-w10 |
| Slew, capacitance, port buffers | Liberty's limits | met | met | met | signoff-w8, signoff-w9, signoff-w10 |
| Port registers on the clock | within 5% of the period (37.0 ps) of the mean arrival | 46.8 ps at SS, 39.9 at TT, 38.8 at FF (open, listed) | the same (open, listed) | 46.9 ps at SS, 40.0 at TT, 38.9 at FF (open, listed) | signoff-w8, signoff-w9, signoff-w10 |
| Clock trees, own check | skew 75 ps, insertion 500 ps at SS and FF | skew 131.2 ps at SS, 78.4 at FF, latest 506.2 ps (open) | frozen | frozen | route-r5 |
| Static IR drop | at most 3% per supply, 2.5 mW for each SRAM | 2.42% on VDD, 2.62% on VSS at 165.6 mW | 2.62% at 165.6 mW (grid frozen) | 2.62% at 165.6 mW (grid frozen) | signoff-w8, signoff-w9, signoff-w10 |
| Equivalence | final netlist proved equal to its RTL | proved | proved to the patched RTL | proved to the patched RTL by the equivalence tool; sign-off's check leaves 4 registers undecided (open, listed as a tool limit) | route-r5, eco-r4, eco-r3, signoff-w10 |
| ECO size | at most 600 instances added or moved | \- | 73 (6 new flops); sign-off counts 81 | 191 (4 new flops); sign-off counts 206 | eco-r4, eco-r3, signoff-w9, signoff-w10 |
| Gate-level simulation | every run on both netlists | 16 of 16 | 16 of 16 | 18 of 18 | signoff-w8, signoff-w9, signoff-w10 |
| Scan chains | 16 core chains and one ring chain shift | 17 of 17 | 17 of 17 | 17 of 17 | route-r5, eco-r4, eco-r3 |
| Benchmark document | at most 136 cycles | 132 cycles | 132 cycles, bench 8 of 8 with +eco=1 | 132 cycles, bench 9 of 9 with +eco=2 | signoff-w8, signoff-w9, signoff-w10 |
| Throughput bound at full rate | every document within its bound | mixed worst 97%, deep worst 98% | \- | \- | `make rate` at `8ada948` |
| Coverage | 90% of lines and branches | 98.72% lines, 98.35% branches | 98.72% lines, 98.36% branches | 98.72% lines, 98.37% branches | signoff-w8, signoff-w9, signoff-w10 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 90% of control | 93.3%, 90% | 93.3%, 90% | signoff-w8, signoff-w9, signoff-w10 |
| Outline | about 1.6 to 1, never grows; die at most 106,113 um2 | core 406.134 x 254.340 um, die 410.238 x 258.660 um (106,112 um2, goal met); route-r4 was 107,606 (fail) | same | same | signoff-w8, signoff-w3 |
| Starting utilization | 56% | 57.5% placed, 58.8% final | \- | \- | route-r5 |
| SLVT share | at most 28% of cells | 11.1% of 187,836 logic cells | \- | \- | route-r5 |
| Instances | about 80,000 | 187,836 final logic cells (161,308 synthesized), the planned size since the window moves only the token scanner | +31 logic cells (31 added) | +81 logic cells (89 added, 8 removed) | route-r5, eco-r4, eco-r3 |
| Global route | no overflow | 123 edges one track over the kept capacity (open) | \- | \- | route-r5 |
| Router violations | none | 0 | 0 | 0 | route-r5, eco-r4, eco-r3 |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | signoff-w8, signoff-w9, signoff-w10 |
| Grid, placement, macros, routing, power, constraints | pass | pass | pass, frozen too | pass, frozen too | signoff-w8, signoff-w9, signoff-w10 |

## Status

**Release 1.0 is commit `9ca0e4b`.** Its `make signoff` runs gave every
sign-off figure in the table above: `signoff-w8` (base) and `signoff-w9`
(ECO 1) in one call, `signoff-w10` (ECO 2) in a second. **No revision is
signed off.** Each whole run ended SIGNOFF OPEN: no check failed, and the
checks that missed are open under their rows in `signoff/pending`, listed
below. Both calls used the build folder that earlier runs had made, in
which make found every layout stage up to date and streamed only the GDS
again; `signoff-w4` showed that a
clean checkout rebuilds `route-r5` with the same figures. The commits after
`9ca0e4b` change only the documents and records.

The base revision's whole run (`signoff-w8`, 2 hours 6 minutes at `-j 5`,
29.0 GiB at its peak) gave SIGNOFF OPEN, with 26 checks passed, none failed
and port skew open under its row. The stream port registers of the ingress
are clocked up to 46.8 ps before the clock's mean arrival at SS (39.9 ps at
TT, 38.8 at FF), against 37.0 ps. The tree step had tuned them to within
13 ps of the mean on its estimated clock wires, whose mean lies 27 ps from
the routed one, so the tuning belongs after routing, on the extracted clock
nets. The clock tree is frozen at netlist freeze, so the miss is listed
after its three attempts (route-r3, route-r4, route-r5). Every other check
passed, the die area goal (106,112 um2) and drc, lvs, ir and the timing in
every mode among them. The lock check had no locked copy beside that
checkout to compare, and the same commit's limits passed it in the working
checkout. The base's own clock tree check misses too (skew 131.2 ps against
75 ps, latest arrival 506.2 ps against 500 ps), because of the same port
register lifts. `signoff-w4`, which rebuilt `route-r5` from a clean
checkout, gave the same figures.

Both ECO revisions are built by `make eco1` and `make eco2` on `route-r5`
and proved equal to their patched RTL by the equivalence tool, within the
600-instance limit, with their new flops stitched into the scan chains, and
both meet setup and hold on their routed databases. ECO 1 missed setup by
181.3 ps in `eco-r3`; its patch now registers the token's part of the
trailing comma term with each pair in the hold queue, so that lane b never
waits for the state after lane a and the scope stack's loop adds only its
top's state (`eco-r4`, 73 instances). ECO 1's whole run (`signoff-w9`,
2 hours 28 minutes at `-j 5`, 34.8 GiB at its peak) gave SIGNOFF OPEN, with
27 checks passed, none failed and the base's port skew, which it keeps
with the frozen clock tree, open under its row. Frozen and the 600-instance
goal passed (the sign-off command counts 81). Its earlier run
(`signoff-w5`) had failed on the same figures, because the row was then
keyed by the configuration's file name, which the sign-off command does not
read.

ECO 2's whole run (`signoff-w10`, 2 hours 38 minutes at `-j 5`, 32.3 GiB
at its peak) gave SIGNOFF OPEN, with 27 checks passed and none failed; the
lock, frozen and the 600-instance goal passed (the sign-off command counts
206). The port skew, which ECO 2 keeps, is open under its row. The sign-off
command's equivalence check leaves four bits of the token scanner's count
undecided at its solver's fixed limit, which more patience does not raise.
ECO 2 does not touch that unit, whose logic its synthesis maps differently
from the base's. The equivalence tool proves the routed ECO 2 netlist equal
to the patched RTL, and that proof stands in; the miss is open under a tool
row. ECO 2's earlier whole run (`signoff-w6`, at `ea9f669`) had failed on
those four registers before the row listed them, and its mutants passed at
86.7%, with two survivors in the number scanner and the backfill queue that
the base's draw lacks. The vectors of `9ca0e4b` catch both, and
`signoff-w10` gives 93.3%, the base's survivors alone.

Open, each listed in `signoff/pending` with its figure:

* `global_route_overflow`: 123 gcell edges one track over the capacity that
  global routing keeps for detailed routing, all with free tracks; detailed
  routing is clean.
* `clock_tree_skew`: the own clock tree check on `route-r5`, as above.
* `cyanite_enc:clocks:port_skew/func/*/core_clk`: sign-off's port skew on
  `route-r5`, as above, with a row for each ECO revision.
* `cyanite_enc-eco2:equiv:registers`: the four undecided points of ECO 2,
  a limit of the sign-off command's solver; the equivalence tool's proof
  stands in.
* `eco2_number_beyond_flag`: ECO 2 leaves the number converter's internal
  `num_beyond_int64` flag clear on integers beyond int64 that arrive in one
  piece. No logic reads the flag, so no port or netlist shows it, and the
  converter's unit bench fails in its ECO 2 mode on it alone (see
  `eco/README.rst`).

The hand-off views of all three revisions build and pass their own check
(`make views`, `make views-eco1`, `make views-eco2`); at `9ca0e4b` they were
written again from the release's databases after `signoff-w10`, each corner
in a session of its own (about 20 s and 2.3 GB each), and passed. Integers of more
than 32 characters stay text under ECO 2, a stated miss of its change order
(see the encoding's ECO 2 section).

Known weaknesses that no check fails on: mutant 24 (all) cannot be reached by
any input, and mutants 29 (all) and 91 (control) only move timing by a cycle,
which the specification leaves free. Mutant 105 (control, the scope stack's
`pops == 2'd0` term of `present` stuck at 0) changes neither an output nor a
cycle: while the window's low level is above one, its span stays between 3
and 7, so the other terms already present the pair. That rests on reasoning
and on a bench with the fault and a check of the span in every cycle, over
the deep, rate and random deep-walk runs (no pair held back), not on a
formal proof. The patch table's guard on a full table
is no longer reached by any test, since the table now drains ahead of new
patches. The ECO patch script's limits
are listed in `runs/eco-r2.rst`.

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

Synthesis grew from 156,606 to 161,308 cells. The floorplan kept deriving
the core from that area, so `route-r4` came out 0.8% wider and taller than
the outline. The core is now fixed at the freeze's outline in the settings.

## Netlist freeze

The netlist was frozen at commit `6d73d36`, on the layout of run `route-r5`:
the RTL of commit `8ada948`, synthesized to 161,308 cells (39,074
registers), with the SRAM placement, the power grid and the clock tree of
that layout. From there the base's RTL, flow and settings stay as they are,
and both ECO revisions are made on that routed database by `make eco1` and
`make eco2` (see `eco/README.rst`). Later commits change only the ECO
flow, the vectors and unit benches, the checks and the documents.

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
each corner and the modes' SDC, under `build/views/base/`), `make views-eco1`
and `make views-eco2` (the same for each ECO revision), and
`make signoff`, which rebuilds to GDS, runs the own checks and one whole run
of the sign-off command at `-j 3` for the base, then builds, checks and runs
each ECO revision the same way (`SIGNOFF_REVISIONS` picks them), sampling
the machine's used memory every 30 s into a profile beside each run. A whole
run needs up to 35 GiB (34.8 GiB in `signoff-w9`) and took 2 hours 5 minutes to 2 hours 38 minutes at
`-j 4` and `-j 5` (`SIGNOFF_JOBS`), so run nothing else large beside it.
`SIGNOFF_RECORD=--record` renews `runs/signoff.csv`, and
`make signoff-groups` runs the checks group by group in folders of their own,
as a working tool that gives no verdict. Give every layout target the same
`THREADS` (CI and `make signoff` use 8): the thread count is part of each
stage's stamp, and another count builds the layout again. Everything is built
under `build/`.

The ECO revisions' RTL changes are patches in `eco/` (see `eco/README.rst`),
applied by make to a copy of the tree. `make eco1` and `make eco2` apply them
to the routed base database (see `runs/eco-r2.rst`), `make ecoN-equiv` proves
the result equal to the patched RTL, `make ecoN-scan-shift` shifts its
chains, `make ecoN-count-fail` shows the instance count failing on a limit
of one, and `signoff/cyanite_enc_eco1.toml` and `_eco2.toml` configure their
sign-off.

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
