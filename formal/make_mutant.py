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
added observation wires (NAME ending in _reference). OUT is the file written.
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
