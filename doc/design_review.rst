============================
gusto-dpi Design Review
============================

The plan was reviewed against the requirements before design work (R1 to R19) and again after the
architecture changes that followed (R20 to R25). Each finding below is given with its failing case,
its severity, the fix or the reason for none, and the test or run that covers it.

+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| ID  | Failing case                                   | Severity | Fix or reason for none                     | Covered by                       |
+=====+================================================+==========+============================================+==================================+
| R1  | 16 literals fill a word, then a copy at        | serious  | A 48-byte recent-byte buffer forwards      | test=copies, distances 1 to 64   |
|     | distance 16 reads the bank before that word is |          | every source byte newer than the last word | after literals and after skipped |
|     | written, because each byte's depth returns     |          | written. Distances under 16 repeat from    | copies, in scan and skip modes   |
|     | from the automaton cycles later. A skipped     |          | it, and a step whose source depth is in    |                                  |
|     | copy at distance 16 to 31 reads a word that    |          | flight stalls.                             |                                  |
|     | its own previous step has not written.         |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R2  | Literals "xxxxxxxxxxyy" and a copy at distance | serious  | Tail bytes keep the skip values (source    | test=copies (the directed case), |
|     | 12 whose tail, rescanned from the root, stores |          | depth limited to offset plus one), and the | test=random1 and test=random2    |
|     | depths 1 to 4 where the true depths are 9 and  |          | rescan only restores the state.            | (chained copies of partial       |
|     | 10. A second copy of those bytes loses the     |          |                                            | patterns)                        |
|     | state and misses the pattern of ten x followed |          |                                            |                                  |
|     | by a literal Q.                                |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R3  | Revision B restarted at a word edge with no    | serious  | The restart begins at the root at that     | Revision B regression (not built |
|     | known state. With "abc" at the end of one      |          | word's first byte minus the stored depth   | yet)                             |
|     | source word and "def" at the start of the      |          | of the byte before it. R22 refines this.   |                                  |
|     | flagged next word, the scan from the flagged   |          |                                            |                                  |
|     | word misses "abcdef".                          |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R4  | Three interleaved flows. The end beat of one   | serious  | An open bit per engine. A start waits      | test=interleave, a start in each |
|     | is accepted, and the next body start finds no  |          | while a closed body drains and is dropped  | cycle of an engine's drain with  |
|     | idle engine and goes to software.              |          | only when no engine is idle or draining.   | no SLOW_PATH expected, run with  |
|     |                                                |          |                                            | the engine count as built        |
|     |                                                |          |                                            | (NUM_ENGINES = 2)                |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R5  | Runs of 3-byte copies take four decoder cycles | serious  | Counts per code length of literals, of     | test=workload,                   |
|     | a pair, which is 750 bytes per kilocycle.      |          | literals with end of block and of lengths  | short_copy_bytes_per_kcycle at   |
|     |                                                |          | 3 to 10, and a count of distance codes 0   | least 950                        |
|     |                                                |          | to 3, give a pair in three cycles or two.  |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R6  | A fabric reset during a register write. The    | serious  | The held address, data and direction have  | test=fabric_reset, a fabric      |
|     | core sees the request one cycle before it sees |          | no reset and load only while request and   | reset in every fabric cycle of a |
|     | the reset, while the held address and data are |          | acknowledge are low. An access is          | write and of a read, then a      |
|     | already cleared, so address 0 is written with  |          | performed once with its own values or not  | read-back                        |
|     | 0.                                             |          | at all.                                    |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R7  | The receiver returns credits in the cycles     | serious  | The Interface Specification gives the core | test=core_reset, credits in each |
|     | before the synchronized reset releases the     |          | edge from which credits count, and the     | cycle around the end of a core   |
|     | counter, and the event port then stalls for    |          | receiver starts one edge later.            | reset with the count read over   |
|     | good.                                          |          |                                            | AHB                              |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R8  | Four credits returned in four cycles give five | serious  | The count falls at the grant, and the      | Bench assertion in every run     |
|     | grants, because the count falls two cycles     |          | threshold of two applies to it.            | that events sent never exceed    |
|     | after each grant.                              |          |                                            | credits returned, with credits   |
|     |                                                |          |                                            | trickled and in bursts in        |
|     |                                                |          |                                            | test=random1 and test=random2    |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R9  | With every engine open and fewer than two      | serious  | s_axis_tready is low while the             | test=interleave, four and more   |
|     | credits, a second dropped start in the next    |          | dispatcher's event register is full.       | interleaved bodies with credits  |
|     | cycle overwrites the waiting NO_ENGINE event.  |          |                                            | withheld, one SLOW_PATH for each |
|     |                                                |          |                                            | dropped body, run with the       |
|     |                                                |          |                                            | engine count as built            |
|     |                                                |          |                                            | (NUM_ENGINES = 2)                |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R10 | A second start for an open flow goes to        | serious  | A start for an open flow cuts that body    | test=interleave, a duplicate     |
|     | another engine and the first engine never sees |          | with SLOW_PATH RESTART and is then handled | start in mid-body followed by    |
|     | its end. After NUM_ENGINES such starts every   |          | as a new start.                            | normal bodies on every engine    |
|     | body is dropped.                               |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R11 | A 130-byte pattern split across literals and a | serious  | Patterns are limited to 63 bytes and the   | test=copies, a 63-byte pattern   |
|     | copy gives a stored depth of 63 where the true |          | table compiler refuses longer ones.        | split across a copy boundary at  |
|     | depth is 113, so the head scan ends early and  |          |                                            | every offset, and the table      |
|     | the match is missed.                           |          |                                            | compiler's refusal of a 64-byte  |
|     |                                                |          |                                            | pattern                          |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R12 | An idle engine's gate closes as reset ends, so | serious  | The reset register is clocked ahead of the | test=core_reset, a beat to each  |
|     | its reset register never samples the release,  |          | gate, and the gate is open while the       | engine in the first cycle after  |
|     | and the first beat meets a stale synchronous   |          | register is asserted.                      | the reset ends, and the four-    |
|     | reset.                                         |          |                                            | state reset simulation           |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R13 | With 90 um engines there are no rows outside   | serious  | The macro columns are inset 4 um, with     | Spare-coverage script on every   |
|     | the macro columns, and the middle of the       |          | script-placed taps and spare groups in     | placed level. Not run yet.       |
|     | automaton table's west edge is 33 um from any  |          | those rows.                                |                                  |
|     | spare.                                         |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R14 | A spare NAND2 25 um away costs about 150 ps,   | serious  | The any-flag bit is stored in revision A,  | Routed timing at SS, skip loop   |
|     | and change 1 needs two levels, or four more    |          | a two-input gate with one tied input sits  | slack of at least 150 ps in      |
|     | with an OR of 16 lane flags. The reserve       |          | in the skip select, and two spare groups   | revision A, and revision B. Not  |
|     | covers one spare gate at most.                 |          | sit beside the decision.                   | run yet.                         |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R15 | 871 SRAM inputs need about 63 ps of hold each  | serious  | Delay cells go on the short multiplexer    | Routed hold at FF and skip loop  |
|     | at FF, and repair puts the buffers on the      |          | inputs only, one buffer drives both banks' | setup at SS, with the hold cells |
|     | address net that the skip decision drives,     |          | address pins, and the SRAM clock pins are  | counted. Not run yet.            |
|     | costing 160 to 215 ps at SS.                   |          | on the register tree.                      |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R16 | The clock gate can open one edge late for a    | minor    | The gate is also enabled by the            | test=interleave, a start to an   |
|     | new body and close with events still queued.   |          | dispatcher's write strobe and while the    | idle engine and a BODY_END held  |
|     |                                                |          | event FIFO holds events.                   | back by withheld credits         |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R17 | The framing is unstated, so gzip and zlib      | minor    | The input buffer strips a gzip or zlib     | test=formats, one body in each   |
|     | bodies would be format errors.                 |          | header, and other bodies are raw DEFLATE.  | framing                          |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R18 | A slow body holds back the shared stream       | minor    | No design change, because the requirements | test=interleave, one slow and    |
|     | behind its full input buffer.                  |          | give one stream. The Interface             | one fast interleaved body with   |
|     |                                                |          | Specification states it.                   | the rate recorded                |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R19 | The budget table takes a flop's clock to       | minor    | The budget table uses 110 ps and the       | Placed and routed timing at SS   |
|     | output as 60 ps where SDFHx1 gives about 110   |          | derate.                                    |                                  |
|     | ps at SS, and leaves the derate out of the     |          |                                            |                                  |
|     | port rows.                                     |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R20 | A gzip body with more than one member. The     | serious  | The trailer is consumed as the format      | test=formats                     |
|     | members after the first are never scanned.     |          | says, and any byte after it gives          |                                  |
|     |                                                |          | SLOW_PATH TRAILING before BODY_END.        |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R21 | A tail rescan that reads the source of a copy  | serious  | Rescans read the copy's destination bytes. | test=copies, distances 8128 to   |
|     | at a distance near 8192 reads bytes that the   |          |                                            | 8192 with deep tails             |
|     | copy has already overwritten.                  |          |                                            |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R22 | A rescan starts before the copy's first byte   | serious  | The rescan start is limited to the copy's  | test=copies                      |
|     | and reports a false match.                     |          | first byte. In revision B a flagged first  |                                  |
|     |                                                |          | source word continues the head scan from   |                                  |
|     |                                                |          | its running state instead of restarting.   |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R23 | The events of two successive bodies of one     | serious  | A start waits while an engine drains a     | test=interleave                  |
|     | flow cannot be told apart.                     |          | body of the same flow, until that body's   |                                  |
|     |                                                |          | BODY_END is granted.                       |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R24 | Change 1 has no match flag for a copy served   | serious  | Revision A registers one any-flag bit for  | Revision B regression (not built |
|     | from the recent-byte buffer.                   |          | each 16-byte source group after            | yet)                             |
|     |                                                |          | forwarding, kept through synthesis.        |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
| R25 | A disabled engine can hang the ingress port,   | serious  | Disabling blocks only new starts. A start  | test=registers, test=interleave  |
|     | and table writes can reach a running engine.   |          | is dropped when no enabled engine is idle  |                                  |
|     |                                                |          | and none drains. Class map and table       |                                  |
|     |                                                |          | writes are refused while any engine is     |                                  |
|     |                                                |          | enabled or busy.                           |                                  |
+-----+------------------------------------------------+----------+--------------------------------------------+----------------------------------+
