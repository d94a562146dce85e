#!/usr/bin/env python3
# ============================================================================
# lockstep_cases.py
# Random cases with directed bodies for the mutant runs
# ============================================================================

import os
import random
import sys

sys.dont_write_bytecode = True
REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "tests", "gen"))

from builder import (ATTACK_PATTERNS, COPY_PATTERNS, Block, encoded, interleave, summary,  # noqa: E402
                     verify_files, write_case)
import case_mixed  # noqa: E402
from case_formats import literal_lengths_for  # noqa: E402

# A Latin-1 pattern gives byte 0xE9 a class, so class map group 58 (bytes
# 0xE8 to 0xEB) is no longer zero. Every case of tests/cases leaves it zero.
WIDE_PATTERN = (b"caf\xe9", 0x0CAF)

DIRECTED_FLOW = 0x5A00
DIRECTED_PAIRS = 3


def wide_text(rng, size):
    words = [b"caf\xe9 ", b"menu ", b"<p>", b"cafe ", b"\xe8\xe9\xea\xeb", b"select ", b"1=1 "]
    text = b""
    while len(text) < size:
        text += rng.choice(words)
    return text[:size]


def wide_body(rng):
    tokens = list(wide_text(rng, rng.randint(200, 600)))
    kind = rng.choice(["fixed", "dynamic"])
    return encoded([Block(kind, tokens, final=True)], rng.choice(["raw", "zlib"]), label="Latin-1 text")


def last_long_code(rng):
    """An incomplete literal code whose only 15-bit code is the last code
    point before its limit, so the limit of length 15 is odd."""
    lengths = literal_lengths_for([ord("a")], 1)
    lengths[256] = 2
    lengths[ord("b")] = 15
    tokens = [rng.choice(b"ab") for _ in range(rng.randint(40, 160))]
    planned = encoded([Block("dynamic", tokens, final=True, literal_lengths=lengths[:257])],
                      label="last 15-bit code of an incomplete literal code")
    planned.zlib_check = False
    return planned


def build(name, seed):
    case_mixed.ATTACK_PATTERNS = ATTACK_PATTERNS + [WIDE_PATTERN]
    case_mixed.COPY_PATTERNS = COPY_PATTERNS + [WIDE_PATTERN]
    try:
        case = case_mixed.build_random(name, seed)
    finally:
        case_mixed.ATTACK_PATTERNS = ATTACK_PATTERNS
        case_mixed.COPY_PATTERNS = COPY_PATTERNS

    # Each pair is interleaved, so its second start finds the first engine
    # open and both engines take one body of the pair.
    rng = random.Random(seed ^ 0x5A5A)
    flow = DIRECTED_FLOW
    for _ in range(DIRECTED_PAIRS):
        for maker in (last_long_code, wide_body):
            pair = []
            for _ in range(2):
                pair.append(case.body(maker(rng), flow, rng, "full"))
                flow += 1
            case.add(interleave(pair))
    return case


def main():
    if len(sys.argv) != 3:
        print("usage: lockstep_cases.py FOLDER SEED")
        return 2
    folder, seed = sys.argv[1], int(sys.argv[2])
    for name in ("random1", "random2"):
        case = build(name, seed)
        result = case.run()
        write_case(case, result, os.path.join(folder, name))
        verify_files(os.path.join(folder, name))
        print(f"seed {seed}: {summary(case, result)} (directed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
