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
