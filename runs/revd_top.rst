==========================================
Run record: revision D top (run 26)
==========================================

1 Run
=====

Run 26 built revision D's top from commit 58598cb's RTL on the routed revision D engine of run 25
(``make top-revd-final`` at 7 threads) and judged it with ``signoff run
signoff/gusto_dpi_revd.toml --record``. The top's flow (``flow/gusto_dpi_revd/``) reads revision
A's outline, pins, keep-out and power grid, and changes the clock tree, the SLVT cells and the
spare groups. Its tree settings were chosen on a trial top built on revision B's engine views,
whose figures are marked as such below.

2 Changes against revision C
============================

Three settings differ from the released top.

* The tree is built of BUFx6f cells without the builder's dummy loads. On the trial's placement,
  the tree's power at full clock rate and TT was 0.963 mW with revision A's BUFx12 tree, 0.705 mW
  with BUFx6f and no dummy loads, and 0.648 mW with BUFx8 in clusters of 25, whose clock pin slew
  at SS reached 61.4 ps at global route against the limit of 60 ps. BUFx6f was taken.
* Every SLVT cell is swapped to its RVT twin after the floorplan, and the resizer puts SLVT back
  only where setup fails.
* The spare groups sit beside the event merge's credit count (two groups) and the register
  block's held address (one group of at least four NAND2 and four NOR2, the gates that change 3
  took), by ``flow/revd/spares.tcl``. ``synth_keep.tcl`` keeps those two registers' nets through
  synthesis, because their anchors are found by net name.

The flow SDC gives ``scan_en`` and ``test_mode`` a loose bound of 8 ns from a clocked start with
a hold false path, instead of revision A's full false path, which left 1,108 scan-enable
endpoints unconstrained in the placement check of the trial.

3 Figures
=========

The sign-off run's figures against release 1.1's revision C top (run 23) are listed below.

+-------------------------------------+-------------------+-------------------+
| Figure                              | Revision C        | Revision D        |
+=====================================+===================+===================+
| ``power_mw`` (goal at most 38.1)    | 44.03             | 36.19             |
+-------------------------------------+-------------------+-------------------+
| Of it, two engines                  | 41.91             | 34.33             |
+-------------------------------------+-------------------+-------------------+
| Of it, the top's own                | 2.12              | 1.86              |
+-------------------------------------+-------------------+-------------------+
| Top clock network (mW)              | 0.944             | 0.699             |
+-------------------------------------+-------------------+-------------------+
| Top sequential (mW)                 | 1.117             | 1.114             |
+-------------------------------------+-------------------+-------------------+
| Top leakage (mW)                    | 0.0078            | 0.0010            |
+-------------------------------------+-------------------+-------------------+
| Tree buffers                        | 89 BUFx12, 2 BUFx4| 91 BUFx6f, 2 BUFx4|
+-------------------------------------+-------------------+-------------------+
| Dummy loads, hold cells             | 66, 379           | 0, 327            |
+-------------------------------------+-------------------+-------------------+
| Setup at SS                         | +40.8 ps          | +36.6 ps          |
+-------------------------------------+-------------------+-------------------+
| Hold                                | +3.6 ps at FF     | +13.2 ps          |
+-------------------------------------+-------------------+-------------------+
| Port skew (window 55.6 ps)          | 29.7 ps           | 18.3 ps           |
+-------------------------------------+-------------------+-------------------+
| Register skew, insertion delay      | 50.3 ps, 508.1 ps | 46.4 ps, 536.9 ps |
+-------------------------------------+-------------------+-------------------+
| Clock slew at TT (limit 60 ps)      | 25.7 ps           | 30.5 ps           |
+-------------------------------------+-------------------+-------------------+
| Static IR drop (limit 2%)           | 1.08%             | 0.88%             |
+-------------------------------------+-------------------+-------------------+
| Cells after synthesis               | 4,936             | 5,091             |
+-------------------------------------+-------------------+-------------------+

The engine's power in the top's figure is the engine's own sign-off run (run 25), counted for
each of the two engines.

The own checks on run 26's parasitics passed: the layout check at SS and FF (register skew 48.6
and 33.9 ps, SLVT 0.1% of the top's cells), the spare check (2.44% free, worst point 23.77 um,
merge1, merge2 and regs1 within 0.75 um of their anchors), flat timing across both levels (setup
+14.4 ps at SS, hold +9.4 ps at FF, no unconstrained endpoint), the shift simulation through the
4 engine and 12 top chains, and the four-state reset simulation of revision D's RTL. The abstracts
written by ``make handoff-D-gusto_engine`` and ``handoff-D-gusto_dpi`` matched release 1.1's
revision B engine and revision C top views of run 23 in every item of ``compare_abstracts.py``.
The picture below shows the routed top.

.. image:: gusto_dpi_revd_routed.png

4 Worst paths
=============

The worst setup path at SS starts in engine 0, whose Liberty view gives 722.3 ps from its clock
pin to ``busy`` (the engine's own insertion delay included), and ends at the dispatcher's input
data register. The top's registers are clocked behind ten BUFx4 delay cells after the root, which
place them at the engines' mean insertion delay, so the capture clock arrives at 491.1 ps. The lines
below are from the sign-off run's ``timing/func/SS/setup.rpt``, and release run 27 gave the same
paths and figures.

::

   Startpoint: u_engine0 (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_dispatcher.in_data[0]$_DFFE_PP_
      0.1603 ^ u_engine0/clk (gusto_engine)
      0.8826 ^ u_engine0/busy (gusto_engine)
      1.5113   data arrival time
      1.4494 ^ core_clk_delay_9/Y (BUFx4_ASAP7_75t_R)
      1.6021 ^ u_dispatcher.in_data[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      1.5480   data required time
      0.0366   slack (MET)

The worst hold path at FF is an ingress data bit into the ingress buffer. The input delay counts
from the port registers' mean clock arrival (258.4 ps), and the capture register's clock arrives
42.0 ps later, at 300.4 ps.

::

   Startpoint: s_axis_tdata[82] (input port clocked by core_clk)
   Endpoint: u_ingress_buffer.data[1][82]$_DFFE_PP_
      0.2584   input external delay
      0.2807 v input183/Y (BUFx2_ASAP7_75t_R)
      0.3291   data arrival time
      0.3004 ^ u_ingress_buffer.data[1][82]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
      0.3159   data required time
      0.0132   slack (MET)

5 Verdict
=========

Every check passed but ``levels``, which read the engine's first sign-off run of run 25. That run
had failed only its ``record`` check, before the engine's row was written to
``runs/signoff.csv``. After the rows were committed, the engine and then the top were run again
without ``--record``: both gave SIGNOFF PASS, the engine with 29 checks passed and the top with
30, ``levels``, ``goals`` and ``record`` among them. Release run 27 built both levels again from a
clean checkout and gave SIGNOFF PASS with ``--release`` and the same figures (run record of
release 2.0).
