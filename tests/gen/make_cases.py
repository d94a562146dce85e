#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Writes the bench's test cases from the model
# ============================================================================
"""Write every test case folder under tests/cases/.

Usage:
    python3 tests/gen/make_cases.py            write tests/cases/
    python3 tests/gen/make_cases.py --check    fail if tests/cases/ is stale
    python3 tests/gen/make_cases.py --only copies --out build/model/cases

The folders are the bench's runs:

    workload    the four bodies of the throughput figures, tags 1 to 4
    formats     framings, block types, trailing data, truncation, format
                errors, far and bad distances, partial and empty beats,
                every set of optional gzip fields on each engine
    copies      copy distances, skipped copies, tail rescans, the 63-byte
                pattern split across copy edges, whole patterns inside
                copies that only revision B reports, skips that start
                while the head's last bytes are still in the matcher, and
                on each engine, sources in every place of the recent-byte
                buffer read just after a scan into the same lane of
                another slot
    interleave  interleaved flows, restarts, starts in an engine's drain,
                dropped starts with credits withheld, successive bodies of
                one flow, beats of unknown flows, a slow and a fast body
    random1     random mix over the attack signatures
    random2     random mix over the copy patterns
    traffic     twenty valid bodies, at most three open, no dropped beats,
                then twelve one-beat bodies for the ENABLE probe
    directed    two one-beat bodies for the arbitration check, then
                copies at distance 16 and at distances 17 to 48
    rate        literal and skipped-copy bodies of the exact rate run,
                tags 1 to 5, and blocks of one pair with and without a
                distance extra bit, tags 6 and 7
    scan        bodies sent one at a time for the engines' counts: tail
                rescans and revision B restarts that the rescan limit
                keeps inside the copy, and their neighbours

Every folder holds classmap.hex, table.hex, beats.hex, events.hex,
events_b.hex, sections.hex and meta.hex as the bench reads them with
$readmemh. Each file opens with one comment line. Lines of beats.hex are 192
bits: idle cycles before the beat in bits 191:184, tuser in 183:166, tkeep
in 165:150 and tdata in 127:0 (byte 0 in bits 7:0, unused bytes zero).
events.hex lists the expected events of revision A with the engine field
cleared, in the order the model finishes them, so the bench compares them
per flow, and events_b.hex those of revision B. sections.hex lists stretches
of beats that the bench sends under its own pacing: first beat in bits
55:40, last beat in 39:24, mode in 23:16 (1 exact, 2 credits withheld) and
cycles in 15:0. meta.hex holds the number of beats, events, body starts,
revision B events and sections, then one line per body start in stream
order: flow in bits 55:40, figure tag in 39:32 and inflated bytes (the
BODY_END count, 0 for a dropped body) in 31:0. The scan folder also holds
counts.hex, one line per body start: flow in bits 175:160, BYTES in
159:128, then for revision A the floor of SCANNED in 127:96 and the
rescanned bytes (SCANNED plus SKIPPED less BYTES) in 95:64, and for
revision B the same in 63:32 and 31:0.

Every body is inflated by the model and checked against the plan that made
it and against Python zlib where zlib accepts the stream. The run stops on
the first disagreement, and on any stream whose outcome could depend on the
order of checks in the decoder. The output is the same on every run, so the
folders are committed and --check compares them byte for byte.
"""

import argparse
import filecmp
import os
import sys
import tempfile

sys.dont_write_bytecode = True

import case_copies  # noqa: E402
import case_directed  # noqa: E402
import case_formats  # noqa: E402
import case_interleave  # noqa: E402
import case_mixed  # noqa: E402
import case_rate  # noqa: E402
import case_scan  # noqa: E402
import case_workload  # noqa: E402
from builder import summary, verify_files, write_case  # noqa: E402

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CASES = os.path.join(REPOSITORY, "tests", "cases")

BUILDERS = {
    "workload": case_workload.build,
    "formats": case_formats.build,
    "copies": case_copies.build,
    "interleave": case_interleave.build,
    "random1": lambda: case_mixed.build_random("random1", 0x7A01),
    "random2": lambda: case_mixed.build_random("random2", 0x7A02),
    "traffic": case_mixed.build_traffic,
    "directed": case_directed.build,
    "rate": case_rate.build,
    "scan": case_scan.build,
}


def generate(folder, names):
    for name in names:
        case = BUILDERS[name]()
        result = case.run()
        write_case(case, result, os.path.join(folder, name))
        verify_files(os.path.join(folder, name))
        print(summary(case, result))


def differences(expected, actual):
    found = []
    comparison = filecmp.dircmp(expected, actual)
    found += [f"missing {name}" for name in comparison.left_only]
    found += [f"extra {name}" for name in comparison.right_only]
    for name in comparison.common_files:
        if not filecmp.cmp(os.path.join(expected, name), os.path.join(actual, name), shallow=False):
            found.append(f"differs {name}")
    for name, sub in comparison.subdirs.items():
        found += [f"{name}/{line}" for line in differences(sub.left, sub.right)]
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the bench's test cases.")
    parser.add_argument("--check", action="store_true", help="regenerate into a temporary folder and compare")
    parser.add_argument("--only", action="append", choices=sorted(BUILDERS), help="build only this case")
    parser.add_argument("--out", default=CASES, help="output folder")
    arguments = parser.parse_args()
    names = arguments.only or list(BUILDERS)

    if not arguments.check:
        generate(arguments.out, names)
        return 0

    if not os.path.isdir(arguments.out):
        print(f"FAIL: {arguments.out} does not exist")
        return 1
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch, names)
        found = []
        for name in names:
            if not os.path.isdir(os.path.join(arguments.out, name)):
                found.append(f"missing folder {name}")
            else:
                found += [f"{name}/{line}" for line in differences(os.path.join(scratch, name),
                                                                    os.path.join(arguments.out, name))]
        if not arguments.only:
            known = set(names)
            found += [f"extra folder {name}" for name in sorted(os.listdir(arguments.out)) if name not in known]
    for line in found:
        print(f"FAIL: {line}")
    print("cases stale" if found else "cases up to date")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
