==========================================
Run record: release 1.0 (runs 20 and 21)
==========================================

1 Runs
======

Both runs are one ``make signoff`` (``THREADS=8``) on a clone of the repository, beside a copy of
the locked limits where the sign-off command looks for them. The command builds revision A of
both levels from the RTL to GDS, runs revision B's change stages on the routed revision A
databases, and judges all four with the sign-off command and the own checks. Each level with a
row in ``runs/signoff.csv`` and nothing in ``signoff/pending`` is run with ``--release``, which
runs every check and compares the main figures with that row. All four levels had a row and
nothing pending in both runs.

The clone was made at commit 25d668b, and ``make engine-abstract`` was started there at once,
because the engine's flow takes about an hour (67 min at 8 threads). The clone was then moved
forward to commit 2ac241a for run 20, and to commit 0f6d11a for run 21. None of the commits
between 25d668b and 0f6d11a changes an input of either level's flow: they change the sign-off
script, the skip loop check, the testbench, the own proofs and the records. In both runs the
first step therefore found the engine routed, merged its GDS again and wrote its views (93 and
100 s). Every other step ran in full.

2 Run 20
========

Run 20 (commit 2ac241a) gave SIGNOFF PASS at three levels and SIGNOFF FAIL at the revision B top:

::

   SIGNOFF PASS gusto_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS gusto_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS gusto_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 1380 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL gusto_dpi-revb (not signed off): 30 passed; failed: mutants; not applicable: antenna, rebuilt, faults

The revision B top's survivors were mutants 1, 4, 5, 20 and 23. Run 19 had caught 26 of the same
30, because its mutant check read the working tree's testbench, which already held the register
test committed afterwards as 5b669dd. That test catches mutant 20 (a register access started
twice) by sweeping CLASS_MAP writes across the drain of the last busy engine. Mutant 5 survives in
revision B mode only: revision A's copy tests catch it.

Every own check passed, and the layer comparison was clean. The script still reported every level
as failed, because it compared the whole verdict line with ``SIGNOFF PASS``, while the line goes on
with the level's name and counts. Commit 0f6d11a reads the verdict by its prefix.

3 Run 21
========

Run 21 (commit 0f6d11a, release 1.0) holds the register test and the fixed script. Its steps are
listed below, from ``build/signoff_all/``.

+------------------------------------------------------+----------+----------------------------------------------------+
| Step                                                 | Seconds  | Result                                             |
+======================================================+==========+====================================================+
| engine_flow                                          | 100      | engine views written again; the routed engine was  |
|                                                      |          | up to date                                         |
+------------------------------------------------------+----------+----------------------------------------------------+
| engine_revb                                          | 1        | up to date                                         |
+------------------------------------------------------+----------+----------------------------------------------------+
| top_flow                                             | 1,175    | top from synthesis to GDS                          |
+------------------------------------------------------+----------+----------------------------------------------------+
| signoff_engine                                       | 1,718    | SIGNOFF PASS, --release                            |
+------------------------------------------------------+----------+----------------------------------------------------+
| signoff_engine_revb                                  | 1,782    | SIGNOFF PASS, --release                            |
+------------------------------------------------------+----------+----------------------------------------------------+
| top_revb                                             | 514      | change 2's stage and the revision B top's GDS      |
+------------------------------------------------------+----------+----------------------------------------------------+
| signoff_top                                          | 1,145    | SIGNOFF PASS, --release                            |
+------------------------------------------------------+----------+----------------------------------------------------+
| signoff_top_revb                                     | 1,157    | SIGNOFF PASS, --release                            |
+------------------------------------------------------+----------+----------------------------------------------------+
| spares, layout, skip_loop, scan_sim, flat_timing (A) | 324      | pass                                               |
+------------------------------------------------------+----------+----------------------------------------------------+
| spares, layout, skip_loop, scan_sim, flat_timing (B) | 332      | pass                                               |
+------------------------------------------------------+----------+----------------------------------------------------+
| handoff, four levels                                 | 197      | every view written, keep-out holes checked         |
+------------------------------------------------------+----------+----------------------------------------------------+
| handoff_keepout_test, skip_loop_test                 | 57       | pass                                               |
+------------------------------------------------------+----------+----------------------------------------------------+
| layer_compare, layer_compare_test                    | 209      | pass                                               |
+------------------------------------------------------+----------+----------------------------------------------------+
| xsim                                                 | 1        | pass                                               |
+------------------------------------------------------+----------+----------------------------------------------------+

