=========================
gusto-dpi Specification
=========================

1 Design
========

gusto-dpi is one slice of the web gateway's signature scanner. The chip carries eight slices, one
for each 100 GbE port. A slice takes the compressed HTTP bodies of its port, inflates each DEFLATE
stream (RFC 1951) and runs a multi-pattern automaton over the inflated bytes. A copy whose source
bytes show that no pattern can complete inside it is skipped, so most repeated text is not scanned
a second time. Matches and requests for software help leave the slice as 64-bit events.

The slice is built in ASAP7 with OpenROAD-flow-scripts. It runs at 900 MHz and, with its two
engines, holds 8 SRAM macros and about 92,000 cells (section 1.1). What is seen at the ports and
registers is given in the Interface Specification. The clock, reset, power and pin data needed by the chip are
given in the Integration Notes.

1.1 Levels
----------

The slice is built as two levels. The engine (``gusto_engine``) is hardened once and placed
``NUM_ENGINES`` times, as ``u_engine0`` and ``u_engine1`` in the block as built. The top
(``gusto_dpi``) holds the ingress dispatcher, the event merge, the AHB-Lite slave, the register
crossing and the reset synchronizers.

The number of engines is the top's parameter ``NUM_ENGINES``, which is 2 by default. It was set
from the first synthesis, which gave about 48,500 cells for each engine with the flow's default
ABC script and about 4,400 in the top. Two engines (about 101,000 cells) come nearest the
requirements' target of 50,000 cells, and three would give about 150,000. The design also builds
with three engines, which carry 12 macros instead of 8.

The requirements give the cell figures as estimates and accept two engines. The planned size is
therefore corrected to the measured one, about 92,000 cells over both levels (two engines of
about 43,600 cells and a top of about 4,700), with 8 SRAM macros. No function is cut or added to
move it.

1.2 Throughput
--------------

The core clock is set by the port rate. A 128-bit beat at 900 MHz carries 115.2 Gb/s, which is one
100 GbE port with room for headers. Compressed bodies are under a tenth of the port's bytes, so
each engine is sized for the inflated rate of one body at a time. The targets per engine are one
literal or unskipped byte per cycle and 16 skipped bytes every two cycles. Section 7.2 gives the
figures that the testbench measures.

2 Engine
========

Each engine works on one body at a time. Its units are listed below in data-flow order.

+-----------------------------+--------------------------------------------------------------+------------------------------+
| Unit                        | Job                                                          | Storage                      |
+=============================+==============================================================+==============================+
| Input buffer and bit window | Takes beats from the dispatcher, detects the framing, strips | 4 beats of 16 bytes in flops |
|                             | a gzip or zlib header and consumes its trailer, packs bytes, |                              |
|                             | refills a 64-bit window with up to 32 bits a cycle           |                              |
+-----------------------------+--------------------------------------------------------------+------------------------------+
| Huffman decoder             | Block headers, stored, fixed and dynamic blocks, code-length | 128x64 SRAM, limit, base and |
|                             | decode, canonical table build, symbol decode                 | count registers              |
+-----------------------------+--------------------------------------------------------------+------------------------------+
| Symbol resolve              | Literal, length, distance and extra bits, distance checks    | 8-entry command queue        |
+-----------------------------+--------------------------------------------------------------+------------------------------+
| Copy unit                   | History write, copy reads, forwarding of recent bytes, byte  | Two 256x256 SRAM banks,      |
|                             | rotate, skip decision, tail rescan                           | 48-byte recent-byte buffer   |
+-----------------------------+--------------------------------------------------------------+------------------------------+
| Matcher                     | Byte class, automaton step, depth and match flag of each     | 256x256 SRAM, class map in   |
|                             | byte, match events                                           | flops                        |
+-----------------------------+--------------------------------------------------------------+------------------------------+
| Engine control              | Clock gate enable, reset register, configuration access,     | 8-entry event FIFO           |
|                             | status                                                       |                              |
+-----------------------------+--------------------------------------------------------------+------------------------------+

The front of the engine (input buffer to symbol resolve) hands the back (copy unit and matcher) one
command at a time from the command queue. The copy unit issues a scanned byte only while at most 7
events are queued or in flight in the matcher's three stages, so that every byte finds a place in
the event FIFO. A byte holds its place for about five cycles from its issue to its event's grant,
so with 8 entries a match at every byte still runs at one byte per cycle. A command is a literal, a copy (length 3 to 258,
distance 1 to 8192), the end of the body or a slow-path request. The framing rules are given in the
Interface Specification, section 4.

2.1 One-cycle loops
-------------------

Three loops close in one cycle and set the engine's clock. Their budgets are derived in
section 6.1.

1. **Bit-window advance.** The window register feeds fifteen comparisons against the left-aligned
   code limits of the current table. The shortest length whose limit exceeds the window prefix is
   the code length, and the window shifts by it in the same cycle. The symbol index leaves the
   loop and addresses the 128x64 SRAM, which gives the symbol one cycle later. Each code length
   keeps three counts of its codes in canonical order: literals, literals with the end-of-block
   code, and those with lengths 3 to 10, which carry no extra bits. The distance table keeps a
   count of codes 0 to 3 in the same way. A literal is therefore known before its symbol is read
   and runs at one a cycle. A length and distance pair takes three cycles, or two when neither
   carries extra bits. Lengths of 11 and more stall once for their extra bits, which their copy of
   at least 11 cycles hides.
2. **Skip decision.** A registered history word (16 source bytes with their depths and flags, and
   the word's summary bits) selects the next read. This is either the next word of the copy or the
   word where a rescan starts. The address reaches both banks in the same cycle. A skipped span
   moves 16 bytes every two cycles.
3. **Automaton step.** The table's output word (the current state's row) goes through a 28-to-1
   selection by the class of the next byte, which was registered one cycle earlier. The selected
   state addresses the table again.

2.2 Skip rules
--------------

A full scan of the inflated text enters a state after every byte. Patterns are at most 63 bytes
long, so the depth of a state (the length of its string) fits in 6 bits. The table compiler refuses
a longer pattern. Each byte is written to history with a depth and a match flag. The stored depth
is never below the true depth, and the flag is set wherever a match ends. The skip rules rely on
that invariant alone.

1. The head of a copy is scanned until the automaton's depth is no longer than the number of copy
   bytes scanned so far.
2. The middle is skipped. Each skipped byte is written with its source depth, limited to its offset
   in the copy plus one, and with its source flag.
3. The tail is rescanned from the root state, starting as many bytes before the copy's end as the
   source depth at that end, but no earlier than the copy's first byte. The rescan only restores
   the automaton state. Tail bytes keep the depths and flags of rule 2, because a rescan from the
   root gives depths below the true ones.

Once the head scan ends, the string of the current state lies inside the copy, and it stays there
because depth and offset grow by at most one per byte. A rescan that starts at the copy's first
byte therefore loses no state.

Rescans read the copy's destination bytes, which have already been written or are forwarded, and
never its source. At a distance near 8192 the copy's own writes replace its source words in the
window, so the source can no longer be read by the time the tail is rescanned.

Revision A reports a match wherever the full scan enters a match state, except where the string of
that state lies wholly inside one copy. Revision B reports those matches as well. It scans in full
from the first source word of a copy that carries a match flag. When the flag is found while the
head is still being scanned, the head scan continues from its running state. A flag found after a
skip step restarts the scan at the root, at that word's first byte minus the stored depth of the
byte before it, and no earlier than the copy's first byte. The exact rules of both revisions are given in the Interface
Specification, section 5.

