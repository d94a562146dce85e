# ============================================================================
# inflate.py
# DEFLATE decoder with per-byte copy tracking
# ============================================================================

from array import array

FAR_DISTANCE = 1
BAD_DISTANCE = 2
FORMAT = 3
TRUNCATED = 4
TRAILING = 5
RESTART = 6
NO_ENGINE = 7

REASON_NAMES = {
    FAR_DISTANCE: "FAR_DISTANCE",
    BAD_DISTANCE: "BAD_DISTANCE",
    FORMAT: "FORMAT",
    TRUNCATED: "TRUNCATED",
    TRAILING: "TRAILING",
    RESTART: "RESTART",
    NO_ENGINE: "NO_ENGINE",
}

WINDOW_BYTES = 8192
MAX_CODE_BITS = 15
TRAILER_BYTES = {"raw": 0, "zlib": 4, "gzip": 8}

# An error found this close to the end of the received bits could be reported
# as TRUNCATED by a decoder that checks in another order, so the generator
# keeps its error cases away from the end.
ERROR_MARGIN_BITS = 16

LITERAL = -1

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DISTANCE_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
                 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
                 8193, 12289, 16385, 24577]
DISTANCE_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                  7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2,
                     14, 1, 15]

FIXED_LITERAL_LENGTHS = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DISTANCE_LENGTHS = [5] * 32


# ----------------------------------------------------------------------------
# Result of one body
# ----------------------------------------------------------------------------

class Inflated:
    """Inflated bytes of one body, the source of each byte and the outcome.

    source[i] is LITERAL for a literal or stored byte, else the index of the
    copy (length/distance pair) that wrote byte i, counted from 0 in the body.
    reason is 0 when the body ended cleanly, else the SLOW_PATH reason, and
    then offset is the number of bytes inflated before it.
    """

    def __init__(self):
        self.framing = "raw"
        self.data = bytearray()
        self.source = array("i")
        self.tokens = []
        self.copies = 0
        self.reason = 0
        self.offset = 0
        self.notes = set()


class _OutOfData(Exception):
    pass


class _Stop(Exception):
    def __init__(self, reason):
        super().__init__(REASON_NAMES[reason])
        self.reason = reason


# ----------------------------------------------------------------------------
# Bit reader, least significant bit first
# ----------------------------------------------------------------------------

class _BitReader:
    def __init__(self, data):
        self.data = data
        self.position = 0
        self.limit = len(data) * 8

    def bit(self):
        if self.position >= self.limit:
            raise _OutOfData()
        value = (self.data[self.position >> 3] >> (self.position & 7)) & 1
        self.position += 1
        return value

    def bits(self, count):
        value = 0
        for shift in range(count):
            value |= self.bit() << shift
        return value

    def align(self):
        self.position = (self.position + 7) & ~7

    def remaining(self):
        return self.limit - self.position


# ----------------------------------------------------------------------------
# Canonical Huffman codes
# ----------------------------------------------------------------------------

class HuffmanCode:
    def __init__(self, lengths):
        self.count = [0] * (MAX_CODE_BITS + 1)
        for length in lengths:
            self.count[length] += 1
        self.count[0] = 0

        left = 1
        for length in range(1, MAX_CODE_BITS + 1):
            left = (left << 1) - self.count[length]
            if left < 0:
                break
        self.oversubscribed = left < 0
        self.incomplete = left > 0
        self.longest = max((n for n in range(1, MAX_CODE_BITS + 1) if self.count[n]), default=0)

        order = sorted((length, symbol) for symbol, length in enumerate(lengths) if length)
        self.symbols = [symbol for _, symbol in order]


def _decode(reader, code, notes):
    value = 0
    first = 0
    index = 0
    for length in range(1, MAX_CODE_BITS + 1):
        try:
            value |= reader.bit()
        except _OutOfData:
            # The code point was already unused within the longest code, so
            # a decoder that stops there would say FORMAT, not TRUNCATED.
            if length > code.longest:
                notes.add("unused_code_at_end")
            raise
        count = code.count[length]
        if value - first < count:
            return code.symbols[index + value - first]
        index += count
        first = (first + count) << 1
        value <<= 1
    raise _Stop(FORMAT)


# ----------------------------------------------------------------------------
# Framing
# ----------------------------------------------------------------------------

def detect_framing(body):
    if len(body) < 2:
        return "raw"
    if body[0] == 0x1F and body[1] == 0x8B:
        return "gzip"
    if (body[0] & 0x0F) == 8 and (body[0] >> 4) <= 7 and (body[0] * 256 + body[1]) % 31 == 0:
        return "zlib"
    return "raw"


def _skip_bytes(reader, count):
    for _ in range(count):
        reader.bits(8)


def _skip_string(reader):
    while reader.bits(8) != 0:
        pass


def _read_header(reader, framing):
    if framing == "gzip":
        _skip_bytes(reader, 2)
        if reader.bits(8) != 8:
            raise _Stop(FORMAT)
        flags = reader.bits(8)
        _skip_bytes(reader, 6)
        if flags & 0x04:
            _skip_bytes(reader, reader.bits(16))
        if flags & 0x08:
            _skip_string(reader)
        if flags & 0x10:
            _skip_string(reader)
        if flags & 0x02:
            _skip_bytes(reader, 2)
    elif framing == "zlib":
        reader.bits(8)
        if reader.bits(8) & 0x20:
            raise _Stop(FORMAT)


