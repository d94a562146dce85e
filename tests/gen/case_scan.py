# ============================================================================
# case_scan.py
# Bodies for the engines' SCANNED and SKIPPED counts
# ============================================================================

from builder import COPY_PATTERNS, LONG_PATTERN, Block, Case, encoded
from case_copies import literals
from gusto_model import engine_counts, inflate_body

WORD_BYTES = 16
SCAN_FLOW = 0x6000


def tail_tokens(depth, length):
    """A skipped copy whose source ends on the depth-th byte of the 63-byte
    pattern, so that its tail rescan reaches back by that depth."""
    lead = b"z" * 80 + LONG_PATTERN[:depth] + b"z" * 40
    return literals(lead) + [(length, len(lead) - (80 + depth - length))] + literals(b"zzz")


def restart_tokens(start):
    """A word-aligned copy whose source holds the 63-byte pattern from source
    offset start, which is negative when the pattern begins before the
    source. The pattern's match flag lies in a later word of the copy, where
    revision B restarts the scan."""
    before = LONG_PATTERN[:max(0, -start)]
    prefix = b"z" * (48 + (-(48 + len(before))) % WORD_BYTES) + before
    source = bytearray(b"z" * 96)
    source[max(0, start):start + len(LONG_PATTERN)] = LONG_PATTERN[len(before):]
    tokens = literals(prefix + source + b"z" * 32)
    return tokens + [(len(source), len(tokens) - len(prefix))] + literals(b"zzz")


def chained_tokens():
    """A second copy whose source ends among the first copy's skipped bytes,
    which hold their source depth limited to their offset in that copy."""
    lead = b"z" * 80 + LONG_PATTERN[:50] + b"z" * 40
    first = len(lead)
    tokens = literals(lead) + [(64, first - (80 + 50 - 41))] + literals(b"z" * 5)
    second = first + 64 + 5

    # byte 40 of the first copy holds the last pattern byte, at depth 50
    # in its source and 41 as stored
    return tokens + [(48, second - (first + 40 - 47))] + literals(b"zzz")


BODIES = [
    ("literals", literals(b"GET /evil1 HTTP/1.1 ABCDEFGHIJK xxxxxxxxxxQ 1 evil abcdef" * 3), ""),
    ("copies never skipped", literals(b"evil1 ") + [(252, 6)] + literals(b"z" * 30) + [(20, 40)], ""),
    ("copies at the root", literals(b"z" * 200) + [(258, 128), (258, 128)], ""),
    ("tail inside the copy", tail_tokens(20, 64), ""),
    ("tail from the copy's first byte", tail_tokens(60, 48), "AB"),
    ("restart inside the copy", restart_tokens(10), ""),
    ("restart from the copy's first byte", restart_tokens(-20), "B"),
    ("restart from the copy's first byte, fourth word", restart_tokens(-5), "B"),
    ("flag in the first word", literals(b"z" * 61 + b"zzzevil" + b"z" * 60) + [(64, 64)], ""),
    ("source among skipped bytes", chained_tokens(), ""),
]


def check_limit(label, planned, table, revisions):
    """The bodies of the rescan limit must count otherwise without it, and
    the others not at all."""
    inflated = inflate_body(planned.stream)
    for revision in "AB":
        kept = engine_counts(inflated, table, revision).rescanned
        dropped = engine_counts(inflated, table, revision, limit=False).rescanned
        if (kept != dropped) != (revision in revisions):
            raise AssertionError(f"scan: {label}: revision {revision} rescans {kept} with the limit, {dropped} without")


def build():
    case = Case("scan", COPY_PATTERNS)
    case.counts = True
    for index, (label, tokens, revisions) in enumerate(BODIES):
        planned = encoded([Block("fixed", tokens, final=True)], label=label)
        check_limit(label, planned, case.table, revisions)
        case.add(case.body(planned, SCAN_FLOW + index))
    return case
