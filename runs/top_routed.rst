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
3.5 ps at FF on s_axis_ inputs into the ingress buffer, because the 10 ps hold margin was used
up between global route and extraction. The two engine clock pins are 54 ps apart, since
engine 1 sits at the far end of the root net, so one port register is 31.9 ps from the engines'
mean at SS. The insertion delay is a fixed setting that must be measured again on the routed
engine. The top's spare groups were added to its flow after this run. Drop analysis over the
modelled bump sites (8 x 6 sites at 40 um, from flow/gusto_dpi/bump_sites.tcl) was not run.
