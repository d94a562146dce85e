# gusto-dpi

gusto-dpi is one slice of a web gateway's signature scanner for compressed HTTP. It takes
compressed bodies from one 100 GbE port on a 128-bit AXI4-Stream input, inflates each DEFLATE
stream (raw, zlib or gzip) in one of its engines, and runs a multi-pattern automaton over the
inflated bytes. Copies whose source bytes show that no pattern can complete inside them are
skipped. Matches, requests for software help and the end of each body leave as 64-bit events on a
port with credits, and software loads the automaton and reads status over AHB-Lite. The slice is
built in ASAP7 with OpenROAD-flow-scripts at 900 MHz, as two levels: the engine `gusto_engine`,
hardened once and placed twice, and the top `gusto_dpi`. Revisions B and C are its metal-only
respins. Revision B changes the matching of flagged copies and the credit threshold, and revision
C also corrects the busy bit of each engine's STATUS register (erratum 1 of revisions A and B).
Revision D is an all-layer stepping with revision C's function, pins and outline, which draws 18%
less power on the workload. Revision E is a 1.0 GHz speed grade of revision D with the same
function, pins and outline.

![Routed engine: history banks 0 and 1 facing each other in the north-west, the automaton table in the south-east, the 128x64 code table above it, the keep-out on the south edge](runs/gusto_engine_routed.png)

The picture shows the routed engine of revisions A to C (144.3 x 170.1 um), which release 2.0
builds as release 1.0 did. The routed top, two engines under a band of top logic, is in
`runs/gusto_dpi_routed.png`, revision D's levels are in `runs/gusto_engine_revd_routed.png`
and `runs/gusto_dpi_revd_routed.png`, and revision E's in `runs/gusto_engine_reve_routed.png` and
`runs/gusto_dpi_reve_routed.png`.

## Releases

Release 3.0 (commit 2747016) is the last layout that is finished and signed off. It has three faults
that main repairs and that no signed-off layout holds yet:

* Each engine's 4-entry event queue costs about one cycle per MATCH event. A body of 32,768 literals
  that each end a match runs at 795.1 bytes per kcycle, and one with every 8th literal a match at
  881.9, against at least 950 (Specification, section 7.2). Main's 8-entry queue runs them at 992.2
  and 991.1 (`runs/event_queue.rst`).
* A reset asserted alone between clock edges changes `s_axis_tready`, `ev_valid`, `ahb_hreadyout`
  and `ahb_hresp` at the assertion, inside the partners' setup and hold window, and a fabric reset
  in the first cycle of an ERROR response can end it with OKAY. At main the four outputs come from
  flops outside the scan chains and change only at an edge of their own clock, the slave completes
  an ERROR response that its port has shown with HRESP high, each reset synchronizer is two kit
  flops in its wrapper, and `make xsim-edges` checks every revision (Interface Specification,
  section 8.2).
* The hand-off `func.sdc` and `shift.sdc` read only where the sign-off command's helper is
  installed. At main each mode is written at each corner with the port budgets as figures, and `make
  handoff` reads each file alone in OpenSTA with the netlist (Integration Notes, section 10).

Run 40, one `make signoff` on a fresh clone of commit 639b580 with the locked limits beside it, gave
SIGNOFF PASS at eight of the nine levels of the repaired design, the engines and tops of revisions
A, B, D and E, and every own check of those revisions passed but the one that reads revision C's
views. Their static drops are in the Integration Notes, section 7.1. Revision C's top was not built,
because change 3's stage did not find the holding flops that it rewires in the new top. Commit
bf03a24 mends the stage, and on a copy of run 40's routed revision B top revision C's top then gave
SIGNOFF PASS (setup +60.1 ps at SS) and passed every own check but the spare check, which found
1.94% of the top's cell area still free after change 3, below 2%. Commit 3f70125 gives the top
spares for 3% of its cell area at placement, where it had 2.5%; on run 40's engine views the rebuilt
revision A top then holds 2.58%, change 3 leaves 2.36% free in revision C, and the flow reads +40.6
ps of setup at the top (+62.0 ps in run 40), with no level of it signed off yet. No release has been
made since release 3.0. `make signoff` at main builds the repaired revisions, and each release is
rebuilt from its own commit (`runs/run_40.rst`).

