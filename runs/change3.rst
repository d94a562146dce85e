=============================
Run record: change 3 (run 22)
=============================

1 Cause
=======

In revisions A and B, bit 0 of an engine's STATUS register (ENGINE offset 0x00) is the engine's
own busy flag, which clears as the engine passes its BODY_END to the event merge. The busy rule of
the Interface Specification, section 3.2, keeps the engine busy until the cycle after the merge
grants that event, and the top's STATUS register and the dispatcher follow it. With credits held
back, software that polls an engine's STATUS sees the body finished while its BODY_END still
waits. This is erratum 1 (Interface Specification, section 10.1). Revision C corrects it as a
metal-only respin on the layers below M1 of revisions A and B.

2 Change
========

``eco/change3.patch`` changes only the top's register read path. When an engine register read is
returned, bit 0 is ORed with the top's ``engine_busy`` of that engine under a decode of offset 0
(Specification, section 8.5). The engine and its views are revision B's.

The cone was derived from the RTL change, not from a netlist comparison, and was mapped onto the
spare logic gates of the routed revision B top by ``flow/gusto_dpi/change3.tcl``. The stage finds
its source nets from register and port pins: the QN outputs of ``access_address[7:0]`` (kept as
``u_core_regs.cfg_addr``), the QN of the merge's ``held[e]`` flop, checked against the engine's
``ev_ready`` pin, the QN of the holding flops of event bits 61 to 58, found from the engine's
``ev_data[63:60]`` pins because the flattened netlist numbers them across both engines, the
engine's ``busy`` pin, and the engine's ``cfg_rdata[0]`` net after its repeaters. Every gate takes
the free spare of its kind nearest the pins it joins, every group keeps one free gate of each
kind, and an AOI22 or OAI22 with tied inputs stands in for a NOR2 or NAND2. No cell is moved.

3 Gate list
===========

The 19 gates, their spares and the longest new connection of each are listed below, from
``change3_gates.rpt`` of run 22.

+----------------+----------------------+--------------+------------+------------------------------------------+
| Gate           | Spare                | Kind         | Reach (um) | Function                                 |
+================+======================+==============+============+==========================================+
| addr_01        | spare_g05_nand2_0    | NAND2        | 3.1        | address[1:0] != 0                        |
+----------------+----------------------+--------------+------------+------------------------------------------+
| addr_23        | spare_g05_oai22_1    | OAI22 as     | 2.6        | address[3:2] != 0                        |
|                |                      | NAND2        |            |                                          |
+----------------+----------------------+--------------+------------+------------------------------------------+
| addr_45        | spare_merge2_nand2_0 | NAND2        | 14.9       | address[5:4] != 0                        |
+----------------+----------------------+--------------+------------+------------------------------------------+
| addr_67        | spare_merge1_nand2_0 | NAND2        | 15.5       | address[7:6] != 0                        |
+----------------+----------------------+--------------+------------+------------------------------------------+
| addr_low_zero  | spare_g05_nor2_1     | NOR2         | 1.4        | address[3:0] == 0                        |
+----------------+----------------------+--------------+------------+------------------------------------------+
| addr_high_zero | spare_merge2_nor2_1  | NOR2         | 1.2        | address[7:4] == 0                        |
+----------------+----------------------+--------------+------------+------------------------------------------+
| offset_zero_n  | spare_merge2_oai22_0 | OAI22 as     | 9.7        | address[7:0] != 0                        |
|                |                      | NAND2        |            |                                          |
+----------------+----------------------+--------------+------------+------------------------------------------+
| type_high0     | spare_g06_nand2_0    | NAND2        | 8.0        | held_data[0][61:60] != 0                 |
+----------------+----------------------+--------------+------------+------------------------------------------+
| type_low0      | spare_g06_nor2_1     | NOR2         | 5.4        | held_data[0][59:58] == 3                 |
+----------------+----------------------+--------------+------------+------------------------------------------+
| held_end0      | spare_g06_aoi22_0    | AOI22 as     | 8.3        | held[0] & held_data[0][61:60] == 0       |
|                |                      | NOR2         |            |                                          |
+----------------+----------------------+--------------+------------+------------------------------------------+
| busy_n0        | spare_merge1_aoi22_0 | AOI22        | 17.0       | !engine_busy[0]                          |
+----------------+----------------------+--------------+------------+------------------------------------------+
| read_n0        | spare_g05_inv_1      | INV          | 6.0        | !cfg_rdata[0][0]                         |
+----------------+----------------------+--------------+------------+------------------------------------------+
| status_bit0    | spare_merge1_oai22_0 | OAI22        | 9.9        | cfg_rdata[0][0] | offset 0 & busy[0]     |
+----------------+----------------------+--------------+------------+------------------------------------------+
| type_high1     | spare_g07_nand2_0    | NAND2        | 3.6        | held_data[1][61:60] != 0                 |
+----------------+----------------------+--------------+------------+------------------------------------------+
| type_low1      | spare_g07_nor2_1     | NOR2         | 4.2        | held_data[1][59:58] == 3                 |
+----------------+----------------------+--------------+------------+------------------------------------------+
| held_end1      | spare_g07_aoi22_1    | AOI22 as     | 21.3       | held[1] & held_data[1][61:60] == 0       |
|                |                      | NOR2         |            |                                          |
+----------------+----------------------+--------------+------------+------------------------------------------+
| busy_n1        | spare_merge2_aoi22_0 | AOI22        | 48.1       | !engine_busy[1]                          |
+----------------+----------------------+--------------+------------+------------------------------------------+
| read_n1        | spare_merge1_inv_1   | INV          | 6.2        | !cfg_rdata[1][0]                         |
+----------------+----------------------+--------------+------------+------------------------------------------+
| status_bit1    | spare_g06_oai22_1    | OAI22        | 24.0       | cfg_rdata[1][0] | offset 0 & busy[1]     |
+----------------+----------------------+--------------+------------+------------------------------------------+

