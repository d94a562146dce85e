#!/usr/bin/env python3
# ============================================================================
# make_mutant.py
# Writes mutated module sources for the equivalence proofs
# ============================================================================
"""Write one module of the RTL with one mutant of the sign-off mutant check
applied, as a source edit, for a proof against the unchanged module.

Usage:
    python3 formal/make_mutant.py NAME OUT

NAME is a mutant below, a fault (NAME ending in _fault) that changes the
module's outputs and must make its proof fail, or an unchanged module with
added observation wires (NAME ending in _reference). A proof of an
invariant of the unchanged module, such as that of mutant 15, names the
module with its assertion after the mutant, and its fault breaks the
invariant. A check that shows a mutant the bench cannot see, such as those
of the clock gate, names the unchanged module after the mutant, and its
fault is the mutant itself. OUT is the file written.
"""

import os
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# The valid queue entries of the table build, as wires that the proof of
# mutant 4 compares. They drive nothing in the module.
QUEUE_ENTRIES = ("\nendmodule",
                 "\n  (* keep *) logic [15:0] formal_second;\n"
                 "  (* keep *) logic [15:0] formal_third;\n"
                 "  assign formal_second = (queue_count >= 2'd2) ? queue_mask[1] : 16'd0;\n"
                 "  assign formal_third  = ((state == T_SORT_RUN) && (queue_count == 2'd3)) ? queue_mask[2] : 16'd0;\n"
                 "\nendmodule")

# The decoder reads body_ready only in S_IDLE, where the window must be
# empty. The assertion is checked on the unchanged inflate front.
IDLE_WINDOW = ("\nendmodule",
               "\n  always_comb begin\n"
               "    assert (decoding || (fill == 7'd0));\n"
               "  end\n"
               "\nendmodule")

# The S_LITLEN step of the decoder, where mutant 98 sets token_reason.
LITLEN_STEP = ("          S_LITLEN: begin\n"
               "            if (truncated_code) begin\n"
               "              token_valid  <= 1'b1;\n"
               "              token_kind   <= TOKEN_SLOW;\n"
               "              token_reason <= truncated_reason;\n"
               "              state        <= S_DRAIN;\n"
               "            end else if (step) begin\n")

# name: (source, [(text replaced, replacement), ...])
EDITS = {
    # used_next's cmd_valid stuck at 1
    "mutant_01": ("rtl/gusto_command_queue.sv",
                  [("{3'b0, cmd_valid} + {1'b0, store_used}",
                    "{3'b0, 1'b1} + {1'b0, store_used}")]),
    # used_next's push stuck at 1, which changes room
    "mutant_01_fault": ("rtl/gusto_command_queue.sv",
                        [("{3'b0, push} - {3'b0, pop}",
                          "{3'b0, 1'b1} - {3'b0, pop}")]),
    # the unchanged table build with its queue entries shown
    "mutant_04_reference": ("rtl/gusto_table_build.sv", [QUEUE_ENTRIES]),
    # queue_mask[2][9] inverted in every cycle of the clear
    "mutant_04": ("rtl/gusto_table_build.sv",
                  [("      sort_inflight <= 1'b0;\n",
                    "      sort_inflight <= 1'b0;\n"
                    "      queue_mask[2][9] <= !queue_mask[2][9];\n"),
                   QUEUE_ENTRIES]),
    # store_pending set in the clear, which drives a write to the table SRAM
    "mutant_04_fault": ("rtl/gusto_table_build.sv",
                        [("      store_pending <= 1'b0;\n",
                          "      store_pending <= 1'b1;\n"),
                         QUEUE_ENTRIES]),
    # engine mutant 15 drops 'fill != 0' from body_ready, so the unchanged
    # front is checked for an empty window in S_IDLE
    "mutant_15": ("rtl/gusto_inflate.sv", [IDLE_WINDOW]),
    # body_ready without chunk_valid, so a chunk enters an idle window
    "mutant_15_fault": ("rtl/gusto_inflate.sv",
                        [("    .body_ready     (chunk_valid || (fill != 7'd0) || window_done),\n",
                          "    .body_ready     (window_done),\n"),
                         IDLE_WINDOW]),
    # the unchanged gate wrapper, checked against the gate's rules
    "mutant_17": ("rtl/gusto_clock_gate.sv", []),
    # engine mutant 17: the test enable inverted at the SE pin
    "mutant_17_fault": ("rtl/gusto_clock_gate.sv",
                        [("    .SE   (test_enable),\n", "    .SE   (!test_enable),\n")]),
    "mutant_23": ("rtl/gusto_clock_gate.sv", []),
    # top mutant 23: engine 1's SE pin held at 1
    "mutant_23_fault": ("rtl/gusto_clock_gate.sv",
                        [("    .SE   (test_enable),\n", "    .SE   (1'b1),\n")]),
    # engine mutant 98: token_reason set to FORMAT on every S_LITLEN step
    "mutant_98": ("rtl/gusto_huffman_decoder.sv",
                  [(LITLEN_STEP, LITLEN_STEP + "              token_reason <= SLOW_FORMAT;\n")]),
    # a header cut short reported as FORMAT
    "mutant_98_fault": ("rtl/gusto_huffman_decoder.sv",
                        [("              token_reason <= truncated_reason;\n"
                          "              state        <= S_DRAIN;\n"
                          "            end else if (step && header_error) begin\n",
                          "              token_reason <= SLOW_FORMAT;\n"
                          "              state        <= S_DRAIN;\n"
                          "            end else if (step && header_error) begin\n")]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in EDITS:
        print(f"usage: make_mutant.py {{{','.join(sorted(EDITS))}}} OUT")
        return 2
    source, edits = EDITS[sys.argv[1]]
    with open(os.path.join(REPOSITORY, source)) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            print(f"FAIL: {source} holds the edited text {text.count(old)} times, expected once")
            return 1
        text = text.replace(old, new)
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
