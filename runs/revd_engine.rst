==============================================
Run record: revision D engine (runs 24 and 25)
==============================================

1 Run
=====

Revision D is the low-power stepping of revision C (Specification, section 10). Run 24 is the
mutant and coverage run on its RTL (run record of revision D mutants). Run 25 built revision D's
engine from commit 58598cb's RTL with the flow of ``flow/gusto_engine_revd/`` (``make
engine-revd-final`` and ``engine-revd-abstract`` at 7 threads) and judged it with ``signoff run
signoff/gusto_engine_revd.toml`` and the own checks ``skip-loop-revd``, ``spares-check-revd`` and
``layout-check-revd`` (engine only). The sign-off run passed every check except ``record``, which
asks for a row in ``runs/signoff.csv``; a second run with ``--record`` wrote it. The top of revision
D was routed on this engine but was not signed off in run 25.

2 Power
=======

The power check runs test=workload of the locked bench at TT and 900 MHz, with the specification's
3 mW per 256x256 macro and 1 mW per 128x64 macro added to each macro's Liberty power (10.0 mW an
engine). Release 1.1's figures are those of run 23 (run record of the power of release 1.1). The
engine's figure and its parts before and after are given below.

+------------------------------+---------------+----------------+-----------------------------------+
| Part (mW)                    | Release 1.1   | Revision D     | Main cause                        |
+==============================+===============+================+===================================+
| SRAM macros, with 10.0 added | 14.36         | 12.50          | Bank gates: 1.089 to 0.155 and    |
|                              |               |                | 0.156 mW per bank                 |
+------------------------------+---------------+----------------+-----------------------------------+
| Clock network                | 2.90          | 1.65           | BUFx6f leaves, 118 delay cells    |
|                              |               |                | against 804, gated class map and  |
|                              |               |                | staging branches                  |
+------------------------------+---------------+----------------+-----------------------------------+
| Sequential                   | 2.76          | 2.10           | 1,504 flops on gated clocks       |
+------------------------------+---------------+----------------+-----------------------------------+
| Combinational                | 0.93          | 0.92           |                                   |
+------------------------------+---------------+----------------+-----------------------------------+
| Total ``power_mw``           | 20.96         | 17.16          | Goal at most 18.0                 |
+------------------------------+---------------+----------------+-----------------------------------+
| Leakage, within the parts    | 0.59          | 0.57           |                                   |
+------------------------------+---------------+----------------+-----------------------------------+

The part that the design can move fell from 10.96 to 7.16 mW, by 35%, against the 27% that the
goal asks. The automaton table (1.088 mW) and the 128x64 SRAM (1.097 mW) keep their Liberty power,
because both stay on the engine's root gate. The figures were made with ``scripts/power_groups.py``
on the sign-off run with ``--record`` (its parts table sums the clock network to 1.647 mW and the
total to 17.165 mW, as ``report.json`` gives), which now also reads the modules of ``rtl/revd/``.

The gated groups and macros of revision D are given below, with their clock edges as a share of
the ``clk`` port's edges on the workload. The engine's root gate runs at 0.395 of the port's rate
in both releases, because engine 0 is idle for the rest of the workload.

+------------------------------------------+-------+-------------------+-------------------+
| Group or macro                           | Flops | Release 1.1 (mW,  | Revision D (mW,   |
|                                          |       | clock rate)       | clock rate)       |
+==========================================+=======+===================+===================+
| Class map (``class_group``)              | 1,280 | 0.558, 0.395      | 0.001, 0.001      |
+------------------------------------------+-------+-------------------+-------------------+
| Table staging (``u_ctrl.stage``)         | 224   | 0.097, 0.395      | 0.003, 0.012      |
+------------------------------------------+-------+-------------------+-------------------+
| History bank 0 macro                     |       | 1.089, 0.395      | 0.155, 0.010      |
+------------------------------------------+-------+-------------------+-------------------+
| History bank 1 macro                     |       | 1.091, 0.395      | 0.156, 0.010      |
+------------------------------------------+-------+-------------------+-------------------+

Each bank's clock rate on the workload equals its chip enable's duty (0.0105), so its gate opens
only in its write cycles. The 118 delay cells all went to leaves below the class map and staging
gates, so they draw nothing on the workload. The largest groups still on the running clock are the
recent-byte buffer (720 flops, 0.303 mW), the input buffer slots (512, 0.208 mW), the copy unit's
window words (480, 0.208 mW) and the decoder's table registers (about 1,300 flops in
``u_table_build``, about 0.55 mW), which load only while a dynamic block's table is built. The
decoder's table registers would be the next measure if more power had to go.

3 Clock tree
============

The tree was built as section 10.2 of the specification describes. Its cells are listed below,
from the sign-off run's instance list.

+------------------------------------+-------------+---------------+
| Cells                              | Release 1.1 | Revision D    |
+====================================+=============+===============+
| BUFx12 tree buffers                | 694         | 115           |
+------------------------------------+-------------+---------------+
| BUFx6f tree buffers                | 0           | 600           |
+------------------------------------+-------------+---------------+
| BUFx2 leaf delay cells             | 804         | 118           |
+------------------------------------+-------------+---------------+
| Clock load cells of the builder    | 529         | 513           |
+------------------------------------+-------------+---------------+
| Clock gates                        | 1 ICGx1     | 3 ICGx1,      |
|                                    |             | 2 ICGx5       |
+------------------------------------+-------------+---------------+
| Hold cells (HB4xp67 and BUFx2)     | 1,381       | 723           |
+------------------------------------+-------------+---------------+

