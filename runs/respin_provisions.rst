=======================================================
Run record: respin provisions for change 1 and change 2
=======================================================

1 Cause
=======

The first full pass left change 1 open (``change1_size``). Revision A then held only a kept OR2 in
the skip select with one input on a tie cell, and a registered any-flag per source group. Scanning
a flagged copy in full also needs the window reloaded at the restart word, a restart of the
automaton that restores the state without events, and a full scan of the rest of the copy with
events on. That is sequencing state, far beyond the seven spare gates of the estimate, and spare
gates 25 um away would have cost the skip loop most of its 150 ps reserve.

2 Change
========

Revision A now carries change 1's whole logic in the copy unit, dormant, and change 2's threshold
in the event merge. Every effect of change 1 passes through the kept skip select, whose enable
``change_enable`` is tied low, and the merge's grant condition through the kept credit select,
whose ``change_input`` is tied low. The patches in ``eco/`` flip those two constants and nothing
else (Specification, section 8).

The engine's synthesis (ORFS, commit ec07ed9 against 7731c9b) grew by 409 cells and 38.9 um2 of cell
area (43,622 to 44,031 cells, 5,253.4 to 5,292.3 um2). Revision A was compared cycle by cycle with
commit 7731c9b on every output of the copy unit, history writes with their depths and flags
included, over the copies, random2, formats, interleave, random1 and workload cases, and was
identical.

3 Gate lists
============

``scripts/eco_netlist_diff.py`` compares each level's synthesis of the patched RTL with revision
A's. Its output:

::

   tie   module gusto_engine: rewired u_scan.u_copy_unit.u_skip_select (...) .change_enable:
         _43014_ (tie low) -> _43013_ (tie high)
   1 differences over 44036 instances: 0 logic, 1 tie pins rewired
   PASS: tie changes only

   tie   module gusto_dpi: rewired u_event_merge.u_credit_select (...) .change_input:
         _4525_ (tie low) -> _4524_ (tie high)
   1 differences over 4983 instances: 0 logic, 1 tie pins rewired
   PASS: tie changes only

The script fails on a wrong pair (the old revision A against the patched RTL: 57,868 logic
differences; a netlist with one logic pin moved onto the tie-high net; a netlist against itself).

In run 17's routed engine the enable reaches four inputs of the kept module (two AND2, one AO21
and one more AND2, instances ``u_scan.u_copy_unit.u_skip_select/_0_`` to ``_3_``). Change 1's
stage moves them to the tie-high cell of the nearest spare group; the spare check of run 17 found
four groups within 15 um of the kept module (the nearest 0.33 and 0.37 um away), and the top's
check three groups within 15 um of the credit select.

4 Skip loop
===========

OpenSTA on run 17's routed engine with the sign-off parasitics at SS (5% derate, 10% on the
SRAMs, propagated clocks) gave the skip loop's slack to the banks' address pins. Revision A's
worst is 344.4 ps (u_bank1 addr_in[7]). With case analysis at 1 on the four tied inputs, as
change 1 sets them, the worst path through the kept gates to the address pins has 384.2 ps, so the
loop keeps 344.4 ps after change 1, against the 150 ps reserve. These figures rest on revision A's
wires; the change stage reroutes the four inputs' net only.

5 Change 1 on the routed engine
===============================

``make engine-revb`` ran change 1's stage on run 17's routed engine (4 threads). It moved the four
tied inputs to the tie-high cell of spare group skip1, 1.99 um from the gates, and routed only
their net again:

::

   rewired u_scan.u_copy_unit.u_skip_select/_1_/A (AND2x2_ASAP7_75t_SL): from
     u_scan.u_copy_unit.u_skip_select/_1__10 on net9 to spare_skip1_tiehi on spare_skip1_hi
   ...
   4 pins moved to spare_skip1_tiehi, 1.99 um from the gates
   [INFO DRT-0199]   Number of violations = 0.

Revision B's engine views were written from that database; its mean insertion delay at TT is
274.0 ps against revision A's 274.2 ps.

6 Revision B sign-off of the engine
===================================

