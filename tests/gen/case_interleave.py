# ============================================================================
# case_interleave.py
# Interleaved flows, restarts, dropped starts and stray beats
# ============================================================================

import random

from gusto_model.dispatch import NUM_ENGINES

from builder import (ATTACK_PATTERNS, FORMAT, Beat, Block, Case, Planned, encoded, http_text, interleave,
                     python_zlib)
from case_formats import mixed_blocks, python_stream, reserved_block


def stray(rng, flow, end=False):
    return Beat(flow, bytes(rng.randrange(256) for _ in range(rng.randint(0, 16))), end=end)


def long_stream(rng, size):
    plain = http_text(rng, size)
    return Planned(python_zlib(plain, rng.choice(["raw", "zlib", "gzip"]), 6), plain, label="long body")


def build():
    rng = random.Random(0x1A1A)
    case = Case("interleave", ATTACK_PATTERNS)

    # one flow for each engine, beat by beat
    streams = [case.body(long_stream(rng, 2500), 0x3001 + index, rng, "random") for index in range(NUM_ENGINES)]
    case.add(interleave(streams))
    case.add([stray(rng, 0x3001), stray(rng, 0x7777, end=True)])

    # restarts: after twelve beats, after the start beat only, of a complete
    # stream whose end beat never came, and of a body that already failed
    first = case.body(long_stream(rng, 2000), 0x3010, rng, "full")
    again = case.body(long_stream(rng, 600), 0x3010, rng, "random")
    other = case.body(long_stream(rng, 1500), 0x3011, rng, "random")
    case.add(interleave([case.cut(first, 12) + again, other]))

    lone = case.body(long_stream(rng, 800), 0x3012, rng, "full")
    repeat = case.body(long_stream(rng, 800), 0x3012, rng, "full")
    whole = case.body(python_stream(rng, http_text), 0x3013, rng, "random")
    broken = case.body(reserved_block(rng, http_text), 0x3014, rng, "full")
    others = [case.body(python_stream(rng, http_text), 0x3013, rng, "full"),
              case.body(python_stream(rng, http_text), 0x3014, rng, "random")]
    case.add(case.cut(lone, 1) + case.cut(whole, len(whole)))
    case.add(interleave([repeat, others[0]]))
    case.add(case.cut(broken, len(broken), FORMAT))
    case.add(others[1])

    # three restarts of one flow in a row
    for _ in range(3):
        case.add(case.cut(case.body(long_stream(rng, 500), 0x3015, rng, "full"), 1))
    case.add(case.body(long_stream(rng, 500), 0x3015, rng, "full"))

    # two more open bodies than engines: the last two starts find no engine
    bodies = [case.body(long_stream(rng, 1200), 0x3020 + index, rng, "full") for index in range(NUM_ENGINES + 2)]
    for beats in bodies[NUM_ENGINES:]:
        case.drop(beats)
    single = case.drop(case.body(Planned(python_stream(rng, http_text).stream[:16], label="single beat"), 0x3026))
    case.add([beats[0] for beats in bodies] + single)
    case.add(interleave([beats[1:] for beats in bodies]))

    # successive bodies of one flow beside a long body
    successive = []
    for _ in range(4):
        successive += case.body(python_stream(rng, http_text), 0x3040, rng, rng.choice(["full", "ragged"]))
    case.add(interleave([successive, case.body(long_stream(rng, 3000), 0x3041, rng, "random")], rng))
    case.add([stray(rng, 0x3040), stray(rng, 0x3041, end=True)])

    # a slow body, where every beat inflates to kilobytes, beside a stored one
    tokens = list(http_text(rng, 200)) + [(258, rng.randint(1, 200)) for _ in range(30)]
    slow = encoded([Block("dynamic", tokens, final=True)], "gzip", label="slow body")
    fast = encoded([Block("stored", list(http_text(rng, 1500)), final=True)], "zlib", label="fast body")
    case.add(interleave([case.body(slow, 0x3050, rng, "full"), case.body(fast, 0x3051, rng, "full")]))

    # back-to-back short bodies on one flow for each engine
    short = [[] for _ in range(NUM_ENGINES)]
    for round_index in range(6):
        for index in range(NUM_ENGINES):
            short[index] += case.body(mixed_blocks(rng, http_text), 0x3060 + index, rng, "random")
    case.add(interleave(short, rng))
    return case
