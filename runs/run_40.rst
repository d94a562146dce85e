=====================================================================
Run record: run 40 and change 3 on the repaired top
=====================================================================

1 Run
=====

Run 40 is one ``make signoff`` on a fresh clone of commit 639b580 with an empty ``build/`` and the
locked limits beside it, started at 22:41 and ended at 02:21 (3 h 40 min). ``runs/signoff.csv`` held
its header only, so every level was run with ``--record``. The commit changes only the schedule of
``make signoff``: the engines of revisions A, D and E start together at 8 threads, each detailed
route first takes a slot (``scripts/route_slot.sh``, two for engines and one for tops), each
revision's own checks follow its own sign-off runs, and the RTL simulations run at low priority
beside the flows. The RTL, flow settings and checks are those of commit eec8d52, apart from the
thread count of revisions D and E (8, where it was 4).

The run's main steps ended as follows (end times):

+--------------------------------------+-------+----------------------------------------------+
| Step                                 | End   | Note                                         |
+======================================+=======+==============================================+
| RTL simulations, lockstep comparison | 22:49 | every step passed                            |
+--------------------------------------+-------+----------------------------------------------+
| Revision A engine flow               | 23:37 | 56 min, route slot 23:01 to 23:31            |
+--------------------------------------+-------+----------------------------------------------+
| Revision D engine flow               | 23:56 | 1 h 16 min, route slot 22:59 to 23:49        |
+--------------------------------------+-------+----------------------------------------------+
| Revision B engine change stage       | 00:37 | waited for a route slot 23:40 to 23:49       |
+--------------------------------------+-------+----------------------------------------------+
| Revision E engine flow               | 00:52 | 2 h 11 min, waited 23:01 to 23:31 for a slot |
+--------------------------------------+-------+----------------------------------------------+
| Revision B top change stage          | 01:31 | started 01:15, after revision B's engine     |
|                                      |       | sign-off                                     |
+--------------------------------------+-------+----------------------------------------------+
| Revision C top change stage          | 01:31 | stopped after 27 s (section 4)               |
+--------------------------------------+-------+----------------------------------------------+
| Revision E top sign-off              | 02:00 | last level judged                            |
+--------------------------------------+-------+----------------------------------------------+
| Own checks of revisions B and E      | 02:21 | every step passed                            |
+--------------------------------------+-------+----------------------------------------------+

Two engine routes, two sign-off runs and the tops' flows left 8 GB of the machine's 47 GB free at
23:48, and the machine had no swap, so a 24 GB swap file was added outside the project then. From
23:58 to 00:20 memory was full (45 to 46 GB in use, none available at 00:00), and at least 5 GB of
swap was in use at 00:13. No process was stopped or killed.

2 Sign-off
==========

Eight of the nine levels gave SIGNOFF PASS. Revision C's top was not built, because change 3's stage
stopped (section 4), so ``gusto_dpi-revc`` was not judged. The figures are setup at SS, hold at the
worse of SS, TT and FF, the port registers' spread about their mean clock arrival at SS, power on
the workload at TT and the static drop at the bump sites. Setup, hold, power and drop rest on the
SRAM macros' typical-only views, so they are estimates.

+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| Level             | Verdict, checks passed | Setup SS (ps) | Hold (ps) | Port skew (ps) | Mutants  | Control mutants | Power (mW) | Static IR drop |
+===================+========================+===============+===========+================+==========+=================+============+================+
| gusto_engine      | PASS, 27               | +28.5         | +4.0      | 40.0           | 27 of 30 | 18 of 20        | 21.20      | 0.37%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_engine-revb | PASS, 28               | +28.5         | +3.8      | 40.3           | 27 of 30 | 17 of 20        | 21.20      | 0.37%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_engine-revd | PASS, 28               | +24.2         | +6.8      | 43.6           | 28 of 30 | 17 of 20        | 17.20      | 0.36%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_engine-reve | PASS, 28               | +11.6         | +6.0      | 18.9           | 26 of 30 | 18 of 20        | 18.08      | 0.38%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_dpi         | PASS, 29               | +60.7         | +4.8      | 29.1           | 27 of 30 | 19 of 20        | 44.56      | 1.09%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_dpi-revb    | PASS, 30               | +60.7         | +4.7      | 29.1           | 27 of 30 | 18 of 20        | 44.56      | 1.09%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_dpi-revc    | not built              |               |           |                |          |                 |            |                |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_dpi-revd    | PASS, 29               | +36.2         | +4.8      | 24.9           | 28 of 30 | 18 of 20        | 36.28      | 0.89%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+
| gusto_dpi-reve    | PASS, 29               | +48.2         | +8.5      | 17.0           | 26 of 30 | 18 of 20        | 38.25      | 0.93%          |
+-------------------+------------------------+---------------+-----------+----------------+----------+-----------------+------------+----------------+