Release 3.0 is commit 2747016. One `make signoff` on a fresh clone of that commit with an empty
`build/` and the locked limits beside it (run 35, 4 h 07 min, revisions A to C at 8 threads and
revisions D and E beside them at 4) built revisions A to E to GDS, and the sign-off command gave
**SIGNOFF PASS** at all nine levels: with `--release` at the seven levels of release 2.0, which
gave their released figures again, and with `--record` at `gusto_engine-reve` and
`gusto_dpi-reve`, whose rows it wrote. Revision E runs the core clock at 1.000 ns with estimated
setup slacks of +6.4 ps in the engine and +22.6 ps at the top, and met its power goals on
estimated figures (engine 18.07 mW against at most 20.96 mW, top 38.22 mW against at most
44.03 mW, at 1.0 GHz). Every own check passed on every
revision, revision E's abstracts matched revision D's in every item, its lockstep comparison with
revision D found no difference, and every hand-off view was written. The run is recorded in
`runs/release_3_0.rst`, and revision E in `runs/reve_forecast.rst`, `runs/reve.rst` and
`runs/mutants_reve.rst`.

Release 2.0 is commit 1edb121. One `make signoff` on a fresh clone of that commit with an empty
`build/` (run 27, 2 h 40 min, revisions A to C at 8 threads and revision D beside them at 4)
built revisions A, B, C and D to GDS, and the sign-off command gave **SIGNOFF PASS** with
`--release` at all seven levels: `gusto_engine`, `gusto_engine-revb`, `gusto_engine-revd`,
`gusto_dpi`, `gusto_dpi-revb`, `gusto_dpi-revc` and `gusto_dpi-revd`. Revision D met its power
goals at both levels on estimated figures (engine 17.16 mW against at most 18.0 mW, top 36.19 mW against at most
38.1 mW, from 20.96 mW and 44.03 mW in release 1.1). Every own check passed on every revision,
revision D's abstracts matched those of revision C's top and revision B's engine in every item,
and every hand-off view was written. Revisions A, B and C gave the figures of release 1.1 again.
The lock check had no locked folder beside the clone in that run, so it was run on the same clone
afterwards and passed at all seven levels. The run is recorded in `runs/release_2_0.rst`, and
revision D in `runs/revd_engine.rst` and `runs/revd_top.rst`.

Release 1.1 is commit ef01815. One `make signoff` on a fresh clone of that commit with an empty
`build/` (run 23, 2 h 55 min at 8 threads) built revisions A, B and C to GDS, the change stages
included, and the sign-off command gave **SIGNOFF PASS** with `--release` at all five levels:
`gusto_engine`, `gusto_engine-revb`, `gusto_dpi`, `gusto_dpi-revb` and `gusto_dpi-revc`. Every
own check passed on every revision, the layer comparisons of revision C's top against revisions A
and B were clean, and every hand-off view was written. Revisions A and B gave the figures of
release 1.0 again. The run is recorded in `runs/release_1_1.rst`, and change 3 in
`runs/change3.rst`.

Release 1.0 is commit 0f6d11a, which signed off revisions A and B of both levels (run 21,
`runs/release_1_0.rst`).

## Targets and results