``signoff run signoff/gusto_engine_revb.toml -j 4`` on that database first passed 28 checks, among
them equivalence with the patched RTL, the frozen table against run 17 (layers below M1,
placement, clock tree, ports, pins, outline), the bench in revision B mode, mutants, DRC and LVS.
It ended SIGNOFF FAIL on the record check alone, because runs/signoff.csv had no row for the
revision B engine. The run with ``--record`` (run 19, commit 25d668b) then gave:

::

   PASS  frozen       6 of 6 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 1542 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gusto_engine-revb: 28 passed; not applicable: antenna, rebuilt, levels, goals, faults, record

Its figures are compared with revision A's below.

+-------------------------------+-----------------------+-----------------------+
| Figure                        | Revision A (run 17)   | Revision B (run 19)   |
+===============================+=======================+=======================+
| Setup slack at SS             | +22.4 ps              | +22.4 ps              |
+-------------------------------+-----------------------+-----------------------+
| Hold slack at FF              | +5.1 ps               | +4.6 ps               |
+-------------------------------+-----------------------+-----------------------+
| Drop, VDD and VSS             | 0.37%                 | 0.36% and 0.37%       |
+-------------------------------+-----------------------+-----------------------+
| Mutants caught                | 26 of 30, 16 of 20    | 26 of 30, 16 of 20    |
+-------------------------------+-----------------------+-----------------------+
| Frozen items changed          |                       | 0 of 6                |
+-------------------------------+-----------------------+-----------------------+

The worst paths of run 19's engine are cut below from the sign-off command's timing reports
(functional mode). The setup path is revision A's, 0.3 ps earlier at both clock pins. The hold
path is new: the path from in_valid, which had 6.3 ps in run 17, now has the least margin.

