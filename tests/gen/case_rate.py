# ============================================================================
# case_rate.py
# Literal and skipped-copy bodies of the exact rate run
# ============================================================================

import random

from builder import ATTACK_PATTERNS, Block, Case, encoded
from gusto_model import full_scan

BASE_LITERALS = 1200
HEAD_LITERALS = 192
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
TAG_PLAIN_DISTANCE = 6
TAG_EXTRA_DISTANCE = 7

# Decoder-bound blocks: each dynamic block holds five literals and one
# 3-byte copy, whose distance code is 15 bits long. Distances 1 and 5 have
# codes of the same length, and only the code of distance 5 carries an extra
# bit, so only its pair takes the third decoder cycle.
PAIR_BLOCKS = 24
PAIR_LITERALS = 5
PAIR_COPY = 3
DISTANCE_LENGTHS = [15, 15, 15, 0, 15] + list(range(1, 14)) + [0] * 12

# One-byte patterns on bytes outside the attack signatures. Each of these
# bytes ends a match from any state.
LETTER_PATTERNS = [(b"q", 0xB071), (b"z", 0xB07A)]


def build():
    rng = random.Random(0x8A7E)
    case = Case("rate", ATTACK_PATTERNS + LETTER_PATTERNS)

    # Upper-case text holds no pattern byte, so every byte leaves the
    # automaton at the root and a copy of it is skipped from its first byte.
    text = bytes(rng.randrange(ord("A"), ord("Z") + 1) for _ in range(BASE_LITERALS))
    if any(case.table.class_map[value] for value in text):
        raise AssertionError("rate text must stay outside the pattern bytes")
    base = list(text)

    # The added literals stand between a head and a tail of the base text.
    # Each one sends a MATCH event, which holds the literal bound with the
    # event queue loaded in every cycle.
    letters = [pattern[0] for pattern, _ in LETTER_PATTERNS]
    extra = [rng.choice(letters) for _ in range(EXTRA_LITERALS)]
    with_extra = base[:HEAD_LITERALS] + extra + base[HEAD_LITERALS:]
    states = full_scan(bytes(with_extra), case.table)
    flagged = [index for index, state in enumerate(states) if case.table.flag[state]]
    if flagged != list(range(HEAD_LITERALS, HEAD_LITERALS + EXTRA_LITERALS)):
        raise AssertionError("every added literal, and only those, must end a match")

    bodies = {
        TAG_BASE: base,
        TAG_LITERALS: with_extra,
        TAG_COPIES: base + [(COPY_LENGTH, COPY_DISTANCE)] * RATE_COPIES,
        TAG_MORE_COPIES: base + [(COPY_LENGTH, COPY_DISTANCE)] * (2 * RATE_COPIES),
        TAG_TWO_DISTANCES: base + [(COPY_LENGTH, COPY_DISTANCE), (COPY_LENGTH, SECOND_DISTANCE)] * RATE_COPIES,
    }
    for tag, tokens in bodies.items():
        planned = encoded([Block("fixed", tokens, final=True)], label=f"rate body {tag}")
        planned.tag = tag
        planned.extra_b = 0
        case.add(case.body(planned, 0x8000 + tag))

    for tag, distance in ((TAG_PLAIN_DISTANCE, 1), (TAG_EXTRA_DISTANCE, PAIR_LITERALS)):
        blocks = []
        for index in range(PAIR_BLOCKS):
            tokens = list(text[PAIR_LITERALS * index:PAIR_LITERALS * (index + 1)]) + [(PAIR_COPY, distance)]
            blocks.append(Block("dynamic", tokens, final=index == PAIR_BLOCKS - 1,
                                distance_lengths=list(DISTANCE_LENGTHS)))
        planned = encoded(blocks, label=f"rate body {tag}")
        planned.tag = tag
        planned.extra_b = 0
        case.add(case.body(planned, 0x8000 + tag))
    return case
