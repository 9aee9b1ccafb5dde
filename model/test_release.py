# ----------------------------------------------------------------------------
# test_release.py : release schedule across RELEASE_DELAY writes
# ----------------------------------------------------------------------------

from ctt_model import config
from ctt_model.release import first_release_after, release_schedule

V = 1000
CYCLES = config.CROSSING_CYCLES


def released(events):
    return [(event.edge, event.crossing) for event in events if event.released]


def test_steady_state():
    events = release_schedule(V, 74, [], V + 74 + CYCLES * 9)
    assert released(events) == [(V + 74 + CYCLES * x, x) for x in range(10)]
    assert all(event.released for event in events)


def test_current_value_changes_nothing():
    end = V + 74 + CYCLES * 20
    assert release_schedule(V, 74, [(V + 74 + CYCLES * 4 + 22, 74)], end) == \
        release_schedule(V, 74, [], end)


def test_increase_rejoins_at_next_crossing():
    flush = V + 55 + CYCLES * 4 + 22
    events = release_schedule(V, 55, [(flush, 74)], V + 74 + CYCLES * 12)
    first = first_release_after(events, flush)
    assert (first.edge, first.crossing) == (V + 74 + CYCLES * 5, 5)
    assert [event.crossing for event in events] == list(range(13))
    assert all(event.released for event in events)


def test_decrease_skips_three_crossings_after_the_flush():
    # The review's case of DR-18: T = 20.0, D from 74 to 55
    flush = V + 74 + CYCLES * 4 + 22
    events = release_schedule(V, 74, [(flush, 55)], V + 55 + CYCLES * 14)
    after = [event for event in events if event.edge > flush]
    assert [event.released for event in after[:4]] == [False, False, False, True]
    first = first_release_after(events, flush)
    assert first.crossing == after[3].crossing
    assert first.edge - flush >= 3 * CYCLES
    assert first.delay == 55
    last_old = max(event.edge for event in events if event.released and event.edge <= flush)
    assert last_old == V + 74 + CYCLES * 4


def test_largest_decrease_and_late_flush():
    for old, new in ((74, 26), (55, 54), (511, 32)):
        for phase in range(CYCLES):
            flush = V + old + CYCLES * 8 + phase
            events = release_schedule(V, old, [(flush, new)], V + old + CYCLES * 20)
            first = first_release_after(events, flush)
            assert first.delay == new
            assert 3 * CYCLES < first.edge - flush <= 4 * CYCLES
            edges = [event.edge for event in events if event.released]
            assert all(b - a >= CYCLES for a, b in zip(edges, edges[1:]))


def test_two_writes_keep_the_skip():
    first_flush = V + 74 + CYCLES * 4 + 22
    events = release_schedule(V, 74, [(first_flush, 40), (first_flush + 5, 60)],
                              V + 60 + CYCLES * 16)
    first = first_release_after(events, first_flush)
    assert first.delay == 60
    skipped = [event for event in events if first_flush < event.edge < first.edge]
    assert len(skipped) == 3 and not any(event.released for event in skipped)


def test_write_before_the_first_release():
    # The gap is also open at edges V to V + 2
    events = release_schedule(V, 74, [(V + 2, 40)], V + 40 + CYCLES * 6)
    assert released(events)[0] == (V + 40, 0)
    assert all(event.released for event in events)
