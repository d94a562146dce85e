# ============================================================================
# case_copies.py
# Copy distances, skips, rescans and split patterns
# ============================================================================

import random

from builder import (COPY_PATTERNS, LONG_PATTERN, Case, encoded, fragment_text, interleave, random_tokens,
                     token_blocks)
from gusto_model import expand

WINDOW_BYTES = 8192
EDGE_COPY_BYTES = 200
EDGE_COPIES_PER_BODY = 33
RECENT_BYTES = 48


def literals(text):
    return list(text)


def body_from(rng, tokens, label, pieces=1):
    return encoded(token_blocks(rng, tokens, ("fixed", "dynamic"), pieces), label=label)


def inside_matches(tokens):
    """Bytes of copies at which a pattern ends after a 'z' of the same copy.
    No pattern holds a 'z', so the state string there lies wholly inside the
    copy, and only revision B reports it."""
    data, source = expand(tokens)
    count = 0
    for end in range(len(data)):
        for pattern, _ in COPY_PATTERNS:
            start = end + 1 - len(pattern)
            if start < 0 or bytes(data[start:end + 1]) != pattern or source[end] < 0:
                continue
            if any(source[offset] == source[end] and data[offset] == ord("z")
                   for offset in range(max(0, start - 258), start)):
                count += 1
                break
    return count


def planned_b(planned, tokens, extra=None):
    planned.extra_b = inside_matches(tokens) if extra is None else extra
    return planned


def review_bodies(rng):
    cases = [
        ("tail rescan depths", literals(b"xxxxxxxxxxyy") + [(10, 12), (10, 10)] + literals(b"Q")),
        ("rescan before copy start", literals(b"ABCDEFGHIJ" + b"z" * 100) + [(5, 105)] + literals(b"K")),
        ("short period copy", literals(b"evil1 ") + [(252, 6)]),
        ("match across word edge", literals(b"z" * 13 + b"abcdef" + b"z" * 10) + [(6, 16)]),
    ]
    return [body_from(rng, tokens, label) for label, tokens in cases]


def distance_bodies(rng):
    """Every distance 1 to 64, after literals and after a partly skipped copy."""
    bodies = []
    for first in range(1, 65, 16):
        tokens = []
        for distance in range(first, first + 16):
            tokens += literals(b"x" * distance) + [(12, distance)] + literals(b"Qzzz")
            tokens += literals(fragment_text(rng, distance))
            tokens += [(rng.randint(3, 40), distance)] + literals(fragment_text(rng, 8) + b"zzz")
            tokens += literals(b"x" * distance) + [(64, distance), (12, distance)] + literals(b"Qzzz")
            tokens += literals(fragment_text(rng, 64)) + [(100, 64)]
            tokens += [(rng.randint(3, 40), distance)] + literals(fragment_text(rng, 8) + b"zzz")
        bodies.append(body_from(rng, tokens, f"distances {first} to {first + 15}", pieces=2))
    return bodies


def split_pattern_bodies(rng):
    """The 63-byte pattern with its head or its tail taken from a copy."""
    bodies = []
    for splits in (range(1, 32), range(32, 63)):
        for copied_tail in (True, False):
            tokens = []
            for split in splits:
                head, tail = LONG_PATTERN[:split], LONG_PATTERN[split:]
                if copied_tail:
                    tokens += literals(tail + b"z" * 20 + head)
                    tokens += [(len(tail), 83)] if len(tail) >= 3 else literals(tail)
                else:
                    tokens += literals(head + b"z" * 20)
                    tokens += [(split, split + 20)] if split >= 3 else literals(head)
                    tokens += literals(tail)
                tokens += literals(b"zzz")
            which = "tail" if copied_tail else "head"
            bodies.append(body_from(rng, tokens, f"63-byte pattern, copied {which}"))
    return bodies


def long_copy_body(rng):
    tokens = literals(fragment_text(rng, WINDOW_BYTES + 100))
    for distance in (1, 2, 3, 15, 16, 17, 31, 32, 33, 47, 48, 49, 64, 258, 259, 1000, 4096, 8191, 8192):
        tokens += [(258, distance)] + literals(fragment_text(rng, rng.randint(1, 30)))
    return body_from(rng, tokens, "258-byte copies", pieces=3)


def window_edge_bodies(rng):
    """Copies at distances 8128 to 8192 whose sources end in a deep partial
    pattern, each followed by the literals that complete it. Each copy's
    source lies in the leading literals, planted with the partial pattern."""
    distances = list(range(WINDOW_BYTES - 64, WINDOW_BYTES + 1))
    rng.shuffle(distances)
    bodies = []
    for start in range(0, len(distances), EDGE_COPIES_PER_BODY):
        group = distances[start:start + EDGE_COPIES_PER_BODY]
        depths = [rng.randint(30, 62) for _ in group]
        gaps = [rng.randint(1, 8) for _ in group]
        lead = WINDOW_BYTES + 108
        filler = bytearray(b"z" * lead)
        position = lead
        copies = []
        for distance, depth, gap in zip(group, depths, gaps):
            source_end = position + EDGE_COPY_BYTES - distance
            if source_end > lead:
                raise AssertionError("copy source runs past the planted literals")
            filler[source_end - depth:source_end] = LONG_PATTERN[:depth]
            copies.append((distance, depth, gap))
            position += EDGE_COPY_BYTES + len(LONG_PATTERN) - depth + gap
        tokens = literals(filler)
        for distance, depth, gap in copies:
            tokens += [(EDGE_COPY_BYTES, distance)] + literals(LONG_PATTERN[depth:] + b"z" * gap)
        bodies.append(body_from(rng, tokens, "distances near the window size"))
    return bodies