::

   gusto_engine-revb, run 19, setup at SS
   Startpoint: u_scan.u_copy_unit.remaining[1]$_DFFE_PP_
   Endpoint: u_scan.u_recent_buffer.slot_data[359]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0203    0.0005    0.4253 ^ u_scan.u_copy_unit.remaining[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0171    0.0001    1.4799 ^ u_scan.u_recent_buffer.slot_data[359]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0224   slack (MET)

   gusto_engine-revb, run 19, hold at FF
   Startpoint: in_valid (input port clocked by core_clk)
   Endpoint: u_inflate.u_input_buffer.used[0]$_SDFF_PP0_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0115    0.0005    0.1951 ^ u_inflate.u_input_buffer.slot_data[2][47]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.1951 ^ input external delay
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0100    0.0004    0.2427 ^ u_inflate.u_input_buffer.used[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0046   slack (MET)

7 Skip loop after change 1
==========================

``make skip-loop`` (scripts/skip_loop.tcl) times the sign-off netlist with the sign-off command's
SS parasitics in OpenSTA, with the functional SDC's derates and propagated clocks, and reports
the worst path into the 16 address pins of the two banks. Revision A must keep the 150 ps reserve,
and revision B a slack of at least zero. Its fault test (``make skip-loop-test``) fails it on an
800 ps clock and on a missing parasitics file.

+--------------------------------------+-----------------------+-----------------------+
| Skip loop at SS                      | Revision A (run 17)   | Revision B (run 19)   |
+======================================+=======================+=======================+
| Worst path into the bank addresses   | 344.4 ps              | 344.5 ps              |
+--------------------------------------+-----------------------+-----------------------+
| Worst path through the skip select   | 384.4 ps              | 384.2 ps              |
+--------------------------------------+-----------------------+-----------------------+
| Required                             | 150 ps                | 0 ps                  |
+--------------------------------------+-----------------------+-----------------------+

Change 1 costs the loop nothing that can be measured, because it moves no gate into the loop.
It only turns a tied input of the kept skip select into a live constant from a spare tie cell.

8 Change 2 on the routed top
============================

``make top-revb`` (8 threads, 5 min 56 s with the patched top's synthesis) ran change 2's stage on
run 18's routed top. It found the credit select under the event merge, moved its tied input to the
tie-high cell of spare group merge2, and routed that net again:

::

   rewired u_event_merge.u_credit_select/_3_/A (INVx1_ASAP7_75t_R): from
     u_event_merge.u_credit_select/_3__5 on net4 to spare_merge2_tiehi on spare_merge2_hi
   1 pins moved to spare_merge2_tiehi, 0.66 um from the gates
   [INFO DRT-0199]   Number of violations = 0.

The revision B top merges the revision B engine's GDS and reads its views.
``signoff run signoff/gusto_dpi_revb.toml --record -j 6`` (run 19) then gave:

::

   PASS  frozen       6 of 6 items passed, 27 s
   PASS  bench        15 of 15 items passed, 447 s
   PASS  drc          3 of 3 items passed, 1331 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS gusto_dpi-revb: 30 passed; not applicable: antenna, rebuilt, faults, record

+-------------------------------+-----------------------+-----------------------+
| Figure                        | Revision A (run 18)   | Revision B (run 19)   |
+===============================+=======================+=======================+
| Setup slack at SS             | +40.6 ps              | +41.0 ps              |
+-------------------------------+-----------------------+-----------------------+
| Hold slack                    | +3.7 ps               | +3.6 ps               |
+-------------------------------+-----------------------+-----------------------+
| Drop, VDD                     | 1.08%                 | 1.08%                 |
+-------------------------------+-----------------------+-----------------------+
| Mutants caught                | 26 of 30, 19 of 20    | 26 of 30, 17 of 20    |
+-------------------------------+-----------------------+-----------------------+
| Die area                      | 57,176 um2            | 57,176 um2            |
+-------------------------------+-----------------------+-----------------------+
| Frozen items changed          |                       | 0 of 6                |
+-------------------------------+-----------------------+-----------------------+

The mutant figure of this run is not that of commit 25d668b. The run read the testbench of the
working tree, which then held the register test that was committed later as 5b669dd, and that
test caught top mutant 20. Without it, in run 20, the revision B top caught 25 of 30 and failed
its mutant check (gusto-dpi Runs, run record of release 1.0).

The worst paths of run 19's top, cut from the same reports, have the start and end points of run
18's, with the clock pins 0.1 to 0.3 ps later. The port's reference register at the mean arrival
is another one than in run 18.

::

   gusto_dpi-revb, run 19, setup at SS
   Startpoint: u_engine1 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_dispatcher.in_data[89]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0161    0.0002    0.1684 ^ u_engine1/clk (gusto_engine)
                                 1.1110    1.1110   clock core_clk (rise edge)
                       0.0242    0.0016    1.5765 ^ u_dispatcher.in_data[89]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0410   slack (MET)

   gusto_dpi-revb, run 19, hold at FF
   Startpoint: s_axis_tdata[109] (input port clocked by core_clk)
   Endpoint: u_ingress_buffer.data[1][109]$_DFFE_PP_
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0152    0.0025    0.2514 ^ u_event_merge.ev_data[42]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                 0.0000    0.2514 v input external delay
                                 0.0000    0.0000   clock core_clk (rise edge)
                       0.0159    0.0023    0.2827 ^ u_ingress_buffer.data[1][109]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                           0.0036   slack (MET)

The clock arrivals of the revision B paths, measured from the clock edge, are listed below.

+--------------------------------+--------------------+--------------------+------------+
| Path                           | Launch clock (ps)  | Capture clock (ps) | Slack (ps) |
+================================+====================+====================+============+
| gusto_engine-revb, setup at SS | 425.3              | 368.9              | +22.4      |
+--------------------------------+--------------------+--------------------+------------+
| gusto_engine-revb, hold at FF  | 195.1 (port)       | 242.7              | +4.6       |
+--------------------------------+--------------------+--------------------+------------+
| gusto_dpi-revb, setup at SS    | 168.4 (engine pin) | 465.5              | +41.0      |
+--------------------------------+--------------------+--------------------+------------+
| gusto_dpi-revb, hold at FF     | 251.4 (port)       | 282.7              | +3.6       |
+--------------------------------+--------------------+--------------------+------------+

9 Layer comparison
==================

``make layer-compare`` compared run 18's top GDS with run 19's, both with their engines merged:

::

   compare_layers: 44 layers compared, 11 differ
   compare_layers: PASS, every difference is on M1 and above

The layers that differ are M1 to M6 and V1 to V5. M1 to M5 differ by more than the rewired nets,
because the router moved neighbouring wires when it routed those nets again.
