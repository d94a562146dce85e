# ============================================================================
# case_workload.py
# Throughput bodies for the three workload figures
# ============================================================================

import random

from builder import ATTACK_PATTERNS, Block, Case, encoded, http_text

LITERAL_BODY_BYTES = 32768
SHORT_COPY_PERIOD = 300
SKIP_BASE_BYTES = 2048
SKIP_COPIES = 128
SKIP_DISTANCE = 1024

TAG_LITERAL = 1
TAG_SHORT_COPY = 2
TAG_SKIP_BASE = 3
TAG_SKIP_COPIES = 4


def build():
    rng = random.Random(0x5701)
    case = Case("workload", ATTACK_PATTERNS)

    # one dynamic block of literals
    literal_text = http_text(rng, LITERAL_BODY_BYTES, density=0.02)
    literal_body = encoded([Block("dynamic", list(literal_text), final=True)], label="literal workload")
    literal_body.tag = TAG_LITERAL

    # literals, then 3-byte copies at distance 300
    head = http_text(rng, SHORT_COPY_PERIOD, density=0.04)
    tokens = list(head)
    produced = SHORT_COPY_PERIOD
    while produced + 3 <= LITERAL_BODY_BYTES:
        tokens.append((3, SHORT_COPY_PERIOD))
        produced += 3
    while produced < LITERAL_BODY_BYTES:
        tokens.append(head[produced % SHORT_COPY_PERIOD])
        produced += 1
    copy_body = encoded([Block("dynamic", tokens, final=True)], label="short-copy workload")
    copy_body.tag = TAG_SHORT_COPY

    # skip pair: the same literals, the second body with long copies added.
    # Upper-case text holds no pattern byte, so every state has depth 0.
    skip_text = bytes(rng.randrange(ord("A"), ord("Z") + 1) for _ in range(SKIP_BASE_BYTES))
    if any(case.table.class_map[value] for value in skip_text):
        raise AssertionError("skip text must stay outside the pattern bytes")
    base_body = encoded([Block("fixed", list(skip_text), final=True)], label="skip base")
    base_body.tag = TAG_SKIP_BASE
    skip_tokens = list(skip_text) + [(258, SKIP_DISTANCE)] * SKIP_COPIES
    skip_body = encoded([Block("fixed", skip_tokens, final=True)], label="skip copies")
    skip_body.tag = TAG_SKIP_COPIES

    flows = [0x0101, 0x0202, 0x0303, 0x0404]
    for flow, planned in zip(flows, [literal_body, copy_body, base_body, skip_body]):
        case.add(case.body(planned, flow))
    return case
