# ============================================================================
# test_dispatch.py
# Dispatcher outcomes for interleaved beat sequences
# ============================================================================

import struct
import unittest

from gusto_model import (BODY_END, FORMAT, MATCH, NO_ENGINE, RESTART, SLOW_PATH, TRAILING, TRUNCATED, Beat,
                         compile_patterns, run_stream)

TABLE = compile_patterns([(b"evil", 0x00E1)])


def stored(data):
    return b"\x01" + struct.pack("<HH", len(data), len(data) ^ 0xFFFF) + data


def beats_of(flow, body, size=16):
    chunks = [body[n:n + size] for n in range(0, len(body), size)] or [b""]
    beats = [Beat(flow, chunk) for chunk in chunks]
    beats[0].start = True
    beats[-1].end = True
    return beats


def interleave(*streams):
    out = []
    for index in range(max(map(len, streams))):
        out.extend(stream[index] for stream in streams if index < len(stream))
    return out


def fields(word):
    return word >> 60, (word >> 58) & 3, (word >> 42) & 0xFFFF, (word >> 26) & 0xFFFF, word & 0x3FFFFFF


def per_flow(events):
    flows = {}
    for word in events:
        kind, engine, flow, field, value = fields(word)
        flows.setdefault(flow, []).append((kind, engine, field, value))
    return flows


class Dispatch(unittest.TestCase):
    def test_three_interleaved_then_start_waits(self):
        bodies = [beats_of(flow, stored(b"x" * 40 + b"evil")) for flow in (1, 2, 3)]
        stream = interleave(*bodies) + beats_of(4, stored(b"evil"))
        result = run_stream(stream, TABLE, num_engines=3)
        self.assertEqual(result.no_engine, 0)
        flows = per_flow(result.events)
        for flow in (1, 2, 3):
            self.assertEqual(flows[flow], [(MATCH, 0, 0x00E1, 43), (BODY_END, 0, 1, 44)])
        self.assertEqual(flows[4], [(MATCH, 0, 0x00E1, 3), (BODY_END, 0, 1, 4)])

    def test_fourth_and_fifth_open_body_dropped(self):
        bodies = [beats_of(flow, stored(b"y" * 60)) for flow in (1, 2, 3, 4, 5)]
        result = run_stream(interleave(*bodies), TABLE, num_engines=3)
        self.assertEqual(result.no_engine, 2)
        flows = per_flow(result.events)
        for flow in (4, 5):
            self.assertEqual(flows[flow], [(SLOW_PATH, 3, NO_ENGINE << 12, 0)])
        self.assertEqual(result.dropped_beats, 2 * (len(bodies[3]) - 1))
        self.assertEqual([body.outcome for body in result.bodies], ["ended"] * 3 + ["dropped"] * 2)

    def test_single_beat_start_dropped_when_three_open(self):
        bodies = [beats_of(flow, stored(b"y" * 40)) for flow in (1, 2, 3)]
        stream = [beat for body in bodies for beat in body[:1]]
        stream += beats_of(9, stored(b"evil"))
        stream += [beat for body in bodies for beat in body[1:]]
        flows = per_flow(run_stream(stream, TABLE, num_engines=3).events)
        self.assertEqual(flows[9], [(SLOW_PATH, 3, NO_ENGINE << 12, 0)])

    def test_restart_cuts_the_open_body(self):
        first = beats_of(7, stored(b"abcevil" + b"z" * 50))
        second = beats_of(7, stored(b"evil"))
        stream = first[:2] + second + first[2:]
        result = run_stream(stream, TABLE, num_engines=3)
        flows = per_flow(result.events)
        self.assertEqual(flows[7], [
            (MATCH, 0, 0x00E1, 6),
            (SLOW_PATH, 0, RESTART << 12, 27),
            (BODY_END, 0, 1, 27),
            (MATCH, 0, 0x00E1, 3),
            (BODY_END, 0, 1, 4),
        ])
        self.assertEqual(result.dropped_beats, len(first) - 2)
        self.assertEqual(result.no_engine, 0)

    def test_restarts_leak_no_engine(self):
        stream = []
        for round_index in range(4):
            stream += beats_of(1, stored(b"q" * 30))[:1]
        stream += beats_of(1, stored(b"evil"))
        stream += interleave(*[beats_of(flow, stored(b"evil")) for flow in (2, 3, 4)])
        result = run_stream(stream, TABLE, num_engines=3)
        self.assertEqual(result.no_engine, 0)
        reasons = [fields(word)[3] >> 12 for word in result.events if fields(word)[0] == SLOW_PATH]
        self.assertEqual(reasons, [RESTART] * 4)

    def test_cut_after_complete_stream_or_error(self):
        complete = beats_of(5, stored(b"done"))
        trailing = beats_of(6, stored(b"more") + b"\0" * 40)
        broken = beats_of(7, b"\x01\x05\x00\x00\x00" + b"\0" * 30)
        for beats in (complete, trailing, broken):
            beats[-1].end = False
        stream = complete + trailing + broken
        stream += interleave(*[beats_of(flow, stored(b"a")) for flow in (5, 6, 7)])
        flows = per_flow(run_stream(stream, TABLE, num_engines=3).events)
        self.assertEqual(flows[5][:2], [(SLOW_PATH, 0, RESTART << 12, 4), (BODY_END, 0, 0, 4)])
        self.assertEqual(flows[6][:2], [(SLOW_PATH, 0, TRAILING << 12, 4), (BODY_END, 0, 0, 4)])
        self.assertEqual(flows[7][:2], [(SLOW_PATH, 0, FORMAT << 12, 0), (BODY_END, 0, 0, 0)])

    def test_successive_bodies_and_unknown_flows(self):
        stream = [Beat(0x55, b"stray")]
        stream += beats_of(8, stored(b"evil"))
        stream += beats_of(8, stored(b"evil" * 2))
        stream += [Beat(8, b"late", end=True), Beat(0xFFFF, b"")]
        stream += beats_of(8, stored(b"ev"), size=2)
        result = run_stream(stream, TABLE, num_engines=3)
        self.assertEqual(result.dropped_beats, 3)
        self.assertEqual(per_flow(result.events)[8], [
            (MATCH, 0, 0x00E1, 3), (BODY_END, 0, 1, 4),
            (MATCH, 0, 0x00E1, 3), (MATCH, 0, 0x00E1, 7), (BODY_END, 0, 2, 8),
            (BODY_END, 0, 0, 2),
        ])

    def test_empty_beats_and_empty_body(self):
        body = stored(b"evil")
        stream = [Beat(3, b"", start=True), Beat(3, body[:3]), Beat(3, b""), Beat(3, body[3:]),
                  Beat(3, b"", end=True), Beat(4, b"", start=True, end=True)]
        flows = per_flow(run_stream(stream, TABLE, num_engines=3).events)
        self.assertEqual(flows[3], [(MATCH, 0, 0x00E1, 3), (BODY_END, 0, 1, 4)])
        self.assertEqual(flows[4], [(SLOW_PATH, 0, TRUNCATED << 12, 0), (BODY_END, 0, 0, 0)])


if __name__ == "__main__":
    unittest.main()
