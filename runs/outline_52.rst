==========================================
Run record: both levels on the 52% outline
==========================================

1 Runs
======

Runs 16a and 16b tried the new outline on the frozen RTL of commit 7731c9b through global route.
Run 17 took the engine of commit ec07ed9 (change 1's dormant logic in, see the run record of the
respin provisions) to GDS at 8 threads, and run 18 took the top of the same commit, with the
merge's registered grant side, to GDS against run 17's views with the engine GDS merged. Both levels
were then judged by the sign-off command (``signoff run signoff/gusto_engine.toml --record -j 4``
and ``signoff run signoff/gusto_dpi.toml --record -j 6``) and by the own checks. The top's first
run failed only on the pending row of the die-area goal, which it met; with the row removed, a
second full run (``signoff run signoff/gusto_dpi.toml -j 6``) gave SIGNOFF PASS with 30 checks
passed. The flow of both
runs is that of commit 13c699a and later (routed ECO at both levels), with the tree of the run
record of the engine clock tree on the 52% outline.

2 Cause
=======

Run 15's top held the cells and macros of both levels at 43.8% of a 70,316 um2 die, because each
engine was sized at 52% on its own and the 20 um band and 36 um keep-out gap of the three-engine
plan were kept. The limits now carry a goal of at most 57,200 um2 on the top's die. The derivation
is in the engines' flow settings and the Specification, section 5.1: each engine holds its own
cells and macros at 60%, carries the keep-out on its south edge, and the two engines abut under a
20.79 um band. The macros were rearranged to fit 170.1 um of height: the history banks and the
copy unit keep their place in the north-west, the automaton table moved to the south-east with its
pins facing an 18 um matcher channel beside bank 1, and the 128x64 SRAM stands above it.

The derivation was reviewed before the first run; its findings are R26 to R33 of the Design
Review. The keep-out moved from 10 um inside the engine to its south edge after the first
finding, so the chip reaches it from the die's edge.

3 Results
=========

Placement of the new outline (run 16a, engine only) met setup with 33.4 ps at SS and ideal clocks,
and the three one-cycle loops kept their margins:

::

   == loop: bit-window advance             454.5   slack (MET)
   == loop: skip decision to history bank 0 341.4   slack (MET)
   == loop: skip decision to history bank 1 341.7   slack (MET)
   == loop: automaton step                  428.7   slack (MET)

