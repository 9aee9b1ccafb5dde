#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_eco_cases.py : top cases of the release 1.1 testbench runs
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases as gc                                   # noqa: E402
import ctt_model as cm                                   # noqa: E402
from ctt_model import config                             # noqa: E402
from ctt_model.link import LinkFrame                     # noqa: E402

CASES = ROOT / "tests" / "eco" / "cases"

# Lane whose link is earliest in the replaced-word cases, as in deskew_max
EARLY_LANE = 4

# D - T given to the model for that lane: every crossing bad, or either
UNSAFE_LAG = 56.0
EITHER_LAG = 55.0

# Missed vtx_bc0: its slot before the segment's, the link frames around it
# and the slot from which the links send again
MISSED_SLOT = -config.ORBIT
FIRST_PART = range(MISSED_SLOT - 6, MISSED_SLOT + 6)
SECOND_FROM = -6
SEGMENT = 14

# Four more core resets each end eight edges before a vtx_bc0, which starts
# a segment of TAKEN_COUNT crossings. They are TAKEN_STEP slots apart, so
# that each link's write pointer stands at each quarter of its range at one
# of them.
TAKEN_SLOT = SEGMENT + 10
TAKEN_STEP = 13
TAKEN_COUNT = 4
TAKEN_SLOTS = [TAKEN_SLOT + TAKEN_STEP * i for i in range(4)]

# Links 12 cycles after their crossings at the earliest, so that the reset
# value 64 of RELEASE_DELAY is legal at every offset and phase
LINK_BASE = 12

EV_LINKS_PAUSE = 18
EV_LINKS_RESUME = 19

REG_FILL_ERROR = 0x00FF00
REG_LANE_ERRORS = 0xFFFF00


# ============================================================================
# Replaced word 0 on the earliest link
# ============================================================================
class LagCase(gc.TopCase):
    """A top case in which some lanes read at a fixed D - T."""

    def __init__(self, name, rng, lanes, lag):
        super().__init__(name, rng, 0, [gc.DELAY_MAX, gc.DELAY_MAX])
        self.lag_lanes = lanes
        self.lag = lag

    def lane_goods(self, k, segment):
        if k not in self.lag_lanes:
            return super().lane_goods(k, segment)
        start, count = self.segments[segment]
        slots = sorted(self.frames[k])
        frames = []
        for slot in slots:
            frame = self.frames[k][slot]
            frames.append(LinkFrame(samples=frame.samples,
                                    crossing=self.numbering(slot)))
        results = cm.link_crossings(frames, k, self.numbering(slots[0]),
                                    self.lag, gc.SEEN_LATENCY)
        goods = [(False, [0] * config.CRYSTALS)] * count
        for i, result in enumerate(results):
            x = slots[0] + i - start
            if 0 <= x < count:
                goods[x] = (result.good, result.samples)
        return goods


def lane_bits(lanes, first):
    return sum(1 << (first + k) for k in lanes)


def replaced_case(name, lanes, lag, unsafe):
    """deskew_max's stimulus with the given lanes at D - T = lag.

    Where unsafe, the lanes' fill bits are set again after every clear of
    ERRORS, and otherwise they are not read. Their frame and aligned bits
    are never read.
    """
    rng = random.Random(22)
    case = LagCase(name, rng, lanes, lag)
    case.earliest_lane = EARLY_LANE
    gc.plain_traffic(case, -4, 30, rng)
    case.segment(0, 24)
    case.vertex_word(0, 0, rng.randrange(1024), bc0=1)
    case.every_vertex(1, 32)

    fill = lane_bits(lanes, 8)
    frame = lane_bits(lanes, 16)
    if unsafe:
        mask = REG_LANE_ERRORS & ~frame
        for slot in (6, 11, 16, 21):
            case.event(slot, 0, gc.EV_READ, gc.REG_ERRORS, fill, mask)
            case.event(slot, 1, gc.EV_WRITE, gc.REG_ERRORS, fill | frame, 0)
        case.event(26, 0, gc.EV_READ, gc.REG_ERRORS, fill, mask)
    else:
        case.event(26, 0, gc.EV_READ, gc.REG_ERRORS, 0, REG_LANE_ERRORS & ~(fill | frame))
    status = 0x1FFFF & ~lane_bits(lanes, 0)
    case.event(27, 0, gc.EV_READ, gc.REG_STATUS, status, status)
    case.end_slot = 30
    return case.write()


