# ============================================================================
# dispatch.py
# Ingress dispatcher over a beat sequence
# ============================================================================

from dataclasses import dataclass, field

from .inflate import NO_ENGINE, inflate_body
from .scan import DISPATCHER_ENGINE, body_events, slow_event

BEAT_BYTES = 16

# engines of the design as built (the top's NUM_ENGINES)
NUM_ENGINES = 2


@dataclass
class Beat:
    flow: int
    data: bytes = b""
    start: bool = False
    end: bool = False
    idle: int = 0
    tag: int = 0


@dataclass
class Body:
    flow: int
    tag: int
    outcome: str = "open"
    received: bytearray = field(default_factory=bytearray)
    inflated: object = None
    events: list = field(default_factory=list)

    @property
    def length(self):
        return len(self.inflated.data) if self.inflated is not None else 0


@dataclass
class StreamResult:
    events: list
    bodies: list
    dropped_beats: int
    no_engine: int


def run_stream(beats, table, num_engines=NUM_ENGINES, revision="A"):
    """Predict the events of a beat sequence with every engine enabled.

    A start is dropped with NO_ENGINE only when every engine holds an open
    body. Otherwise it waits for a draining engine and is served, so the
    outcome depends on the beat order alone. A start for an open flow cuts
    that body first. A cut body is inflated from the bytes it received and
    ends as if its data had ended there, reporting RESTART for missing data.
    """
    open_bodies = {}
    bodies = []
    events = []
    dropped = 0
    no_engine = 0

    def close(body, cut):
        body.inflated = inflate_body(body.received, cut=cut)
        body.events = body_events(body.flow, body.inflated, table, revision)
        body.outcome = "cut" if cut else "ended"
        events.extend(body.events)

    for beat in beats:
        if len(beat.data) > BEAT_BYTES:
            raise ValueError(f"beat of {len(beat.data)} bytes")
        if not beat.start:
            body = open_bodies.get(beat.flow)
            if body is None:
                dropped += 1
                continue
            body.received += beat.data
            if beat.end:
                del open_bodies[beat.flow]
                close(body, cut=False)
            continue

        if beat.flow in open_bodies:
            close(open_bodies.pop(beat.flow), cut=True)

        body = Body(beat.flow, beat.tag)
        bodies.append(body)
        if len(open_bodies) >= num_engines:
            body.outcome = "dropped"
            body.events = [slow_event(beat.flow, NO_ENGINE, 0, DISPATCHER_ENGINE)]
            events.extend(body.events)
            no_engine += 1
            continue
        body.received += beat.data
        if beat.end:
            close(body, cut=False)
        else:
            open_bodies[beat.flow] = body

    return StreamResult(events, bodies, dropped, no_engine)