def recent_source_bodies(rng):
    """Copies at distances 6 to 64 whose source holds a whole "evil" between
    'z' bytes. Up to distance 48 the source comes from the recent-byte
    buffer, which has no history word to carry the word's match flag."""
    bodies = []
    for distances in (range(6, 36), range(36, 65)):
        tokens = literals(b"z" * rng.randint(1, 16))
        for distance in distances:
            pad = rng.randint(1, distance - 5)
            tokens += literals(b"z" * pad + b"evil" + b"z" * (distance - 4 - pad))
            tokens += [(distance + rng.randint(0, 40), distance)] + literals(b"zzz")
        first, last = distances[0], distances[-1]
        planned = body_from(rng, tokens, f"whole pattern in the source, distances {first} to {last}")
        bodies.append(planned_b(planned, tokens))
    return bodies


def running_state_bodies(rng):
    """Copies that start inside a pattern. The text before each copy ends in
    "1 ev" and its source starts with "il", so "1 evil" ends inside the copy
    from the running state, which both revisions report. A flagged first
    source word must keep that state in revision B, which also reports the
    "evil" further inside the copy."""
    tokens = []
    extra = 0
    for lane in range(16):
        source = b"il" + b"z" * rng.randint(1, 6) + b"evil" + b"z" * rng.randint(1, 12)
        between = b"z" * rng.randint(0, 20) + b"1 ev"
        tokens += literals(b"z" * lane + source + between)
        tokens += [(len(source), len(source) + len(between))] + literals(b"zz")
        extra += 1
    return [planned_b(body_from(rng, tokens, "copies that start inside a pattern"), tokens, extra)]


def restart_edge_bodies(rng):
    """Copies that start inside "ABCDEFGHIJK" after text ending in "evil".
    The deep state before a later flagged source word must not restart the
    revision B scan before the copy's first byte, which would report "evil"
    again, and the copied "FGHIJK" completes no pattern."""
    tokens = []
    for lane in range(16):
        for cut in (3, 5, 7):
            lead = b"z" * lane + b"ABCDEFGHIJK" + b"z" * rng.randint(1, 20)
            before = b"zzevil"
            tokens += literals(lead + before)
            distance = len(lead) - lane - cut + len(before)
            tokens += [(11 - cut + rng.randint(0, 3), distance)] + literals(b"zz")
    return [planned_b(body_from(rng, tokens, "copies that start inside a deep pattern"), tokens, 0)]


def window_edge_whole_bodies(rng):
    """Copies at distances 8128 to 8192 whose source holds a whole "abcdef"
    and ends in a deep part of the 63-byte pattern. Only revision B reports
    the "abcdef", from source words that the copy's own writes replace."""
    distances = list(range(WINDOW_BYTES - 64, WINDOW_BYTES + 1))
    rng.shuffle(distances)
    bodies = []
    for start in range(0, len(distances), EDGE_COPIES_PER_BODY):
        group = distances[start:start + EDGE_COPIES_PER_BODY]
        lead = WINDOW_BYTES + 108
        filler = bytearray(b"z" * lead)
        position = lead
        copies = []
        for distance in group:
            depth, gap = rng.randint(30, 62), rng.randint(1, 8)
            source_end = position + EDGE_COPY_BYTES - distance
            whole = source_end - rng.randint(depth + 10, EDGE_COPY_BYTES - 10)
            filler[whole:whole + 8] = b"zabcdefz"
            filler[source_end - depth:source_end] = LONG_PATTERN[:depth]
            copies.append((distance, depth, gap))
            position += EDGE_COPY_BYTES + len(LONG_PATTERN) - depth + gap
        tokens = literals(filler)
        for distance, depth, gap in copies:
            tokens += [(EDGE_COPY_BYTES, distance)] + literals(LONG_PATTERN[depth:] + b"z" * gap)
        bodies.append(planned_b(body_from(rng, tokens, "whole pattern near the window size"), tokens))
    return bodies


def skip_after_head_bodies(rng):
    """Copies whose head ends at their first byte, one body for each position
    of that byte among the 48 recent bytes. The head's next bytes are still
    in the matcher when the first skip step writes the 16 bytes after them,
    so each depth that returns must land in its own lane. The skipped bytes
    hold the first 16 bytes of the 63-byte pattern, and a later copy whose
    source ends on the sixteenth is followed by the rest of the pattern,
    which only its stored depth of 16 lets the tail rescan report."""
    bodies = []
    for align in range(48):
        distance = rng.randint(33, 64)
        first = 200 + (align - 200) % 48
        lead = bytearray(b"z" * first)
        for offset in range(4, distance):
            lead[first - distance + offset] = LONG_PATTERN[offset - 4]
        gap = rng.randint(0, 20)
        tokens = literals(lead) + [(64, distance)] + literals(b"z" * gap)
        produced = first + 64 + gap
        length = rng.randint(32, 60)
        tokens += [(length, produced - (first + 19 - length + 1))] + literals(LONG_PATTERN[16:] + b"zzz")
        bodies.append(body_from(rng, tokens, f"skip after a one-byte head, position {align}"))
    return bodies


