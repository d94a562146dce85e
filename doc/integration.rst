==============================
gusto-dpi Integration Notes
==============================

1 Block
=======

gusto-dpi is delivered as one hardened block, the top ``gusto_dpi`` with its engines placed as
hardened instances. Its ports, events and registers are specified in the gusto-dpi Interface
Specification, and its design, floorplan and budgets in the gusto-dpi Specification. The main
facts for the chip are given below. Coordinates are in um from the lower-left corner of the die.

+-------------------------+------------------------------------------------------------------+
| Item                    | Value                                                            |
+=========================+==================================================================+
| Top module              | gusto_dpi                                                        |
+-------------------------+------------------------------------------------------------------+
| Engines                 | NUM_ENGINES, 2 as built (u_engine0 and u_engine1), fixed when    |
|                         | the block is hardened (section 8)                                |
+-------------------------+------------------------------------------------------------------+
| SRAM macros             | 4 per engine, 8 in all                                           |
+-------------------------+------------------------------------------------------------------+
| Die outline             | 292.896 x 195.21 um (57,176 um2, 1.50 to 1)                      |
+-------------------------+------------------------------------------------------------------+
| Core outline            | 288.576 x 190.89 um from (2.16, 2.16), a 2.16 um margin on       |
|                         | every side                                                       |
+-------------------------+------------------------------------------------------------------+
| Signal layers           | M1 to M7                                                         |
+-------------------------+------------------------------------------------------------------+
| Power layers            | M8 and M9, supply pins on M9 (section 7.1)                       |
+-------------------------+------------------------------------------------------------------+
| Keep-out for the chip   | 30 x 30 um at (12.16, 2.16) to (42.16, 32.16) in engine 0        |
|                         | (section 6.2)                                                    |
+-------------------------+------------------------------------------------------------------+
| Revisions               | A, B, C, D and E, with the same pins and outline (section 9)     |
+-------------------------+------------------------------------------------------------------+
| Views for each revision | GDS, LEF, Liberty, netlist, SPEF and SDC (section 10)            |
+-------------------------+------------------------------------------------------------------+

2 Clocks
========

The block has two clock inputs, listed below. They are asynchronous to each other, and every
crossing between them is synchronized inside the block. The chip's constraints should declare the
two clocks as asynchronous groups.

+------------+-----------+--------+----------------------------------------------+
| Clock      | Frequency | Period | Drives                                       |
|            |           | (ns)   |                                              |
+============+===========+========+==============================================+
| core_clk   | 900 MHz   | 1.111  | Ingress, event port, engines, core registers |
+------------+-----------+--------+----------------------------------------------+
| fabric_clk | 500 MHz   | 2.000  | AHB-Lite slave                               |
+------------+-----------+--------+----------------------------------------------+

In scan shift both clock ports carry the tester's 100 MHz shift clock. The input and output
budgets of the ports are given in the gusto-dpi Specification, section 6.2. They count from the
mean clock arrival at the block's port registers, so the chip balances its clock to the block
with the insertion delay from each clock pin and the skew of the port registers about it. The
figures of the routed block are listed below for the SS, TT and FF corners.

+------------+----------------------------------------+---------+---------+---------+
| Clock      | Figure (ps)                            | SS      | TT      | FF      |
+============+========================================+=========+=========+=========+
| core_clk   | Insertion delay, pin to the mean of    | 507.9   | 355.6   | 268.3   |
|            | the 398 port registers                 |         |         |         |
+------------+----------------------------------------+---------+---------+---------+
| core_clk   | Skew, furthest port register from that | 29.8    | 25.1    | 22.4    |
|            | mean                                   |         |         |         |
+------------+----------------------------------------+---------+---------+---------+
| fabric_clk | Insertion delay, pin to the mean of    | 129.3   | 89.8    | 67.6    |
|            | the 90 port registers                  |         |         |         |
+------------+----------------------------------------+---------+---------+---------+
| fabric_clk | Skew, furthest port register from that | 2.8     | 2.7     | 2.8     |
|            | mean                                   |         |         |         |
+------------+----------------------------------------+---------+---------+---------+

The figures are those of the sign-off command's port skew check on the extracted layout of
revision A in run 21 (gusto-dpi Runs). Revisions B and C keep the clock tree, and their figures
in run 23 (release 1.1) differ from these by at most 0.2 ps. The limits are 55.6 ps of skew for core_clk and 100 ps for
fabric_clk.

3 Resets
========

