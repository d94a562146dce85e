# ============================================================================
# case_directed.py
# Arbitration pair and short-distance skipped copies
# ============================================================================

import random

from builder import COPY_PATTERNS, Block, Case, encoded, fragment_text, interleave
from case_copies import literals

ARBITER_FLOWS = (0x5001, 0x5002)


def single_beat(text):
    """A fixed block of literals that fits one beat, so the body is taken whole."""
    planned = encoded([Block("fixed", list(text), final=True)], label="arbiter body")
    if len(planned.stream) > 16:
        raise AssertionError(f"arbiter body takes {len(planned.stream)} bytes")
    return planned


def recent_copies(rng):
    """Copies at distances 17 to 48, whose source is still among the recent bytes."""
    head = fragment_text(rng, 48)
    tokens = literals(head)
    produced = len(head)
    while produced < 300:
        piece = fragment_text(rng, rng.randint(1, 24))
        tokens += literals(piece)
        produced += len(piece)
        length = rng.randint(3, 90)
        tokens.append((length, rng.randint(17, 48)))
        produced += length
    return encoded([Block(rng.choice(["fixed", "dynamic"]), tokens, final=True)], label="recent copies")


def build():
    rng = random.Random(0xD1EC)
    case = Case("directed", COPY_PATTERNS)

    # two one-beat bodies with several matches each, for the arbitration check
    for flow in ARBITER_FLOWS:
        case.add(case.body(single_beat(b"evilevilevil"), flow))

    # copies at distance 16, whose source word is the one just written
    for repeat in range(2):
        head = bytes(rng.randrange(ord("A"), ord("P")) for _ in range(16))
        tokens = literals(head) + [(258, 16)] * 3 + [(40, 16)] + literals(b"evil1 evil")
        planned = encoded([Block("fixed", tokens, final=True)], label="distance 16 skip")
        case.add(case.body(planned, 0x5010 + repeat))

    # pairs of bodies, so that every engine takes some
    for index in range(0, 8, 2):
        pair = [case.body(recent_copies(rng), 0x5020 + index + offset, rng, "random") for offset in range(2)]
        case.add(interleave(pair))
    return case
