===================================
gusto-dpi Interface Specification
===================================

1 Overview
==========

gusto-dpi takes compressed HTTP bodies on a 128-bit AXI4-Stream port and hands each body to one of
its engines. The engine inflates the body and scans the inflated bytes with a pattern automaton
that software loads over AHB-Lite. Matches, requests for software help and the end of each body
leave as 64-bit events on a port with credits. The ingress, the engines and the event port run on
``core_clk``. The AHB-Lite slave runs on ``fabric_clk``, which is asynchronous to ``core_clk``.

The number of engines is the parameter ``NUM_ENGINES``, written N below. It is 2 in the block as
built and can be set to 3. Revision A and revision B differ at the ports only in the matching rule
(section 5.3) and in the credit threshold (section 6.4). The matching rule also changes the
engines' SCANNED and SKIPPED counts (section 7.3). Revision C is revision B with the busy bit of
each engine's STATUS register corrected (section 7.3 and erratum 1 in section 10). The throughput
targets are given in the gusto-dpi Specification, section 7.2.

2 Ports
=======

Every port is registered at its edge. The ports are listed below.

+---------------+-----+-------+------------+----------------------------------------------------------+
| Port          | Dir | Width | Clock      | Description                                              |
+===============+=====+=======+============+==========================================================+
| core_clk      | in  | 1     |            | Core clock, 900 MHz                                      |
+---------------+-----+-------+------------+----------------------------------------------------------+
| fabric_clk    | in  | 1     |            | Fabric clock, 500 MHz, asynchronous to core_clk          |
+---------------+-----+-------+------------+----------------------------------------------------------+
| core_rst_n    | in  | 1     |            | Core domain reset, active low (section 8)                |
+---------------+-----+-------+------------+----------------------------------------------------------+
| fabric_rst_n  | in  | 1     |            | Fabric domain reset, active low (section 8)              |
+---------------+-----+-------+------------+----------------------------------------------------------+
| s_axis_tvalid | in  | 1     | core_clk   | Beat valid                                               |
+---------------+-----+-------+------------+----------------------------------------------------------+
| s_axis_tready | out | 1     | core_clk   | Beat accepted at an edge where tvalid and tready are     |
|               |     |       |            | both high                                                |
+---------------+-----+-------+------------+----------------------------------------------------------+
| s_axis_tdata  | in  | 128   | core_clk   | Body bytes, byte k in bits 8k+7:8k, byte 0 first in the  |
|               |     |       |            | body                                                     |
+---------------+-----+-------+------------+----------------------------------------------------------+
| s_axis_tkeep  | in  | 16    | core_clk   | Bit k set for each valid byte k, contiguous from byte 0. |
|               |     |       |            | Zero is a legal empty beat.                              |
+---------------+-----+-------+------------+----------------------------------------------------------+
| s_axis_tuser  | in  | 18    | core_clk   | Bits 15:0 flow ID, bit 16 body start, bit 17 body end    |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ev_valid      | out | 1     | core_clk   | High for one cycle for each event. There is no ready.    |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ev_data       | out | 64    | core_clk   | Event (section 6), valid while ev_valid is high          |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ev_credit     | in  | 1     | core_clk   | One credit for each cycle that it is high                |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hsel      | in  | 1     | fabric_clk | AHB-Lite slave select                                    |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_haddr     | in  | 16    | fabric_clk | Byte address                                             |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_htrans    | in  | 2     | fabric_clk | Transfer type                                            |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hwrite    | in  | 1     | fabric_clk | Write when high                                          |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hsize     | in  | 3     | fabric_clk | Transfer size. Only 2 (32 bits) is served.               |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hwdata    | in  | 32    | fabric_clk | Write data                                               |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hready    | in  | 1     | fabric_clk | Bus ready                                                |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hreadyout | out | 1     | fabric_clk | Slave ready. Low while a core-domain access crosses.     |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hresp     | out | 1     | fabric_clk | OKAY (0) or ERROR (1)                                    |
+---------------+-----+-------+------------+----------------------------------------------------------+
| ahb_hrdata    | out | 32    | fabric_clk | Read data                                                |
+---------------+-----+-------+------------+----------------------------------------------------------+
| scan_en       | in  | 1     | shift      | Scan shift enable, 0 in functional mode                  |
+---------------+-----+-------+------------+----------------------------------------------------------+
| test_mode     | in  | 1     |            | Holds every clock gate open, 0 in functional mode        |
+---------------+-----+-------+------------+----------------------------------------------------------+
| scan_in       | in  | 4N+4  | shift      | Scan chain inputs, 12 bits as built. Chains 4e to 4e+3   |
|               |     |       |            | belong to engine e, the last four to the top.            |
+---------------+-----+-------+------------+----------------------------------------------------------+
| scan_out      | out | 4N+4  | shift      | Scan chain outputs, tied low in RTL and stitched in the  |
|               |     |       |            | layout                                                   |
+---------------+-----+-------+------------+----------------------------------------------------------+