2.3 Recent bytes
----------------

History words reach their bank several cycles after their last byte leaves the matcher. The copy
unit therefore keeps the last 48 inflated bytes with their depths and flags in flops and forwards
from them whenever a source byte is newer than the last word written. A copy with a distance under
16 repeats its last bytes from that buffer. A step whose source byte still waits for its depth
stalls.

Change 1 checks the source flags of the copy's lanes of each source word after forwarding, because
a copy served from the recent-byte buffer has no history word whose any-flag bit it could read.
The result is registered and feeds the skip decision. Revision A carries the check dormant
(section 8.1).

2.4 Slow path
-------------

A copy whose distance exceeds 8192 bytes or exceeds the bytes inflated so far, a format error, a
body that ends before its final block, and bytes after the final block and its trailer end the
engine's work on a body. The engine emits a SLOW_PATH event with the reason and the inflated
offset, drops the rest of the body's beats and ends with a BODY_END event. The reasons and offsets
are given in the Interface Specification, section 6.

3 Memories
==========

Every memory is a platform fakeram macro behind a wrapper. Reads are registered and return the old
data on a read during a write. There is no write mask. The output is undefined in a cycle after one
with the chip enable low, so a unit that needs a word held keeps it in flops. Each macro has a
typical timing view only, so sign-off derates it by 10%. The macros of one engine are listed below.

+------------------+-------+--------------+----------------------------------------------------------+
| Macro            | Count | Size (um)    | Contents                                                 |
+==================+=======+==============+==========================================================+
| fakeram7_256x256 | 3     | 33.25 x 84.0 | History bank 0 (even words), history bank 1 (odd words), |
|                  |       |              | automaton table                                          |
+------------------+-------+--------------+----------------------------------------------------------+
| fakeram7_128x64  | 1     | 16.72 x 21.6 | Code lengths (4 bits each, 20 words) and symbols in      |
|                  |       |              | canonical order                                          |
+------------------+-------+--------------+----------------------------------------------------------+

The window is the last 8192 inflated bytes. The word address of a byte is ``position[12:4]`` and
its bank is ``position[4]``. A history word is laid out as follows.

+---------+------------------------------------------------------------------------+
| Bits    | Content                                                                |
+=========+========================================================================+
| 239:0   | 16 lanes of 15 bits, byte 0 in the lowest lane, each holding the byte, |
|         | its 6-bit depth and its match flag                                     |
+---------+------------------------------------------------------------------------+
| 255:240 | Summary of the word, with the any-flag bit in bit 240                  |
+---------+------------------------------------------------------------------------+

The summary is written in both revisions. An automaton word holds one state's row, laid out as
follows.

+---------+------------------------------------------------------+
| Bits    | Content                                              |
+=========+======================================================+
| 223:0   | Next state for class c in bits 8c+7:8c (c = 0 to 27) |
+---------+------------------------------------------------------+
| 229:224 | Depth of the state                                   |
+---------+------------------------------------------------------+
| 230     | Match flag                                           |
+---------+------------------------------------------------------+
| 246:231 | Match ID                                             |
+---------+------------------------------------------------------+
| 255:247 | Zero                                                 |
+---------+------------------------------------------------------+

The class map (256 entries of 5 bits) is kept in flops in each engine. The fixed Huffman code is
decoded by logic, so only dynamic blocks build the SRAM table.

4 Clocks, Resets and Modes
==========================

4.1 Clocks
----------

The two clocks are asynchronous to each other. They are given below.

+------------+--------+-------------+-------------+--------------------------------------+
| Clock      | Period | Setup       | Hold        | Domain                               |
|            | (ns)   | uncertainty | uncertainty |                                      |
|            |        | (ps)        | (ps)        |                                      |
+============+========+=============+=============+======================================+
| core_clk   | 1.111  | 33          | 8           | Engines, ingress, event merge, core  |
|            |        |             |             | registers, core half of the crossing |
+------------+--------+-------------+-------------+--------------------------------------+
| fabric_clk | 2.000  | 60          | 8           | AHB-Lite slave, fabric half of the   |
|            |        |             |             | crossing                             |
+------------+--------+-------------+-------------+--------------------------------------+

4.2 Modes
---------

Two modes are timed. Their settings are given below.

+-------+---------------------------------------------------+---------+-----------+
| Mode  | Clocks                                            | scan_en | test_mode |
+=======+===================================================+=========+===========+
| func  | Both clocks at the periods of section 4.1         | 0       | 0         |
+-------+---------------------------------------------------+---------+-----------+
| shift | Both clock ports carry the tester's 100 MHz shift | 1       | 1         |
|       | clock (10 ns)                                     |         |           |
+-------+---------------------------------------------------+---------+-----------+

4.3 Clock gates
---------------

Each engine has one clock gate at the root of its tree, behind a wrapper around ``ICGx1``, with
``test_mode`` on its test enable. The gate is enabled while the engine is busy, while the
dispatcher presents a beat to it, while a configuration access to it is pending, while its event
FIFO is not empty and while its reset register is asserted. The reset register and the gate are
the only logic of the engine on the ungated clock. This lets the register sample the end of a
reset while the gate is closed.

4.4 Resets
----------

Each domain has its own reset pin (``core_rst_n`` and ``fabric_rst_n``). It is asserted
asynchronously and released through a synchronizer in the top. Each synchronizer is two
``DFFASRHQNx1`` cells with an asynchronous clear, instantiated in its wrapper, so that simulation
with the cell models clears it at time zero under a reset held from power-up, as the silicon does.
Every other flop has a synchronous reset, because ASAP7 has no scan flop with an asynchronous one. The engines receive the
synchronized core reset through their own reset registers, one cycle later than the top. Pure data
storage and data pipelines have no reset, and the class map and automaton table keep their
contents through a core reset.

The minimum length of each reset clears both synchronizers, the engines' reset registers and the
crossing handshake. The lengths, the cycle from which each port works and the effect of each reset
alone are given in the Interface Specification, section 8.

4.5 Register crossing
---------------------

Register accesses cross from the fabric domain to the core domain by a four-phase request and
acknowledge handshake, one access at a time. The held address, data and direction have no reset
and load only while request and acknowledge are both low. The core domain sees the fabric domain's
reset through a synchronizer and the fabric domain sees the core's, and each half of the handshake
is cleared when either side resets. An access cut by either reset is therefore performed once with
its own address and data, or not at all.

5 Floorplan and Power
=====================

5.1 Outline
-----------

The top's core holds the synthesized cells and the macros of both levels at the starting
utilization of 52%. The engines carry the keep-out inside their own outlines and stand flush side
by side, so the top's core is exactly two engines wide, and the band of top logic above them is
what the 1.5 to 1 rectangle leaves. The areas at RTL freeze are listed below.

+----------------------------------------------------+------------+
| Item                                               | Area (um2) |
+====================================================+============+
| Engine cells, synthesis at RTL freeze              | 5,253      |
+----------------------------------------------------+------------+
| Engine macros, 3 x 33.25 x 84.0 + 16.72 x 21.6     | 8,740      |
+----------------------------------------------------+------------+
| Top cells, synthesis at RTL freeze                 | about 650  |
+----------------------------------------------------+------------+
| Both levels, 2 x (5,253 + 8,740) + 650             | 28,636     |
+----------------------------------------------------+------------+
| Top core at 52%, 28,636 / 0.52                     | 55,070     |
+----------------------------------------------------+------------+

