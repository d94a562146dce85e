================================
Run record: release 2.0 (run 27)
================================

1 Run
=====

Release 2.0 adds revision D, the low-power all-layer stepping of revision C, beside revisions A, B
and C of release 1.1. Run 27 is one ``make signoff`` on a fresh clone of commit 1edb121, with an
empty ``build/`` folder, at 8 threads for revisions A to C and 4 threads for revision D, which was
built beside them. It built the engine and top of revision A from the RTL, the change stages of
revisions B and C on the routed databases, and both levels of revision D from ``rtl/revd/``. It then
ran the sign-off command with ``--release`` at all seven levels, the own checks of every revision,
the hand-off views, the drop-in comparison and the layer comparisons. The run took 2 h 40 min and
ended with the line below.

::

   signoff_all: every revision and level and every own check passed

Commits after 1edb121 change only documents, run records and the own check
``make table-gate-fault``, which ``make signoff`` does not run.

2 Sign-off
==========

The verdicts and main figures of the seven levels are listed below. Every level ran with
``--release``, so the record check compared its figures with its row in ``runs/signoff.csv``.
Revision D's rows were written in runs 25 and 26 from the working build at 7 threads, and the
release run at 4 threads gave the same slacks, power and areas to the last digit.

+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| Level             | Verdict,       | Setup SS  | Hold     | Port skew | Mutants  | Control  | Power     |
|                   | checks passed  | (ps)      | (ps)     | (ps)      |          | mutants  | (mW)      |
+===================+================+===========+==========+===========+==========+==========+===========+
| gusto_engine      | PASS, 27       | +22.4     | +5.1     | 38.0      | 27 of 30 | 18 of 20 | 20.96     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_engine-revb | PASS, 28       | +22.4     | +4.6     | 38.3      | 28 of 30 | 17 of 20 | 20.96     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_engine-revd | PASS, 28       | +14.4     | +3.4     | 28.8      | 29 of 30 | 17 of 20 | 17.16     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi         | PASS, 29       | +40.6     | +3.7     | 29.8      | 27 of 30 | 19 of 20 | 44.03     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-revb    | PASS, 30       | +41.0     | +3.6     | 29.7      | 27 of 30 | 18 of 20 | 44.03     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-revc    | PASS, 30       | +40.8     | +3.6     | 29.7      | 27 of 30 | 18 of 20 | 44.03     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+
| gusto_dpi-revd    | PASS, 29       | +36.6     | +13.2    | 18.3      | 28 of 30 | 18 of 20 | 36.19     |
+-------------------+----------------+-----------+----------+-----------+----------+----------+-----------+

Revision D's power goals (at most 18.0 mW for the engine and 38.1 mW for the top) passed in the
goals check of both levels. Revisions A, B and C gave the slacks, skews, drops and power of release
1.1 (run 23) again. Revision B's engine counts one mutant more than in run 23, because the mutant
check proved survivor 15 equivalent in this run, as the own proof of ``make formal`` does. The
bench's throughput figures are unchanged at every level (969.1, 967.7 and 8,098.1 bytes per
kcycle). The static drop is 0.37% in revisions A to C of the engine and 0.36% in revision D, and
1.08% at the tops of revisions A to C and 0.88% in revision D.

The clone had no locked limits folder beside it, so the lock check of every level had nothing to
compare and was not applicable in these seven runs. ``signoff lock`` and ``signoff run --only
lock`` at each of the seven levels were run on the same clone afterwards with the locked folder in
place, and all passed (80 locked files, none missing or changed, no pending row).

3 Own checks
============

The own checks gave the results below.

+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Check                    | Revision A             | Revision B             | Revision C             | Revision D             |
+==========================+========================+========================+========================+========================+
| Spares, engine           | 2.29%, worst 23.52 um  | as revision A          | as revision B          | 2.35%, worst 23.60 um  |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Spares, top              | 2.24%, worst 23.71 um  | as revision A          | 2.01% free, worst      | 2.44%, worst 23.77 um  |
|                          |                        |                        | 23.71 um               |                        |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| SLVT share               | engine 12.0%, top 9.5% | the same               | the same               | engine 8.7%, top 0.1%  |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Register skew, engine,   | 56.1 and 47.6 ps       | 56.3 and 47.6 ps       | as revision B          | 43.6 and 28.8 ps       |
| SS and FF                |                        |                        |                        |                        |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Register skew, top, SS   | 53.0 and 43.4 ps       | 52.8 and 43.2 ps       | 52.8 and 43.2 ps       | 48.6 and 33.9 ps       |
| and FF                   |                        |                        |                        |                        |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Skip loop at SS          | 344.4 ps (at least     | 344.5 ps (at least 0)  | 344.5 ps (revision B's | 287.3 ps (at least 0)  |
|                          | 150)                   |                        | engine)                |                        |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Flat timing              | setup +22.4 ps, hold   | the same               | the same               | setup +14.4 ps, hold   |
|                          | +5.1 ps at FF          |                        |                        | +9.4 ps at FF          |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Scan shift               | 4 and 12 chains        | the same               | the same               | the same               |
+--------------------------+------------------------+------------------------+------------------------+------------------------+
| Hand-off views           | both levels            | both levels            | top                    | both levels            |
+--------------------------+------------------------+------------------------+------------------------+------------------------+

The drop-in comparison matched revision D's abstracts with revision C's top and revision B's
engine, both written in this run, in every item, and its fault test passed. The layer comparisons
of the top GDS (revision B against A, C against A and C against B) each found 11 of 44 layers
different, M1 to M6 and V1 to V5, and nothing below M1. The fault tests of the skip loop check, the
keep-out check of the hand-off abstracts and the layer comparison passed, and so did the four-state
reset simulation of revisions A and D.

4 Not run or open
=================

* ``make ci`` is not part of ``make signoff``. It was run through ``.ci/run`` on a clean clone of
  63d65a0 with an empty home folder before the release run (18 steps passed, none failed, 11 min
  27 s). Commit 1edb121 adds only the ``make revd`` target to it. After the release, the same dry
  run on commit 33c9b01, which adds ``make table-gate-fault`` to CI, passed 19 steps with none
  failed in 11 min 6 s.
* ``make formal`` is not part of ``make signoff``. It was run on the working checkout of 1edb121
  beside the release run: all eleven proofs held, and each fault twin failed (5 min).
* ``make table-gate-fault`` came after the release commit. It runs the locked bench on revision D
  and on a copy whose automaton table is gated on writes, steps and restarts, and passed in 83 s
  (test=registers fails on the gated copy, design review R38).
* The survivors and weaknesses listed in the README stay open.
