========================
Run record: routed top
========================

1 Run
=====

Run 12 took the top of commit 6b9b4a0 from placement to GDS at 4 threads with its own clock
tree hooks. The engine was read as views written from its global-routed database (run 8) with
propagated clocks, one corner a session, because the placed engine's views hold no clock
insertion. The engine GDS did not exist, so the top's GDS holds the engines as empty cells
(GDS_ALLOW_EMPTY), and the run had no spare cells. The sign-off command was not run on it.

The tree takes the engines' clock pins off the clock net, builds the register tree, hangs each
engine pin on its own BUFx12 from a root buffer beside the core_clk port, and then adds BUFx4
delay cells ahead of the register tree until the registers' mean arrival equals the engine pin's
arrival plus the engine's insertion delay (524.7 ps at SS, 274.6 ps at FF, 364.5 ps at TT).

2 Results
=========

The stage figures are given below (setup at SS, hold at FF).

+-----------------+---------------------+-------------------------+---------------------------------+
| Stage           | Setup WNS / TNS     | Hold                    | Other                           |
+=================+=====================+=========================+=================================+
| placement       | +79.1 ps / 0        | not run                 | 5,250 cells                     |
+-----------------+---------------------+-------------------------+---------------------------------+
| clock tree      | +26.5 ps            | +10.1 ps                | 203 hold cells                  |
+-----------------+---------------------+-------------------------+---------------------------------+
| global route    | +26.8 ps / 0        | +10.4 ps                | overflow 0, 213 hold cells      |
+-----------------+---------------------+-------------------------+---------------------------------+
| detailed route, | +26.8 ps / 0        | -3.5 ps (TNS -20.9) at  | router DRC 0, antenna 0         |
| final SPEF      |                     | FF, -2.0 ps at TT       |                                 |
+-----------------+---------------------+-------------------------+---------------------------------+

The clock arrivals read from the extracted parasitics, one corner a session, are given below.

+--------------------------------------------+-----------+-----------+-----------+
| Point                                      | SS (ps)   | FF (ps)   | TT (ps)   |
+============================================+===========+===========+===========+
| u_engine0/clk                              | 127.4     | 71.2      | 91.4      |
+--------------------------------------------+-----------+-----------+-----------+
| u_engine1/clk                              | 181.4     | 116.4     | 142.1     |
+--------------------------------------------+-----------+-----------+-----------+
| engine flops (pin plus insertion), mean    | 679.4     | 368.8     | 481.8     |
+--------------------------------------------+-----------+-----------+-----------+
| core_clk registers, mean of 842            | 662.7     | 357.6     | 469.1     |
+--------------------------------------------+-----------+-----------+-----------+
| worst clock pin slew                       | 97.6      | 83.4      | 87.5      |
+--------------------------------------------+-----------+-----------+-----------+

The keep-out held no cell and no M1 to M4 shape in the final database. Only M5 to M9 supply
straps cross it.

3 What is left
==============

Three clock pins are over the 60 ps slew limit at TT, on two leaf nets that reach registers
70 to 90 um from their cluster (u_dispatcher, u_core_regs, u_event_merge). Hold misses by
3.5 ps at FF on ``s_axis_`` inputs into the ingress buffer, because the 10 ps hold margin was used
up between global route and extraction. The two engine clock pins are 54 ps apart, since
engine 1 sits at the far end of the root net, so one port register is 31.9 ps from the engines'
mean at SS. The insertion delay is a fixed setting that must be measured again on the routed
engine. The top's spare groups were added to its flow after this run. Drop analysis over the
modelled bump sites (8 x 6 sites at 40 um, from flow/gusto_dpi/bump_sites.tcl) was not run.

4 Runs 14a and 14b: against the routed engine
=============================================

