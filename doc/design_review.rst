============================
gusto-dpi Design Review
============================

The plan was reviewed against the requirements before design work (R1 to R19), again after the
architecture changes that followed (R20 to R25), once more when the outline was derived again
at 52% over both levels (R26 to R33), for revision C after release 1.0 (R34 to R37), and for revision D after release 1.1 (R38 to
R40), and for revision E after release 2.0 (R41 to R45). R46 and R47 are faults of the released
design found after release 3.0. Each
finding below is given with its failing case, its severity, the fix or the reason for none, the
test or run that covers it, and its latest result.

The bench results come from the bench check of the sign-off command at both levels, which runs the
same runs of the top's testbench with two engines (eleven up to release 1.0, twelve since). The
physical results are taken from the run records of runs 17 and 18 (both levels on the 52%
outline) and, for R34 to R36, of run 22 (change 3), listed in gusto-dpi Runs, section 1. A finding whose test or run has failed or not run stays open.

+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| ID  | Failing case                           | Severity | Fix or reason for none                 | Covered by                       | Result                                         |
+=====+========================================+==========+========================================+==================================+================================================+
| R1  | 16 literals fill a word, then a copy   | serious  | A 48-byte recent-byte buffer forwards  | test=copies, distances 1 to 64   | test=copies passed (sign-off bench check,      |
|     | at distance 16 reads the bank before   |          | every source byte newer than the last  | after literals and after skipped | commit 0de6d51).                               |
|     | that word is written, because each     |          | word written. Distances under 16       | copies, in scan and skip modes   |                                                |
|     | byte's depth returns from the          |          | repeat from it, and a step whose       |                                  |                                                |
|     | automaton cycles later. A skipped copy |          | source depth is in flight stalls.      |                                  |                                                |
|     | at distance 16 to 31 reads a word that |          |                                        |                                  |                                                |
|     | its own previous step has not written. |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R2  | Literals "xxxxxxxxxxyy" and a copy at  | serious  | Tail bytes keep the skip values        | test=copies (the directed case), | test=copies, test=random1 and test=random2     |
|     | distance 12 whose tail, rescanned from |          | (source depth limited to offset plus   | test=random1 and test=random2    | passed (sign-off bench check, commit 0de6d51). |
|     | the root, stores depths 1 to 4 where   |          | one), and the rescan only restores the | (chained copies of partial       |                                                |
|     | the true depths are 9 and 10. A second |          | state.                                 | patterns)                        |                                                |
|     | copy of those bytes loses the state    |          |                                        |                                  |                                                |
|     | and misses the pattern of ten x        |          |                                        |                                  |                                                |
|     | followed by a literal Q.               |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R3  | Revision B restarted at a word edge    | serious  | The restart begins at the root at that | Revision B regression            | The bench in revision B mode (+revision=B)     |
|     | with no known state. With "abc" at the |          | word's first byte minus the stored     |                                  | passed all eleven runs on the patched RTL, in  |
|     | end of one source word and "def" at    |          | depth of the byte before it. R22       |                                  | simulation outside the sign-off command;       |
|     | the start of the flagged next word,    |          | refines this.                          |                                  | revision B's sign-off was not run, so the      |
|     | the scan from the flagged word misses  |          |                                        |                                  | finding stays open for it.                     |
|     | "abcdef".                              |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R4  | Three interleaved flows. The end beat  | serious  | An open bit per engine. A start waits  | test=interleave, a start in each | test=interleave passed in the sign-off bench   |
|     | of one is accepted, and the next body  |          | while a closed body drains and is      | cycle of an engine's drain with  | check of runs 17 and 18. Its R4 section, shown |
|     | start finds no idle engine and goes to |          | dropped only when no engine is idle or | no SLOW_PATH expected, run with  | in the case generator, starts flow 3072 0 to   |
|     | software.                              |          | draining.                              | the engine count as built        | 63 idle cycles after flow 3070's end on one    |
|     |                                        |          |                                        | (NUM_ENGINES = 2)                | engine while flow 3071 holds the other, with   |
|     |                                        |          |                                        |                                  | no SLOW_PATH expected.                         |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R5  | Runs of 3-byte copies take four        | serious  | Counts per code length of literals, of | test=workload,                   | test=workload passed (sign-off bench check,    |
|     | decoder cycles a pair, which is 750    |          | literals with end of block and of      | short_copy_bytes_per_kcycle at   | commit 0de6d51), with                          |
|     | bytes per kilocycle.                   |          | lengths 3 to 10, and a count of        | least 950                        | short_copy_bytes_per_kcycle at 967.7.          |
|     |                                        |          | distance codes 0 to 3, give a pair in  |                                  |                                                |
|     |                                        |          | three cycles or two.                   |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R6  | A fabric reset during a register       | serious  | The held address, data and direction   | test=fabric_reset, a fabric      | test=fabric_reset passed (sign-off bench       |
|     | write. The core sees the request one   |          | have no reset and load only while      | reset in every fabric cycle of a | check, commit 0de6d51). Of the 13 writes cut   |
|     | cycle before it sees the reset, while  |          | request and acknowledge are low. An    | write and of a read, then a      | by a reset, 8 were performed and 5 were not,   |
|     | the held address and data are already  |          | access is performed once with its own  | read-back                        | and every read-back matched.                   |
|     | cleared, so address 0 is written with  |          | values or not at all.                  |                                  |                                                |
|     | 0.                                     |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R7  | The receiver returns credits in the    | serious  | The Interface Specification gives the  | test=core_reset, credits in each | test=core_reset passed (sign-off bench check,  |
|     | cycles before the synchronized reset   |          | core edge from which credits count,    | cycle around the end of a core   | commit 0de6d51). The 23 credits of core edges  |
|     | releases the counter, and the event    |          | and the receiver starts one edge       | reset with the count read over   | 3 to 25 were counted, and CREDITS read back    |
|     | port then stalls for good.             |          | later.                                 | AHB                              | matched.                                       |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R8  | Four credits returned in four cycles   | serious  | The count falls at the grant, and the  | Bench assertion in every run     | The assertion did not fire in any of the ten   |
|     | give five grants, because the count    |          | threshold of two applies to it.        | that events sent never exceed    | runs, and test=random1 and test=random2 passed |
|     | falls two cycles after each grant.     |          |                                        | credits returned, with credits   | (sign-off bench check, commit 0de6d51).        |
|     |                                        |          |                                        | trickled and in bursts in        |                                                |
|     |                                        |          |                                        | test=random1 and test=random2    |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R9  | With every engine open and fewer than  | serious  | s_axis_tready is low while the         | test=interleave, four and more   | test=interleave passed in the sign-off bench   |
|     | two credits, a second dropped start in |          | dispatcher's event register is full.   | interleaved bodies with credits  | check of runs 17 and 18. Its R9 section starts |
|     | the next cycle overwrites the waiting  |          |                                        | withheld, one SLOW_PATH for each | three bodies back to back while both engines   |
|     | NO_ENGINE event.                       |          |                                        | dropped body, run with the       | are open and no credit is returned for 400     |
|     |                                        |          |                                        | engine count as built            | cycles, and expects one NO_ENGINE event for    |
|     |                                        |          |                                        | (NUM_ENGINES = 2)                | each.                                          |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R10 | A second start for an open flow goes   | serious  | A start for an open flow cuts that     | test=interleave, a duplicate     | test=interleave passed (sign-off bench check,  |
|     | to another engine and the first engine |          | body with SLOW_PATH RESTART and is     | start in mid-body followed by    | commit 0de6d51), with the six RESTART events   |
|     | never sees its end. After NUM_ENGINES  |          | then handled as a new start.           | normal bodies on every engine    | of each pass as the model gives them.          |
|     | such starts every body is dropped.     |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R11 | A 130-byte pattern split across        | serious  | Patterns are limited to 63 bytes and   | test=copies, a 63-byte pattern   | test=copies passed (sign-off bench check,      |
|     | literals and a copy gives a stored     |          | the table compiler refuses longer      | split across a copy boundary at  | commit 0de6d51), and so did the model's 41     |
|     | depth of 63 where the true depth is    |          | ones.                                  | every offset, and the table      | self-tests (make model-test), the 64-byte      |
|     | 113, so the head scan ends early and   |          |                                        | compiler's refusal of a 64-byte  | refusal among them.                            |
|     | the match is missed.                   |          |                                        | pattern                          |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R12 | An idle engine's gate closes as reset  | serious  | The reset register is clocked ahead of | test=core_reset, a beat to each  | test=core_reset passed in runs 17 and 18: a    |
|     | ends, so its reset register never      |          | the gate, and the gate is open while   | engine in the first cycle after  | start beat from the first cycle after the      |
|     | samples the release, and the first     |          | the register is asserted.              | the reset ends, and the four-    | reset is taken at core edge 5 and dropped with |
|     | beat meets a stale synchronous reset.  |          |                                        | state reset simulation           | NO_ENGINE while ENABLE is 0, a train of starts |
|     |                                        |          |                                        |                                  | around the ENABLE write runs on engine 0       |
|     |                                        |          |                                        |                                  | first, and every register reads 0 after a      |
|     |                                        |          |                                        |                                  | reset of idle engines. The four-state reset    |
|     |                                        |          |                                        |                                  | simulation passed on run 18's RTL.             |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R13 | With 90 um engines there are no rows   | serious  | The macro columns are inset 4 um, with | Spare-coverage script on every   | Runs 17 and 18: the spare check passed, 37     |
|     | outside the macro columns, and the     |          | script-placed taps and spare groups in | placed level                     | groups and 2.29% with a worst point 23.52 um   |
|     | middle of the automaton table's west   |          | those rows.                            |                                  | from a spare in the engine, 12 groups and      |
|     | edge is 33 um from any spare.          |          |                                        |                                  | 2.24% with 23.71 um in the top.                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R14 | A spare NAND2 25 um away costs about   | serious  | The any-flag bit is stored in revision | Routed timing at SS, skip loop   | Run 17: the skip loop has 344.4 ps of setup at |
|     | 150 ps, and change 1 needs two levels, |          | A, a two-input gate with one tied      | slack of at least 150 ps in      | SS to the banks' address pins in revision A,   |
|     | or four more with an OR of 16 lane     |          | input sits in the skip select, and two | revision A, and revision B       | and 384.2 ps through the kept gates with       |
|     | flags. The reserve covers one spare    |          | spare groups sit beside the decision.  |                                  | change 1's enable set to 1 by case analysis on |
|     | gate at most.                          |          |                                        |                                  | revision A's wires. Revision B's layout was    |
|     |                                        |          |                                        |                                  | not signed off, so the finding stays open for  |
|     |                                        |          |                                        |                                  | it.                                            |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R15 | 871 SRAM inputs need about 63 ps of    | serious  | Delay cells go on the short            | Routed hold at FF and skip loop  | Run 17 (SIGNOFF PASS): hold at FF +5.1 ps with |
|     | hold each at FF, and repair puts the   |          | multiplexer inputs only, one buffer    | setup at SS, with the hold cells | two delay cells from the routed ECO, setup at  |
|     | buffers on the address net that the    |          | drives both banks' address pins, and   | counted                          | SS +22.4 ps, skip loop +344.4 ps.              |
|     | skip decision drives, costing 160 to   |          | the SRAM clock pins are on the         |                                  |                                                |
|     | 215 ps at SS.                          |          | register tree.                         |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R16 | The clock gate can open one edge late  | minor    | The gate is also enabled by the        | test=interleave, a start to an   | test=interleave passed (sign-off bench check,  |
|     | for a new body and close with events   |          | dispatcher's write strobe and while    | idle engine and a BODY_END held  | commit 0de6d51).                               |
|     | still queued.                          |          | the event FIFO holds events.           | back by withheld credits         |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R17 | The framing is unstated, so gzip and   | minor    | The input buffer strips a gzip or zlib | test=formats, one body in each   | test=formats passed (sign-off bench check,     |
|     | zlib bodies would be format errors.    |          | header, and other bodies are raw       | framing                          | commit 0de6d51).                               |
|     |                                        |          | DEFLATE.                               |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R18 | A slow body holds back the shared      | minor    | No design change, because the          | test=interleave, one slow and    | test=interleave passed in runs 17 and 18 and   |
|     | stream behind its full input buffer.   |          | requirements give one stream. The      | one fast interleaved body with   | prints each pass's rates: slow bodies 3,033    |
|     |                                        |          | Interface Specification states it.     | the rate recorded                | and 3,035, fast bodies 765 and 657 bytes per   |
|     |                                        |          |                                        |                                  | kilocycle, the fast stored body held back      |
|     |                                        |          |                                        |                                  | behind the slow one.                           |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R19 | The budget table takes a flop's clock  | minor    | The budget table uses 110 ps and the   | Placed and routed timing at SS   | Runs 17 and 18: setup at SS passes at both     |
|     | to output as 60 ps where SDFHx1 gives  |          | derate.                                |                                  | levels (engine +22.4 ps), and flat timing      |
|     | about 110 ps at SS, and leaves the     |          |                                        |                                  | across both levels passes with +22.4 ps at SS. |
|     | derate out of the port rows.           |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R20 | A gzip body with more than one member. | serious  | The trailer is consumed as the format  | test=formats                     | test=formats passed (sign-off bench check,     |
|     | The members after the first are never  |          | says, and any byte after it gives      |                                  | commit 0de6d51), with the two TRAILING events  |
|     | scanned.                               |          | SLOW_PATH TRAILING before BODY_END.    |                                  | of each pass as the model gives them.          |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R21 | A tail rescan that reads the source of | serious  | Rescans read the copy's destination    | test=copies, distances 8128 to   | test=copies passed in runs 17 and 18. Its      |
|     | a copy at a distance near 8192 reads   |          | bytes.                                 | 8192 with deep tails             | revision B bodies (distances 8128 to 8192 with |
|     | bytes that the copy has already        |          |                                        |                                  | a whole pattern in the source) passed with     |
|     | overwritten.                           |          |                                        |                                  | +revision=B on the patched RTL, outside the    |
|     |                                        |          |                                        |                                  | sign-off command.                              |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R22 | A rescan starts before the copy's      | serious  | The rescan start is limited to the     | test=copies; test=copy_rate      | test=copies passed in runs 17 and 18. The      |
|     | first byte and reports a false match.  |          | copy's first byte. In revision B a     | reads each engine's BYTES,       | limit is not visible in the events, so since   |
|     |                                        |          | flagged first source word continues    | SCANNED and SKIPPED against the  | run 22 copy_rate compares the rescanned bytes  |
|     |                                        |          | the head scan from its running state   | model                            | per body with the model. A copy unit without   |
|     |                                        |          | instead of restarting.                 |                                  | the limit, or without it on restarts only,     |
|     |                                        |          |                                        |                                  | fails there (60 bytes against 48, 52 against   |
|     |                                        |          |                                        |                                  | 32). SCANNED alone is held to a floor only.    |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R23 | The events of two successive bodies of | serious  | A start waits while an engine drains a | test=interleave                  | test=interleave passed (sign-off bench check,  |
|     | one flow cannot be told apart.         |          | body of the same flow, until that      |                                  | commit 0de6d51).                               |
|     |                                        |          | body's BODY_END is granted.            |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R24 | Change 1 has no match flag for a copy  | serious  | Revision A registers one any-flag bit  | Revision B regression            | Copies at distances 6 to 64 whose source is a  |
|     | served from the recent-byte buffer.    |          | for each 16-byte source group after    |                                  | whole pattern in the recent-byte buffer passed |
|     |                                        |          | forwarding, kept through synthesis.    |                                  | with +revision=B on the patched RTL, outside   |
|     |                                        |          |                                        |                                  | the sign-off command. Revision B's sign-off    |
|     |                                        |          |                                        |                                  | was not run.                                   |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R25 | A disabled engine can hang the ingress | serious  | Disabling blocks only new starts. A    | test=registers, test=interleave  | test=registers and test=interleave passed      |
|     | port, and table writes can reach a     |          | start is dropped when no enabled       |                                  | (sign-off bench check, commit 0de6d51).        |
|     | running engine.                        |          | engine is idle and none drains. Class  |                                  |                                                |
|     |                                        |          | map and table writes are refused while |                                  |                                                |
|     |                                        |          | any engine is enabled or busy.         |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R26 | The keep-out inside engine 0's outline | serious  | The keep-out stands on the engine's    | Own floorplan, layout and spare  | Floorplan, layout and spare checks passed on   |
|     | is covered by the engine's abstract    |          | south edge, so the chip reaches it on  | checks; own check of the hand-   | runs 17 and 18 (keep-out at (12.16, 2.16) to   |
|     | and by the top's layers, so the chip   |          | M1 to M4 from the die's south edge     | off LEFs (make handoff)          | (42.16, 32.16) um in the top). The hand-off    |
|     | cannot reach a sensor placed there.    |          | across the top's 2.16 um margin. The   |                                  | LEF check passed on trial databases only; make |
|     |                                        |          | hand-off abstracts leave M1 to M4 open |                                  | handoff was not run on runs 17 and 18.         |
|     |                                        |          | over it, the top's down to the die's   |                                  |                                                |
|     |                                        |          | edge.                                  |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R27 | The Integration Notes and section 9 of | serious  | Both documents are rewritten from the  | Document review against the      | Integration Notes and Specification follow     |
|     | the Specification still gave the first |          | new derivation and the routed runs.    | floorplan log                    | runs 17 and 18.                                |
|     | outline, the 20.25 um band, 11 x 7     |          |                                        |                                  |                                                |
|     | bump sites and the old keep-out, which |          |                                        |                                  |                                                |
|     | now lies on engine 1's rows.           |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R28 | The loop and port timing figures came  | serious  | Placement is run again on the new      | Placement of the new outline     | Run 16a: loops +454.5 (bit window), +341.4 and |
|     | from the first outline. The bit-window |          | outline. The merge's grant side is     | (the three loops), flat timing,  | +341.7 (skip), +428.7 ps (automaton) at        |
|     | path and engine 0's event valid to     |          | registered, so no path runs from one   | block-path check in CI           | placement. Run 18: flat timing passed, setup   |
|     | ready path through the merge are long  |          | engine's outputs to another's inputs.  |                                  | +22.4 ps at SS.                                |
|     | on the new outline.                    |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R29 | The band's track count left out the    | minor    | The count is restated in the flow      | Global route of the top          | Run 18 routed with no overflow and no router   |
|     | dispatcher's events and overcounted    |          | settings and the Specification.        | (overflow)                       | violation.                                     |
|     | the supply: about 380 signals cross    |          |                                        |                                  |                                                |
|     | the widest cut, against about 1,020    |          |                                        |                                  |                                                |
|     | usable tracks (37%, not a quarter).    |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R30 | 25 of 316 engine pins are in line with | minor    | None in the floorplan. The router jogs | Detailed route of the engine and | Runs 17 and 18 routed with no violation; DRC   |
|     | M5 power straps of either level and    |          | such pins.                             | the top with no pin access       | passed at both levels.                         |
|     | need a jog at the edge.                |          |                                        | failure                          |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R31 | The engine's 60% leaves its keep-out   | minor    | Both figures are given in the          | Own floorplan check              | The engine's check counts the core less the    |
|     | out while the top's 52% counts both    |          | Specification (top 52.0% of the whole  |                                  | keep-out.                                      |
|     | keep-outs as core.                     |          | core, 53.7% without the keep-outs).    |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R32 | The engines' abutment check did not    | minor    | The top's floorplan stops when the     | Top floorplan                    | Run 18's floorplan passed the added test.      |
|     | test the core's west edge against the  |          | core's west edge is off the M5 pitch.  |                                  |                                                |
|     | M5 pitch, so a margin off the pitch    |          |                                        |                                  |                                                |
|     | would pass with every engine pin off   |          |                                        |                                  |                                                |
|     | the top's tracks.                      |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R33 | Stale wording of the first outline     | minor    | Wording removed; IR figures name their | Document review                  | Done in the Specification, flow settings and   |
|     | (gap, strip) and an IR figure quoted   |          | runs.                                  |                                  | Integration Notes.                             |
|     | without its run.                       |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R34 | The own spare check fails on every     | minor    | Change 3's stage writes the list of    | Own spare check on revision C,   | Revision C top (working build): 19 listed, 19  |
|     | correct revision C: change 3 moves     |          | spare cells that it used. The check    | and its fault test               | rewired, free share 2.01%, worst reach 23.71   |
|     | spare gate inputs off their ties, and  |          | leaves them out, fails any other spare |                                  | um to a group that still holds every kind      |
|     | the check fails any spare input off a  |          | off its ties or in use, and reports    |                                  | (SPARES PASS). Fault test: an unlisted used    |
|     | tie and counts used gates in the 2%    |          | the free share and the reach of groups |                                  | spare, a listed non-spare and a missing list   |
|     | share.                                 |          | that still hold every kind. The stage  |                                  | each fail.                                     |
|     |                                        |          | leaves one gate of each kind free in   |                                  |                                                |
|     |                                        |          | every group.                           |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R35 | The gate list cannot come from a       | serious  | The cone is derived from the RTL       | Gate list in the run record of   | 19 gates on band spares, longest connection    |
|     | netlist comparison: synthesis of the   |          | change and attached to nets found from | change 3; equivalence and RTL    | 48.1 um. equiv and rtl passed on revision C's  |
|     | patched top renames generated nets     |          | register and port pins (the held       | checks of revision C's sign-off  | layout (sign-off run revc_phys, working        |
|     | across the flattened top and maps the  |          | address, the merge's holding flops     |                                  | build).                                        |
|     | cone onto cells that are not spare     |          | found from the engine's ev_data and    |                                  |                                                |
|     | kinds.                                 |          | ev_ready pins, the engine's busy and   |                                  |                                                |
|     |                                        |          | cfg_rdata pins).                       |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R36 | Routing the changed nets can eat the   | serious  | The stage compares every net's wiring  | Net-by-net wiring comparison,    | 51 changed nets routed with 0 violations;      |
|     | top's hold margin: change 2's stage    |          | shape by shape with revision B's and   | hold at FF and register skew     | 6,555 other nets kept, 3 moved (the clock      |
|     | rerouted neighbouring wires on M1 to   |          | lists the nets that moved. Holding the |                                  | roots of both clocks and fabric_clk). Hold at  |
|     | M5 for one 0.66 um net, and change 3   |          | other nets as special wires crashed    |                                  | FF +3.601 ps against +3.598 ps, port skew      |
|     | routes about fifty nets through the    |          | the router, so the moved nets are      |                                  | 29.69 against 29.71 ps.                        |
|     | band.                                  |          | recorded instead.                      |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R37 | The proposed clock-gate proof for top  | minor    | Neither a one-engine proof of the      | Own proofs mutant_17 and         | Both proofs hold on the unchanged gate, and    |
|     | mutant 23 states a false property: the |          | outputs nor of the four registers is   | mutant_23 of make formal; the    | their faults (the two mutants) fail at step 1. |
|     | engine's write, address, wdata and     |          | sound, since the matcher's pipeline,   | shift-mode pass at the end of    | The mutant check still counts 17 and 23 as     |
|     | cfg_rdata registers load on every      |          | its lookup register and the SRAM read  | both_resets                      | survivors, because a bench probe of the gated  |
|     | gated edge.                            |          | data also change on idle edges. The    |                                  | clock, which caught both, reaches inside the   |
|     |                                        |          | gate wrapper is proved instead: no     |                                  | design and fails the design check.             |
|     |                                        |          | edge without an enable in functional   |                                  |                                                |
|     |                                        |          | mode, every edge in test mode.         |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R38 | Gating the automaton table's clock     | serious  | The automaton table and the 128x64     | Locked bench on revision D's RTL | All twelve runs passed on the RTL (bench       |
|     | steps the first byte from a stale row: |          | SRAM stay on the engine's root gate,   | and netlist; make table-gate-    | check) and on the routed engine's netlist      |
|     | after a TABLE load the last write      |          | and the specification states that the  | fault, the bench on a copy of    | (gatesim, runs 25 and 26). No run starts a     |
|     | leaves the old contents of the last    |          | table's output is loop state (section  | revision D with the table gated  | body within 93 core cycles of the last TABLE   |
|     | written row on the macro output, and   |          | 10.1).                                 | on writes, steps and restarts    | write or 117 of a core reset's end, but a      |
|     | after a core reset the table is not    |          |                                        |                                  | gated table keeps its stale row until the      |
|     | read, so a gate open only on steps,    |          |                                        |                                  | first step. test=registers, which loads the    |
|     | restarts and writes gives the next     |          |                                        |                                  | tables over another case's rows, therefore     |
|     | body a wrong first step.               |          |                                        |                                  | fails on the gated copy with a MATCH at the    |
|     |                                        |          |                                        |                                  | wrong offset, and passes on revision D. Gap:   |
|     |                                        |          |                                        |                                  | no run catches the core reset half of the      |
|     |                                        |          |                                        |                                  | case.                                          |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R39 | Gating the port registers or dropping  | serious  | The input buffer slots and event FIFO  | Port skew of revision D's sign-  | Engine (run 25): port skew 28.8 ps, register   |
|     | the leaf balance pushes the engine's   |          | entries stay ungated, and delay cells  | off; own skew check at SS and FF | skew 43.6 ps at SS and 28.8 ps at FF, with 118 |
|     | port registers out of the 55.6 ps      |          | remain on the leaves of port registers |                                  | delay cells. Top (run 26): port skew 18.3 ps,  |
|     | window: a gate near its sinks adds     |          | and of the gated branches, each padded |                                  | register skew 48.6 ps at SS and 33.9 ps at FF. |
|     | about 52 ps, and run 11 without        |          | to within 20 ps of the mean.           |                                  |                                                |
|     | balance put them 63.3 ps after the     |          |                                        |                                  |                                                |
|     | mean.                                  |          |                                        |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R40 | History bank gates driven by copy      | serious  | Each bank's enable is a superset of    | test=copies and test=interleave  | Both runs passed on the RTL and the netlist    |
|     | active lose accesses (literal-phase    |          | its chip enable from the copy unit's   | on revision D; own proof         | (runs 25 and 26); enable_banks holds and its   |
|     | reads and writes), and gates driven by |          | registers (pending read, valid window  | enable_banks; skip loop slack    | fault fails at step 6 (run 24); skip loop      |
|     | scan active save nothing (high in      |          | at its lane end, head, skip and tail   |                                  | +287.3 ps at SS; each bank draws 0.155 mW      |
|     | about 97% of the workload's cycles).   |          | phases, completed word for that bank), |                                  | against 1.089 mW.                              |
|     |                                        |          | never from the skip decision.          |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R41 | The port-register window was taken as  | serious  | The window is 50.0 ps in the           | Port skew of revision E's sign-  | Runs 32 and 33 missed: engine port skew 60.4   |
|     | 55.6 ps. At 1.000 ns it is 50.0 ps, a  |          | specification (section 11). No clock   | off; own skew check at SS and FF | ps (u_ctrl.rst on the ungated branch), register|
|     | gate near its sinks adds about 52 ps,  |          | skew is used for setup, the port       | with a 50.0 ps bound (make       | skew 104.8 and 71.9 ps at SS. After the routed |
|     | and skew on the 720 recent-buffer      |          | registers keep revision D's balance,   | layout-check-reve)               | clock trims (run 34): port skew 15.4 and 15.2  |
|     | flops moves the engine's mean arrival  |          | the port classes that failed are fixed |                                  | ps, register skew 35.0 and 33.3 ps at SS, 24.8 |
|     | by 11.4 ps.                            |          | in the RTL, and both trees are trimmed |                                  | and 17.9 ps at FF. Release 3.0 (run 35): port  |
|     |                                        |          | on the routed database (section 11.2). |                                  | skew 15.4 and 17.0 ps, register skew 35.0 and  |
|     |                                        |          |                                        |                                  | 38.4 ps at SS, 24.8 and 22.4 ps at FF; closed. |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R42 | Placed timing with ideal clocks cannot | serious  | Placed timing is judged on a trial     | The placed estimate beside the   | Revision D's RTL placed at -0.9 ps and read    |
|     | show early whether 1 GHz closes: the   |          | tree at global route, at a slack of at | slack at global route (run       | -97.1 ps at global route (run 29), all at the  |
|     | root gate's enable loses the gap       |          | least 0, before a routed run.          | records of the revision E        | root gate's enable. Revision E's engine placed |
|     | between the gate's clock pin and its   |          |                                        | forecast and of revision E)      | at -2.0 ps, read +34.9 ps at global route and  |
|     | sinks.                                 |          |                                        |                                  | +6.4 ps at sign-off (run 32) with the gate     |
|     |                                        |          |                                        |                                  | moved beside the clock pin.                    |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R43 | The engine's output budget is not what | serious  | Each engine port's budget comes from   | The forecast's per-port table at | Flat timing of runs 32 and 33 passes: setup    |
|     | the top uses: the top takes 628.7 ps   |          | the flat paths (specification, section | both levels (run 28); revision   | +6.4 ps at SS (the engine's own path), hold    |
|     | after busy, and in_ready falls to      |          | 11.3), and the forecast decides which  | E's flat timing against its      | +9.1 ps at FF. busy and ev_valid leave flops   |
|     | about -70 ps at 1.000 ns.              |          | level removes each port class's        | level budgets (make flat-timing  | in revision E, and the top's setup slack is    |
|     |                                        |          | deficit.                               | CHECK_REVISION=E)                | +58.5 ps.                                      |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R44 | The locked bench cannot show that      | serious  | Revision E's RTL runs in lockstep with | make lockstep and make lockstep- | 40 runs, 4,383,468 core cycles, no difference  |
|     | cycle behaviour is unchanged, because  |          | revision D's on every bench case and   | fault                            | (commit 5ac7af6). A copy of revision E with a  |
|     | it holds some counts to a floor.       |          | on random bodies, at both levels,      |                                  | one-cycle slip at the head of a copy is caught |
|     |                                        |          | comparing every port and register read |                                  | by test=copies and test=workload. Five mutant  |
|     |                                        |          | in every cycle.                        |                                  | survivors are caught by it too (run 30).       |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R45 | At 1.000 and 2.000 ns the fabric edges | minor    | The register test also runs at seeds   | make lockstep-phases (RTL); make | test=registers passed at seven phases from     |
|     | fall at one phase of the core clock,   |          | that spread the phase over the core    | registers-phases-netlist         | 0.203 to 0.794 ns on the RTL, plain and in     |
|     | so the register crossing is exercised  |          | period.                                | (netlist of revision E's sign-   | lockstep, and on the netlist of run 33.        |
|     | at one phase only.                     |          |                                        | off)                             |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R46 | A body of 32,768 literals that each    | serious  | The event queue holds 8 entries and a  | test=copy_rate, whose second     | The old RTL takes 1,280 cycles for the 1,024   |
|     | end a match ran at 795 bytes per       |          | byte is issued while at most 7 events  | rate body adds 1,024 literals    | literals and fails. Revisions A, C, D and E    |
|     | kcycle, and one with every 8th literal |          | are queued or in flight, in every      | that each end a match            | take 1,024 and pass (commit 21743c2). On a     |
|     | a match at 882, because the copy unit  |          | revision (specification, section 2).   |                                  | case of 26 one-byte patterns outside the case  |
|     | issued a byte only while the 4-entry   |          |                                        |                                  | set, bodies of 32,768 matching literals run at |
|     | event queue had a place for every byte |          |                                        |                                  | 992.2 and 991.1 bytes per kcycle. Run 40       |
|     | in flight, about five cycles each.     |          |                                        |                                  | (commit 639b580) signed off the engines and    |
|     |                                        |          |                                        |                                  | tops of revisions A, B, D and E with it;       |
|     |                                        |          |                                        |                                  | revision C's top is not signed off yet.        |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
| R47 | A reset asserted alone between two     | serious  | The four outputs come from their flops | make xsim-edges (CI and          | make xsim-edges fails on the tops of 94856d3   |
|     | clock edges changed s_axis_tready,     |          | in every revision, and the logic       | sign-off), at revisions A to E;  | at revisions A, D and E, and on the slave of   |
|     | ev_valid, ahb_hreadyout and ahb_hresp  |          | behind each port takes the reset at    | the locked reset bench; runs 37, | a1478f5 in an ERROR response with the core     |
|     | at the assertion, inside the partners' |          | the same edge. A reset completes an    | 39 and 40                        | domain in reset, and passes at revisions A to  |
|     | setup and hold window.                 |          | ERROR response whose first cycle the   |                                  | E from 963d6fe. Run 40 (commit 639b580) signed |
|     |                                        |          | port shows (Interface Specification,   |                                  | off the engines and tops of revisions A, B, D  |
|     |                                        |          | section 8.2). The four port flops are  |                                  | and E, each passing crossings and gatesim with |
|     |                                        |          | not scanned, and each reset            |                                  | the synchronizer cells; revision C's top is    |
|     |                                        |          | synchronizer is two kit flops in its   |                                  | not signed off yet.                            |
|     |                                        |          | wrapper.                               |                                  |                                                |
+-----+----------------------------------------+----------+----------------------------------------+----------------------------------+------------------------------------------------+
