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

Layout figures are from run `place-r4` (flow of commit 703e93a on the RTL of
86b2d10), testbench figures from commit 131b100. The design is not signed
off: the clock trees, routing and the full sign-off run are still to come.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 740.7 ps, no negative slack | WNS 0 after placement (ideal clocks, 5% OCV, 22 ps uncertainty) | place-r4 |
| Benchmark document | at most 136 cycles | 134 cycles (`FIGURE doc_cycles`) | bench, workload run |
| Throughput bound, mixed stream | every document within its bound | 16 of 60 documents over, worst at 138% | bench, rate run |
| Outline | about 1.6 to 1 | core 406.13 x 254.34 um (1.597) | place-r4 |
| Starting utilization | 56% | 55.4% after scan swap, 57% placed | place-r4 |
| Keep-out | 24 x 24 um at 40% / 25%, no cells, no M1 to M4 | placed and checked | place-r4 |
| Pins | s_axis west, m_axis east, the rest north | checked | place-r4 |
| SLVT share | at most 28% of cells | 4.4% of the logic area | place-r4 |
| Instances | about 80,000 | 156,606 synthesized cells (37,855 registers) | place-r4 |
| Ring clock, scan shift at 100 MHz | no negative slack | timed in the early check only | place-r4 |
| Hold at FF, static IR drop, DRC, LVS | per the specification | not run yet | |

## Status

Closed: the specification (`doc/`), the reference model and its vectors,
the whole RTL at full size (all eleven units and 24 macros), the top-level
testbench (eight runs, all passing), the constraints of the three modes, and
the flow from synthesis through placement with scan stitched by location and
no negative slack at placement.

Open, each listed in `signoff/pending`:

* `bench_rate_mixed`: escape-heavy documents exceed their throughput bound.
* `unit_front_escape_rate`: the same cause, in the front end's unit
  testbench.

Open and not yet listed there, because the checks that would show them have
not run:

* The design is about twice the planned instance count, which is more than
  the sign-off command fits on this machine in one run (about 110,000 cells).
* Clock trees, routing, GDS and the full sign-off run.
* Coverage and mutant figures are not yet part of the landing's checks.

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-tests, checks that the committed vectors are what the model writes, runs
the unit testbenches and the four-state reset check, runs sign-off's design
and testbench checks, takes the flow through placement, runs the floorplan
check (and shows it failing on a moved pin), gates the placed slack against
`signoff/pending`, and runs sign-off's early check on the placed design.

Other targets: `make bench` (every testbench run), `make synth`,
`make floorplan`, `make place`, `make picture`, `make check`, `make cases`.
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