The table gives each target of the specification against the released design. Run 36's and run
37's figures of the repaired revisions are in the run records `runs/event_queue.rst` and
`runs/reset_outputs.rst`. The rows are from run 27, made at commit 1edb121 (the RTL of revisions A
to C is that of commit ec07ed9, with the patches of `eco/` for revisions B and C, and revision D's
is in `rtl/revd/`). Revision E's rows are from run 35, the release run of commit 2747016, in which
revisions A to D gave run 27's figures again, and its RTL is in `rtl/reve/`. Revision E's static
drop is from run 38, which repeated revision E's levels on that commit and gave run 35's slacks,
skews and power again. Where the revisions differ, each figure is given. Every SRAM macro has a
typical timing and power view only, derated by 10% for timing, and each one-cycle loop runs
through a macro, so the setup, hold, skip-loop and power figures are estimates and are marked so.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 5% OCV, 33 ps uncertainty | 1.111 ns, slack >= 0 | estimate: engine +22.4 ps (revision D +14.4 ps), top +40.6 ps (revision B +41.0 ps, C +40.8 ps, D +36.6 ps); flat across both levels +22.4 ps (D +14.4 ps) | 27, 1edb121 |
| Fabric clock at SS, 60 ps uncertainty | 2.0 ns, slack >= 0 | passes at every top's sign-off | 27, 1edb121 |
| Hold at SS and FF, 8 ps | slack >= 0 | estimate: engine +5.1 ps (revision B +4.6 ps, D +3.4 ps at TT and +3.6 ps at FF), top +3.7 ps (revisions B and C +3.6 ps, D +13.2 ps); flat +5.1 ps at FF (D +9.4 ps) | 27, 1edb121 |
| Port registers about the mean clock arrival | within 55.6 ps | engine 38.0 ps (revision B 38.3 ps, D 28.8 ps), top 29.8 ps (revisions B and C 29.7 ps, D 18.3 ps) at SS | 27, 1edb121 |
| Skip loop slack at SS | at least 150 ps in revision A, 0 in revisions B to D | estimate: 344.4 ps, 344.5 ps after change 1, 287.3 ps in revision D | 27, 1edb121 |
| Die area at 52% over both levels | at most 57,200 um2, 1.5 to 1 | 57,176 um2 (292.896 x 195.21 um) in every revision | 27, 1edb121 |
| Cells | about 50,000 (estimate) | about 92,000 planned and built: 2 engines of 44,031 and a top of 4,980 in synthesis (revision C top 4,936; revision D engine 43,876 and top 5,091) | 27, 1edb121 |
| Engine count, SRAM macros | 2 to 3, 8 to 12 | 2 engines, 8 macros | first synthesis |
| Engine netlist size (sign-off) | at most 42,000 logic cells | 40,161 (revision D 40,004) | 27, 1edb121 |
| SLVT share | at most 28% of cells | engine 12.0%, top 9.5% (revision D 8.7% and 0.1%) | own layout check, 27, 1edb121 |
| Literal throughput | at least 950 bytes per kcycle | 969.1 in every revision | bench, 27, 1edb121 |
| Literal throughput with a match at every byte (Specification, section 7.2) | at least 950 bytes per kcycle | **miss** in release 3.0: 795.1 with every literal a match and 881.9 with every 8th, measured at revisions A and E, whose copy units issue under the same rule as those of revisions B to D (4-entry event queue); 992.2 and 991.1 at main with the 8-entry queue, in no signed-off layout yet | own copy_rate run on 26 one-byte patterns, run record of the event queue, section 1 |
| Short-copy throughput | at least 950 bytes per kcycle | 967.7 in every revision | bench, 27, 1edb121 |
| Skipped-copy throughput | at least 6,000 bytes per kcycle | 8,098.1 in every revision | bench, 27, 1edb121 |
| Static IR drop | at most 3% per rail (1% engine, 2% top) | engine 0.37%, top 1.08% at 30 um bump sites (revision D 0.36% and 0.88%, revision E 0.38% and 0.93%) | 27, 1edb121; revision E 38, 2747016 |
| Spare cells | at least 2% of cell area, 25 um coverage | engine 2.29%, worst point 23.5 um; top 2.24%, 23.7 um; revision C top 2.01% still free after change 3, 23.7 um; revision D engine 2.35%, 23.6 um, top 2.44%, 23.8 um | own spare check, 27, 1edb121 |
| Bench, coverage | all runs pass, 90% lines and branches | pass, twelve runs; engine 98.5% and 97.5%, top 98.7% and 97.8% (revisions B and C 98.5% and 98.3%; revision D engine 98.5% and 98.2%, top 98.5% and 98.3%) | 27, 1edb121 |
| Mutants | 26 of 30, 14 of 20 in control | engine 27 of 30 and 18 of 20 (revision B 28 of 30 and 17 of 20, D 29 of 30 and 17 of 20); top 27 of 30 and 19 of 20, revisions B and C 27 of 30 and 18 of 20, D 28 of 30 and 18 of 20 | 27, 1edb121 |
| Erratum 1 by revision | revisions C and D busy until after the grant, A and B as the erratum | busy_status passes at every level in the revision's own mode (revision D in revision C's), and fails on a revision C without change 3 and a revision A with it | 27, 1edb121; CI |
| Power on the workload at TT, revision D | engine at most 18.0 mW, top at most 38.1 mW (goals of revision D) | estimate: engine 17.16 mW (revisions A to C 20.96 mW), top 36.19 mW (revisions A to C 44.03 mW) | 27, 1edb121 |
| Core clock at SS, revision E | 1.000 ns, slack >= 0 | estimate: engine +6.4 ps, top +22.6 ps, flat across both levels +6.4 ps; hold +9.1 ps (engine, FF) and +8.4 ps (top, FF) | 35, 2747016 |
| Port registers about the mean, revision E | within 50.0 ps | engine 15.4 ps, top 17.0 ps at SS | 35, 2747016 |
| Register skew, revision E (own check) | at most 50.0 ps at SS and FF | engine 35.0 and 24.8 ps, top 38.4 and 22.4 ps | own layout check, 35, 2747016 |
| Skip loop, SLVT and spares, revision E | slack >= 0 at 1.000 ns; at most 28%; 2%, 25 um | 199.1 ps (estimate); engine 11.5%, top 1.8%; engine 2.35%, 23.6 um, top 2.46%, 23.7 um | own checks, 35, 2747016 |
| Power on the workload at TT and 1.0 GHz, revision E | engine at most 20.96 mW, top at most 44.03 mW | estimate: engine 18.07 mW, top 38.22 mW | 35, 2747016 |
| Revision E as a drop-in for revision D | same outline, pins, layers, keep-out openings and power pins | own abstract comparison: every item matches at both levels | 35, 2747016 |
| Revision E against revision D, cycle by cycle | no difference at any port or register read | none in 40 runs, 4,383,468 core cycles (`make lockstep`) | 35, 2747016 |
| Revision D as a drop-in for revision C | same outline, pins, layers, keep-out openings and power pins | own abstract comparison: every item matches at both levels | 27, 1edb121 |
| Frozen items of revisions B and C | no change below M1, in placement or in the clock tree | 0 changes of 6 at each level and revision | 27, 1edb121 |
| Layer comparison | differences on M1 and above only | 11 of 44 layers differ, M1 to M6 and V1 to V5, for B against A, C against A and C against B | 27, 1edb121 |
| Sign-off | SIGNOFF PASS at every level | PASS at all nine levels, with `--release` at the seven of release 2.0 and `--record` at revision E's two | 35, 2747016 |