The spares near the read path carried the cone, but not evenly. The band's groups hold two gates
of each kind, and the three short groups east of x = 200 um (g08 to g10) one. Engine 1's holding
flops sit near x = 190 um, 50 um east of the response multiplexer, so its busy gate
(``busy_n1``) could only be placed at merge2, 48.1 um from its inputs, once the rule of one free
gate of each kind per group had taken g07's last AOI22. A later change of this size would be
served better by a group of four NAND2 and four NOR2 beside the merge and the register block.

The first mapping of this run used both NAND2 of g05 and both NOR2 of g06 and g07. The own spare
check then measured 36.43 um from the worst point of the top to a group still holding every kind,
over the 25 um limit. The rule of one free gate of each kind per group was added, and the mapping
above passed the check.

4 Routing
=========

The stage releases each spare's dont_touch for its own edits, destroys the wiring of every net
whose pins changed (51 nets: the 19 new outputs, the 20 source nets, the two read nets and the tie
nets that lost a pin), and routes those nets incrementally. The router reached 0 violations in
the fourth pass (203, 15, 6, 0).

Holding every other net as special wires during that route, so that only the changed nets could
move, was tried first. The router routed the 51 nets with 0 violations and then stopped with a
double free while writing back to the database (three runs, also with the held wires detached).
The stage therefore routes as change 2's stage did, and compares every net's wiring shape by shape
with revision B's. The comparison (``change3_wiring.rpt``) is below.

+--------------------------------------+----------+
| Nets                                 | Count    |
+======================================+==========+
| Changed and routed again             | 51       |
+--------------------------------------+----------+
| Other nets with unchanged wiring     | 6,555    |
+--------------------------------------+----------+
| Other nets whose wiring moved        | 3        |
+--------------------------------------+----------+

The three nets that moved are ``fabric_clk``, ``clknet_0_fabric_clk`` and
``clknet_0_core_clk``, the roots of both clock trees, which run through the band over the spare
groups. Their buffers and sinks are unchanged (frozen check, clock tree item).

5 Timing
========

The figures below come from the sign-off command's checks of revision C (``--only`` frozen,
equivalence, RTL, structure, slack, clocks, electrical and routing) against the full sign-off run
of revision B (run 19). Paths through the change were reported with OpenSTA on the same netlist
and parasitics, one corner a session.

+-------------------------------------------+---------------+---------------+
| Figure                                    | Revision B    | Revision C    |
+===========================================+===============+===============+
| Setup slack at SS, functional mode        | +40.99 ps     | +40.77 ps     |
+-------------------------------------------+---------------+---------------+
| Hold slack at FF, functional mode         | +3.598 ps     | +3.601 ps     |
+-------------------------------------------+---------------+---------------+
| Hold slack at SS, functional mode         | +19.79 ps     | +19.55 ps     |
+-------------------------------------------+---------------+---------------+
| Register skew at the ports, SS            | 29.71 ps      | 29.69 ps      |
+-------------------------------------------+---------------+---------------+
| Register skew at SS, own layout check     | 52.8 ps       | 52.8 ps       |
| (run 23)                                  |               |               |
+-------------------------------------------+---------------+---------------+
| Mean core_clk arrival at SS               | 508.11 ps     | 508.11 ps     |
+-------------------------------------------+---------------+---------------+
| Mean fabric_clk arrival at SS             | 129.44 ps     | 129.34 ps     |
+-------------------------------------------+---------------+---------------+
| Worst clock slew                          | 25.71 ps      | 25.71 ps      |
+-------------------------------------------+---------------+---------------+
| Worst setup through change 3 at SS        |               | +367.0 ps     |
+-------------------------------------------+---------------+---------------+
| Worst hold through change 3 at FF         |               | +114.1 ps     |
+-------------------------------------------+---------------+---------------+
| Wire length                               | 97,238 um     | 97,716 um     |
+-------------------------------------------+---------------+---------------+

The worst path through the change starts at engine 1's ``cfg_rdata`` and ends at
``u_core_regs.rdata[0]``. Equivalence of the final netlist with the synthesis of the RTL with all
three patches, and the match with the RTL, passed. The frozen check against revision A's routed top
found no change in base layers, placement, clock tree, ports, pins or outline (6 of 6 items).

6 Not done or not checked
=========================

* The other nets could not be held during the route (section 4), so the clock roots were rerouted.
* The figures above are from the working build. Run 23, the clean ``make signoff`` of release
  1.1, built the same stage from an empty build folder and gave the same slacks, skews and spare
  figures (Run record: release 1.1).
