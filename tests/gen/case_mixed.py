# ============================================================================
# case_mixed.py
# Random mixes and the moderate traffic stream
# ============================================================================

import random

from gusto_model.dispatch import NUM_ENGINES

from builder import (ATTACK_PATTERNS, COPY_PATTERNS, Beat, Block, Case, encoded, fragment_text, http_text,
                     random_tokens, token_blocks)
from case_formats import ENDINGS, ERRORS, VALID, mixed_blocks, python_stream

RANDOM_PLANNED_BYTES = 45000
TRAFFIC_BODIES = 20
ENABLE_PROBES = 12
ENABLE_PROBE_FLOW = 0x4F00
ENGINES = NUM_ENGINES


def long_copies(rng, text_source):
    tokens = random_tokens(rng, text_source, rng.randint(1000, 4000), max_distance=8192, copy_rate=0.3,
                           max_length=258)
    return encoded(token_blocks(rng, tokens, ("fixed", "dynamic"), rng.randint(1, 3)),
                   rng.choice(["raw", "zlib", "gzip"]), label="long copies")


def chained_copies(rng, text_source):
    tokens = random_tokens(rng, text_source, rng.randint(500, 2500), max_distance=64, copy_rate=0.6)
    return encoded(token_blocks(rng, tokens, ("fixed", "dynamic"), rng.randint(1, 2)), label="chained copies")


def pick_maker(rng):
    roll = rng.random()
    if roll < 0.45:
        return rng.choice(VALID)
    if roll < 0.65:
        return rng.choice([long_copies, chained_copies])
    if roll < 0.8:
        return rng.choice(ENDINGS)
    return rng.choice(ERRORS)


class Streamer:
    """Places bodies into one stream with up to a given number active.

    A body counts as open from its start beat to its end beat unless its
    start found every engine holding an open body, in which case it is
    dropped and its remaining beats are still sent.
    """

    def __init__(self, case, rng, flows):
        self.case = case
        self.rng = rng
        self.free_flows = list(flows)
        self.active = []

    def open_count(self):
        return sum(1 for body in self.active if (body["sent"] or body["replaces"]) and not body["dropped"])

    def start(self, planned, mode):
        flow = self.free_flows.pop(self.rng.randrange(len(self.free_flows)))
        beats = self.case.body(planned, flow, self.rng, mode, idle=self.rng.choice([0, 0, 0, 2, 6]))
        self.active.append({"flow": flow, "beats": beats, "sent": 0, "dropped": False, "planned": planned,
                            "replaces": False})

    def send(self, body):
        beat = body["beats"][body["sent"]]
        if body["sent"] == 0 and self.open_count() - int(body["replaces"]) >= ENGINES:
            body["dropped"] = True
            self.case.drop(body["beats"])
        body["sent"] += 1
        self.case.add([beat])
        if body["sent"] == len(body["beats"]):
            self.active.remove(body)
            self.free_flows.append(body["flow"])

    def restart(self, body, planned, mode):
        """Cut an open body after the beats sent so far and start another on
        its flow. The cut body stays open until the new start beat is sent."""
        kept = self.case.cut(body["beats"], body["sent"], reason=None)
        if kept[-1] is not body["beats"][body["sent"] - 1]:
            raise AssertionError("a sent beat cannot change")
        self.active.remove(body)
        beats = self.case.body(planned, body["flow"], self.rng, mode)
        self.active.append({"flow": body["flow"], "beats": beats, "sent": 0, "dropped": False,
                            "planned": planned, "replaces": True})


def build_random(name, seed):
    rng = random.Random(seed)
    patterns, text_source = (ATTACK_PATTERNS, http_text) if name == "random1" else (COPY_PATTERNS, fragment_text)
    case = Case(name, patterns)
    flows = [rng.randrange(0x10000) for _ in range(10)] + [0x0000, 0xFFFF]
    streamer = Streamer(case, rng, flows)
    planned_bytes = 0
    limit = 3

    while planned_bytes < RANDOM_PLANNED_BYTES or streamer.active:
        roll = rng.random()
        if rng.random() < 0.02:
            limit = rng.randint(1, 5)
        can_start = planned_bytes < RANDOM_PLANNED_BYTES and streamer.free_flows and len(streamer.active) < limit
        if can_start and (roll < 0.15 or not streamer.active):
            planned = pick_maker(rng)(rng, text_source)
            planned_bytes += len(planned.plain) if planned.plain is not None else len(planned.stream) * 3
            streamer.start(planned, rng.choice(["full", "full", "random", "ragged"]))
            continue
        if roll < 0.17:
            stray = rng.randrange(0x10000)
            while stray in flows:
                stray = rng.randrange(0x10000)
            case.add([Beat(stray, bytes(rng.randint(0, 16)), end=rng.random() < 0.5)])
            continue
        # A cut needs two bytes received, or a cut gzip or zlib body would be
        # read as raw DEFLATE.
        restartable = [body for body in streamer.active
                       if 0 < body["sent"] < len(body["beats"]) and not body["dropped"]
                       and sum(len(beat.data) for beat in body["beats"][:body["sent"]]) >= 2
                       and body["planned"].reason == 0 and body["planned"].zlib_check]
        if roll < 0.19 and restartable:
            replacement = python_stream(rng, text_source)
            planned_bytes += len(replacement.plain)
            streamer.restart(rng.choice(restartable), replacement, "random")
            continue
        streamer.send(rng.choice(streamer.active))
    return case


def build_traffic():
    rng = random.Random(0x7AFF)
    case = Case("traffic", ATTACK_PATTERNS)
    streamer = Streamer(case, rng, [0x4000 + 3 * index for index in range(8)])
    remaining = TRAFFIC_BODIES
    while remaining or streamer.active:
        if remaining and len(streamer.active) < ENGINES and (rng.random() < 0.1 or not streamer.active):
            maker = rng.choice([python_stream, mixed_blocks, long_copies])
            streamer.start(maker(rng, http_text), rng.choice(["full", "random"]))
            remaining -= 1
            continue
        streamer.send(rng.choice(streamer.active))

    # one-beat bodies that the core reset run sends while ENABLE is written
    for index in range(ENABLE_PROBES):
        planned = encoded([Block("fixed", list(b"1=1<script"), final=True)], label="enable probe")
        case.add(case.body(planned, ENABLE_PROBE_FLOW + index))
    return case
