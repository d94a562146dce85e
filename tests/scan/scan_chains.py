#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace through gate-level netlists
# ============================================================================

import argparse
import json
import re
import sys

TOKEN = re.compile(
    r"\\(\S+)"
    r"|(\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+)"
    r"|(\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = ("wire", "reg", "logic", "signed", "var")

SCAN_FLOP = re.compile(r"^SDF[HL]x")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

MAX_PASS_DEPTH = 16


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens and modules
# ----------------------------------------------------------------------------

def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped))
        elif constant is not None:
            tokens.append(("const", constant))
        elif name is not None:
            tokens.append(("id", name))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens, path, keep_bodies):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.keep_bodies = keep_bodies

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("eof", "")

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.take()
        if token[1] != value:
            raise NetlistError(f"{self.path}: expected '{value}', found '{token[1]}' "
                               f"(token {self.position})")
        return token

    def skip_statement(self):
        depth = 0
        while True:
            if self.peek()[1] == "endmodule":
                return
            kind, value = self.take()
            if kind == "eof":
                raise NetlistError(f"{self.path}: unexpected end of file")
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1
            elif value == ";" and depth <= 0:
                return

    def range_(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = int(self.take()[1])
        self.expect(":")
        lsb = int(self.take()[1])
        self.expect("]")
        return (msb, lsb)

    # Declarations, ANSI or not: input [3:0] a, b;  input logic [3:0] a, input b
    def declaration(self, module, table, direction):
        while self.peek()[1] in TYPE_WORDS:
            self.take()
        bounds = self.range_()
        while True:
            kind, name = self.take()
            if kind != "id":
                raise NetlistError(f"{self.path}: bad declaration in {module.name} at '{name}'")
            table[name] = (direction, bounds)
            if direction and name not in module.port_order:
                module.port_order.append(name)
            while self.peek()[1] == "[":
                self.range_()
            if self.peek()[1] == "=":
                self.skip_to((",", ";", ")"))
            following = self.peek()[1]
            if following == ",":
                self.take()
                if self.peek()[1] in DIRECTIONS:
                    return
                continue
            if following == ";":
                self.take()
            return

    def skip_to(self, stops):
        depth = 0
        while True:
            value = self.peek()[1]
            if depth == 0 and value in stops:
                return
            if value in ("(", "{", "["):
                depth += 1
            elif value in (")", "}", "]"):
                depth -= 1
            self.take()

    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take()
            parts = []
            while True:
                parts.append(self.expression())
                separator = self.take()[1]
                if separator == "}":
                    return ("concat", parts)
                if separator != ",":
                    raise NetlistError(f"{self.path}: bad concatenation near '{separator}'")
        if kind == "const":
            self.take()
            return ("const", value)
        if kind == "id":
            self.take()
            if self.peek()[1] == "[":
                self.take()
                high = int(self.take()[1])
                low = high
                if self.peek()[1] == ":":
                    self.take()
                    low = int(self.take()[1])
                self.expect("]")
                return ("select", value, high, low)
            return ("name", value)
        if value == ")":
            return ("empty",)
        raise NetlistError(f"{self.path}: unexpected '{value}' in a connection")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        name = self.take()[1]
        self.expect("(")
        pins = {}
        order = []
        while self.peek()[1] != ")":
            if self.peek()[1] == ".":
                self.take()
                pin = self.take()[1]
                self.expect("(")
                pins[pin] = self.expression()
                self.expect(")")
            else:
                order.append(self.expression())
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect(";")
        if order:
            raise NetlistError(f"{self.path}: {module.name}/{name} connects by position")
        module.instances.append((name, cell, pins))

    def balanced(self):
        self.expect("(")
        depth = 1
        while depth:
            value = self.take()[1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            self.take()
            self.balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    self.declaration(module, module.ports, value)
                elif kind == "id":
                    self.take()
                    if value not in module.port_order:
                        module.port_order.append(value)
                else:
                    self.take()
            self.take()
        self.expect(";")

        while True:
            kind, value = self.peek()
            if kind == "eof":
                raise NetlistError(f"{self.path}: module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.take()
                self.declaration(module, module.ports, value)
            elif value in ("wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, module.wires, None)
            elif not self.keep_bodies:
                self.skip_statement()
            elif value == "assign":
                self.take()
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                module.assigns.append((left, right))
            elif kind == "id" and self.peek(1)[0] == "id" and self.peek(2)[1] == "(":
                self.take()
                self.instance(module, value)
            elif kind == "id" and self.peek(1)[1] == "#":
                self.take()
                self.instance(module, value)
            else:
                self.skip_statement()

    def modules(self):
        found = {}
        while self.peek()[0] != "eof":
            kind, value = self.take()
            if value in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.peek()[0] != "eof" and self.take()[1] != "endprimitive":
                    pass
        return found


def read_modules(path, keep_bodies):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    return Parser(tokenize(text), path, keep_bodies).modules()


# ----------------------------------------------------------------------------
# Bits and connectivity
# ----------------------------------------------------------------------------

def width(bounds):
    return 1 if bounds is None else abs(bounds[0] - bounds[1]) + 1


def bit_indices(bounds):
    if bounds is None:
        return [None]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def constant_bits(text):
    size, value = text.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    size = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ?" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(size, "0")[-size:]
    return [f"'{bit.lower()}" for bit in bits]


def expression_bits(expression, module):
    kind = expression[0]
    if kind == "empty":
        return []
    if kind == "const":
        return constant_bits(expression[1])
    if kind == "concat":
        return [bit for part in expression[1] for bit in expression_bits(part, module)]
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    declared = module.ports.get(name) or module.wires.get(name)
    bounds = declared[1] if declared else None
    return [bit_name(name, index) for index in bit_indices(bounds)]


class UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent.setdefault(item, item)
        if parent != item:
            parent = self.find(parent)
            self.parent[item] = parent
        return parent

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second


class Level:
    """One netlist module with its instances resolved to pin bits."""

    def __init__(self, module, models, blocks):
        self.module = module
        self.nets = UnionFind()
        self.loads = {}
        self.outputs = {}
        self.masters = {}
        self.unknown = {}

        for left, right in module.assigns:
            left_bits = expression_bits(left, module)
            right_bits = expression_bits(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for first, second in zip(left_bits, right_bits):
                self.nets.join(first, second)

        for name, cell, pins in module.instances:
            self.masters[name] = cell
            definition = blocks.get(cell) or models.get(cell)
            if definition is None:
                if pins:
                    raise NetlistError(f"{module.name}: no model for {cell} (instance {name})")
                self.unknown[cell] = self.unknown.get(cell, 0) + 1
                continue
            outputs = {}
            for pin, expression in pins.items():
                if pin not in definition.ports:
                    raise NetlistError(f"{module.name}: {cell} has no pin {pin} (instance {name})")
                direction, bounds = definition.ports[pin]
                bits = expression_bits(expression, module)
                if not bits:
                    continue
                if len(bits) != width(bounds):
                    raise NetlistError(f"{module.name}: {name}.{pin} connects {len(bits)} bits "
                                       f"to a {width(bounds)}-bit pin")
                for index, net in zip(bit_indices(bounds), bits):
                    pin_bit = bit_name(pin, index)
                    if direction == "output":
                        outputs[pin_bit] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.outputs[name] = outputs

        # Loads are keyed by net name until every assign is known
        merged = {}
        for net, loads in self.loads.items():
            merged.setdefault(self.nets.find(net), []).extend(loads)
        self.loads = merged
        for name, outputs in self.outputs.items():
            for pin, net in outputs.items():
                outputs[pin] = self.nets.find(net)

        self.output_ports = {}
        for port, (direction, bounds) in module.ports.items():
            if direction == "output":
                for index in bit_indices(bounds):
                    self.output_ports.setdefault(self.nets.find(bit_name(port, index)), []).append(
                        bit_name(port, index))

    def net(self, name):
        return self.nets.find(name)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def chain_loads(level, blocks, net):
    """Chain loads reached from a net through buffers and inverters."""
    found = {}
    frontier = [(net, 0, 0)]
    seen = {net}
    for _ in range(MAX_PASS_DEPTH):
        following = []
        for current, inversions, cells in frontier:
            for port in level.output_ports.get(current, []):
                if port.startswith("scan_out["):
                    found.setdefault(("port", port), (inversions, cells, current))
            for instance, pin in level.loads.get(current, []):
                master = level.masters[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.setdefault(("flop", instance), (inversions, cells, current))
                elif master in blocks and pin.startswith("scan_in["):
                    found.setdefault(("block", instance, pin), (inversions, cells, current))
                elif PASS_CELL.match(master):
                    outputs = list(level.outputs[instance].values())
                    if len(outputs) != 1:
                        continue
                    step = 1 if INVERTER.match(master) else 0
                    if outputs[0] not in seen:
                        seen.add(outputs[0])
                        following.append((outputs[0], inversions + step, cells + 1))
        frontier = following
        if not frontier:
            break
    return found


def trace_chain(level, blocks, block_chains, index, on_chain):
    start = f"scan_in[{index}]"
    finish = f"scan_out[{index}]"
    result = {"index": index, "length": 0, "parity": 0, "pass_cells": 0,
              "route": [], "error": None, "flops": []}
    net = level.net(start)
    flops = 0
    inversions = 0
    pass_cells = 0
    last = start
    segment_start = 0

    while True:
        loads = chain_loads(level, blocks, net)
        if not loads:
            result["error"] = f"stops at net {net} after {last} ({flops} flops)"
            break
        if len(loads) > 1:
            names = ", ".join(" ".join(key[1:]) for key in sorted(loads))
            result["error"] = f"branches at net {net} after {last} into {names}"
            break
        (key, (steps, cells, _)), = loads.items()
        inversions += steps
        pass_cells += cells
        if key[0] == "port":
            if key[1] != finish:
                result["error"] = f"reaches {key[1]} instead of {finish} after {last}"
            break
        if key[0] == "flop":
            instance = key[1]
            if instance in on_chain:
                result["error"] = (f"reaches {instance} again, which is already on "
                                   f"chain {on_chain[instance]}")
                break
            on_chain[instance] = index
            result["flops"].append(instance)
            flops += 1
            inversions += 1
            last = instance
            net = level.outputs[instance].get("QN")
            if net is None:
                result["error"] = f"{instance} has no QN connection"
                break
            continue

        instance, pin = key[1], key[2]
        inner = int(pin[len("scan_in["):-1])
        chain = block_chains[level.masters[instance]][inner]
        if chain["error"] is not None or chain["length"] == 0:
            result["error"] = f"enters {instance} chain {inner}, which is broken"
            break
        if flops > segment_start:
            result["route"].append(f"{flops - segment_start} own flops")
        result["route"].append(f"{instance} chain {inner}")
        flops += chain["length"]
        inversions += chain["parity"]
        pass_cells += chain["pass_cells"]
        segment_start = flops
        last = f"{instance}/scan_out[{inner}]"
        net = level.outputs[instance].get(f"scan_out[{inner}]")
        if net is None:
            result["error"] = f"{instance}.scan_out[{inner}] is not connected"
            break

    if flops > segment_start:
        result["route"].append(f"{flops - segment_start} own flops")
    result["length"] = flops
    result["parity"] = inversions % 2
    result["pass_cells"] = pass_cells
    if result["error"] is None and flops == 0:
        result["error"] = "has no flops"
    return result


def trace_level(name, modules, models, blocks, block_chains):
    module = modules[name]
    level = Level(module, models, blocks)
    inputs = module.ports.get("scan_in")
    outputs = module.ports.get("scan_out")
    if inputs is None or outputs is None:
        raise NetlistError(f"{name} has no scan_in or scan_out port")
    count = width(inputs[1])
    if width(outputs[1]) != count:
        raise NetlistError(f"{name}: scan_in and scan_out differ in width")

    on_chain = {}
    chains = [trace_chain(level, blocks, block_chains, index, on_chain) for index in range(count)]
    scan_flops = sorted(instance for instance, master in level.masters.items()
                        if SCAN_FLOP.match(master))
    left_out = [instance for instance in scan_flops if instance not in on_chain]
    return level, chains, scan_flops, left_out


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; the first holds the traced module")
    parser.add_argument("--models", action="append", default=[],
                        help="Verilog cell or macro models (port directions only)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", required=True, help="chain table written here")
    parser.add_argument("--stubs", help="empty modules for physical-only cells written here")
    arguments = parser.parse_args()

    try:
        models = {}
        for path in arguments.models:
            models.update(read_modules(path, keep_bodies=False))
        modules = {}
        for path in arguments.netlist:
            modules.update(read_modules(path, keep_bodies=True))
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} not found in {arguments.netlist[0]}")

        # Hardened blocks are traced first, so that the level above uses their chains
        blocks = {name: module for name, module in modules.items() if name != arguments.top}
        block_chains = {}
        block_errors = []
        for name in blocks:
            if not any(cell == name for _, cell, _ in modules[arguments.top].instances):
                continue
            _, chains, _, left_out = trace_level(name, modules, models, {}, {})
            block_chains[name] = chains
            block_errors += [f"{name} chain {chain['index']} {chain['error']}"
                             for chain in chains if chain["error"]]
            if left_out:
                block_errors.append(f"{name}: {len(left_out)} scan flops on no chain")
        level, chains, scan_flops, left_out = trace_level(
            arguments.top, modules, models, blocks, block_chains)
    except NetlistError as error:
        print(f"SCAN FAIL trace: {error}")
        return 1
    except (ValueError, IndexError, KeyError) as error:
        print(f"SCAN FAIL trace: netlist not understood ({type(error).__name__}: {error})")
        return 1

    errors = list(block_errors)
    errors += [f"chain {chain['index']} {chain['error']}" for chain in chains if chain["error"]]
    if not scan_flops and not block_chains:
        errors.append(f"{arguments.top} has no scan flops")
    if left_out:
        shown = ", ".join(left_out[:5])
        errors.append(f"{len(left_out)} scan flops on no chain ({shown})")

    ports = [{"name": name, "direction": module_port[0],
              "width": width(module_port[1]),
              "msb": module_port[1][0] if module_port[1] else None,
              "lsb": module_port[1][1] if module_port[1] else None}
             for name in level.module.port_order
             for module_port in [level.module.ports[name]]]
    table = {"module": arguments.top, "ports": ports, "chains": chains,
             "scan_flops": len(scan_flops), "errors": errors}
    with open(arguments.json, "w") as handle:
        json.dump(table, handle, indent=1)

    if arguments.stubs:
        unknown = {}
        for name, module in [(arguments.top, modules[arguments.top])] + list(blocks.items()):
            for _, cell, pins in module.instances:
                if cell not in models and cell not in modules and not pins:
                    unknown[cell] = True
        with open(arguments.stubs, "w") as handle:
            for cell in sorted(unknown):
                if not PHYSICAL_CELL.match(cell):
                    print(f"SCAN FAIL trace: {cell} has no model and no pins")
                    return 1
                handle.write(f"module {cell};\nendmodule\n")

    print(f"{arguments.top}: {len(chains)} chains, {len(scan_flops)} own scan flops")
    for chain in chains:
        route = ", ".join(chain["route"])
        state = chain["error"] or "traced"
        if " chain " in route:
            state += f" ({route})"
        print(f"  chain {chain['index']:2d}  length {chain['length']:5d}  "
              f"parity {chain['parity']}  pass cells {chain['pass_cells']:3d}  {state}")
    for error in errors:
        print(f"SCAN FAIL trace: {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
