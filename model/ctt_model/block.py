# ----------------------------------------------------------------------------
# block.py : whole-crossing model from lane frames to candidates
# ----------------------------------------------------------------------------

from collections import namedtuple
from dataclasses import dataclass, field

from . import config
from .grid import global_index
from .lane import LaneModel
from .top import candidates, seeds

CrossingResult = namedtuple(
    "CrossingResult",
    "words overflow vertex_missing energies times flags fits seeds")


def zero_exp_table():
    """Expected-time table of 200 rows of 16 zero bins."""
    return [[0] * config.EXP_BINS for _ in range(config.GRID)]


@dataclass
class BlockConfig:
    """Trigger-path settings in force for one crossing."""
    seed_threshold: int = config.RESET_SEED_THRESHOLD
    late_threshold: int = config.RESET_LATE_THRESHOLD
    exp_table: list = field(default_factory=zero_exp_table)


def block_crossing(lanes, lane_inputs, cal_rows, block_config,
                   vertex_bin=None):
    """Advance eight LaneModels by one crossing and return its candidates.

    lane_inputs[k] is (frame_good, samples) of lane k for this crossing,
    cal_rows[k] the 25 rows of lane k indexed by crystal, vertex_bin the
    bin 0..15 or None when the crossing has no vertex.
    """
    energies = [0] * config.GRID
    times = [0] * config.GRID
    flags = [0] * config.GRID
    fits = []

    # Lanes
    for k, lane in enumerate(lanes):
        good, samples = lane_inputs[k]
        lane.crossing(good, samples)
        results = lane.fit_all(cal_rows[k])
        fits.append(results)
        for result in results:
            g = global_index(lane.tower, result.crystal)
            energies[g] = result.energy
            times[g] = result.time
            flags[g] = result.flags

    # Seeds and candidates
    found = seeds(energies, block_config.seed_threshold)
    words, overflow = candidates(energies, times, vertex_bin,
                                 block_config.exp_table,
                                 block_config.seed_threshold,
                                 block_config.late_threshold)
    return CrossingResult(words, overflow, vertex_bin is None, energies,
                          times, flags, fits, found.ordered)


class BlockModel:
    """Eight lanes with their histories, stepped one crossing at a time."""

    def __init__(self, samples=None):
        self.lanes = [LaneModel(k, samples) for k in range(config.LANES)]

    def reset(self):
        """Core reset: every lane history invalid."""
        for lane in self.lanes:
            lane.reset()

    def crossing(self, lane_inputs, cal_rows, block_config, vertex_bin=None):
        """block_crossing on this model's lanes."""
        return block_crossing(self.lanes, lane_inputs, cal_rows, block_config,
                              vertex_bin)