Each engine holds its own cells and macros at about 60%, so that its standard cells take under
half of the area that its macros leave free. With the keep-out the engine's core needs
(5,253 + 8,740) / 0.60 + 900 = 24,222 um2. The engine's width W must be a multiple of 0.432 um,
which is whole sites (0.054 um) and whole M5 pitches (0.048 um), so that engine 1, abutting
engine 0, finds its pins on the same tracks. The die is (2 W + 4.32) x (H + 4.32) um at 1.5 to 1,
with 2.16 um margins and a core of height H in whole rows (0.27 um).

W = 334 x 0.432 = 144.288 um gives a core 288.576 um wide, a die 292.896 um wide and a core of
190.89 um (707 rows). The engine's core of 24,222 um2 over 143.208 um needs 169.14 um. The
engine is rounded down to 630 rows, 170.1 um, which holds its contents at 60.04%, and the band
above it is 20.79 um. The top's 52% counts the keep-outs as core, as the rule of the plan does;
without them the top is at 53.7%. The outlines are listed
below.

+----------+--------------------------------+-----------------------------------------------------+
| Level    | Outline (um)                   | Utilization at the floorplan                        |
+==========+================================+=====================================================+
| Engine   | 144.288 x 170.1, core inset    | 60.0% of the core less the keep-out, 57.8% of the   |
|          | 0.54                           | whole core                                          |
+----------+--------------------------------+-----------------------------------------------------+
| Top      | die 292.896 x 195.21 (57,176   | 52.0% of the whole core, counting the cells and     |
|          | um2, 1.50 to 1), core 288.576  | macros of both levels; 53.7% of the core less both  |
|          | x 190.89                       | keep-outs                                           |
+----------+--------------------------------+-----------------------------------------------------+

5.2 Band
--------

The band carries the top's own cells, about 920 um2 after routing in the first full pass, and
every bus between the top and the engines. Its 77 rows hold about 1,020 usable tracks east to
west: 462 M2 tracks clear of the rails, about 280 M4 tracks clear of the rails' via pads under
the M5 straps, and about 275 M6 tracks. The widest cut lies just west of engine 0's beat pins. It
is crossed by the beat bus (154 signals, shared by both engines), engine 0's events (66), the
dispatcher's events on their way to the merge at the east end (66), the configuration bus (83)
and the scan, busy and clock nets, about 380 signals or 37% of the tracks. The ``s_axis_`` pins
(164) stand on M4 on the west edge beside the band, two tracks apart, and the ``ev_`` pins on the
east edge.

5.3 Top placement
-----------------

Pins are placed on three sides: ingress on the west, events on the east, and AHB-Lite, clocks,
resets and scan on the north. The ingress registers sit at the band's west end, the AHB slave and
the crossing at its middle under the north pins, and the event merge and output registers at its
east end. The engines block M1 to M7 below the band, so the ``s_axis_`` and ``ev_`` pins are placed
beside the band. Engine 0 stands against the west edge and engine 1 against the east edge, both on
the south edge with their pins facing the band.

The keep-out is 30 x 30 um on each engine's south edge, 10 um from its west edge. In the top it
lies at (12.16, 2.16) to (42.16, 32.16) um from the lower-left corner of the die in engine 0 and
at (156.448, 2.16) to (186.448, 32.16) um in engine 1, both in the south half and off the core's
center. The chip places its thermal sensor and process monitor in engine 0's, and reaches it on
M1 to M4 from the die's south edge across the 2.16 um margin, where the top has no shape on those
layers. Each has a placement blockage and routing blockages on M1 to M4, power rails included,
and the rows are cut around it. The engine's M5 to M7 straps pass over it.

5.4 Engine placement
--------------------

The copy unit's loop takes the north-west of the engine. History bank 0 (MY, pins east) stands
4 um inside the west edge, under a 12 um band kept for the input buffer. Bank 1 (R0, pins west)
faces it across an 18.5 um channel, and the copy unit sits in the channel between their pin
edges. The automaton table (R0, pins west) stands 4 um inside the south-east corner with its pins
facing an 18 um channel beside bank 1, where the matcher sits. The 128x64 SRAM (R0, pins west)
stands in the east, 22 um above the table, with the decoder around it. The keep-out takes the
south edge under the banks.

Every engine pin is on the north edge, facing the band. Configuration enters in the west part of
the edge, over bank 0, and clock, reset and test pins follow. Events leave over the copy unit's
channel and bank 1, and beats enter in the east half over the matcher's channel, the input buffer
and the decoder.

Macros are placed only as R0 or MY, because their pins are on M4 and M4 is horizontal. The rows in
the 4 um insets carry taps placed by script, because the flow's tap command skips rows this short,
and are kept for spare groups.

5.5 Layers and power
--------------------

Signals route on M1 to M7 at both levels. The engine's grid has M1 and M2 rails, M5 and M6 straps,
and M7 straps that are its power pins. The top adds M8 and M9 straps over the whole die and its own
M1 to M7 grid in the band. The top is fed at modelled bump sites on M9, as the
Integration Notes state.

The static IR-drop limit of 3% per rail is shared out as 1% inside the engine and 2% at the top,
because the drops of the two levels add. It is checked at 3 mW for each 256x256 macro and 1 mW for
each 128x64 macro.

6 Budgets
=========

6.1 One-cycle loops
-------------------

The one-cycle loops are budgeted at SS (0.63 V, 100 C) with 33 ps of setup uncertainty and 5%
derate on cells and nets. The SRAM figures are the library's 218 ps clock to output and 50 ps
setup with the 10% derate of a typical-only view. A scan flop's clock to output is taken as 110 ps
and its setup as 35 ps. The time left for logic and wire is the 1,111 ps period less the fixed
costs, divided by 1.05 for the derate and rounded down to 5 ps. The budgets are listed below.

+-----------------------------+----------------------------------------+-----------+
| Path                        | Fixed costs (ps)                       | Left for  |
|                             |                                        | logic and |
|                             |                                        | wire (ps) |
+=============================+========================================+===========+
| Automaton step, SRAM out to | 240 clock to output, 55 setup, 33      | 745       |
| SRAM address                | uncertainty                            |           |
+-----------------------------+----------------------------------------+-----------+
| Skip decision, flop to both | 110 clock to output, 55 setup, 33      | 725       |
| banks' address              | uncertainty, 150 reserved for change 1 |           |
+-----------------------------+----------------------------------------+-----------+
| Bit-window advance, flop to | 110 clock to output, 35 setup, 33      | 885       |
| flop                        | uncertainty                            |           |
+-----------------------------+----------------------------------------+-----------+

For example, the automaton step leaves 1,111 - 240 - 55 - 33 = 783 ps, and 783 / 1.05 gives
745 ps. A gate at SS costs roughly 15 to 25 ps. Flop-to-flop paths are therefore kept under about 12 to
14 gate levels plus wire, with no more than one 16-bit adder or comparator chain in series in one
cycle.

6.2 Ports
---------

