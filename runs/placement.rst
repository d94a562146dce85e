============================================
Run record: placement of the engine and top
============================================

1 Runs
======

Both levels were taken through detailed placement with `make engine-abstract top-place` on
commit 4cc92fa, at 8 threads, after three engine placements on earlier work trees. Timing is
setup at SS with 5% derate on cells and nets, 10% on the SRAMs (typical view only), 33 ps of
setup uncertainty on core_clk and 60 ps on fabric_clk, scan flops in place and ideal clocks. The
top is timed through the engine's SS view, written from the placed engine without its clock-tree
arcs.

2 Synthesis script
==================

ABC_AREA=1 gave a placed WNS of -267.8 ps and a TNS of -385.8 ns on the work tree before b434490,
where the default script gave -32.8 ps before repair on the same RTL. The worst path showed why:
ABC's area script built the 26-bit byte counter as a 22-stage ripple chain behind the copy unit's
select logic. It also split the kept two-input gate of the skip select into three cells. The
default script stays.

3 Outlines
==========

The engine holds 5,452 um2 of cells (an earlier synthesis of the same session) and 8,740 um2 of
macros at 52%, 27,292 um2. It stands under the top's 20 um band, and two engines with the 36 um
keep-out gap span the top at 1.5 to 1, so 1.5 x (H + 20) = 2 x 27,292 / H + 36, which gives an
engine of 141.588 x 192.78 um and a top core of 319.194 x 213.03 um. The plan's rule of 52% over
both levels cannot hold at the same time: two engines at 52% fill that whole core. The top's
own check reads 43.8%, counting the engines' cells and macros.

4 Results
=========

The placement report of each level gave the figures below.

+--------------------------------------------------+----------------+----------------+
| Figure                                           | gusto_engine   | gusto_dpi      |
+==================================================+================+================+
| placed cells                                     | 42,309         | 5,250          |
+--------------------------------------------------+----------------+----------------+
| cell area um2                                    | 5,793.9        | 739.1          |
+--------------------------------------------------+----------------+----------------+
| utilization (cells, taps and macros), %          | 54.0           | 81.4           |
+--------------------------------------------------+----------------+----------------+
| SLVT share of cells, %                           | 7.4            | 10.1           |
+--------------------------------------------------+----------------+----------------+
| setup WNS, ps                                    | +20.0          | +46.0          |
+--------------------------------------------------+----------------+----------------+
| setup TNS, ps                                    | 0              | 0              |
+--------------------------------------------------+----------------+----------------+

The engine's one-cycle loops were reported on their own:

+---------------------------------------------------------------+-------------+
| Loop                                                          | Slack, ps   |
+===============================================================+=============+
| bit-window advance, code table and decoder state to window    | +20.0       |
+---------------------------------------------------------------+-------------+
| skip decision, window_tail to history bank 0 address          | +296.1      |
+---------------------------------------------------------------+-------------+
| skip decision, window_tail to history bank 1 address          | +360.2      |
+---------------------------------------------------------------+-------------+
| automaton step, table output to table address                 | +448.2      |
+---------------------------------------------------------------+-------------+

The engine's worst endpoints are bits of the bit window, for example::

   u_inflate.u_bit_window.window_bits[48]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1038.32 1018.35   19.97 (MET)
   u_scan.u_recent_buffer.slot_data[446]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1037.07 1015.12   21.95 (MET)

The top's worst path leaves engine 0 as ev_valid 366 ps after the clock, passes the merge's grant
and returns to the engines as ev_ready.

5 Before and after
==================

The engine's three placements on this session's RTL are compared below.

+------------------------------+---------+---------+-----------+--------------+
| RTL                          | Cells   | WNS ps  | Skip loop | Cell area um2|
+==============================+=========+=========+===========+==============+
| work tree before b434490     | 49,182  | -0.7    | +52.9     | 6,558        |
+------------------------------+---------+---------+-----------+--------------+
| 4cc92fa                      | 42,309  | +20.0   | +296.1    | 5,793.9      |
+------------------------------+---------+---------+-----------+--------------+

The skip loop gained by duplicated select registers that keep the decision off the 240-bit select
nets, and the front by a table build that starts from a registered signal.

6 Not run
=========

Clock tree, hold repair, routing, spare cells and the power analysis are not run yet. The engine's
bit-window path is the one to watch after the clock tree: it has 19 stages, five of them buffers.
