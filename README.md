# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `route-r6` (see `runs/`; made by
`make readme-picture`): the input macros on the west edge, the three
power-of-ten table macros on the north edge above the number converter, the
sixteen backfill macros in two rows of facing pairs on the east side, the
patch table and scope stack macros at the west end of the middle band, and
the keep-out in the converter's column.

Release 1.0 is commit `9ca0e4b`, on the layout `route-r5`. Its RTL missed
the throughput bound beside inner containers and lost table words on a ring
reset, and its capture constraints gave a false reason for one exception.
The current base mends all three and is laid out again as `route-r6`. Its
whole sign-off run `signoff-w11` ended SIGNOFF OPEN, with no check failed
and the port skew open under its row, so the base is not signed off. Both
ECO revisions are made again on `route-r6` (`eco-r6`). ECO 1's whole sign-off run `signoff-w12` ended SIGNOFF OPEN, with no check
failed, the port skew open under its row and sign-off's equivalence check
open under a row that lists it as a limit of the sign-off command. ECO 2
has had no whole sign-off run on `route-r6`, so no revision of the current
RTL is a release yet.

## Targets and results

The base's figures are from run `route-r6` (RTL of commit `75a4d31`, built
with eight threads) and its whole sign-off run `signoff-w11` at commit
`b7cb4d1`, which changes only the open items (`runs/route-r6.rst`,
`runs/signoff-w11.rst`). The ECO columns are from run `eco-r6`, both ECOs
made on `route-r6` at commit `f732edd` (`runs/eco-r6.rst`), and ECO 1's
sign-off rows from its whole run `signoff-w12` at the same commit
(`runs/signoff-w12.rst`). ECO 2 has no whole sign-off run on `route-r6`, so
its sign-off rows hold only sign-off's slack and electrical checks, run
alone in `eco-r6`, or are empty. The mutant figures of the base and ECO 1 are from
`func-r2`, sign-off's function checks at commits `87ebcc5` and `2317dd7`
with the vectors that step fault cases through every hold queue entry
(`runs/func-r2.rst`). The
throughput rows are from `runs/bench-r2.rst`.

