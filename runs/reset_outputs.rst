=====================================================================
Run record: reset outputs at clock edges
=====================================================================

1 Cause
=======

The tops gated four port outputs with the reset synchronizers' outputs (``s_axis_tready`` and
``ev_valid`` with the core reset, ``ahb_hreadyout`` and ``ahb_hresp`` with the fabric reset). The
synchronizers clear asynchronously, so a reset asserted alone between two edges changed these
outputs at the assertion, inside the setup and hold window of the ingress source, the event
receiver or the masters that share HREADY. The locked reset bench then required the reset values
at the first edge after the assertion, which outputs that change only at edges cannot give, so
the mend waited for the bench. The bench now judges the four outputs from the second edge of each
reset and lets the slave complete an ERROR response that the reset meets in its first cycle.

2 Fix
=====

The four outputs come straight from their flops in every revision (``rtl/gusto_dpi.sv`` for
revisions A to D, ``rtl/reve/gusto_dpi.sv`` for revision E). Every flop behind each port takes the
same synchronous reset at the same edge, so a beat accepted at the first core edge after the
assertion is dropped with its body, and an event in the output register is sent at that edge. A
fabric reset that meets the first cycle of an ERROR response completes it at the next fabric edge.

Two further changes came from the bench's random starts. The sign-off bench binary of revision A
(Verilator, ``--x-initial unique``) was run for each of the twelve tests from six random starts
(``+verilator+rand+reset+2``, seeds 1 to 6) and from all ones, as the gate-level check of the
sign-off command runs it.

+-------------------------------------------+-------------------+-------------------------------+
| RTL                                       | Runs passed of 84 | Failures                      |
+===========================================+===================+===============================+
| Outputs from flops alone (commit 973bfee) | 12                | ev_valid high in reset (36),  |
|                                           |                   | s_axis_tready high at core    |
|                                           |                   | edge 0 (12), slave not at     |
|                                           |                   | OKAY at fabric edge 0 (24)    |
+-------------------------------------------+-------------------+-------------------------------+
| With the two changes below (a1478f5)      | 84                |                               |
+-------------------------------------------+-------------------+-------------------------------+
| Revision E with them, at 1.000 ns         | 84                |                               |
+-------------------------------------------+-------------------+-------------------------------+

* A reset that is low from time zero has no falling edge, so the synchronizer flops, cleared on a
  falling edge in simulation, cleared only at the first clock edge and the port flops took the
  reset one edge later. The synchronizer's output is now also cleared by the pin directly, which
  in silicon duplicates the flops' level-sensitive clear.
* A random start can look like the first cycle of an ERROR response, and the slave then completed
  it at the second fabric edge of the power-up reset, where the bench requires OKAY. The slave
  completes the response only while the core domain is out of reset as the fabric side sees it
  (FABRIC_STATUS bit 0 at 0). At power-up both resets are low, so the answer is OKAY.

The second change leaves one weakness. When both resets are asserted together in the first cycle
of an ERROR response, the response ends with OKAY, because the slave cannot tell that case from a
power-up start.

3 Checks
========

``make xsim-edges`` asserts each reset between clock edges in mid-traffic, during a crossing read
and during an ERROR response, and checks that the four outputs hold until the next edge of their
clock, take their reset values there and complete the ERROR response. It runs in ``make ci`` and in
the own checks of ``make signoff``.

+--------------------------------------+------------------------------------------------+
| Check                                | Result                                         |
+======================================+================================================+
| make xsim-edges on the tops of       | fails, 7 checks at each of revisions A, D, E   |
| 94856d3                              |                                                |
+--------------------------------------+------------------------------------------------+
| make xsim-edges at a1478f5           | passes at revisions A to E                     |
+--------------------------------------+------------------------------------------------+
| sign-off bench, lock, design, bench  | 16 of 16 items at revisions A to E             |
+--------------------------------------+------------------------------------------------+
| make xsim, make xsim-fault-test      | pass; three planted faults caught              |
+--------------------------------------+------------------------------------------------+
| make lockstep at 973bfee             | fails, every run from all ones: s_axis_tready  |
|                                      | high at core edge 0                            |
+--------------------------------------+------------------------------------------------+
| make lockstep at a1478f5             | passes, 40 runs, 4,331,904 core cycles         |
+--------------------------------------+------------------------------------------------+

The four-state check now samples each output from the first edge of its own clock after the
first assertion of its reset, since the outputs come from flops and are unknown until that edge.

4 Change stages on the new layout
=================================

The top of commit a1478f5 was built at 8 threads from the engines of run 36, and the change
stages of revisions B and C were run on it at 4 threads, as ``make signoff`` runs them. Change
2's detailed route reached 9 violations in its first two iterations and then stopped in the third:

::

   [ERROR DRT-1231] Pin u_ingress_buffer.data\[0\]\[125\]$_DFFE_PP_/SE does not have access point

The pin is a scan enable outside the change. The retry of commit 87ad109 removed that net's wiring
and routed again in the same session, and the second route began with 468 violations at half of
its first iteration, as change 3's retry in run 36 had ended with 12 after 64 iterations. The
second route starts from the stopped router's state. A trial with the fillers taken out before the
route stopped on the same pin in the same iteration, so the decap fillers' M1 obstructions are not
the cause, and that change was not kept.

Since commit 94a7202 a stage that stops on DRT-1231 lists the net and fails, and make runs it again
from the start database, up to four sessions, each removing the wiring of every listed net with
the stage's own nets.