The whole run took 69 min 55 s. The sign-off command's verdicts were as follows.

::

   SIGNOFF PASS gusto_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS gusto_engine-revb: 29 passed; not applicable: antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS gusto_dpi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS gusto_dpi-revb: 31 passed; not applicable: antenna, rebuilt, faults
   signoff_all: both revisions of both levels and every own check passed

Its main figures are listed below. The timing, area and power figures equal those of runs 17, 18
and 19, and the record check passed at every level. The top's mutant figure in revision A rose from
26 to 27 of 30 with the register test.

+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Figure                      | gusto_engine, A    | gusto_dpi, A       | gusto_engine, B    | gusto_dpi, B       |
+=============================+====================+====================+====================+====================+
| Setup slack at SS           | +22.4 ps           | +40.6 ps           | +22.4 ps           | +41.0 ps           |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Hold slack                  | +5.1 ps            | +3.7 ps            | +4.6 ps            | +3.6 ps            |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Port skew at SS, core_clk   | 38.0 ps            | 29.8 ps            | 38.3 ps            | 29.7 ps            |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Drop, VDD                   | 0.36%              | 1.08%              | 0.36%              | 1.08%              |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Mutants caught              | 26 of 30, 16 of 20 | 27 of 30, 19 of 20 | 26 of 30, 16 of 20 | 26 of 30, 17 of 20 |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Lines and branches covered  | 98.5%, 97.5%       | 98.7%, 97.8%       | 98.5%, 98.2%       | 98.5%, 98.3%       |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Die area                    | 24,543 um2         | 57,176 um2         | 24,543 um2         | 57,176 um2         |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+
| Frozen items changed        |                    |                    | 0 of 6             | 0 of 6             |
+-----------------------------+--------------------+--------------------+--------------------+--------------------+

The worst setup path at SS and the worst hold path at FF of each level, with their clock
arrivals at launch and capture, are quoted in the run record of both levels on the 52% outline,
section 3, and in the run record of the respin provisions, sections 6 and 8. They are cut from the
sign-off reports of runs 17 to 19. Run 21's setup and hold reports of the functional mode at SS and
FF were compared with those files at all four levels and are byte for byte the same, so the
excerpts are run 21's paths as well.

The own checks gave the results below on both revisions.

+----------------------------------------------+----------------------------------------------+--------------------------+
| Check                                        | Revision A                                   | Revision B               |
+==============================================+==============================================+==========================+
| Spares, engine and top                       | 2.29% and 2.24%, worst 23.52 and 23.71 um    | the same                 |
+----------------------------------------------+----------------------------------------------+--------------------------+
| Register skew at SS, engine and top          | 56.1 and 53.0 ps                             | 56.3 and 52.8 ps         |
+----------------------------------------------+----------------------------------------------+--------------------------+
| SLVT share, engine and top                   | 12.0% and 9.5%                               | the same                 |
+----------------------------------------------+----------------------------------------------+--------------------------+
| Skip loop at SS                              | 344.4 ps (at least 150)                      | 344.5 ps (at least 0)    |
+----------------------------------------------+----------------------------------------------+--------------------------+
| Flat timing, setup at SS, hold at SS and FF  | +22.4, +26.7 and +5.1 ps                     | the same                 |
+----------------------------------------------+----------------------------------------------+--------------------------+
| Scan shift                                   | engine 4 chains, top 12 chains               | the same                 |
+----------------------------------------------+----------------------------------------------+--------------------------+
| Layer comparison                             | 11 of 44 layers differ, all on M1 and above  |                          |
+----------------------------------------------+----------------------------------------------+--------------------------+
| Four-state reset simulation                  | XSIM PASS (RTL)                              |                          |
+----------------------------------------------+----------------------------------------------+--------------------------+

4 Unchecked or open
===================

* The top's mutant check caught 26 of 30 in revision B, exactly the bar. Mutant 23 has neither a
  test nor a proof, and mutant 5 had no revision B test. Commit df98618, after the release, adds
  copies that show mutant 5 in revision B mode; ``signoff run signoff/gusto_dpi_revb.toml --only
  mutants`` then caught 27 of 30 (17 of 20 in control). No full sign-off run was made on it.
* ``make ci`` is not part of ``make signoff``. It was run on its own on a clean clone of commit
  5b669dd, whose testbench equals that of 0f6d11a (11 steps passed, none failed, 14 min 22 s).
