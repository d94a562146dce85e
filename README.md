# gusto-dpi

gusto-dpi is one slice of a web gateway's signature scanner for compressed HTTP. It takes
compressed bodies from one 100 GbE port on a 128-bit AXI4-Stream input, inflates each DEFLATE
stream (raw, zlib or gzip) in one of its engines, and runs a multi-pattern automaton over the
inflated bytes. Copies whose source bytes show that no pattern can complete inside them are
skipped. Matches, requests for software help and the end of each body leave as 64-bit events on a
port with credits, and software loads the automaton and reads status over AHB-Lite. The slice is
built in ASAP7 with OpenROAD-flow-scripts at 900 MHz, as two levels: the engine `gusto_engine`,
hardened once and placed twice, and the top `gusto_dpi`.

![Routed engine: history banks 0 and 1 facing each other in the north-west, the automaton table in the south-east, the 128x64 code table above it, the keep-out on the south edge](runs/gusto_engine_routed.png)

The picture shows the routed engine of run 17 (144.3 x 170.1 um, commit ec07ed9); the routed top
of run 18, two engines under a band of top logic, is in `runs/gusto_dpi_routed.png`.

## Targets and results

The design is **not signed off** yet by the project's own rule, which asks for one `make signoff`
from a clean checkout. Runs 17 and 18 built both levels of commit ec07ed9 on the outline at 52%
over both levels (die 57,176 um2) stage by stage, and the sign-off command gave **SIGNOFF PASS**
at `gusto_engine` and at `gusto_dpi`, with every own check passing. The table gives each target
of the specification against the latest measurement and the run that made it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | engine +22.4 ps, top +40.6 ps (the engine by its Liberty view); flat across both levels +22.4 ps | runs 17, 18 |
| Fabric clock at SS, 60 ps uncertainty | 2.0 ns, slack >= 0 | passes at the top's sign-off | run 18 |
| Hold at SS and FF, 8 ps | slack >= 0 | engine +5.1 ps, top +3.7 ps; flat +5.1 ps at FF | runs 17, 18 |
| Port registers about the mean clock arrival | within 55.6 ps | engine 38.0 ps, top 29.8 ps | runs 17, 18 |
| Die area at 52% over both levels | at most 57,200 um2, 1.5 to 1 | 57,176 um2 (292.896 x 195.21 um) | run 18 |
| Cells | about 50,000 (estimate) | about 92,000 planned and built: 2 engines of 44,031 and a top of 4,980 in synthesis | runs 17, 18 |
| Engine count, SRAM macros | 2 to 3, 8 to 12 | 2 engines, 8 macros | first synthesis |
| Engine netlist size (sign-off) | at most 42,000 logic cells | 40,161 | run 17 |
| SLVT share | at most 28% of cells | engine 12.0%, top 9.5% | own layout check, runs 17, 18 |
| Literal throughput | at least 950 bytes per kcycle | 969.1 | bench, runs 17, 18 |
| Short-copy throughput | at least 950 bytes per kcycle | 967.7 | bench, runs 17, 18 |
| Skipped-copy throughput | at least 6,000 bytes per kcycle | 8,098.1 | bench, runs 17, 18 |
| Static IR drop | at most 3% per rail (1% engine, 2% top) | engine 0.37%, top 1.08% at 30 um bump sites | runs 17, 18 |
| Spare cells | at least 2% of cell area, 25 um coverage | engine 37 groups, 2.29%, worst point 23.5 um; top 12 groups, 2.24%, 23.7 um | own spare check, runs 17, 18 |
| Bench, coverage | all runs pass, 90% lines and branches | pass; engine 98.5% and 97.5%, top 98.7% and 97.8% | runs 17, 18 |
| Mutants | 26 of 30, 14 of 20 in control | engine 26 of 30 and 16 of 20; top 26 of 30 and 19 of 20 | runs 17, 18 |
| Sign-off | SIGNOFF PASS at both levels | engine PASS; top PASS | runs 17, 18 |

Runs 17 and 18 built both levels on the outline at 52% over both levels, with revision A's RTL of
commit ec07ed9, which carries change 1's logic dormant behind one tied enable and change 2's
threshold behind one tied input. The own checks passed on them: spare coverage, layout (SLVT
share, density, keep-out, pin sides, macro orientation, clock skew of 56.1 ps in the engine and
53.0 ps in the top at SS), scan shift through the engine's 4 chains and the top's 12, the
four-state reset simulation and flat timing across both levels. They were run stage by stage in
the working folder, not by one `make signoff` from a clean checkout, which is still to be done.

Revision B (the metal-only respin) is not signed off. Its patches, change stages, sign-off
configurations, layer comparison and hand-off target exist; synthesis of the patched RTL differs
from revision A's by one tie connection at each level, and the bench passes in revision B mode on
the patched RTL. Open items stand in `signoff/pending`; it is empty after run 18. `runs/` holds
the table of runs and a record of each run that decided something.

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
through placement with its placement, floorplan and scan checks and their fault test, checks that
no combinational path runs between the engines' pins at the top, runs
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
| `make pictures`, `pictures-routed` | pictures of both placed levels, and of both routed levels |
| `make flow-ci` | the flow part of `make ci` |
| `make engine-final`, `top-final` | each level to GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the own checks; it fails unless both say SIGNOFF PASS |
| `make revb` | revision B from the routed revision A databases: `eco/` patches on a copy of the RTL, the change stages, revision B's views |
| `make layer-compare`, `layer-compare-test` | per-layer comparison of the two revisions' top GDS, passing only with differences on M1 and above, and its fault test |
| `make handoff` | GDS, LEF (keep-out left open on M1 to M4), Liberty at SS, TT and FF, netlist, SPEF per corner and SDC per mode of each revision and level, in `build/handoff/` |
| `make formal` | own formal proofs (a mutant of the command queue that changes no output) |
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
