#!/usr/bin/env python3
# ============================================================================
# eco_netlist_diff.py
# Instance differences between two gate-level netlists
# ============================================================================
"""List the instances added, removed or rewired between two netlists.

Usage:
    python3 scripts/eco_netlist_diff.py BEFORE.v AFTER.v [--allow-rewired N]

Both files are structural Verilog as Yosys writes it. Modules are compared
by name, instances by name, and each pin by the net or constant on it.
Attributes and comments are ignored.

The check passes when the netlists differ and every difference is a tie
change: at most N pins (1 unless given) moved between tie nets or constants,
and any instance added or removed is a tie cell. Anything else fails, and so
does a pair without a difference or a file that cannot be read.
"""

import argparse
import re
import sys

TIE_CELL = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"^\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def strip(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name(token):
    return token[1:] if token.startswith("\\") else token


def statements(tokens):
    current = []
    for token in tokens:
        if token == "endmodule" and not current:
            yield [token]
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise NetlistError("text after the last statement")


def expression(tokens):
    return "".join(name(token) if token.startswith("\\") else token for token in tokens)


def instance(words):
    """(cell, name, {pin: net}) of one instance statement."""
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise NetlistError(f"unknown statement: {' '.join(words[:8])}")
    cell, label = name(words[0]), name(words[1])
    pins = {}
    body = words[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ",":
            position += 1
            continue
        if body[position] != "." or body[position + 2] != "(":
            raise NetlistError(f"{label}: pins must be connected by name")
        pin = name(body[position + 1])
        depth = 0
        end = position + 2
        while True:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        pins[pin] = expression(body[position + 3:end])
        position = end + 1
    return cell, label, pins


def read(path):
    """{module: {"ports": [...], "instances": {name: (cell, pins)}, "assigns": [...]}}"""
    try:
        with open(path) as handle:
            text = strip(handle.read())
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = {}
    module = None
    for words in statements(TOKEN.findall(text)):
        if not words:
            continue
        head = words[0]
        if head == "module":
            module = {"ports": [name(word) for word in words[2:] if word not in "(),"],
                      "instances": {}, "assigns": []}
            modules[name(words[1])] = module
        elif head == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: statement outside a module")
        elif head in DECLARATIONS:
            continue
        elif head == "assign":
            module["assigns"].append(expression(words[1:]))
        else:
            cell, label, pins = instance(words)
            if label in module["instances"]:
                raise NetlistError(f"{path}: instance {label} appears twice")
            module["instances"][label] = (cell, pins)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def tie_nets(module):
    nets = {}
    for cell, pins in module["instances"].values():
        if TIE_CELL.match(cell):
            for net in pins.values():
                nets[net] = "tie high" if "TIEHI" in cell else "tie low"
    return nets


def describe(net, ties):
    if CONSTANT.match(net):
        return f"{net} (constant)"
    if net in ties:
        return f"{net} ({ties[net]})"
    return net


def compare(before, after):
    """Lines describing every difference, and whether each is a tie change."""
    found = []
    for module_name in sorted(set(before) | set(after)):
        if module_name not in after:
            found.append((False, f"module {module_name}: removed"))
            continue
        if module_name not in before:
            found.append((False, f"module {module_name}: added"))
            continue
        old, new = before[module_name], after[module_name]
        old_ties, new_ties = tie_nets(old), tie_nets(new)
        where = f"module {module_name}"
        if old["ports"] != new["ports"]:
            found.append((False, f"{where}: port list differs"))
        for assign in sorted(set(old["assigns"]) - set(new["assigns"])):
            found.append((False, f"{where}: assign removed: {assign}"))
        for assign in sorted(set(new["assigns"]) - set(old["assigns"])):
            found.append((False, f"{where}: assign added: {assign}"))
        old_instances, new_instances = old["instances"], new["instances"]
        for label in sorted(set(old_instances) - set(new_instances)):
            cell = old_instances[label][0]
            found.append((bool(TIE_CELL.match(cell)), f"{where}: removed {cell} {label}"))
        for label in sorted(set(new_instances) - set(old_instances)):
            cell = new_instances[label][0]
            found.append((bool(TIE_CELL.match(cell)), f"{where}: added {cell} {label}"))
        for label in sorted(set(old_instances) & set(new_instances)):
            old_cell, old_pins = old_instances[label]
            new_cell, new_pins = new_instances[label]
            if old_cell != new_cell:
                found.append((False, f"{where}: {label} changed from {old_cell} to {new_cell}"))
                continue
            for pin in sorted(set(old_pins) | set(new_pins)):
                old_net, new_net = old_pins.get(pin, "unconnected"), new_pins.get(pin, "unconnected")
                if old_net == new_net:
                    continue
                if TIE_CELL.match(old_cell):
                    tie = True
                else:
                    tie = ((old_net in old_ties or CONSTANT.match(old_net) is not None)
                           and (new_net in new_ties or CONSTANT.match(new_net) is not None))
                found.append((tie, f"{where}: rewired {label} ({old_cell}) .{pin}: "
                                   f"{describe(old_net, old_ties)} -> {describe(new_net, new_ties)}"))
    return found


def main():
    parser = argparse.ArgumentParser(description="List instance differences between two gate-level netlists.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--allow-rewired", type=int, default=1,
                        help="most pins that may move between tie nets (default 1)")
    arguments = parser.parse_args()

    try:
        before = read(arguments.before)
        after = read(arguments.after)
    except NetlistError as error:
        print(f"FAIL: {error}")
        return 1

    found = compare(before, after)
    for tie, line in found:
        print(("tie   " if tie else "logic ") + line)

    rewired = sum(1 for tie, line in found if ": rewired " in line and tie)
    logic = sum(1 for tie, line in found if not tie)
    cells = sum(len(module["instances"]) for module in after.values())
    print(f"{len(found)} differences over {cells} instances: {logic} logic, {rewired} tie pins rewired")
    if not found:
        print("FAIL: the netlists do not differ")
        return 1
    if logic:
        print("FAIL: a difference other than a tie change")
        return 1
    if rewired > arguments.allow_rewired:
        print(f"FAIL: {rewired} tie pins rewired, at most {arguments.allow_rewired} allowed")
        return 1
    print("PASS: tie changes only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
