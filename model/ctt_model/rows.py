# ----------------------------------------------------------------------------
# rows.py : calibration and expected-time row packing
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config

CalRow = namedtuple("CalRow", "a b pedestal offset")


def pack_cal_row(a, b, pedestal, offset):
    """Pack weights a[], b[] (signed 16), pedestal (12) and offset (signed 16).

    The window length is len(a); the result is an int of 32*len(a)+28 bits.
    """
    samples = len(a)
    if len(b) != samples:
        raise ValueError("a and b need the same length")
    row = 0
    for s in range(samples):
        row |= (a[s] & 0xFFFF) << (16 * s)
        row |= (b[s] & 0xFFFF) << (16 * (samples + s))
    row |= (pedestal & 0xFFF) << (32 * samples)
    row |= (offset & 0xFFFF) << (32 * samples + 12)
    return row


def unpack_cal_row(row, samples=None):
    """Split a calibration row into a CalRow; bits above CAL_W are ignored."""
    if samples is None:
        samples = config.SAMPLES
    a = []
    b = []
    for s in range(samples):
        a.append(config.to_signed(row >> (16 * s), 16))
        b.append(config.to_signed(row >> (16 * (samples + s)), 16))
    pedestal = (row >> (32 * samples)) & 0xFFF
    offset = config.to_signed(row >> (32 * samples + 12), 16)
    return CalRow(a, b, pedestal, offset)


def pack_exp_row(expected):
    """Pack one crystal's 16 expected times (8-bit, by vertex bin)."""
    if len(expected) != config.EXP_BINS:
        raise ValueError("an expected-time row holds 16 bins")
    row = 0
    for b, value in enumerate(expected):
        row |= (value & 0xFF) << (8 * b)
    return row


def unpack_exp_row(row):
    """The 16 expected times of a 128-bit row."""
    return [(row >> (8 * b)) & 0xFF for b in range(config.EXP_BINS)]


def split_words(value, count):
    """Cut value into `count` 32-bit words, word 0 = bits [31:0]."""
    return [(value >> (32 * w)) & 0xFFFFFFFF for w in range(count)]


def join_words(words):
    """Inverse of split_words."""
    value = 0
    for w, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * w)
    return value
