# ============================================================================
# automaton.py
# Pattern compiler and automaton table image
# ============================================================================

from collections import deque

NUM_CLASSES = 28
MAX_PATTERN_CLASSES = NUM_CLASSES - 1
MAX_PATTERN_BYTES = 63
MAX_STATES = 256
MAX_MATCH_ID = 0xFFFF

ROW_DEPTH_LSB = 224
ROW_FLAG_BIT = 230
ROW_ID_LSB = 231


class PatternError(ValueError):
    pass


# ----------------------------------------------------------------------------
# Table image
# ----------------------------------------------------------------------------

class Table:
    """Class map and 256 automaton rows, as loaded into every engine."""

    def __init__(self, class_map, rows):
        if len(class_map) != 256 or len(rows) != MAX_STATES:
            raise ValueError("class map and table need 256 entries each")
        for value in class_map:
            if not 0 <= value < NUM_CLASSES:
                raise ValueError(f"class {value} out of range")
        for row in rows:
            if row >> (ROW_ID_LSB + 16):
                raise ValueError("row bits 255:247 must be zero")
        self.class_map = list(class_map)
        self.rows = list(rows)
        self.next = [[(row >> (8 * c)) & 0xFF for c in range(NUM_CLASSES)] for row in rows]
        self.depth = [(row >> ROW_DEPTH_LSB) & 0x3F for row in rows]
        self.flag = [(row >> ROW_FLAG_BIT) & 1 for row in rows]
        self.match_id = [(row >> ROW_ID_LSB) & 0xFFFF for row in rows]

    def step(self, state, value):
        return self.next[state][self.class_map[value]]


def make_row(next_states, depth, flag, match_id):
    row = 0
    for cls, state in enumerate(next_states):
        row |= state << (8 * cls)
    row |= depth << ROW_DEPTH_LSB
    row |= flag << ROW_FLAG_BIT
    row |= match_id << ROW_ID_LSB
    return row


# ----------------------------------------------------------------------------
# Aho-Corasick compiler
# ----------------------------------------------------------------------------

def compile_patterns(patterns):
    """Build the table from (pattern bytes, match ID) pairs.

    Every distinct pattern byte gets its own class, in byte order from 1, and
    every other byte is class 0. States are numbered in breadth-first order,
    so state 0 is the root.
    """
    seen = set()
    for pattern, match_id in patterns:
        pattern = bytes(pattern)
        if not 1 <= len(pattern) <= MAX_PATTERN_BYTES:
            raise PatternError(f"pattern of {len(pattern)} bytes, limit {MAX_PATTERN_BYTES}")
        if not 0 <= match_id <= MAX_MATCH_ID:
            raise PatternError(f"match ID {match_id} does not fit in 16 bits")
        if pattern in seen:
            raise PatternError(f"pattern {pattern!r} given twice")
        seen.add(pattern)

    alphabet = sorted({value for pattern in seen for value in pattern})
    if len(alphabet) > MAX_PATTERN_CLASSES:
        raise PatternError(f"{len(alphabet)} distinct pattern bytes, limit {MAX_PATTERN_CLASSES}")
    class_map = [0] * 256
    for cls, value in enumerate(alphabet, start=1):
        class_map[value] = cls

    # trie in breadth-first order
    ordered = sorted(((bytes(p), i) for p, i in patterns), key=lambda item: (len(item[0]), item[0]))
    strings = {b"": 0}
    for pattern, _ in ordered:
        for end in range(1, len(pattern) + 1):
            strings.setdefault(pattern[:end], None)
    by_depth = sorted(strings, key=lambda s: (len(s), s))
    if len(by_depth) > MAX_STATES:
        raise PatternError(f"{len(by_depth)} states, limit {MAX_STATES}")
    number = {string: index for index, string in enumerate(by_depth)}
    pattern_id = dict(ordered)

    # failure links, outputs and full transitions
    count = len(by_depth)
    next_states = [[0] * NUM_CLASSES for _ in range(count)]
    failure = [0] * count
    output = [None] * count
    queue = deque([b""])
    while queue:
        string = queue.popleft()
        state = number[string]
        if string in pattern_id:
            output[state] = (len(string), pattern_id[string])
        elif string:
            output[state] = output[failure[state]]
        for cls, value in enumerate(alphabet, start=1):
            child = string + bytes([value])
            if child in number:
                child_state = number[child]
                failure[child_state] = next_states[failure[state]][cls] if string else 0
                next_states[state][cls] = child_state
                queue.append(child)
            else:
                next_states[state][cls] = next_states[failure[state]][cls] if string else 0

    rows = [0] * MAX_STATES
    for string, state in number.items():
        flag = output[state] is not None
        match_id = output[state][1] if flag else 0
        rows[state] = make_row(next_states[state], len(string), int(flag), match_id)
    return Table(class_map, rows)


# ----------------------------------------------------------------------------
# Memory images
# ----------------------------------------------------------------------------

def classmap_lines(table):
    return [f"{value:02x}" for value in table.class_map]


def table_lines(table):
    return [f"{row:064x}" for row in table.rows]