Every port is registered at its edge. Budgets count from the mean clock arrival at the port
registers. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs see 4 fF. The ingress figure
also applies to ``s_axis_tready`` and the events figure to ``ev_credit``, because the requirements
give one figure for each interface. The port budgets are derived in the same way as in section 6.1
and are listed below.

+---------------------------+------------+-----------------------------------------+-----------+
| Path                      | Clock      | Fixed costs (ps)                        | Left for  |
|                           |            |                                         | logic and |
|                           |            |                                         | wire (ps) |
+===========================+============+=========================================+===========+
| Ingress pin to register   | core_clk   | 450 input delay, 33 uncertainty, 35     | 560       |
|                           |            | setup                                   |           |
+---------------------------+------------+-----------------------------------------+-----------+
| Register to s_axis_tready | core_clk   | 450 output delay, 33 uncertainty, 110   | 490       |
|                           |            | clock to output                         |           |
+---------------------------+------------+-----------------------------------------+-----------+
| ev_credit to register     | core_clk   | 555 input delay, 33 uncertainty, 35     | 460       |
|                           |            | setup                                   |           |
+---------------------------+------------+-----------------------------------------+-----------+
| Event register to pin     | core_clk   | 555 output delay, 33 uncertainty, 110   | 390       |
|                           |            | clock to output                         |           |
+---------------------------+------------+-----------------------------------------+-----------+
| AHB pin to register       | fabric_clk | 1,000 input delay, 60 uncertainty, 35   | 860       |
|                           |            | setup                                   |           |
+---------------------------+------------+-----------------------------------------+-----------+
| AHB register to pin       | fabric_clk | 1,000 output delay, 60 uncertainty, 110 | 790       |
|                           |            | clock to output                         |           |
+---------------------------+------------+-----------------------------------------+-----------+

6.3 Hold
--------

Every SRAM input has 50 ps of hold in the library, or 55 ps after the derate, at every corner.
With the 8 ps hold uncertainty an input needs about 63 ps at FF. An engine has 871 such inputs
(266 on each 256x256 macro and 73 on the 128x64). Their delay cells go on the short inputs of the
address and data multiplexers and never on the skip decision's own path. Each bank's address pins
are driven by one buffer shared by both banks. The SRAM clock pins are on the register tree, not
on a separate macro tree.

6.4 Cells
---------

SLVT cells stay at or under 28% of all cells, with RVT flops and clock buffers. Spare cells take at
least 2% of each level's cell area, in groups of NAND2, NOR2, INV, AOI22, OAI22, XOR2, BUF and one
flop, each group with its tie cells. Every point of each level's core lies within 25 um of a group.
This needs groups in the engine's inset rows, two groups in the copy unit's channel beside the skip
decision, and groups along the top's band.

6.5 Timing at placement
-----------------------

The placement run of commit 4cc92fa is timed at SS with a 5% derate (10% on the SRAMs), 33 ps of
setup uncertainty, ideal clocks and scan flops. The top is timed through the engine's SS view.
The slacks are listed below. They are estimates, because the SRAM macros have a typical timing
view only. No clock tree, routing or hold analysis has been run yet.

+------------------------------------------+------------+----------------------------------------+
| Path                                     | Slack (ps) | Note                                   |
+==========================================+============+========================================+
| Engine, worst path                       | +20.0      | Code table SRAM to the bit-window      |
|                                          |            | register. TNS 0.                       |
+------------------------------------------+------------+----------------------------------------+
| Bit-window advance, code table and       | +20.0      |                                        |
| decoder state into the window            |            |                                        |
+------------------------------------------+------------+----------------------------------------+
| Skip decision to bank 0 address          | +296.1     | The 150 ps reserve for change 1 holds. |
+------------------------------------------+------------+----------------------------------------+
| Skip decision to bank 1 address          | +360.2     |                                        |
+------------------------------------------+------------+----------------------------------------+
| Automaton step                           | +448.2     |                                        |
+------------------------------------------+------------+----------------------------------------+
| Top, worst path                          | +46.0      | Engine 0's ev_valid through the merge  |
|                                          |            | grant to the engines' ev_ready. TNS 0. |
+------------------------------------------+------------+----------------------------------------+

7 Test
======

7.1 Scan
--------

Scan chains are built per clock domain. Each engine has four core_clk chains, and engine e uses
chains 4e to 4e+3 of the scan ports. The top has four chains of its own after those of the
engines (8 to 11 as built), three on core_clk and one on fabric_clk. Flops are swapped to
``SDFHx1`` by a script after floorplan and stitched by location after global placement, because
the flow's scan commands do not work on ASAP7. The reset synchronizer flops and the four handshake port
registers are not scanned, and no chain ends on a synchronizer's first stage. A shift simulation flushes every chain at both levels. The scan ports
are listed in the Integration Notes, section 7.2.

7.2 Verification
----------------

The top's testbench is written from the Interface Specification against a Python reference model
that inflates, scans and predicts the events. Test bodies are made by a generator in the
repository. It uses Python zlib for raw, zlib and gzip streams, and its own encoder for exact
shapes such as 258-byte copies, short distances, stored blocks and format errors. The bench runs
are listed below.

+--------------+-----------------------------------------------------------------------+
| Run          | Content                                                               |
+==============+=======================================================================+
| workload     | The three throughput bodies, one engine each, and the activity for    |
|              | power                                                                 |
+--------------+-----------------------------------------------------------------------+
| formats      | Each framing, the format errors, truncation and trailing bytes        |
+--------------+-----------------------------------------------------------------------+
| copies       | Copies at every distance from 1 to 64 and from 8128 to 8192, patterns |
|              | split across copies                                                   |
+--------------+-----------------------------------------------------------------------+
| interleave   | Interleaved bodies, restarts, starts that wait for a draining engine, |
|              | withheld credits                                                      |
+--------------+-----------------------------------------------------------------------+
| random1      | Random bodies against the model, with credits returned one at a time  |
+--------------+-----------------------------------------------------------------------+
| random2      | Random bodies against the model, with credits in bursts and pauses in |
|              | the stream                                                            |
+--------------+-----------------------------------------------------------------------+
| core_reset   | Core reset alone, in mid-traffic, and accesses in the first cycle     |
|              | after it                                                              |
+--------------+-----------------------------------------------------------------------+
| fabric_reset | Fabric reset alone, in each cycle of a register access, and accesses  |
|              | in the first cycle after it                                           |
+--------------+-----------------------------------------------------------------------+
| both_resets  | Both resets together at their minimum lengths from a random state     |
+--------------+-----------------------------------------------------------------------+
| registers    | Register map, error responses, refused writes, enable and disable     |
+--------------+-----------------------------------------------------------------------+
| copy_rate    | Copy timing by distance code, and each engine's BYTES, SCANNED and    |
|              | SKIPPED after bodies sent one at a time, against the model            |
+--------------+-----------------------------------------------------------------------+
| busy_status  | Each engine's STATUS and the top's STATUS while its BODY_END waits in |
|              | the merge and after it has left, by the rule of the revision          |
+--------------+-----------------------------------------------------------------------+

The event checker predicts which engine runs each body from the dispatch rules of the Interface
Specification, section 3.2, and checks the engine field of every event. The formats run ends with
directed bodies on each engine alone, and the both_resets run ends with a pass in shift mode
followed by traffic. The bench takes ``+revision=A``, ``B`` or ``C``. Revision C behaves as
revision B everywhere except in busy_status.

