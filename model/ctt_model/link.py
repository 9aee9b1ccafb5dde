# ----------------------------------------------------------------------------
# link.py : frame lock and alignment rules of one lane
# ----------------------------------------------------------------------------

import math
from collections import namedtuple
from dataclasses import dataclass, field

from . import config
from .frame import build_frame, frame_crc, frame_samples

LinkCrossing = namedtuple("LinkCrossing", "crossing good samples")

# Read side timing in core cycles
WORD_TIME    = config.CROSSING_CYCLES / config.RX_WORDS_PER_CROSSING
READ_LAG_MIN = 6
READ_LAG_MAX = 54
SEEN_LATENCY = (2, 8)
HEAD_LATENCY = (3, 5)

# A crossing is a fill error when stream word 32, which replaces its word 0,
# is seen through the synchronizer by R+4. That happens for D - T above
# REPLACED_LAG plus the crossing's offset, which lies in CROSSING_OFFSET.
REPLACED_LAG    = 54.75
CROSSING_OFFSET = (-0.2, 0.875)

# Frame lock states
HUNT    = 0
CONFIRM = 1
LOCKED  = 2


@dataclass
class LinkFrame:
    """One frame slot as sent on the link, with its faults.

    crossing and tower override the header fields (default: the slot's
    crossing number and the lane's tower).  dropped lists word positions
    0..15 that are sent with rx_valid low.
    """
    samples: list = field(default_factory=lambda: [0] * config.CRYSTALS)
    crossing: int = None
    tower: int = None
    status: tuple = (0, 0)
    crc_error: bool = False
    bad_sync: bool = False
    reset_before: bool = False
    dropped: tuple = ()


@dataclass
class Chunk:
    """16 words written into the buffer as one frame."""
    words: list
    start: float
    epoch: int
    complete: bool = False
    cut: bool = False


def _has_sync(word):
    return (word >> 16) & 0xFFFF == config.SYNC


def link_words(frames, tower, first_crossing=0):
    """Valid words of the link as (word, time) and ('reset', time) items."""
    slot = config.CROSSING_CYCLES
    items = []
    if frames and frames[0].reset_before:
        items.append(("reset", -slot))
    for i, frame in enumerate(frames):
        if i + 1 < len(frames) and frames[i + 1].reset_before:
            items.append(("reset", slot * i))
            continue
        crossing = frame.crossing
        if crossing is None:
            crossing = (first_crossing + i) % config.ORBIT
        tower_field = frame.tower
        if tower_field is None:
            tower_field = tower
        words = build_frame(crossing, tower_field, frame.samples, frame.status,
                            frame.crc_error, frame.bad_sync)
        for j, word in enumerate(words):
            if j not in frame.dropped:
                items.append((word, slot * i + WORD_TIME * j))
    return items


def receive(items):
    """Run the frame lock over the link words.

    Returns (chunks, events): the frames written into the buffer in order,
    and (time, kind, epoch) events, kind 'reset' or 'lock_lost'.
    """
    chunks = []
    events = []
    state = HUNT
    syncs = 0
    position = 0
    misses = 0
    epoch = 0
    current = None

    for item in items:
        # Link reset
        if item[0] == "reset":
            epoch += 1
            events.append((item[1], "reset", epoch))
            state = HUNT
            if current is not None:
                current.cut = True
            current = None
            continue
        word, time = item

        # Frame being written
        if state == LOCKED and current is not None:
            current.words.append(word)
            if len(current.words) == config.FRAME_WORDS:
                current.complete = True
                current = None
            continue

        # Word-0 position while locked
        if state == LOCKED:
            if _has_sync(word):
                misses = 0
            else:
                misses += 1
            if misses < 2:
                current = Chunk([word], time, epoch)
                chunks.append(current)
                continue
            events.append((time, "lock_lost", epoch))
            state = HUNT

        # Confirming a candidate start
        if state == CONFIRM:
            position += 1
            if position < config.FRAME_WORDS:
                continue
            if _has_sync(word):
                syncs += 1
                position = 0
                if syncs == 3:
                    state = LOCKED
                    misses = 0
                    current = Chunk([word], time, epoch)
                    chunks.append(current)
                continue
            state = HUNT

        # Hunting
        if _has_sync(word):
            state = CONFIRM
            syncs = 1
            position = 0

    return chunks, events


def _event_crossing(time, lag, latency):
    """Index of the crossing whose read an event spoils.

    Crossing i is read from R_i = 28*i + lag to R_i + 26; an event seen at
    time s spoils the crossing with R_i - 1 < s <= R_i + 26.
    """
    return math.ceil((time + latency - lag - 26) / 28)


