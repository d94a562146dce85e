=====================================================================
Run record: event queue, hand-off constraints and run 36
=====================================================================

1 Event queue
=============

The copy unit issued a scanned byte only while ``event_count + scan_pending <= 3``, against the
engine's 4-entry event FIFO. A byte holds its place from its issue, through the three matcher
stages, until its event is granted, about five cycles, so a match at every byte let four bytes
through in five cycles, and with sparse matches any event still queued stopped the issue while
three bytes were in the matcher. The copy_rate run of the sign-off bench was pointed at a case of
26 one-byte patterns (``a`` to ``z``, each its own class), generated outside the case set, with
engine 0 alone and a credit in every cycle. It gave the figures below, each from the start beat's
acceptance to BODY_END of one dynamic block of 32,768 literals.

+------------------------------------------+------------------+------------------+
| RTL                                      | Every literal a  | Every 8th literal|
|                                          | match            | a match          |
+==========================================+==================+==================+
| Revision A before the change, 1.111 ns   | 41,215 cycles,   | 37,155 cycles,   |
|                                          | 795.1            | 881.9            |
+------------------------------------------+------------------+------------------+
| Revision E before the change, 1.000 ns   | 41,215, 795.1    | 37,155, 881.9    |
+------------------------------------------+------------------+------------------+
| Revisions A, C, D and E after the change | 33,025, 992.2    | 33,061, 991.1    |
+------------------------------------------+------------------+------------------+

The queue now holds 8 entries in every revision and a byte is issued while at most 7 events are
queued or in flight. The end and slow-path events still wait for a free entry. Revision E keeps
``ev_valid`` and ``ev_data`` on flops, and its head register reads both candidate entries from
registers, so that the late pop picks one of them ahead of the push's select. Each engine has 179
flops more (176 entry bits, one more bit in each pointer and in the count).

The rate case's second body now adds 1,024 literals that each end a one-byte pattern (``q`` or
``z``, two entries added to the case's table) between 192 literals of the first body's text and
its other 1,008, so that the bench's bound of one cycle per literal holds with the queue loaded in
every cycle. The generator checks that exactly those literals end a match. On the old RTL of
revisions A and E the added literals took 1,280 cycles and copy_rate failed; on the new RTL of
revisions A, C, D and E they take 1,024 and the whole sign-off bench passes (16 of 16 items, 979.8,
986.9 and 8,090.2 bytes per kcycle), as does a short lockstep run of revision E against revision D
(14 runs, 1,744,918 core cycles).

2 Hand-off constraints
======================

``make handoff`` copied the flow's ``func.sdc`` and ``shift.sdc``, which source the sign-off
command's helper by its installed path and take each port budget from ``at_mean_arrival``. Read
in OpenSTA on a machine without the helper, the copy stopped at that line, and every port delay
and the reset and crossing bounds after it were lost.

Each mode is now written at each corner by ``flow/common/handoff_sdc.tcl`` from the routed
database and that corner's SPEF, loaded as sign-off loads them. OpenSTA's ``write_sdc`` gives each
port delay with the reference register that the helper chose, and the script replaces the pin by
that register's arrival, late for a ``-max`` delay and early for a ``-min`` one, which are the
arrivals that OpenSTA uses in setup and hold checks. On revision A's engine after the tree, the
setup and hold slack of every port path under each of the six written files equalled the flow
SDC's within 0.001 ps. Counting from the mean arrival instead would have moved them by 35.9 ps at
func SS, inputs later and outputs earlier. ``scripts/check_handoff_sdc.tcl`` reads each written
file in ``sta`` with the level's netlist and Liberty alone and fails on a sourced file, an
unmatched port, an inner pin, a missing input or any warning while reading. The old copied files
fail it at the helper's line, and ``make handoff-sdc-test`` plants the other faults.

3 Reset outputs between clock edges
===================================

