=============================================================
Run record: revision E, the 1 GHz speed grade (runs 31 to 34)
=============================================================

1 Runs
======

Revision E runs revision D's function at a core period of 1.000 ns (Specification, section 11).
Its RTL changes came from the forecast of run 28 (run record of the revision E forecast), and
the lockstep comparison with revision D (``make lockstep``) passed 40 runs with 4,383,468 core
cycles compared on every version built here. Run 31 holds the engine trials of the variant
``reve_t1`` on revision E's RTL, and run 32 the engine of the variant ``reve`` (``make
engine-reve-abstract`` at 4 threads, commit 5ac7af6's RTL and flow). Both used revision E's
port budgets and flow settings at 1.000 ns.

2 RTL changes at placement and after the tree
=============================================

Revision D's RTL (run 29) and revision E's (run 32) were timed with the forecast script at
placement (ideal clocks) and at global route (built tree, global-route parasitics), both after
the flow's repair to its 35 ps margin. The repair lifts nearly every class to that margin in both
runs, so the RTL's gain shows first in how much the tree and repair had to mend. The state of
each engine after the tree was built and before its repair is given below.

+----------------------------------------+-----------------+-----------------+
| After the tree, before repair          | Revision D RTL  | Revision E RTL  |
+========================================+=================+=================+
| Worst setup slack                      | -228.8 ps       | -160.9 ps       |
+----------------------------------------+-----------------+-----------------+
| Endpoints under the 35 ps margin       | 4,940           | 302             |
+----------------------------------------+-----------------+-----------------+
| Total slack of those endpoints         | -28,940 ps      | -748 ps         |
+----------------------------------------+-----------------+-----------------+
| Cells resized and buffers added        | 634 and 31      | 82 and 56       |
+----------------------------------------+-----------------+-----------------+

The worst slack before repair is the root gate's enable in both runs (section 3). The classes of
the forecast after repair at global route are given below. A class at about +35 ps was repaired
to the margin, so only the classes well above it show the change's own gain.

+---------------------------------------------+-------------------+-------------------+
| Class                                       | Revision D RTL    | Revision E RTL    |
+=============================================+===================+===================+
| Matcher to recent-byte buffer               | +80.5             | +89.4             |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to recent-byte buffer             | +35.3             | +36.5             |
+---------------------------------------------+-------------------+-------------------+
| Code table to bit window                    | +43.3             | +38.5             |
+---------------------------------------------+-------------------+-------------------+
| Decoder to bit window                       | +40.3             | +35.5             |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to copy unit                      | +37.1             | +35.8             |
+---------------------------------------------+-------------------+-------------------+
| Matcher to copy unit                        | +40.8             | +86.9             |
+---------------------------------------------+-------------------+-------------------+
| ``in_valid`` to input buffer                | +73.8 (400 ps in) | +254.6 (300 ps in)|
+---------------------------------------------+-------------------+-------------------+
| Bit window to decoder                       | +35.6             | +37.2             |
+---------------------------------------------+-------------------+-------------------+
| Decoder to decoder (table build)            | +35.0             | +35.1             |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to history banks                  | +115.4            | +184.5            |
+---------------------------------------------+-------------------+-------------------+
| Matcher to matcher                          | +35.9             | +34.9             |
+---------------------------------------------+-------------------+-------------------+
| ``in_valid`` and ``cfg_valid`` to root gate | -97.1, -88.0      | +49.1, +50.1      |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to matcher                        | +40.5             | +122.0            |
+---------------------------------------------+-------------------+-------------------+
| Bit window to code table address            | +36.2             | +36.8             |
+---------------------------------------------+-------------------+-------------------+
| Automaton table output to event FIFO        | +196.7            | +55.1             |
+---------------------------------------------+-------------------+-------------------+
| Engine control to class map                 | +36.8             | +107.7            |
+---------------------------------------------+-------------------+-------------------+
| Worst of the engine                         | -97.1             | +34.9             |
+---------------------------------------------+-------------------+-------------------+

The automaton table output class reads lower in revision E because its endpoint moved: the
event FIFO's entries are now loaded under a late push select (Specification, section 11.1), and the class still keeps +55.1 ps. The loops at global route in run 32 have
+35.5 ps (bit-window advance), +184.5 ps (skip decision) and +125.4 and +55.1 ps (automaton
step), so no loop limits the clock at 1.000 ns.

3 Root gate enable
==================

