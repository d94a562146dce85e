# ============================================================================
# test_counts.py
# SCANNED and SKIPPED under the skip rules
# ============================================================================

import random
import unittest

from gusto_model import Inflated, compile_patterns, engine_counts, expand

LONG_PATTERN = bytes(65 + (n * 7 + n // 11) % 11 for n in range(63))
TABLE = compile_patterns([(b"evil", 0x0E03), (b"abcdef", 0x0D01), (LONG_PATTERN, 0x3F3F)])


def body(tokens):
    inflated = Inflated()
    inflated.data, inflated.source = expand(tokens)
    inflated.tokens = list(tokens)
    return inflated


def counts(tokens, revision="A", **options):
    return engine_counts(body(tokens), TABLE, revision, **options)


def source_ending(prefix, length):
    """Literals that end in the first prefix bytes of the 63-byte pattern and
    40 'z', and the distance of a copy of the given length, placed after them,
    whose source ends on the last of those pattern bytes."""
    lead = b"z" * 80 + LONG_PATTERN[:prefix] + b"z" * 40
    return list(lead), len(lead) - (80 + prefix - length)


class Plain(unittest.TestCase):
    def test_literals_are_scanned(self):
        result = counts(list(b"GET /index.html evil"))
        self.assertEqual((result.bytes, result.scanned, result.skipped), (20, 20, 0))

    def test_short_copies_are_scanned(self):
        for length, distance in ((31, 40), (258, 15), (3, 1)):
            tokens = list(b"z" * 60) + [(length, distance)]
            result = counts(tokens)
            self.assertEqual((result.scanned, result.skipped), (60 + length, 0), (length, distance))

    def test_copy_at_the_root_is_skipped(self):
        tokens = list(b"Q" * 1200) + [(258, 1024)] * 4
        for revision in "AB":
            result = counts(tokens, revision)
            self.assertEqual((result.scanned, result.skipped), (1200, 1032), revision)


class Rescans(unittest.TestCase):
    def test_tail_rescans_the_source_depth(self):
        lead, distance = source_ending(20, 64)
        result = counts(lead + [(64, distance)])
        self.assertEqual(result.rescanned, 20)
        self.assertEqual(result.scanned, len(lead) + 20)

    def test_tail_stays_inside_the_copy(self):
        lead, distance = source_ending(60, 48)
        for revision in "AB":
            self.assertEqual(counts(lead + [(48, distance)], revision).rescanned, 48)
            self.assertEqual(counts(lead + [(48, distance)], revision, limit=False).rescanned, 60)

    def test_head_run_on_moves_bytes_only(self):
        lead, distance = source_ending(33, 80)
        first = counts(lead + [(80, distance)])
        for extra in range(1, 17):
            later = counts(lead + [(80, distance)], head_extra=extra)
            self.assertEqual(later.rescanned, first.rescanned, extra)
            self.assertEqual(later.scanned, first.scanned + extra, extra)

    def test_remainder_under_32_is_scanned(self):
        lead, distance = source_ending(20, 40)
        self.assertEqual(counts(lead + [(40, distance)], head_extra=8).skipped, 32)
        self.assertEqual(counts(lead + [(40, distance)], head_extra=9).skipped, 0)
        self.assertEqual(counts(lead + [(40, distance)], head_extra=9).rescanned, 0)


class RevisionB(unittest.TestCase):
    def test_flag_in_the_first_word_scans_in_full(self):
        tokens = list(b"z" * 3 + b"evil" + b"z" * 57) + [(64, 64)]
        self.assertEqual(counts(tokens, "B").scanned, 128)
        self.assertEqual(counts(tokens, "A").skipped, 64)

    def test_restart_reaches_back_by_the_source_depth(self):
        # the pattern starts at source offset start, before the source when
        # negative, and its match flag lies in word flagged of the copy
        for start, limited, unlimited in ((-20, 32, 52), (-5, 48, 53), (3, 61, 61), (10, 54, 54)):
            before = LONG_PATTERN[:max(0, -start)]
            prefix = b"z" * (48 + (-(48 + len(before))) % 16) + before
            source = bytearray(b"z" * 96)
            source[max(0, start):start + 63] = LONG_PATTERN[len(before):]
            tokens = list(prefix + source + b"z" * 32)
            tokens += [(96, len(tokens) - len(prefix))]
            flagged = (start + 62) // 16
            result = counts(tokens, "B")
            self.assertEqual(result.skipped, 16 * flagged, start)
            self.assertEqual(result.rescanned, limited, start)
            self.assertEqual(counts(tokens, "B", limit=False).rescanned, unlimited, start)
            self.assertEqual(counts(tokens, "A").rescanned, 0, start)

    def test_sum_holds_on_random_bodies(self):
        rng = random.Random(0x5CA7)
        for _ in range(40):
            tokens = []
            produced = 0
            while produced < 600:
                if produced > 100 and rng.random() < 0.4:
                    length = rng.randint(3, 120)
                    tokens.append((length, rng.randint(1, produced)))
                    produced += length
                else:
                    piece = rng.choice([b"evil", b"zz", LONG_PATTERN[:rng.randint(1, 63)], b"abcdef"])
                    tokens += list(piece)
                    produced += len(piece)
            for revision in "AB":
                result = counts(tokens, revision)
                self.assertGreaterEqual(result.rescanned, 0)
                self.assertLessEqual(result.scanned - result.rescanned, result.bytes)


if __name__ == "__main__":
    unittest.main()
