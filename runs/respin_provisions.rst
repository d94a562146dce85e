=======================================================
Run record: respin provisions for change 1 and change 2
=======================================================

1 Cause
=======

The first full pass left change 1 open (``change1_size``). Revision A then held only a kept OR2 in
the skip select with one input on a tie cell, and a registered any-flag per source group. Scanning
a flagged copy in full also needs the window reloaded at the restart word, a restart of the
automaton that restores the state without events, and a full scan of the rest of the copy with
events on. That is sequencing state, far beyond the seven spare gates of the estimate, and spare
gates 25 um away would have cost the skip loop most of its 150 ps reserve.

2 Change
========

Revision A now carries change 1's whole logic in the copy unit, dormant, and change 2's threshold
in the event merge. Every effect of change 1 passes through the kept skip select, whose enable
``change_enable`` is tied low, and the merge's grant condition through the kept credit select,
whose ``change_input`` is tied low. The patches in ``eco/`` flip those two constants and nothing
else (Specification, section 8).

The engine's synthesis (ORFS, commit ec07ed9 against 7731c9b) grew by 409 cells and 38.9 um2 of cell
area (43,622 to 44,031 cells, 5,253.4 to 5,292.3 um2). Revision A was compared cycle by cycle with
commit 7731c9b on every output of the copy unit, history writes with their depths and flags
included, over the copies, random2, formats, interleave, random1 and workload cases, and was
identical.

3 Gate lists
============

``scripts/eco_netlist_diff.py`` compares each level's synthesis of the patched RTL with revision
A's. Its output:

::

   tie   module gusto_engine: rewired u_scan.u_copy_unit.u_skip_select (...) .change_enable:
         _43014_ (tie low) -> _43013_ (tie high)
   1 differences over 44036 instances: 0 logic, 1 tie pins rewired
   PASS: tie changes only

   tie   module gusto_dpi: rewired u_event_merge.u_credit_select (...) .change_input:
         _4525_ (tie low) -> _4524_ (tie high)
   1 differences over 4983 instances: 0 logic, 1 tie pins rewired
   PASS: tie changes only

The script fails on a wrong pair (the old revision A against the patched RTL: 57,868 logic
differences; a netlist with one logic pin moved onto the tie-high net; a netlist against itself).

In run 17's routed engine the enable reaches four inputs of the kept module (two AND2, one AO21
and one more AND2, instances ``u_scan.u_copy_unit.u_skip_select/_0_`` to ``_3_``). Change 1's
stage moves them to the tie-high cell of the nearest spare group; the spare check of run 17 found
four groups within 15 um of the kept module (the nearest 0.33 and 0.37 um away), and the top's
check three groups within 15 um of the credit select.

4 Skip loop
===========

OpenSTA on run 17's routed engine with the sign-off parasitics at SS (5% derate, 10% on the
SRAMs, propagated clocks) gave the skip loop's slack to the banks' address pins. Revision A's
worst is 344.4 ps (u_bank1 addr_in[7]). With case analysis at 1 on the four tied inputs, as
change 1 sets them, the worst path through the kept gates to the address pins has 384.2 ps, so the
loop keeps 344.4 ps after change 1, against the 150 ps reserve. These figures rest on revision A's
wires; the change stage reroutes the four inputs' net only.

5 Change 1 on the routed engine
===============================

``make engine-revb`` ran change 1's stage on run 17's routed engine (4 threads). It moved the four
tied inputs to the tie-high cell of spare group skip1, 1.99 um from the gates, and routed only
their net again:

::

   rewired u_scan.u_copy_unit.u_skip_select/_1_/A (AND2x2_ASAP7_75t_SL): from
     u_scan.u_copy_unit.u_skip_select/_1__10 on net9 to spare_skip1_tiehi on spare_skip1_hi
   ...
   4 pins moved to spare_skip1_tiehi, 1.99 um from the gates
   [INFO DRT-0199]   Number of violations = 0.

Revision B's engine views were written from that database; its mean insertion delay at TT is
274.0 ps against revision A's 274.2 ps.

6 Revision B sign-off of the engine
===================================

``signoff run signoff/gusto_engine_revb.toml -j 4`` on that database passed 28 checks, among them
equivalence with the patched RTL, the frozen table against run 17 (layers below M1, placement,
clock tree, ports, pins, outline), the bench in revision B mode, mutants, DRC and LVS. Setup at SS
is +22.4 ps and hold at FF +4.6 ps. It ended SIGNOFF FAIL on the record check alone, because
runs/signoff.csv has no row for the revision B engine yet; a run with ``--record`` was not made.

7 What was not run
==================

The revision B engine's recording run, change 2's stage on run 18's top, the revision B top's
sign-off and the layer comparison of the two top GDS were not run.
