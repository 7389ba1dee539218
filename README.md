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
No revision of the current RTL has a whole sign-off run that ended, so none
is signed off or a release: the base's whole run on `route-r9`
(`signoff-w13`) had not ended at landing, and the ECO revisions' runs are
not made.

The throughput bound is taken over 64-byte stretches of the JSON text (see
the interface notes, Throughput). All three revisions meet it on every
document of `make rate`: the fourteen shapes, the random, uneven, mixed
and deep documents (`bench-r5`).

## Targets and results

The base's figures are from run `route-r9` (RTL of commit `fe24ccb`, built
at `45e0191` with eight threads, `runs/route-r9.rst`) and the ECO columns
from run `eco-r9` on it (`runs/eco-r9.rst`). Sign-off's figures for the
base are from its whole run `signoff-w13` on `route-r9`, which had not ended
at landing (`runs/signoff-w13.rst`), and from the timing reports of
sign-off's checks run alone on it, which were stopped before a verdict
(`signoff-r5`, `runs/signoff-r5.rst`); the throughput rows are from
`runs/bench-r5.rst`.
Rows marked "not run" have no run on `route-r9`.

| Target | Limit | Base | ECO 1 | ECO 2 | Run |
|---|---|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | +15.6 ps in func mode (sign-off's timing reports, no verdict); 0 (own, routed) | 0 (own, routed) | 0 (own, routed) | signoff-r5, route-r9, eco-r9 |
| Hold at SS, TT and FF | no negative slack | +7.1 ps at FF in func mode (sign-off's timing reports, no verdict); 0 (own, routed) | 0 (own, routed) | 0 (own, routed) | signoff-r5, route-r9, eco-r9 |
| Scan shift and capture at 100 MHz | no negative slack | not run (sign-off's timing of the shift and capture modes had not ended) | not run | not run | \- |
| Slew, capacitance, port buffers | Liberty's limits | not run (the electrical check had not ended) | not run | not run | \- |
| Port registers on the clock | within 5% of the period (37.0 ps) of the mean arrival | not judged by sign-off on `route-r9` (open, listed; 52.1 ps at SS on `route-r6`); the tree step tuned them to 415.1 to 450.2 ps about its estimated mean of 432.7 ps | keeps the base's tree | keeps the base's tree | signoff-w11, route-r9 |
| Clock trees, own check | skew 75 ps, insertion 500 ps at SS and FF | skew 113.9 ps and latest arrival 533.5 ps at SS (open); FF 59.6 ps and 321.7 ps | frozen | frozen | route-r9 |
| Static IR drop | at most 3% per supply, 2.5 mW for each SRAM | not run on `route-r9` (2.42% on VDD and 2.61% on VSS on `route-r6`, which has the same grid) | grid frozen | grid frozen | signoff-w11 |
| Equivalence | final netlist proved equal to its RTL | passed in sign-off (routed against synthesized netlist, 8,040 s); proved by the equivalence tool | proved to the patched RTL by the equivalence tool | proved to the patched RTL by the equivalence tool | signoff-w13, route-r9, eco-r9 |
| ECO size | at most 600 instances added or moved | \- | 58 counted | 209 counted | eco-r9 |
| Gate-level simulation | every run on both netlists | not run (the whole run had not reached it) | not run | not run | \- |
| Scan chains | 16 core chains and one ring chain shift | 17 of 17 | 17 of 17 | 17 of 17 | route-r9, eco-r9 |
| Benchmark document | at most 136 cycles | 130 cycles | 130 cycles | 130 cycles | bench-r5 |
| Throughput bound at full rate | every document within its bound over 64-byte stretches | met: all 14 shapes (worst 98%), 20 random documents at 72% to 82%, 5 uneven at up to 99%, mixed worst 96%, deep worst 98% | the same | the same | bench-r5 |
| Coverage | 90% of lines and branches | not run on this RTL at landing (`make ci` runs it); 99.27% lines, 98.81% branches on the two-lane RTL (`func-r3`) | not run | not run | func-r3 |
| Mutants | 85% of 30, 70% of 20 in control | not run on this RTL at landing (`make ci` runs it); 90% of all, 85% of control on the two-lane RTL (`func-r3`) | not run | not run | func-r3 |
| Outline | about 1.6 to 1, never grows; die at most 106,113 um2 | core 406.134 x 254.340 um, die 410.238 x 258.660 um (106,112 um2) | same | same | route-r9 |
| Starting utilization | 56% | 66.4% at the floorplan (open), 68% placed, 69.7% final | \- | \- | route-r9 |
| SLVT share | at most 28% of cells | 10.6% of 262,822 logic cells | \- | \- | route-r9 |
| Instances | about 80,000 | 262,822 final logic cells (226,394 synthesized), over three times the plan's figure; the three lanes of pieces added about 62,000 synthesized cells | +34 logic cells (40 added, 6 removed) | +124 logic cells (160 added, 36 removed) | route-r9, eco-r9 |
| Global route | no overflow | 39 edges one track over the kept capacity (open) | \- | \- | route-r9 |
| Router violations | none | 0 | 0 | 0 | route-r9, eco-r9 |
| DRC, LVS | no class beyond a stock block's | not run (the whole run had not reached it) | not run | not run | \- |
| Grid, placement, macros, routing, power, constraints | pass | lock, size, design and structure pass; the rest not run | not run | not run | signoff-w13 |

The last whole sign-off runs before `route-r9` were made on `route-r6`,
whose RTL moved two pieces a cycle:

| Run | Revision | Verdict | Setup at SS | Hold at FF | IR drop VDD / VSS | Coverage lines / branches | Mutants all / control |
|---|---|---|---|---|---|---|---|
| `signoff-w11` at `b7cb4d1` | base | OPEN: port skew 52.1 ps at SS (listed), 27 passed, none failed | +27.3 ps | +5.9 ps | 2.42% / 2.61% | 99.21% / 98.82% | 93.3% / 90% (`func-r2`) |
| `signoff-w12` at `f732edd` | ECO 1 | OPEN: port skew and equivalence (listed), 26 passed, none failed | +2.2 ps | +5.9 ps | 2.42% / 2.61% | 99.22% / 98.82% | 90% / 90% (`func-r2`) |

## Status

**Base.** `route-r9` carries the RTL in which the scanner, aligner, hold
queue, scope stack and packer move three pieces of tokens a cycle, at most
two of them first pieces, the aligner's plain pieces pass the escape
decoder in a queue of their own, the packer takes every slot of an emit in
one cycle, and the hold queue registers each group's decode for the scope
stack. It meets setup and hold in the own timing at every stage from
placement on, its routing is clean, its 17 chains shift and the
equivalence tool proves it equal to the RTL. Sign-off's whole run of it
(`signoff-w13`) had not ended at landing: its lock, size, design, structure and equivalence checks pass, and the reports
of sign-off's timing of the func mode, run alone and stopped before a
verdict, show setup met by 15.6 ps at SS and hold by 7.1 ps at FF
(`signoff-r5`). The own clock tree
check misses at SS (skew 113.9 ps against 75 ps, latest arrival 533.5 ps
against 500 ps; FF passes), the floorplan's utilization is 66.4% of the
fixed core against the 56% from which the outline was set, and global
routing leaves 39 edges one track over the kept capacity, each listed. The
hand-off views were written from `route-r9` and pass their own check
(`make views`); the SS view's own timing, on its SPEF read back, reads one
multiplier path 3.04 ps short, which the flow and sign-off's timing read
as met (`signoff-r5`).

**ECO revisions.** Both patches apply to the current RTL, and both
revisions pass every testbench run with `+eco=1` and `+eco=2`, the
full-rate runs included (`bench-r5`). ECO 1 is made at the hold queue's
input (see `eco/README.rst`); the form that `route-r7` took, a patch of
the scope stack's close check, is kept in `eco/route-r7/`. On `route-r9`
(`eco-r9`), ECO 1 comes to 58 counted instances and ECO 2 to 209, both
meet setup and hold in the own timing after one sizing round on the routed
wires, both are proved equal to their patched RTL by the equivalence tool,
and both shift 17 of 17 chains. Neither revision has had a sign-off run on
`route-r9`; the [frozen] lists of their sign-off configurations are written
from its layouts. Their hand-off views were written from their routed
databases and pass their own check (`make views-eco1`, `make views-eco2`).

Open, each listed in `signoff/pending` with its figure, or in this README:

* `floorplan_utilization`: 66.4% of the core at the floorplan against 56%,
  as above; the outline is kept.
* `global_route_overflow`: 39 gcell edges one track over the capacity that
  global routing keeps for detailed routing, all with free tracks; detailed
  routing is clean.
* `clock_tree_skew`: the own clock tree check on `route-r9`, as above.
* `cyanite_enc:clocks:port_skew/func/*/core_clk`: sign-off's port skew,
  not measured on `route-r9` (on `route-r6`, 52.1 ps at SS against 37.0 ps), with a row for each ECO revision, which keeps the base's
  clock tree.
* `cyanite_enc-eco1:equiv:registers` and `cyanite_enc-eco2:equiv:registers`:
  on `route-r6` and `route-r7`, sign-off's equivalence check left the four
  bits of the token scanner's count undecided in both ECO revisions. It is
  listed as a limit of the sign-off command, and the equivalence tool's
  proof of each routed ECO netlist stands in. It has not been tried on
  `route-r9`.
* `eco2_number_beyond_flag`: ECO 2 leaves the converter's internal
  `num_beyond_int64` flag clear on an integer beyond int64 of one piece.
* Whole sign-off runs of both ECO revisions on `route-r9`.

Known weaknesses that no check fails on. Sign-off's mutant and coverage checks had not run
on the three-lane RTL at landing, so its survivors are not known; on the
two-lane RTL (`func-r3`) they were mutants 24, 25 and 29 (all) and 91, 104
and 106 (control). The hold queue's
beyond-int64 mark of a long integer is read nowhere after the queue, so a
fault on it alone cannot be seen at the outputs. The patch table's guard on
a full table is no longer reached by any test, since the table now drains
ahead of new patches. The scope stack counts each group's pushes and pops
from the kinds of its pieces, so that eviction need not wait for the
grammar; the counts differ from the grammar's only in a group with a fault,
whose document is ignored up to its packet end, which resets the window.
That rests on reasoning and on the runs with faulted documents passing, not
on a proof or an assertion, and no assertion checks the emit stage's header
writes while it waits for `out_ready`. The ECO patch script's limits are
listed in `runs/eco-r2.rst`. Its solver's time limits are wall-clock time,
so its result can depend on the machine's load (`eco-r5`).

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
and `-j 5` (`SIGNOFF_JOBS`) on the two-lane design, so run nothing else
large beside it. On `route-r9` a whole run of the base had not ended after
five hours at `-j 4` (`signoff-w13`), most of it spent compiling the
simulation models one at a time.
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
