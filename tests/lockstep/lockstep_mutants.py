#!/usr/bin/env python3
# ============================================================================
# lockstep_mutants.py
# Survivors of revision E's mutant check as source edits
# ============================================================================

import argparse
import os
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

# The sign-off command mutates one instance, and both engines are built from
# one source. The flag below is therefore set from the instance path, and
# every edit is written to act only where the flag is high.
FLAG = """
  logic lockstep_mutant;

  function automatic logic lockstep_within(string path, string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    lockstep_mutant = lockstep_within($sformatf("%m"), "{instance}");
    if (lockstep_mutant) $display("LOCKSTEP MUTANT {name} in %m");
  end
"""

DIST_EXTRA_STEP = ("          end else if (step) begin\n"
                   "            token_valid_next = 1'b1;\n"
                   "            token_kind_next  = TOKEN_DISTANCE_EXTRA;\n"
                   "            token_extra_next = extra_value;\n"
                   "            state_next       = S_LITLEN;\n")

CLEAR = ("      sort_inflight <= 1'b0;\n"
         "      store_pending <= 1'b0;\n"
         "    end else begin\n")

# name: (file, instance, [(text, replacement), ...])
MUTANTS = {
    "engine_4": ("rtl/reve/gusto_bit_window.sv", "u_engine0",
                 [("    code_copy_n <= ~shifted[14:0];\n",
                   "    code_copy_n <= ~shifted[14:0] & ~{lockstep_mutant, 14'd0};\n")]),
    "engine_25": ("rtl/reve/gusto_copy_unit.sv", "u_engine0",
                  [("(coarse_flags[f +: 16] & {16{fine_select[f]}})",
                    "(coarse_flags[f +: 16] & {16{fine_select[f] | (lockstep_mutant && f == 2)}})")]),
    "engine_27": ("rtl/reve/gusto_huffman_decoder.sv", "u_engine0",
                  [(DIST_EXTRA_STEP,
                    "          end else if (!step && lockstep_mutant) begin\n"
                    "            token_extra_next = token_extra ^ 13'h0004;\n" + DIST_EXTRA_STEP)]),
    "engine_100": ("rtl/reve/gusto_copy_unit.sv", "u_engine0",
                   [("end else if (do_literal || do_head_scan || do_rescan",
                     "end else if (do_literal || (do_head_scan ^ lockstep_mutant) || do_rescan")]),
    "engine_108": ("rtl/reve/gusto_huffman_decoder.sv", "u_engine0",
                   [("              token_flag_next  = !code_short;\n",
                     "              token_flag_next  = lockstep_mutant ? token_flag : !code_short;\n")]),
    "top_2": ("rtl/gusto_command_queue.sv", "u_engine1",
              [("{3'b0, cmd_valid} + {1'b0, store_used}",
                "{3'b0, cmd_valid | lockstep_mutant} + {1'b0, store_used}")]),
    "top_5": ("rtl/reve/gusto_table_build.sv", "u_engine0",
              [(CLEAR, CLEAR.replace("    end else begin\n",
                                     "      if (lockstep_mutant) queue_mask[2][9] <= !queue_mask[2][9];\n"
                                     "    end else begin\n"))]),
    "top_7": ("rtl/reve/gusto_class_map.sv", "u_engine1",
              [("      read_line[k] = read_upper[k / 8] & read_lower[k % 8];\n    end\n",
                "      read_line[k] = read_upper[k / 8] & read_lower[k % 8];\n    end\n"
                "    read_line[58] = read_line[58] | lockstep_mutant;\n")]),
    "top_102": ("rtl/reve/gusto_core_regs.sv", "u_core_regs",
                [("  assign engine_hit    = (access_address[15:10] == 6'b001000) & (access_address[7:0] <= 8'h14);\n",
                  "  assign engine_hit    = lockstep_mutant | ((access_address[15:10] == 6'b001000)"
                  " & (access_address[7:0] <= 8'h14));\n")]),
    "top_104": ("rtl/reve/gusto_copy_unit.sv", "u_engine1",
                [("    low_waiting   <= (low_status_next == STATUS_NEED);\n",
                  "    low_waiting   <= (low_status_next == STATUS_NEED) & !lockstep_mutant;\n")]),
}


def fail(message):
    sys.exit(f"lockstep_mutants: {message}")


def apply(name, folder):
    source, instance, edits = MUTANTS[name]
    target = os.path.join(folder, os.path.basename(source))
    if os.path.dirname(source) == "rtl/reve" and not os.path.exists(target):
        fail(f"{target} is not in the snapshot")

    # A file of rtl/reve is taken from the snapshot, which this run reads
    # throughout. Other files come from the work tree.
    with open(target if os.path.dirname(source) == "rtl/reve" else os.path.join(REPOSITORY, source)) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"{source} holds the text of {name} {text.count(old)} times, expected once")
        text = text.replace(old, new)

    header = text.find("\n);\n")
    if header < 0:
        fail(f"{source}: no end of the port list")
    header += len("\n);\n")
    text = text[:header] + FLAG.replace("{instance}", instance).replace("{name}", name) + text[header:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"mutant {name}: {source} edited for {instance}")


def main():
    parser = argparse.ArgumentParser(description="Survivors of revision E as source edits.")
    parser.add_argument("name", choices=sorted(MUTANTS) + ["list", "none"])
    parser.add_argument("folder", nargs="?")
    arguments = parser.parse_args()
    if arguments.name == "list":
        print(" ".join(list(MUTANTS) + ["none"]))
        return 0
    if not arguments.folder or not os.path.isdir(arguments.folder):
        fail("a snapshot folder is needed")
    if arguments.name == "none":
        print("no mutant: revision E as it is")
    else:
        apply(arguments.name, arguments.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