Each clock domain has its own active-low reset pin, ``core_rst_n`` and ``fabric_rst_n``. Both are
asserted asynchronously and released through synchronizers inside the block. Either reset can be
driven from any source and asserted alone, in any order, and the other domain keeps working. Both
clocks must run while either reset is low. The port outputs come from flops, so a reset changes
them only at an edge of their own clock. The minimum lengths and the cycles from which each port
works are given in the Interface Specification, section 8.

A core reset drops the bodies and events in flight and clears ENABLE. Software then repeats step 6
of the bring-up in section 4. The class map and table are kept. A fabric reset only resets the
AHB-Lite slave and its half of the register crossing.

At power-up both resets are held low while the clocks start, and are then released in any order.
The ingress source should hold back its bodies until software has enabled the engines, because a
body that starts while no engine is enabled is dropped with a NO_ENGINE event.

4 Software Bring-up
===================

Software brings the block up with the following steps, all over AHB-Lite:

1. Read ID and check that it holds 0x4744_5001.
2. Poll FABRIC_STATUS until bit 0 reads 0. Until then, the core-domain registers answer ERROR.
3. Check that ENABLE and STATUS read 0, which they do after a core reset.
4. Write the 64 words of CLASS_MAP. They can be read back.
5. Write the table, as words 0 to 7 of each state in turn (2,048 writes for 256 states). The
   table is write-only.
6. Write ENABLE with bits NUM_ENGINES-1:0 set (0x3 as built).
7. Let the ingress source send bodies.

To load a new class map or table, software clears ENABLE, waits until STATUS reads 0 and then
repeats steps 4 to 6. Note that an engine with an open body stays busy until that body ends, so
the wait lasts until the ingress source has ended its open bodies. A CLASS_MAP or TABLE write that
gets ERROR has changed nothing and is repeated once STATUS reads 0. A table write that a reset has
cut may or may not have been performed, and that row is written again.

5 Event Receiver
================

The event port has no ready signal. The receiver must take every event in the cycle in which
``ev_valid`` is high, and controls the flow with credits. It follows these rules:

* It returns one credit for each free entry of its event buffer, by holding ``ev_credit`` high for
  one cycle per credit.
* It keeps the credits returned minus the events received at or below 255. The block's count
  holds at 255, so a further credit is lost.
* After a core reset it starts returning credits at core edge 4. Credits returned before core
  edge 3 are lost.
* The block never spends the last credit in revision A, or the last three in revision B. At least
  2 (revision A) or 4 (revision B) credits must therefore be returned before the first event
  leaves.
* When the block's core domain is reset, the receiver clears its own credit state. The bodies in
  flight get no BODY_END event and are not waited for.

Revision B stops granting below four credits instead of two, for the policy engine's next stepping,
which returns its credits two cycles later. Above the threshold the block can send an event in
every cycle. Each engine's ready comes from a holding register in the top, where one event of that
engine can wait while another source is granted, and this costs no cycle at the port. Events of
one body arrive in order, ending with its BODY_END. Events of different bodies can arrive
interleaved.

6 Floorplan and Pins
====================

6.1 Outline
-----------

The two engines, each 144.288 x 170.1 um, stand flush side by side in the south of the core, both
in R0 with their pins on the north edge. The band of top logic runs 20.79 um along the north edge
above them. The engines block M1 to M7 below the band, and the top's M8 and M9 straps pass over
the whole die. The outline is derived in the gusto-dpi Specification, section 5.1. The areas of
the block are listed below.

+--------------------------+---------------------+---------------------+
| Area                     | Lower left          | Upper right         |
+==========================+=====================+=====================+
| Die                      | (0, 0)              | (292.896, 195.21)   |
+--------------------------+---------------------+---------------------+
| Core                     | (2.16, 2.16)        | (290.736, 193.05)   |
+--------------------------+---------------------+---------------------+
| Engine 0 (u_engine0)     | (2.16, 2.16)        | (146.448, 172.26)   |
+--------------------------+---------------------+---------------------+
| Engine 1 (u_engine1)     | (146.448, 2.16)     | (290.736, 172.26)   |
+--------------------------+---------------------+---------------------+
| Band of top logic        | (2.16, 172.26)      | (290.736, 193.05)   |
+--------------------------+---------------------+---------------------+
| Keep-out in engine 0,    | (12.16, 2.16)       | (42.16, 32.16)      |
| sensor site              |                     |                     |
+--------------------------+---------------------+---------------------+
| Keep-out in engine 1     | (156.448, 2.16)     | (186.448, 32.16)    |
+--------------------------+---------------------+---------------------+

