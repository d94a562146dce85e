# ============================================================================
# deflate_writer.py
# DEFLATE encoder for exact stream shapes
# ============================================================================

import heapq
import struct
import zlib
from dataclasses import dataclass, field

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0] * 8 + [1] * 4 + [2] * 4 + [3] * 4 + [4] * 4 + [5] * 4 + [0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0] + [n // 2 for n in range(2, 28)]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
                     14, 1, 15]
END_OF_BLOCK = 256


# ----------------------------------------------------------------------------
# Bit writer, least significant bit first
# ----------------------------------------------------------------------------

class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.accumulator = 0
        self.count = 0

    def bits(self, value, count):
        if value >> count:
            raise ValueError(f"{value} does not fit in {count} bits")
        self.accumulator |= value << self.count
        self.count += count
        while self.count >= 8:
            self.out.append(self.accumulator & 0xFF)
            self.accumulator >>= 8
            self.count -= 8

    def code(self, code, length):
        reversed_code = int(f"{code:0{length}b}"[::-1], 2) if length else 0
        self.bits(reversed_code, length)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def getvalue(self):
        tail = bytes([self.accumulator]) if self.count else b""
        return bytes(self.out) + tail


# ----------------------------------------------------------------------------
# Symbols and codes
# ----------------------------------------------------------------------------

def length_symbol(length):
    if not 3 <= length <= 258:
        raise ValueError(f"copy length {length}")
    if length == 258:
        return 285, 0, 0
    for index in range(27, -1, -1):
        if LENGTH_BASE[index] <= length:
            return 257 + index, LENGTH_EXTRA[index], length - LENGTH_BASE[index]


def distance_symbol(distance):
    if not 1 <= distance <= 32768:
        raise ValueError(f"copy distance {distance}")
    for index in range(29, -1, -1):
        if DISTANCE_BASE[index] <= distance:
            return index, DISTANCE_EXTRA[index], distance - DISTANCE_BASE[index]