The engine's root gate opens on ``rst``, ``busy``, the event FIFO's state and the two port
requests ``cfg_valid`` and ``in_valid``. Its enable is timed to the gate's own clock pin, which
the tree reaches about 450 ps ahead of the registers, while the requests arrive on the input
budget after the registers' mean arrival. Three attempts were needed.

+------------------------------+------------------------------------------------+------------------+
| Attempt                      | Change                                         | Enable at        |
|                              |                                                | global route     |
+==============================+================================================+==================+
| Run 29 (revision D RTL)      | None, revision D's 400 ps input budget         | -97.1 ps         |
+------------------------------+------------------------------------------------+------------------+
| Run 31, first trial          | Input budgets from the flat paths (300 ps for  | -26.2 ps         |
|                              | both requests), requests last in the enable    |                  |
+------------------------------+------------------------------------------------+------------------+
| Run 31, second trial         | Gate and enable driver moved beside the clock  | -15.1 ps         |
|                              | pin before the tree                            |                  |
+------------------------------+------------------------------------------------+------------------+
| Run 32                       | Gate moved beside the clock pin after the tree | +49.1 ps         |
|                              | is built, and sized up from ICGx1 to ICGx5     |                  |
+------------------------------+------------------------------------------------+------------------+

In the first trial the gate stood in the middle of the engine, about 100 um from the clock pin
and from the requests, so both its clock and its enable crossed that distance with 120 to 150
ps of slew, and the gate's setup time alone was 103 ps:

::

   input external delay               300.0  826.2
   cfg_valid (in)                      26.1  852.4
   input54/Y (BUFx6f_ASAP7_75t_SL)     20.9  873.3
   _56914_/Y (OR5x2_ASAP7_75t_SL)      58.2  931.5
   u_ctrl.u_clock_gate.u_icg/ENA       23.8  955.3   (slew 136.9)
   u_ctrl.u_clock_gate.u_icg/CLK             1074.3  (slew 119.9)
   library setup time                -101.1   940.2
   slack                                      -15.1

The tree builder put a gate that was moved before the tree back in its old place (second trial),
so ``flow/gusto_engine_reve/pre_cts.tcl`` now defines the move and ``post_cts.tcl`` makes it
after the tree is built and before revision D's tree steps and repair. The gate then drives the
wire to the first buffer of the gated tree, which is why it is sized up. The wire moved from the
gate's input to its output, so the registers' mean arrival at global route stayed at 469.3 ps
(490.6 ps in the second trial).

4 Engine at sign-off (run 32)
=============================

The engine of run 32 was routed with 0 violations and taken through the routed ECO stage, which
swapped 12 cells to SLVT on two paths (setup at SS from +2.95 to +7.47 ps on its own extraction)
and put one delay cell ahead of ``u_ctrl.rst`` (hold -12.78 ps at SS). ``signoff run
signoff/gusto_engine_reve.toml -j 4 --record`` then passed 27 checks and failed ``clocks``:

::

   FAIL  clocks       9 of 10 items passed, 807 s
           fail port_skew/func/SS/core_clk: 0.060354 ns (at most 0.05), u_ctrl.rst$_DFF_P_/CLK at
           0.4698, mean 0.4094; 1 of 830 port registers over
   SIGNOFF FAIL gusto_engine-reve (not signed off): 27 passed; failed: clocks

Every other figure meets its target at 1.000 ns, as listed below.

+------------------------------------+----------------------+----------------------+
| Figure                             | Revision D (run 27)  | Revision E (run 32)  |
+====================================+======================+======================+
| Core period                        | 1.111 ns             | 1.000 ns             |
+------------------------------------+----------------------+----------------------+
| Setup at SS                        | +14.4 ps             | +6.4 ps              |
+------------------------------------+----------------------+----------------------+
| Hold (worst corner)                | +3.4 ps at TT        | +9.1 ps at FF        |
+------------------------------------+----------------------+----------------------+
| Port skew at SS                    | 28.8 ps (55.6 window)| 60.4 ps (50.0 window)|
+------------------------------------+----------------------+----------------------+
| Mean register arrival at SS        | 407.6 ps             | 409.4 ps             |
+------------------------------------+----------------------+----------------------+
| ``power_mw`` at TT                 | 17.16 mW at 900 MHz  | 18.08 mW at 1.0 GHz  |
+------------------------------------+----------------------+----------------------+
| Leakage                            | 0.57 mW              | 0.59 mW              |
+------------------------------------+----------------------+----------------------+
| SLVT cells                         | 8.7%                 | 11.5% (5,438 of      |
|                                    |                      | 47,258)              |
+------------------------------------+----------------------+----------------------+
| Hold cells (HB4xp67)               | 723                  | 661                  |
+------------------------------------+----------------------+----------------------+
| Cells after synthesis              | 43,876               | 44,285               |
+------------------------------------+----------------------+----------------------+