The AXI4-Stream port follows the AMBA AXI4-Stream Protocol Specification and the AHB-Lite port the
AMBA 3 AHB-Lite Protocol Specification, within the limits given here.

3 Ingress
=========

3.1 Beats and bodies
--------------------

A beat is transferred at a rising edge of ``core_clk`` at which ``s_axis_tvalid`` and
``s_axis_tready`` are both high. Its bytes are those whose ``s_axis_tkeep`` bit is set. A
``s_axis_tkeep`` that is not contiguous from byte 0 is outside this specification.

A body is the sequence of beats of one flow from a beat with body start to the next beat of that
flow with body end. A beat can carry both, and then holds the whole body. Beats of different flows
can interleave in any order. Up to N bodies are served at once, and a start beyond that is dropped
as described in section 3.2.

3.2 Dispatch
------------

Each engine e has an open bit and a flow ID. An engine is busy from the cycle after it accepts a
start beat until the cycle after the merge grants that body's BODY_END event. It is idle when its
ENABLE bit is set and it is neither open nor busy. An engine that is busy and not open is said to
drain. STATUS shows the busy and open bits (section 7.2).

A beat with body start for flow F is handled by the first of the rules below that applies.

+------+------------------------------------+--------------------------------------------------------------+
| Rule | Condition                          | Outcome                                                      |
+======+====================================+==============================================================+
| 1    | An engine holds F open             | That body is cut. Its engine ends it as section 6.2 says,    |
|      |                                    | normally with SLOW_PATH RESTART, and then sends BODY_END.    |
|      |                                    | The engine is no longer open, and the start is handled again |
|      |                                    | from rule 2, which makes it wait for the cut body.           |
+------+------------------------------------+--------------------------------------------------------------+
| 2    | An engine drains a body of F       | The start waits until that engine's BODY_END has been        |
|      |                                    | granted.                                                     |
+------+------------------------------------+--------------------------------------------------------------+
| 3    | An engine is idle                  | The lowest-numbered idle engine takes the body. It holds F   |
|      |                                    | open unless the beat also carries body end.                  |
+------+------------------------------------+--------------------------------------------------------------+
| 4    | An engine drains a body of another | The start waits.                                             |
|      | flow                               |                                                              |
+------+------------------------------------+--------------------------------------------------------------+
| 5    | None of the above                  | The start is dropped with SLOW_PATH NO_ENGINE (engine field  |
|      |                                    | 3, flow F, offset 0) and NO_ENGINE counts it. No BODY_END    |
|      |                                    | follows. The later beats of the body are dropped and counted |
|      |                                    | in DROPPED_BEATS.                                            |
+------+------------------------------------+--------------------------------------------------------------+

A beat without body start goes to the engine that holds its flow open, and waits while that
engine's input buffer is full. If no engine holds the flow open, the beat is dropped and counted in
DROPPED_BEATS. A beat with body end closes the body, and the engine no longer holds the flow open.

Two results follow from these rules. Every event of a body leaves before any event of the next
body of the same flow. An engine whose ENABLE bit is cleared finishes its open body and takes no
new start, so with every engine disabled and none busy, every start is dropped with NO_ENGINE.

3.3 Back-pressure
-----------------

``s_axis_tready`` is low in the following cases:

* from the first core edge after the assertion of ``core_rst_n`` through core edge 4 (section 8.2),
* while the dispatcher's event register holds a NO_ENGINE event that has not been granted,
* while a start waits under rule 1, 2 or 4 of section 3.2,
* while the engine that holds the beat's flow open cannot take the beat.

The port buffers two beats, so in the last three cases ``s_axis_tready`` goes low only after at
most one more beat has been accepted behind the start or beat concerned. The dispatcher waits for
nothing else, so an interleaved stream cannot deadlock. Note that a waiting beat holds back every
beat behind it, whatever its flow. A slow body can therefore hold back the shared stream behind its
full input buffer, and a start can hold it back while an engine drains (gusto-dpi Design Review,
finding R18).

4 Framing
=========

The first bytes of a body decide its format. The rules are applied in the order of the table
below.