The own layout check read the insertion delay at each corner from the sign-off run's parasitics,
as given below.

+---------------------------------------+-------------+-------------+
| Figure (ps)                           | SS          | FF          |
+=======================================+=============+=============+
| Registers, late arrival min to max    | 418.4-461.9 | 228.5-257.2 |
+---------------------------------------+-------------+-------------+
| Registers, late mean                  | 439.7       | 240.7       |
+---------------------------------------+-------------+-------------+
| Register skew (limit 100)             | 43.6        | 28.8        |
+---------------------------------------+-------------+-------------+
| SRAM clock pins, late mean            | 416.9       | 226.7       |
+---------------------------------------+-------------+-------------+

The SRAM clocks stand 22.8 ps ahead of the mean register arrival at SS and 14.0 ps at FF. The
sign-off run gave a port skew of 28.8 ps against its window of 55.6 ps, a register skew of 47.4 ps,
an insertion delay of 407.6 ps and a clock slew of 22.7 ps at TT.

4 Timing and checks
===================

The main figures of the sign-off run are listed below.

+-------------------------------+------------------------------+
| Figure                        | Revision D                   |
+===============================+==============================+
| Setup at SS                   | +14.4 ps (release 1.1 +22.4) |
+-------------------------------+------------------------------+
| Hold at FF                    | +3.6 ps; +3.4 ps at TT       |
+-------------------------------+------------------------------+
| Skip loop at SS (own check)   | +287.3 ps (release 1.1,      |
|                               | revision B, +344.5)          |
+-------------------------------+------------------------------+
| Static IR drop                | 0.36% (limit 1%)             |
+-------------------------------+------------------------------+
| Cells after synthesis         | 43,876 (release 1.1 44,031)  |
+-------------------------------+------------------------------+
| Cell area, routed             | 6,231.2 um2                  |
+-------------------------------+------------------------------+
| Spares (own check)            | 2.35%, worst 23.60 um,       |
|                               | skip1 and skip2 within       |
|                               | 0.4 um of the skip decision  |
+-------------------------------+------------------------------+
| Throughput                    | 969.1, 967.7 and 8,098.1     |
+-------------------------------+------------------------------+

Every other check of the sign-off command passed, among them equivalence with revision D's
synthesis, the bench at RTL and on the netlist (gatesim), mutants, coverage, DRC and LVS. The
routed ECO stage found nothing to change: setup +14.36 ps at SS and hold +3.61 ps at FF. The
picture below shows the routed engine.

.. image:: gusto_engine_revd_routed.png

5 Worst paths
=============

The worst setup path at SS runs from the matcher's stage 1 valid flop to a slot of the recent-byte
buffer, through the buffer's write decode. Both flops hang below the root gate on the BUFx12 tree
with BUFx6f leaves. The capture clock arrives 53.5 ps before the launch clock, of which 30.5 ps
returns as reconvergence pessimism. The lines below are from the sign-off run's
``timing/func/SS/setup.rpt``.

::

   Startpoint: u_scan.u_matcher.m1_valid$_SDFF_PP0_
   Endpoint: u_scan.u_recent_buffer.slot_data[392]$_DFFE_PP_
      0.4316 ^ u_scan.u_matcher.m1_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      1.0770 v place6454/Y (BUFx5_ASAP7_75t_R)             fanout 26
      1.2638 ^ _64277_/Y (NAND2x1_ASAP7_75t_R)             fanout 13, slew 184 ps
      1.4375   data arrival time
      1.4891 ^ u_scan.u_recent_buffer.slot_data[392]$_DFFE_PP_/CLK
      1.4518   data required time
      0.0144   slack (MET)

The worst hold path at FF is the engine's reset input to its reset register, which is clocked ahead
of the root gate through a chain of eleven BUFx12 delay cells, so that it arrives with the gated
registers (248.1 ps against their mean of 240.7 ps). The input delay counts from the port registers' mean clock arrival (207.8 ps). The
same path is worst at TT, at +3.4 ps.

::

   Startpoint: rst_n (input port clocked by core_clk)
   Endpoint: u_ctrl.rst$_DFF_P_
      0.2078   input external delay
      0.2425 ^ hold8678/Y (HB4xp67_ASAP7_75t_R)
      0.2605   data arrival time
      0.2481 ^ u_ctrl.rst$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      0.2569   data required time
      0.0036   slack (MET)

6 Own checks of revision D seen to fail
=======================================

The revision D copies of the own checks were each run once on a bad input. The skip-loop check
(``flow/revd/skip_loop.tcl``) with a limit of 300 ps printed ``SKIP LOOP FAIL`` against the loop's
287.3 ps. The placement check (``flow/revd/check_placed.tcl``) on the floorplan database, whose
cells are not yet joined to the supplies, failed on every supply pin. The spare check
(``flow/revd/check_spares.tcl``) failed on a copy of the routed engine without the group
``skip1`` and on a copy with ``skip2`` moved 30 um away. The drop-in comparison has its own fault
test (``make abstract-compare-test``).

7 Not run
=========

The scan shift simulation, the four-state reset simulation and flat timing were run on revision D
after run 26 and passed (run record of the revision D top). Release run 27 built the engine again
from a clean checkout at 4 threads and gave the same figures, worst paths included, with
``--release`` (run record of release 2.0).
