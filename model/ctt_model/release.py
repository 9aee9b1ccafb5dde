# ----------------------------------------------------------------------------
# release.py : release schedule across RELEASE_DELAY writes
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config

CrossingEdge = namedtuple("CrossingEdge", "edge crossing released delay")

# Crossings not released after a shorter delay, counted from the flush
SKIPPED_AFTER_DECREASE = 3


def release_schedule(v_edge, delay, writes, end):
    """Crossing edges up to edge end, released or not.

    v_edge is V, delay the value in force at V, and writes a list of
    (flush_edge, new_delay) in edge order, where flush_edge is the edge F at
    which the lanes sample the flush. Edges are those of the lanes' port
    registers, so a released crossing X has aln_start at edge V + 28X + D.
    A write of the value in force is no write and is left out, and a write
    before the first release only sets the delay of that release.
    """
    events = []
    last_release = None
    last_crossing = -1
    skip = 0
    pending = sorted(writes)

    def edge_of(crossing, value):
        return v_edge + config.CROSSING_CYCLES * crossing + value

    crossing = 0
    while True:
        edge = edge_of(crossing, delay)

        # Writes that take effect before this crossing's edge
        if pending and pending[0][0] < edge:
            flush, new_delay = pending.pop(0)
            if new_delay == delay:
                continue
            if new_delay < delay and last_release is not None:
                # The counter jumps to the new delay's position at the flush
                crossing = last_crossing + 1
                while edge_of(crossing, new_delay) <= flush:
                    crossing += 1
                skip = SKIPPED_AFTER_DECREASE
            delay = new_delay
            continue

        if edge > end:
            return events

        released = skip == 0 and (last_release is None
                                  or edge - last_release >= config.CROSSING_CYCLES)
        if skip:
            skip -= 1
        if released:
            last_release = edge
        events.append(CrossingEdge(edge, crossing % config.ORBIT, released, delay))
        last_crossing = crossing
        crossing += 1


def first_release_after(events, flush):
    """The first crossing released after the flush edge."""
    for event in events:
        if event.edge > flush and event.released:
            return event
    return None
