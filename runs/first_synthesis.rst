=====================================
Run record: first synthesis and count
=====================================

1 Run
=====

The engine was synthesized alone in OpenROAD-flow-scripts (ASAP7, SS libraries, RVT first with
SLVT allowed, DFFHQx4 barred so that every flop has a scan twin) on the full RTL of the session's
work tree after commit 0b0c6a7. Generic synthesis (`SYNTH_ARGS = -noabc` with an empty adder map)
ran first; the default ABC script and ABC_AREA=1 ran 25 minutes later, on a work tree in which
the decoder had changed, so their flop count differs.

2 Result
========

The counts below are from each run's netlist and synthesis report.

+---------------------------+----------------+---------------------+---------------------+
| Script                    | Cells          | Cell area um2       | Flops               |
+===========================+================+=====================+=====================+
| -noabc, empty adder map   | 61,144         | 7,032               | 7,048               |
+---------------------------+----------------+---------------------+---------------------+
| default ABC               | 48,467         | 5,684               | 6,506               |
+---------------------------+----------------+---------------------+---------------------+
| ABC_AREA=1                | 48,673         | 5,582               | 6,506               |
+---------------------------+----------------+---------------------+---------------------+
| top alone, engines as     | 4,373          | 603                 | 1,008               |
| black boxes               |                |                     |                     |
+---------------------------+----------------+---------------------+---------------------+

The plan estimated 14,000 cells per engine. The storage that the plan fixes accounts for much of
the difference: the class map (1,280 flops), the recent-byte buffer (720), the four-beat input
buffer (512), the event FIFO (256) and the code registers of the decoder. ASAP7's flops have no
enable, so every held register also costs a multiplexer per bit.

3 Decision
==========

The requirements accept two or three engines after trial synthesis, and the engine count is the one
that comes nearest 50,000 cells over both levels. Two engines give about 101,000 cells and three
about 150,000, so `NUM_ENGINES` is 2 (8 SRAM macros). The sign-off limit on the engine's netlist is
1.5 times its planned 28,000 cells, 42,000 logic cells without buffers and ties. Generic synthesis
is over it, so the flow uses the default ABC script, and the RTL was trimmed afterwards (commits
b434490 and 4cc92fa) to 39,576 logic cells of 43,435 in all.

4 Open
======

The count over both levels (about 91,500 cells at commit 4cc92fa) is still far above the
requirements' 50,000.
