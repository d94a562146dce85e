# gusto-dpi

gusto-dpi is one slice of a web gateway's signature scanner for compressed HTTP. It takes
compressed bodies from one 100 GbE port on a 128-bit AXI4-Stream input, inflates each DEFLATE
stream (raw, zlib or gzip) in one of its engines, and runs a multi-pattern automaton over the
inflated bytes. Copies whose source bytes show that no pattern can complete inside them are
skipped. Matches, requests for software help and the end of each body leave as 64-bit events on a
port with credits, and software loads the automaton and reads status over AHB-Lite. The slice is
built in ASAP7 with OpenROAD-flow-scripts at 900 MHz, as two levels: the engine `gusto_engine`,
hardened once and placed twice, and the top `gusto_dpi`. Revision B is its metal-only respin.

![Routed engine: history banks 0 and 1 facing each other in the north-west, the automaton table in the south-east, the 128x64 code table above it, the keep-out on the south edge](runs/gusto_engine_routed.png)

The picture shows the routed engine (144.3 x 170.1 um) of release 1.0; the routed top, two
engines under a band of top logic, is in `runs/gusto_dpi_routed.png`.

## Release 1.0

Release 1.0 is commit 0f6d11a. One `make signoff` on a clone of that commit (run 21) built both
revisions of both levels to GDS, the change stages of revision B included, and the sign-off
command gave **SIGNOFF PASS** with `--release` at all four: `gusto_engine`, `gusto_dpi`,
`gusto_engine-revb` and `gusto_dpi-revb`. Every own check passed on both revisions, the layer
comparison of the two top GDS was clean, and every hand-off view was written. The clone's routed
engine came from the same flow, started in that clone at commit 25d668b, and no input of either
level's flow differs between the two commits. The run is recorded in `runs/release_1_0.rst`.

## Targets and results

The table gives each target of the specification against run 21, made at commit 0f6d11a (the
RTL is that of commit ec07ed9, with the patches of `eco/` for revision B). Where the revisions
differ, both figures are given.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | engine +22.4 ps, top +40.6 ps (revision B +41.0 ps); flat across both levels +22.4 ps | 21, 0f6d11a |
| Fabric clock at SS, 60 ps uncertainty | 2.0 ns, slack >= 0 | passes at the top's sign-off | 21, 0f6d11a |
| Hold at SS and FF, 8 ps | slack >= 0 | engine +5.1 ps (revision B +4.6 ps), top +3.7 ps (revision B +3.6 ps); flat +5.1 ps at FF | 21, 0f6d11a |
| Port registers about the mean clock arrival | within 55.6 ps | engine 38.0 ps (revision B 38.3 ps), top 29.8 ps (revision B 29.7 ps) at SS | 21, 0f6d11a |
| Skip loop slack at SS | at least 150 ps in revision A, 0 in revision B | 344.4 ps, and 344.5 ps after change 1 | 21, 0f6d11a |
| Die area at 52% over both levels | at most 57,200 um2, 1.5 to 1 | 57,176 um2 (292.896 x 195.21 um) | 21, 0f6d11a |
| Cells | about 50,000 (estimate) | about 92,000 planned and built: 2 engines of 44,031 and a top of 4,980 in synthesis | 21, 0f6d11a |
| Engine count, SRAM macros | 2 to 3, 8 to 12 | 2 engines, 8 macros | first synthesis |
| Engine netlist size (sign-off) | at most 42,000 logic cells | 40,161 | 21, 0f6d11a |
| SLVT share | at most 28% of cells | engine 12.0%, top 9.5% | own layout check, 21, 0f6d11a |
| Literal throughput | at least 950 bytes per kcycle | 969.1 | bench, 21, 0f6d11a |
| Short-copy throughput | at least 950 bytes per kcycle | 967.7 | bench, 21, 0f6d11a |
| Skipped-copy throughput | at least 6,000 bytes per kcycle | 8,098.1 | bench, 21, 0f6d11a |
| Static IR drop | at most 3% per rail (1% engine, 2% top) | engine 0.37%, top 1.08% at 30 um bump sites | 21, 0f6d11a |
| Spare cells | at least 2% of cell area, 25 um coverage | engine 2.29%, worst point 23.5 um; top 2.24%, 23.7 um | own spare check, 21, 0f6d11a |
| Bench, coverage | all runs pass, 90% lines and branches | pass; engine 98.5% and 97.5%, top 98.7% and 97.8% | 21, 0f6d11a |
| Mutants | 26 of 30, 14 of 20 in control | engine 26 of 30 and 16 of 20 (both revisions); top 27 of 30 and 19 of 20, revision B 26 of 30 and 17 of 20 | 21, 0f6d11a |
| Revision B frozen items | no change below M1, in placement or in the clock tree | 0 changes of 6 at each level | 21, 0f6d11a |
| Layer comparison | differences on M1 and above only | 11 of 44 layers differ, M1 to M6 and V1 to V5 | 21, 0f6d11a |
| Sign-off | SIGNOFF PASS at every level | PASS with `--release` at both levels of both revisions | 21, 0f6d11a |

## What is closed and what is open

Closed in release 1.0: both revisions of both levels are signed off, nothing stands in
`signoff/pending`, and both changes of revision B are routed as rewired spare and tie cells (four
pins in each engine, one in the top).

Open, and known weaknesses of the verification:

* The top's mutant check catches 27 of 30 in revision A and 26 of 30 in revision B in release
  1.0, where the bar is 26. Mutants 1 and 4 are shown to change no output by the own proofs of
  `make formal`. Mutant 23 (engine 1's clock gate never closes) has neither a test nor a proof,
  because its proof needs two copies of a whole engine. Control mutants 101 (an engine register
  decode that the AHB slave's filter already covers), 104 and 106 (revision B) have no test.
* After release 1.0, commit df98618 added copies that read recent bytes after a scan in the same
  lane of another slot. They show mutant 5 (a depth write of the recent-byte buffer that also
  lands in a second slot) in revision B mode, where it had survived, and the revision B top's
  mutant check then caught 27 of 30 (`--only mutants`, not a full sign-off run).
* No check confirms which engine ran a body, because the model leaves the engine out. Engine 1
  gets bodies only while engine 0 is busy, so its coverage depends on the timing of the cases.
* The limit of a rescan to the copy's first byte cannot be seen in the events, so a copy unit
  without it passes the testbench.
* The engine's own STATUS busy bit drops while its BODY_END waits in the event merge's holding
  register. The top's STATUS and the dispatcher stay exact.
* Revision B rescans flagged copies more than it must, and has short stalls that revision A does
  not have.
* The copy_rate bound for 15-bit distance codes equals the measured figure exactly.
* Change stages reroute neighbouring wires, so M1 to M5 differ between the revisions beyond the
  rewired nets.
* Several bench tasks go from a bus transfer straight to ingress beats. When a fabric edge falls
  exactly on a core edge, a beat can be taken twice. No run met it, and the newest register test
  waits for an edge of its own clock before each switch.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`), Verilator 5,
Icarus Verilog 13, SymbiYosys with z3, GNU make, `bc` and Python 3.11; `make pictures` also needs
ImageMagick's `convert`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests, checks that the generated test cases are up to date, runs the
four-state reset simulation in Icarus and its fault test, runs
`signoff run signoff/gusto_dpi.toml --only lock,design,bench,coverage,mutants` and the engine's
lock, design, bench and coverage checks, takes the engine through placement with its placement,
floorplan and scan checks and their fault test, checks that no combinational path runs between
the engines' pins at the top, runs `signoff run --early` on both levels, and ends with a count of
passed and failed steps.

`make signoff` builds both revisions of both levels from a clean checkout and signs them off. From
an empty `build/` it takes about three hours at 8 threads, an hour of it in the engine's flow. It
fails unless every level gives SIGNOFF PASS and every own check passes. Its steps and logs are in
`build/signoff_all/`.

Other targets:

| Target | What it does |
|---|---|
| `make cases` | writes the test cases in `tests/cases/` from `tests/gen/` |
| `make model-test` | runs the reference model's self-tests |
| `make bench` | the sign-off command's design and bench checks |
| `make xsim`, `xsim-fault-test` | the four-state reset simulation in Icarus, and its planted faults |
| `make engine-synth`, `engine-place`, `engine-abstract` | the engine's flow and its views for the top |
| `make top-synth`, `top-place` | the top's flow |
| `make engine-final`, `top-final` | each level to GDS |
| `make floorplan-check`, `floorplan-check-test` | the floorplan and scan target check, and its planted faults |
| `make pictures`, `pictures-routed` | pictures of both placed levels, and of both routed levels |
| `make flow-ci` | the flow part of `make ci` |
| `make revb` | revision B from the routed revision A databases: `eco/` patches on a copy of the RTL, the change stages, revision B's views |
| `make layer-compare`, `layer-compare-test` | per-layer comparison of the two revisions' top GDS, passing only with differences on M1 and above, and its fault test |
| `make handoff` | the hand-off views of both revisions and levels (below) |
| `make formal` | own formal proofs of two mutants that change no output |
| `make spares-check`, `layout-check`, `skip-loop`, `scan-sim`, `flat-timing` | own checks of the routed levels (spares, SLVT share, density, keep-out, pins, macro orientation, clock skew; the skip loop's slack; scan shift; flat timing), each with a fault test (`spares-check-test`, `layout-check-test`, `skip-loop-test`, `scan-sim-fault-test`, `flat-timing-test`). `CHECK_REVISION=B` runs the first three on revision B |

`THREADS` (default 8) sets the flow's thread count. `build/` may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views below for each revision (A, B) and level (`gusto_engine`,
`gusto_dpi`) into `build/handoff/<revision>/<level>/`, and fails naming any view that is
missing. The views are not committed. The chip takes those of `gusto_dpi`, whose abstract leaves
M1 to M4 open over the keep-out (Integration Notes, sections 6.2 and 10).

| File | View |
|---|---|
| `<level>.gds` | layout; that of `gusto_dpi` holds both engines |
| `<level>.lef` | abstract |
| `<level>_ss.lib`, `<level>_tt.lib`, `<level>_ff.lib` | Liberty at SS, TT and FF, each written with one corner loaded |
| `<level>.v` | final netlist with the scan chains |
| `<level>_ss.spef`, `<level>_tt.spef`, `<level>_ff.spef` | parasitics per corner |
| `func.sdc`, `shift.sdc` | constraints of the functional and shift modes |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, the clock gate and the synchronizers |
| `tb/` | the self-checking top-level testbench and the simulation models of the SRAMs and the clock gate |
| `model/` | the Python reference model: inflate, pattern compiler, scan and events |
| `tests/` | the case generator (`tests/gen/`), the generated cases (`tests/cases/`) and the fault tests of the own checks |
| `eco/` | the patches of change 1 and change 2 |
| `formal/` | own proofs that two mutants change no output |
| `flow/` | ORFS configuration, constraints by mode, the hook scripts of both levels and the change stages |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `designs/` | the design description of each level and revision for the sign-off command |
| `doc/` | the specification, the interface specification, the integration notes and the design review |
| `runs/` | the table of runs, run records and layout pictures |
| `scripts/` | own checks, CI steps and small helpers |