Runs 14a and 14b took the top from synthesis to GDS at 4 threads against run 13's routed engine
before its ECO, with the engine's GDS merged. The tree read the engine's insertion delay per
corner from the files of the engine's abstract step (then the late arrival, 505.3 ps at SS),
drove both engine pins from one split buffer, and split leaf nets with registers more than 25 um
from their buffer. Setup was repaired to 40 ps, hold to 20 ps and slew to 30% under the limit.
The core was widened to 319.572 um so that engine 1 stands flush with the east edge on the M5
pitch, after the spare insertion stopped on a 6 nm strip of core east of engine 1.

+----------------------------------------+---------------------+---------------------------+
| Figure                                 | Run 14a             | Run 14b                   |
+========================================+=====================+===========================+
| global route: overflow, setup, hold    | 0, +40.1, +20.1 ps  | 0, +47.3, +20.0 ps        |
+----------------------------------------+---------------------+---------------------------+
| setup at SS, sign-off                  | +85.6 ps            | +36.6 ps                  |
+----------------------------------------+---------------------+---------------------------+
| hold at FF, sign-off                   | -2.9 ps (scan_in)   | +9.9 ps                   |
+----------------------------------------+---------------------+---------------------------+
| port registers about the mean          | 30.6 ps             | 31.0 ps (limit 55.6)      |
+----------------------------------------+---------------------+---------------------------+
| engine clock pins apart, SS            | 2.6 ps              | 10.6 ps                   |
+----------------------------------------+---------------------+---------------------------+
| spares                                 | not run             | 2.74%, worst point        |
|                                        |                     | 23.76 um, pass            |
+----------------------------------------+---------------------+---------------------------+

Run 14a failed on the scan enable's slew (unbuffered under case analysis), 125 bus drivers over
the slew limit, an unbuffered scan input, an unread AHB bit and 131 unlisted crossings. Run 14b
fixed these with a flow SDC that leaves the scan controls free, a slew margin of 30%, a buffer
on each top scan input, and the crossings and the unread bit listed with their reasons. Its
`signoff run --only logic,timing,layout` failed two items. Static drop read 2.08% on VDD and
2.26% on VSS at the centre of engine 0 against the top's 2% share, with 8 x 6 modelled bumps at
40 um; the same database read 0.39% with 11 x 7 bumps at 30 um, which the flow now uses. Five
BUFx3 drivers of the input bus to both engines, 180 um long, came out at 328 to 343 ps of slew
against 320 ps, so the slew margin is now 40%. The ``s_axis_`` hold misses of run 12 came from the
global-route estimate, which put twice the extracted capacitance on the long input port nets,
so those paths lost 14 to 18 ps of hold after extraction; the hold margin of 20 ps covers it.

5 Routed ECO on a copy of run 15
================================

The routed timing ECO of the engine was made common to both levels (flow/common/eco.tcl and
eco_pick.tcl) and given to the top, which judges hold in both modes at SS and FF, one corner a
session with that corner's engine view. On a copy of run 15's routed top (commit 0eebb11) it put
four delay cells at register pins and made no threshold swap, and the sign-off command's timing,
routing, DRC and LVS checks were run on the result.

+-----------------------------------+----------------------+----------------------+
| Figure                            | Run 15               | After the ECO        |
+===================================+======================+======================+
| setup, functional, SS             | +48.92 ps            | +42.29 ps            |
+-----------------------------------+----------------------+----------------------+
| hold, both modes, FF              | -0.41 ps             | +4.17 ps             |
|                                   | (2 endpoints)        |                      |
+-----------------------------------+----------------------+----------------------+
| hold, both modes, SS              | +7.37 ps             | +14.45 ps            |
+-----------------------------------+----------------------+----------------------+
| DRC, LVS, routing                 | pass                 | pass, wire length    |
|                                   |                      | unchanged            |
+-----------------------------------+----------------------+----------------------+

The HB4xp67 cell that went on u_ingress_buffer.data[0][100], which already passed hold by 2.14 ps,
costs about 105 ps at SS, so setup fell by 6.6 ps. The DRC deck ran on 146 of the die's 726
windows, so the new cells may lie outside the sample.