+--------+------------------------------------------+-----------------------------------+---------+
| Format | Detected when                            | Header                            | Trailer |
+========+==========================================+===================================+=========+
| gzip   | Bytes 0 and 1 are 1f 8b                  | RFC 1952 header. FEXTRA, FNAME,   | 8 bytes |
|        |                                          | FCOMMENT and FHCRC are skipped as |         |
|        |                                          | the flags say.                    |         |
+--------+------------------------------------------+-----------------------------------+---------+
| zlib   | (byte0 & 0x0f) == 8, (byte0 >> 4) <= 7   | Two bytes (RFC 1950)              | 4 bytes |
|        | and (byte0 x 256 + byte1) mod 31 == 0    |                                   |         |
+--------+------------------------------------------+-----------------------------------+---------+
| raw    | Otherwise, and for any body shorter than | None                              | None    |
|        | 2 bytes                                  |                                   |         |
+--------+------------------------------------------+-----------------------------------+---------+

A gzip header with CM other than 8, and a zlib header with FDICT set, are FORMAT errors. No other
header field is checked. Because a zlib header must pass the check of FCHECK to be detected, a
body whose first two bytes fail it is decoded as raw DEFLATE.

The final block ends with its end-of-block code, or with the last byte of a final stored block. The
trailer starts at the next byte boundary. Trailer bytes are consumed and not checked, and missing
trailer bytes are not an error. Any byte after the final block and the trailer of the detected
format gives SLOW_PATH TRAILING. A second gzip member in one body is therefore reported as
TRAILING. A body that ends before its final block has ended, in the header or in any block, gives
SLOW_PATH TRUNCATED. An empty body is therefore raw and reports TRUNCATED at offset 0.

5 Matching
==========

5.1 Class map and table
-----------------------

The class map has 256 entries of 5 bits, one for each byte value, holding classes 0 to 27. The
automaton table has 256 rows of 256 bits, one for each state. State 0 is the root. A row is laid out
as follows.

+---------+------------------------------------------------------+
| Bits    | Content                                              |
+=========+======================================================+
| 223:0   | Next state for class c in bits 8c+7:8c (c = 0 to 27) |
+---------+------------------------------------------------------+
| 229:224 | Depth, the length of the state's string              |
+---------+------------------------------------------------------+
| 230     | Match flag                                           |
+---------+------------------------------------------------------+
| 246:231 | Match ID                                             |
+---------+------------------------------------------------------+
| 255:247 | Zero                                                 |
+---------+------------------------------------------------------+

The rules of this section hold for a class map and table built by the table compiler of the
reference model. The compiler builds an Aho-Corasick automaton from patterns of 1 to 63 bytes. It
refuses a 64-byte pattern, more than 256 states and more than 27 distinct pattern bytes. Each
distinct pattern byte gets its own class from 1 to 27, and every other byte gets class 0. A
state's flag is set when some pattern is a suffix of its string, and its match ID is the ID of the
longest such pattern. Events for any other table are not specified.

5.2 Full scan
-------------

At a body start the state is 0. For every inflated byte b in order, the full scan sets
``state = next[state][class[b]]``. The byte's depth and flag are those of the new state's row.
Byte i is the byte at inflated offset i, counted from 0 at the first byte of the body.

A copy is the run of bytes produced by one length and distance pair. Literal bytes and the bytes
of stored blocks belong to no copy.

5.3 Reported matches
--------------------

Let s be the full scan's state after byte i, with depth d. Revision A reports a MATCH event at
byte i when the flag of s is set, except when bytes i-d+1 to i all came from one and the same
copy. Revision B reports a MATCH event at every byte i where the flag of s is set. The event
carries the match ID of s and the offset i. At most one MATCH event is reported for a byte.

A match that ends inside a copy but whose state string starts before the copy, or spans two
copies, is reported in both revisions. Every MATCH event of revision A is also sent by
revision B, and the match count of BODY_END (section 6.1) follows the rule of the revision.

6 Events
========

6.1 Formats
-----------

Every event is 64 bits wide. The fields of the three types are given below.

