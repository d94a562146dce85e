# ============================================================================
# counts.py
# Engine byte counts under the skip rules
# ============================================================================

from dataclasses import dataclass

from .scan import full_scan

WORD_BYTES = 16
SKIP_MIN_DISTANCE = 16
SKIP_MIN_LENGTH = 32


@dataclass
class Counts:
    """BYTES, SCANNED and SKIPPED of one body."""

    bytes: int = 0
    scanned: int = 0
    skipped: int = 0

    @property
    def rescanned(self):
        # every produced byte is scanned once or skipped once, so the rest
        # of SCANNED is rescans
        return self.scanned + self.skipped - self.bytes


class _Body:
    def __init__(self, inflated, table, revision, head_extra, limit):
        self.data = inflated.data
        states = full_scan(self.data, table)
        self.depth = [table.depth[state] for state in states]
        self.flag = [table.flag[state] for state in states]
        self.stored_depth = [0] * len(self.data)
        self.stored_flag = [0] * len(self.data)
        self.revision_b = revision != "A"
        self.head_extra = head_extra
        self.limit = limit
        self.counts = Counts(bytes=len(self.data))

    def scan(self, first, count):
        for index in range(first, first + count):
            self.stored_depth[index] = self.depth[index]
            self.stored_flag[index] = self.flag[index]
        self.counts.scanned += count

    def skip(self, start, first, count, distance):
        for index in range(first, first + count):
            self.stored_depth[index] = min(self.stored_depth[index - distance], index - start + 1)
            self.stored_flag[index] = self.stored_flag[index - distance]
        self.counts.skipped += count

    def word_flagged(self, front, end, distance):
        """Source flags of the copy's lanes from the front to the end of its word."""
        last = min(end, (front // WORD_BYTES + 1) * WORD_BYTES)
        return any(self.stored_flag[index - distance] for index in range(front, last))

    def copy(self, start, length, distance):
        end = start + length
        if distance < SKIP_MIN_DISTANCE or length < SKIP_MIN_LENGTH:
            self.scan(start, length)
            return

        # Head, rule 1, run on by head_extra bytes. Skipping starts only with
        # 32 bytes or more left, as for a whole copy.
        front = start
        running = self.depth[start - 1] if start else 0
        extra = self.head_extra
        while front < end:
            if self.revision_b and (front == start or front % WORD_BYTES == 0) \
                    and self.word_flagged(front, end, distance):
                self.scan(front, end - front)
                return
            if running <= front - start:
                if extra == 0 and end - front >= SKIP_MIN_LENGTH:
                    break
                extra = max(extra - 1, 0)
            self.scan(front, 1)
            running = self.depth[front]
            front += 1
        if front == end:
            return

        # middle, rule 2, one word at a time
        while front < end:
            if self.revision_b and front % WORD_BYTES == 0 and self.word_flagged(front, end, distance):
                # Change 1 restarts at the root as deep before the word as the
                # source byte before it, but not before the copy's first byte.
                depth = self.stored_depth[front - 1 - distance]
                self.counts.scanned += min(depth, front - start) if self.limit else depth
                self.scan(front, end - front)
                return
            step = min(end, (front // WORD_BYTES + 1) * WORD_BYTES) - front
            self.skip(start, front, step, distance)
            front += step

        # tail, rule 3
        depth = self.stored_depth[end - 1 - distance]
        self.counts.scanned += min(depth, length) if self.limit else depth


def engine_counts(inflated, table, revision="A", head_extra=0, limit=True):
    """BYTES, SCANNED and SKIPPED of a body as the skip rules give them.

    A skipped copy's head is the shortest that rule 1 allows, plus
    head_extra bytes. limit=False drops the rule that no rescan starts
    before the copy's first byte (design review R22).
    """
    body = _Body(inflated, table, revision, head_extra, limit)
    position = 0
    for token in inflated.tokens:
        if isinstance(token, int):
            body.scan(position, 1)
            position += 1
            continue
        length, distance = token
        body.copy(position, length, distance)
        position += length
    if position != len(inflated.data):
        raise ValueError(f"tokens give {position} bytes, the body has {len(inflated.data)}")
    return body.counts