| Target | Limit | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | +27.3 ps (sign-off); 0 (own, routed) | +2.2 ps (sign-off); -4.58 ps (own, routed; open) | +22.6 ps (sign-off slack check); 0 (own, routed) | signoff-w11, signoff-w12, route-r6, eco-r6 |
| Hold at SS, TT and FF | no negative slack | +5.9 ps at FF | +5.9 ps at FF | +5.8 ps at FF (sign-off slack check) | signoff-w11, signoff-w12, eco-r6 |
| Scan shift and capture at 100 MHz | no negative slack | setup +215.3 ps at SS, hold +5.9 ps at FF | setup +214.5 ps at SS, hold +5.9 ps at FF | setup +198.8 ps at SS, hold +5.8 ps at FF (sign-off slack check) | signoff-w11, signoff-w12, eco-r6 |
| Slew, capacitance, port buffers | Liberty's limits | met | met | met (sign-off electrical check) | signoff-w11, signoff-w12, eco-r6 |
| Port registers on the clock | within 5% of the period (37.0 ps) of the mean arrival | 52.1 ps at SS, 43.1 at TT, 37.3 at FF (open, listed) | 52.1 ps at SS (open, the base's tree) | keeps the base's tree | signoff-w11, signoff-w12 |
| Clock trees, own check | skew 75 ps, insertion 500 ps at SS and FF | skew 101.9 ps at SS (open), 62.9 at FF, latest 494.0 ps | frozen | frozen | route-r6 |
| Static IR drop | at most 3% per supply, 2.5 mW for each SRAM | 2.42% on VDD, 2.61% on VSS at 165.6 mW | 2.42% on VDD, 2.61% on VSS at 165.7 mW | grid frozen | signoff-w11, signoff-w12 |
| Equivalence | final netlist proved equal to its RTL | proved (equivalence tool and sign-off) | proved to the patched RTL by the equivalence tool; sign-off leaves 4 bits undecided (open, tool) | proved to the patched RTL by the equivalence tool; sign-off leaves 4 bits undecided (open, tool) | route-r6, signoff-w11, signoff-w12, eco-r6 |
| ECO size | at most 600 instances added or moved | \- | 162 counted (193 by sign-off, which counts 31 sized cells as moved) | 138 counted | eco-r6, signoff-w12 |
| Gate-level simulation | every run on both netlists | 16 of 16 | 16 of 16 | not run | signoff-w11, signoff-w12 |
| Scan chains | 16 core chains and one ring chain shift | 17 of 17 | 17 of 17 | 17 of 17 | route-r6, eco-r6 |
| Benchmark document | at most 136 cycles | 130 cycles | 130 cycles | 130 cycles | signoff-w11, signoff-w12, bench-r2 |
| Throughput bound at full rate | every document within its bound | mixed worst 97%, deep worst 98%, every shape within its bound | the same | the same | bench-r2 |
| Coverage | 90% of lines and branches | 99.21% lines, 98.82% branches | 99.22% lines, 98.82% branches | not run | signoff-w11, signoff-w12 |
| Mutants | 85% of 30, 70% of 20 in control | 93.3% of all, 90% of control | 90% of all, 90% of control | not run | func-r2 |
| Outline | about 1.6 to 1, never grows; die at most 106,113 um2 | core 406.134 x 254.340 um, die 410.238 x 258.660 um (106,112 um2, goal met) | same | same | signoff-w11 |
| Starting utilization | 56% | 58.4% placed, 59.4% final | \- | \- | route-r6 |
| SLVT share | at most 28% of cells | 11.0% of 191,062 logic cells | \- | \- | route-r6 |
| Instances | about 80,000 | 191,062 final logic cells (164,364 synthesized), the planned size since the window moves only the token scanner | +25 logic cells (25 added, none removed) | +87 logic cells (116 added, 29 removed) | route-r6, eco-r6 |
| Global route | no overflow | 134 edges one track over the kept capacity (open) | \- | \- | route-r6 |
| Router violations | none | 0 | 0 | 0 | route-r6, eco-r6 |
| DRC, LVS | no class beyond a stock block's | pass | pass | not run | signoff-w11, signoff-w12 |
| Grid, placement, macros, routing, power, constraints | pass | pass | pass, and frozen passes | not run | signoff-w11, signoff-w12 |

## Status

**Base.** `route-r6` carries the mends of the throughput bound beside inner
containers (the converter's wait entries, a hold queue of 26 entries, a close
held in the scope stack's place) and of the table words across a ring reset.
Its whole sign-off run `signoff-w11` (2 hours 46 minutes at `-j 5`,
35.3 GiB at its peak) ended SIGNOFF OPEN, with 27 checks passed, none failed
and the port skew open under its row. The stream port registers of the
ingress are clocked up to 52.1 ps before the clock's mean arrival at SS
(43.1 ps at TT, 37.3 at FF), against 37.0 ps, since the tree step tunes them
on its estimated clock wires, whose mean lies 29 ps above the routed one.
The cure, a tuning on the extracted clock nets after routing, is not made,
and the miss is listed. The own clock tree
check misses at SS (101.9 ps against 75 ps, FF and the latest arrival pass),
and global routing leaves 134 edges one track over the kept capacity, both
listed. Every other check passed, the die area goal and drc, lvs, ir and the
timing in every mode among them. The hand-off views of the base were written
again from `route-r6` and pass their own check (`make views`).

**ECO revisions.** Both patches apply to the current RTL. ECO 2's patch was
rebased on the converter's wait entries (see `eco/README.rst`), and the
release 1.0 form stays in `eco/r1.0/`. Both revisions pass every testbench
run with `+eco=1` and `+eco=2`, the shapes and the ring reset check included
(`bench-r2`). On `route-r6` (`eco-r6`), ECO 1 comes to 162 counted
instances and ECO 2 to 138, both are proved equal to their patched RTL by
the equivalence tool, and both shift 17 of 17 chains. ECO 1's logic patch
keeps the token scanner's count cone, which synthesis of the changed RTL maps to
another adder tree, where its solver cannot prove the two equal in time
(`eco/eco1.kept`). ECO 2 meets setup and hold in the own timing, and
sign-off's slack and electrical checks, run alone on it, pass (setup
+22.6 ps at SS, hold +5.8 ps at FF). ECO 1 adds
a gate on the path from lane a's separator register into the scope stack's
entries, and the own timing misses there by 4.58 ps after the routed sizing
rounds, while sign-off's timing gives the same path +2.2 ps. Its whole
sign-off run `signoff-w12` (2 hours 33 minutes at `-j 5`) ended SIGNOFF
OPEN: 26 checks passed, none failed, and two are open under their rows, the
base's port skew and the equivalence check's four undecided bits of the
token scanner's count, which the equivalence tool proves.
ECO 2 has had no whole sign-off run on `route-r6`: one started at `d43003a`
was stopped when its frozen check failed on release 1.0's except list,
which both revisions now take from their own layouts, and ECO 2's frozen
check passes alone with its new list. Both revisions' hand-off views were
written from their routed databases and pass their own check
(`make views-eco1`, `make views-eco2`).

Open, each listed in `signoff/pending` with its figure, or in this README:

* `global_route_overflow`: 134 gcell edges one track over the capacity that
  global routing keeps for detailed routing, all with free tracks; detailed
  routing is clean.
* `clock_tree_skew`: the own clock tree check on `route-r6`, as above.
* `cyanite_enc:clocks:port_skew/func/*/core_clk`: sign-off's port skew on
  `route-r6`, as above, with a row for each ECO revision, which keeps the
  base's clock tree.
* `eco1_routed_setup_slack`: ECO 1's own setup miss of 4.58 ps, as above.
* `cyanite_enc-eco1:equiv:registers` and `cyanite_enc-eco2:equiv:registers`:
  sign-off's equivalence check leaves the four bits of the token scanner's
  count undecided in both ECO revisions, because the layout keeps the base's
  adder tree and the resynthesized netlist has another. It is listed as a
  limit of the sign-off command, and the equivalence tool's proof of each
  routed ECO netlist against its patched RTL stands in.
* `eco2_number_beyond_flag`: ECO 2 leaves the converter's internal
  `num_beyond_int64` flag clear on an integer beyond int64 of one piece.
* ECO 2's whole sign-off run on `route-r6`.

Known weaknesses that no check fails on: mutants 24 (all) cannot be reached
by any input, and mutants 29 (all) and 91 (control) only move timing by a
cycle, which the specification leaves free. Mutant 105 (control, the scope
stack's `pops == 2'd0` term of `present` stuck at 0) changes neither an
output nor a cycle: while the window's low level is above one, its span
stays between 3 and 7, so the other terms already present the pair. That
rests on reasoning and on a bench with the fault and a check of the span in
every cycle, over the deep, rate and random deep-walk runs (no pair held
back), not on a formal proof. Mutants 2 (all) and 104 (control), in the
hold queue's grown entries, survived in `signoff-w11` and are caught since
the numbers set steps its fault cases through every entry (`func-r2`). The
hold queue's beyond-int64 mark of a long integer is read nowhere after the
queue, so a fault on it alone cannot be seen at the outputs. In ECO 1
(`signoff-w12`, and `func-r2` with the sweeps), mutant 25 (all, the backfill
dispatch's `head_open` inverted for bank 0's `load_open`) also survives,
since ECO 1 plays its own expectations for the mixed and drops sets, while
the base's vectors catch it. It needs a test in ECO 1's sets.
The patch table's guard on a full table is no longer reached by any test,
since the table now drains ahead of new patches. The ECO patch script's
limits are listed in `runs/eco-r2.rst`. Its solver's time limits are
wall-clock time, so its result can depend on the machine's load
(`eco-r5`), except for the registers that `eco/eco1.kept` lists, which keep
their routed cone when the solver runs out of time (`eco-r6`).

## RTL freeze

The RTL was frozen at commit `b3f4372`. The floorplan derives the outline
from the synthesized area at the starting utilization of 56%: a core of
406.134 x 254.340 um inside a die of 410.238 x 258.660 um, which is
106,112 um2 (aspect ratio 1.586). The outline stays as set.

Six changes were made after the freeze, five for throughput bounds that the
full-rate runs missed and one for the table words across a ring reset, each
with a check that failed before it:

| Commit | Unit | Change | Reason |
|---|---|---|---|
| `1eb7c65` | scope stack (`scope.sv`) | the window takes read data straight from the stack macros and accepts a landing pair that fits after the cycle's pushes and pops | a pair of structural events waited for the window to refill (back unit pair rate: 667 of 749 documents over one cycle a pair) |
| `1eb7c65` | aligner (`align.sv`, `align_escape.sv`) | an escape cut at a piece's end is decoded with the next piece, and a queue lets plain pieces pass one being decoded | escape-heavy documents took up to 138% of their bound |
| `8ada948` | backfill patch engine (`backfill*.sv`) | a bank's patch slot merges three fields and takes its next word at its write, and the patch table drains ahead of new patches | with the scope fix in, the size patches starved the register queue (depth 64: 179 cycles against 136) |
| `2649032` | ring node (`ring_core.sv`) | only the core reset clears the table words that the core assembles | a ring reset cleared TABLE_DATA0 to TABLE_DATA2, so the entry written after it was wrong (resets run) |
| `67574fc` | number converter, hold queue (`number*.sv`, `hold.sv`) | the binary64 lane takes a waiting number in every cycle, from two wait entries, and the input pauses only when they could overfill | two binary64 numbers taken together paused the input whatever came next (`[[1.5,2.5,3.5],...]` 351.5 cycles against 308) |
| `75a4d31` | hold queue, scope stack (`hold.sv`, `scope_emit.sv`) | the queue holds 26 entries, and a close behind a held name and its value is held in its place | the queue filled behind a waiting number, and objects of one member stalled the stack (`[{"a":1.5},...]` 255 cycles against 209) |

Synthesis grew from 156,606 to 161,308 cells with the first three and to
164,364 with the rest. The floorplan kept deriving
the core from that area, so `route-r4` came out 0.8% wider and taller than
the outline. The core is now fixed at the freeze's outline in the settings.

## Netlist freeze

The netlist is frozen on the layout of run `route-r6`: the RTL of commit
`75a4d31`, synthesized to 164,364 cells (40,450 registers), with the SRAM
placement, the power grid and the clock tree of that layout, which keep
those of the first freeze. From there the base's RTL, flow and settings stay
as they are, and both ECO revisions are made on that routed database by
`make eco1` and `make eco2` (see `eco/README.rst`). The first freeze, at
commit `6d73d36` on `route-r5`, held release 1.0.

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
full-rate bound runs: mixed, deep and the shapes), `make synth`, `make floorplan`, `make place`,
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
run needs up to 35 GiB (34.8 GiB in `signoff-w9`, 35.3 GiB in `signoff-w11`
with an ECO patch beside it, 35.4 GiB in `signoff-w12` with a small sign-off
run beside it) and took 2 hours 5 minutes to 2 hours 46 minutes at `-j 4`
and `-j 5` (`SIGNOFF_JOBS`), so run nothing else large beside it.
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
| `eco/` | RTL patches of ECO 1 and ECO 2, and in `eco/r1.0/` ECO 2's patch of release 1.0 |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