+-------+-----------------------+-----------------------+------------------------+
| Bits  | MATCH                 | SLOW_PATH             | BODY_END               |
+=======+=======================+=======================+========================+
| 63:60 | 4'h1                  | 4'h2                  | 4'h3                   |
+-------+-----------------------+-----------------------+------------------------+
| 59:58 | Engine (0 to N-1)     | Engine, or 3 for the  | Engine                 |
|       |                       | dispatcher            |                        |
+-------+-----------------------+-----------------------+------------------------+
| 57:42 | Flow ID               | Flow ID               | Flow ID                |
+-------+-----------------------+-----------------------+------------------------+
| 41:26 | Match ID (row bits    | Bits 41:38 reason,    | Number of MATCH events |
|       | 246:231)              | bits 37:26 zero       | of the body,           |
|       |                       |                       | saturating at 16'hFFFF |
+-------+-----------------------+-----------------------+------------------------+
| 25:0  | Offset of the byte at | Inflated bytes before | Inflated bytes of the  |
|       | which the match ends  | the event             | body                   |
+-------+-----------------------+-----------------------+------------------------+

Offsets and byte counts are 26 bits wide. The fields are specified for bodies of fewer than 2^26
inflated bytes. The SLOW_PATH offset says that bytes 0 to offset-1 were scanned. For a body that
reported a SLOW_PATH, the byte count of its BODY_END equals that offset.

6.2 SLOW_PATH reasons
---------------------

The reasons are listed below. After a SLOW_PATH nothing more of the body is scanned. The engine
consumes and drops the remaining beats up to the body's end beat, and then sends BODY_END.

+------+--------------+--------------------------------------------------------------+-------------------------+
| Code | Name         | Cause                                                        | Offset                  |
+======+==============+==============================================================+=========================+
| 1    | FAR_DISTANCE | A copy distance above 8192, even when it also exceeds the    | Bytes before the copy   |
|      |              | bytes inflated so far                                        |                         |
+------+--------------+--------------------------------------------------------------+-------------------------+
| 2    | BAD_DISTANCE | A copy distance above the bytes inflated so far in the body  | Bytes before the copy   |
+------+--------------+--------------------------------------------------------------+-------------------------+
| 3    | FORMAT       | A format error, listed below                                 | Bytes before the error  |
+------+--------------+--------------------------------------------------------------+-------------------------+
| 4    | TRUNCATED    | The body ended before its final block ended                  | Bytes inflated: each    |
|      |              |                                                              | byte of a stored block  |
|      |              |                                                              | that arrived, and each  |
|      |              |                                                              | literal and copy whose  |
|      |              |                                                              | code, length, distance  |
|      |              |                                                              | and extra bits all      |
|      |              |                                                              | arrived                 |
+------+--------------+--------------------------------------------------------------+-------------------------+
| 5    | TRAILING     | A byte after the final block and the trailer (section 4)     | Bytes of the body       |
+------+--------------+--------------------------------------------------------------+-------------------------+
| 6    | RESTART      | A body start for this flow cut the open body (section 3.2)   | Bytes inflated from the |
|      |              | before any other reason was reported                         | beats received          |
+------+--------------+--------------------------------------------------------------+-------------------------+
| 7    | NO_ENGINE    | No engine could take the body (section 3.2). Engine field 3, | 0                       |
|      |              | no BODY_END follows.                                         |                         |
+------+--------------+--------------------------------------------------------------+-------------------------+

The format errors are:

* block type 3,
* a stored block whose LEN is not the complement of NLEN,
* an invalid code-length sequence (a repeat with no previous length, or a repeat past the end),
* an over-subscribed code,
* literal/length symbol 286 or 287, or distance symbol 30 or 31,
* a dynamic block whose literal/length code has no end-of-block code (the length of symbol 256 is
  0),
* an unused code point read in the stream,
* a zlib header with FDICT set, or a gzip header with CM other than 8.

An incomplete Huffman code (fewer codes than the code space allows) is legal. Only reading one of
its unused code points is an error. Code counts in a dynamic block header above 286
literal/length or 30 distance codes are not errors by themselves.

A cut body ends as if its data had ended at the cut and reports RESTART, also when its final block
and trailer had already ended. A body that already reported another reason keeps it. When a format
error is shown by bits within the last 16 bits of a body, the body reports FORMAT or TRUNCATED
(FORMAT or RESTART for a body cut by a restart), and either is correct.

A distance symbol whose smallest distance already exceeds 8192 or the bytes inflated so far, or a
code that can no longer be valid, shows its error before its last bits arrive. A body that ends
after the bits that show a distance or format error and before the bits that complete it reports
that error or TRUNCATED, and either is correct.

6.3 Order
---------

Every body that an engine takes gives one BODY_END, which is the last of its events. The events of
one body leave in order: MATCH events in increasing offset, then at most one SLOW_PATH, then
BODY_END. A body dropped with NO_ENGINE gives its SLOW_PATH only. Events of different bodies can
interleave in any order, except that the bodies of one flow do not overlap (section 3.2).