# ============================================================================
# Core reset that ends just after a vtx_bc0
# ============================================================================
def missed_bc0_case():
    """The bc0 at MISSED_SLOT falls in a core reset, the next one an orbit
    later at slot 0 aligns the counter.

    The links send FIRST_PART, which locks every lane before the reset and
    carries frames 0 and 1 after it, then stop and send again from
    SECOND_FROM. The model reads the second part only, because nothing is
    released before slot 0. A second core reset then ends just before the
    bc0 at TAKEN_SLOT, which aligns the counter again with frames renumbered
    from there. Both calibration banks hold the same rows and RELEASE_DELAY
    keeps its reset value, so that nothing is written after the resets.
    """
    rng = random.Random(31)
    case = gc.TopCase("bc0_missed", rng, 0, [gc.DELAY_MID, gc.DELAY_MID])
    gc.plain_traffic(case, SECOND_FROM, TAKEN_SLOTS[-1] + TAKEN_COUNT + 6, rng)
    first = gc.TopCase("bc0_missed_first", random.Random(32), 0, [0, 0])
    first.cal_sets = case.cal_sets
    gc.plain_traffic(first, FIRST_PART.start, FIRST_PART.stop, rng)

    case.segment(0, SEGMENT)
    case.vertex_word(MISSED_SLOT, 0, rng.randrange(1024), bc0=1)
    case.vertex_word(0, 0, rng.randrange(1024), bc0=1)
    case.every_vertex(1, SEGMENT + 6)

    # Reset released three edges after the missed bc0
    case.event(MISSED_SLOT - 2, 18, gc.EV_CORE_RESET, 40)
    case.event(MISSED_SLOT + 12, 0, EV_LINKS_PAUSE)
    case.event(MISSED_SLOT + 16, 0, gc.EV_READ, gc.REG_ERRORS, 0, REG_FILL_ERROR)
    case.event(SECOND_FROM - 4, 0, EV_LINKS_RESUME, SECOND_FROM)
    case.event(-4, 0, gc.EV_READ, gc.REG_STATUS, 0xFF00, 0x1FF00)
    case.event(SEGMENT - 4, 0, gc.EV_READ, gc.REG_ERRORS, 0, REG_LANE_ERRORS | 0x7)
    case.event(SEGMENT - 3, 0, gc.EV_READ, gc.REG_STATUS, 0x1FFFF, 0x1FFFF)

    # Resets released eight edges before the next bc0, whose lane fill
    # errors are recorded
    for slot in TAKEN_SLOTS:
        case.event(slot - 2, 7, gc.EV_CORE_RESET, 40)
        case.segment(slot, TAKEN_COUNT)
        case.vertex_word(slot, 0, rng.randrange(1024), bc0=1)
        case.every_vertex(slot + 1, slot + TAKEN_STEP - 2)
        case.event(slot + 6, 0, gc.EV_READ, gc.REG_ERRORS, 0, REG_LANE_ERRORS | 0x7)
        case.event(slot + 7, 0, gc.EV_READ, gc.REG_STATUS, 0x1FFFF, 0x1FFFF)
    case.end_slot = TAKEN_SLOTS[-1] + TAKEN_COUNT + 4

    # The first part goes in front of each lane's stream, its length into
    # parameters 40 to 47
    written = {}
    plain_write = gc.write_hex

    def keep(name, values, digits):
        written[name] = (list(values), digits)

    def calibration(top):
        top.write_cal_set(0, check=True)
        top.setup.append((gc.EV_WRITE, gc.REG_CONTROL, 1, 0))
        top.write_cal_set(0)

    gc.write_hex = keep
    try:
        count = case.write(calibration=calibration)
    finally:
        gc.write_hex = plain_write

    params, digits = written["top_bc0_missed_param.hex"]
    stream_b, stream_digits = written["top_bc0_missed_stream.hex"]
    stream = []
    lengths = []
    position = 0
    for k in range(config.LANES):
        frames = []
        for slot in FIRST_PART:
            frame = first.frames[k][slot]
            frame.crossing = slot % config.ORBIT
            frames.append(frame)
        entries, _ = gc.link_stream(frames, k, 0)
        lengths.append(len(entries))
        stream += gc.stream_values(entries)
        stream += stream_b[position:position + params[22 + k]]
        position += params[22 + k]
        params[14 + k] = FIRST_PART.start & 0xFFFFFFFF
        params[22 + k] += len(entries)
    counts = [count for _, count in case.segments[4:8]]
    params += lengths + [LINK_BASE, 1] + counts + [0] * (4 - len(counts))
    written["top_bc0_missed_param.hex"] = (params, digits)
    written["top_bc0_missed_stream.hex"] = (stream, stream_digits)
    for name, (values, digits) in written.items():
        gc.write_hex(name, values, digits)
    return count


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="write the release 1.1 top cases")
    parser.add_argument("--out", type=Path, default=CASES,
                        help="case folder (default: tests/eco/cases)")
    arguments = parser.parse_args()
    gc.SAMPLES = gc.package_samples()
    gc.HEADER = "// generated by tests/eco/gen_eco_cases.py from the reference model"
    gc.CASES = arguments.out
    gc.CASES.mkdir(parents=True, exist_ok=True)
    for path in gc.CASES.glob("*.hex"):
        path.unlink()
    every_lane = range(config.LANES)
    for name, count in (("replaced_unsafe", replaced_case("replaced_unsafe", [EARLY_LANE], UNSAFE_LAG, True)),
                        ("replaced_either", replaced_case("replaced_either", [EARLY_LANE], EITHER_LAG, False)),
                        ("replaced_all", replaced_case("replaced_all", every_lane, UNSAFE_LAG, True)),
                        ("bc0_missed", missed_bc0_case())):
        print("%s: %d expected entries" % (name, count))


if __name__ == "__main__":
    main()