def recent_offset(position, residue, gap):
    """First position at least gap bytes after position whose place in the
    recent-byte buffer is residue (slot times 16 plus lane)."""
    start = position + gap
    return start + (residue - start) % RECENT_BYTES


def stale_flag_tokens(rng, produced):
    """For every place in the recent-byte buffer, an "evil" that ends there,
    a 'z' scanned 16 or 32 bytes later into the same lane of another slot,
    and a copy a few bytes after that whose source holds the "evil" and
    still comes from the buffer. Only the source flag of the 'l' lets
    revision B report the copied "evil"."""
    tokens = []
    for residue in range(RECENT_BYTES):
        lane = residue % 16
        for ahead in (16, 32):
            farthest = RECENT_BYTES - 1 - lane
            if ahead + 9 > farthest:
                continue
            end = recent_offset(produced, residue, 52)
            start = end + ahead + 5
            distance = rng.randint(ahead + 9, farthest)
            length = rng.randint(32, 60)
            tokens += literals(b"z" * (end - 3 - produced) + b"evil" + b"z" * (start - end - 1))
            tokens += [(length, distance)]
            produced = start + length
    return tokens, produced


def stale_depth_tokens(rng, produced):
    """For every place in the recent-byte buffer, a short prefix of the
    63-byte pattern that ends there, then a copy whose head starts 16 or 32
    bytes later, in the same lane of another slot. The copy skips the
    prefix from the buffer, and a later copy whose source ends on the
    skipped prefix is followed by the rest of the pattern, which only the
    skipped byte's stored depth lets the tail rescan report."""
    tokens = []
    for residue in range(RECENT_BYTES):
        lane = residue % 16
        for ahead in (16, 32):
            farthest = RECENT_BYTES - 1 - lane
            if ahead + 6 > farthest:
                continue
            distance = rng.randint(ahead + 6, farthest)
            depth = rng.randint(2, distance - ahead - 1)
            end = recent_offset(produced, residue, 52)
            start = end + ahead

            # A copy skips only when 32 bytes remain after its head of up to
            # eight bytes, so both copies are at least 44 bytes long.
            length = rng.randint(44, 60)
            gap = rng.randint(1, 8)
            tokens += literals(b"z" * (end + 1 - depth - produced) + LONG_PATTERN[:depth] + b"z" * (ahead - 1))
            tokens += [(length, distance)] + literals(b"z" * gap)
            second = start + length + gap
            second_length = rng.randint(44, 60)
            tokens += [(second_length, second + second_length - 1 - (end + distance))]
            tokens += literals(LONG_PATTERN[depth:] + b"zzz")
            produced = second + second_length + len(LONG_PATTERN) - depth + 3
    return tokens, produced


def stale_recent_body(rng):
    depth_tokens, produced = stale_depth_tokens(rng, 0)
    flag_tokens, _ = stale_flag_tokens(rng, produced)
    tokens = depth_tokens + flag_tokens + literals(b"zzz")
    return planned_b(body_from(rng, tokens, "recent bytes after a scan in their lane", pieces=2), tokens)


def chained_bodies(rng):
    bodies = []
    for index in range(4):
        tokens = random_tokens(rng, fragment_text, 2500, max_distance=120, copy_rate=0.55, max_length=70)
        bodies.append(body_from(rng, tokens, f"chained copies {index}", pieces=rng.randint(1, 3)))
    return bodies


def build():
    rng = random.Random(0xC0C0)
    case = Case("copies", COPY_PATTERNS)
    bodies = review_bodies(rng) + distance_bodies(rng) + split_pattern_bodies(rng)
    bodies += [long_copy_body(rng)] + window_edge_bodies(rng) + chained_bodies(rng)

    # revision B: matches inside copies, and where it must report nothing new
    bodies += recent_source_bodies(rng) + running_state_bodies(rng) + restart_edge_bodies(rng)
    bodies += window_edge_whole_bodies(rng)
    for index, planned in enumerate(bodies):
        mode = "random" if index % 2 else "full"
        case.add(case.body(planned, 0x2000 + index, rng, mode))

    # in interleaved pairs, so that every engine takes half of them
    pairs = skip_after_head_bodies(rng)
    for index in range(0, len(pairs), 2):
        case.add(interleave([case.body(planned, 0x2400 + index + offset, rng, "full")
                             for offset, planned in enumerate(pairs[index:index + 2])]))

    # open together, so that each engine takes one
    case.add(interleave([case.body(stale_recent_body(rng), 0x2600 + offset, rng, "full") for offset in range(2)]))
    return case