# ----------------------------------------------------------------------------
# Blocks
# ----------------------------------------------------------------------------

def _stored_block(reader, result):
    reader.align()
    length = reader.bits(16)
    inverse = reader.bits(16)
    if length != inverse ^ 0xFFFF:
        raise _Stop(FORMAT)
    for _ in range(length):
        value = reader.bits(8)
        result.data.append(value)
        result.source.append(LITERAL)
        result.tokens.append(value)


def _dynamic_codes(reader, notes):
    literal_count = reader.bits(5) + 257
    distance_count = reader.bits(5) + 1
    code_length_count = reader.bits(4) + 4
    if literal_count > 286 or distance_count > 30:
        notes.add("header_count_above_rfc")

    code_lengths = [0] * 19
    for index in range(code_length_count):
        code_lengths[CODE_LENGTH_ORDER[index]] = reader.bits(3)
    length_code = HuffmanCode(code_lengths)
    if length_code.oversubscribed:
        raise _Stop(FORMAT)

    total = literal_count + distance_count
    lengths = []
    while len(lengths) < total:
        symbol = _decode(reader, length_code, notes)
        if symbol < 16:
            lengths.append(symbol)
            continue
        if symbol == 16:
            if not lengths:
                raise _Stop(FORMAT)
            value = lengths[-1]
            repeat = 3 + reader.bits(2)
        elif symbol == 17:
            value = 0
            repeat = 3 + reader.bits(3)
        else:
            value = 0
            repeat = 11 + reader.bits(7)
        if len(lengths) + repeat > total:
            raise _Stop(FORMAT)
        lengths.extend([value] * repeat)

    literal_lengths = lengths[:literal_count]
    if literal_lengths[256] == 0:
        raise _Stop(FORMAT)
    literal_code = HuffmanCode(literal_lengths)
    distance_code = HuffmanCode(lengths[literal_count:])
    if literal_code.oversubscribed or distance_code.oversubscribed:
        raise _Stop(FORMAT)
    return literal_code, distance_code


def _huffman_block(reader, result, literal_code, distance_code):
    data = result.data
    source = result.source
    tokens = result.tokens
    notes = result.notes
    while True:
        symbol = _decode(reader, literal_code, notes)
        if symbol < 256:
            data.append(symbol)
            source.append(LITERAL)
            tokens.append(symbol)
            continue
        if symbol == 256:
            return
        if symbol > 285:
            raise _Stop(FORMAT)

        index = symbol - 257
        length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
        symbol = _decode(reader, distance_code, notes)
        if symbol > 29:
            raise _Stop(FORMAT)
        distance = DISTANCE_BASE[symbol] + reader.bits(DISTANCE_EXTRA[symbol])

        produced = len(data)
        if distance > WINDOW_BYTES:
            if distance > produced:
                notes.add("far_and_bad")
            raise _Stop(FAR_DISTANCE)
        if distance > produced:
            raise _Stop(BAD_DISTANCE)

        copy_index = result.copies
        result.copies += 1
        tokens.append((length, distance))
        for _ in range(length):
            data.append(data[-distance])
            source.append(copy_index)


FIXED_LITERAL_CODE = HuffmanCode(FIXED_LITERAL_LENGTHS)
FIXED_DISTANCE_CODE = HuffmanCode(FIXED_DISTANCE_LENGTHS)


# ----------------------------------------------------------------------------
# Body
# ----------------------------------------------------------------------------

def inflate_body(body, cut=False):
    """Inflate one body as the engine does.

    cut is set for a body that a restart ended. Such a body reports RESTART
    unless it already stopped with a reason of its own, even when its stream
    had ended cleanly.
    """
    body = bytes(body)
    result = Inflated()
    result.framing = detect_framing(body)
    reader = _BitReader(body)
    try:
        _read_header(reader, result.framing)
        final = 0
        while not final:
            final = reader.bit()
            kind = reader.bits(2)
            if kind == 0:
                _stored_block(reader, result)
            elif kind == 1:
                _huffman_block(reader, result, FIXED_LITERAL_CODE, FIXED_DISTANCE_CODE)
            elif kind == 2:
                literal_code, distance_code = _dynamic_codes(reader, result.notes)
                _huffman_block(reader, result, literal_code, distance_code)
            else:
                raise _Stop(FORMAT)
        reader.align()
        if reader.remaining() > TRAILER_BYTES[result.framing] * 8:
            result.reason = TRAILING
    except _OutOfData:
        result.reason = RESTART if cut else TRUNCATED
    except _Stop as stop:
        result.reason = stop.reason
        if reader.remaining() < ERROR_MARGIN_BITS:
            result.notes.add("error_at_end")
    if cut and result.reason == 0:
        result.reason = RESTART
    result.offset = len(result.data)
    return result


def expand(tokens):
    """Bytes and sources of a token list (byte values and (length, distance) pairs)."""
    data = bytearray()
    source = array("i")
    copy_index = 0
    for token in tokens:
        if isinstance(token, int):
            data.append(token)
            source.append(LITERAL)
            continue
        length, distance = token
        if not 1 <= distance <= len(data):
            raise ValueError(f"copy distance {distance} with {len(data)} bytes")
        for _ in range(length):
            data.append(data[-distance])
            source.append(copy_index)
        copy_index += 1
    return data, source
