# ----------------------------------------------------------------------------
# top.py : seeds, clusters, late-time comparison and candidates
# ----------------------------------------------------------------------------

from collections import namedtuple

from . import config
from .fit import nr_recip
from .grid import block_3x3, neighbours, tower_crystal, write_step

SeedResult = namedtuple("SeedResult", "ordered kept overflow")
Cluster = namedtuple("Cluster", "energy weighted time")
Comparison = namedtuple("Comparison", "g cluster expected dt late word")


def is_seed(g, energies, threshold):
    """Local-maximum rule with the lower index winning a tie."""
    energy = energies[g]
    if energy < max(threshold & 0xFFFF, 1):
        return False
    for n in neighbours(g):
        if energy > energies[n]:
            continue
        if energy == energies[n] and g < n:
            continue
        return False
    return True


def confirmation_step(g):
    """Latest write step over the 3x3 of g."""
    return max(write_step(n) for n in block_3x3(g))


def seed_key(g):
    """Sort key of a seed: (confirmation step, tower, g)."""
    return confirmation_step(g), tower_crystal(g)[0], g


def seeds(energies, threshold):
    """All seeds in stream order, the kept ones and the overflow flag."""
    found = [g for g in range(config.GRID) if is_seed(g, energies, threshold)]
    found.sort(key=seed_key)
    kept = found[:config.MAX_SEEDS]
    return SeedResult(found, kept, len(found) > config.MAX_SEEDS)


def cluster(g, energies, times):
    """3x3 energy sum S, energy-weighted time sum W and time t_cl = W / S."""
    total = 0
    weighted = 0
    for n in block_3x3(g):
        total += energies[n]
        weighted += energies[n] * times[n]
    if total < 1:
        raise ValueError("cluster with no energy")
    y2, p = nr_recip(total)
    time = config.clamp((weighted * y2) >> (p + 16), -32768, 32767)
    return Cluster(total, weighted, time)


def vertex_bin(vertex_z):
    """Expected-time bin z[9:6] of a vertex word; None (no vertex) gives 0."""
    if vertex_z is None:
        return 0
    return (vertex_z >> 6) & 0xF


def candidate_word(g, total, dt, late):
    """Pack late flag, seed index, scaled energy and time difference."""
    word = (1 if late else 0) << 31
    word |= (g & 0xFF) << 23
    word |= min(total >> 5, 2047) << 12
    word |= dt & 0xFFF
    return word


def compare(g, energies, times, bin_index, exp_table, late_threshold):
    """Cluster, expected time and late decision of one seed."""
    result = cluster(g, energies, times)
    expected = exp_table[g][bin_index] & 0xFF
    dt = config.clamp(result.time - 16 * expected, -2048, 2047)
    late = dt > config.to_signed(late_threshold, 12)
    word = candidate_word(g, result.energy, dt, late)
    return Comparison(g, result, expected, dt, late, word)


def candidates(energies, times, bin_index, exp_table, seed_threshold,
               late_threshold):
    """Candidate words of one crossing, in seed order, and the overflow flag.

    bin_index is the vertex bin 0..15 or None when the crossing has no
    vertex (bin 0 is then used).  Flagged crystals must carry energy 0 and
    time 0.
    """
    if bin_index is None:
        bin_index = 0
    found = seeds(energies, seed_threshold)
    words = []
    for g in found.kept:
        words.append(compare(g, energies, times, bin_index, exp_table,
                             late_threshold).word)
    return words, found.overflow


def output_slots(words):
    """The eight output cycles of a crossing as (cand_valid, cand_data)."""
    slots = []
    for k in range(config.MAX_SEEDS):
        if k < len(words):
            slots.append((1, words[k]))
        else:
            slots.append((0, 0))
    return slots