Global route of run 16a had no overflow, with M2 at 35.4% and M3 at 36.1% of their resources. Its
setup miss of 33.1 ps came from the tree (see the engine tree's record), not from the outline.

The sign-off figures of runs 17 and 18 are given below, with run 15 for comparison.

+---------------------------------------------+----------------+----------------+----------------+----------------+
| Figure                                      | Engine, run 15 | Engine, run 17 | Top, run 15    | Top, run 18    |
+=============================================+================+================+================+================+
| die (um)                                    | 141.588 x      | 144.288 x      | 323.514 x      | 292.896 x      |
|                                             | 192.78         | 170.1          | 217.35         | 195.21         |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| die area (um2)                              | 27,295         | 24,543         | 70,316         | 57,176         |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| setup at SS, functional (ps)                | +6.9           | +22.4          | +48.9          | +40.6          |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| hold, worst corner (ps)                     | +3.6 (FF)      | +5.1 (FF)      | -0.41 (FF)     | +3.7           |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| port registers about the mean (ps)          | 29.0           | 38.0           | 41.0           | 29.8           |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| clock arrival at the registers, SS (ps)     | 467.8 (mean)   | 380.3          | not recorded   | 507.9          |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| static drop (%)                             | 0.38           | 0.37           | 1.92           | 1.08           |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| cells, cell area (um2)                      | 48,221, 6,455  | 47,638, 6,396  | 6,052, 849     | 6,369, 916     |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| mutants caught                              | 27 of 30       | 26 of 30       | 23 of 30       | 26 of 30       |
+---------------------------------------------+----------------+----------------+----------------+----------------+
| verdict                                     | SIGNOFF PASS   | SIGNOFF PASS   | SIGNOFF FAIL   | SIGNOFF PASS   |
+---------------------------------------------+----------------+----------------+----------------+----------------+

The routed ECO of the engine added two hold cells (u_ctrl.wdata[2] at 1.52 ps and the reset
register at 2.89 ps) and no threshold swap; the top's made no change.

The worst paths of both levels are taken from the sign-off command's timing reports of runs 17
and 18 (functional mode, setup at SS, hold at FF). The lines below are cut from those reports.

::

   gusto_engine, run 17, setup at SS
   Startpoint: u_scan.u_copy_unit.remaining[1]$_DFFE_PP_
   Endpoint: u_scan.u_recent_buffer.slot_data[359]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0203    0.0005    0.4256 ^ u_scan.u_copy_unit.remaining[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0171    0.0001    1.4802 ^ u_scan.u_recent_buffer.slot_data[359]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0224   slack (MET)

   gusto_engine, run 17, hold at FF
   Startpoint: u_inflate.u_symbol_resolve.a_value[13]$_SDFF_PN0_
   Endpoint: u_inflate.u_huffman_decoder.u_table_build.lit_end[30]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0093    0.0004    0.1978 ^ u_inflate.u_symbol_resolve.a_value[13]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0108    0.0006    0.2361 ^ u_inflate.u_huffman_decoder.u_table_build.lit_end[30]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0051   slack (MET)

   gusto_dpi, run 18, setup at SS
   Startpoint: u_engine1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_dispatcher.in_data[89]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0161    0.0002    0.1683 ^ u_engine1/clk (gusto_engine)
        1    1.1311    0.0132    0.7699    0.9382 v u_engine1/in_ready (gusto_engine)
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0242    0.0016    1.5763 ^ u_dispatcher.in_data[89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0406   slack (MET)

   gusto_dpi, run 18, hold at FF
   Startpoint: s_axis_tdata[109] (input port clocked by core_clk)
   Endpoint: u_ingress_buffer.data[1][109]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0171    0.0031    0.2512 ^ u_event_merge.ev_data[51]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.2512 v input external delay
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0159    0.0023    0.2824 ^ u_ingress_buffer.data[1][109]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0037   slack (MET)

Their clock arrivals, measured from the clock edge, are listed below. The top's setup path starts
inside engine 1, so its launch is the arrival at the engine's clock pin, and the engine's own tree
lies in the 769.9 ps arc to in_ready. An input port is launched at the clock arrival of the
register that its constraint takes as the mean arrival.

+---------------------------+--------------------+--------------------+-----------+
| Path                      | Launch clock (ps)  | Capture clock (ps) | Slack (ps)|
+===========================+====================+====================+===========+
| gusto_engine, setup at SS | 425.6              | 369.2              | +22.4     |
+---------------------------+--------------------+--------------------+-----------+
| gusto_engine, hold at FF  | 197.8              | 236.1              | +5.1      |
+---------------------------+--------------------+--------------------+-----------+
| gusto_dpi, setup at SS    | 168.3 (engine pin) | 465.3              | +40.6     |
+---------------------------+--------------------+--------------------+-----------+
| gusto_dpi, hold at FF     | 251.2 (port)       | 282.4              | +3.7      |
+---------------------------+--------------------+--------------------+-----------+

The placed levels of runs 17 and 18 are pictured in ``runs/gusto_engine_placed.png`` and
``runs/gusto_dpi_placed.png`` (``make pictures``).

The own checks of run 18 all passed. The results are listed below.

+--------------------------+---------------------------------------------------------------------+
| Check                    | Result                                                              |
+==========================+=====================================================================+
| spares                   | engine 37 groups, 2.29%, worst point 23.52 um, 4 groups within      |
|                          | 15 um of the skip select; top 12 groups, 2.24%, worst point         |
|                          | 23.71 um, 3 groups within 15 um of the credit select                |
+--------------------------+---------------------------------------------------------------------+
| layout                   | pass at SS and FF on both levels; core_clk register skew 56.1 ps    |
|                          | (engine) and 53.0 ps (top) at SS, 47.6 and 43.4 ps at FF, against   |
|                          | the check's 100 ps; SLVT 12.0% (engine) and 9.5% (top)              |
+--------------------------+---------------------------------------------------------------------+
| flat timing              | pass: setup +22.4 ps at SS, hold +26.7 ps at SS and +5.1 ps at FF,  |
|                          | both modes, no unconstrained or unannotated endpoint                |
+--------------------------+---------------------------------------------------------------------+
| scan shift               | pass, every chain of both levels                                    |
+--------------------------+---------------------------------------------------------------------+
| four-state reset         | pass, 1,432 core and 795 fabric edges sampled, 4 reset phases       |
+--------------------------+---------------------------------------------------------------------+

4 Flat timing and the top's tree
================================

Run 15's flat timing failed setup by 20.9 ps from engine 0 through the merge's arbitration into
engine 1, and hold by 42.7 ps at SS on the ``s_axis_`` inputs. The merge now takes each engine's
event into a holding register at the top, and each engine's ready comes from that register alone,
so no path runs from one engine's outputs to another engine's inputs (checked in CI by
scripts/check_block_paths.py, which fails on the old merge with four paths). The top's registers
stand at the engines' mean clock arrival: at global route the mean of the top's 980 core_clk
registers was 530.4 ps at SS against 531.4 and 527.9 ps for the flops of engines 0 and 1, and their
port registers were within 30.7 ps of either mean. Without the keep-out gap there are no spare
flops far below the band, and the register spread fell from 150.7 ps to 53.0 ps at SS.

5 What was not run
==================

The top's drop was read over the modelled bump sites of the new die (10 x 6 at 30 um). Revision B
was not laid out or signed off in these runs. The run was not made by one ``make signoff`` from a
clean checkout: the stages were run one by one in the working folder, with the engine's trial
variants beside them.
