# ----------------------------------------------------------------------------
# regs.py : APB register map and memory windows at transaction level
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config

ApbReply = namedtuple("ApbReply", "data error")

# Register offsets
ID             = 0x0000
CONTROL        = 0x0004
RELEASE_DELAY  = 0x0008
SEED_THRESHOLD = 0x000C
LATE_THRESHOLD = 0x0010
STATUS         = 0x0014
ERRORS         = 0x0018
CROSSING       = 0x001C
SCRATCH        = 0x0020

# Windows
EXP_BASE    = 0x4000
CAL_BASE    = 0x8000
CAL_LANE    = 1024
CAL_CRYSTAL = 32

ID_VALUE          = 0x43545401
RELEASE_DELAY_MIN = 32
ERRORS_MASK       = 0x00FFFF07


class RegisterModel:
    """Register file, staging registers and SRAM contents seen over APB.

    Accesses take effect at once; the hardware defers some of them to the
    calibration gap, which a case generator schedules itself.  STATUS and
    CROSSING come from the attributes status and crossing, error bits are
    raised with set_errors.  The CAL window has cal_words(samples) words a
    row, the last of which commits.
    """

    def __init__(self, samples=None):
        self.cal_words = config.cal_words(samples)
        self.cal = [[0] * 64 for _ in range(config.LANES)]
        self.exp = [0] * 256
        self.scratch = 0
        self.core_in_reset = False
        self.flushes = 0
        self.core_reset()

    def core_reset(self):
        """Core reset: configuration back to reset values, SRAMs kept."""
        self.cal_active = 0
        self.release_delay = config.RESET_RELEASE_DELAY
        self.seed_threshold = config.RESET_SEED_THRESHOLD
        self.late_threshold = config.RESET_LATE_THRESHOLD
        self.errors = 0
        self.status = 0
        self.crossing = 0
        self.cal_staging = [0] * (self.cal_words - 1)
        self.exp_staging = [0] * 3

    def apb_reset(self):
        """presetn: only the pclk-domain SCRATCH register resets."""
        self.scratch = 0

    def set_errors(self, bits):
        """Raise sticky ERRORS bits."""
        self.errors |= bits & ERRORS_MASK

    def active_cal_rows(self, lane):
        """The 25 rows of the active half of lane's calibration SRAM."""
        base = 32 * self.cal_active
        return self.cal[lane][base:base + config.CRYSTALS]

    def exp_table(self):
        """Expected times as 200 rows of 16 bins."""
        rows = []
        for g in range(config.GRID):
            rows.append([(self.exp[g] >> (8 * b)) & 0xFF
                         for b in range(config.EXP_BINS)])
        return rows

    def _decode(self, address):
        """(kind, index, word) of an address, or None when unmapped."""
        address &= 0xFFFC
        if address >= CAL_BASE:
            offset = address - CAL_BASE
            lane = offset // CAL_LANE
            crystal = (offset % CAL_LANE) // CAL_CRYSTAL
            word = (offset % CAL_CRYSTAL) // 4
            if lane < config.LANES and crystal < config.CRYSTALS:
                return "cal", (lane, crystal), word
            return None
        if address >= EXP_BASE:
            offset = address - EXP_BASE
            g = offset // 16
            if g < config.GRID:
                return "exp", g, (offset % 16) // 4
            return None
        if address <= SCRATCH:
            return "reg", address, 0
        return None

    def read(self, address):
        """APB read: ApbReply(data, error)."""
        decoded = self._decode(address)
        if decoded is None:
            return ApbReply(0, True)
        kind, index, word = decoded
        if kind == "reg" and index == ID:
            return ApbReply(ID_VALUE, False)
        if kind == "reg" and index == SCRATCH:
            return ApbReply(self.scratch, False)
        if self.core_in_reset:
            return ApbReply(0, True)

        # Windows
        if kind == "cal":
            lane, crystal = index
            if word >= self.cal_words:
                return ApbReply(0, False)
            row = self.cal[lane][32 * (1 - self.cal_active) + crystal]
            return ApbReply((row >> (32 * word)) & 0xFFFFFFFF, False)
        if kind == "exp":
            return ApbReply((self.exp[index] >> (32 * word)) & 0xFFFFFFFF,
                            False)

        # Core registers
        values = {
            CONTROL: self.cal_active,
            RELEASE_DELAY: self.release_delay,
            SEED_THRESHOLD: self.seed_threshold,
            LATE_THRESHOLD: self.late_threshold & 0xFFF,
            STATUS: self.status,
            ERRORS: self.errors,
            CROSSING: self.crossing,
        }
        return ApbReply(values[index], False)

    def write(self, address, data):
        """APB write: returns True when the access ends with PSLVERR."""
        data &= 0xFFFFFFFF
        decoded = self._decode(address)
        if decoded is None:
            return True
        kind, index, word = decoded
        if kind == "reg" and index == SCRATCH:
            self.scratch = data
            return False
        if kind == "reg" and index == ID:
            return False
        if self.core_in_reset:
            return True

        # Calibration window
        if kind == "cal":
            lane, crystal = index
            last = self.cal_words - 1
            if word < last:
                self.cal_staging[word] = data
            elif word == last:
                row = 0
                for position, value in enumerate(self.cal_staging + [data]):
                    row |= value << (32 * position)
                self.cal[lane][32 * (1 - self.cal_active) + crystal] = row
            return False

        # Expected-time window
        if kind == "exp":
            if word < 3:
                self.exp_staging[word] = data
            else:
                row = 0
                for position, value in enumerate(self.exp_staging + [data]):
                    row |= value << (32 * position)
                self.exp[index] = row
            return False

        # Core registers
        if index == CONTROL:
            self.cal_active = data & 1
            if data & 2:
                self.flushes += 1
        elif index == RELEASE_DELAY:
            if data & 0x1FF < RELEASE_DELAY_MIN:
                return True
            self.release_delay = data & 0x1FF
        elif index == SEED_THRESHOLD:
            self.seed_threshold = data & 0xFFFF
        elif index == LATE_THRESHOLD:
            self.late_threshold = config.to_signed(data, 12)
        elif index == ERRORS:
            self.errors &= ~data
        return False