## What is closed and what is open

Closed in release 1.0: both revisions of both levels are signed off, nothing stands in
`signoff/pending`, and both changes of revision B are routed as rewired spare and tie cells (four
pins in each engine, one in the top).

Closed after release 1.0, in the work toward release 1.1:

* Erratum 1 is corrected in revision C by change 3, 19 spare gates of the top's band rewired by a
  scripted stage on the routed revision B top. The erratum test (`test=busy_status`) tells the
  three revisions apart, and fails on a revision C without the change and on a revision A with it.
* The event checker predicts each body's engine from the dispatch rules and checks the engine
  field of every event.
* The rescan limit to the copy's first byte is checked through each engine's byte counts against
  the model, in `test=copy_rate`.
* The copy_rate bound for 15-bit distance codes is derived from the decoder's cycles per pair. The
  derived bound equals the old figure, and the test still passes.
* Every bench task that switches between a bus transfer and ingress beats waits for an edge of
  the clock that it switches to. Two reset-timed tasks are left as they were, because their
  timing is set to the reset and an extra edge would move it (`watch_core_release`, whose first
  read would then lie 0.15 ns inside the shortest reset, and `probe_first_beat`, whose drive
  never lands on a core edge).
* Engine mutants 19, 102 and 103 and revision B's top mutant 106 are caught by tests, engine
  mutants 15 and 98 are proved to change no output, and the clock gate's rules that engine mutant
  17 and top mutant 23 break are proved (`make formal`).

Open, and known weaknesses of the verification:

* Engine mutants 9 and 99, top mutant 101 and revision B's top mutant 104 survive, with the
  reasons given in `runs/mutant_survivors.rst`. Mutants 17 and 23 are shown only by own proofs of
  the clock gate, because a bench probe of the gated clock fails the design check, so the mutant
  check still counts them as survivors.
* The engine counts of `test=copy_rate` compare BYTES and the rescanned bytes exactly, but hold
  SCANNED itself to a floor, because the head of a skipped copy may run on by a few bytes that no
  document bounds.
* The copy_rate bound derived from the decoder's cycles assumes that the two timed 3-byte copies
  (distances 1 and 5) take equal time, because both are scanned in full. The specification does
  not state that its stall rule leaves scanned copies out.
