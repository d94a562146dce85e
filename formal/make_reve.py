#!/usr/bin/env python3
# ============================================================================
# make_reve.py
# Writes revision E sources for the mutant proofs
# ============================================================================
"""Write one revision E module, unchanged, with one mutant or with one
fault, for the own proofs of revision E. Usage and rules are those of
make_mutant.py. A NAME ending in _resolve is the unchanged symbol resolve
with observation wires, which both copies of a decoder proof read, and
mutant_reve_102_slave_fault is the AHB slave with the fault of that proof's
fabric part.

Usage:
    python3 formal/make_reve.py NAME OUT
"""

import sys

import make_mutant

DECODER = "rtl/reve/gusto_huffman_decoder.sv"
RESOLVE = "rtl/gusto_symbol_resolve.sv"
TABLE_BUILD = "rtl/reve/gusto_table_build.sv"
COPY_UNIT = "rtl/reve/gusto_copy_unit.sv"
CORE_REGS = "rtl/reve/gusto_core_regs.sv"
AHB_SLAVE = "rtl/gusto_ahb_slave.sv"

# The core register copy of a miter takes a name of its own.
CORE_RENAMED = ("module gusto_core_regs\n", "module gusto_core_regs_mutant\n")

# Token fields that the symbol resolve reads. The extra value is read only
# from a valid extra token, and the flag only from a distance token.
DECODER_FIELDS = ("\nendmodule",
                  "\n  (* keep *) logic [12:0] formal_extra;\n"
                  "  (* keep *) logic        formal_flag;\n"
                  "  assign formal_extra = (token_valid && ((token_kind == TOKEN_LENGTH_EXTRA)\n"
                  "                         || (token_kind == TOKEN_DISTANCE_EXTRA))) ? token_extra : '0;\n"
                  "  assign formal_flag  = (token_kind == TOKEN_DISTANCE) ? token_flag : 1'b0;\n"
                  "\nendmodule")

# Stage values of the symbol resolve as later stages read them.
RESOLVE_FIELDS = ("\nendmodule",
                  "\n  (* keep *) logic [15:0] formal_a_value;\n"
                  "  (* keep *) logic        formal_a_flag;\n"
                  "  (* keep *) logic [7:0]  formal_b_byte;\n"
                  "  (* keep *) logic [15:0] formal_b_distance;\n"
                  "  assign formal_a_value    = (a_valid && (a_kind != TOKEN_SLOW) && (a_kind != TOKEN_END)) ? a_value : '0;\n"
                  "  assign formal_a_flag     = (a_kind == TOKEN_DISTANCE) ? a_flag : 1'b0;\n"
                  "  assign formal_b_byte     = (b_valid && ((b_kind == CMD_LITERAL) || (b_kind == CMD_SLOW))) ? b_byte : '0;\n"
                  "  assign formal_b_distance = (b_valid && (b_kind == CMD_COPY)) ? b_distance : '0;\n"
                  "\nendmodule")

DIST_EXTRA_STEP = ("          end else if (step) begin\n"
                   "            token_valid_next = 1'b1;\n"
                   "            token_kind_next  = TOKEN_DISTANCE_EXTRA;\n"
                   "            token_extra_next = extra_value;\n")

LENGTH_FLAG = "              token_flag_next  = !code_short;\n"

HEADER_CUT = ("            token_reason_next = truncated_reason;\n"
              "            state_next        = S_DRAIN;\n"
              "          end else if (step && header_error) begin\n",
              "            token_reason_next = SLOW_FORMAT;\n"
              "            state_next        = S_DRAIN;\n"
              "          end else if (step && header_error) begin\n")

CLEAR = ("      sort_inflight <= 1'b0;\n"
         "      store_pending <= 1'b0;\n"
         "    end else begin\n")

# name: (source, [(text replaced, replacement), ...])
EDITS = {
    # engine mutant 27 and the unchanged decoder, both observed
    "mutant_reve_27_reference": (DECODER, [DECODER_FIELDS]),
    "mutant_reve_27_resolve": (RESOLVE, [RESOLVE_FIELDS]),
    # token_extra[2] inverted in every S_DIST_EXTRA cycle without a step
    "mutant_reve_27": (DECODER,
                       [(DIST_EXTRA_STEP,
                         "          end else if (!step) begin\n"
                         "            token_extra_next = token_extra ^ 13'h0004;\n" + DIST_EXTRA_STEP),
                        DECODER_FIELDS]),
    # A fault on the extra path itself lies beyond the table build of a
    # fixed block, deeper than the check reaches, so the fault is early: a
    # header cut short reported as FORMAT, which changes a SLOW command.
    "mutant_reve_27_fault": (DECODER, [HEADER_CUT, DECODER_FIELDS]),
    # engine mutant 108 and the unchanged decoder, both observed
    "mutant_reve_108_reference": (DECODER, [DECODER_FIELDS]),
    "mutant_reve_108_resolve": (RESOLVE, [RESOLVE_FIELDS]),
    # a length token keeps the flag of the token before
    "mutant_reve_108": (DECODER,
                        [(LENGTH_FLAG, "              token_flag_next  = token_flag;\n"), DECODER_FIELDS]),
    # the early fault of mutant_reve_27
    "mutant_reve_108_fault": (DECODER, [HEADER_CUT, DECODER_FIELDS]),
    # top mutant 5 and the unchanged table build, both with queue entries shown
    "mutant_reve_05_reference": (TABLE_BUILD, [make_mutant.QUEUE_ENTRIES]),
    # queue_mask[2][9] (bit 41) inverted in every cycle of the clear
    "mutant_reve_05": (TABLE_BUILD,
                       [(CLEAR, CLEAR.replace("    end else begin\n",
                                              "      queue_mask[2][9] <= !queue_mask[2][9];\n"
                                              "    end else begin\n")),
                        make_mutant.QUEUE_ENTRIES]),
    # store_pending set in the clear, which drives a write to the table SRAM
    "mutant_reve_05_fault": (TABLE_BUILD,
                             [(CLEAR, CLEAR.replace("      store_pending <= 1'b0;\n",
                                                    "      store_pending <= 1'b1;\n")),
                              make_mutant.QUEUE_ENTRIES]),
    # top mutant 102: engine_hit stuck at 1
    "mutant_reve_102": (CORE_REGS,
                        [("  assign engine_hit    = (access_address[15:10] == 6'b001000) & (access_address[7:0] <= 8'h14);\n",
                          "  assign engine_hit    = 1'b1;\n"),
                         CORE_RENAMED]),
    # class map reads decoded as errors
    "mutant_reve_102_fault": (CORE_REGS,
                              [("  assign class_map_hit = (access_address[15:8] == 8'h04);\n",
                                "  assign class_map_hit = (access_address[15:8] == 8'h04) & access_write;\n"),
                               CORE_RENAMED]),
    # table reads forwarded to the core
    "mutant_reve_102_slave_fault": (AHB_SLAVE,
                                    [("                    | (ahb_hwrite & read_only) | (!ahb_hwrite & write_only);\n",
                                      "                    | (ahb_hwrite & read_only);\n")]),
    # the unchanged copy unit under the flag check rules
    "mutant_reve_104": (COPY_UNIT, []),
    # top mutant 104: low_waiting stuck at 0
    "mutant_reve_104_fault": (COPY_UNIT,
                              [("    low_waiting   <= (low_status_next == STATUS_NEED);\n",
                                "    low_waiting   <= 1'b0;\n")]),
}


if __name__ == "__main__":
    make_mutant.EDITS = EDITS
    sys.exit(make_mutant.main())