The workload run prints three figures. Each is 1000 times the inflated bytes of one engine's body
over the cycles from its first beat accepted to its BODY_END event. Each figure holds for any byte
values, any Huffman code and any table of the Interface Specification, section 5.1, a match at
every byte included, while the credit count stays above the threshold. The targets and the figures
of the sign-off bench in run 36 (twelve runs, all passing, on revisions A and B) are listed below.

+-----------------------------+---------------------------------------------+------------+------------+
| Figure                      | Body                                        | Target     | Measured   |
+=============================+=============================================+============+============+
| literal_bytes_per_kcycle    | One dynamic block of 32,768 literals        | At least   | 979.8      |
|                             |                                             | 950        |            |
+-----------------------------+---------------------------------------------+------------+------------+
| short_copy_bytes_per_kcycle | One dynamic block of 300 literals, then     | At least   | 986.9      |
|                             | 3-byte copies at distance 300, 32,768 bytes | 950        |            |
|                             | in all                                      |            |            |
+-----------------------------+---------------------------------------------+------------+------------+
| skip_bytes_per_kcycle       | The ratio between two bodies that differ    | At least   | 8090.2     |
|                             | only in 128 extra 258-byte copies at        | 6000       |            |
|                             | distance 1024 over text that leaves the     |            |            |
|                             | automaton at depth 0                        |            |            |
+-----------------------------+---------------------------------------------+------------+------------+

Line and branch coverage of the sign-off bench are both at least 90%.

A four-state simulation in Icarus checks that no control output is unknown after reset.

8 Metal-only Respin
===================

Revision A is closed with the spare cells in place. Revision B changes only M1 and above. The
layers below M1, the placement and the clock tree are frozen, and only spare and tie cells change
function.

8.1 Provisions in revision A
----------------------------

Change 1 needs sequencing state in the copy unit: a check of the source flags of each copy word, a
restart of the scan, a reload of the window and a full scan of the rest of the copy. That is far
more than the few spare gates beside the skip decision could build, and it would lengthen the
skip loop. Revision A therefore carries all of change 1's logic, held dormant by one tied enable,
and change 2's threshold behind one tied input. Revision A carries the following:

* the any-flag bit in bit 240 of each history word, written in both revisions,
* change 1's flag check and sequencing in the copy unit, whose every effect passes through the
  kept skip select (``u_scan.u_copy_unit.u_skip_select``). Its input ``change_enable`` is tied low,
  so revision A behaves exactly as without it, cycle by cycle. The check registers its result
  (``source_any_flag``), so the skip loop starts on flops alone,
* the event merge's threshold in the kept credit select (``u_event_merge.u_credit_select``), whose
  input ``change_input`` is tied low, so the merge grants from two credits,
* two spare groups beside each kept module, with tie-high and tie-low cells,
* 150 ps of the skip loop's budget reserved for change 1 (section 6.1).

The dormant logic of change 1 costs 409 cells (39 um2) in the engine's synthesis. Both kept
modules keep their gates and their tied inputs through synthesis.

8.2 Change 1
------------

Change 1 scans in full the copies whose source carries a match flag. Repeats in copied text are
then reported, by revision B's rule (section 2.2). It awaits the customer's approval. Before a
byte of a copy word is scanned or skipped, the source flags of the copy's lanes in that word are
checked in a cycle that produces nothing. A flag found during the head continues the head scan
from its running state with every match reported. A flag found after a skip step restarts the scan
at the root, as many bytes before the word as the stored depth of the byte before it but never
before the copy's first byte, restores the state without events, and then scans the rest of the
copy in full with the scanned depths and flags written. Copies that revision A never skips
(distance under 16 or length under 32) are scanned with events on.

The change moves ``change_enable`` from its tie-low cell to a tie-high cell of a nearby spare
group. Synthesis of the patched RTL differs from revision A's in that one tie connection and
nothing else. The change adds no logic level to the skip loop, because the trigger's gate is
already in place in revision A.

8.3 Change 2
------------

Change 2 is for the next stepping of the policy engine, which returns credits two cycles later.
The event merge stops granting below four credits instead of two. The kept credit select computes
the grant condition as any of the count's bits 7 to 2, or bit 1 with ``change_input`` low. The
change moves ``change_input`` from its tie-low cell to a tie-high cell of a nearby spare group.

8.4 ECO flow
------------

The frozen design's RTL and scripts stay as they are, so the revision A database can be rebuilt.
Each change is a patch in ``eco/`` that is applied to a copy of the RTL, and a Tcl stage that
rewires spare and tie cells on the routed revision A database. The result is proved equivalent to
the patched RTL and signed off again under the same limits, with a ``[frozen]`` table. The engine's
revision B views replace its revision A views in the top, so the top's two GDS also differ only on
M1 and above. Both revisions are done when both pass sign-off and the layer comparison is clean.

8.5 Change 3 (revision C)
-------------------------

Revision C is a second metal-only respin, made after release 1.0 on the layers below M1 of
revisions A and B. It fixes erratum 1 of the gusto-dpi Interface Specification (section 10): in
revisions A and B, bit 0 of an engine's STATUS register shows the engine's own busy flag, which
drops when the engine passes its BODY_END to the event merge, while the busy rule of section 3.2
of that document keeps the engine busy until the cycle after the merge grants it. The dispatcher
and the top's STATUS register already follow the rule, through the top's ``engine_busy``, which is
the engine's ``busy`` output ORed with its BODY_END held in the merge.

Change 3 lies in the top's register read path. When an engine register read is returned, bit 0 is
ORed with ``engine_busy[e]`` of the engine read, under a decode of register offset 0. The engine
and its views stay those of revision B. The busy rule of each revision is given below.

+----------+----------------------------------------------+----------------------------------------+
| Revision | Engine STATUS bit 0                          | Top STATUS (0x0104) bit e              |
+==========+==============================================+========================================+
| A, B     | Set in the cycle after a start beat is       | Busy of section 3.2: set until the     |
|          | accepted, cleared in the cycle after the     | cycle after the merge grants the       |
|          | BODY_END leaves the engine (erratum 1)       | BODY_END                               |
+----------+----------------------------------------------+----------------------------------------+
| C        | Busy of section 3.2, equal to the top's bit  | Busy of section 3.2                    |
+----------+----------------------------------------------+----------------------------------------+

The change is built from the top's spare logic gates, not from a tie swap. Its cone is derived
from the RTL change and attached to nets found from register and port pins, because synthesis of
the patched top renames generated nets across the flattened netlist. It takes 19 gates: a NAND and
NOR tree of 7 gates decodes offset 0 from the inverted outputs of the held address register, and
each engine gets 6 gates that decode its held BODY_END from the merge's holding flops, form its
busy with the engine's ``busy`` pin, invert the read bit and merge the three. An AOI22 with both
second inputs tied high stands in for a NOR2, and an OAI22 with both tied low for a NAND2, where
a group's own gate of that kind is taken. The stage moves no cell and writes the list of spare
cells that it used, which the own spare check leaves out of the free spares. The gate list, the
spares and their distances are given in gusto-dpi Runs, run record of change 3.

9 Sign-off
==========

Sign-off is configured for the engine and for the top, each including its locked limits, with
revision B of both levels, revision C of the top and revision D of both levels as variants. The project's own scripts cover flat timing across both levels,
utilization, clock skew and insertion delay, the SLVT share, spare coverage, the keep-out, pin
sides, macro orientation, scan shift through every chain and the four-state reset simulation.