* Revision B rescans flagged copies more than it must, and has short stalls that revision A does
  not have.
* Change stages reroute neighbouring wires. Change 3's stage compares every net with revision B's
  and moved the wiring of three nets beside its own 51, the roots of both clock trees. Holding the
  other nets during the route crashed the router.
* After change 3, engine 1's busy gate sits 48 um from its inputs, because the band's groups hold
  two gates of each kind and the stage leaves one of each free in every group.

Closed in release 2.0: revision D, the low-power stepping, is signed off at both levels with its
power goals met, beside revisions A, B and C with their released figures, and its hand-off views
are a drop-in for revision C's (the own abstract comparison finds no difference).

Open in revision D:

* The locked bench starts its first body at least 93 core cycles after the last TABLE write and
  117 after a core reset ends, never in the first cycles. A table gated on writes, steps and
  restarts keeps its stale row until the first step, so `test=registers` still catches it after a
  TABLE load (`make table-gate-fault`), but no run catches the core reset half of review item
  R38's case. The table stays ungated by design.
* Engine mutants 9 and 99 and top mutant 101 survive on revision D for release 1.0's reasons;
  revision D's survivors 104 and 109 are covered by own proofs only (`runs/mutants_revd.rst`).
* The decoder's table registers (about 1,300 flops, 0.55 mW on the workload) stay on the running
  clock, because the power goals were met without gating them.
* The engine keeps the SLVT cells that synthesis and repair chose (8.7% of its cells, 0.57 mW of
  leakage in all). Only the top swaps SLVT cells to RVT where setup allows.

Closed in release 3.0: revision E, the 1 GHz speed grade of revision D, is signed off at both
levels at 1.000 ns with its power goals met, beside revisions A to D with their released figures.
Revision D's routed levels were timed at 1.000 ns first (run 28, `make reve-forecast`), and the
failing classes were removed at their cause in revision E's RTL (`rtl/reve/`, Specification,
section 11). The lockstep comparison with revision D (`make lockstep`) finds no difference at any
port or register read, and catches a one-cycle slip at the head of a copy. Both clock trees are
trimmed on the routed database, which brought the engine's reset register back into the 50.0 ps
window (60.4 ps in run 32, 15.4 ps in run 35).

Open in revision E:

* The mutant check counts ten revision E survivors. Five are caught by the lockstep comparison,
  two of them only on directed cases that the locked case set cannot take, and five are shown by
  own proofs to change no output (`runs/mutants_reve.rst`).
* The engine's setup slack at 1.000 ns is +6.4 ps, after 12 SLVT swaps of the routed ECO on two
  paths into the recent-byte buffer.
* The clock trims are judged on the flow's own extraction at SS only. Sign-off read the same
  arrivals in runs 34 and 35, but the trims do not look at FF, where the spreads came out at 24.8
  and 22.4 ps.

Open after release 3.0:

* The repaired design is not signed off at every level. Run 40 gave SIGNOFF PASS at eight of the
  nine levels. Revision C's top waits for a release run with change 3's mended stage and the top's
  larger spare set, which have run only in trials on copies of run 40's work tree
  (`runs/run_40.rst`).
* On the repaired top, change 3 joins engine 0's busy gate to a spare buffer 86.3 um away, beyond
  twice the 25 um spare coverage radius (48.1 um at most on the tops of release 3.0), because both
  engines' holding flops sit between x = 159 and 211 um and engine 0's busy net reaches the band
  only at x = 50 um. Its other connections reach 29.3 um at most.
* Change 2's and change 3's stages can stop on a pin without access point (DRT-1231). The stage then
  runs again with that net's wiring removed from the start, in up to four sessions
  (`runs/reset_outputs.rst`, section 4). In runs 39 and 40 change 2's stage, and change 3's stage
  in its trial on run 40's revision B top, routed in their first session.
* Revision D's skip loop keeps 152.2 ps in run 40, 2.2 ps above the 150 ps that the own check holds
  it to (the specification asks for at least 0 in revision D; release 3.0 kept 287.3 ps).
* `make signoff` needs memory and swap of 64 GB together, and stops at its start on a machine with
  less. In run 40 two engine routes, two sign-off runs and the tops' flows filled the machine's 47
  GB and used at least 5 GB of swap, which was added to the machine during the run.
