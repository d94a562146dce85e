# ============================================================================
# test_inflate.py
# Inflate checked against Python zlib and hand-made streams
# ============================================================================

import random
import struct
import unittest
import zlib

from gusto_model import (BAD_DISTANCE, FAR_DISTANCE, FORMAT, LITERAL, RESTART, TRAILING, TRUNCATED,
                         detect_framing, inflate_body)

WINDOW_BITS = {"raw": -13, "zlib": 13, "gzip": 16 + 13}


def sample_text(seed, size):
    """Words, random bytes and repeats of every length and of distances up to
    the window size."""
    rng = random.Random(seed)
    words = [b"GET /index.html ", b"<script>", b"union select ", b"\r\n", b"aaaaaaaa",
             b"Content-Length: ", b"\x00\xff\x10"]
    text = bytearray()
    while len(text) < size:
        roll = rng.random()
        if roll < 0.2:
            text += bytes(rng.randrange(256) for _ in range(rng.randint(1, 40)))
        elif roll < 0.5 and len(text) > 300:
            start = rng.randrange(max(0, len(text) - 8192), len(text) - 3)
            text += text[start:start + rng.randint(3, 300)]
        else:
            text += rng.choice(words)
    return bytes(text[:size])


def compress(data, framing, level):
    compressor = zlib.compressobj(level, zlib.DEFLATED, WINDOW_BITS[framing])
    return compressor.compress(data) + compressor.flush()


