======================================
Run record: first clock tree (stopped)
======================================

1 Run
=====

The placed engine of commit 4cc92fa was taken into the flow's clock-tree step with the stock
tree builder (`make ... cts` at 8 threads), to see what the next stage needs. The hook sources
the SDC again after the tree and runs timing repair with propagated clocks.

2 What the tool reported
========================

The tree builder split the gated clock into a macro tree and a register tree::

   [INFO CTS-0011]  Clock net "gated_clk" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "gated_clk_regs" for registers has 6269 sinks.
   [INFO CTS-0098] Clock net "gated_clk_regs"
   [INFO CTS-0099]  Sinks 6567
   [INFO CTS-0100]  Leaf buffers 329
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0207]  Dummy loads inserted 298
   [INFO RSZ-0094] Found 2189 endpoints with setup violations.

Timing repair then swung between -60 and -114 ps of WNS over 1,600 iterations, with 2,189
violating endpoints and no trend, so the run was stopped.

3 Diagnosis
===========

The SRAMs hang two buffers below the gate while the flops hang six below it, so every path out
of a macro into the flops, and from the flops into the macros' address and data pins, sees the
difference as skew. This is the arrangement that the plan's Budgets section rules out: the SRAM
clock pins belong on the register tree.

4 Next
======

Disconnect the SRAM clock pins before the tree and connect them to the register tree's leaves
afterwards, estimate clock wires on M5, and judge the result at global route before detailed
routing. No figure of this run stands in the table of targets.
