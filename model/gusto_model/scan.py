# ============================================================================
# scan.py
# Full scan, match rules and event words
# ============================================================================

from .inflate import LITERAL

MATCH = 1
SLOW_PATH = 2
BODY_END = 3

DISPATCHER_ENGINE = 3
OFFSET_MASK = (1 << 26) - 1
COUNT_LIMIT = 0xFFFF


# ----------------------------------------------------------------------------
# Matching
# ----------------------------------------------------------------------------

def full_scan(data, table):
    """State after every byte, starting from the root."""
    states = []
    state = 0
    next_states = table.next
    class_map = table.class_map
    for value in data:
        state = next_states[state][class_map[value]]
        states.append(state)
    return states


def inside_one_copy(source, end, depth):
    copy_index = source[end]
    return copy_index != LITERAL and source[end - depth + 1] == copy_index


def matches(data, source, table, revision="A"):
    """(offset, match ID) of every reported match, in offset order.

    Revision A leaves out a flagged byte whose state string came wholly from
    one copy. A copy writes consecutive bytes, so checking the string's first
    and last byte is enough.
    """
    found = []
    for offset, state in enumerate(full_scan(data, table)):
        if not table.flag[state]:
            continue
        if revision == "A" and inside_one_copy(source, offset, table.depth[state]):
            continue
        found.append((offset, table.match_id[state]))
    return found


# ----------------------------------------------------------------------------
# Event words
# ----------------------------------------------------------------------------

def event_word(kind, flow, field, value, engine=0):
    return (kind << 60) | (engine << 58) | ((flow & 0xFFFF) << 42) | ((field & 0xFFFF) << 26) | (value & OFFSET_MASK)


def match_event(flow, offset, match_id):
    return event_word(MATCH, flow, match_id, offset)


def slow_event(flow, reason, offset, engine=0):
    return event_word(SLOW_PATH, flow, reason << 12, offset, engine)


def body_end_event(flow, match_count, length):
    return event_word(BODY_END, flow, min(match_count, COUNT_LIMIT), length)


def body_events(flow, inflated, table, revision="A"):
    """Events of one body that an engine accepted, in the order they leave."""
    found = matches(inflated.data, inflated.source, table, revision)
    events = [match_event(flow, offset, match_id) for offset, match_id in found]
    if inflated.reason:
        events.append(slow_event(flow, inflated.reason, inflated.offset))
    events.append(body_end_event(flow, len(found), len(inflated.data)))
    return events


def describe(word):
    kind = word >> 60
    engine = (word >> 58) & 3
    flow = (word >> 42) & 0xFFFF
    field = (word >> 26) & 0xFFFF
    value = word & OFFSET_MASK
    if kind == MATCH:
        return f"MATCH engine {engine} flow {flow:04x} id {field:04x} offset {value}"
    if kind == SLOW_PATH:
        return f"SLOW_PATH engine {engine} flow {flow:04x} reason {field >> 12} offset {value}"
    if kind == BODY_END:
        return f"BODY_END engine {engine} flow {flow:04x} matches {field} bytes {value}"
    return f"unknown {word:016x}"
