#!/usr/bin/env python3
# ============================================================================
# make_revd.py
# Writes revision D sources for the gate and mutant proofs
# ============================================================================
"""Write one revision D module, unchanged or with one fault, for the own
proofs of revision D. Usage and rules are those of make_mutant.py.

Usage:
    python3 formal/make_revd.py NAME OUT
"""

import sys

import make_mutant

# name: (source, [(text replaced, replacement), ...])
EDITS = {
    # the unchanged copy unit under the bank gate check
    "enable_banks": ("rtl/revd/gusto_copy_unit.sv", []),
    # bank clocks left closed in the skip phase, where steps read ahead
    "enable_banks_fault": ("rtl/revd/gusto_copy_unit.sv",
                           [("                               | (phase == PHASE_HEAD) | (phase == PHASE_SKIP));\n",
                             "                               | (phase == PHASE_HEAD));\n")]),
    "enable_class_map": ("rtl/revd/gusto_class_map.sv", []),
    # map gate opened for even groups only
    "enable_class_map_fault": ("rtl/revd/gusto_class_map.sv",
                               [("    .enable      (write_enable),\n",
                                 "    .enable      (write_enable & ~write_index[0]),\n")]),
    "enable_staging": ("rtl/revd/gusto_engine_ctrl.sv", []),
    # staging gate opened only for the committing word 7
    "enable_staging_fault": ("rtl/revd/gusto_engine_ctrl.sv",
                             [("  assign stage_enable = access & write & table_hit;\n",
                               "  assign stage_enable = access & write & table_hit & (word == 3'd7);\n")]),
    # the unchanged copy unit under the restart rules
    "mutant_109": ("rtl/revd/gusto_copy_unit.sv", []),
    # engine mutant 109: a restart ends whenever tail_left is 1
    "mutant_109_fault": ("rtl/revd/gusto_copy_unit.sv",
                         [("                        | ((phase == PHASE_TAIL) & do_rescan & (tail_left == 6'd1)));\n",
                           "                        | (tail_left == 6'd1));\n")]),
    # the unchanged copy unit under the flag check rules
    "mutant_104": ("rtl/revd/gusto_copy_unit.sv", []),
    # top mutant 104: low_waiting stuck at 0
    "mutant_104_fault": ("rtl/revd/gusto_copy_unit.sv",
                         [("    low_waiting   <= (low_status_next == STATUS_NEED);\n",
                           "    low_waiting   <= 1'b0;\n")]),
}


if __name__ == "__main__":
    make_mutant.EDITS = EDITS
    sys.exit(make_mutant.main())