The power goal of at most 20.96 mW is met with 2.88 mW to spare, against the 17.9 mW that
revision D's figure scales to. The parts are the SRAM macros with the 10.0 mW that the analysis
adds (12.66 mW), the clock network (1.90 mW, 773 tree buffers), the flops (2.45 mW), the logic
(0.69 mW) and the repair cells (0.37 mW), from ``scripts/power_groups.py`` on run 32.

The worst setup path at SS runs from a lane copy of the copy unit's low select to the recent-byte
buffer (launch clock at 442.6 ps, capture at 1,390.4 ps, arrival 1,341.7 ps, +6.4 ps). The worst
hold path at FF runs from the table build's ``cl_sorted`` to a table staging word (+9.1 ps).

The port skew is that of one register. The reset register ``u_ctrl.rst`` stays on the ungated
root branch, and the tree builder delayed that branch by 12 BUFx12 cells to match the gated tree
as it stood with the root gate among its sinks:

::

   clkbuf_0_clk/Y                 38.3
   delaybuf_3_core_clk/Y          70.0   ... 12 delay buffers of about 30.5 ps ...
   delaybuf_14_core_clk/Y        407.7
   clkbuf_regs_0_core_clk/Y      438.1
   clkbuf_0_clk_regs/Y           468.5
   u_ctrl.rst$_DFF_P_/CLK        498.4   (placement parasitics; 469.8 ps at sign-off)

