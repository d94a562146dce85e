# ============================================================================
# __init__.py
# Reference model of the scanner slice
# ============================================================================

from .automaton import PatternError, Table, classmap_lines, compile_patterns, table_lines
from .counts import Counts, engine_counts
from .dispatch import Beat, Body, StreamResult, run_stream
from .inflate import (
    BAD_DISTANCE,
    FAR_DISTANCE,
    FORMAT,
    LITERAL,
    NO_ENGINE,
    REASON_NAMES,
    RESTART,
    TRAILING,
    TRUNCATED,
    Inflated,
    detect_framing,
    expand,
    inflate_body,
)
from .scan import BODY_END, MATCH, SLOW_PATH, body_events, describe, event_word, full_scan, matches
