#!/usr/bin/env python3
# ============================================================================
# lockstep_sources.py
# File lists, prefixed copies and fault edit for lockstep
# ============================================================================

import argparse
import os
import re
import shutil
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
WRAPPER = os.path.join(REPOSITORY, "tests", "lockstep", "gusto_lockstep.sv")
PACKAGE_FILE = "gusto_pkg.sv"
SLOTS = ("reve", "revd")

DECLARATION = re.compile(r"^[ \t]*(module|package|interface)\s+(\w+)", re.MULTILINE)
PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:signed\s+)?((?:\[[^\]]*\]\s*)*)(\w+)")


def fail(message):
    sys.exit(f"lockstep_sources: {message}")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


# ----------------------------------------------------------------------------
# Revision E file list
# ----------------------------------------------------------------------------

def revision_e(revd_files, reve_folder):
    """Revision D's list with each file that reve_folder holds put in its place."""
    replaced = {name for name in os.listdir(reve_folder) if name.endswith(".sv")}
    listed = {os.path.basename(path) for path in revd_files}
    files = []
    for path in revd_files:
        name = os.path.basename(path)
        files.append(os.path.join(reve_folder, name) if name in replaced else path)

    # Files new in revision E follow the package, which must stay first.
    extra = [os.path.join(reve_folder, name) for name in sorted(replaced - listed)]
    if not files or os.path.basename(files[0]) != PACKAGE_FILE:
        fail(f"the file list does not open with {PACKAGE_FILE}")
    return files[:1] + extra + files[1:]


# ----------------------------------------------------------------------------
# Prefixed copies
# ----------------------------------------------------------------------------

def declared(paths):
    names = {}
    for path in paths:
        for kind, name in DECLARATION.findall(strip_comments(read(path))):
            if name in names:
                fail(f"{kind} {name} is declared in {names[name][1]} and {path}")
            names[name] = (kind, path)
    return names


def ports(text, module):
    found = re.search(r"\bmodule\s+" + module + r"\b(.*?)\)\s*;", strip_comments(text), re.DOTALL)
    if not found:
        fail(f"module {module} not found")
    header = found.group(1)
    parameters = re.match(r"\s*#\s*\((.*?)\)\s*\(", header, re.DOTALL)
    if parameters:
        header = header[parameters.end():]
    return [(direction, re.sub(r"\s+", "", width), name) for direction, width, name in PORT.findall(header)]


def prepare(out, lists):
    sources = {slot: [line.strip() for line in read(lists[slot]).splitlines() if line.strip()] for slot in SLOTS}
    names = {slot: declared(sources[slot]) for slot in SLOTS}

    # The package is shared when both slots hold the same text.
    packages = {slot: [path for path in sources[slot] if os.path.basename(path) == PACKAGE_FILE] for slot in SLOTS}
    if any(len(packages[slot]) != 1 for slot in SLOTS):
        fail(f"each slot needs exactly one {PACKAGE_FILE}")
    shared = read(packages["reve"][0]) == read(packages["revd"][0])

    if os.path.isdir(out):
        shutil.rmtree(out)
    order = []
    if shared:
        os.makedirs(os.path.join(out, "shared"))
        target = os.path.join(out, "shared", PACKAGE_FILE)
        shutil.copyfile(packages["revd"][0], target)
        order.append(target)

    texts = {}
    for slot in SLOTS:
        os.makedirs(os.path.join(out, slot))
        renamed = sorted(name for name in names[slot] if not (shared and name == "gusto_pkg"))
        pattern = re.compile(r"\b(" + "|".join(map(re.escape, renamed)) + r")\b")
        for path in sources[slot]:
            if shared and path == packages[slot][0]:
                continue
            text = pattern.sub(lambda match: f"{slot}_{match.group(1)}", read(path))
            for kind, name in DECLARATION.findall(strip_comments(text)):
                if not name.startswith(f"{slot}_"):
                    fail(f"{kind} {name} of {path} kept its name in slot {slot}")
            target = os.path.join(out, slot, os.path.basename(path))
            if os.path.exists(target):
                fail(f"two files named {os.path.basename(path)} in slot {slot}")
            with open(target, "w") as handle:
                handle.write(text)
            texts.setdefault(slot, []).append(text)
            if os.path.basename(path) == PACKAGE_FILE:
                order.insert(0, target)
            else:
                order.append(target)

    check_ports(texts)
    with open(os.path.join(out, "files.txt"), "w") as handle:
        handle.write("\n".join(order) + "\n")
    print(f"package {'shared' if shared else 'prefixed in each slot'}, "
          f"{len(names['reve']) - shared} and {len(names['revd']) - shared} declarations prefixed")


