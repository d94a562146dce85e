#!/usr/bin/env python3
# ============================================================================
# check_block_paths.py
# Finds combinational paths between hard block pins
# ============================================================================
#
# Usage: check_block_paths.py DESIGN_JSON WORK_DIR [BLOCK ...]
#
# Each BLOCK (gusto_engine unless named) is a black box in the top. A block
# input that is reached from any block output, its own included, without
# passing a register is a failure.

import json
import os
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r"dff|dlatch|\$sr|\$_SR|\$mem|\$fsm", re.IGNORECASE)

design_path = sys.argv[1]
work = os.path.abspath(sys.argv[2])
blocks = sys.argv[3:] or ["gusto_engine"]
root = os.path.dirname(os.path.dirname(os.path.abspath(design_path)))
design = json.load(open(design_path))
top = design["top"]

# ============================================================================
# Synthesis with black boxes
# ============================================================================

# Every module body is compiled, so the cells and macros used inside the
# blocks are read as black boxes from their Liberty files.
library = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
libraries = [os.path.join(library, "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib")]
libraries += [os.path.join(library, f"{name}.lib") for name in design.get("macros", [])
              if os.path.exists(os.path.join(library, f"{name}.lib"))]
reads = "\n".join(f"read_liberty -lib {path}" for path in libraries)

os.makedirs(work, exist_ok=True)
netlist = os.path.join(work, "paths.json")
if os.path.exists(netlist):
    os.remove(netlist)

files = " ".join(os.path.join(root, name) for name in design["files"])
boxes = " ".join(f"--blackboxed-module {name}" for name in blocks)
script = f"""
{reads}
read_slang --top {top} {boxes} {files}
hierarchy -top {top}
setattr -mod -unset keep_hierarchy *
synth -flatten -top {top}
write_json {netlist}
"""
with open(os.path.join(work, "paths.ys"), "w") as handle:
    handle.write(script)
result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "paths.log"),
                         os.path.join(work, "paths.ys")])
if result.returncode != 0 or not os.path.exists(netlist):
    print("FAIL yosys did not write the netlist")
    sys.exit(1)

# ============================================================================
# Driver map
# ============================================================================

module = json.load(open(netlist))["modules"][top]
names = {}
for name, net in module["netnames"].items():
    for bit in net["bits"]:
        if isinstance(bit, int) and (bit not in names or name.startswith("u_")):
            names[bit] = name

driver = {}
block_cells = []
for name, cell in module["cells"].items():
    directions = cell.get("port_directions", {})
    if cell["type"] in blocks:
        block_cells.append(name)
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for bit in bits:
                if isinstance(bit, int):
                    driver[bit] = (name, port)

if not block_cells:
    print(f"FAIL no instance of {', '.join(blocks)} in {top}")
    sys.exit(1)

# ============================================================================
# Backward trace from every block input
# ============================================================================

def trace(start):
    """Returns each block output that start reaches through logic, with the nets between."""
    seen = set()
    found = {}
    stack = [(start, [])]
    while stack:
        bit, path = stack.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        if bit not in driver:
            continue
        cell_name, port = driver[bit]
        cell = module["cells"][cell_name]
        if cell["type"] in blocks:
            found.setdefault(f"{cell_name}.{port}", path)
            continue
        if SEQUENTIAL.search(cell["type"]):
            continue
        for in_port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(in_port) == "input":
                for next_bit in bits:
                    stack.append((next_bit, path + [names.get(next_bit, str(next_bit))]))
    return found

checked = 0
failures = []
for name in sorted(block_cells):
    cell = module["cells"][name]
    for port, bits in sorted(cell["connections"].items()):
        if cell["port_directions"].get(port) != "input":
            continue
        for index, bit in enumerate(bits):
            checked += 1
            for source, path in sorted(trace(bit).items()):
                through = " -> ".join(dict.fromkeys(reversed(path)))
                failures.append(f"{source} -> {name}.{port}[{index}] through {through}")

for line in failures[:40]:
    print("PATH", line)
if failures:
    print(f"FAIL {len(failures)} paths from a block output through logic into {checked} block input bits")
    sys.exit(1)
print(f"PASS {checked} input bits of {len(block_cells)} blocks, none reached from a block output through logic")