* The throughput figures with a match at every byte (992.2 and 991.1 bytes per kcycle) come from
  the bench's copy_rate run on a case of 26 one-byte patterns that is not in the case set. The
  case set holds the 1,024 matching literals of the rate case, which the bench bounds at one cycle
  each.

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD, Yosys (with `read_slang`), Verilator 5,
Icarus Verilog 13, SymbiYosys with z3, GNU make, `bc` and Python 3.11; `make pictures` also needs
ImageMagick's `convert`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's self-tests, checks that the generated test cases are up to date, runs the
four-state reset simulation in Icarus and its fault test, runs `signoff run signoff/gusto_dpi.toml
--only lock,design,bench,coverage,mutants` and the engine's lock, design, bench and coverage checks,
takes the engine through placement with its placement, floorplan and scan checks and their fault
test, checks that no combinational path runs between the engines' pins at the top, runs `signoff run
--early` on both levels, and ends with a count of passed and failed steps. It also runs the erratum
test of every revision in its own mode, and the test's two fault directions (`make
busy-status-faults`). Revision D gets the same function checks, its engine's flow through placement
with its checks and early sign-off, and the early check of its synthesized top, beside revision A's,
and the bench is run on a revision D whose automaton table is gated, which must fail (`make
table-gate-fault`). Revision E gets the same, and its RTL is compared cycle by cycle with revision
D's on every bench run and on random bodies (`make lockstep`). The edge-bound reset outputs of every
revision are checked by `make xsim-edges`. A CI dry run of commit 6459681 on a clean clone with an
empty HOME passed its 27 steps in 21 min 32 s.

`make signoff` builds revisions A to E from a clean checkout and signs them off at nine levels
(`gusto_engine`, `gusto_engine-revb`, `gusto_engine-revd`, `gusto_engine-reve`, `gusto_dpi`,
`gusto_dpi-revb`, `gusto_dpi-revc`, `gusto_dpi-revd`, `gusto_dpi-reve`). Revisions A, D and E build
their engines side by side from the start, each at 8 threads (`THREADS`, `REVD_THREADS` and
`REVE_THREADS`), and the RTL simulations run beside them at low priority. Every detailed route first
takes a slot (`scripts/route_slot.sh`): at most two engine routes, revision B's engine change among
them, and one top route run at once, because an engine's route peaks near 17 GB. Revision B's top
change starts once revision B's engine views are written, and each revision's own checks follow its
sign-off runs. The run needs memory and swap of 64 GB together and stops at its start where they
hold less (`SIGNOFF_MEMORY_GB`). It fails unless every level gives SIGNOFF PASS and every own check
passes. Its steps and logs are in `build/signoff_all/`. From an empty `build/`, revisions A to E
took 4 h 07 min in run 35 (release 3.0) and 3 h 40 min in run 40, where revision B's top change
still waited 38 min for revision B's engine sign-off.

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
| `make revc` | revision C's top from the routed revision B top: all three patches on a copy of the RTL, change 3's stage, the final report and GDS |
| `make layer-compare`, `layer-compare-revc`, `layer-compare-test` | per-layer comparison of the top GDS of revisions A and B, and of revision C against A and against B, each passing only with differences on M1 and above, and its fault test |
| `make table-gate-fault` | the bench on revision D and on a copy whose automaton table is gated on writes, steps and restarts, passing only if a run fails on the copy |
| `make busy-status-test`, `busy-status-faults` | the erratum test on revisions A, B and C in their own modes, and on a revision C without change 3 and a revision A with it, which must both fail |
| `make engine-revd-final`, `top-revd-final` | revision D, the low-power stepping, at each level to GDS, from `rtl/revd/` and its own flow settings |
| `make spares-check-revd`, `layout-check-revd`, `skip-loop-revd` | the own checks of revision D's routed levels (`REVD_LEVELS=engine` for the engine alone); `scan-sim` and `flat-timing` take `CHECK_REVISION=D` |
| `make reve-forecast` | revision D's routed levels timed at 1.000 ns with their sign-off parasitics, by failing class, loop and engine port (`flow/reve/forecast.tcl`) |
| `make engine-reve-final`, `engine-reve-abstract`, `top-reve-final` | revision E, the 1 GHz speed grade, at each level to GDS and the engine's views, from `rtl/reve/` and its own flow settings |
| `make lockstep`, `lockstep-fault`, `lockstep-phases` | revision E's RTL against revision D's, cycle by cycle at every port of the top and both engines, on every bench run and random bodies; its fault test (a one-cycle slip at the head of a copy); the register test at seven fabric phases |
| `make layout-check-reve`, `spares-check-reve`, `skip-loop-reve`, `registers-phases-netlist` | the own checks of revision E's routed levels, and the register test at seven fabric phases on its sign-off netlist; `scan-sim` and `flat-timing` take `CHECK_REVISION=E` |
| `make abstract-compare-reve`, `abstract-compare-reve-test` | revision E's abstracts against revision D's at both levels, and its fault test |
| `make formal-reve` | own proofs that revision E's mutant survivors change no output, each with a fault twin |
| `make abstract-compare`, `abstract-compare-test` | revision D's abstracts against revision C's top and revision B's engine (outline, pins, shapes, supply pins, keep-out openings), and its fault test |
| `make handoff`, `handoff-sdc-test` | the hand-off views of every revision and level (below), and the planted faults of its constraint read |
| `make xsim-edges` | each reset asserted between clock edges at every revision, in mid-traffic, during a crossing read and during an ERROR response, and the fabric reset or both resets in an ERROR response with the core domain in reset: the four handshake outputs must hold until the next edge of their clock and take their reset values there, and the ERROR response must end with HRESP high |
| `make formal` | own formal proofs of mutants that change no output, each with a fault twin that must fail |
| `make spares-check`, `layout-check`, `skip-loop`, `scan-sim`, `flat-timing` | own checks of the routed levels (spares, SLVT share, density, keep-out, pins, macro orientation, clock skew; the skip loop's slack; scan shift; flat timing), each with a fault test (`spares-check-test`, `layout-check-test`, `skip-loop-test`, `scan-sim-fault-test`, `flat-timing-test`). `CHECK_REVISION=B` or `C` runs them on revision B or C; on revision C the spare check leaves out the spares that change 3 used |

`THREADS` (default 8) sets the flow's thread count. `build/` may be a link to a cache folder.

## Hand-off views

`make handoff` writes the views below for each revision (A, B, C, D, E) and level (`gusto_engine`,
`gusto_dpi`) into `build/handoff/<revision>/<level>/`, and fails naming any view that is
missing. Revision C has only a top, built with revision B's engine. Revision D's views replace
revision C's as a drop-in. The views are not committed. The chip takes those of `gusto_dpi`,
whose abstract leaves M1 to M4 open over the keep-out (Integration Notes, sections 6.2 and 10).

| File | View |
|---|---|
| `<level>.gds` | layout; that of `gusto_dpi` holds both engines |
| `<level>.lef` | abstract |
| `<level>_ss.lib`, `<level>_tt.lib`, `<level>_ff.lib` | Liberty at SS, TT and FF, each written with one corner loaded |
| `<level>.v` | final netlist with the scan chains |
| `<level>_ss.spef`, `<level>_tt.spef`, `<level>_ff.spef` | parasitics per corner |
| `func_ss.sdc`, `func_tt.sdc`, `func_ff.sdc`, `shift_ss.sdc`, `shift_tt.sdc`, `shift_ff.sdc` | constraints of the functional and shift modes at each corner, written from the routed database with the port budgets as figures, each read alone in OpenSTA with the netlist by `make handoff` |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, the clock gate and the synchronizers |
| `tb/` | the self-checking top-level testbench and the simulation models of the SRAMs and the clock gate |
| `model/` | the Python reference model: inflate, pattern compiler, scan and events |
| `tests/` | the case generator (`tests/gen/`), the generated cases (`tests/cases/`), the erratum test's fault directions (`tests/bench/`) and the fault tests of the own checks |
| `eco/` | the patches of changes 1 and 2 (revision B) and change 3 (revision C) |
| `formal/` | own proofs that mutants change no output |
| `flow/` | ORFS configuration, constraints by mode, the hook scripts of both levels and the change stages |
| `signoff/` | the sign-off configurations of every revision, the locked limits and the pending list |
| `designs/` | the design description of each level and revision for the sign-off command |
| `doc/` | the specification, the interface specification, the integration notes and the design review |
| `runs/` | the table of runs, run records and layout pictures |
| `scripts/` | own checks, CI steps and small helpers |
