# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `route-r9` (see `runs/`; made by
`make readme-picture`): the input macros on the west edge, the three
power-of-ten table macros on the north edge above the number converter, the
sixteen backfill macros in two rows of facing pairs on the east side, the
patch table and scope stack macros in the middle band, and the keep-out in
the converter's column.

Release 1.0 is commit `9ca0e4b`, on the layout `route-r5`. Its RTL missed
the throughput bound on ordinary documents (beside inner containers, long
strings, strings of escapes and object members) and lost table words on a
ring reset, and its capture constraints gave a false reason for one
exception. The current base mends all of them: its scanner, aligner, hold
queue, scope stack and packer move three pieces of tokens a cycle. It is
laid out as `route-r9`, which meets setup and hold in the own timing with
clean routing, and both ECO revisions are made on it (`eco-r9`).
SIGNOFF_STATUS_PLACEHOLDER

The throughput bound is taken over 64-byte stretches of the JSON text (see
the interface notes, Throughput). All three revisions meet it on every
document of `make rate`: the fourteen shapes, the random, uneven, mixed
and deep documents (`bench-r5`).

## Targets and results

The base's figures are from run `route-r7` (RTL of commit `b7508e7`, built
with eight threads, `runs/route-r7.rst`) and the ECO columns from run
`eco-r7` on it (`runs/eco-r7.rst`). Sign-off's slack and electrical
checks were run alone on `route-r7` (`signoff-r3`, `runs/signoff-r3.rst`). The coverage and mutant
figures of the base are from `func-r3`, sign-off's function checks at commit
`fcf6522` (`runs/func-r3.rst`), and the throughput rows from
`runs/bench-r4.rst`. Rows marked "not run" have no run on `route-r7`; the
last whole runs, on `route-r6`, are summed up below the table.

| Target | Limit | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | +12.9 ps (sign-off slack check); 0 (own, routed) | 0 (own, routed) | 0 (own, routed) | signoff-r3, route-r7, eco-r7 |
| Hold at SS, TT and FF | no negative slack | +7.1 ps at FF (sign-off slack check); 0 (own, routed) | 0 (own, routed) | 0 (own, routed) | signoff-r3, route-r7, eco-r7 |
| Scan shift and capture at 100 MHz | no negative slack | setup +224.2 ps at SS, hold +7.1 ps at FF (sign-off slack check) | not run | not run | signoff-r3 |
| Slew, capacitance, port buffers | Liberty's limits | met (sign-off electrical check) | not run | not run | signoff-r3 |
| Port registers on the clock | within 5% of the period (37.0 ps) of the mean arrival | not run (open, listed); the tree step tuned them to 347.5 to 404.7 ps about its estimated mean of 383.1 ps | keeps the base's tree | keeps the base's tree | route-r7 |
| Clock trees, own check | skew 75 ps, insertion 500 ps at SS and FF | skew 121.0 ps at SS (open), 67.8 at FF, latest 468.9 ps | frozen | frozen | route-r7 |
| Static IR drop | at most 3% per supply, 2.5 mW for each SRAM | not run (grid of route-r6) | grid frozen | grid frozen | \- |
| Equivalence | final netlist proved equal to its RTL | proved by the equivalence tool; sign-off not run | proved to the patched RTL by the equivalence tool | proved to the patched RTL by the equivalence tool | route-r7, eco-r7 |
| ECO size | at most 600 instances added or moved | \- | 96 counted | 192 counted | eco-r7 |
| Gate-level simulation | every run on both netlists | not run | not run | not run | \- |
| Scan chains | 16 core chains and one ring chain shift | 17 of 17 | 17 of 17 | 17 of 17 | route-r7, eco-r7 |
| Benchmark document | at most 136 cycles | 130 cycles | 130 cycles | 130 cycles | bench-r3 |
| Throughput bound at full rate | every document within its bound over 64-byte stretches | missed on 5 of 14 shapes (open); 20 random documents at 86% to 95%, 5 uneven at up to 99%, mixed worst 97%, deep worst 98% | the same | the same | bench-r4 |
| Coverage | 90% of lines and branches | 99.27% lines, 98.81% branches | not run | not run | func-r3 |
| Mutants | 85% of 30, 70% of 20 in control | 90% of all, 85% of control | not run | not run | func-r3 |
| Outline | about 1.6 to 1, never grows; die at most 106,113 um2 | core 406.134 x 254.340 um, die 410.238 x 258.660 um (106,112 um2) | same | same | route-r7 |
| Starting utilization | 56% | 58% placed, 59.6% final | \- | \- | route-r7 |
| SLVT share | at most 28% of cells | 10.0% of 192,683 logic cells | \- | \- | route-r7 |
| Instances | about 80,000 | 192,683 final logic cells (164,181 synthesized), the planned size since the window moves only the token scanner | +29 logic cells (29 added, none removed) | +114 logic cells (152 added, 38 removed) | route-r7, eco-r7 |
| Global route | no overflow | 151 edges one track over the kept capacity (open) | \- | \- | route-r7 |
| Router violations | none | 0 | 0 | 0 | route-r7, eco-r7 |
| DRC, LVS | no class beyond a stock block's | not run | not run | not run | \- |
| Grid, placement, macros, routing, power, constraints | pass | not run | not run | not run | \- |

