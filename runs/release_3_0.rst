=========================================
Run record: release 3.0 (runs 35 and 38)
=========================================

1 Run
=====

Release 3.0 adds revision E, the 1 GHz speed grade of revision D, beside revisions A to D of
release 2.0. Run 35 is one ``make signoff`` on a fresh clone of commit 2747016, with an empty
``build/`` folder and the locked limits folder beside the clone, at 8 threads for revisions A to
C and 4 threads for revisions D and E. It built the engine and top of revision A from the RTL, the
change stages of revisions B and C on the routed databases, and both levels of revisions D and E
from ``rtl/revd/`` and ``rtl/reve/``. Revision E's levels include the routed clock trims of run 34
(run record of revision E, section 6). The sign-off command ran with ``--release`` at the seven
released levels and with ``--record`` at revision E's two levels, which had no record row yet.
The own checks of every revision, the lockstep comparison of revision E with revision D, the
hand-off views, both drop-in comparisons and the layer comparisons ran too. The run took
4 h 07 min (07:10 to 11:17) and ended with the line below.

::

   signoff_all: every revision and level and every own check passed

2 Sign-off
==========

The verdicts and main figures of the nine levels are listed below.

+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| Level             | Verdict,       | Setup SS  | Hold     | Port skew | Mutants  | Control  | Power     |
|                   | checks passed  | (ps)      | (ps)     | (ps)      |          | mutants  | (mW)      |
+===================+================+===========+==========+===========+==========+==========+===========+
| gusto_engine      | PASS, 28       | +22.4     | +5.1     | 38.0      | 27 of 30 | 18 of 20 | 20.96     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_engine-revb | PASS, 29       | +22.4     | +4.6     | 38.3      | 27 of 30 | 17 of 20 | 20.96     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_engine-revd | PASS, 29       | +14.4     | +3.4     | 28.8      | 29 of 30 | 17 of 20 | 17.16     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_engine-reve | PASS, 28       | +6.4      | +9.1     | 15.4      | 27 of 30 | 18 of 20 | 18.07     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi         | PASS, 30       | +40.6     | +3.7     | 29.8      | 27 of 30 | 19 of 20 | 44.03     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-revb    | PASS, 31       | +41.0     | +3.6     | 29.7      | 27 of 30 | 18 of 20 | 44.03     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-revc    | PASS, 31       | +40.8     | +3.6     | 29.7      | 27 of 30 | 18 of 20 | 44.03     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-revd    | PASS, 30       | +36.6     | +13.2    | 18.3      | 28 of 30 | 18 of 20 | 36.19     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-reve    | PASS, 29       | +22.6     | +8.4     | 17.0      | 27 of 30 | 18 of 20 | 38.22     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+

Revisions A to D gave the slacks, skews, drops and power of release 2.0 (run 27) again, and the
lock check passed at every level this time, so each level counts one check more than in run 27.
Revision B's engine counts 27 caught mutants of 30, one fewer than in run 27 and as many as in run
23: its survivor 15 was not proved equivalent in this run, and the mutant check still passes at
90%. Revision E's power goals (at most 20.96 mW for the engine and 44.03 mW for the top at
1.0 GHz) passed in the goals check of both levels. The bench's throughput figures are unchanged
at every level (969.1, 967.7 and 8,098.1 bytes per kcycle).

Revision E's engine reproduced run 34 exactly: the routed database before the trim matched run
32's placement and tree logs line for line at 4 threads, the trim took out the same two delay
buffers and moved the same register, and sign-off read the same setup, hold and port skew. Its
top was built on this run's engine views, so its tree differs from run 33's, and its trim chose
its own changes (section 4).

3 Own checks
============

The own checks gave the results below. Revisions A to D gave the figures of run 27 again.

