# ============================================================================
# test_automaton.py
# Pattern compiler limits and table layout
# ============================================================================

import random
import unittest

from gusto_model import PatternError, compile_patterns, full_scan, matches
from gusto_model.automaton import classmap_lines, table_lines


class Limits(unittest.TestCase):
    def test_pattern_length(self):
        compile_patterns([(b"a" * 63, 1)])
        with self.assertRaises(PatternError):
            compile_patterns([(b"a" * 64, 1)])
        with self.assertRaises(PatternError):
            compile_patterns([(b"", 1)])

    def test_distinct_bytes(self):
        compile_patterns([(bytes(range(65, 65 + 27)), 1)])
        with self.assertRaises(PatternError):
            compile_patterns([(bytes(range(65, 65 + 28)), 1)])
        with self.assertRaises(PatternError):
            compile_patterns([(bytes(range(65, 65 + 20)), 1), (bytes(range(75, 75 + 18)), 2)])

    def test_state_count(self):
        patterns = [(bytes([65 + n]) * 50 + bytes([66 + n]), n) for n in range(5)]
        self.assertEqual(sum(1 for row in compile_patterns(patterns).rows if row), 256)
        with self.assertRaises(PatternError):
            compile_patterns(patterns + [(b"Z", 9)])

    def test_match_id_and_duplicates(self):
        with self.assertRaises(PatternError):
            compile_patterns([(b"ab", 0x10000)])
        with self.assertRaises(PatternError):
            compile_patterns([(b"ab", 1), (b"ab", 2)])


class Layout(unittest.TestCase):
    def test_rows_of_one_pattern(self):
        table = compile_patterns([(b"ab", 0x1234)])
        self.assertEqual(table.class_map[0x61], 1)
        self.assertEqual(table.class_map[0x62], 2)
        self.assertEqual(sum(table.class_map), 3)
        self.assertEqual(table.rows[0], 1 << 8)
        self.assertEqual(table.rows[1], (1 << 8) | (2 << 16) | (1 << 224))
        self.assertEqual(table.rows[2], (1 << 8) | (2 << 224) | (1 << 230) | (0x1234 << 231))
        self.assertTrue(all(row == 0 for row in table.rows[3:]))

    def test_image_lines(self):
        table = compile_patterns([(b"ab", 0x1234)])
        self.assertEqual(len(classmap_lines(table)), 256)
        self.assertEqual(classmap_lines(table)[0x62], "02")
        lines = table_lines(table)
        self.assertEqual(len(lines), 256)
        self.assertEqual(lines[2], "00091a42" + "0" * 52 + "0100")
        self.assertEqual(len(lines[2]), 64)

    def test_longest_suffix_wins(self):
        table = compile_patterns([(b"he", 1), (b"she", 2), (b"his", 3), (b"hers", 4)])
        self.assertEqual(matches(b"ushers", [-1] * 6, table), [(3, 2), (5, 4)])
        states = full_scan(b"ushers", table)
        self.assertEqual([table.depth[s] for s in states], [0, 1, 2, 3, 3, 4])

    def test_other_bytes_return_to_root(self):
        table = compile_patterns([(b"aaa", 7)])
        self.assertEqual([table.depth[s] for s in full_scan(b"aaaaXaa", table)], [1, 2, 3, 3, 0, 1, 2])



class AgainstBruteForce(unittest.TestCase):
    def test_random_pattern_sets(self):
        rng = random.Random(11)
        for trial in range(30):
            alphabet = b"abcdeQ"[:rng.randint(2, 6)]
            patterns = {}
            count = rng.randint(1, 12)
            while len(patterns) < count:
                pattern = bytes(rng.choice(alphabet) for _ in range(rng.randint(1, 8)))
                patterns.setdefault(pattern, rng.randrange(0x10000))
            table = compile_patterns(list(patterns.items()))
            prefixes = {pattern[:end] for pattern in patterns for end in range(len(pattern) + 1)}
            text = bytes(rng.choice(alphabet + b"z") for _ in range(400))
            for end, state in enumerate(full_scan(text, table)):
                seen = text[:end + 1]
                depth = max(len(prefix) for prefix in prefixes if seen.endswith(prefix))
                found = [pattern for pattern in patterns if seen.endswith(pattern)]
                self.assertEqual(table.depth[state], depth)
                self.assertEqual(table.flag[state], int(bool(found)))
                if found:
                    self.assertEqual(table.match_id[state], patterns[max(found, key=len)])


if __name__ == "__main__":
    unittest.main()
