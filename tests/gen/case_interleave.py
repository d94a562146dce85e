# ============================================================================
# case_interleave.py
# Interleaved flows, restarts, dropped starts and stray beats
# ============================================================================

import random

from gusto_model.dispatch import NUM_ENGINES

from builder import (ATTACK_PATTERNS, FORMAT, SECTION_EXACT, SECTION_WITHHELD, Beat, Block, Case, Planned,
                     encoded, http_text, interleave, python_zlib)
from case_formats import mixed_blocks, python_stream, reserved_block


def stray(rng, flow, end=False):
    return Beat(flow, bytes(rng.randrange(256) for _ in range(rng.randint(0, 16))), end=end)


# figure tags of the slow and the fast body
TAG_SLOW = 5
TAG_FAST = 6

DRAIN_SWEEP = 64


def long_stream(rng, size):
    plain = http_text(rng, size)
    return Planned(python_zlib(plain, rng.choice(["raw", "zlib", "gzip"]), 6), plain, label="long body")


def short_body(text, label):
    return encoded([Block("fixed", list(text), final=True)], label=label)


def drain_sweep(case, rng):
    """Flow 3071 holds one engine open throughout. In each round a body of
    flow 3070 ends on the other engine, and a one-beat body of flow 3072
    starts k idle cycles after that end beat, for k = 0 to 63. The bench
    sends these beats with their own idle cycles only and a credit in every
    cycle, so every start falls in some cycle of the engine's drain, or just
    after it, and must wait for the drain instead of being dropped."""
    holder = case.body(long_stream(rng, 1500), 0x3071, rng, "full")
    beats = holder[:1]
    for k in range(DRAIN_SWEEP):
        ending = case.body(short_body(http_text(rng, 40) + b"<script", "draining body"), 0x3070, rng, "full")
        late = case.body(short_body(b"alert(" + bytes([65 + k % 26]), "start in a drain"), 0x3072)
        late[0].idle = k
        beats += ending + late
    case.section(beats, SECTION_EXACT)
    case.add(holder[1:])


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

    # starts in each cycle of an engine's drain
    drain_sweep(case, rng)

    # Two more open bodies than engines. Flows 3020 and 3021 take the
    # engines, then flows 3022, 3023 and a one-beat 3026 start in
    # back-to-back beats. The bench returns no credit for 400 cycles from the
    # first of these starts, so each of the three is dropped while the
    # NO_ENGINE event of the one before still waits unsent.
    bodies = [case.body(long_stream(rng, 1200), 0x3020 + index, rng, "full") for index in range(NUM_ENGINES + 2)]
    for beats in bodies[NUM_ENGINES:]:
        case.drop(beats)
    single = case.drop(case.body(Planned(python_stream(rng, http_text).stream[:16], label="single beat"), 0x3026))
    case.section([beats[0] for beats in bodies] + single, SECTION_WITHHELD, 400)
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
    slow.tag, fast.tag = TAG_SLOW, TAG_FAST
    case.add(interleave([case.body(slow, 0x3050, rng, "full"), case.body(fast, 0x3051, rng, "full")]))

    # back-to-back short bodies on one flow for each engine
    short = [[] for _ in range(NUM_ENGINES)]
    for round_index in range(6):
        for index in range(NUM_ENGINES):
            short[index] += case.body(mixed_blocks(rng, http_text), 0x3060 + index, rng, "random")
    case.add(interleave(short, rng))
    return case