6.4 Credits
-----------

``ev_valid`` is high for one cycle for each event and the receiver must take every event. The
merge serves the engines' event queues and the dispatcher's event register in round-robin order,
and sends one event per cycle at most. It keeps an 8-bit credit count, which behaves as follows:

* it is 0 after a core reset,
* it rises by one for each cycle that the registered ``ev_credit`` is 1, and holds at 255,
* it falls by one at each grant, and a credit and a grant in the same cycle both count,
* an event is granted only while the count is at least 2 in revision A, or at least 4 in
  revision B.

The merge thus never spends the last credit in revision A, or the last three in revision B, and
the events sent never exceed the credits returned. The receiver must return at least 2 (revision
A) or 4 (revision B) credits before the first event can leave. It must keep the credits returned
minus the events received at or below 255, because a credit that would raise the count above 255
is lost. The count can be read in CREDITS.

``ev_credit`` is registered at the port. A credit is counted when ``ev_credit`` is high at core
edge 3 or later after a core reset, and credits at edges 1 and 2 are lost. The receiver should
start returning credits at core edge 4, one edge later, to allow for a release that meets the
first synchronizer flop in its setup window.

7 Registers
===========

7.1 Access and errors
---------------------

Registers are 32-bit words at byte addresses. Fabric-domain registers answer at once.
Core-domain registers cross by a four-phase handshake, one access at a time, with ``ahb_hreadyout``
low meanwhile. An access with an ERROR response changes nothing, except for an access cut by a
reset (section 8.3). The accesses that get an ERROR response are listed below.

+--------------------------------------------------------------+-------------------------------------+
| Condition                                                    | Note                                |
+==============================================================+=====================================+
| ahb_hsize other than 2                                       | Word accesses only                  |
+--------------------------------------------------------------+-------------------------------------+
| ahb_haddr[1:0] not 0                                         | Word-aligned only                   |
+--------------------------------------------------------------+-------------------------------------+
| An address not in the map of section 7.2, including engine   | Unmapped                            |
| blocks of e >= N and unlisted engine offsets                 |                                     |
+--------------------------------------------------------------+-------------------------------------+
| A read of TABLE                                              | Write-only                          |
+--------------------------------------------------------------+-------------------------------------+
| A write to a read-only register                              | ID, FABRIC_STATUS, STATUS, CREDITS, |
|                                                              | the counters and the ENGINE         |
|                                                              | registers                           |
+--------------------------------------------------------------+-------------------------------------+
| A core-domain register while FABRIC_STATUS bit 0 is 1, and   | Core domain in reset (section 8.2)  |
| at the first fabric edge at which it reads 0                 |                                     |
+--------------------------------------------------------------+-------------------------------------+
| A CLASS_MAP read or write, or a TABLE write, while any       | The access is refused, staged words |
| engine is enabled or busy                                    | included                            |
+--------------------------------------------------------------+-------------------------------------+

7.2 Register map
----------------

The registers are listed below. Core-domain registers reset to 0 on a core reset, except that the
class map and the table have no reset and keep their contents.

+--------------------+---------------+--------+--------+----------------------------------------------------------+
| Address            | Name          | Access | Domain | Content                                                  |
+====================+===============+========+========+==========================================================+
| 0x0000             | ID            | RO     | fabric | 32'h4744_5001                                            |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0004             | FABRIC_STATUS | RO     | fabric | Bit 0: the core domain is in reset, as seen through the  |
|                    |               |        |        | synchronizer                                             |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0100             | ENABLE        | RW     | core   | Bit e: engine e is enabled. Only bits N-1:0 are          |
|                    |               |        |        | writable.                                                |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0104             | STATUS        | RO     | core   | Bit e: engine e is busy. Bit 8+e: engine e holds an open |
|                    |               |        |        | body.                                                    |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0108             | CREDITS       | RO     | core   | Bits 7:0: the credit count                               |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x010C             | DROPPED_BEATS | RO     | core   | Beats dropped because no engine holds their flow open    |
|                    |               |        |        | (32 bits, wraps)                                         |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0110             | NO_ENGINE     | RO     | core   | Body starts dropped with NO_ENGINE (32 bits, wraps)      |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0114             | EVENTS        | RO     | core   | Events sent on the event port (32 bits, wraps)           |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x0400 + 4k        | CLASS_MAP     | RW     | core   | k = 0 to 63. Bits 8j+4:8j hold the class of byte 4k+j (j |
|                    |               |        |        | = 0 to 3). Writes go to every engine, reads come from    |
|                    |               |        |        | engine 0. Both are refused while an engine is enabled or |
|                    |               |        |        | busy, since a read shares the matcher's class lookup.    |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x2000 + 0x100 x e | ENGINE        | RO     | core   | Registers of engine e at offset r (section 7.3)          |
| + r                |               |        |        |                                                          |
+--------------------+---------------+--------+--------+----------------------------------------------------------+
| 0x8000 + 32s + 4w  | TABLE         | WO     | core   | State s (0 to 255), word w (0 to 7) holds row bits       |
|                    |               |        |        | 32w+31:32w                                               |
+--------------------+---------------+--------+--------+----------------------------------------------------------+

