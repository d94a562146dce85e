# ============================================================================
# test_review.py
# Directed copy and match cases of the design review
# ============================================================================

import unittest

from gusto_model import compile_patterns, expand, matches

LONG_PATTERN = bytes(65 + (n * 7 + n // 11) % 11 for n in range(63))


def literals(text):
    return list(text)


def reported(tokens, table, revision="A"):
    data, source = expand(tokens)
    return matches(data, source, table, revision)


class TailRescan(unittest.TestCase):
    table = compile_patterns([(b"x" * 10 + b"Q", 0x0A01)])

    def test_copy_of_a_rescanned_tail(self):
        tokens = literals(b"xxxxxxxxxxyy") + [(10, 12), (10, 10)] + literals(b"Q")
        self.assertEqual(reported(tokens, self.table), [(32, 0x0A01)])

    def test_every_distance_after_literals(self):
        for distance in range(1, 65):
            tokens = literals(b"x" * distance) + [(12, distance)] + literals(b"Q")
            self.assertEqual(reported(tokens, self.table), [(distance + 12, 0x0A01)], distance)

    def test_every_distance_after_a_skipped_copy(self):
        for distance in range(1, 65):
            tokens = literals(b"x" * distance) + [(64, distance), (12, distance)] + literals(b"Q")
            self.assertEqual(reported(tokens, self.table), [(distance + 76, 0x0A01)], distance)


class RescanStart(unittest.TestCase):
    def test_rescan_does_not_reach_before_the_copy(self):
        table = compile_patterns([(b"ABCDEFGHIJK", 0x0B01)])
        tokens = literals(b"ABCDEFGHIJ" + b"z" * 100) + [(5, 105)] + literals(b"K")
        self.assertEqual(reported(tokens, table), [])
        self.assertEqual(reported(tokens, table, "B"), [])

    def test_short_period_copy(self):
        table = compile_patterns([(b"evil1", 0x0E01), (b"1 evil", 0x0E02)])
        tokens = literals(b"evil1 ") + [(252, 6)]
        self.assertEqual(reported(tokens, table), [(4, 0x0E01), (9, 0x0E02)])
        self.assertEqual(len(reported(tokens, table, "B")), 43 + 42)


class LongPattern(unittest.TestCase):
    table = compile_patterns([(LONG_PATTERN, 0x3F3F)])

    def test_split_with_copied_tail(self):
        for split in range(1, 63):
            head, tail = LONG_PATTERN[:split], LONG_PATTERN[split:]
            tokens = literals(tail + b"z" * 20 + head)
            tokens += [(len(tail), 83)] if len(tail) >= 3 else literals(tail)
            tokens += literals(b"z")
            self.assertEqual(reported(tokens, self.table), [(145 - split, 0x3F3F)], split)

    def test_split_with_copied_head(self):
        for split in range(1, 63):
            head, tail = LONG_PATTERN[:split], LONG_PATTERN[split:]
            tokens = literals(head + b"z" * 20)
            tokens += [(split, split + 20)] if split >= 3 else literals(head)
            tokens += literals(tail)
            self.assertEqual(reported(tokens, self.table), [(split + 82, 0x3F3F)], split)

    def test_deep_tail_near_window_edge(self):
        for depth in (40, 62):
            for distance in (8128, 8150, 8177, 8191, 8192):
                tokens = literals(b"z" * 300 + LONG_PATTERN[:depth] + b"z" * (distance - 258))
                tokens += [(258, distance)] + literals(LONG_PATTERN[depth:])
                end = 300 + depth + distance - 258 + 258 + 63 - depth - 1
                self.assertEqual(reported(tokens, self.table), [(end, 0x3F3F)], (depth, distance))


class Revisions(unittest.TestCase):
    def test_match_inside_one_copy(self):
        table = compile_patterns([(b"ABCDEFGHIJK", 0x0B01)])
        tokens = literals(b"ABCDEFGHIJKzzzzz") + [(11, 16)]
        self.assertEqual(reported(tokens, table), [(10, 0x0B01)])
        self.assertEqual(reported(tokens, table, "B"), [(10, 0x0B01), (26, 0x0B01)])

    def test_match_across_a_word_edge(self):
        table = compile_patterns([(b"abcdef", 0x0D01)])
        tokens = literals(b"z" * 13 + b"abcdef" + b"z" * 10) + [(6, 16)]
        self.assertEqual(reported(tokens, table), [(18, 0x0D01)])
        self.assertEqual(reported(tokens, table, "B"), [(18, 0x0D01), (34, 0x0D01)])

    def test_match_spanning_two_copies(self):
        table = compile_patterns([(b"abcdef", 0x0D01)])
        tokens = literals(b"abcdef") + [(3, 6), (3, 6)]
        self.assertEqual(reported(tokens, table), [(5, 0x0D01), (11, 0x0D01)])

    def test_copy_from_recent_bytes(self):
        table = compile_patterns([(b"evil", 0x0E03)])
        for distance in (6, 16, 31, 48, 49, 64):
            tokens = literals(b"z" + b"evil" + b"z" * (distance - 5)) + [(distance, distance)]
            self.assertEqual(reported(tokens, table), [(4, 0x0E03)], distance)
            self.assertEqual(reported(tokens, table, "B"), [(4, 0x0E03), (distance + 4, 0x0E03)], distance)

    def test_copy_that_starts_inside_a_pattern(self):
        table = compile_patterns([(b"evil", 0x0E03), (b"1 evil", 0x0E02)])
        tokens = literals(b"ilzevilzz1 ev") + [(9, 13)]
        self.assertEqual(reported(tokens, table), [(6, 0x0E03), (14, 0x0E02)])
        self.assertEqual(reported(tokens, table, "B"), [(6, 0x0E03), (14, 0x0E02), (19, 0x0E03)])

    def test_restart_stays_inside_the_copy(self):
        table = compile_patterns([(b"evil", 0x0E03), (b"ABCDEFGHIJK", 0x0B01)])
        tokens = literals(b"ABCDEFGHIJKzzzevil") + [(6, 13)]
        self.assertEqual(reported(tokens, table), [(10, 0x0B01), (17, 0x0E03)])
        self.assertEqual(reported(tokens, table, "B"), [(10, 0x0B01), (17, 0x0E03)])

    def test_whole_pattern_at_the_window_edge(self):
        table = compile_patterns([(b"abcdef", 0x0D01)])
        for distance in (8128, 8191, 8192):
            tokens = literals(b"zabcdefz" + b"z" * (distance - 8)) + [(200, distance)]
            self.assertEqual(reported(tokens, table), [(6, 0x0D01)], distance)
            self.assertEqual(reported(tokens, table, "B"), [(6, 0x0D01), (distance + 6, 0x0D01)], distance)


if __name__ == "__main__":
    unittest.main()