``s_axis_tready``, ``ev_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` are gated in the top by the
reset synchronizers' outputs, which assert at the reset pin's fall. A reset asserted alone between
two edges therefore changes them between edges, where the ingress source, the event receiver and
the masters and slaves that share HREADY may sample them inside their setup and hold window.

A trial top took the four outputs straight from their flops, put the ingress buffer into reset one
core edge after the ready port, and completed an ERROR response whose first cycle met a fabric
reset. It passed a new Icarus bench of edge-bound outputs (``make xsim-edges``) on revisions A, D
and E, and the existing four-state check. The locked bench failed on it in 5 of its 16 runs at each
revision, for example::

   s_axis_tready high at core edge 0 (reset asserted=1)
   slave in reset drives hreadyout=0 hresp=0, expected 1 and OKAY

because the locked bench requires the reset values at every edge at which the reset pin is low,
the first edge after the assertion included. Outputs that change only at edges cannot give them at
that edge. The tops were left as they are. ``make xsim-edges`` stays in the tree as a listed miss,
failing 7 checks at each revision, and the Integration Notes, section 3, ask the chip to assert a
reset alone from a register on the clock of that domain's ports.

4 Run 36
========

Run 36 is one ``make signoff`` on a fresh clone of commit 65a88ba, with an empty ``build/`` folder
and the locked limits folder beside the clone, at 8 threads for revisions A to C and 4 for
revisions D and E. ``runs/signoff.csv`` held its header only, so every level was run with
``--record``. It started at 18:16. The levels that were judged gave the results below.

+-------------------+----------------------+-----------+----------+-----------+-----------+----------+
| Level             | Verdict              | Setup SS  | Hold     | Port skew | Power     | Static   |
|                   |                      | (ps)      | (ps)     | SS (ps)   | (mW)      | IR drop  |
+===================+======================+===========+==========+===========+===========+==========+
| gusto_engine      | PASS, 27             | +28.5     | +4.0     | 30.0      | 21.20     | 0.37%    |
+-------------------+----------------------+-----------+----------+-----------+-----------+----------+
| gusto_engine-revb | PASS, 28             | +28.5     | +3.8     | 30.2      | 21.20     | 0.37%    |
+-------------------+----------------------+-----------+----------+-----------+-----------+----------+
| gusto_engine-revd | FAIL (clocks)        | +24.2     | +6.9     | 65.4      | 17.21     | 0.36%    |
+-------------------+----------------------+-----------+----------+-----------+-----------+----------+
| gusto_dpi         | PASS, 29             | +28.5     | +4.1     | 23.6      | 44.57     | 1.09%    |
+-------------------+----------------------+-----------+----------+-----------+-----------+----------+
| gusto_dpi-revb    | PASS, 30             | +28.2     | +3.9     | 23.6      | 44.57     | 1.09%    |
+-------------------+----------------------+-----------+----------+-----------+-----------+----------+
| gusto_dpi-revd    | FAIL (electrical,    | +48.7     | +17.0    | 27.8      | 36.28     | 0.89%    |
|                   | levels)              |           |          |           |           |          |
+-------------------+----------------------+-----------+----------+-----------+-----------+----------+

Power and static drop rest on the SRAM macros' typical-only views, and setup and hold on their
typical-only timing, so those figures are estimates. The engine of revisions A to C draws 0.24 mW
more than in release 3.0 (21.20 against 20.96 mW), most of it in the 179 added flops and their
clock, and the top of revisions A to C 44.57 against 44.03 mW. Revision D's engine draws 17.21 mW
against its goal of at most 18.0 mW.

The run gave no release, for the three causes below.

* ``gusto_engine-revd`` failed the port-register window at SS: ``u_ctrl.rst`` at 475.6 ps against
  a mean of 410.1 ps (65.4 ps, at most 55.6 ps). It is the reset register on the ungated branch,
  whose chain of delay buffers ``post_cts.tcl`` shortens on placement estimates, and which routed
  later than estimated, as revision E's did in run 32. ``gusto_dpi-revd`` then failed its levels
  check on the engine's verdict, and its electrical check on one slew at SS
  (``place1829/Y`` at 329.8 ps, at most 320 ps), which the routed timing ECO does not repair.
* Revision C's change 3 stopped in its detailed route with DRT-1231 on a pin of a net outside the
  change (``u_dispatcher.in_data[55]`` flop, pin SI), so ``gusto_dpi-revc`` was not built.
* Revision E's engine route was ended by the kernel's out-of-memory killer at 16.3 GB, while a trial
  of the revision D clock trim (section 5) was routing beside it on the same machine. The run then
  built the engine again inside the top's target. That build reached the routed clock trim, which
  found the reset register's branch at +55.1 ps about the mean of 1,011 port registers and took two
  delay buffers out, and was still routing the trim when the session ended. At global route the
  flow read +35.0 ps of setup at SS, against +34.9 ps in run 32, which gave +6.4 ps at sign-off.

5 Repairs tried on run 36's databases
=====================================

Revision D's engine now runs revision E's routed clock trim ahead of the routed timing ECO. On a
copy of run 36's routed engine, the trim measured the ungated branch on the flow's own extraction
and took two delay buffers out::

   Clock trim: 12 delay buffers on the ungated branch, 1 registers below
   Clock trim: 1010 port registers, mean 446.8 ps at SS; ungated branch latest 503.5 ps (+56.7)
   Clock trim: 2 delay buffers taken out (-3.9 ps expected), 0 registers moved to a leaf
   ECO picked: 0 threshold swaps, 0 hold endpoints

``signoff run signoff/gusto_engine_revd.toml --only clocks,slack`` on the result passed both
checks, with the figures below. The other checks of that level were not run on it.

+----------------------------+-------------------+-------------------+
| Figure                     | Run 36            | After the trim    |
+============================+===================+===================+
| Port skew at SS, TT, FF    | 65.4, fail        | 43.6, 37.2, 33.0  |
| (ps, at most 55.6)         |                   |                   |
+----------------------------+-------------------+-------------------+
| Setup at SS (ps)           | +24.2             | +24.2             |
+----------------------------+-------------------+-------------------+
| Hold (ps)                  | +6.9              | +6.8              |
+----------------------------+-------------------+-------------------+

The routed timing ECO now counts the pins over their slew limit at the setup corner, and swaps each
one's driver to its SLVT twin. Run 36's revision D top skipped the swap step, since its setup was
+48.7 ps. On a copy of its routed database the ECO found the one pin and swapped ``place1829`` to
``BUFx2_ASAP7_75t_SL``, and ``signoff run signoff/gusto_dpi_revd.toml --only electrical,slack``
passed both checks, with no pin over its limit at SS (worst 263.9 ps against 320 ps), setup +48.7
ps and hold +17.0 ps. The other checks of that level were not run on it.

Change 3's stage now removes the wiring of a net whose pin stops the router with DRT-1231 and
routes again. Run at 4 threads on a copy of run 36's routed revision B top, it met the same stop on
``_0830_``, went past it, and ended with 12 violations that 64 optimization iterations did not
clear: the clock root nets (``clknet_0_core_clk``, ``clknet_0_fabric_clk``) against the rails on M1
and M2, and a short and cut spacing between ``net1811`` and ``net1482`` on M4, V3 and V4. The stage
still fails on the new layout. A trial that then routed the five signal nets named by the
violations again from scratch (``_0001_``, both clock root nets, ``net1482`` and ``net1811``) left
violations on the same five nets after two rounds, and was not kept.

The own checks of revisions A and B passed: spares (engine 2.28% free with its worst point at 24.05
um, top 2.24% and 23.88 um), SLVT share (engine 8.4%, top 9.4%), register skew (engine 59.2 and
59.0 ps, top 43.8 and 35.6 ps at SS and FF, against the check's general bound of 100 ps), the skip
loop (259.3 ps at SS, at least 150 ps), scan shift, flat timing and the hand-off views, whose six
constraint files at each level were read alone in OpenSTA without an error. The lockstep comparison
of revision E with revision D passed, as did its fault test and the register test at seven phases.
Revision D's own checks passed on its routed levels as run 36 built them, with its engine's
port-register miss: spares (engine 2.36%, 23.80 um, top 2.43%, 23.95 um), SLVT share (engine 8.1%,
top 0.1%), register skew (engine 87.7 and 56.8 ps at SS and FF, top 58.5 ps at SS), the skip loop
(152.3 ps, at least 0), scan shift, flat timing (setup +24.2 ps, hold +6.9 ps at FF), the
four-state reset simulation and both levels' hand-off views. Revision D's abstract comparison with
revision C and the layer comparisons of revision C failed, because revision C was not built. The
layer comparison of revision B against revision A passed.

6 Not run or open
=================

* The run was stopped at the end of the session, before revision E's levels and own checks were
  judged, and it wrote no final summary.
* Change 3 ends with 12 routing violations on the new layout (section 5), and has no repair yet.
* The revision D engine trim and the top's slew swap were judged on run 36's databases by the
  clocks, slack and electrical checks only.
* ``make formal`` and ``make formal-reve`` were not run in full. The proofs whose harnesses take the
  event count (mutants 104 and 109, revision E's 104, and the bank enable proofs) were run and pass.
* ``make ci`` is not part of ``make signoff``. CI dry runs on clean clones with an empty home folder
  passed their 26 steps at commit 21743c2 (24 min 37 s, with trial builds beside it) and at commit
  ae00110 (25 min 2 s, at low priority beside run 36).