Bits not listed read as 0 and are ignored on write.

7.3 Engine registers
--------------------

Each engine has the registers below. BYTES, SCANNED and SKIPPED hold 26-bit counts in bits 25:0.
They restart at 0 after the body's start beat is accepted and before its first event.

+--------+------------+--------------------------------------------------------------------+
| Offset | Name       | Content                                                            |
+========+============+====================================================================+
| 0x00   | STATUS     | Bit 0 busy (section 3.2), bit 1 decoding, bit 2 copy unit active.  |
|        |            | Revisions A and B differ in bit 0 (erratum 1, section 10). Bits 1  |
|        |            | and 2 are 0 while bit 0 is 0. While the engine is busy they are    |
|        |            | for diagnosis, and the cycles in which they change are not         |
|        |            | specified.                                                         |
+--------+------------+--------------------------------------------------------------------+
| 0x04   | BYTES      | Inflated bytes of the current or last body                         |
+--------+------------+--------------------------------------------------------------------+
| 0x08   | SCANNED    | Bytes of the current or last body that went through the automaton, |
|        |            | rescans included                                                   |
+--------+------------+--------------------------------------------------------------------+
| 0x0C   | SKIPPED    | Bytes of the current or last body that were skipped                |
+--------+------------+--------------------------------------------------------------------+
| 0x10   | BODIES     | Bodies ended (32 bits, wraps), counted when the engine queues the  |
|        |            | BODY_END event, before the merge grants it                         |
+--------+------------+--------------------------------------------------------------------+
| 0x14   | SLOW_PATHS | SLOW_PATH events of this engine (32 bits, wraps), counted when the |
|        |            | engine queues the event, before the merge grants it                |
+--------+------------+--------------------------------------------------------------------+

In revision B a copy whose source carries a match flag is scanned in full from its first flagged
source word, and those bytes count in SCANNED instead of SKIPPED. Where part of the copy was
skipped before that word, the scan that restores the automaton state counts as a rescan.

7.4 Loading the class map and table
-----------------------------------

A TABLE write to words 0 to 6 is staged. A write to word 7 writes the whole row, the staged words
and word 7, to every engine's table. The staging is shared by all rows, so each row is written as
words 0 to 7 before the next row. The staged words have no reset and are kept through a core reset.
CLASS_MAP and TABLE are written while every engine is disabled and not busy, which is the case
after a core reset, and CLASS_MAP is read back under the same condition. The Integration Notes give
the sequence.

8 Resets
========

8.1 Lengths
-----------

Both reset pins are asserted asynchronously and released through two synchronizer flops. The
minimum lengths below assume that both clocks run throughout.

The logic and the port outputs of a domain take an assertion at the first edge of their clock
after it. An assertion that falls less than 1,000 ps before an edge, the bound of its path in the
constraints, can be taken at the following edge instead. Every port output comes from a flop and
changes only at an edge of its own clock.

+--------------+-------------------------------------------+
| Reset        | Minimum time low                          |
+==============+===========================================+
| core_rst_n   | 4 core_clk cycles and 4 fabric_clk cycles |
+--------------+-------------------------------------------+
| fabric_rst_n | 4 fabric_clk cycles and 4 core_clk cycles |
+--------------+-------------------------------------------+

8.2 Release
-----------

Core edge n is the n-th rising edge of ``core_clk`` at which ``core_rst_n`` is sampled high, edge 1
being the first after the release. Fabric edge n is defined in the same way for ``fabric_clk`` and
``fabric_rst_n``. The port behaviour around a release is given below.