The root gate was moved beside the clock pin after the tree was built (section 3), so the
builder's balance no longer held, and the branch arrives 60.4 ps after the mean. The branch was balanced on the placement
estimate, and the estimate and the routed tree part differently in the two revisions, as the
clock arrivals below show (SS, from the tree's estimate with ``set_wire_rc -clock -layer M5``
and from sign-off's parasitics).

+-------------------------------------+------------------+------------------+------------------+
| Arrival at SS (ps)                  | Revision D,      | Revision E,      | Revision E,      |
|                                     | run 27           | run 32           | trial (gate held)|
+=====================================+==================+==================+==================+
| Registers' mean, estimate at tree   | 496.2            | 510.7            | 494.7            |
+-------------------------------------+------------------+------------------+------------------+
| ``u_ctrl.rst``, estimate at tree    | 454.1            | 470.5            | 469.1            |
+-------------------------------------+------------------+------------------+------------------+
| Registers' mean, sign-off           | 407.5            | 409.4            | not routed       |
+-------------------------------------+------------------+------------------+------------------+
| ``u_ctrl.rst``, sign-off            | 436.4            | 469.8            | not routed       |
+-------------------------------------+------------------+------------------+------------------+

A trial that moved the gate before the tree and held it there as FIRM (variant ``reve_t2``,
through the tree only) kept the gate beside the pin but left the branch 25.6 ps ahead of the
estimated mean, later than run 32's 40.2 ps, so holding the gate alone does not remove the
miss. Run 34 (section 6) trims the ungated branch on the routed tree instead.

5 Top at sign-off and own checks (run 33)
=========================================

The top was built on run 32's engine views (``make top-reve-final`` at 4 threads) and signed
off with ``signoff run signoff/gusto_dpi_reve.toml -j 5 --record``. It passed 28 checks and
failed only ``levels``, because the engine's own run says FAIL:

::

   FAIL  levels       0 of 1 items passed, 0 s
           fail gusto_engine: build/signoff/gusto_engine-reve/report.json says FAIL
   SIGNOFF FAIL gusto_dpi-reve (not signed off): 28 passed; failed: levels

Its figures against revision D's are given below.

+------------------------------------+----------------------+----------------------+
| Figure                             | Revision D (run 27)  | Revision E (run 33)  |
+====================================+======================+======================+
| Setup at SS                        | +36.6 ps             | +58.5 ps             |
+------------------------------------+----------------------+----------------------+
| Hold (worst corner)                | +13.2 ps             | +11.0 ps at FF       |
+------------------------------------+----------------------+----------------------+
| Port skew at SS                    | 18.3 ps              | 34.4 ps              |
+------------------------------------+----------------------+----------------------+
| ``power_mw`` at TT                 | 36.19 mW at 900 MHz  | 38.24 mW at 1.0 GHz  |
+------------------------------------+----------------------+----------------------+
| Cells after synthesis              | 5,091                | 5,288                |
+------------------------------------+----------------------+----------------------+

The power goal of at most 44.03 mW is met with 5.79 mW to spare. The worst setup path at SS runs
from the event merge's ``ev_data[37]`` register to its port against the 555 ps events budget
(launch clock at 608.8 ps, +58.5 ps), so the dispatch class of the forecast (engine ``busy`` to
the dispatcher, -70.7 ps) keeps at least that. The worst hold path at FF runs from
``scan_in[8]`` to the dispatcher (+11.0 ps).

The own checks ran on runs 32 and 33 as listed below.

+------------------------------------------+--------+------------------------------------------------+
| Check                                    | Result | Figures                                        |
+==========================================+========+================================================+
| Flat timing (``make flat-timing          | PASS   | Setup +6.4 ps at SS, hold +9.1 ps at FF, no    |
| CHECK_REVISION=E``)                      |        | unconstrained or unannotated endpoint          |
+------------------------------------------+--------+------------------------------------------------+
| Skip loop at 1.000 ns                    | PASS   | +199.1 ps into bank 1's address                |
+------------------------------------------+--------+------------------------------------------------+
| Spares                                   | PASS   | Worst point 23.57 um in the engine, 23.74 um   |
|                                          |        | at the top                                     |
+------------------------------------------+--------+------------------------------------------------+
| Layout (SLVT, utilization, keep-out,     | FAIL   | Every part passes but the register skew at SS: |
| pins, macro orientation, register skew   |        | 104.8 ps in the engine and 71.9 ps at the top  |
| against 50.0 ps)                         |        | (47.0 and 48.7 ps at FF)                       |
+------------------------------------------+--------+------------------------------------------------+
| Scan shift (``make scan-sim              | PASS   | 4 engine chains and 12 top chains, every bit   |
| CHECK_REVISION=E``)                      |        | compared                                       |
+------------------------------------------+--------+------------------------------------------------+
| Four-state reset simulation (``make xsim | PASS   | No control output unknown after either reset   |
| XSIM_DESIGN=designs/gusto_dpi_reve.json``)|       |                                                |
+------------------------------------------+--------+------------------------------------------------+
| Register test at seven fabric phases on  | PASS   | Phases 0.203 to 0.794 ns, from the sign-off    |
| the netlist (``make                      |        | run's gate-level command                       |
| registers-phases-netlist``)              |        |                                                |
+------------------------------------------+--------+------------------------------------------------+
| Hand-off views (``make handoff-E-...``)  | PASS   | Every view of both levels written              |
+------------------------------------------+--------+------------------------------------------------+
| Abstracts against revision D's release   | PASS   | Outline, pins, shapes, supply pins and keep-out|
| views (``make abstract-compare-reve``)   |        | openings match at both levels; the fault test  |
| and its fault test                       |        | catches every planted fault                    |
+------------------------------------------+--------+------------------------------------------------+

Flat timing agrees with the level budgets (review item R43): its worst setup path is the
engine's own, and no path across the engine's pins is worse. The engine's register skew rose
with the root gate's move: sign-off's ``clock_skew_ns`` reads 102.0 ps against 47.4 ps in
revision D, while setup still holds. Run 34 (section 6) removes both misses of the 50.0 ps
bounds.

6 Clock trims on the routed trees (run 34)
==========================================

Both misses of section 4 and 5 come from clock arrivals that the flow judged on placement
estimates. Run 34 therefore trims each level's tree after detailed routing, on parasitics
extracted from the routed database at SS, ahead of the routed timing ECO
(``flow/gusto_engine_reve/clock_trim.tcl``, ``flow/gusto_dpi_reve/clock_trim.tcl``, with
``flow/reve/clock_arrivals.tcl`` as the measuring session). It restarted from the routed
databases of runs 32 and 33 in the working build, at 4 threads for the engine and 8 for the top.
The top was built on run 32's engine views, and both were then timed by ``signoff run --only
clocks,timing`` with the trimmed engine's views.

**Engine.** The measuring session counts the same 830 port registers as sign-off, with a mean of
439.4 ps at SS, and puts the reset register at 497.4 ps (+58.0 ps). Each delay buffer of the
ungated chain is worth about 30.5 ps, so the trim took the last two out:

::

   Clock trim: 830 port registers, mean 439.4 ps at SS; ungated branch latest 497.4 ps (+58.0)
      1 delay buffers out: +27.8 ps
      2 delay buffers out: -2.6 ps
      3 delay buffers out: -33.2 ps
   Clock trim: u_inflate.u_bit_window.class_copy_n\[9\]$_DFF_P_/CLK moved from
     clknet_6_22__leaf_gated_clk_regs to clknet_leaf_409_gated_clk_regs (9.4 um)

The register moved to a leaf was the earliest of the engine (392.9 ps at SS): the tree builder
had hung it on a level-6 net beside five leaf buffers. The changed nets were routed again (91
violations in the first pass, 0 after the third). The ECO then found setup +3.85 ps and hold
+37.4 ps at SS and +9.07 ps at FF, made the same 12 SLVT swaps as in run 32, and needed no hold
cell, because the reset register's input no longer misses hold at SS once its clock is earlier.

**Top.** Three trials were needed, as listed below.

+----------------------------------------+--------------------------------------------------+
| Trial                                  | Result                                           |
+========================================+==================================================+
| BUFx2 cells ahead of every leaf more   | 34 cells planned; detailed routing stopped with  |
| than 40 ps ahead of the latest flop    | DRT-1231 (no access point for                    |
|                                        | ``u_core_regs.rdata[12]`` SI), also with the     |
|                                        | neighbours' nets routed again and with a site of |
|                                        | padding                                          |
+----------------------------------------+--------------------------------------------------+
| SLVT swaps above the latest flops, then| Swaps predicted 552.6 to 595.3 ps; at sign-off   |
| the two late spare-flop buffers fed a  | 560.4 to 608.4 ps (48.0 ps), because the new     |
| tree level higher                      | route of the trunk net ``clknet_1_1_0_core_clk`` |
|                                        | moved its leaves by 8 to 14 ps                   |
+----------------------------------------+--------------------------------------------------+
| Spare-flop buffers fed higher and      | 560.4 to 613.2 ps after that routing; three      |
| routed first, then the swaps chosen on | swaps (two leaves and ``clkbuf_3_5_0_core_clk``) |
| that routing                           | gave 557.7 to 591.0 ps, as sign-off then read    |
+----------------------------------------+--------------------------------------------------+

The spare flops ``spare_g08_dff`` and ``spare_g09_dff`` lie beyond a leaf's reach and had buffers
of their own, fed beside the leaf, which put them 15 ps after the latest leaf (621.6 and
624.5 ps). Fed one level higher, they stand near the mean. A swap keeps the footprint and pins,
so the swaps need no routing, and their prediction held to the tenth of a picosecond.

**Figures.** The trims remove both misses of the 50.0 ps bounds, as listed below (SS unless
marked).

+------------------------------------+----------------------+----------------------+
| Figure                             | Runs 32 and 33       | Run 34               |
+====================================+======================+======================+
| Engine port skew                   | 60.4 ps              | 15.4 ps (12.8 at FF) |
+------------------------------------+----------------------+----------------------+
| Engine register skew (own check)   | 104.8 ps, 47.0 at FF | 35.0 ps, 24.8 at FF  |
+------------------------------------+----------------------+----------------------+
| Engine ``clock_skew_ns``           | 102.0 ps             | 33.3 ps              |
+------------------------------------+----------------------+----------------------+
| Engine setup and hold              | +6.4 ps, +9.1 ps     | +6.4 ps, +9.1 ps     |
+------------------------------------+----------------------+----------------------+
| Top port skew                      | 34.4 ps              | 15.2 ps              |
+------------------------------------+----------------------+----------------------+
| Top register skew (own check)      | 71.9 ps, 48.7 at FF  | 33.3 ps, 17.9 at FF  |
+------------------------------------+----------------------+----------------------+
| Top ``clock_skew_ns``              | 68.2 ps              | 30.6 ps              |
+------------------------------------+----------------------+----------------------+
| Top setup and hold                 | +58.5 ps, +11.0 ps   | +61.1 ps, +7.3 ps    |
+------------------------------------+----------------------+----------------------+

The registers' mean arrival at SS stays at 409.4 ps in the engine, so no port budget moves, and
the top's flop mean moves from 572.1 to 575.1 ps. The trims are part of the flow from commit
2747016 on. Release 3.0 (run 35) built both levels with them from the RTL: the engine gave run
34's figures again, and the top, built on that run's engine views, came to a register skew of
38.4 ps at SS and 22.4 ps at FF and a port skew of 17.0 ps (run record of release 3.0).