def check_ports(texts):
    """Both tops and both engines must agree, and the wrapper must name every port."""
    found = {}
    for slot in SLOTS:
        text = "\n".join(texts[slot])
        found[slot] = {module: ports(text, f"{slot}_{module}") for module in ("gusto_dpi", "gusto_engine")}
    for module in ("gusto_dpi", "gusto_engine"):
        if found["reve"][module] != found["revd"][module]:
            extra = sorted(set(found["reve"][module]) ^ set(found["revd"][module]))
            fail(f"the ports of {module} differ between the slots: {extra}")

    wrapper = read(WRAPPER)
    wrapper_ports = ports(wrapper, "gusto_dpi")
    if wrapper_ports != found["revd"]["gusto_dpi"]:
        fail("the ports of the wrapper differ from those of gusto_dpi")
    missing = []
    for direction, _, name in found["revd"]["gusto_dpi"]:
        if direction != "input" and not re.search(r"`LOCKSTEP_TOP\w*\(" + name + r"\b", wrapper):
            missing.append(name)
    for engine in ("u_engine0", "u_engine1"):
        for _, _, name in found["revd"]["gusto_engine"]:
            if not re.search(r"`LOCKSTEP_ENGINE\w*\(" + engine + r",\s*" + name + r"\b", wrapper):
                missing.append(f"{engine}.{name}")
    if missing:
        fail(f"the wrapper does not compare {', '.join(missing)}")
    print(f"ports agree: {len(found['revd']['gusto_dpi'])} of gusto_dpi, "
          f"{len(found['revd']['gusto_engine'])} of gusto_engine")


# ----------------------------------------------------------------------------
# Fault edit
# ----------------------------------------------------------------------------

HOLD = """\
  logic head_fresh;
  logic head_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_fresh <= 1'b0;
    end else if (load) begin
      head_fresh <= 1'b1;
    end else if (current_valid && phase == PHASE_HEAD) begin
      head_fresh <= 1'b0;
    end
  end

  assign head_hold = head_fresh & (phase == PHASE_HEAD);

"""

# The first head cycle of every copy produces nothing, for a one-cycle slip.
EDITS = [
    (r"\n(?=[ \t]*assign do_head_scan\s*=)", "\n" + HOLD),
    (r"(\bassign do_head_scan\s*=\s*current_valid)\b", r"\1 & ~head_hold"),
    (r"(\bassign do_step\s*=\s*current_valid)\b", r"\1 & ~head_hold"),
    (r"(\bassign shift_read\s*=\s*new_high_bank\s*&\s*current_valid)\b", r"\1 & ~head_hold"),
]


def fault(source, target, edit):
    text = read(source)
    if edit == "on":
        for pattern, replacement in EDITS:
            text, count = re.subn(pattern, replacement, text)
            if count != 1:
                fail(f"{source}: the edit /{pattern}/ applied {count} times, expected once")
    elif edit != "off":
        fail(f"fault edit must be on or off, not {edit}")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Source handling of the lockstep comparison.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("reve", help="revision E's file list from revision D's")
    command.add_argument("folder", help="folder of revision E's files")
    command.add_argument("files", nargs="+")
    command = commands.add_parser("prepare", help="prefixed copies of both slots")
    command.add_argument("out")
    command.add_argument("reve_list")
    command.add_argument("revd_list")
    command = commands.add_parser("fault", help="copy unit with the head slip")
    command.add_argument("source")
    command.add_argument("target")
    command.add_argument("edit")
    arguments = parser.parse_args()

    if arguments.command == "reve":
        print("\n".join(revision_e(arguments.files, arguments.folder)))
    elif arguments.command == "prepare":
        prepare(arguments.out, {"reve": arguments.reve_list, "revd": arguments.revd_list})
    else:
        fault(arguments.source, arguments.target, arguments.edit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