+-------------------------------------+-------------------------------------------------------------+
| Cycle                               | Behaviour                                                   |
+=====================================+=============================================================+
| From the assertion of core_rst_n    | FABRIC_STATUS bit 0 reads 1.                                |
+-------------------------------------+-------------------------------------------------------------+
| At the first core edge after the    | A beat accepted at this edge is dropped with its body. An   |
| assertion of core_rst_n             | event in the output register is sent at this edge.          |
+-------------------------------------+-------------------------------------------------------------+
| From the first core edge after the  | s_axis_tready and ev_valid are 0.                           |
| assertion of core_rst_n             |                                                             |
+-------------------------------------+-------------------------------------------------------------+
| Core edges 1 and 2                  | ev_credit is not counted.                                   |
+-------------------------------------+-------------------------------------------------------------+
| Core edge 3                         | The first edge at which a high ev_credit is counted         |
+-------------------------------------+-------------------------------------------------------------+
| Core edge 4                         | The receiver should start returning credits. s_axis_tready  |
|                                     | is still 0 up to this edge.                                 |
+-------------------------------------+-------------------------------------------------------------+
| Core edge 5                         | The first edge at which a beat can be accepted              |
+-------------------------------------+-------------------------------------------------------------+
| At most 3 fabric edges after core   | FABRIC_STATUS bit 0 reads 0                                 |
| edge 2, or 4 when the release meets |                                                             |
| the first synchronizer flop in its  |                                                             |
| setup window                        |                                                             |
+-------------------------------------+-------------------------------------------------------------+
| From the fabric edge after the      | Core-domain registers are served                            |
| first at which FABRIC_STATUS bit 0  |                                                             |
| reads 0                             |                                                             |
+-------------------------------------+-------------------------------------------------------------+
| From the first fabric edge after    | The slave drives ahb_hreadyout 1 and OKAY. Address phases   |
| the assertion of fabric_rst_n       | are ignored. An ERROR response whose first cycle is at the  |
| through fabric edge 2               | first edge after the assertion ends at the next fabric edge |
|                                     | with ahb_hreadyout 1 and ahb_hresp 1.                       |
+-------------------------------------+-------------------------------------------------------------+
| Fabric edge 3                       | The first edge at which an address phase is served          |
+-------------------------------------+-------------------------------------------------------------+

``ev_valid`` stays 0 after a core reset until an event is granted. Because ENABLE is 0 after a core
reset, a start accepted before software enables an engine is dropped with NO_ENGINE.

8.3 Effects
-----------

Each reset can be applied alone while the other domain runs. Its effects are given below.

+--------------------------------+------------------------------------+------------------------------+
| Item                           | Core reset                         | Fabric reset                 |
+================================+====================================+==============================+
| Bodies in the engines          | Dropped, with no further events    | Not affected                 |
+--------------------------------+------------------------------------+------------------------------+
| Events queued or in the output | Dropped, except that an event in   | Not affected                 |
| register                       | the output register at the         |                              |
|                                | assertion is sent at the first     |                              |
|                                | core edge after it                 |                              |
+--------------------------------+------------------------------------+------------------------------+
| Credit count, open bits, core  | Cleared to 0 (ENABLE included)     | Not affected                 |
| registers                      |                                    |                              |
+--------------------------------+------------------------------------+------------------------------+
| Class map and table            | Kept                               | Kept                         |
+--------------------------------+------------------------------------+------------------------------+
| Ingress and event ports        | s_axis_tready and ev_valid 0       | Not affected                 |
|                                | (section 8.2)                      |                              |
+--------------------------------+------------------------------------+------------------------------+
| AHB slave and FABRIC_STATUS    | FABRIC_STATUS bit 0 reads 1. Core- | Slave reset, address phases  |
|                                | domain registers answer ERROR.     | ignored until fabric edge 3  |
+--------------------------------+------------------------------------+------------------------------+
| Register access crossing at    | Performed once or not at all       | Performed once or not at all |
| the time                       | (below)                            | (below)                      |
+--------------------------------+------------------------------------+------------------------------+

A core-domain access that is crossing when either reset is asserted is performed once with its
own address and data, or not at all. If it ends on the bus with OKAY, it was performed. If it ends
with ERROR, or is abandoned by a fabric reset, a read-back of the class map or table shows the old
or the written value at that address and no other change.

9 Requests that Meet
====================

The outcome of every case in which two requests meet on one address or resource is given below.
Where the order is free, either outcome is correct and the testbench must accept both.

