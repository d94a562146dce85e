#!/usr/bin/env python3
# ============================================================================
# power_groups.py
# Sign-off power by part, unit and register group
# ============================================================================

import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
LISTED_FLOPS = 16
RARE_CHANGE = 0.001
RARE_FLOPS = 32

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TAIL = ("foreach ", "set name ", "if {[info exists", "}")

LIBERTY_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
FLOP_CELL = re.compile(r"^(S?DFF|SDFH)")
LOGIC_NAME = re.compile(r"^([^/]+/)?_\d+_$")
ANONYMOUS = re.compile(r"^_\d+_$")
DRIVE = re.compile(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$")
RTL_FILE = re.compile(r"(^|/)rtl/(rev[de]/)?[^/]+\.s?v$")
INSTANCE = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(\s*\.")

CELL_LINE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PIN_LINE = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
WIRE_LINE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|\w+)\s*;")
KEYWORDS = {"module", "wire", "input", "output", "inout", "assign", "reg"}
SRC_FILE = re.compile(r'src = "(?:[^"|]*/)?([^/"|:]+\.s?v):')
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TREE = "Clock tree buffers"
LEAF = "Clock leaf delay cells"
LOAD = "Clock load cells"
GATE = "Clock gates"
SEQUENTIAL = "Sequential (flops)"
LOGIC = "Combinational (logic)"
REPAIR = "Repair cells"
SPARE = "Spare, tie, tap and filler cells"
SRAM = "SRAM macros"
ENGINE = "Engine blocks"
CLOCK_PARTS = (TREE, LEAF, LOAD, GATE)
PART_ORDER = (ENGINE, SRAM, TREE, LEAF, LOAD, GATE, SEQUENTIAL, LOGIC, REPAIR, SPARE)

# Names of cells added by the flow, in the order they are tried
FLOW_NAMES = [
    (TREE, re.compile(r"^(clkbuf_|delaybuf_\d+_|sram_clkbuf_\d+$|core_clk_|u_engine\d+_clkbuf$)")),
    (LEAF, re.compile(r"^clkpad_\d+$")),
    (LOAD, re.compile(r"^clkload\d+$")),
    (REPAIR, re.compile(r"^((hold|place|rebuffer|input|output|wire|load_slew|clone)\d+"
                        r"|eco_hold_\d+|scan_(in|out)_\d+_buffer)$")),
    (SPARE, re.compile(r"^(spare_|TAP_|PHY_|FILLER_)")),
]


def fail(message):
    sys.exit(f"power_groups: {message}")


def read_text(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    return Path(path).read_text()


def read_json(path):
    try:
        return json.loads(read_text(path))
    except ValueError as error:
        fail(f"{path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a number")
    return value


# ---------------------------------------------------------------------------
# Sign-off run
# ---------------------------------------------------------------------------

def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the header is not {' '.join(HEADER)}")
    rows = []
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{index}: unparsed line {line[:60]!r}")
        rows.append((fields[0], fields[1], *(number(field, f"{path}:{index}") * 1e3 for field in fields[2:])))
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def layout_instances(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS "):
                return int(line.split()[1])
    fail(f"{path} has no COMPONENTS section")


def read_activity(path):
    activity = {}
    for index, line in enumerate(read_text(path).splitlines(), 1):
        match = ACTIVITY.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match[1])
            activity[name] = (number(match[2], f"{path}:{index}"), number(match[3], f"{path}:{index}"))
        elif line.strip() and not line.strip().startswith(ACTIVITY_TAIL):
            fail(f"{path}:{index}: unparsed line {line[:60]!r}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


def pin_activity(activity, instance, pins):
    for pin in pins:
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"]
    fail(f"no activity for {instance}.{'/'.join(pins)}")


def added_power(root, name):
    """mW that the sign-off adds to each macro master beyond its Liberty."""
    configs = {}
    for path in sorted((root / "signoff").glob("*.toml")):
        try:
            data = tomllib.loads(path.read_text())
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        configs[data.get("name", path.stem)] = data
    if name not in configs:
        fail(f"no sign-off configuration in {root / 'signoff'} is named {name}")
    config = configs[name]
    includes = config.get("include", [])
    milliwatts = {}
    for include in [includes] if isinstance(includes, str) else includes:
        milliwatts |= tomllib.loads(read_text(root / include)).get("power", {}).get("macro_mw", {})
    milliwatts |= config.get("power", {}).get("macro_mw", {})
    blocks = {}
    for macro in config.get("macro", []):
        if "report" in macro and macro["name"] not in milliwatts:
            figures = read_json(root / macro["report"]).get("figures", {})
            if "power_mw" not in figures:
                fail(f"{root / macro['report']} has no power_mw")
            blocks[macro["name"]] = figures["power_mw"]
    return milliwatts | blocks, set(blocks)


# ---------------------------------------------------------------------------
# Netlist and RTL
# ---------------------------------------------------------------------------

def net_bits(value):
    value = value.strip()
    if value.startswith("{"):
        value = value[1:-1]
    bits = [bit.strip().lstrip("\\").strip() for bit in value.split(",")]
    return [bit for bit in bits if bit and not bit[0].isdigit()]


def read_netlist(path):
    modules = {}
    module = cell = None
    header = False
    attributes = []
    for index, line in enumerate(read_text(path).splitlines(), 1):
        stripped = line.strip()
        if header:
            header = not stripped.endswith(");")
            continue
        if cell is not None:
            pin = PIN_LINE.match(line)
            if pin:
                cell["pins"][pin[1]] = net_bits(pin[2])
            elif stripped == ");":
                cell = None
            else:
                fail(f"{path}:{index}: unparsed line {stripped[:60]!r}")
            continue
        if stripped.startswith("(*"):
            attributes.append(stripped)
            continue
        if stripped.startswith("module "):
            name = stripped.split()[1].split("(")[0].lstrip("\\")
            module = modules[name] = {"attributes": attributes, "cells": {}, "inputs": set(), "outputs": set()}
            header = not stripped.endswith(");")
        elif (port := PORT_LINE.match(line)) and module is not None:
            module["inputs" if port[1] == "input" else "outputs"].add(port[2].lstrip("\\"))
        elif (match := CELL_LINE.match(line)) and module is not None and match[1] not in KEYWORDS:
            cell = {"type": match[1].lstrip("\\"), "attributes": attributes, "pins": {}}
            module["cells"][match[2].lstrip("\\")] = cell
        elif not (WIRE_LINE.match(line) or stripped in ("", "endmodule") or stripped.startswith("/*")):
            fail(f"{path}:{index}: unparsed line {stripped[:60]!r}")
        attributes = []
    tops = [name for name, module in modules.items() if any("top =" in text for text in module["attributes"])]
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top modules")
    return tops[0], modules


def read_hierarchy(root, inputs, top):
    """Instance path to RTL file, from the RTL files that the run read."""
    modules = {}
    for key in inputs:
        if RTL_FILE.search(key):
            source = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(root / key), flags=re.S)
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", source, re.S):
                modules[match[1]] = (Path(key).name, match[2])
    if top not in modules:
        fail(f"the RTL files of the run do not define {top}")
    files = {}

    def visit(path, module):
        files[path] = modules[module][0]
        for match in INSTANCE.finditer(modules[module][1]):
            if match[1] in modules:
                visit(f"{path}.{match[2]}" if path else match[2], match[1])

    visit("", top)
    return files


def scope_of(name, files):
    """Longest instance path that holds the named cell or net."""
    parts = re.sub(r"\$.*$", "", name).split(".")[:-1]
    while parts and ".".join(parts) not in files:
        parts.pop()
    return ".".join(parts)


class Design:
    def __init__(self, netlist_path, root, inputs):
        self.top, modules = read_netlist(netlist_path)
        self.files = read_hierarchy(root, inputs, self.top)
        self.ports = modules[self.top]["inputs"]
        self.cells = modules[self.top]["cells"]
        self.kinds = {name: cell["type"] for name, cell in self.cells.items()}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, cell in self.cells.items():
            outputs = modules[cell["type"]]["outputs"] if cell["type"] in modules else OUTPUT_PINS
            cell["outputs"] = [bit for pin, bits in cell["pins"].items() if pin in outputs for bit in bits]
            cell["inputs"] = [bit for pin, bits in cell["pins"].items() if pin not in outputs for bit in bits]
            for bit in cell["outputs"]:
                self.drivers[bit] = name
            for bit in cell["inputs"]:
                self.loads[bit].append(name)
        self.path = {}
        self.method = collections.Counter()
        self.attribute(modules)

    def attribute(self, modules):
        by_file = collections.defaultdict(list)
        for path, file in self.files.items():
            by_file[file].append(path)

        # Cells kept as their own module carry their instance path in the layout name
        for name, cell in list(self.cells.items()):
            if cell["type"] in modules:
                self.path[name] = name
                for inner, inner_cell in modules[cell["type"]]["cells"].items():
                    self.path[f"{name}/{inner}"] = name
                    self.kinds[f"{name}/{inner}"] = inner_cell["type"]

        # Named cells, cells with a src attribute, then cells that drive a named net
        for name, cell in self.cells.items():
            if name in self.path:
                continue
            source = next((SRC_FILE.search(text)[1] for text in cell["attributes"] if SRC_FILE.search(text)), None)
            named = [bit for bit in cell["outputs"] if not ANONYMOUS.match(bit)]
            if not ANONYMOUS.match(name):
                self.path[name] = scope_of(name, self.files)
                self.method["instance name"] += 1
            elif source and len(by_file[source]) == 1:
                self.path[name] = by_file[source][0]
                self.method["src attribute"] += 1
            elif named:
                self.path[name] = scope_of(named[0], self.files)
                self.method["driven net name"] += 1

        # The rest follow their loads, and failing that their drivers
        for label, neighbours in (("loads", self.fanout), ("drivers", self.fanin)):
            changed = True
            while changed:
                changed = False
                for name in self.cells:
                    if name in self.path:
                        continue
                    votes = collections.Counter(self.path[other] for other in neighbours(name) if other in self.path)
                    if votes:
                        self.path[name] = votes.most_common(1)[0][0]
                        self.method[label] += 1
                        changed = True
        for name in self.cells:
            if name not in self.path:
                self.path[name] = ""
                self.method["top level"] += 1

    def fanout(self, name):
        return [load for bit in self.cells[name]["outputs"] for load in self.loads[bit]]

    def fanin(self, name):
        return [self.drivers[bit] for bit in self.cells[name]["inputs"] if bit in self.drivers]

    def clock_port(self, name):
        """Input port that clocks the cell, through clock gates and buffers."""
        if name not in self.cells:
            return None
        pins = self.cells[name]["pins"]
        bits = pins.get("CLK") or pins.get("clk")
        for _ in range(32):
            if not bits:
                break
            net = bits[0]
            if net not in self.drivers:
                return net if net in self.ports else None
            driver = self.cells[self.drivers[net]]["pins"]
            bits = driver.get("CLK") or driver.get("A")
        return None


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------

def part_of(name, cell, blocks):
    if not LIBERTY_CELL.search(cell):
        return ENGINE if cell in blocks else SRAM
    for part, pattern in FLOW_NAMES:
        if pattern.match(name):
            return part
    if cell.startswith("ICG"):
        return GATE
    if cell.startswith("TIE"):
        return SPARE
    if FLOP_CELL.match(cell):
        return SEQUENTIAL
    if LOGIC_NAME.match(name):
        return LOGIC
    return None


def register_group(name, path):
    if ANONYMOUS.match(name):
        return f"{path}.(unnamed)" if path else "(unnamed)"
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


# ---------------------------------------------------------------------------
# Output
# ---------------------------------------------------------------------------

def table(caption, headers, rows, align):
    text = [[str(value) for value in row] for row in [headers] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(headers))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"

    def line(row):
        cells = [value.rjust(width) if side == "r" else value.ljust(width)
                 for value, width, side in zip(row, widths, align)]
        return "| " + " | ".join(cells) + " |"

    lines = [caption, "", rule, line(text[0]), rule.replace("-", "=")]
    for row in text[1:]:
        lines += [line(row), rule]
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:.3f}"


def ratio(value):
    return "-" if value is None else f"{value:.3f}"


def percent(value):
    return "-" if value is None else f"{100 * value:.3g}"


def main():
    parser = argparse.ArgumentParser(description="Sign-off power by part, unit and register group")
    parser.add_argument("--run", required=True, help="sign-off run folder, such as build/signoff/gusto_engine")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the layout was made from")
    parser.add_argument("--report", help="report.json of the run (default: RUN/report.json)")
    parser.add_argument("--root", help="checkout that holds the RTL and sign-off configuration (default: RUN/../../..)")
    parser.add_argument("--table", choices=["parts", "units", "groups", "rare", "macros"], action="append",
                        help="print only this table (repeatable)")
    parser.add_argument("--rows", type=int, help="list at most this many register groups")
    args = parser.parse_args()

    run = Path(args.run)
    root = Path(args.root) if args.root else run.resolve().parents[2]
    report = read_json(args.report or run / "report.json")
    figures = report.get("figures", {})
    for key in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"report.json has no {key}")
    level = report.get("name", run.name)
    inputs = report.get("inputs", {})
    netlist = args.netlist
    instances = read_instances(run / "power" / "instances.tsv")
    placed = layout_instances(run / "layout" / "final.def")
    if len(instances) != placed or len({row[0] for row in instances}) != placed:
        fail(f"instances.tsv lists {len(instances)} instances, and the layout holds {placed}")
    activity = read_activity(run / "activity" / "activity.tcl")
    added, blocks = added_power(root, level)
    design = Design(netlist, root, inputs)
    tables = args.table or ["parts", "units", "groups", "rare", "macros"]
    output = []

    # Parts
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    part = {}
    for name, cell, internal, switching, leakage, total in instances:
        part[name] = part_of(name, cell, blocks)
        if part[name] is None:
            fail(f"{name} ({cell}) fits no class")
        extra = added.get(cell, 0.0) if part[name] in (SRAM, ENGINE) else 0.0
        row = parts[part[name]]
        row[0] += 1
        for index, value in enumerate((internal, switching, leakage, extra, total + extra), 1):
            row[index] += value
    totals = [sum(row[index] for row in parts.values()) for index in range(6)]
    network = [sum(parts[name][index] for name in CLOCK_PARTS if name in parts) for index in range(6)]
    macros = sum(parts[name][5] for name in (SRAM, ENGINE) if name in parts)
    for label, value, key in (("power", totals[5], "power_mw"), ("clock network", network[5], "clock_power_mw"),
                              ("macro", macros, "macro_power_mw")):
        if abs(value - figures[key]) > TOLERANCE * max(figures[key], 1e-9):
            fail(f"{label} sums to {value:.4f} mW, report.json has {key} {figures[key]:.4f} mW")

    def part_row(label, values):
        return [label, values[0], *map(mw, values[1:]), f"{100 * values[5] / totals[5]:.1f}"]

    rows = []
    for name in PART_ORDER:
        if name in parts:
            rows.append(part_row(name, parts[name]))
        if name == GATE:
            rows.append(part_row("Clock network, sum of the above", network))
    rows.append(part_row("Total", totals))
    if ENGINE in parts:
        own = [totals[index] - parts[ENGINE][index] for index in range(6)]
        rows.append(part_row("Total without engine blocks", own))
    if "parts" in tables:
        output.append(table(
            f"Power of {level} by part (report.json power_mw {figures['power_mw']:.3f} mW)",
            ["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Added (mW)", "Total (mW)",
             "Share (%)"],
            rows, "lrrrrrrr"))

    # Units
    power = {name: total for name, _, _, _, _, total in instances}
    master = {name: cell for name, cell, _, _, _, _ in instances}
    units = collections.defaultdict(lambda: [set(), 0, 0, 0.0, 0.0])
    for name in power:
        if part[name] not in (SEQUENTIAL, LOGIC, SRAM, ENGINE):
            continue
        # A netlist of another synthesis can reuse the names for other gates
        if name not in design.kinds:
            fail(f"{name} is not in {netlist}")
        if part[name] == LOGIC and DRIVE.sub("", design.kinds[name]) != DRIVE.sub("", master[name]):
            fail(f"{name} is {master[name]} in the layout and {design.kinds[name]} in {netlist}, "
                 "so the layout was not made from this netlist")
        if part[name] in (SEQUENTIAL, LOGIC):
            flop = part[name] == SEQUENTIAL
            row = units[design.files[design.path[name]]]
            row[0].add(design.path[name])
            row[1 if flop else 2] += 1
            row[3 if flop else 4] += power[name]
    rows = []
    for file, (paths, flops, logic, flop_mw, logic_mw) in sorted(units.items(), key=lambda item: -sum(item[1][3:])):
        where = (next(iter(paths)) or "(top)") if len(paths) == 1 else f"{len(paths)} instances"
        rows.append([file, where, flops, logic, mw(flop_mw), mw(logic_mw), mw(flop_mw + logic_mw)])
    sums = [sum(row[index] for row in units.values()) for index in range(1, 5)]
    rows.append(["Total", "", sums[0], sums[1], mw(sums[2]), mw(sums[3]), mw(sums[2] + sums[3])])
    if "units" in tables:
        output.append(table(
            f"Flops and logic of {level} by unit",
            ["Unit", "Instance", "Flops", "Logic cells", "Flops (mW)", "Logic (mW)", "Total (mW)"],
            rows, "llrrrrr"))
        output.append(table(
            f"Unit of the synthesized cells of {level}, by how it was found",
            ["Found from", "Cells"], [[label, count] for label, count in design.method.most_common()], "lr"))

    # Register groups
    groups = collections.defaultdict(lambda: [0, 0.0, set(), 0.0, 0.0, 0.0])
    for name in power:
        if part[name] != SEQUENTIAL:
            continue
        port = design.clock_port(name)
        if port not in activity:
            fail(f"the clock port of {name} was not found")
        clock_edges = pin_activity(activity, name, ["CLK"])[0]
        row = groups[register_group(name, design.path[name])]
        row[0] += 1
        row[1] += power[name]
        row[2].add(port)
        row[3] += clock_edges / activity[port][0]
        row[4] += clock_edges / 2
        row[5] += pin_activity(activity, name, ["QN", "Q"])[0]

    def merge(label, members):
        row = [sum(member[index] for member in members) for index in range(6) if index != 2]
        row.insert(2, set().union(*(member[2] for member in members)))
        return group_row(label, row)

    def group_row(label, row):
        change = row[5] / row[4] if row[4] else None
        port = next(iter(row[2])) if len(row[2]) == 1 else "mixed"
        return [label, row[0], mw(row[1]), port, ratio(row[3] / row[0]), percent(change)]

    headers = ["Register group", "Flops", "Power (mW)", "Clock port", "Clock rate", "Change rate (%)"]
    ranked = sorted(groups.items(), key=lambda item: -item[1][1])
    listed = [item for item in ranked if item[1][0] >= LISTED_FLOPS][:args.rows]
    names = {label for label, _ in listed}
    rest = [row for label, row in ranked if label not in names]
    rows = [group_row(label, row) for label, row in listed]
    if rest:
        rows.append(merge(f"Other {len(rest)} groups", rest))
    rows.append(merge("Total", list(groups.values())))
    if "groups" in tables:
        output.append(table(f"Register groups of {level}, by power", headers, rows, "lrrlrr"))

    rare = [(label, row) for label, row in ranked if row[0] >= RARE_FLOPS and row[4] and row[5] / row[4] < RARE_CHANGE]
    rows = [group_row(label, row) for label, row in rare]
    rows.append(["Total", sum(row[0] for _, row in rare), mw(sum(row[1] for _, row in rare)), "", "", ""])
    if "rare" in tables:
        output.append(table(
            f"Register groups of {level} with {RARE_FLOPS} or more flops that change on fewer than "
            f"{100 * RARE_CHANGE:g}% of their clock edges", headers, rows, "lrrlrr"))

    # Macros
    rows = []
    for name, cell, _, _, _, total in instances:
        if part[name] not in (SRAM, ENGINE):
            continue
        port = design.clock_port(name)
        if port not in activity:
            fail(f"the clock port of {name} was not found")
        clock_edges = pin_activity(activity, name, ["clk", "CLK"])[0]
        share = 100 * (total + added.get(cell, 0.0)) / figures["power_mw"]
        row = [name, cell, mw(total), mw(added.get(cell, 0.0)), f"{share:.1f}", ratio(clock_edges / activity[port][0])]
        if f"{name}.ce_in" in activity:
            toggles, duty = activity[f"{name}.ce_in"]
            # ce_in is taken to be high only while its clock runs, so this is an upper bound
            per_edge = min(1.0, duty * activity[port][0] / clock_edges) if clock_edges else None
            pulse = f"{duty / (toggles / 2) * 1e9:.2f}" if toggles else "held"
            row += [f"{duty:.4f}", ratio(per_edge), pulse]
        else:
            row += ["-", "-", "-"]
        rows.append(row)
    if "macros" in tables:
        output.append(table(
            f"Macros of {level} (share of {figures['power_mw']:.3f} mW)",
            ["Instance", "Cell", "Liberty (mW)", "Added (mW)", "Share (%)", "Clock rate", "ce_in duty",
             "ce_in high per edge", "ce_in pulse (ns)"],
            rows, "llrrrrrrr"))

    print("\n".join(output), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
