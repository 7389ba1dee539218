# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `place-r4` (see `runs/`): the
input macros on the west edge, the three power-of-ten table macros on the
north edge above the number converter, the sixteen backfill macros in two rows
of facing pairs on the east side, the scope stack and patch table macros in
the middle band, and the keep-out in the converter's column.

## Targets and results

Layout figures are from runs `place-r4` (placement) and `route-r2` (clock
trees, routing and equivalence, commit 8f6f8da as CI builds it with eight
threads); sign-off timing from `signoff-t1` and the other sign-off groups from
`signoff-r1`, both on the layout of `route-r1`;
testbench, coverage and mutant figures from `func-r1` at commit dba8719. The
full sign-off run has not been made, so the design is not signed off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | -1.79 ps routed (TNS -3 ps); met in sign-off's timing of route-r1 | route-r2, signoff-t1 |
| Hold at FF | no negative slack | -0.13 ps routed, 8,569 hold cells; -0.7 ps in sign-off on route-r1 | route-r2, signoff-t1 |
| Scan shift and capture | no negative slack | -2.9 ns on two reset paths, -72 ps hold on scan inputs | signoff-t1 |
| Clock-pin slew at TT | at most 60 ps | 55.5 ps | route-r1 |
| Equivalence, routed netlist to RTL | proved | proved | route-r2 |
| Benchmark document | at most 136 cycles | 134 cycles (`FIGURE doc_cycles`) | func-r1 |
| Throughput bound, mixed stream | every document within its bound | 16 of 60 documents over, worst at 138% | bench-r1, rate run |
| Coverage | 90% of lines and branches | 99.1% lines, 98.3% branches | func-r1 |
| Mutants | 85% of 30, 70% of 20 in control | 86.7%, 90% | func-r1 |
| Outline | about 1.6 to 1 | core 406.13 x 254.34 um (1.597) | place-r4 |
| Starting utilization | 56% | 55.4% after scan swap, 57% placed | place-r4 |
| Keep-out | 24 x 24 um at 40% / 25%, no cells, no M1 to M4 | placed and checked | place-r4 |
| Pins | s_axis west, m_axis east, the rest north | checked | place-r4 |
| SLVT share | at most 28% of cells | 4.4% of the logic area at placement; not counted after routing | place-r4 |
| Instances | about 80,000 | 190,517 routed cells without taps and fill (156,606 synthesized) | route-r2 |
| Router violations, antennas | none | 3 at one spot, 0 | route-r2 |
| Sign-off groups on route-r1 | pass | crossings, placement, macros, routing, LVS, size, structure and equiv pass; grid fails on 452 late cells' supply pins; DRC stopped without a verdict | signoff-r1 |
| Static IR drop | at most 3% | not measured: sign-off's power check stops on its own parasitics | signoff-r1 |

## Status

Closed: the specification (`doc/`), the reference model and its vectors,
the whole RTL at full size (all eleven units and 24 macros), the top-level
testbench (eight runs, all passing, with coverage and mutants above their
bars), the constraints of the three modes, and the flow from synthesis to a
routed GDS with scan stitched by location, checked by its own floorplan, scan
shift and reset checks, and proved equal to the RTL.

Open, each listed in `signoff/pending`:

* `bench_rate_mixed`: escape-heavy documents exceed their throughput bound.
* `unit_front_escape_rate`: the same cause, in the front end's unit
  testbench.
* `routed_setup_slack`: -1.8 ps at SS after routing.
* `router_violations`: three markers at one spot after routing.

Sign-off's own misses on the layout of `route-r1` stand there too, each with
its figure: scan-mode timing, one functional hold endpoint, slew at hold
buffers, unbuffered scan inputs, supply pins of cells added after the grid,
DRC in the grid's via stacks, and power and IR drop, which the command could
not run on its own parasitics.

Open and not yet listed there, because the checks that would show them have
not run:

* A whole sign-off run. The design is more than twice the planned instance
  count, more than the sign-off command has fitted on this machine in one run
  (about 110,000 cells), so `make signoff` may have to be run in groups as
  `runs/signoff-r1.rst` shows.
* The scan shift check simulates the placed netlist, before the chains are
  stitched again by clock leaf after the tree.
* Surviving mutants 10, 24, 26, 29 (all) and 91, 105 (control) still want
  better tests (see `runs/func-r1.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks that the committed vectors are what the model writes, runs
the unit testbenches and the four-state reset check, runs sign-off's design,
testbench, coverage and mutant checks, runs the full-rate bound check
(`make rate`), takes the flow through placement, runs the floorplan
check (and shows it failing on a moved pin), simulates a scan shift through
every chain (and shows it failing on a broken chain), gates the placed slack
against `signoff/pending`, runs sign-off's early check on the placed design,
then routes to GDS, gates the routed slack and router violations the same
way, and proves the routed netlist equal to the RTL (and shows that proof
failing on a planted fault).

Other targets: `make bench` (every testbench run), `make synth`,
`make floorplan`, `make place`, `make cts`, `make grt`, `make route`,
`make gds`, `make picture`, `make check`, `make scan-shift`, `make equiv`,
`make cases`, and `make signoff`, which rebuilds to GDS and runs the sign-off
command with the project's own checks (outside CI).
Everything is built under `build/`.

The project needs these installed tools: the `signoff` command (the
project's sign-off), Verilator, OpenROAD, and the synthesis, layout,
four-state simulation and equivalence tools that `tools/` names; see
`tools/README.rst` for their versions and which tool runs each step. The flow
uses the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, encoding, units and pipeline, clocks and floorplan, design review |
| `rtl/` | SystemVerilog, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | top-level testbench, SRAM simulation models, four-state reset check |
| `model/` | Python reference model, power-of-ten table, benchmark and vector generators |
| `tests/` | vectors (`tests/cases/`) and unit testbenches (`tests/unit/`) |
| `constraints/` | SDC of the `func`, `shift` and `capture` modes |
| `flow/` | floorplan, scan, power grid and placement scripts |
| `tools/` | synthesis script and the commands of the tools |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |
