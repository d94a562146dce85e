=============================================
Run record: engine clock tree to global route
=============================================

1 Runs
======

The engine of commit 7731c9b was taken through the clock tree and global route at 8 threads with
own hooks: clock wires estimated on M5, BUFx12 as the only clock buffer, the SRAM clock pins
taken off the gated net before the tree and each given a BUFx12 beside its macro, fed from the
nearest register-tree leaf net, and the address nets that both history banks share held, so that
hold repair puts no cell on the skip decision's path. Setup is repaired first, then hold with the
RVT delay cells freed for hold only, at a 6 ps hold margin.

2 Results
=========

The flow's reports gave the figures below (global route with both corners loaded in one session).

+------------------------------------------+-------------------------------------------+
| Figure                                   | Result                                    |
+==========================================+===========================================+
| setup WNS / TNS at SS after repair       | +0.87 ps / 0                              |
+------------------------------------------+-------------------------------------------+
| hold WNS at FF after repair              | +6.0 ps (the margin)                      |
+------------------------------------------+-------------------------------------------+
| hold cells                               | 758 (694 HB4xp67, 64 BUFx2)               |
+------------------------------------------+-------------------------------------------+
| global-route overflow                    | 0 on every layer                          |
+------------------------------------------+-------------------------------------------+
| flop clock arrival at SS, min/mean/max   | 493.4 / 524.7 / 575.6 ps                  |
+------------------------------------------+-------------------------------------------+
| SRAM clock pins at SS                    | 528 to 542 ps                             |
+------------------------------------------+-------------------------------------------+
| instances, wire length                   | 49,321, 361,279 um                        |
+------------------------------------------+-------------------------------------------+

Before the change the stock tree hung the SRAMs two buffers below the gate against six for the
flops, and repair did not converge (Run record: first clock tree (stopped)).

3 Worst path and what is left
=============================

The worst setup path runs from u_scan.u_copy_unit.bytes_count[1] to
u_scan.u_recent_buffer.slot_data[291]. Its launch clock passes a branch buffer that drives seven
leaf buffers spread over 38.7 x 60.8 um, with 91.6 ps of slew at one leaf's input, and arrives
116 ps after the capture clock. That branch is not balanced yet. The unbuffered scan_en net
(fanout 6,276) gives 6,276 slew violations at global route, and the clock nets are not held to M5
in routing. The top has not been run with these hooks, and detailed routing is not started.