Revision E runs the core clock at 1.000 ns, the others at 1.111 ns. The engines of revisions A, B
and D gave run 39's figures again to the last digit, now with the gate-level check passing, and
revision D's engine was built at 8 threads where run 39 built it at 4. Revision E's engine read
+11.6 ps of setup at SS, as its trial beside run 37 did, after the routed clock trim took out the
same two delay buffers (+55.1 ps about the mean of 1,011 port registers before). The tops of
revisions A and B now read +60.7 ps of setup (+79.0 ps in run 39, before the synchronizer stages
became kit cells). The engine of revisions A to C draws 0.24 mW more than in release 3.0 (21.20
against 20.96 mW), most of it in the 179 flops of the longer event queue. Revision D's engine meets
its power goal of at most 18.0 mW with 17.20 mW and its top the goal of at most 38.1 mW with 36.28
mW, and revision E's levels meet theirs (18.08 against at most 20.96 mW, 38.25 against at most 44.03
mW). The bench gave 979.8, 986.9 and 8,090.2 bytes per kcycle on the literal, short-copy and skipped
runs at every level. The crossing check passed 8 of 8 items at every top, and every gate-level check
passed 24 of 24.

3 Own checks
============

Every own check of revisions A, B, D and E passed, as did the lockstep comparison of revision E with
revision D (40 runs, 4,331,904 core cycles), its fault test and the register test at seven fabric
phases on the RTL and on revision E's sign-off netlist, the four-state reset simulation at revisions
A, D and E, ``make xsim-edges`` at every revision, revision E's drop-in comparison with revision D
at both levels, the layer comparison of revision B's top against revision A's (11 of 44 layers
differ, all on M1 and above) and every fault test that ran. The checks of revision C and the two
that read its views (revision D's drop-in comparison with revision C's top and the layer comparison
of revision C) failed for want of its top.

+---------------------------+---------------------------+---------------------------+---------------------------+
| Check                     | Revisions A and B         | Revision D                | Revision E                |
+===========================+===========================+===========================+===========================+
| Spares, engine            | 2.28%, worst 24.05 um     | 2.36%, worst 23.80 um     | 2.35%, worst 23.93 um     |
+---------------------------+---------------------------+---------------------------+---------------------------+
| Spares, top               | 2.17%, worst 23.88 um     | 2.42%, worst 23.95 um     | 2.39%, worst 24.09 um     |
+---------------------------+---------------------------+---------------------------+---------------------------+
| Skip loop, worst slack    | 259.3 ps (at least 150 ps | 152.2 ps (at least 150    | 97.6 ps at 1.000 ns (at   |
|                           | at A, 0 at B)             | ps)                       | least 0)                  |
+---------------------------+---------------------------+---------------------------+---------------------------+
| Scan shift                | 4 and 12 chains, 1,824    | 4 and 12 chains, 1,824    | 4 and 12 chains, 1,918    |
|                           | cycles                    | cycles                    | cycles                    |
+---------------------------+---------------------------+---------------------------+---------------------------+
| Flat timing, layout,      | pass                      | pass                      | pass                      |
| hand-off views and their  |                           |                           |                           |
| SDC reads                 |                           |                           |                           |
+---------------------------+---------------------------+---------------------------+---------------------------+

Revision D's skip loop keeps 2.2 ps above the 150 ps that the own check holds it to (the
specification asks for at least 0 in revision D), where release 3.0's layout kept 287.3 ps.

4 Change 3 on the repaired top
==============================

Change 3 corrects erratum 1 in revision C by rewiring spare gates of the top's band on the routed
revision B top (Run record: change 3, run 22). Its stage stopped after 27 s:

::

   Error: change3.tcl, 168 expected one holding flop behind u_engine0/ev_data[61], found 0

The stage finds the merge's holding flop of each event type bit by going forward from the engine's
``ev_data`` pin, and it allowed repeaters and one gate in front of the flop. In the top synthesized
with the kit-cell synchronizers, the select in front of the flops of bit 61 of both engines is a
NOR2, an AO21 and an inverter. The search now goes forward one gate level at a time and takes the
holding flops at the first level that reaches any, with exactly one required there.

The mapping then met a second limit. Placement now puts both engines' holding flops between x = 159
and 211 um, while engine 0's busy net reaches the band only at x = 50 um, so engine 0's busy gate
joined pins 82.2 um away and engine 1's status gate 82.6 um, beyond the stage's guard of 50 um (48.1
um at most on the tops of release 3.0). With the guard lifted in the copy to list every reach, the
stage routed and the sign-off run of the trial failed one check: setup at SS, -10.1 ps from
``u_engine0/busy`` to the dispatcher's ``in_data[70]`` flop, 10 endpoints. The new wire loaded
engine 0's busy net, which also feeds the dispatcher's selection. Each engine's busy net now feeds
the change through a spare BUFx2 beside its existing load (``working_b0`` on ``spare_g02_buf_1``,
``working_b1`` on ``spare_g05_buf_1``), so the net gains one buffer input. The change takes 21 spare
gates where it took 19, and its longest connections are 86.5 um (engine 0's busy gate to its
buffer), 59.3 and 55.9 um.

Both trials ran in a copy of run 40's work tree, from run 40's routed revision B top and revision B
engine views, with the sign-off command run on revision C's top at 5 threads and without the locked
limits beside the copy. Their results are below.

