#!/usr/bin/env python3
# ============================================================================
# scan_bench.py
# Shift testbench writer from a traced chain table
# ============================================================================

import argparse
import json
import sys

PERIOD_BITS = 192
MARGIN_CYCLES = 16
SHOWN_MISMATCHES = 3


def declaration(port):
    if port["width"] == 1 and port["msb"] is None:
        return ""
    return f"[{port['msb']}:{port['lsb']}] "


def main():
    parser = argparse.ArgumentParser(description="Write the scan shift testbench")
    parser.add_argument("--json", required=True, help="chain table from scan_chains.py")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="*", default=[])
    parser.add_argument("--high", nargs="*", default=["scan_en", "test_mode"])
    arguments = parser.parse_args()

    with open(arguments.json) as handle:
        table = json.load(handle)
    module = table["module"]
    chains = table["chains"]
    ports = {port["name"]: port for port in table["ports"]}

    for name in arguments.clocks + arguments.resets + arguments.high + ["scan_in", "scan_out"]:
        if name not in ports:
            print(f"SCAN FAIL bench: {module} has no port {name}")
            return 1
    if not chains or any(chain["length"] < 1 for chain in chains):
        print(f"SCAN FAIL bench: {module} has a chain without flops")
        return 1

    count = len(chains)
    cycles = max(chain["length"] for chain in chains) + PERIOD_BITS + MARGIN_CYCLES
    lengths = "\n".join(f"      {chain['index']}: return {chain['length']};" for chain in chains)
    parities = "\n".join(f"      {chain['index']}: return 1'b{chain['parity']};" for chain in chains)

    connections = []
    outputs = []
    for port in table["ports"]:
        name = port["name"]
        if name in arguments.clocks:
            value = "clock"
        elif name in arguments.resets or name in arguments.high:
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif port["direction"] == "output":
            outputs.append(f"  wire {declaration(port)}open_{name};")
            value = f"open_{name}"
        else:
            value = "'0"
        connections.append(f"    .{name}({value})")

    text = f"""// ============================================================================
// {module}_shift_tb.sv
// Scan shift of every {module} chain
// ============================================================================

`timescale 1ns/1ps

module {module}_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int SHOWN  = {SHOWN_MISMATCHES};

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
{chr(10).join(outputs)}

  // Shift clock of 100 MHz on every clock port
  always #5 clock = ~clock;

  {module} dut (
{("," + chr(10)).join(connections)}
  );

  // ----------------------------------------------------------------------------
  // Chain figures from the netlist trace
  // ----------------------------------------------------------------------------

  function automatic int chain_length(input int chain);
    case (chain)
{lengths}
      default: return 0;
    endcase
  endfunction

  function automatic logic chain_parity(input int chain);
    case (chain)
{parities}
      default: return 1'b0;
    endcase
  endfunction

  // 0011 for 64 bits, then a walking one and a walking zero in 8-bit words.
  // Each chain starts at its own offset, so crossed chains cannot agree.
  function automatic logic pattern_bit(input int chain, input int position);
    int step;
    step = (position + 37 * chain) % {PERIOD_BITS};
    if (step < 64) begin
      return step[1];
    end else if (step < 128) begin
      return ((step - 64) / 8) == ((step - 64) % 8);
    end else begin
      return ((step - 128) / 8) != ((step - 128) % 8);
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  logic expected;
  int   failed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Inputs change at the falling edge and outputs are read at the next one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain) - 1) begin
          expected = pattern_bit(chain, cycle - chain_length(chain) + 1) ^ chain_parity(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < SHOWN) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %5d  parity %0d  compared %4d  mismatches %4d",
               chain, chain_length(chain), chain_parity(chain), compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < {PERIOD_BITS}) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("SHIFT FAIL {module} %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SHIFT PASS {module} %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
"""
    with open(arguments.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