The figures below come from run 27, one ``make signoff`` on a clone of release 2.0 that built
revisions A, B and C of the RTL of commit ec07ed9 with the patches of section 8 on the outline of
section 5, and revision D beside them, and judged them with the sign-off command and the own
scripts (gusto-dpi Runs, run record of release 2.0). Revisions A, B and C gave the figures of
release 1.1 (run 23) again. Where revision B or C differs from revision A, its figure is given as
well. Revision D's figures are given in section 10. Every SRAM macro has a typical timing and power
view only, derated by 10% for timing, and each one-cycle loop runs through a macro, so the setup,
hold, skip-loop and power figures are estimates and are marked so. The main targets and their
figures are listed below.

+----------------------------+--------------------------------+--------------------------------------+
| Target                     | Limit                          | Figure                               |
+============================+================================+======================================+
| Cells, both levels         | About 92,000 as planned        | 93,042 after synthesis (2 x 44,031 + |
|                            | (section 1.1)                  | 4,980)                               |
+----------------------------+--------------------------------+--------------------------------------+
| Engine logic cells without | At most 1.5 x 28,000 = 42,000  | 40,161                               |
| buffers and ties           |                                |                                      |
+----------------------------+--------------------------------+--------------------------------------+
| Top die                    | At most 57,200 um2, 1.5 to 1   | 292.896 x 195.21 um, 57,176 um2      |
+----------------------------+--------------------------------+--------------------------------------+
| Setup at SS, both clocks   | 5% OCV, no violation           | Estimate: engine +22.4 ps, top       |
|                            |                                | +40.6 ps (revision B +41.0 ps,       |
|                            |                                | revision C +40.8 ps), flat +22.4 ps  |
+----------------------------+--------------------------------+--------------------------------------+
| Skip loop slack at SS      | At least 150 ps (revision A),  | Estimate: 344.4 ps in revision A,    |
|                            | at least 0 (revision B)        | 344.5 ps in revision B, change 1     |
+----------------------------+--------------------------------+--------------------------------------+
| Hold at SS and FF          | No violation                   | Estimate: engine +5.1 ps (revision B |
|                            |                                | +4.6 ps), top +3.7 ps (revisions B   |
|                            |                                | and C +3.6 ps), flat +5.1 ps at FF   |
+----------------------------+--------------------------------+--------------------------------------+
| SLVT share                 | At most 28% of cells           | Engine 12.0%, top 9.5%               |
+----------------------------+--------------------------------+--------------------------------------+
| Spare cell area            | At least 2% of each level      | Engine 2.29%, top 2.24% (revision C  |
|                            |                                | 2.01% still free after change 3)     |
+----------------------------+--------------------------------+--------------------------------------+
| Spare coverage             | Every point within 25 um       | Worst 23.52 um (engine), 23.71 um    |
|                            |                                | (top)                                |
+----------------------------+--------------------------------+--------------------------------------+
| Static IR drop             | 1% engine, 2% top              | Engine 0.37%, top 1.08%              |
+----------------------------+--------------------------------+--------------------------------------+
| Throughput                 | Section 7.2                    | 969.1, 967.7 and 8,098.1 bytes per   |
|                            |                                | kcycle                               |
+----------------------------+--------------------------------+--------------------------------------+
| Revisions B and C, frozen  | No change below M1, in the     | 0 changes of 6 items at each level   |
| items                      | placement or the clock tree    | and revision                         |
+----------------------------+--------------------------------+--------------------------------------+
| Layer comparison of the    | Differences on M1 and above    | 11 of 44 layers differ, M1 to M6 and |
| top GDS (B and C against A,| only                           | V1 to V5, in each of the three       |
| C against B)               |                                | comparisons                          |
+----------------------------+--------------------------------+--------------------------------------+

After synthesis the engine has 6,282 flops and 5,292.3 um2 of cells, change 1's dormant logic included. Both levels are synthesized
with the flow's default ABC script. Generic synthesis without ABC (``-noabc``) gave 61,144 cells in
the engine, and the area script (``ABC_AREA=1``) built the 26-bit byte counter as a ripple chain of
22 stages, which failed by 268 ps at placement.

10 Revision D
=============

Revision D is an all-layer stepping of revision C that lowers the power of the same workload at
the same clock, throughput and margins. Its function is revision C's, with changes 1, 2 and 3
written as ordinary logic: the copy unit reads a flagged source word again for its rescan without
a kept select gate, the event merge grants while at least four credits are counted, and an engine
STATUS read returns the top's busy in bit 0. It keeps the outline, pins, keep-out and power pins of
both levels, so that its views replace revision C's. Its RTL lies in ``rtl/revd/``, whose modules
replace those of the same names, and its flow settings and scripts in ``flow/gusto_engine_revd/``,
``flow/gusto_dpi_revd/`` and ``flow/revd/``. Revisions A to C are built from their own files as
before.

10.1 Clock gates
----------------

Revision D adds four clock gates in each engine, each behind the ``gusto_clock_gate`` wrapper with
``test_mode`` on its test enable, so that shift mode clocks every flop and macro. Each enable comes
from registers alone and is timed to the gate's own clock pin. The gates are listed below.

+----------------------------+----------------------------------------+-------------------------+-----------------+
| Gate                       | Enable                                 | Sinks                   | Saves, estimate |
|                            |                                        |                         | (run 25)        |
+============================+========================================+=========================+=================+
| ``u_history.u_bank0_gate`` | A pending read back, a valid window at | History bank 0          | 0.934 mW        |
|                            | its lane end in the literal phase, the |                         |                 |
|                            | head, skip and tail phases, or a       |                         |                 |
|                            | completed word waiting for bank 0      |                         |                 |
+----------------------------+----------------------------------------+-------------------------+-----------------+
| ``u_history.u_bank1_gate`` | As for bank 0, with a completed word   | History bank 1          | 0.935 mW        |
|                            | waiting for bank 1                     |                         |                 |
+----------------------------+----------------------------------------+-------------------------+-----------------+
| ``u_class_map.u_map_gate`` | A class map write                      | 1,280 class map flops   | 0.557 mW        |
+----------------------------+----------------------------------------+-------------------------+-----------------+
| ``u_ctrl.u_stage_gate``    | A table write access (words 0 to 6     | 224 table staging flops | 0.094 mW        |
|                            | load)                                  |                         |                 |
+----------------------------+----------------------------------------+-------------------------+-----------------+

The savings are those of the sinks themselves on test=workload at TT, against release 1.1. Like
every power figure of the block, they rest on the SRAM macros' typical-only power views and are
estimates. The
clock tree's own saving, which the gated branches share with the smaller leaf buffers, is given in
section 10.3.

Each bank's enable is a superset of its chip enable. It is never taken from the skip decision, so
the skip loop keeps its length, and never from copy active or scan active alone, because the copy
unit reads a bank in the literal phase and writes completed words in any phase. Own proofs in
``make formal`` show that each bank's enable is high in every cycle in which its chip enable is,
that the map gate is open in every map write and that the staging gate is open in every staging
load (gusto-dpi Runs, run record of revision D mutants).