def pack_bits(bits):
    """Bytes from a list of bits, first bit in bit 0 of byte 0."""
    out = bytearray((len(bits) + 7) // 8)
    for index, bit in enumerate(bits):
        out[index >> 3] |= bit << (index & 7)
    return bytes(out)


def code_bits(code, length):
    return [(code >> (length - 1 - n)) & 1 for n in range(length)]


def fixed_literal(value):
    if value < 144:
        return code_bits(0x30 + value, 8)
    if value < 256:
        return code_bits(0x190 + value - 144, 9)
    if value < 280:
        return code_bits(value - 256, 7)
    return code_bits(0xC0 + value - 280, 8)


FIXED_FINAL_HEADER = [1, 1, 0]
PADDING = [0] * 40


# ----------------------------------------------------------------------------
# Against Python zlib
# ----------------------------------------------------------------------------

class AgainstZlib(unittest.TestCase):
    def test_random_streams(self):
        for seed in range(4):
            data = sample_text(seed, 20000 + 3000 * seed)
            for framing in ("raw", "zlib", "gzip"):
                for level in (0, 1, 6, 9):
                    with self.subTest(seed=seed, framing=framing, level=level):
                        result = inflate_body(compress(data, framing, level))
                        self.assertEqual(result.framing, framing)
                        self.assertEqual(result.reason, 0)
                        self.assertEqual(bytes(result.data), data)
                        self.assertEqual(len(result.source), len(data))

    def test_random_bytes(self):
        rng = random.Random(99)
        for size in (0, 1, 15, 16, 17, 1000, 70000):
            data = bytes(rng.randrange(256) for _ in range(size))
            for framing in ("raw", "zlib", "gzip"):
                result = inflate_body(compress(data, framing, 6))
                self.assertEqual((result.reason, bytes(result.data)), (0, data))

    def test_truncated_like_zlib(self):
        data = sample_text(7, 6000)
        for framing in ("raw", "zlib", "gzip"):
            stream = compress(data, framing, 6)
            trailer = {"raw": 0, "zlib": 4, "gzip": 8}[framing]
            for cut in range(0, len(stream) + 1, 5):
                with self.subTest(framing=framing, cut=cut):
                    partial = zlib.decompressobj(WINDOW_BITS[framing]).decompress(stream[:cut])
                    result = inflate_body(stream[:cut])
                    self.assertEqual(bytes(result.data), partial)
                    expected = 0 if cut >= len(stream) - trailer else TRUNCATED
                    self.assertEqual(result.reason, expected)
                    self.assertEqual(result.offset, len(partial))

    def test_copy_sources(self):
        data = sample_text(3, 5000)
        result = inflate_body(compress(data, "raw", 9))
        copy_index = -1
        for offset, source in enumerate(result.source):
            if source != LITERAL:
                self.assertIn(source, (copy_index, copy_index + 1))
                copy_index = source
        self.assertEqual(copy_index + 1, result.copies)
        self.assertGreater(result.copies, 10)


# ----------------------------------------------------------------------------
# Framing and slow-path reasons
# ----------------------------------------------------------------------------

class Framing(unittest.TestCase):
    def test_detection(self):
        self.assertEqual(detect_framing(b"\x1f\x8b"), "gzip")
        self.assertEqual(detect_framing(b"\x78\x9c"), "zlib")
        self.assertEqual(detect_framing(b"\x78\x9d"), "raw")
        self.assertEqual(detect_framing(b"\x88\x98"), "raw")
        self.assertEqual(detect_framing(b"\x1f"), "raw")
        self.assertEqual(detect_framing(b""), "raw")

    def test_trailing_second_member(self):
        first = compress(b"first member", "gzip", 6)
        result = inflate_body(first + compress(b"second member", "gzip", 6))
        self.assertEqual((result.reason, result.offset), (TRAILING, 12))

    def test_missing_trailer_is_legal(self):
        stream = compress(b"hello hello hello", "gzip", 6)
        for cut in range(1, 9):
            self.assertEqual(inflate_body(stream[:-cut]).reason, 0)
        self.assertEqual(inflate_body(stream + b"\0").reason, TRAILING)

    def test_header_errors(self):
        body = compress(b"abcdefgh" * 10, "raw", 6)
        self.assertEqual(inflate_body(b"\x78\xbb" + b"\0" * 8 + body).reason, FORMAT)
        self.assertEqual(inflate_body(b"\x1f\x8b\x07\x00" + b"\0" * 6 + body).reason, FORMAT)
        self.assertEqual(inflate_body(b"\x1f\x8b\x08").reason, TRUNCATED)
        self.assertEqual(inflate_body(b"").reason, TRUNCATED)
        self.assertEqual(inflate_body(b"", cut=True).reason, RESTART)

    def test_block_errors(self):
        self.assertEqual(inflate_body(pack_bits([1, 1, 1] + PADDING)).reason, FORMAT)
        stored = b"\x01" + struct.pack("<HH", 5, 0) + b"abcde" + b"\0\0"
        self.assertEqual(inflate_body(stored).reason, FORMAT)

    def test_fixed_symbols_out_of_range(self):
        for symbol in (286, 287):
            bits = FIXED_FINAL_HEADER + fixed_literal(0x41) + fixed_literal(symbol) + PADDING
            result = inflate_body(pack_bits(bits))
            self.assertEqual((result.reason, result.offset), (FORMAT, 1))
        for symbol in (30, 31):
            bits = FIXED_FINAL_HEADER + fixed_literal(0x41) + fixed_literal(257) + code_bits(symbol, 5) + PADDING
            result = inflate_body(pack_bits(bits))
            self.assertEqual((result.reason, result.offset), (FORMAT, 1))

    def test_bad_distance(self):
        bits = FIXED_FINAL_HEADER + fixed_literal(0x41) + fixed_literal(0x42)
        bits += fixed_literal(257) + code_bits(2, 5) + PADDING
        result = inflate_body(pack_bits(bits))
        self.assertEqual((result.reason, result.offset, bytes(result.data)), (BAD_DISTANCE, 2, b"AB"))

    def test_far_distance(self):
        rng = random.Random(5)
        block = bytes(rng.randrange(256) for _ in range(9000))
        stored = b"\x00" + struct.pack("<HH", len(block), len(block) ^ 0xFFFF) + block
        for distance, reason in ((8192, 0), (8193, FAR_DISTANCE), (9000, FAR_DISTANCE)):
            extra = distance - 8193 if distance > 8192 else distance - 6145
            symbol = 26 if distance > 8192 else 25
            bits = FIXED_FINAL_HEADER + fixed_literal(257) + code_bits(symbol, 5)
            bits += [(extra >> n) & 1 for n in range(symbol // 2 - 1)] + fixed_literal(256)
            result = inflate_body(stored + pack_bits(bits))
            self.assertEqual((result.reason, result.offset), (reason, 9000 if reason else 9003))

    def test_restart_for_every_cut_without_reason(self):
        stream = compress(b"complete body", "raw", 6)
        self.assertEqual(inflate_body(stream, cut=True).reason, RESTART)
        self.assertEqual(inflate_body(stream).reason, 0)
        self.assertEqual(inflate_body(stream[:-1], cut=True).reason, RESTART)


if __name__ == "__main__":
    unittest.main()