def huffman_lengths(frequencies, limit=15):
    """Code lengths for the given symbol counts, no longer than limit."""
    frequencies = list(frequencies)
    used = [symbol for symbol, count in enumerate(frequencies) if count]
    lengths = [0] * len(frequencies)
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    while True:
        heap = [(frequencies[symbol], symbol, [symbol]) for symbol in used]
        heapq.heapify(heap)
        depth = {symbol: 0 for symbol in used}
        order = len(frequencies)
        while len(heap) > 1:
            weight_a, _, group_a = heapq.heappop(heap)
            weight_b, _, group_b = heapq.heappop(heap)
            for symbol in group_a + group_b:
                depth[symbol] += 1
            heapq.heappush(heap, (weight_a + weight_b, order, group_a + group_b))
            order += 1
        if max(depth.values()) <= limit:
            for symbol, length in depth.items():
                lengths[symbol] = length
            return lengths
        frequencies = [(count + 1) // 2 if count else 0 for count in frequencies]


def canonical_codes(lengths):
    count = [0] * 16
    for length in lengths:
        count[length] += 1
    count[0] = 0
    next_code = [0] * 16
    code = 0
    for length in range(1, 16):
        code = (code + count[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def code_length_symbols(lengths):
    """Run-length coding of code lengths as (symbol, extra value) pairs."""
    symbols = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        index += run
        if value == 0:
            while run >= 11:
                step = min(run, 138)
                symbols.append((18, step - 11))
                run -= step
            if run >= 3:
                symbols.append((17, run - 3))
                run = 0
            symbols.extend([(0, 0)] * run)
            continue
        symbols.append((value, 0))
        run -= 1
        while run >= 3:
            step = min(run, 6)
            symbols.append((16, step - 3))
            run -= step
        symbols.extend([(value, 0)] * run)
    return symbols


CODE_LENGTH_EXTRA = {16: 2, 17: 3, 18: 7}
FIXED_LITERAL_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE_LENGTHS = [5] * 32


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

@dataclass
class Block:
    """One block. Tokens are byte values, (length, distance) pairs and raw
    entries: ("literal_symbol", n), ("distance_symbol", n) and
    ("bits", value, count). Header fields can be overridden to make errors."""

    kind: str
    tokens: list = field(default_factory=list)
    final: bool = False
    literal_lengths: list = None
    distance_lengths: list = None
    code_length_lengths: list = None
    code_length_sequence: list = None
    literal_count: int = None
    distance_count: int = None
    code_length_count: int = None
    end_of_block: bool = True
    stored_inverse: int = None
    block_type: int = None


def _token_frequencies(tokens):
    literal = [0] * 286
    distance = [0] * 30
    literal[END_OF_BLOCK] = 1
    for token in tokens:
        if isinstance(token, int):
            literal[token] += 1
        elif isinstance(token[0], int):
            literal[length_symbol(token[0])[0]] += 1
            distance[distance_symbol(token[1])[0]] += 1
    return literal, distance


def _trim(lengths, minimum):
    end = len(lengths)
    while end > minimum and lengths[end - 1] == 0:
        end -= 1
    return lengths[:end]


def _write_dynamic_header(writer, block, literal_lengths, distance_lengths):
    sequence = block.code_length_sequence
    if sequence is None:
        sequence = code_length_symbols(literal_lengths + distance_lengths)
    cl_lengths = block.code_length_lengths
    if cl_lengths is None:
        frequencies = [0] * 19
        for symbol, _ in sequence:
            frequencies[symbol] += 1
        cl_lengths = huffman_lengths(frequencies, 7)
    cl_count = block.code_length_count
    if cl_count is None:
        cl_count = 19
        while cl_count > 4 and cl_lengths[CODE_LENGTH_ORDER[cl_count - 1]] == 0:
            cl_count -= 1
    literal_count = block.literal_count or len(literal_lengths)
    distance_count = block.distance_count or len(distance_lengths)

    writer.bits(literal_count - 257, 5)
    writer.bits(distance_count - 1, 5)
    writer.bits(cl_count - 4, 4)
    for index in range(cl_count):
        writer.bits(cl_lengths[CODE_LENGTH_ORDER[index]], 3)
    cl_codes = canonical_codes(cl_lengths)
    for symbol, extra in sequence:
        if symbol == "bits":
            writer.bits(*extra)
            continue
        writer.code(cl_codes[symbol], cl_lengths[symbol])
        if symbol in CODE_LENGTH_EXTRA:
            writer.bits(extra, CODE_LENGTH_EXTRA[symbol])


def _write_tokens(writer, tokens, literal_lengths, distance_lengths):
    literal_codes = canonical_codes(literal_lengths)
    distance_codes = canonical_codes(distance_lengths)

    def literal(symbol):
        if not literal_lengths[symbol]:
            raise ValueError(f"literal/length symbol {symbol} has no code")
        writer.code(literal_codes[symbol], literal_lengths[symbol])

    def distance(symbol):
        if not distance_lengths[symbol]:
            raise ValueError(f"distance symbol {symbol} has no code")
        writer.code(distance_codes[symbol], distance_lengths[symbol])

    for token in tokens:
        if isinstance(token, int):
            literal(token)
        elif token[0] == "literal_symbol":
            literal(token[1])
        elif token[0] == "distance_symbol":
            distance(token[1])
        elif token[0] == "bits":
            writer.bits(token[1], token[2])
        else:
            symbol, extra_bits, extra = length_symbol(token[0])
            literal(symbol)
            writer.bits(extra, extra_bits)
            symbol, extra_bits, extra = distance_symbol(token[1])
            distance(symbol)
            writer.bits(extra, extra_bits)


def write_block(writer, block):
    block_types = {"stored": 0, "fixed": 1, "dynamic": 2, "reserved": 3}
    block_type = block.block_type if block.block_type is not None else block_types[block.kind]
    writer.bits(int(block.final), 1)
    writer.bits(block_type, 2)

    if block.kind == "stored":
        data = bytes(block.tokens)
        writer.align()
        inverse = block.stored_inverse if block.stored_inverse is not None else len(data) ^ 0xFFFF
        writer.bits(len(data), 16)
        writer.bits(inverse, 16)
        for value in data:
            writer.bits(value, 8)
        return
    if block.kind == "reserved":
        writer.bits(0, 29)
        return

    if block.kind == "fixed":
        literal_lengths = FIXED_LITERAL_LENGTHS
        distance_lengths = FIXED_DISTANCE_LENGTHS
    else:
        literal_frequencies, distance_frequencies = _token_frequencies(block.tokens)
        literal_lengths = block.literal_lengths
        if literal_lengths is None:
            literal_lengths = _trim(huffman_lengths(literal_frequencies), 257)
        distance_lengths = block.distance_lengths
        if distance_lengths is None:
            if any(distance_frequencies):
                distance_lengths = _trim(huffman_lengths(distance_frequencies), 1)
            else:
                distance_lengths = [1]
        _write_dynamic_header(writer, block, list(literal_lengths), list(distance_lengths))

    tokens = list(block.tokens)
    if block.end_of_block:
        tokens.append(("literal_symbol", END_OF_BLOCK))
    _write_tokens(writer, tokens, list(literal_lengths) + [0] * 32, list(distance_lengths) + [0] * 32)


def deflate(blocks):
    writer = BitWriter()
    for block in blocks:
        write_block(writer, block)
    return writer.getvalue()


def token_bytes(tokens):
    """Plain bytes of a token list."""
    data = bytearray()
    for token in tokens:
        if isinstance(token, int):
            data.append(token)
            continue
        length, distance = token
        for _ in range(length):
            data.append(data[-distance])
    return bytes(data)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def zlib_frame(raw, plain, window_bits=13, level=2, dictionary=False, trailer=True):
    cmf = ((window_bits - 8) << 4) | 8
    flags = (level << 6) | (0x20 if dictionary else 0)
    flags |= 31 - (cmf * 256 + flags) % 31 if (cmf * 256 + flags) % 31 else 0
    head = bytes([cmf, flags])
    tail = struct.pack(">I", zlib.adler32(plain)) if trailer else b""
    return head + raw + tail


def gzip_frame(raw, plain, name=None, comment=None, extra=None, header_crc=False, method=8, mtime=0):
    flags = 0
    flags |= 0x02 if header_crc else 0
    flags |= 0x04 if extra is not None else 0
    flags |= 0x08 if name is not None else 0
    flags |= 0x10 if comment is not None else 0
    head = bytearray([0x1F, 0x8B, method, flags]) + struct.pack("<I", mtime) + bytes([0, 3])
    if extra is not None:
        head += struct.pack("<H", len(extra)) + extra
    if name is not None:
        head += name + b"\0"
    if comment is not None:
        head += comment + b"\0"
    if header_crc:
        head += struct.pack("<H", zlib.crc32(bytes(head)) & 0xFFFF)
    tail = struct.pack("<II", zlib.crc32(plain), len(plain) & 0xFFFFFFFF)
    return bytes(head) + raw + tail
