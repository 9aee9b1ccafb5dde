# ----------------------------------------------------------------------------
# lane.py : lane sample history and fit at crossing level
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config
from .fit import fit_crystal
from .grid import fit_order

FitResult = namedtuple("FitResult", "crystal energy time flags")


class LaneModel:
    """History of SAMPLES crossings and the fit of one lane (tower)."""

    def __init__(self, tower, samples=None):
        if samples is None:
            samples = config.SAMPLES
        self.tower = tower
        self.samples = samples
        self.reset()

    def reset(self):
        """Core reset: every history slot invalid (samples 0)."""
        self.slots = []
        for _ in range(self.samples):
            self.slots.append(([0] * config.CRYSTALS, False))

    def crossing(self, frame_good, samples=None):
        """Shift the history; slot 0 takes this crossing's frame.

        samples are the 25 frame samples, used only when frame_good.
        """
        if frame_good:
            entry = ([value & 0xFFFF for value in samples], True)
        else:
            entry = ([0] * config.CRYSTALS, False)
        self.slots = [entry] + self.slots[:-1]

    def window(self, crystal):
        """(sample, valid) pairs of one crystal, newest first."""
        return [(slot[0][crystal], slot[1]) for slot in self.slots]

    def fit(self, crystal, cal_row):
        """Fit one crystal from the current history: FitResult."""
        energy, time, flags = fit_crystal(self.window(crystal), cal_row,
                                          self.samples)
        return FitResult(crystal, energy, time, flags)

    def fit_all(self, cal_rows):
        """Fit the 25 crystals in step order.

        cal_rows holds the 25 packed rows indexed by crystal (the SRAM
        address order).  Returns 25 FitResult(crystal, energy, time, flags),
        entry i being step i.
        """
        results = []
        for step in range(config.CRYSTALS):
            crystal = fit_order(self.tower, step)
            results.append(self.fit(crystal, cal_rows[crystal]))
        return results
