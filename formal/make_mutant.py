#!/usr/bin/env python3
# ============================================================================
# make_mutant.py
# Writes mutated module sources for the equivalence proofs
# ============================================================================
"""Write one module of the RTL with one mutant of the sign-off mutant check
applied, as a source edit, for a proof against the unchanged module.

Usage:
    python3 formal/make_mutant.py NAME OUT

NAME is a mutant below, or a fault (NAME ending in _fault) that changes the
module's outputs and must make its proof fail. OUT is the file written.
"""

import os
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# name: (source, text replaced, replacement)
EDITS = {
    # used_next's cmd_valid stuck at 1
    "mutant_01": ("rtl/gusto_command_queue.sv",
                  "{3'b0, cmd_valid} + {1'b0, store_used}",
                  "{3'b0, 1'b1} + {1'b0, store_used}"),
    # used_next's push stuck at 1, which changes room
    "mutant_01_fault": ("rtl/gusto_command_queue.sv",
                        "{3'b0, push} - {3'b0, pop}",
                        "{3'b0, 1'b1} - {3'b0, pop}"),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in EDITS:
        print(f"usage: make_mutant.py {{{','.join(sorted(EDITS))}}} OUT")
        return 2
    source, old, new = EDITS[sys.argv[1]]
    with open(os.path.join(REPOSITORY, source)) as handle:
        text = handle.read()
    if text.count(old) != 1:
        print(f"FAIL: {source} holds the edited text {text.count(old)} times, expected once")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(sys.argv[2])), exist_ok=True)
    with open(sys.argv[2], "w") as handle:
        handle.write(text.replace(old, new))
    return 0


if __name__ == "__main__":
    sys.exit(main())