+--------------------------+------------------------+------------------------+------------------------+
| Check                    | Revisions A to C       | Revision D             | Revision E             |
+==========================+========================+========================+========================+
| Spares, engine           | 2.29%, worst 23.52 um  | 2.35%, worst 23.60 um  | 2.35%, worst 23.57 um  |
+--------------------------+------------------------+------------------------+------------------------+
| Spares, top              | 2.24%, worst 23.71 um  | 2.44%, worst 23.77 um  | 2.46%, worst 23.74 um  |
|                          | (C: 2.01% free)        |                        |                        |
+--------------------------+------------------------+------------------------+------------------------+
| SLVT share               | engine 12.0%, top 9.5% | engine 8.7%, top 0.1%  | engine 11.5%, top 1.8% |
+--------------------------+------------------------+------------------------+------------------------+
| Register skew, engine,   | 56.1 and 47.6 ps (B    | 43.6 and 28.8 ps       | 35.0 and 24.8 ps       |
| SS and FF                | and C 56.3 and 47.6)   |                        |                        |
+--------------------------+------------------------+------------------------+------------------------+
| Register skew, top, SS   | 53.0 and 43.4 ps (B    | 48.6 and 33.9 ps       | 38.4 and 22.4 ps       |
| and FF                   | and C 52.8 and 43.2)   |                        |                        |
+--------------------------+------------------------+------------------------+------------------------+
| Skip loop at SS          | 344.4 ps (B and C      | 287.3 ps (at least 0)  | 199.1 ps (at least 0)  |
|                          | 344.5)                 |                        |                        |
+--------------------------+------------------------+------------------------+------------------------+
| Flat timing              | setup +22.4 ps, hold   | setup +14.4 ps, hold   | setup +6.4 ps, hold    |
|                          | +5.1 ps at FF          | +9.4 ps at FF          | +8.4 ps at FF          |
+--------------------------+------------------------+------------------------+------------------------+
| Scan shift               | 4 and 12 chains        | 4 and 12 chains        | 4 and 12 chains        |
+--------------------------+------------------------+------------------------+------------------------+
| Hand-off views           | both levels (C: top)   | both levels            | both levels            |
+--------------------------+------------------------+------------------------+------------------------+

Revision E's register skew is checked against 50.0 ps, the port-register window at 1.000 ns, and
the other revisions' against the check's general bound of 100 ps. Revision E's lockstep comparison with revision D passed 40 runs and 4,383,468 core cycles, its
fault test caught the head slip, and the register test passed at 14 phase runs on the RTL and at
seven phases on the sign-off netlist. Revision E's abstracts matched revision D's, both written in
this run, in every item, and the fault test of that comparison passed. The four-state reset
simulation passed on revisions A, D and E.

4 Revision E's clock trims
==========================

The engine's trim measured the same figures as in run 34 and made the same changes: the last two
of the ungated branch's 12 delay buffers out (reset register from +58.0 ps to an expected
-2.6 ps about the port registers' mean), and ``class_copy_n[9]`` moved from a level-6 net to a
leaf. The routed ECO then made the same 12 SLVT swaps and no hold cell.

The top's tree differed from run 33's, because the top was built on this run's engine views. Its
trim read 562.2 to 596.5 ps at SS off the two late spare-flop buffers (605.2 and 606.6 ps), fed
``clkbuf_spare_g09_dff`` one level higher (546.9 ps expected) and left ``clkbuf_spare_g08_dff``,
which the move would not have brought nearer the mean. After that routing, three SLVT swaps
(``clkbuf_spare_g08_dff``, ``clkbuf_leaf_31_core_clk`` and ``clkbuf_3_5__f_core_clk``) took the
spread from 63.7 ps to 38.4 ps, which sign-off's parasitics then gave as well:

::

   Swap start: core_clk flops 558.9 to 622.6 ps
   Swap 1: clkbuf_spare_g08_dff to BUFx4_ASAP7_75t_SL, spread 58.3 ps
   Swap 2: clkbuf_leaf_31_core_clk to BUFx6f_ASAP7_75t_SL, spread 57.8 ps
   Swap 3: clkbuf_3_5__f_core_clk to BUFx6f_ASAP7_75t_SL, spread 38.4 ps