6.2 Keep-out
------------

Each engine carries a keep-out of 30 x 30 um on its south edge, 10 um from its west edge. The
chip places its thermal sensor and process monitor in the keep-out of engine 0. A keep-out holds
no cell and no shape on M1 to M4, power rails included. The engines' M5 to M7 straps and the top's
M8 and M9 straps pass over it. The chip reaches the site on M1 to M4 from the die's south edge,
across the 2.16 um margin, where the block has no shape on those layers.

The block's LEF abstract must leave M1 to M4 open over both keep-outs and over the margin south of
them. An abstract that covers them with obstructions is not a valid hand-off view, because the
chip's router would then find no way to the site.

6.3 Pins
--------

The pins are placed on three sides of the block, as listed below for two engines. The side pins
stand beside the band, between the engines' north edge at y = 172.26 and the top of the die,
because the engines block M1 to M7 below it. The pins of each group are spread evenly at the
pitch given and centred in their range. The exact positions are given in the LEF.

+--------------------+-------+----------------------+------------------------------------------+------+-------+
| Side and range     | Layer | Interface            | Ports                                    | Pins | Pitch |
|                    |       |                      |                                          |      | (um)  |
+====================+=======+======================+==========================================+======+=======+
| West, y = 172.26   | M4    | Ingress, AXI4-Stream | s_axis_tvalid, s_axis_tready,            | 164  | 0.096 |
| to 195.21          |       |                      | s_axis_tdata[127:0], s_axis_tkeep[15:0], |      |       |
|                    |       |                      | s_axis_tuser[17:0]                       |      |       |
+--------------------+-------+----------------------+------------------------------------------+------+-------+
| East, y = 172.26   | M4    | Events               | ev_valid, ev_data[63:0], ev_credit       | 66   | 0.336 |
| to 195.21          |       |                      |                                          |      |       |
+--------------------+-------+----------------------+------------------------------------------+------+-------+
| North, x = 12.16   | M5    | Core clock, reset    | core_clk, core_rst_n, scan_en,           | 16   | 5.616 |
| to 102.16          |       | and test inputs      | test_mode, scan_in[11:0]                 |      |       |
+--------------------+-------+----------------------+------------------------------------------+------+-------+
| North, x = 112.16  | M5    | AHB-Lite             | ahb_hsel, ahb_haddr[15:0],               | 90   | 0.720 |
| to 180.736         |       |                      | ahb_htrans[1:0], ahb_hwrite,             |      |       |
|                    |       |                      | ahb_hsize[2:0], ahb_hwdata[31:0],        |      |       |
|                    |       |                      | ahb_hready, ahb_hreadyout, ahb_hresp,    |      |       |
|                    |       |                      | ahb_hrdata[31:0]                         |      |       |
+--------------------+-------+----------------------+------------------------------------------+------+-------+
| North, x = 190.736 | M5    | Fabric clock and     | fabric_clk, fabric_rst_n, scan_out[11:0] | 14   | 6.384 |
| to 280.736         |       | reset, scan outputs  |                                          |      |       |
+--------------------+-------+----------------------+------------------------------------------+------+-------+
| South              |       | None                 |                                          | 0    |       |
+--------------------+-------+----------------------+------------------------------------------+------+-------+

Every port is registered at its edge of the block. Inputs are budgeted for a ``BUFx2_ASAP7_75t_R``
driver and outputs for a 4 fF load. The budgets of both modes are listed below. Each is the delay
outside the block, counted from the mean clock arrival at the port registers of its clock
(section 2), with no minimum delay outside the block.

+------------------------------------------+------------+------------------+-----------------+
| Ports                                    | Clock      | func (ps)        | shift (ps)      |
+==========================================+============+==================+=================+
| s_axis_tvalid, s_axis_tdata,             | core_clk   | 450 input        | 2,000 input     |
| s_axis_tkeep, s_axis_tuser               |            |                  |                 |
+------------------------------------------+------------+------------------+-----------------+
| s_axis_tready                            | core_clk   | 450 output       | 2,000 output    |
+------------------------------------------+------------+------------------+-----------------+
| ev_credit                                | core_clk   | 555 input        | 2,000 input     |
+------------------------------------------+------------+------------------+-----------------+
| ev_valid, ev_data                        | core_clk   | 555 output       | 2,000 output    |
+------------------------------------------+------------+------------------+-----------------+
| ahb_hsel, ahb_haddr, ahb_htrans,         | fabric_clk | 1,000 input      | 2,000 input     |
| ahb_hwrite, ahb_hsize, ahb_hwdata,       |            |                  |                 |
| ahb_hready                               |            |                  |                 |
+------------------------------------------+------------+------------------+-----------------+
| ahb_hreadyout, ahb_hresp, ahb_hrdata     | fabric_clk | 1,000 output     | 2,000 output    |
+------------------------------------------+------------+------------------+-----------------+
| scan_in, scan_out                        | core_clk,  | 400 input and    | 2,000 input and |
|                                          | fabric_clk | output           | output          |
|                                          | (chain 11) |                  |                 |
+------------------------------------------+------------+------------------+-----------------+

