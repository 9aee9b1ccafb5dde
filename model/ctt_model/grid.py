# ----------------------------------------------------------------------------
# grid.py : crystal indexing, fit order and map placement
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config

MapLocation = namedtuple("MapLocation", "sram address half")


def fit_order(lane, step):
    """Crystal fitted by lane (= tower) at step 0..24.

    North lanes take rows 4 down to 0, south lanes rows 0 to 4, columns in
    order, so the rows next to the north-south boundary come first.
    """
    if not 0 <= step < config.CRYSTALS:
        raise ValueError("step out of range")
    if lane < 4:
        return 5 * (4 - step // 5) + step % 5
    return step


def global_index(tower, crystal):
    """Global index g = 20*row + column of a tower's crystal."""
    row = crystal // 5
    column = crystal % 5
    if tower < 4:
        return 20 * row + 5 * tower + column
    return 20 * (5 + row) + 5 * (tower - 4) + column


def tower_crystal(g):
    """Inverse of global_index: (tower, crystal)."""
    row = g // config.COLUMNS
    column = g % config.COLUMNS
    tower = column // 5
    if row >= 5:
        tower += 4
        row -= 5
    return tower, 5 * row + column % 5


def write_step(g):
    """Fit step (= map write step) of crystal g."""
    tower, crystal = tower_crystal(g)
    row = crystal // 5
    column = crystal % 5
    if tower < 4:
        return 5 * (4 - row) + column
    return 5 * row + column


def neighbours(g):
    """In-grid 8-neighbours of g, ascending."""
    row = g // config.COLUMNS
    column = g % config.COLUMNS
    result = []
    for d_row in (-1, 0, 1):
        for d_column in (-1, 0, 1):
            if d_row == 0 and d_column == 0:
                continue
            r = row + d_row
            c = column + d_column
            if 0 <= r < config.ROWS and 0 <= c < config.COLUMNS:
                result.append(20 * r + c)
    return sorted(result)


def block_3x3(g):
    """g and its in-grid neighbours, ascending."""
    return sorted(neighbours(g) + [g])


def map_location(tower, step, bank=0):
    """Map SRAM, address and half (0 = bits 31:0, 1 = 63:32) of a result."""
    sram = (tower % 4 + step) % 4
    address = (bank & 1) * 32 + step
    half = 0
    if tower >= 4:
        half = 1
    return MapLocation(sram, address, half)
