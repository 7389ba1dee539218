# Cyanite-ENC

Cyanite-ENC is one JSON-to-BSON encoder engine of a database ingest offload
chip. It takes one JSON document per packet on a 256-bit AXI4-Stream and
returns it as a length-prefixed typed binary document (BSON) on a second
256-bit AXI4-Stream, with a register ring on its own clock for configuration
and counters. It is built in ASAP7 as one flat level, `cyanite_enc`, with 24
SRAM macros, at a core clock of 1.35 GHz.

![Placed layout](doc/layout.png)

The picture shows the placed design of run `place-r2` (see `runs/`): the
input macros on the west edge, the three power-of-ten table macros on the
north edge above the number converter, the sixteen backfill macros in two rows
on the east side, and the keep-out in the converter's column.

## Targets and results

Figures are from commit FIGURES_COMMIT, by the runs named in the last column
(records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, placed | 740.7 ps, no negative slack | WNS 0 ps (ideal clocks, 5% OCV, 22 ps uncertainty) | place-r2 |
| Benchmark document | at most 136 cycles | 131 cycles | bench-r1 |
| Throughput bound, mixed stream | every document within its bound | missed on escape-heavy documents | bench-r1 |
| Outline | about 1.6 to 1 | 420.1 x 263.0 um core (1.597) | place-r2 |
| Starting utilization | 56% | 51.8% before scan, 56.5% placed | place-r2 |
| Keep-out | 24 x 24 um at 40% / 25% | placed, blocks placement and M1 to M4 | place-r2 |
| SLVT share | at most 28% of cells | 3.0% of logic area | place-r2 |
| Instances | about 80,000 | 176,736 synthesized cells (46,998 registers) | synth-r1 |
| Static IR drop | at most 3% | not run yet | |
| Setup and hold in every mode, routed | no negative slack | not run yet | |

## Status

Closed: the specification (`doc/`), the reference model and its vectors,
the whole RTL at full size (all eleven units and 24 macros), the top-level
testbench (eight runs), the constraints of the three modes, and the flow from
synthesis through placement with scan stitched by location.

Open, each listed in `signoff/pending` or below:

* The `mixed` run misses its throughput bound on escape-heavy documents.
* The design is about twice the planned instance count.
* Clock trees, routing, GDS and the full sign-off run have not been done, so
  the design is not signed off.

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