In shift mode both clocks are the tester's 10 ns clock, and ``scan_en`` and ``test_mode`` are held
at 1. The chip's setup and hold checks at the block's edge follow from these budgets and the
clock figures of section 2.

7 Power and Scan
================

7.1 Power
---------

The block's own grid ends in M8 and M9 straps over the whole die, 1.6 um wide at a 20 um pitch,
and its supply pins are on M9. The top is fed at modelled bump sites on M9, and the chip connects
its supply to those sites. The sites stand on a square array at a 30 um pitch, centred on the die,
with VDD and VSS alternating in both directions. Each site is a 16 um pad, moved across onto the
nearest M9 strap of its net. A die of width W and height H holds floor((W - 16) / 30) + 1 columns
and floor((H - 16) / 30) + 1 rows of sites, which gives 10 x 6 sites on this die. The pitch is
30 um because at 40 um the drop at the centre of engine 0 exceeded the top's share of the limit.
The block uses every layer up to M9, so the chip routes no signal over it.

The static IR-drop limit of 3% per rail is used inside the block, 1% in the engines and 2% at the
top, counted from the M9 sites. The drop from the chip's supply to those sites is outside this
budget. The power figures are listed below.

+----------------------------+-------------------------------------------------------------+
| Figure                     | Value                                                       |
+============================+=============================================================+
| Straps                     | M8 and M9, 1.6 um wide, 20 um pitch, over the whole die     |
+----------------------------+-------------------------------------------------------------+
| Bump sites                 | 10 x 6 on M9 at a 30 um pitch, 30 VDD and 30 VSS, 16 um     |
|                            | pads                                                        |
+----------------------------+-------------------------------------------------------------+
| Power in the analysis      | 3 mW for each 256x256 macro, 1 mW for each 128x64 macro     |
+----------------------------+-------------------------------------------------------------+
| Static IR-drop limit       | 1% in the engines, 2% at the top                            |
+----------------------------+-------------------------------------------------------------+
| Static IR drop, worst      | Engine 0.37% and top 1.08% in revisions A to C, engine      |
|                            | 0.36% and top 0.88% in revision D (run 27, release 2.0),    |
|                            | engine 0.38% and top 0.93% in revision E (run 38, on the    |
|                            | commit of release 3.0)                                      |
+----------------------------+-------------------------------------------------------------+
| Static IR drop, worst,     | Engine 0.37% and top 1.09% in revisions A and B, engine     |
| repaired design at main    | 0.36% and top 0.89% in revision D, engine 0.38% and top     |
| (not released)             | 0.93% in revision E (run 40, commit 639b580, where revision |
|                            | C's top was not built)                                      |
+----------------------------+-------------------------------------------------------------+

7.2 Scan
--------

The block has 4 x NUM_ENGINES + 4 scan chains, built per clock domain and stitched in the layout.
Engine e uses chains 4e to 4e+3 and the top uses the last four. In RTL ``scan_out`` is tied low, so
the chains exist only in the netlist of the layout. The chains of the block as built in release
3.0 are listed below. Each engine's flops are shared out over its four chains. The top's chains
are two flops shorter per domain on main, since its handshake port registers left them.

+------------+------------+--------------------+--------------+
| Chains     | Clock      | Owner              | Scan flops   |
+============+============+====================+==============+
| 0 to 3     | core_clk   | Engine 0           | 6,270        |
+------------+------------+--------------------+--------------+
| 4 to 7     | core_clk   | Engine 1           | 6,270        |
+------------+------------+--------------------+--------------+
| 8, 9, 10   | core_clk   | Top, core domain   | 279 each     |
+------------+------------+--------------------+--------------+
| 11         | fabric_clk | Top, fabric domain | 141          |
+------------+------------+--------------------+--------------+

In functional mode ``scan_en`` and ``test_mode`` are 0. For shift, both are 1 and both clock ports
carry the 100 MHz shift clock. ``test_mode`` holds the engines' clock gates open. The reset
synchronizer flops are not on any chain, nor are the registers of ``s_axis_tready``, ``ev_valid``,
``ahb_hreadyout`` and ``ahb_hresp``, so that these outputs keep their reset values while both
resets are held in shift mode.

8 Engine Count
==============

The parameter ``NUM_ENGINES`` of ``gusto_dpi`` sets the number of engines and is fixed in the
hardened block. It is 2, because two engines come nearest the target of 50,000 cells over both
levels (gusto-dpi Specification, section 1.1). The design also builds with 3. The engine register
block of engine e is at 0x2000 + 0x100 x e. The effects of the count are listed below.

+------------------------+------------------------------+------------------------------+
| Item                   | 2 engines (as built)         | 3 engines                    |
+========================+==============================+==============================+
| Engine instances       | u_engine0, u_engine1         | u_engine0 to u_engine2       |
+------------------------+------------------------------+------------------------------+
| SRAM macros            | 8                            | 12                           |
+------------------------+------------------------------+------------------------------+
| Bodies open at once    | 2                            | 3                            |
+------------------------+------------------------------+------------------------------+
| scan_in and scan_out   | 12 bits                      | 16 bits                      |
+------------------------+------------------------------+------------------------------+
| Writable ENABLE bits   | 1:0                          | 2:0                          |
+------------------------+------------------------------+------------------------------+
| ENGINE register blocks | 0x2000, 0x2100               | 0x2000, 0x2100, 0x2200       |
+------------------------+------------------------------+------------------------------+
| Engine field of events | 0 or 1, 3 for the dispatcher | 0 to 2, 3 for the dispatcher |
+------------------------+------------------------------+------------------------------+
| Core outline           | Section 6.1                  | Not derived                  |
+------------------------+------------------------------+------------------------------+

9 Revisions
===========

Revisions B and C are metal-only respins of revision A. The three revisions have the same pins,
outline and keep-outs, and the same layers below M1, placement and clock tree. Only M1 and above
differ. Revision B rewires spare and tie cells in the engines (change 1) and in the top (change 2).
Revision C is revision B with spare logic gates of the top rewired into the engine register read
path (change 3). Revision D, an all-layer stepping with revision C's function, and revision E, its
1 GHz speed grade, are described at the end of this section. The differences seen by the chip are
listed below.

+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Item                       | Revision A             | Revision B             | Revision C             | Revision D             | Revision E             |
+============================+========================+========================+========================+========================+========================+
| Core clock period          | 1.111 ns (900 MHz)     | 1.111 ns (900 MHz)     | 1.111 ns (900 MHz)     | 1.111 ns (900 MHz)     | 1.000 ns (1.0 GHz)     |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Credit threshold           | Events are granted     | Events are granted     | As revision B          | As revision C          | As revision D          |
|                            | while the count is at  | while the count is at  |                        |                        |                        |
|                            | least 2                | least 4 (change 2)     |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Credits returned before    | 2                      | 4                      | 4                      | 4                      | As revision D          |
| the first event            |                        |                        |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Matches inside copies      | A match whose state    | Reported (change 1)    | As revision B          | As revision C          | As revision D          |
|                            | string lies wholly     |                        |                        |                        |                        |
|                            | inside one copy is not |                        |                        |                        |                        |
|                            | reported               |                        |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Copies whose source        | Head scan, skip and    | Scanned in full from   | As revision B          | As revision C          | As revision D          |
| carries a match flag       | tail rescan as for any | the first flagged      |                        |                        |                        |
|                            | other copy             | source word            |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Engine STATUS bit 0        | Clears while the       | As revision A (erratum | Busy until the cycle   | As revision C          | As revision D          |
|                            | engine's BODY_END      | 1)                     | after the BODY_END is  |                        |                        |
|                            | waits in the merge     |                        | granted (change 3)     |                        |                        |
|                            | (erratum 1)            |                        |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Masks that differ from     | None                   | M1 and above           | M1 and above           | All                    | All                    |
| revision A                 |                        |                        |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+
| Power on the workload of   | 44.0 mW                | 44.0 mW                | 44.0 mW                | 36.2 mW                | 38.2 mW at 1.0 GHz     |
| the gusto-dpi              |                        |                        |                        |                        |                        |
| Specification, section     |                        |                        |                        |                        |                        |
| 10.3                       |                        |                        |                        |                        |                        |
+----------------------------+------------------------+------------------------+------------------------+------------------------+------------------------+

Revisions B and C send every MATCH event that revision A sends, and the match count of BODY_END
follows the rule of its revision. Event formats, event order, the register map and the ID value are
the same in every revision, so software cannot tell them apart by ID. On revisions A and B,
software that waits for the end of a body polls bit e of STATUS (0x0104), not the engine's own
STATUS register. The exact rules are given in the gusto-dpi Interface Specification, sections
5.3, 6.4 and 10, and the changes in the gusto-dpi Specification, section 8.

Revision D is an all-layer stepping with revision C's function and lower power. Every mask may
differ, but its pins, outline, keep-outs and power pins are those of revision C at both levels, so
its views replace revision C's top and revision B's engine as a drop-in. The own comparison of the
abstracts (``make abstract-compare``, release run 27) found no difference in the outline, the 352
pins of the top and the 318 pins of the engine, their shapes and layers, the supply pins or the
keep-out openings on M1 to M4. To the chip, revision D behaves as revision C in every functional
item of the table above. The
chip's power budget may take 36.2 mW for the block on the workload of the gusto-dpi Specification,
section 10.3, against 44.0 mW for revision C.

Revision E is a speed grade of revision D with revision D's function, pins, outline, keep-outs and
power pins, so its views replace revision D's as a drop-in. The chip must supply ``core_clk`` with
a period of 1.000 ns (1.0 GHz) instead of 1.111 ns, with 33 ps of setup and 8 ps of hold
uncertainty as before. ``fabric_clk`` stays at 2.0 ns, and the port budgets (gusto-dpi
Specification, section 6.2) keep their values in nanoseconds, so they take a larger share of the
shorter core period. To the chip, revision E behaves as revision D in every cycle at every port. The power
bound on the workload is 44.03 mW at 1.0 GHz, release 1.1's figure at 900 MHz.

10 Hand-off Views
=================

The views of every revision and level are written by ``make handoff`` into
``build/handoff/<revision>/<level>/``, where the revision is A, B, C, D or E and the level is
``gusto_engine`` or ``gusto_dpi``. Revision C has only a top, whose engine views are those of
revision B. The target fails and names every view that is missing. The
views of one folder are listed below.

+------------------------------------------------+-------------------------------------------------+
| File                                           | View                                            |
+================================================+=================================================+
| <level>.gds                                    | Layout. That of gusto_dpi holds both engines.   |
+------------------------------------------------+-------------------------------------------------+
| <level>.lef                                    | Abstract                                        |
+------------------------------------------------+-------------------------------------------------+
| <level>_ss.lib, <level>_tt.lib, <level>_ff.lib | Liberty timing models at SS, TT and FF          |
+------------------------------------------------+-------------------------------------------------+
| <level>.v                                      | Final netlist, with the scan chains stitched    |
+------------------------------------------------+-------------------------------------------------+
| <level>_ss.spef, <level>_tt.spef,              | Parasitics at SS, TT and FF                     |
| <level>_ff.spef                                |                                                 |
+------------------------------------------------+-------------------------------------------------+
| func_ss.sdc, func_tt.sdc, func_ff.sdc          | Constraints of the functional mode at SS, TT    |
|                                                | and FF                                          |
+------------------------------------------------+-------------------------------------------------+
| shift_ss.sdc, shift_tt.sdc, shift_ff.sdc       | Constraints of the shift mode at SS, TT and FF  |
+------------------------------------------------+-------------------------------------------------+

Each port budget counts from the clock arrival at the level's registers. Sign-off takes it at the
register nearest the mean arrival, late for setup and early for hold, and it differs by corner and
mode. The constraints are therefore written for each mode and corner from the routed database, with
that register's arrivals resolved into the port delays, so that they give exactly the budgets that
sign-off judged. The port delays count from the ideal edge at the level's clock port, and the head
of each file gives the arrivals used and the mean. A file sources no other file and names only
ports, clocks and library cells, so it reads alone with the netlist or with the Liberty abstract of
the same corner. ``make handoff`` reads each file so, with the level's netlist, and fails on any
error or warning.

The chip takes the views of ``gusto_dpi``. Those of ``gusto_engine`` are the views that the top
was built and timed with. The top's Liberty models are written from its routed database with
propagated clocks on its extracted parasitics. The kit has one extraction rule set, so the three
SPEF files of a level are extracted with the same rules. The top's abstract must meet the
requirement of section 6.2.