The automaton table stays on the engine's root gate. Its chip enable is held high, and the held
state is read again in every cycle without a byte, so the row of the current state is always on
the macro output, after a table write and after a core reset included. A gate that opened only on
steps, restarts and writes would leave the row of the last written word there, and the first
byte of the next body would be stepped from it. The 128x64 SRAM also stays on the root gate,
because it is read in nearly every cycle of a literal run. Neither group of port registers (the
input buffer slots that take ``in_data`` and the event FIFO entries that drive ``ev_data``) is
gated, so they stay at the depth of the other registers of the tree.

10.2 Clock tree
---------------

The engine's tree is built by the flow's tree builder with BUFx12 cells above the leaves and
BUFx6f leaf buffers, with sink clustering and level balancing under the class map and staging
gates. On the placed revision D engine, BUFx6f leaves cut the tree's power at the full clock rate
from 5.04 to 4.05 mW at TT against BUFx12 throughout, and narrowed the register arrivals at SS
from 500 to 600 ps to 480 to 580 ps.

The four SRAM clocks are taken off the tree before it is built and hung on it afterwards, one
tree level above the leaf buffer nearest to each clock pin, so that each macro is clocked about
one buffer delay ahead of the flops. The automaton table and the 128x64 SRAM each get a BUFx6f of
their own there. Each bank gate takes the place of that buffer beside its macro's pin and is
sized up from the wrapper's ICGx1 to an ICGx5 of the same function, because the ICGx1 drove the
25 fF macro pin with a slew of 386 ps at SS. Every SRAM input needs 50 ps of hold, and a macro
clocked with the flops took 1,304 delay cells in revision A. Revision D's engine ended with 723
hold cells (run 25) against 1,381 in release 1.1.

The engine's tree of run 25 has 115 BUFx12 and 600 BUFx6f cells with about six levels on the
root gate's branch and three below each register gate. Its insertion delay and skew, read by the
own layout check from the sign-off parasitics, are given below.

+----------------------------------+-------------+-------------+
| Figure (ps)                      | SS          | FF          |
+==================================+=============+=============+
| Register arrival, mean           | 439.7       | 240.7       |
+----------------------------------+-------------+-------------+
| Register skew (limit 100)        | 43.6        | 28.8        |
+----------------------------------+-------------+-------------+
| SRAM clock pins, mean            | 416.9       | 226.7       |
+----------------------------------+-------------+-------------+

Revision A padded every leaf more than 35 ps ahead of the latest one, with 804 BUFx2 cells
(0.42 mW on the workload). Revision D pads only the leaves that clock port registers and the
leaves below the class map and staging gates, each until it is within 20 ps of the mean arrival
of all registers at SS. The gated leaves run only on register writes, so their delay cells cost
no power on the workload, and they would otherwise stand about 25 ps ahead of the other leaves
and pull the mean away from the port registers.

10.3 Power
----------

The power bounds follow from release 1.1's split. Of the engine's 20.96 mW on test=workload at TT,
the 10.0 mW that the analysis adds for the SRAM arrays cannot move, so the rest (10.96 mW) falls by
at least 27% to give at most 18.0 mW. Two engines at that bound and the top's own 2.1 mW give at
most 38.1 mW for the top. Both bounds are goals of revision D's sign-off configurations. Run 25
measured the engine as given below (gusto-dpi Runs, run record of the revision D engine), and the
release run 27 gave the same figures at both levels.

+------------------------------+-------------+------------+
| Part (mW, estimates)         | Release 1.1 | Revision D |
+==============================+=============+============+
| SRAM macros, with 10.0 added | 14.36       | 12.50      |
+------------------------------+-------------+------------+
| Clock network                | 2.90        | 1.65       |
+------------------------------+-------------+------------+
| Sequential                   | 2.76        | 2.10       |
+------------------------------+-------------+------------+
| Combinational                | 0.93        | 0.92       |
+------------------------------+-------------+------------+
| Engine ``power_mw``          | 20.96       | 17.16      |
+------------------------------+-------------+------------+

The history bank gates save most (1.87 mW), because each bank is written about once in 32 cycles
of a literal run and read only for copies. The class map and staging gates take 1,504 of the
engine's 6,319 flops off the running clock.

The top of run 26 draws an estimated 36.19 mW against the bound of 38.1 mW: two engines at 17.16 mW and 1.86 mW
of its own, against 2.12 mW in release 1.1. Its tree is built of BUFx6f cells without the
builder's dummy loads, which took its clock network from 0.944 to 0.699 mW, and its SLVT cells are
swapped to RVT wherever setup allows.

11 Revision E
=============

Revision E is a speed grade of revision D. Its core clock runs at 1.000 ns (1.0 GHz) instead of
1.111 ns, which raises the ingress rate from 115 to 128 Gb/s and each engine's byte rate from 7.2
to 8.0 Gb/s. Its function, clock gates, throughput per cycle and every other target are revision
D's, and the port budgets in nanoseconds are unchanged. It keeps the outline, pins and their
layers, keep-out and power pins of both levels, so that its views replace revision D's. Its RTL
lies in ``rtl/reve/``, whose modules replace those of revision D and revision A of the same names,
and its flow settings in ``flow/gusto_engine_reve/``, ``flow/gusto_dpi_reve/`` and
``flow/reve.mk``. The chip must supply ``core_clk`` at 1.000 ns with the uncertainty of section 4.1;
``fabric_clk`` stays at 2.0 ns. The port-register window is 5% of the period, 50.0 ps.

11.1 RTL changes
----------------

Timed at 1.000 ns with its own sign-off parasitics, revision D failed setup by up to 96.6 ps at
both levels in 2,743 flat endpoints (gusto-dpi Runs, run record of the revision E forecast). Each
change below removes one failing class at its cause, and none adds a cycle to a loop or changes
what is seen at a port in any cycle. Registers that copy others are loaded and reset exactly as
their originals and carry ``keep``, so that synthesis does not merge them back.