+-------------------------------+-------------------------------+-------------------------------+
| Trial                         | Change 3's stage              | Sign-off of gusto_dpi-revc    |
+===============================+===============================+===============================+
| Holding flops found through   | routed 51 nets in its first   | FAIL: slack, setup at SS      |
| any gate level, guard lifted, | session, 19 spare gates       | -10.1 ps from u_engine0/busy  |
| busy nets tapped directly     |                               | to u_dispatcher.in_data[70]   |
|                               |                               | (10 endpoints); the run was   |
|                               |                               | stopped before its end, when  |
|                               |                               | the top was rebuilt           |
+-------------------------------+-------------------------------+-------------------------------+
| Guard 90 um, each busy net    | routed 55 nets in its first   | SIGNOFF PASS, 29 checks:      |
| through a spare buffer        | session, 21 spare gates,      | setup +60.1 ps at SS, hold    |
| (commit bf03a24)              | 6,711 other nets unchanged    | +4.9 ps, port skew 29.3 ps,   |
|                               | and 7 moved                   | crossings 8 of 8, gatesim 24  |
|                               |                               | of 24, equiv 6 of 6, frozen 6 |
|                               |                               | of 6, mutants 27 of 30 and 18 |
|                               |                               | of 20, 44.56 mW, static drop  |
|                               |                               | 1.09%; lock not applicable    |
|                               |                               | (no locked limits beside the  |
|                               |                               | copy), record not applicable  |
+-------------------------------+-------------------------------+-------------------------------+

5 Own checks of revision C on the trial
=======================================

Revision C's own checks were run on the second trial's top as ``make signoff`` runs them. All passed
but the spare check: layout, skip loop (259.3 ps), scan shift through 4 and 12 chains, flat timing,
the hand-off views of the top with the read of each of its six SDCs, revision D's drop-in comparison
with revision C's top and revision B's engine (every item matches), and the layer comparisons of
revision C's top against revisions A and B (11 of 44 layers differ, all on M1 and above). The spare
check failed:

::

   used spares            21 listed, 21 rewired, 2.19 um2
   spare share            2.17 %
   free share             1.94 %  (limit 2.0 %)
   SPARES FAIL: free spare share 1.94% is below 2.0%

The top's cells grew after placement more than in release 3.0, whose top kept 2.24% of spares and
2.01% free after change 3's 19 gates. At 924.8 um2 of cells the top's spares are 2.17%, and change
3's 19 gates of release 3.0 (2.04 um2, the two 0.073 um2 buffers out) would still leave only 1.95%
free. The spare provision of the top therefore has to grow before revision C can pass.

Commit 3f70125 gives the top's spare groups 3% of its cell area at placement, where they had 2.5%,
and leaves the engine at 2.5%. The added sets went to the merge groups and to g01 and g02 (24 cells
each, 215 spare cells in all). A third trial rebuilt revision A's top from run 40's engine views at
8 threads, then revision B's and revision C's change stages at 4 threads, in another copy of run
40's work tree:

+----------------------------------------+--------------------------------------------------+
| Figure                                 | Result                                           |
+========================================+==================================================+
| Spares of revision A's top             | 2.58% of 924.9 um2, worst point 23.88 um         |
+----------------------------------------+--------------------------------------------------+
| Change 3                               | 21 spare gates (2.07 um2), 52 nets routed in its |
|                                        | first session, longest connection 86.3 um        |
|                                        | (engine 0's busy gate to its buffer), the others |
|                                        | 29.3 um at most                                  |
+----------------------------------------+--------------------------------------------------+
| Spares of revision C's top             | 2.36% free, worst point 23.88 um: SPARES PASS    |
+----------------------------------------+--------------------------------------------------+
| Setup of revision A's top in the       | +40.6 ps (+62.0 ps in run 40)                    |
| flow's final report                    |                                                  |
+----------------------------------------+--------------------------------------------------+

No level of the third trial was signed off.

6 Not run or open
=================

* No release: ``gusto_dpi-revc`` has not been judged in a ``make signoff``. The mended change 3
  stage and the top's larger spare set have run only in the trials of sections 4 and 5, on copies
  of run 40's work tree without the locked limits beside them, and the top with the larger spare
  set has not been signed off at any revision.
* Change 3's longest new connection on the repaired top is 86.3 um, beyond twice the 25 um spare
  coverage radius, because engine 0's busy net and the holding flops lie about 140 um apart.
* Revision D's skip loop keeps 152.2 ps, 2.2 ps above the own check's 150 ps.
* The run needed more memory than the machine has: it filled 46 of 47 GB and used at least 5 GB of
  swap that was added during the run. ``make signoff`` now stops at its start where memory and swap
  hold less than 64 GB together.
* The next ``make signoff`` starts revision B's top change stage as soon as revision B's engine
  views are written, which would have started it 38 min earlier in run 40. That schedule has not
  been run.

The layout pictures of run 40's routed engine and top of revision A are
``runs/run40_gusto_engine_routed.png`` and ``runs/run40_gusto_dpi_routed.png``.