The last whole sign-off runs were made on `route-r6`, the layout before
`route-r7`, whose RTL lacks the emit stage's mend:

| Run | Revision | Verdict | Setup at SS | Hold at FF | IR drop VDD / VSS | Coverage lines / branches | Mutants all / control |
|---|---|---|---|---|---|---|---|
| `signoff-w11` at `b7cb4d1` | base | OPEN: port skew 52.1 ps at SS (listed), 27 passed, none failed | +27.3 ps | +5.9 ps | 2.42% / 2.61% | 99.21% / 98.82% | 93.3% / 90% (`func-r2`) |
| `signoff-w12` at `f732edd` | ECO 1 | OPEN: port skew and equivalence (listed), 26 passed, none failed | +2.2 ps | +5.9 ps | 2.42% / 2.61% | 99.22% / 98.82% | 90% / 90% (`func-r2`) |

ECO 2 had no whole run on `route-r6`. Its slack and electrical checks, run
alone there, passed (setup +22.6 ps, hold +5.8 ps).

## Status

**Base.** `route-r7` carries the mends of the throughput bound beside inner
containers (the converter's wait entries, a hold queue of 26 entries, a close
held in the scope stack's place), of the table words across a ring reset,
and of object members with a long string (the scope stack's emit stage
holds any piece and folds a close into the slot ahead of it). It meets setup
and hold in the own timing, its routing is clean, its 17 chains shift and
the equivalence tool proves it equal to the RTL. The own clock tree check
misses at SS (121.0 ps against 75 ps, FF and the latest arrival pass), and
global routing leaves 151 edges one track over the kept capacity, both
listed. Sign-off's slack and electrical checks, run alone on it,
pass (setup +12.9 ps at SS, hold +7.1 ps at FF, `signoff-r3`). Its whole sign-off run is not made: one takes about
2.5 hours, and the RTL is still to change for the open throughput causes.
The hand-off views were written again from `route-r7` and pass their own
check (`make views`). On `route-r6` the stream port registers of the ingress were
clocked up to 52.1 ps before the clock's mean arrival at SS, against
37.0 ps, since the tree step tunes them on its estimated clock wires; the
cure, a tuning on the extracted clock nets after routing, is not made.

**ECO revisions.** Both patches apply to the current RTL, and both
revisions pass every testbench run with `+eco=1` and `+eco=2`, and fail the
shapes run on its bounds alone, as the base does (`bench-r4`). ECO 2's patch was rebased on the converter's wait entries
(see `eco/README.rst`), and the release 1.0 form stays in `eco/r1.0/`. On
`route-r7` (`eco-r7`), ECO 1 comes to 96 counted instances and ECO 2 to
192, both meet setup and hold in the own timing after one sizing round on
the routed wires, both are proved equal to their patched RTL by the
equivalence tool, and both shift 17 of 17 chains. The patch solver decided
every pin of the token scanner's count, so `eco/eco1.kept` was not needed on
`route-r7`. Neither revision has had a sign-off run on `route-r7`, and the
[frozen] lists of their sign-off configurations are written from its
layouts. Their hand-off views were written from their routed databases and
pass their own check (`make views-eco1`, `make views-eco2`).

Open, each listed in `signoff/pending` with its figure, or in this README:

* `bench_rate_shapes`: the throughput bound on five shapes, as above.
* `placed_setup_slack`: the placement of `route-r7` misses setup by
  18.31 ps on estimated wires, which the repair after global routing
  closes.
* `global_route_overflow`: 151 gcell edges one track over the capacity that
  global routing keeps for detailed routing, all with free tracks; detailed
  routing is clean.
* `clock_tree_skew`: the own clock tree check on `route-r7`, as above.
* `cyanite_enc:clocks:port_skew/func/*/core_clk`: sign-off's port skew,
  measured on `route-r6`, with a row for each ECO revision, which keeps the
  base's clock tree.
* `cyanite_enc-eco1:equiv:registers` and `cyanite_enc-eco2:equiv:registers`:
  on `route-r6`, sign-off's equivalence check left the four bits of the
  token scanner's count undecided in both ECO revisions. It is listed as a
  limit of the sign-off command, and the equivalence tool's proof of each
  routed ECO netlist stands in.
* `eco2_number_beyond_flag`: ECO 2 leaves the converter's internal
  `num_beyond_int64` flag clear on an integer beyond int64 of one piece.
* Whole sign-off runs of all three revisions on `route-r7`, with
  gate-level simulation.

Known weaknesses that no check fails on. The survivors of `func-r3` are
mutants 24, 25 and 29 (all) and 91, 104 and 106 (control). Mutant 24
cannot be reached by any input, and mutant 29 only moves timing by a cycle,
which the specification leaves free. Mutant 104 (the emit stage's fold of a
close in lane b stuck off) sends the same bytes in another slot, so it can
only move timing. Mutant 106 (the scope stack's `pops == 2'd0` term of
`present` stuck at 0) changes neither an output nor a cycle: while the
window's low level is above one, its span stays between 3 and 7, so the
other terms already present the pair. That rests on reasoning and on a
bench with the fault and a check of the span in every cycle, over the deep,
rate and random deep-walk runs (no pair held back), not on a formal proof.
Mutant 91 (a constant flipped on the emit stage's size-limit branch of
lane b) was not looked into. Mutant 25 (the backfill dispatch's `head_open`
inverted for bank 0's `load_open`) survives in the base since the emit
mend, and in ECO 1's sets since `signoff-w12`, while the base's vectors
caught it before; it needs a better test. The hold queue's beyond-int64
mark of a long integer is read nowhere after the queue, so a fault on it
alone cannot be seen at the outputs.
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

Eight changes were made after the freeze, seven for throughput bounds that
the full-rate runs missed and one for the table words across a ring reset,
each with a check that failed before it:

| Commit | Unit | Change | Reason |
|---|---|---|---|
| `1eb7c65` | scope stack (`scope.sv`) | the window takes read data straight from the stack macros and accepts a landing pair that fits after the cycle's pushes and pops | a pair of structural events waited for the window to refill (back unit pair rate: 667 of 749 documents over one cycle a pair) |
| `1eb7c65` | aligner (`align.sv`, `align_escape.sv`) | an escape cut at a piece's end is decoded with the next piece, and a queue lets plain pieces pass one being decoded | escape-heavy documents took up to 138% of their bound |
| `8ada948` | backfill patch engine (`backfill*.sv`) | a bank's patch slot merges three fields and takes its next word at its write, and the patch table drains ahead of new patches | with the scope fix in, the size patches starved the register queue (depth 64: 179 cycles against 136) |
| `2649032` | ring node (`ring_core.sv`) | only the core reset clears the table words that the core assembles | a ring reset cleared TABLE_DATA0 to TABLE_DATA2, so the entry written after it was wrong (resets run) |
| `67574fc` | number converter, hold queue (`number*.sv`, `hold.sv`) | the binary64 lane takes a waiting number in every cycle, from two wait entries, and the input pauses only when they could overfill | two binary64 numbers taken together paused the input whatever came next (`[[1.5,2.5,3.5],...]` 351.5 cycles against 308) |
| `75a4d31` | hold queue, scope stack (`hold.sv`, `scope_emit.sv`) | the queue holds 26 entries, and a close behind a held name and its value is held in its place | the queue filled behind a waiting number, and objects of one member stalled the stack (`[{"a":1.5},...]` 255 cycles against 209) |
| `b7508e7` | scope stack (`scope_emit.sv`) | the emit stage takes lane b in every cycle in which both lanes wait, holds any piece, and folds a close into the slot ahead of it | lane b waited behind a held name and a value's first piece (`[{"name":"<60 n>"},...]` 302.5 cycles against 258) |
| `fe24ccb` | scanner, aligner, hold queue, scope stack, packer (`scan.sv`, `align*.sv`, `hold*.sv`, `scope*.sv`, `packer*.sv`, packages) | three pieces a cycle, at most two of them first pieces; plain pieces pass the escape decoder in a queue of their own; the hold queue holds 27 entries in three banks and registers each group's decode for the scope stack; the emit stage takes three lanes; the packer takes every slot of an emit in one cycle | tokens of more than 32 raw bytes, strings of escapes and object members among many tokens, and two slots of more than 64 bytes missed the bound (`["\n\t\n\t",1,...]` 391.5 cycles against 322, `bench-r4`) |

Synthesis grew from 156,606 to 161,308 cells with the first three, to
164,364 with the next three, gave 164,181 with the emit stage's change and
grew to 226,394 with the three lanes. The floorplan kept deriving the core
from that area, so `route-r4` came out 0.8% wider and taller than the
outline. The core is now fixed at the freeze's outline in the settings, so
the three lanes fill 66.4% of it at the floorplan against the 56% from which
it was set (listed as `floorplan_utilization`).

## Netlist freeze

The netlist is frozen on the layout of run `route-r9`: the RTL of commit
`fe24ccb` (built at `45e0191`), synthesized to 226,394 cells (50,950
registers), with the SRAM placement, the power grid and the clock tree
settings of the first freeze. From there the base's RTL, flow and settings
stay as they are, and both ECO revisions are made on that routed database by
`make eco1` and `make eco2` (see `eco/README.rst`). The first freeze, at
commit `6d73d36` on `route-r5`, held release 1.0; the second, at `75a4d31`
on `route-r6`, held `signoff-w11` and `signoff-w12`; the third, at
`b7508e7` on `route-r7`, held `eco-r7` and `signoff-r3`. The ECO 1 patch of
the third freeze, with the routed pins and registers that its flow named,
is kept in `eco/route-r7/` and applies at commit `a2898dc` only, outside the
build and CI.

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
full-rate bound runs: mixed, deep, the shapes, random and uneven documents), `make synth`, `make floorplan`, `make place`,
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
