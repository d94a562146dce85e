================================
Run record: release 1.1 (run 23)
================================

1 Run
=====

Release 1.1 adds revision C, the top with change 3, beside revisions A and B of release 1.0. Run 23
is one ``make signoff`` on a fresh clone of commit ef01815, with an empty ``build/`` folder and an
empty home folder, at 8 threads. It built the engine and the top of revision A from the RTL, the
change stages of revision B on the routed revision A databases, and change 3's stage on the routed
revision B top. It then ran the sign-off command with ``--release`` at all five levels, the own
checks of every revision, the hand-off views and the layer comparisons. The run took 2 h 55 min
and ended with the line below.

::

   signoff_all: every revision and level and every own check passed

Commits after ef01815 change only documents and run records.

2 Sign-off
==========

The verdicts and main figures of the five levels are listed below. Every level ran with
``--release``, so the record check compared its figures with its row in ``runs/signoff.csv``.
Revision C's row was written by run 22 from the working build.

+-------------------+-------------------------+-----------+----------+-----------+------------+---------------+
| Level             | Verdict                 | Setup SS  | Hold FF  | Port skew | Mutants    | Control       |
|                   |                         | (ps)      | (ps)     | (ps)      |            | mutants       |
+===================+=========================+===========+==========+===========+============+===============+
| gusto_engine      | SIGNOFF PASS, 28 passed | +22.4     | +5.1     | 38.0      | 27 of 30   | 18 of 20      |
+-------------------+-------------------------+-----------+----------+-----------+------------+---------------+
| gusto_engine-revb | SIGNOFF PASS, 29 passed | +22.4     | +4.6     | 38.3      | 27 of 30   | 17 of 20      |
+-------------------+-------------------------+-----------+----------+-----------+------------+---------------+
| gusto_dpi         | SIGNOFF PASS, 30 passed | +40.6     | +3.7     | 29.8      | 27 of 30   | 19 of 20      |
+-------------------+-------------------------+-----------+----------+-----------+------------+---------------+
| gusto_dpi-revb    | SIGNOFF PASS, 31 passed | +41.0     | +3.6     | 29.7      | 27 of 30   | 18 of 20      |
+-------------------+-------------------------+-----------+----------+-----------+------------+---------------+
| gusto_dpi-revc    | SIGNOFF PASS, 31 passed | +40.8     | +3.6     | 29.7      | 27 of 30   | 18 of 20      |
+-------------------+-------------------------+-----------+----------+-----------+------------+---------------+

Revisions A and B gave the slacks, skews and drops of release 1.0 (run 21) again. The bench has
twelve runs since release 1.0, and its throughput figures are unchanged (969.1, 967.7 and 8,098.1
bytes per kcycle). The static drop is 0.37% in the engine and 1.08% at the top in every revision.
Revision C's frozen check against revision A's routed top found 0 changes in 6 items, and its
equivalence and RTL checks passed against the synthesis of the RTL with all three patches (4,936
cells). Its gate-level runs, busy_status in revision C mode included, passed on the synthesised
and the final netlist.

3 Own checks
============

The own checks gave the results below.

+----------------------------+----------------------------+----------------------------+----------------------------+
| Check                      | Revision A                 | Revision B                 | Revision C                 |
+============================+============================+============================+============================+
| Spares, engine             | 2.29%, worst 23.52 um      | as revision A              | as revision B              |
+----------------------------+----------------------------+----------------------------+----------------------------+
| Spares, top                | 2.24%, worst 23.71 um      | as revision A              | 19 used, 2.01% free, worst |
|                            |                            |                            | 23.71 um                   |
+----------------------------+----------------------------+----------------------------+----------------------------+
| Register skew at SS, top   | 53.0 ps                    | 52.8 ps                    | 52.8 ps                    |
| core_clk                   |                            |                            |                            |
+----------------------------+----------------------------+----------------------------+----------------------------+
| SLVT share                 | engine 12.0%, top 9.5%     | the same                   | the same                   |
+----------------------------+----------------------------+----------------------------+----------------------------+
| Skip loop at SS            | 344.4 ps (at least 150)    | 344.5 ps (at least 0)      | 344.5 ps (revision B's     |
|                            |                            |                            | engine)                    |
+----------------------------+----------------------------+----------------------------+----------------------------+
| Flat timing                | setup +22.4 ps, hold +5.1  | the same                   | the same                   |
|                            | ps at FF                   |                            |                            |
+----------------------------+----------------------------+----------------------------+----------------------------+
| Scan shift                 | 4 and 12 chains            | the same                   | the same                   |
+----------------------------+----------------------------+----------------------------+----------------------------+
| Hand-off views             | both levels                | both levels                | top                        |
+----------------------------+----------------------------+----------------------------+----------------------------+

The layer comparisons of the top GDS (revision B against A, C against A, and C against B) each
found 11 of 44 layers different, M1 to M6 and V1 to V5, and nothing below M1. The fault tests of
the skip loop check, the keep-out check of the hand-off abstracts and the layer comparison passed,
and so did the four-state reset simulation.

4 Not run or open
=================

* ``make ci`` is not part of ``make signoff``. It was run through ``.ci/run`` on a clean clone of
  ef01815 with an empty home folder (12 steps passed, none failed, 14 min with the sign-off run
  beside it).
* ``make formal`` is not part of ``make signoff``. It was run after run 23 on the same proofs:
  all six held, and each fault twin failed.
* The survivors and weaknesses listed in the README stay open.
