# ============================================================================
# case_rate.py
# Literal and skipped-copy bodies of the exact rate run
# ============================================================================

import random

from builder import ATTACK_PATTERNS, Block, Case, encoded

BASE_LITERALS = 1200
EXTRA_LITERALS = 1024
RATE_COPIES = 32
COPY_LENGTH = 258
COPY_DISTANCE = 1024
SECOND_DISTANCE = 1040

TAG_BASE = 1
TAG_LITERALS = 2
TAG_COPIES = 3
TAG_MORE_COPIES = 4
TAG_TWO_DISTANCES = 5


def build():
    rng = random.Random(0x8A7E)
    case = Case("rate", ATTACK_PATTERNS)

    # Upper-case text holds no pattern byte, so every byte leaves the
    # automaton at the root and a copy of it is skipped from its first byte.
    text = bytes(rng.randrange(ord("A"), ord("Z") + 1) for _ in range(BASE_LITERALS + EXTRA_LITERALS))
    if any(case.table.class_map[value] for value in text):
        raise AssertionError("rate text must stay outside the pattern bytes")
    base = list(text[:BASE_LITERALS])

    bodies = {
        TAG_BASE: base,
        TAG_LITERALS: list(text),
        TAG_COPIES: base + [(COPY_LENGTH, COPY_DISTANCE)] * RATE_COPIES,
        TAG_MORE_COPIES: base + [(COPY_LENGTH, COPY_DISTANCE)] * (2 * RATE_COPIES),
        TAG_TWO_DISTANCES: base + [(COPY_LENGTH, COPY_DISTANCE), (COPY_LENGTH, SECOND_DISTANCE)] * RATE_COPIES,
    }
    for tag, tokens in bodies.items():
        planned = encoded([Block("fixed", tokens, final=True)], label=f"rate body {tag}")
        planned.tag = tag
        planned.extra_b = 0
        case.add(case.body(planned, 0x8000 + tag))
    return case