def _read(chunks, events, count, tower, first_crossing, lag, visible,
          latency):
    """Read side for one choice of read lag, head latency and event latency.

    A frame is at the head of the read side `visible` core cycles after its
    word 0 arrives; an event is seen `latency` cycles after it happens.
    """
    results = []
    head = 0
    aligned = False
    applied = []
    aln = (first_crossing - 1) % config.ORBIT
    indexed = []
    relocks = {}
    for time, kind, epoch in events:
        indexed.append((_event_crossing(time, lag, latency), time, kind,
                        epoch))
        relocks[time] = None
        for chunk in chunks:
            if chunk.start > time:
                relocks[time] = chunk.start
                break

    def apply(time, kind, epoch):
        nonlocal head
        applied.append(time)
        if kind == "reset":
            while head < len(chunks) and chunks[head].epoch < epoch:
                head += 1

    # Events seen before the first release
    for index, time, kind, epoch in indexed:
        if index < 0:
            apply(time, kind, epoch)

    for i in range(count):
        crossing = (first_crossing + i) % config.ORBIT
        release = 28 * i + lag

        def present(position):
            return position < len(chunks) and \
                chunks[position].start + visible <= release

        # Discard while out
        if not aligned:
            wanted = ((aln + 1) % config.ORBIT, (aln + 2) % config.ORBIT)
            while present(head):
                first = chunks[head].words[0]
                if _has_sync(first) and (first >> 4) & 0xFFF in wanted:
                    break
                head += 1

        # Lock as seen at the release
        locked = True
        for time in applied:
            relock = relocks[time]
            if relock is None or relock + visible > release:
                locked = False

        # Alignment at the release
        aligned = False
        good = False
        samples = [0] * config.CRYSTALS
        chunk = None
        if present(head):
            chunk = chunks[head]
        if (locked and chunk is not None and _has_sync(chunk.words[0])
                and (chunk.words[0] >> 4) & 0xFFF == crossing):
            aligned = True
            head += 1
            words = chunk.words
            if chunk.cut:
                good = False
            elif not chunk.complete:
                good = None
            else:
                good = (words[0] & 0xF) == tower and \
                    frame_crc(words) == words[15] & 0xFFFF
            if good:
                samples = frame_samples(words)
        else:
            aln = crossing

        # Events seen during this read
        for index, time, kind, epoch in indexed:
            if index != i:
                continue
            if aligned:
                good = False
                samples = [0] * config.CRYSTALS
            aligned = False
            aln = crossing
            apply(time, kind, epoch)

        results.append((good, samples))
    return results


def replaced_check(read_lag):
    """'never', 'some' or 'always': whether the crossing's fill error for
    a replaced word 0 fires at this D - T, over the crossing offsets."""
    if read_lag > REPLACED_LAG + CROSSING_OFFSET[1]:
        return "always"
    if read_lag > REPLACED_LAG + CROSSING_OFFSET[0]:
        return "some"
    return "never"


def link_crossings(frames, tower, first_crossing=0, read_lag=None,
                   seen_latency=SEEN_LATENCY):
    """Good flag and samples of every crossing of one lane.

    frames[i] is the LinkFrame sent in slot i (crossing first_crossing + i),
    tower the lane's expected tower.  Returns one LinkCrossing(crossing,
    good, samples) per slot.  samples are the 25 samples that the history
    takes (zeros unless good).  good is None where the outcome depends on
    timing that the arguments leave open.

    The frame lock is applied word by word, exactly.  The read side rests on
    these assumptions:

    * Slot i starts at 28*i core cycles and its word j arrives at
      28*i + 1.75*j.  read_lag is the release delay minus the arrival time
      of word 0 (D - T, legal 6 to 55); None allows every legal value.
    * The release delay is legal, so the 16 reads of a frame never
      underflow and the buffer never overflows.  A frame with dropped words
      is read whole (at the low end of the range its read could underflow
      instead, which ends that crossing as bad all the same).  Above the
      range, from read_lag = REPLACED_LAG + CROSSING_OFFSET[0], the lane
      takes a fill error in every crossing once the replacement of word 0
      is seen, and above REPLACED_LAG + CROSSING_OFFSET[1] it always does,
      so no crossing is good.
    * A frame is at the head 3 to 5 cycles after its word 0 arrives, and
      discarding while out keeps pace with the writer.
    * reset_before on frame k holds the receiver in reset for the whole of
      slot k-1 (frame k-1 is lost).  The read side sees a reset, or a loss
      of lock at the word of the second missed SYNC, seen_latency cycles
      after it.  The event spoils the crossing being read at that time and
      keeps the lane out until a frame written after it is aligned.

    Outcomes are computed at both ends of the open timing (earliest events
    with the longest lag, latest events with the shortest); crossings that
    differ are reported as None.
    """
    chunks, events = receive(link_words(frames, tower, first_crossing))
    count = len(frames)

    # Earliest and latest timing
    lag_low = READ_LAG_MIN
    lag_high = READ_LAG_MAX
    if read_lag is not None:
        lag_low = read_lag
        lag_high = read_lag
    first = _read(chunks, events, count, tower, first_crossing, lag_high,
                  HEAD_LATENCY[0], seen_latency[0])
    last = _read(chunks, events, count, tower, first_crossing, lag_low,
                 HEAD_LATENCY[1], seen_latency[1])

    # Replacement of word 0 seen by R+4: never, for some offsets, or always
    replaced = replaced_check(lag_high)

    results = []
    for i in range(count):
        crossing = (first_crossing + i) % config.ORBIT
        good, samples = last[i]
        if replaced == "always" and good is not False:
            good = False
            samples = [0] * config.CRYSTALS
            results.append(LinkCrossing(crossing, good, samples))
            continue
        if first[i] != last[i] or (replaced == "some" and good):
            good = None
            if not first[i][0]:
                samples = last[i][1]
            else:
                samples = first[i][1]
        results.append(LinkCrossing(crossing, good, samples))
    return results
