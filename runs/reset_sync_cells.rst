=====================================================================
Run record: run 39 and the reset synchronizer cells
=====================================================================

1 Run
=====

Run 39 is one ``make signoff`` on a fresh clone of commit 963d6fe with an empty ``build/`` and the
locked limits beside it, started at 12:15 at the default thread counts (8 for revisions A to C, 4
for revisions D and E). The commit removes the reset synchronizer's pin path at every revision
and makes the AHB slave complete exactly the first ERROR cycle that its port shows. A CI dry run
of the same commit ran beside the run's first 34 minutes.

2 Engine gate-level check
=========================

Revision A's engine passed 26 of 27 checks and failed gatesim in every test from two of the
three random starts and from all ones, on the synthesized and on the final netlist:

::

   BENCH FAIL: ahb: slave in reset drives hreadyout=1 hresp=1, expected 1 and OKAY (time 3.701 ns, fabric edge 0)
   BENCH FAIL: events: ev_valid high while core_rst_n is asserted (time 1.667 ns, core edge 0, cycle 1)
   BENCH FAIL: events: s_axis_tready high at core edge 0 (reset asserted=1) (time 1.667 ns, core edge 0, cycle 1)

The engine's gate-level runs simulate its netlist inside the top's RTL. The sign-off models clear
a netlist flop with an asynchronous clear at time zero, but the top's synchronizers were
behavioural RTL there, whose clear acts only on a falling edge. Under a reset held from power-up
they cleared at the first clock edge, the port flops ran from their random state at that edge,
and the locked bench judged the result at the second edge. The top's own gate-level runs, where
the synchronizers are netlist flops, passed.

3 Fix
=====

Each synchronizer stage is now a ``DFFASRHQNx1`` cell instantiated in the ``gusto_reset_sync``
wrapper (commit eec8d52), the cell that synthesis had already chosen for it. The sign-off models
of kit cells in RTL clear it at time zero, as its netlist models do. The crossing entries name the
cells, and an own model of the cell in ``tb/models`` serves Icarus, Verilator and the formal
proofs. The netlist keeps its structure: two cells and two inverters in each of the four
synchronizers.

+----------------------------------------------+------------------------------+----------------+
| Check                                        | Commit 963d6fe               | Commit eec8d52 |
+==============================================+==============================+================+
| Engine gatesim on run 39's engine netlists   | fails 24 of 24 runs from     | 24 of 24 items |
|                                              | seed1, seed3 and all ones    | pass           |
+----------------------------------------------+------------------------------+----------------+
| Top gatesim on its synthesized netlist       | (not run alone)              | 12 of 12 pass  |
+----------------------------------------------+------------------------------+----------------+
| make xsim, xsim-fault-test, xsim-edges       | pass                         | pass           |
+----------------------------------------------+------------------------------+----------------+
| make lockstep                                | 40 runs pass                 | 40 runs pass   |
+----------------------------------------------+------------------------------+----------------+
| Proof of revision E's mutant 102, fault twin | (not run)                    | pass, fails    |
+----------------------------------------------+------------------------------+----------------+
| Top crossings and gatesim on a top routed at | (see section 4)              | 8 of 8 and 24  |
| 4 threads on run 39's engine views           |                              | of 24 pass     |
+----------------------------------------------+------------------------------+----------------+

The routed top in the last row was built from commit eec8d52 with ``make top-final THREADS=4``
in a work tree holding run 39's engine views, to check the crossing entries' new cell names and
the cells' models on a final netlist. It is not the layout that ``make signoff`` builds at 8
threads, and no other check was run on it.

4 Verdicts of run 39
====================

The tops of run 39 carry the behavioural synchronizers, whose netlist is that of commit eec8d52
apart from the cell names. Revision A's top passed every check but levels, which reads the
engine's FAIL. Its crossing check passed 8 of 8 items, so the raw reset no longer reaches flops
outside the synchronizer chains, and its gate-level check passed 24 of 24 items, so the final
netlist with the four handshake port registers outside the scan chains passes test=both_resets in
shift mode. The verdicts reached by the time the session ended the run are listed below (setup at
SS, hold at the worse of SS, TT and FF, port skew at SS, power on the workload at TT).

+-------------------+----------------------------+---------+--------+-----------+----------+---------+
| Level             | Verdict                    | Setup   | Hold   | Port skew | Power    | IR drop |
|                   |                            | (ps)    | (ps)   | (ps)      | (mW)     |         |
+===================+============================+=========+========+===========+==========+=========+
| gusto_engine      | FAIL: gatesim; 26 checks   | +28.5   | +4.0   | 40.0      | 21.20    | 0.37%   |
|                   | pass                       |         |        |           |          |         |
+-------------------+----------------------------+---------+--------+-----------+----------+---------+
| gusto_dpi         | FAIL: levels; 28 checks    | +79.0   | +9.0   | 33.8      | 44.53    | 1.09%   |
|                   | pass                       |         |        |           |          |         |
+-------------------+----------------------------+---------+--------+-----------+----------+---------+
| gusto_engine-revb | FAIL: gatesim; 27 checks   | +28.5   | +3.8   | 40.3      | 21.20    | 0.37%   |
|                   | pass                       |         |        |           |          |         |
+-------------------+----------------------------+---------+--------+-----------+----------+---------+
| gusto_engine-revd | FAIL: gatesim; 27 checks   | +24.2   | +6.8   | 43.6      | 17.20    | 0.36%   |
|                   | pass                       |         |        |           |          |         |
+-------------------+----------------------------+---------+--------+-----------+----------+---------+
| gusto_dpi-revb    | FAIL: levels; 29 checks    | +78.6   | +9.2   | 34.0      | 44.53    | 1.09%   |
|                   | pass                       |         |        |           |          |         |
+-------------------+----------------------------+---------+--------+-----------+----------+---------+
| gusto_dpi-revc    | FAIL: levels; 29 checks    | +77.3   | +9.6   | 34.6      | 44.53    | 1.09%   |
|                   | pass                       |         |        |           |          |         |
+-------------------+----------------------------+---------+--------+-----------+----------+---------+

Revisions B and D failed all 24 items of the engine's gate-level check with the same lines. The
mutant checks caught 27 of 30 and 18 of 20 in control logic at revision A's engine, 27 and 17 at
revision B's, 28 and 17 at revision D's, 27 of 30 and 19 of 20 at revision A's top, and 27 and 18 at
the tops of revisions B and C. The tops of revisions B and C passed crossings and gatesim as
revision A's did, and failed only levels, which reads revision B's engine. Revision A's own checks
passed (spares, layout, skip loop, scan shift, flat timing, both levels' hand-off views with the
read of every hand-off SDC, and the keep-out and skip-loop fault tests). The change stages of
revisions B and C routed their tops in their first session, with no stop on a pin without access
point.

5 Not run or open
=================

No level of commit eec8d52 has been through ``make signoff``, so none is signed off. The session
ended run 39 before revision E's levels were built, before revision D's top was judged and before
the own checks of revisions B to E ran. The static drop of the repaired design and the hand-off
views of revisions C and E wait for the release run.

In run 39, revision E's engine started at 15:59, after revision D's engine flow, and would have
ended its levels some eight hours after the start. ``make signoff`` now starts it after revision
A's engine flow and revision B's engine change (15:07 in run 39). That schedule has not been run
yet.
