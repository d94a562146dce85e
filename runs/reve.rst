=============================================================
Run record: revision E, the 1 GHz speed grade (runs 31 to 33)
=============================================================

1 Runs
======

Revision E runs revision D's function at a core period of 1.000 ns (Specification, section 11).
Its RTL changes came from the forecast of run 28 (run record of the revision E forecast), and
the lockstep comparison with revision D (``make lockstep``) passed 40 runs with 4,383,468 core
cycles compared on every version built here. Run 31 holds the engine trials of the variant
``reve_t1`` on revision E's RTL, and run 32 the engine of the variant ``reve`` (``make
engine-reve-abstract`` at 4 threads, commit 5ac7af6's RTL and flow). Both used revision E's
port budgets and flow settings at 1.000 ns.

2 RTL changes at placement and after the tree
=============================================

Revision D's RTL (run 29) and revision E's (run 32) were timed with the forecast script at
placement (ideal clocks) and at global route (built tree, global-route parasitics), both after
the flow's repair to its 35 ps margin. The repair lifts nearly every class to that margin in both
runs, so the RTL's gain shows first in how much the tree and repair had to mend. The state of
each engine after the tree was built and before its repair is given below.

+----------------------------------------+-----------------+-----------------+
| After the tree, before repair          | Revision D RTL  | Revision E RTL  |
+========================================+=================+=================+
| Worst setup slack                      | -228.8 ps       | -160.9 ps       |
+----------------------------------------+-----------------+-----------------+
| Endpoints under the 35 ps margin       | 4,940           | 302             |
+----------------------------------------+-----------------+-----------------+
| Total slack of those endpoints         | -28,940 ps      | -748 ps         |
+----------------------------------------+-----------------+-----------------+
| Cells resized and buffers added        | 634 and 31      | 82 and 56       |
+----------------------------------------+-----------------+-----------------+

The worst slack before repair is the root gate's enable in both runs (section 3). The classes of
the forecast after repair at global route are given below. A class at about +35 ps was repaired
to the margin, so only the classes well above it show the change's own gain.

+---------------------------------------------+-------------------+-------------------+
| Class                                       | Revision D RTL    | Revision E RTL    |
+=============================================+===================+===================+
| Matcher to recent-byte buffer               | +80.5             | +89.4             |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to recent-byte buffer             | +35.3             | +36.5             |
+---------------------------------------------+-------------------+-------------------+
| Code table to bit window                    | +43.3             | +38.5             |
+---------------------------------------------+-------------------+-------------------+
| Decoder to bit window                       | +40.3             | +35.5             |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to copy unit                      | +37.1             | +35.8             |
+---------------------------------------------+-------------------+-------------------+
| Matcher to copy unit                        | +40.8             | +86.9             |
+---------------------------------------------+-------------------+-------------------+
| ``in_valid`` to input buffer                | +73.8 (400 ps in) | +254.6 (300 ps in)|
+---------------------------------------------+-------------------+-------------------+
| Bit window to decoder                       | +35.6             | +37.2             |
+---------------------------------------------+-------------------+-------------------+
| Decoder to decoder (table build)            | +35.0             | +35.1             |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to history banks                  | +115.4            | +184.5            |
+---------------------------------------------+-------------------+-------------------+
| Matcher to matcher                          | +35.9             | +34.9             |
+---------------------------------------------+-------------------+-------------------+
| ``in_valid`` and ``cfg_valid`` to root gate | -97.1, -88.0      | +49.1, +50.1      |
+---------------------------------------------+-------------------+-------------------+
| Copy unit to matcher                        | +40.5             | +122.0            |
+---------------------------------------------+-------------------+-------------------+
| Bit window to code table address            | +36.2             | +36.8             |
+---------------------------------------------+-------------------+-------------------+
| Automaton table output to event FIFO        | +196.7            | +55.1             |
+---------------------------------------------+-------------------+-------------------+
| Engine control to class map                 | +36.8             | +107.7            |
+---------------------------------------------+-------------------+-------------------+
| Worst of the engine                         | -97.1             | +34.9             |
+---------------------------------------------+-------------------+-------------------+

The automaton table output class reads lower in revision E because its endpoint moved: the
event FIFO's entries are now loaded under a late push select (Specification, section 11.1), and the class still keeps +55.1 ps. The loops at global route in run 32 have
+35.5 ps (bit-window advance), +184.5 ps (skip decision) and +125.4 and +55.1 ps (automaton
step), so no loop limits the clock at 1.000 ns.

3 Root gate enable
==================

The engine's root gate opens on ``rst``, ``busy``, the event FIFO's state and the two port
requests ``cfg_valid`` and ``in_valid``. Its enable is timed to the gate's own clock pin, which
the tree reaches about 450 ps ahead of the registers, while the requests arrive on the input
budget after the registers' mean arrival. Three attempts were needed.

+------------------------------+------------------------------------------------+------------------+
| Attempt                      | Change                                         | Enable at        |
|                              |                                                | global route     |
+==============================+================================================+==================+
| Run 29 (revision D RTL)      | None, revision D's 400 ps input budget         | -97.1 ps         |
+------------------------------+------------------------------------------------+------------------+
| Run 31, first trial          | Input budgets from the flat paths (300 ps for  | -26.2 ps         |
|                              | both requests), requests last in the enable    |                  |
+------------------------------+------------------------------------------------+------------------+
| Run 31, second trial         | Gate and enable driver moved beside the clock  | -15.1 ps         |
|                              | pin before the tree                            |                  |
+------------------------------+------------------------------------------------+------------------+
| Run 32                       | Gate moved beside the clock pin after the tree | +49.1 ps         |
|                              | is built, and sized up from ICGx1 to ICGx5     |                  |
+------------------------------+------------------------------------------------+------------------+

In the first trial the gate stood in the middle of the engine, about 100 um from the clock pin
and from the requests, so both its clock and its enable crossed that distance with 120 to 150
ps of slew, and the gate's setup time alone was 103 ps:

::

   input external delay               300.0  826.2
   cfg_valid (in)                      26.1  852.4
   input54/Y (BUFx6f_ASAP7_75t_SL)     20.9  873.3
   _56914_/Y (OR5x2_ASAP7_75t_SL)      58.2  931.5
   u_ctrl.u_clock_gate.u_icg/ENA       23.8  955.3   (slew 136.9)
   u_ctrl.u_clock_gate.u_icg/CLK             1074.3  (slew 119.9)
   library setup time                -101.1   940.2
   slack                                      -15.1

The tree builder put a gate that was moved before the tree back in its old place (second trial),
so ``flow/gusto_engine_reve/pre_cts.tcl`` now defines the move and ``post_cts.tcl`` makes it
after the tree is built and before revision D's tree steps and repair. The gate then drives the
wire to the first buffer of the gated tree, which is why it is sized up. The wire moved from the
gate's input to its output, so the registers' mean arrival at global route stayed at 469.3 ps
(490.6 ps in the second trial).