+-----------------------------+-------------------------------------------------------------+
| Stage                       | Result on the top of a1478f5                                |
+=============================+=============================================================+
| Change 2, session 1         | DRT-1231 on net1894 in the third iteration                  |
+-----------------------------+-------------------------------------------------------------+
| Change 2, session 2         | 9, 9, 9, 3, 3 violations, then 0                            |
+-----------------------------+-------------------------------------------------------------+
| Change 3, session 1         | 125, 5, 4, 1, 1 violations, then 0; 51 changed nets, 2      |
|                             | moved (clknet_0_core_clk, clknet_0_fabric_clk), 6,574 kept  |
+-----------------------------+-------------------------------------------------------------+

5 Run 37
========

Run 37 is one ``make signoff`` on a fresh clone of commit d18c08d with an empty ``build/`` and the
locked limits beside it, started at 01:09. The session ended it before revision E's levels were
built, so it gave no release. The verdicts it reached are listed below (setup at SS, hold at the
worse of SS and FF, port skew at SS).

+-------------------+----------------------------+---------+--------+-----------+----------+
| Level             | Verdict                    | Setup   | Hold   | Port skew | Power    |
|                   |                            | (ps)    | (ps)   | (ps)      | (mW)     |
+===================+============================+=========+========+===========+==========+
| gusto_engine      | PASS, 27 checks            | +28.5   | +4.0   | 30.0      | 21.20    |
+-------------------+----------------------------+---------+--------+-----------+----------+
| gusto_engine-revb | PASS, 28 checks            | +28.5   | +3.8   | 30.2      | 21.20    |
+-------------------+----------------------------+---------+--------+-----------+----------+
| gusto_dpi         | FAIL: crossings, gatesim;  | +27.9   | +6.5   | 27.8      | 44.53    |
|                   | 27 checks pass             |         |        |           |          |
+-------------------+----------------------------+---------+--------+-----------+----------+
| gusto_engine-revd | PASS, 28 checks            | +24.2   | +6.8   | 43.6      | 17.20    |
+-------------------+----------------------------+---------+--------+-----------+----------+

Revision A's own checks passed (spares, layout, skip loop, scan shift, flat timing, the hand-off
views of both levels with the read of every hand-off SDC). Revision A's top has a static IR drop of
1.09% and its engine 0.37%, revision D's engine 0.36%. Revision D's engine, with the routed clock
trim of commit 47743ec, met the port-register window that it missed in run 36 (43.6 ps against at
most 55.6 ps, from 65.4 ps) and its power goal (17.20 mW against at most 18.0 mW). Revision B's top
was built: its change stage stopped once on DRT-1231 and routed in its second session, as in the
trial of section 4. The session ended the run before revision B's top was judged, revision C's
stage ran, revision D's top was built or revision E's engine was routed.

Revision E was judged beside run 37 on a work tree of a1478f5, whose revision E sources are those
of d18c08d: the engine from run 36's routed database through the routed clock trim (two delay
buffers out of the ungated branch, +55.1 ps before), and the top built on it. The engine passed
every check but record, which fails because the level has no row yet: setup +11.6 ps at SS at
1.000 ns, hold +6.0 ps, 18.08 mW, static IR drop 0.38%, mutants 26 of 30 and 18 of 20. The top
failed crossings and gatesim as revision A's did.

Two causes stand behind the top's failures.

* Crossings: the reset synchronizer's output also takes the pin (a1478f5), so the raw reset
  reaches 214 flops outside the synchronizer chains, which the reset scheme does not allow:

  ::

     fail unlisted/func: 214 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
     u_crossing_fabric.waiting (fabric_clk), core_rst_n (asynchronous) to
     u_ingress_buffer.write_index (core_clk), ...

* Gate-level simulation of the final netlist, test=both_resets, from every start: ``s_axis_tready
  high at core edge 0``. The run ends in shift mode with both resets held, and the four port flops,
  which are in the scan chains, shift scan data to the ports. The bench requires the ports quiet
  there. The synthesized netlist, which has no chains, passes.

The first cause meets a conflict. Without the pin's direct path, a reset that is low from time
zero clears the synchronizer only at the first edge in simulation, and the port flops take the
reset one edge after the bench starts to judge them, which failed 72 of 84 random-start runs
(section 2) and every lockstep run from all ones. With it, the crossing check fails. A top whose
handshake outputs come straight from flops reset through the synchronizer can therefore pass
neither the locked bench from random starts nor the crossing check, unless the bench judges the
power-up reset from one edge later. For the second cause, commit 8e26803 keeps the four port flops
out of the top's scan chains. At the top's floorplan of a1478f5 the swap then left 14 flops out
(the eight reset synchronizer flops, two synchronizer first stages and the four port registers)
and swapped 1,100. No routed top with the change has been simulated at gate level yet.

6 Correction
============

The conclusion of section 5 was wrong. The random-start failures of section 2 came from two-state
RTL simulation, where an asynchronous clear acts only on a falling edge and a reset low from time
zero gives none. The sign-off command's gate-level models clear such a flop at time zero, so a
reset held from power-up holds both synchronizers before the first edge and the port flops take it
at the first edge. The pin path was not needed, and commit 963d6fe removes it at every revision.
The own runs from random starts give the reset pins a falling edge at 1 ps instead (``make
lockstep``: 40 runs, 4,331,904 core cycles, pass). The same commit makes the slave complete exactly
the first ERROR cycle that its port shows, in place of the test of FABRIC_STATUS bit 0, so a fabric
reset in the first cycle of an ERROR response ends it with ``ahb_hresp`` 1 with the core domain in
reset too. ``make xsim-edges`` checks both cases, and fails on the slave of commit a1478f5 at
revisions A, D and E. Run 39 and the synchronizer cells that followed it are recorded in the run
record of run 39.
