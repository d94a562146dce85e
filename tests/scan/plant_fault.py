#!/usr/bin/env python3
# ============================================================================
# plant_fault.py
# Scan faults planted in a netlist copy
# ============================================================================

import argparse
import json
import re
import sys

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class PlantError(Exception):
    pass


def resolve(selector, chains_path, text):
    """An instance name, @CHAIN:POSITION from a chain table, or master:CELL."""
    if selector.startswith("@"):
        if not chains_path:
            raise PlantError(f"{selector} needs --chains")
        chain, position = (int(part) for part in selector[1:].split(":"))
        with open(chains_path) as handle:
            flops = json.load(handle)["chains"][chain]["flops"]
        if not 0 <= position < len(flops):
            raise PlantError(f"chain {chain} has {len(flops)} flops, no position {position}")
        return flops[position]
    if selector.startswith("master:"):
        master = selector[len("master:"):]
        found = re.findall(rf"^\s*{re.escape(master)}\s+(\\\S+|\S+)\s*\(", text, re.M)
        if len(found) != 1:
            raise PlantError(f"{len(found)} instances of {master}, expected exactly one")
        return found[0].lstrip("\\")
    return selector


def statement(text, instance):
    if PLAIN_NAME.match(instance):
        pattern = rf"(?<=\s){re.escape(instance)}\s*\("
    else:
        pattern = rf"\\{re.escape(instance)}\s+\("
    match = re.search(pattern, text)
    if match is None:
        raise PlantError(f"instance {instance} not found")
    end = text.find(");", match.end())
    if end < 0:
        raise PlantError(f"instance {instance} has no end")
    return match.start(), end + 2


def pin_span(text, instance, pin):
    start, end = statement(text, instance)
    match = re.compile(rf"\.{re.escape(pin)}\(([^()]*)\)").search(text, start, end)
    if match is None:
        raise PlantError(f"{instance} has no connection on {pin}")
    return match.start(1), match.end(1)


def replace_pin(text, instance, pin, value):
    start, end = pin_span(text, instance, pin)
    return text[:start] + value + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Plant a scan fault in a netlist copy")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", help="chain table of the clean netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    tie = commands.add_parser("tie", help="connect a pin to a constant")
    tie.add_argument("instance")
    tie.add_argument("pin")
    tie.add_argument("value")
    swap = commands.add_parser("swap", help="exchange one pin's nets of two instances")
    swap.add_argument("first")
    swap.add_argument("second")
    swap.add_argument("pin")
    cross = commands.add_parser("cross", help="exchange the two lowest bits of a bus pin")
    cross.add_argument("instance")
    cross.add_argument("pin")
    arguments = parser.parse_args()

    try:
        with open(arguments.source) as handle:
            text = handle.read()

        if arguments.command == "tie":
            instance = resolve(arguments.instance, arguments.chains, text)
            text = replace_pin(text, instance, arguments.pin, arguments.value)
            planted = f"{instance}.{arguments.pin} tied to {arguments.value}"

        elif arguments.command == "swap":
            first = resolve(arguments.first, arguments.chains, text)
            second = resolve(arguments.second, arguments.chains, text)
            first_span = pin_span(text, first, arguments.pin)
            second_span = pin_span(text, second, arguments.pin)
            first_net = text[first_span[0]:first_span[1]]
            second_net = text[second_span[0]:second_span[1]]
            # Replace the later span first, so the earlier offsets hold
            for span, net in sorted([(first_span, second_net), (second_span, first_net)],
                                    reverse=True):
                text = text[:span[0]] + net + text[span[1]:]
            planted = f"{first}.{arguments.pin} and {second}.{arguments.pin} exchanged"

        else:
            instance = resolve(arguments.instance, arguments.chains, text)
            start, end = pin_span(text, instance, arguments.pin)
            value = text[start:end].strip()
            if not (value.startswith("{") and value.endswith("}")):
                raise PlantError(f"{instance}.{arguments.pin} is not a concatenation")
            bits = [bit.strip() for bit in value[1:-1].split(",")]
            if len(bits) < 2:
                raise PlantError(f"{instance}.{arguments.pin} has fewer than two bits")
            bits[-1], bits[-2] = bits[-2], bits[-1]
            # A space ends an escaped name, so one stays before every comma
            text = text[:start] + "{" + " ,\n    ".join(bits) + " }" + text[end:]
            planted = f"{instance}.{arguments.pin} bits 0 and 1 exchanged"

        with open(arguments.target, "w") as handle:
            handle.write(text)
    except (OSError, ValueError, IndexError, KeyError, PlantError) as error:
        print(f"not planted: {error}")
        return 1
    print(f"planted: {planted}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
