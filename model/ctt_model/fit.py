# ----------------------------------------------------------------------------
# fit.py : reciprocal and per-crystal amplitude and time fit
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config
from .rows import unpack_cal_row

FitDetail = namedtuple("FitDetail", "energy time flags a b y2 p quotient")

# Reciprocal seed, Q1.16 value of 32 / (33 + 2s) rounded
SEED_TABLE = tuple(((1 << 22) // (33 + 2 * s) + 1) >> 1 for s in range(16))

RECIP_ONE = 1 << 17
RECIP_MAX = (1 << 17) - 1


def recip_mantissa(mantissa):
    """Newton-Raphson reciprocal of a 16-bit mantissa (32768..65535).

    Returns (y2, errors) where y2 ~ 2^31 / mantissa and errors holds the
    two products e of the iterations (each is at most 2^17 for every
    mantissa, which the unit tests check exhaustively).
    """
    if not 32768 <= mantissa <= 65535:
        raise ValueError("mantissa out of range")
    y = SEED_TABLE[(mantissa >> 11) & 0xF]
    errors = []
    for _ in range(2):
        e = (mantissa * y) >> 15
        errors.append(e)
        r = RECIP_ONE - e
        if e > RECIP_ONE:
            r = 0
        y = (y * r) >> 16
        y = min(y, RECIP_MAX)
    return y, errors


def normalise(value):
    """Leading-one position p and 16-bit mantissa m of a positive value."""
    if value < 1:
        raise ValueError("reciprocal of a non-positive value")
    p = value.bit_length() - 1
    if p >= 15:
        m = value >> (p - 15)
    else:
        m = value << (15 - p)
    return p, m


def nr_recip(value):
    """Reciprocal of 1 <= value < 2^35 as (y2, p), 1/value ~ y2 / 2^(p+16).

    Measured by the unit tests over every 16-bit mantissa, every value
    below 2^17, the worst truncation of every mantissa and random values up
    to 2^35: the relative error y2 * value / 2^(p+16) - 1 lies between
    -3.06e-5 and +4.38e-5, inside the tested bound of 2^-14.
    """
    if value >= 1 << 35:
        raise ValueError("reciprocal input wider than 35 bits")
    p, m = normalise(value)
    y2, _ = recip_mantissa(m)
    return y2, p


def fit_detail(window, cal_row, samples=None):
    """Fit one crystal and return a FitDetail with the raw A, B, y2, p, q.

    window is a sequence of SAMPLES (sample, valid) pairs, index 0 the
    newest crossing; cal_row is the packed calibration row (int).
    """
    if samples is None:
        samples = len(window)
    row = unpack_cal_row(cal_row, samples)

    # Lane flag
    for sample, valid in window:
        if not valid:
            return FitDetail(0, 0, config.FLAG_LANE, 0, 0, 0, 0, 0)

    # Weighted sums
    a_sum = 0
    b_sum = 0
    for s in range(samples):
        x = (window[s][0] & 0xFFFF) - row.pedestal
        a_sum += row.a[s] * x
        b_sum += row.b[s] * x

    # Energy
    if a_sum < 4096:
        return FitDetail(0, 0, config.FLAG_SMALL, a_sum, b_sum, 0, 0, 0)
    flags = 0
    energy = a_sum >> 12
    if energy > 0xFFFF:
        energy = 0xFFFF
        flags |= config.FLAG_ENERGY_SATURATED

    # Time
    y2, p = nr_recip(a_sum)
    quotient = (b_sum * y2) >> (p + 8)
    time = quotient + row.offset
    if time > 32767 or time < -32768:
        time = config.clamp(time, -32768, 32767)
        flags |= config.FLAG_TIME_SATURATED
    return FitDetail(energy, time, flags, a_sum, b_sum, y2, p, quotient)


def fit_crystal(window, cal_row, samples=None):
    """Fit one crystal: (energy unsigned 16, time signed 16, flags 4 bits)."""
    detail = fit_detail(window, cal_row, samples)
    return detail.energy, detail.time, detail.flags