The top's worst setup path at SS runs inside the event merge, from ``held[1]`` (launch clock at
596.7 ps) to ``ev_data[21]`` (capture clock at 1,495.4 ps with the early derate), at +22.6 ps,
against +58.5 ps in run 33, where the worst path was ``ev_data[37]`` to its port. The engine's
worst setup path is run 32's (+6.4 ps), and the worst hold paths are +9.1 ps in the engine and
+8.4 ps at the top, both at FF.

5 Revision E repeated (run 38)
==============================

The records of run 35 kept no static drop for revision E, so both of its levels were built again
from a fresh clone of commit 2747016, with an empty ``build/`` folder and the locked limits folder
beside it, at the 4 threads of run 35 (``make engine-reve-abstract`` and ``make top-reve-final``),
and each level was judged with ``signoff run`` without ``--record``. The engine took 2 h 58 min to
its views and the top 44 min more, and the two sign-off runs ended 4 h 21 min after the start. The
drops are listed below.

::

   gusto_engine-reve  drop/VDD  0.37914 % (at most 1), 2.65 mV at u_inflate.u_code_table.u_macro
   gusto_engine-reve  drop/VSS  0.37914 % (at most 1), 2.65 mV at u_inflate.u_code_table.u_macro
   gusto_dpi-reve     drop/VDD  0.93086 % (at most 2), 6.52 mV at u_engine1 (219.828, 87.21)
   gusto_dpi-reve     drop/VSS  0.51486 % (at most 2), 3.6 mV at core_clk_engine_split

Both levels gave run 35's figures again, which are compared below.

+--------------------------------+-----------------+-----------------+-----------------+-----------------+
| Figure                         | Engine, run 35  | Engine, run 38  | Top, run 35     | Top, run 38     |
+================================+=================+=================+=================+=================+
| Setup at SS (ps, estimate)     | +6.4            | +6.4            | +22.6           | +22.6           |
+--------------------------------+-----------------+-----------------+-----------------+-----------------+
| Hold at FF (ps, estimate)      | +9.1            | +9.1            | +8.4            | +8.4            |
+--------------------------------+-----------------+-----------------+-----------------+-----------------+
| Port skew at SS (ps)           | 15.4            | 15.4            | 17.0            | 17.0            |
+--------------------------------+-----------------+-----------------+-----------------+-----------------+
| Power (mW, estimate)           | 18.07           | 18.07           | 38.22           | 38.22           |
+--------------------------------+-----------------+-----------------+-----------------+-----------------+
| Static drop, worse rail        | not kept        | 0.38%           | not kept        | 0.93%           |
+--------------------------------+-----------------+-----------------+-----------------+-----------------+
| Mutants caught                 | 27 of 30        | 26 of 30        | 27 of 30        | 27 of 30        |
+--------------------------------+-----------------+-----------------+-----------------+-----------------+

The engine's mutant check passed at 86.7% (at least 85%), with 4 mutants proved equivalent and 1
set aside, one caught mutant fewer than in run 35. The engine failed two checks and the top three,
none of which judges the layout, so neither verdict is a sign-off. Lock failed at both levels,
because the locked folder now holds later copies of ``tb/gusto_ahb_master.sv`` and
``tb/gusto_event_checker.sv`` than the commit. Record failed at both levels, because the commit's
``runs/signoff.csv`` has no rows for revision E, since run 35 wrote them and they were committed
afterwards. The top's levels check failed because the engine's verdict that it reads is FAIL.
Every other check passed at both levels (27 each). The own checks, the hand-off views and the
other revisions were not run again.

6 Not run or open
=================

* ``make ci`` is not part of ``make signoff``. It was run through ``.ci/run`` on a clean clone of
  87b1e29 with an empty home folder while this run was building (26 steps passed, none failed,
  25 min 51 s, slowed by the release run beside it at lower priority). Commit 87b1e29 changes only
  documents after 2747016.
* ``make formal`` and ``make formal-reve`` are not part of ``make signoff`` and were not run again
  for this release. Their last runs are in the run records of revisions D and E.
* The survivors and weaknesses listed in the README stay open.
