# gusto-dpi

gusto-dpi is one slice of a web gateway's signature scanner for compressed HTTP. It takes
compressed bodies from one 100 GbE port on a 128-bit AXI4-Stream input, inflates each DEFLATE
stream (raw, zlib or gzip) in one of its engines, and runs a multi-pattern automaton over the
inflated bytes. Copies whose source bytes show that no pattern can complete inside them are
skipped. Matches, requests for software help and the end of each body leave as 64-bit events on a
port with credits, and software loads the automaton and reads status over AHB-Lite. The slice is
built in ASAP7 with OpenROAD-flow-scripts at 900 MHz, as two levels: the engine `gusto_engine`,
hardened once and placed twice, and the top `gusto_dpi`.

![Routed engine: history banks 0 and 1 facing each other in the north half, the automaton table under bank 0, the 128x64 code table in the south-east corner](runs/gusto_engine_routed.png)

The picture shows the routed engine of run 11 (141.6 x 192.8 um, flow of commit ff86164); the
placed top is in `runs/gusto_dpi_placed.png`.

## Targets and results

The design is **not signed off**. The engine is routed to GDS and judged by the sign-off command
(run 11), where setup at SS misses by 4.7 ps at 3 endpoints. The top was routed to GDS once
without the engine's layout (run 12, router DRC 0, hold -3.5 ps at FF, three clock pins over the
slew limit); its sign-off and flat timing have not run. The RTL is frozen at
commit 7731c9b (see below). The table gives each target of the specification against the latest
measurement and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | engine routed -4.68 ps (3 endpoints, open); top +46.0 ps placed, ideal clocks | engine run 11 sign-off; top placement, 4cc92fa |
| Fabric clock at SS, 60 ps uncertainty | 2.0 ns, slack >= 0 | top fabric paths +435.8 ps, placed | placement, 4cc92fa |
| Hold at SS and FF, 8 ps | slack >= 0 | engine routed: passes at SS and FF in both modes; top not run | engine run 11 sign-off |
| Cells | about 50,000 | 91,521 in synthesis: 2 engines of 43,435 and a top of 4,651 | synthesis, 4cc92fa |
| Engine count, SRAM macros | 2 to 3, 8 to 12 | 2 engines, 8 macros | first synthesis |
| Engine netlist size (sign-off) | at most 42,000 logic cells | 39,576 | synthesis, 4cc92fa |
| Starting utilization | 52% | engine 54.0%; top 43.8% (open, see below) | placement, 4cc92fa |
| SLVT share | at most 28% of cells | engine 7.4%, top 10.1%, placed | placement, 4cc92fa |
| Literal throughput | at least 950 bytes per kcycle | 969.1 | bench, 4cc92fa |
| Short-copy throughput | at least 950 bytes per kcycle | 967.7 | bench, 4cc92fa |
| Skipped-copy throughput | at least 6,000 bytes per kcycle | 8,098.1 | bench, 4cc92fa |
| Static IR drop | at most 3% per rail (1% engine, 2% top) | engine: see the routed engine record; top not run | engine run 11 sign-off |
| Spare cells | at least 2% of cell area, 25 um coverage | engine 42 groups, 2.50% at insertion, worst point 23.9 um; top 20 groups, 3.0%, 23.9 um in a trial | engine run 11 |
| Bench, coverage | all runs pass, 90% lines and branches | pass, pass | sign-off function checks, 4cc92fa |
| Mutants | 26 of 30, 14 of 20 in control | 23 of 30 (open), 19 of 20 in control | sign-off function checks, 4cc92fa with the round-robin test |
| Sign-off | SIGNOFF PASS at both levels | engine: every layout, logic and timing check passes but setup/func/SS; top not run | engine run 11 |

The RTL is frozen at commit 7731c9b. Its synthesis gives 43,624 engine cells with 5,253 um2 of
cell area and 8,740 um2 of macros, which the engine's core of 140.508 x 191.70 um holds at 51.9%
(the derivation of the outline at 52% and 1.5 to 1 is in the engine's flow settings). Later RTL
changes need a reason from a report, a review or a failing test.

Open items stand in `signoff/pending` and `tb/pending` with their figures. The top's
utilization is one of them: at 52% inside each engine, the two engines fill the core that the
plan's rule of 52% over both levels gives, so the top's core follows from the engines, the band
and the keep-out gap. `runs/` holds the table of runs and a record of each run that decided
something.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`), Verilator 5,
Icarus Verilog 13, GNU make, `bc` and Python 3.11; `make pictures` also needs ImageMagick's `convert`. Only SIGNOFF
PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests, checks that the generated test cases are up to date, runs the
four-state reset simulation in Icarus and its fault test, runs
`signoff run signoff/gusto_dpi.toml --only lock,design,bench,coverage,mutants` and the engine's
lock, design, bench and coverage checks, takes the engine
through global placement with its placement, floorplan and scan checks and their fault test, runs
`signoff run --early` on both levels, and ends with a count of passed and failed steps.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes the test cases in `tests/cases/` from `tests/gen/` |
| `make model-test` | runs the reference model's self-tests |
| `make bench` | the sign-off command's design and bench checks |
| `make xsim`, `xsim-fault-test` | the four-state reset simulation in Icarus, and its planted faults |
| `make engine-synth`, `engine-place`, `engine-abstract` | the engine's flow and its views for the top |
| `make top-synth`, `top-place` | the top's flow |
| `make floorplan-check`, `floorplan-check-test` | the floorplan and scan target check, and its planted faults |
| `make pictures` | pictures of both placed levels |
| `make flow-ci` | the flow part of `make ci` |
| `make engine-final`, `top-final` | each level to GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the own checks; it fails unless both say SIGNOFF PASS |
| `make spares-check`, `layout-check`, `scan-sim`, `flat-timing` | own checks of the routed levels (spares, SLVT share, density, keep-out, pins, macro orientation, clock skew; scan shift; flat timing), each with a fault test (`spares-check-test`, `layout-check-test`, `scan-sim-fault-test`, `flat-timing-test`) |

`THREADS` (default 8) sets the flow's thread count. `build/` may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, the clock gate and the synchronizers |
| `tb/` | the self-checking top-level testbench and the simulation models of the SRAMs and the clock gate |
| `model/` | the Python reference model: inflate, pattern compiler, scan and events |
| `tests/` | the case generator (`tests/gen/`), the generated cases (`tests/cases/`) and the fault test of the floorplan check |
| `flow/` | ORFS configuration, constraints by mode and the hook scripts of both levels |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design description of each level for the sign-off command |
| `doc/` | the specification, the interface specification, the integration notes and the design review |
| `runs/` | the table of runs, run records and layout pictures |
| `scripts/` | CI steps and small helpers |
