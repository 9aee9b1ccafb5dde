# ----------------------------------------------------------------------------
# config.py : block constants and register reset values
# ----------------------------------------------------------------------------

# Fit window
SAMPLES = 5


def cal_width(samples=None):
    """Calibration row width in bits for a window of `samples` slots."""
    if samples is None:
        samples = SAMPLES
    return 32 * samples + 28


def cal_words(samples=None):
    """Words of a calibration row in the CAL window, the last one commits."""
    return (cal_width(samples) + 31) // 32


CAL_W     = cal_width(SAMPLES)
CAL_WORDS = cal_words(SAMPLES)

# Timing
CROSSING_CYCLES       = 28
ORBIT                 = 3564
RX_WORDS_PER_CROSSING = 16

# Link frame
SYNC        = 0xA5C3
FRAME_WORDS = 16
CRYSTALS    = 25
TOWER_SIDE  = 5

# Grid
LANES   = 8
ROWS    = 10
COLUMNS = 20
GRID    = ROWS * COLUMNS

# Seeds and candidates
MAX_SEEDS = 8
EXP_BINS  = 16

# Register reset values
RESET_RELEASE_DELAY  = 64
RESET_SEED_THRESHOLD = 256
RESET_LATE_THRESHOLD = 64

# Flag bits of a fit result
FLAG_LANE             = 0x1
FLAG_ENERGY_SATURATED = 0x2
FLAG_SMALL            = 0x4
FLAG_TIME_SATURATED   = 0x8


def to_signed(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    """Limit value to [low, high]."""
    if value < low:
        return low
    if value > high:
        return high
    return value