+------------------------------------+-----------------------------------+--------------------------------------------+
| Class (forecast slack)             | Cause                             | Change                                     |
+====================================+===================================+============================================+
| Matcher to recent-byte buffer      | ``m1_valid`` runs through the sum | The matcher computes both counts one stage |
| (-96.6 ps), matcher to copy unit   | of pending bytes into the credit  | ahead from the incoming byte and registers |
| (-51.6 ps)                         | check and the slot writes         | them. The window shift is the last select  |
|                                    |                                   | of ``low_data``, with a bank parity copy   |
|                                    |                                   | for each lane                              |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Copy unit to recent-byte buffer    | One ``high_select`` and one       | Lane copies of the low and high selects    |
| (-84.2 ps), copy unit to matcher   | rotate select drive 240 to 285    | and of the coarse and fine rotate selects. |
| (-33.5 ps)                         | loads, and the depth clamp is a   | The clamp compares two halves ahead        |
|                                    | ripple of MAJ cells               |                                            |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Copy unit to copy unit             | ``tail_empty`` subtracts          | A ``copied`` count is kept beside          |
| (``head_fields``, -60.5 ps)        | ``remaining`` from the length and | ``remaining``, so the test is a zero test  |
|                                    | compares in the same cycle        |                                            |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Copy unit to history banks         | A binary ``write_slot`` behind a  | A one-hot write slot, one copy for every   |
| (-42.5 ps)                         | four-level buffer tree            | four lanes                                 |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Matcher to matcher (-41.4 ps)      | The class map read is a mux tree  | A predecoded AND-OR read over the 64       |
|                                    | on ``class_index``                | groups                                     |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Table output to event FIFO         | ``out_depth > m2_limit`` maps to  | The compare is split into halves ahead     |
| (-14.4 ps)                         | a ripple after the SRAM read      |                                            |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Code table to bit window           | The extra-bit count passes the    | Fixed and direct symbols are decoded from  |
| (-67.9 ps, the bit-window advance) | lane decode, the symbol path and  | the token index, the table source gets a   |
|                                    | one shift select of fanout 36     | select of its own from registers, and the  |
|                                    |                                   | select is built once for each 16-bit group |
|                                    |                                   | of the window and for the fill             |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Decoder to bit window (-60.7 ps)   | The state decode (OR5, fanout 26) | A kept copy of the decoder state drives    |
|                                    | feeds the shift select            | the window controls                        |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Bit window to decoder (-46.0 ps),  | Each code bit has about 90 loads  | Four copies of the code bits, one for each |
| bit window to code table (-31.1)   |                                   | group of compares                          |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Table build (-45.0 ps)             | The code register enables include | The enables use the queue's room in the    |
|                                    | the decoder's bits-available      | derive states, where the build asks for no |
|                                    | compare                           | bits                                       |
+------------------------------------+-----------------------------------+--------------------------------------------+
| ``in_valid`` to input buffer,      | ``in_valid`` gates the enable of  | The slot under the write pointer takes the |
| ``s_axis_tvalid`` to ingress       | every data flop                   | beat whenever ready is high, and valid     |
| buffer (-82.6 ps)                  |                                   | moves only the pointer and count           |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Engine ``busy`` to dispatcher      | An inverter and output buffer in  | ``busy`` is stored inverted and leaves a   |
| (-70.7 ps) and ingress buffer      | the engine, then 562 ps of        | flop. The dispatcher forms its decision    |
| (-36.5 ps)                         | dispatch decision                 | for every busy pattern from registers, and |
|                                    |                                   | ``busy`` only selects one                  |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Engine ``ev_valid`` to ingress     | ``ev_valid`` and ``ev_data`` are  | A registered empty flag and a head         |
| buffer (-34.5 ps) and merge        | decoded from the FIFO count and   | register, so both leave flops. The merge's |
| credits (-14.3 ps)                 | read index                        | credit steps are separate sums selected by |
|                                    |                                   | the grant                                  |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Core registers' event counts       | A 32-bit increment as a chain of  | Two 16-bit halves with a registered flag   |
| (-39.8 ps)                         | OR cells                          | that the low half is all ones              |
+------------------------------------+-----------------------------------+--------------------------------------------+
| Engine control to class map        | The register address is decoded   | The write decodes are registered with the  |
| (-3.4 ps)                          | after its capture                 | address                                    |
+------------------------------------+-----------------------------------+--------------------------------------------+

The engine's gate enable takes the port requests (``cfg_valid``, ``in_valid``) last. A registered
enable would change the cycles in which the engine is clocked, so the enable keeps its inputs and
the engine's input budgets are set from the flat paths instead (section 11.3).

11.2 Implementation
-------------------

Revision E keeps revision D's floorplan, macro places, power grid, spare groups and tree plan
(BUFx12 trunk, BUFx6f leaves, SRAM clocks and history bank gates hung on the built tree, port
registers balanced to within 20 ps of the mean). Synthesis maps for 1,000 ps. The engine's root
gate is moved beside the clock pin once the tree is built and sized up from ICGx1 to ICGx5 to
drive the wire to the gated tree's first buffer. Left among its sinks, 100 um from the clock pin
and from the requests that open it, its enable missed setup by 15 to 26 ps at global route, of
which about 100 ps was the gate's own setup time at 120 to 150 ps of slew. No clock skew is used
for setup at either level. The flow judges each engine at global route on its built tree before
detailed routing, at a slack of at least 0 with scan flops, OCV and uncertainty, because ideal
clocks at placement hide the root gate's enable (gusto-dpi Runs, run record of revision E).

Both trees are trimmed once more after detailed routing, on parasitics extracted at SS, because
the placement estimates put the engine's gated tree about 100 ps later than it routes. In the
engine, the ungated branch of the reset register is shortened by whole delay buffers to the
length that puts that register closest to the port registers' mean, and a register that the tree
builder hangs on a branch net is moved to the nearest leaf. At the top, a spare flop's own buffer
that stands after the latest leaf is fed one tree level higher, and then the buffers above the
latest flops are swapped to their SLVT twins until the flops spread over at most 45 ps. The
swaps keep every footprint and wire. Both levels then keep the port registers within 20 ps of
the mean and every register within the 50.0 ps window at SS and FF.

11.3 Engine port budgets
------------------------

The engine's port budgets are the top's share of each path, counted from the mean clock arrival
of the engine's registers. They are derived from the flat paths at 1.000 ns: revision D's routed
levels (run 28) and revision E's top at global route on the engine's views, where the engine's
budget origin lies 588.9 ps after the top's clock root. An input's budget covers the time after
that origin at which the top delivers it at the engine pin. An output's budget is the period less
the setup uncertainty less the time after the origin by which the top needs it at the pin. The
budgets are listed below.

+------------------------------------------+-----------+-------------------------------------------+
| Port                                     | Budget ps | Flat path at 1.000 ns                     |
+==========================================+===========+===========================================+
| ``in_valid``, ``cfg_valid``, other       | 300       | Delivered 188 to 275 ps after the origin  |
| inputs                                   |           |                                           |
+------------------------------------------+-----------+-------------------------------------------+
| ``cfg_wdata``                            | 320       | 299 ps                                    |
+------------------------------------------+-----------+-------------------------------------------+
| ``in_data``, ``in_flow``                 | 340       | 308 and 330 ps                            |
+------------------------------------------+-----------+-------------------------------------------+
| ``cfg_write``, ``ev_ready``              | 360       | 343 and 346 ps                            |
+------------------------------------------+-----------+-------------------------------------------+
| ``cfg_addr``                             | 520       | 481 ps in revision D, 261 ps in revision  |
|                                          |           | E                                         |
+------------------------------------------+-----------+-------------------------------------------+
| ``busy``                                 | 600       | Needed 376 ps after the origin            |
+------------------------------------------+-----------+-------------------------------------------+
| ``in_ready``                             | 600       | Needed 391 ps after the origin            |
+------------------------------------------+-----------+-------------------------------------------+
| ``ev_valid``                             | 620       | Needed 358 ps after the origin            |
+------------------------------------------+-----------+-------------------------------------------+
| ``cfg_ready``                            | 570       | Needed 415 ps after the origin            |
+------------------------------------------+-----------+-------------------------------------------+
| ``cfg_rdata``                            | 450       | Needed 562 ps after the origin            |
+------------------------------------------+-----------+-------------------------------------------+
| ``ev_data``                              | 400       | Needed 595 ps after the origin            |
+------------------------------------------+-----------+-------------------------------------------+
| ``scan_out`` and other outputs           | 500       | Constant in the functional mode           |
+------------------------------------------+-----------+-------------------------------------------+

The engine's gate enable takes ``in_valid`` and ``cfg_valid``, so their 300 ps budget is also what
the gate's enable must meet. The top's flat timing across both levels is the own check that the
budgets hold (``make flat-timing CHECK_REVISION=E``).