+----------------------------------------------+----------------------------------------------------------+
| Case                                         | Outcome                                                  |
+==============================================+==========================================================+
| Events of two engines, or of an engine and   | One is granted per cycle in round-robin order. The order |
| the dispatcher, ready in one cycle           | across bodies is free.                                   |
+----------------------------------------------+----------------------------------------------------------+
| A start for flow F while F is open (restart) | Rule 1 of section 3.2. The cut body ends as section 6.2  |
|                                              | says, with BODY_END last, and the new start waits until  |
|                                              | that BODY_END has been granted.                          |
+----------------------------------------------+----------------------------------------------------------+
| A start for flow F while an engine drains an | The start waits until that BODY_END has been granted     |
| earlier body of F                            | (rule 2), even if another engine is idle.                |
+----------------------------------------------+----------------------------------------------------------+
| A start that would be dropped while the      | The start waits (section 3.3).                           |
| dispatcher's event register is full          |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| A restart of a body whose final block has    | SLOW_PATH RESTART, then BODY_END, since the body's end   |
| already ended                                | beat never came (section 6.2).                           |
+----------------------------------------------+----------------------------------------------------------+
| A format error within the last 16 bits of a  | FORMAT or TRUNCATED (FORMAT or RESTART for a body cut by |
| body                                         | a restart), either is correct.                           |
+----------------------------------------------+----------------------------------------------------------+
| A start while every enabled engine holds an  | Dropped with NO_ENGINE.                                  |
| open body and none drains                    |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| A credit returned in the cycle of a grant    | Both count and the count is unchanged.                   |
+----------------------------------------------+----------------------------------------------------------+
| A CLASS_MAP access or a TABLE write while an | ERROR, nothing changes.                                  |
| engine is enabled or busy                    |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| An ENABLE write that clears the bit of an    | The body runs to its BODY_END. The engine takes no new   |
| engine holding an open body                  | start.                                                   |
+----------------------------------------------+----------------------------------------------------------+
| An ENABLE write and a start in the same      | The order is free. The start is handled with the old or  |
| cycle                                        | the new ENABLE value.                                    |
+----------------------------------------------+----------------------------------------------------------+
| A core-domain access while the core domain   | ERROR. An access already crossing when the reset is      |
| is in reset                                  | asserted is performed once or not at all (section 8.3).  |
+----------------------------------------------+----------------------------------------------------------+
| A fabric reset during a core-domain access   | Performed once or not at all (section 8.3)               |
+----------------------------------------------+----------------------------------------------------------+
| A register access in the first cycle after a | Served from fabric edge 3. Core-domain registers answer  |
| reset ends                                   | ERROR up to and including the first fabric edge at which |
|                                              | FABRIC_STATUS bit 0 reads 0.                             |
+----------------------------------------------+----------------------------------------------------------+
| A read of a counter, CREDITS or STATUS in    | The order is free. The old or the new value is returned. |
| the cycle in which it changes                |                                                          |
+----------------------------------------------+----------------------------------------------------------+
| TABLE word 7 after staged words of another   | The row is written with the staged words as they stand.  |
| row                                          |                                                          |
+----------------------------------------------+----------------------------------------------------------+

10 Errata
=========

The errata of each revision are listed below. Revision C has none.

+---------+-----------+---------------------------------------------------------------------+
| Erratum | Revisions | Summary                                                             |
+=========+===========+=====================================================================+
| 1       | A, B      | Engine STATUS bit 0 clears while the engine's BODY_END still waits  |
|         |           | in the event merge                                                  |
+---------+-----------+---------------------------------------------------------------------+

10.1 Erratum 1: engine busy bit clears early
--------------------------------------------

In revisions A and B, bit 0 of an engine's STATUS register (ENGINE offset 0x00) shows the engine's
own busy flag. That flag is set in the cycle after the engine accepts a start beat, as the busy
rule of section 3.2 says, but it clears in the cycle after the engine passes its BODY_END event to
the event merge, not in the cycle after the merge grants it. While the credit count is below the
threshold of section 6.4, the BODY_END waits in the merge, and for that time the engine's STATUS
bit 0 reads 0 while STATUS (0x0104) bit e reads 1. Once the merge has granted the BODY_END, both
read 0. The dispatcher and STATUS (0x0104) follow section 3.2 in every revision.

Software that polls an engine's STATUS register for the end of a body can thus take the body as
finished before its BODY_END can leave the port. The workaround is to poll bit e of STATUS
(0x0104) instead.

In revision C, bit 0 of an engine's STATUS register is the busy of section 3.2 and equals STATUS
(0x0104) bit e, apart from the old-or-new rule of section 9 for a read in the cycle in which the
bit changes. A read of an engine's STATUS therefore returns 1 while its BODY_END waits in the
merge.

