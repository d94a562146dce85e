===========================
Run record: routed engine
===========================

1 Runs
======

The engine RTL of commit 7731c9b, unchanged since, was taken to GDS three times at 8 threads.
Run 9 used the flow of commit 6d3e0ad, in which scan_en and test_mode are left free in the
flow's constraints (flow.sdc), so that placement buffers the scan enable and hold repair covers
the shift paths. Run 10 tried a timing repair on the routed database of run 9. Run 11 used the
flow of commit ff86164, with 42 spare groups inserted after global placement, buffered scan
outputs, and repair margins of 20 ps for setup, 15 ps for hold and 20% for slew ahead of
routing.

2 Results
=========

The figures of the three runs are given below. Run 9 was judged by the sign-off command
(`signoff run signoff/gusto_engine.toml --only timing,layout`), which extracts its own
parasitics. Run 11 was judged by `signoff run signoff/gusto_engine.toml --only logic,timing,layout,decks`
(18 checks passed, DRC and LVS among them); its WNS and TNS agree with the flow's final report.

+-----------------------------------+----------------------------+-----------------------------+
| Figure                            | Run 9                      | Run 11                      |
+===================================+============================+=============================+
| setup WNS at global route         | +0.88 ps                   | +20.4 ps                    |
+-----------------------------------+----------------------------+-----------------------------+
| hold WNS at global route (FF)     | +6.2 ps                    | +15.0 ps                    |
+-----------------------------------+----------------------------+-----------------------------+
| setup WNS / TNS after routing, SS | -12.39 ps / -36.6 ps,      | -4.68 ps / -12.7 ps         |
|                                   | 3 endpoints                |                             |
+-----------------------------------+----------------------------+-----------------------------+
| hold after routing, worst corner  | -5.23 ps at FF,            | +0.37 ps                    |
|                                   | 21 endpoints               |                             |
+-----------------------------------+----------------------------+-----------------------------+
| router DRC count                  | 0                          | 0, and sign-off DRC passes  |
+-----------------------------------+----------------------------+-----------------------------+
| detailed route time               | 25 min                     | 28 min                      |
+-----------------------------------+----------------------------+-----------------------------+
| port register skew (SS)           | 44.8 ps (limit 55.6)       | 63.3 ps, 375 of 831 over    |
+-----------------------------------+----------------------------+-----------------------------+
| clock pin slew (TT)               | 24.4 ps (limit 60)         | passes                      |
+-----------------------------------+----------------------------+-----------------------------+

In run 11 every other timing, electrical, logic, layout and LVS item passed, hold among them,
once the structure check was given the engine's four constant event bits and two unread address
bits with their reasons. Run 9 also failed two electrical items: two placement buffers on the scan-enable tree had
0.344 ns of slew against 0.32 ns, and the four scan outputs were driven by the last flop of
each chain with no buffer. The grid, drop, power, routing, macro and clock checks passed.

3 Diagnosis
===========

Routing cost 13 ps of setup and 11 ps of hold against global route. The worst setup path runs
from u_scan.u_copy_unit.low_upper_select[1] through 19 levels to the recent-byte buffer, and its
launch clock passes a tree branch about 75 ps later than the capture branch. The worst hold path
ends at the automaton table's address pins (u_scan.u_matcher.held_state to addr_in).

Run 10 extracted the routed wires in the route session, repaired setup (3 endpoints, +4.7 ps)
and hold (232 cells), removed the wires of the 1,068 changed nets and ran the detailed router
again in the same session. The router reported 1,395,612 violations after its first pass and
then crashed with a segmentation fault, so that stage was taken out of the flow. Its extraction
gave the same slack as the sign-off command (-12.39 and -5.23 ps).

Run 11 therefore moved the margin ahead of routing. It recovered 8 ps of setup and most of the
hold misses, but is still short by 4.7 ps of setup. The last misses need a timing repair on the
routed database in a session of its own, which has not been built yet. Run 11's port-register
skew (63.3 ps) also misses the 55.6 ps window: the spare flops and the larger hold margin changed
the tree, and the port registers need a tree branch of their own.
