# ----------------------------------------------------------------------------
# test_model.py : unit tests of the reference model
# ----------------------------------------------------------------------------

import random
from fractions import Fraction

import pytest

from ctt_model import (BlockConfig, BlockModel, LaneModel, LinkFrame,
                       RegisterModel, SEED_TABLE, block_3x3, build_frame,
                       bytes_to_halfwords, candidates, cluster, compare,
                       config, crc16, crc16_update, fit_crystal, fit_detail,
                       fit_order, global_index, join_words, link_crossings,
                       map_location, neighbours, nr_recip, output_slots,
                       pack_cal_row, pack_exp_row, parse_frame,
                       recip_mantissa, seeds, split_words, tower_crystal,
                       unpack_cal_row, unpack_exp_row, write_step)
from ctt_model import link
from ctt_model.top import seed_key


def row(a, b=None, pedestal=0, offset=0):
    samples = len(a)
    if b is None:
        b = [0] * samples
    return pack_cal_row(a, b, pedestal, offset)


def valid_window(samples):
    return [(value, True) for value in samples]


# ----------------------------------------------------------------------------
# Frame and CRC
# ----------------------------------------------------------------------------

def test_crc_check_value():
    crc = crc16(bytes_to_halfwords(b"12345678"))
    crc = crc16_update(crc, ord("9"), 8)
    assert crc == 0x29B1


def test_crc_halfwords_match_bytes():
    rng = random.Random(11)
    data = bytes(rng.randrange(256) for _ in range(62))
    crc = 0xFFFF
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    assert crc16(bytes_to_halfwords(data)) == crc


def test_frame_layout_and_parse():
    samples = list(range(1000, 1025))
    words = build_frame(3563, 6, samples, status=(0x11, 0x22))
    assert len(words) == 16
    assert words[0] == (0xA5C3 << 16) | (3563 << 4) | 6
    assert words[3] == (1000 << 16) | 1001
    assert words[14] == (1022 << 16) | 1023
    assert words[15] >> 16 == 1024
    parsed = parse_frame(words)
    assert parsed.sync_ok and parsed.crc_ok
    assert parsed.crossing == 3563 and parsed.tower == 6
    assert parsed.samples == samples
    assert parsed.status == (0x11, 0x22)


def test_frame_faults():
    samples = [7] * 25
    assert not parse_frame(build_frame(5, 1, samples, crc_error=True)).crc_ok
    bad = parse_frame(build_frame(5, 1, samples, bad_sync=True))
    assert not bad.sync_ok and bad.crc_ok


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_seed_table():
    for s in range(16):
        exact = Fraction(1 << 21, 33 + 2 * s) + Fraction(1, 2)
        assert SEED_TABLE[s] == exact.numerator // exact.denominator
        assert SEED_TABLE[s] == ((1 << 22) // (33 + 2 * s) + 1) >> 1
    assert SEED_TABLE[0] == 63550
    assert SEED_TABLE[15] == 33288
    assert max(SEED_TABLE) < 1 << 17


def test_iteration_products_bounded():
    for m in range(32768, 65536):
        y2, errors = recip_mantissa(m)
        assert len(errors) == 2
        assert errors[0] <= 1 << 17 and errors[1] <= 1 << 17
        assert 0 < y2 < 1 << 17


def recip_error(value):
    y2, p = nr_recip(value)
    return y2 * value / 2 ** (p + 16) - 1


def test_recip_relative_error():
    low = 0.0
    high = 0.0
    values = list(range(1, 1 << 17))
    for m in range(32768, 65536):
        values.append((m << 19) + (1 << 19) - 1)
    rng = random.Random(5)
    values += [rng.randrange(1 << 17, 1 << 35) for _ in range(50000)]
    for value in values:
        error = recip_error(value)
        low = min(low, error)
        high = max(high, error)
    assert -3.1e-5 < low < -3.0e-5
    assert 4.3e-5 < high < 4.4e-5
    assert max(-low, high) < 2 ** -14


def test_recip_range():
    assert nr_recip(1)[1] == 0
    assert nr_recip((1 << 35) - 1)[1] == 34
    with pytest.raises(ValueError):
        nr_recip(0)
    with pytest.raises(ValueError):
        nr_recip(1 << 35)


# ----------------------------------------------------------------------------
# Calibration rows
# ----------------------------------------------------------------------------

def test_cal_row_round_trip():
    a = [-32768, 32767, -1, 5]
    b = [1, -2, 300, -32768]
    packed = pack_cal_row(a, b, 4095, -32768)
    assert packed < 1 << config.cal_width(4)
    assert packed >> (32 * 4 + 12) == 0x8000
    noisy = packed | (0xABC << config.cal_width(4))
    unpacked = unpack_cal_row(noisy, 4)
    assert unpacked.a == a and unpacked.b == b
    assert unpacked.pedestal == 4095 and unpacked.offset == -32768
    assert join_words(split_words(packed, config.cal_words(4))) == packed


@pytest.mark.parametrize("samples", [3, 4, 5])
def test_cal_row_other_windows(samples):
    a = list(range(-samples, 0))
    b = list(range(1, samples + 1))
    packed = pack_cal_row(a, b, 17, 99)
    assert packed < 1 << config.cal_width(samples)
    assert unpack_cal_row(packed, samples) == (a, b, 17, 99)


def test_exp_row_round_trip():
    values = list(range(240, 256))
    assert unpack_exp_row(pack_exp_row(values)) == values


# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------

def test_invalid_slot_sets_lane_flag():
    window = [(5000, True), (5000, True), (5000, False), (5000, True)]
    assert fit_crystal(window, row([4096, 0, 0, 0])) == (0, 0, 1)


def test_small_and_negative_amplitude():
    cal = row([1, 0, 0, 0], [100, 0, 0, 0], pedestal=100, offset=50)
    assert fit_crystal(valid_window([100 + 4095, 0, 0, 0]), cal) == (0, 0, 4)
    assert fit_crystal(valid_window([100, 0, 0, 0]), cal) == (0, 0, 4)
    assert fit_crystal(valid_window([40, 0, 0, 0]), cal) == (0, 0, 4)
    energy, time, flags = fit_crystal(valid_window([100 + 4096, 0, 0, 0]), cal)
    assert (energy, flags) == (1, 0)
    assert time in (50 + 100 * 256 - 1, 50 + 100 * 256)


def test_negative_weights_give_small_amplitude():
    cal = row([-100, 0, 0, 0], pedestal=0)
    assert fit_crystal(valid_window([60000, 0, 0, 0]), cal) == (0, 0, 4)


def test_fit_uses_newest_first():
    cal = row([4096, 0, 0, 0])
    window = valid_window([3, 200, 200, 200])
    assert fit_crystal(window, cal)[0] == 3


def test_energy_saturation():
    cal = row([32767] * 4)
    energy, time, flags = fit_crystal(valid_window([65535] * 4), cal)
    assert energy == 65535 and time == 0 and flags == 2
    detail = fit_detail(valid_window([65535] * 4), cal)
    assert detail.a == 4 * 32767 * 65535


def test_time_saturation():
    high = row([1, 0, 0, 0], [32767, 0, 0, 0])
    assert fit_crystal(valid_window([4096, 0, 0, 0]), high) == (1, 32767, 8)
    low = row([1, 0, 0, 0], [-32768, 0, 0, 0])
    assert fit_crystal(valid_window([4096, 0, 0, 0]), low) == (1, -32768, 8)
    both = row([32767] * 4, [32767] * 4, offset=32767)
    assert fit_crystal(valid_window([65535] * 4), both) == (65535, 32767, 10)
    edge = row([1, 0, 0, 0], [0, 0, 0, 0], offset=32767)
    assert fit_crystal(valid_window([4096, 0, 0, 0]), edge) == (1, 32767, 0)


def test_time_quotient_is_floor():
    cal = row([1, 0, 0, 0], [-1, 0, 0, 0])
    detail = fit_detail(valid_window([4096, 0, 0, 0]), cal)
    assert detail.b == -4096
    assert detail.quotient == (-4096 * detail.y2) >> (detail.p + 8)
    assert detail.time == -256 or detail.time == -257


def test_fit_matches_direct_formula():
    rng = random.Random(9)
    for _ in range(2000):
        a = [rng.randrange(-2000, 6000) for _ in range(4)]
        b = [rng.randrange(-32768, 32768) for _ in range(4)]
        pedestal = rng.randrange(4096)
        offset = rng.randrange(-32768, 32768)
        samples = [rng.randrange(65536) for _ in range(4)]
        detail = fit_detail(valid_window(samples),
                            pack_cal_row(a, b, pedestal, offset))
        a_sum = sum(a[s] * (samples[s] - pedestal) for s in range(4))
        b_sum = sum(b[s] * (samples[s] - pedestal) for s in range(4))
        assert detail.a == a_sum and detail.b == b_sum
        if a_sum < 4096:
            assert detail.energy == 0 and detail.flags == 4
            continue
        assert detail.energy == min(a_sum >> 12, 65535)
        exact = b_sum * 256 / a_sum + offset
        if -32768 <= exact <= 32767:
            assert abs(detail.time - exact) <= 1 + abs(exact - offset) * 5e-5


# ----------------------------------------------------------------------------
# Grid and map
# ----------------------------------------------------------------------------

def test_global_index():
    assert global_index(0, 0) == 0
    assert global_index(3, 24) == 99
    assert global_index(4, 0) == 100
    assert global_index(7, 24) == 199
    assert global_index(1, 7) == 20 + 5 + 2
    seen = set()
    for tower in range(8):
        for crystal in range(25):
            g = global_index(tower, crystal)
            assert tower_crystal(g) == (tower, crystal)
            seen.add(g)
    assert seen == set(range(200))


def test_fit_order_matches_write_step():
    assert [fit_order(0, i) for i in range(6)] == [20, 21, 22, 23, 24, 15]
    assert [fit_order(5, i) for i in range(6)] == [0, 1, 2, 3, 4, 5]
    for lane in range(8):
        crystals = [fit_order(lane, i) for i in range(25)]
        assert sorted(crystals) == list(range(25))
        for step, crystal in enumerate(crystals):
            assert write_step(global_index(lane, crystal)) == step


def test_neighbours():
    assert neighbours(0) == [1, 20, 21]
    assert neighbours(199) == [178, 179, 198]
    assert len(neighbours(45)) == 8
    assert neighbours(99) == [78, 79, 98, 118, 119]


def test_map_writes_never_collide():
    for bank in (0, 1):
        every = set()
        for step in range(25):
            places = {map_location(t, step, bank)[::2] for t in range(8)}
            assert len(places) == 8
            for tower in range(8):
                place = map_location(tower, step, bank)
                assert place.address >> 5 == bank
                every.add(place)
        assert len(every) == 200


def test_map_reads_per_seed():
    for g in range(200):
        addresses = {}
        for n in block_3x3(g):
            tower, crystal = tower_crystal(n)
            place = map_location(tower, write_step(n))
            addresses.setdefault(place.sram, set()).add(place.address)
        assert all(len(words) <= 3 for words in addresses.values()), g


# ----------------------------------------------------------------------------
# Seeds, clusters and candidates
# ----------------------------------------------------------------------------

def test_tie_gives_one_seed():
    for other in (46, 65, 66, 64):
        energies = [0] * 200
        energies[45] = 500
        energies[other] = 500
        found = seeds(energies, 256)
        assert found.ordered == [min(45, other)]


def test_threshold():
    energies = [0] * 200
    energies[30] = 255
    assert seeds(energies, 256).ordered == []
    energies[30] = 256
    assert seeds(energies, 256).ordered == [30]
    energies[30] = 1
    assert seeds(energies, 0).ordered == [30]
    energies[30] = 0
    assert seeds(energies, 0).ordered == []


def test_more_than_eight_seeds():
    positions = [0, 4, 8, 12, 16, 80, 84, 88, 102, 106, 199]
    energies = [0] * 200
    for index, g in enumerate(positions):
        energies[g] = 300 + index
    found = seeds(energies, 256)
    assert sorted(found.ordered) == positions
    assert found.ordered == sorted(positions, key=seed_key)
    assert found.kept == found.ordered[:8]
    assert found.overflow
    assert found.ordered == [80, 106, 102, 84, 88, 0, 16, 12, 4, 8, 199]
    words, overflow = candidates(energies, [0] * 200, None,
                                 [[0] * 16] * 200, 256, 64)
    assert overflow and len(words) == 8
    assert [(word >> 23) & 0xFF for word in words] == found.kept


def test_confirmation_order_examples():
    assert seed_key(0) == (21, 0, 0)
    assert seed_key(199) == (24, 7, 199)
    assert seed_key(80) == (6, 0, 80)
    assert seed_key(100) == (6, 4, 100)


def test_cluster_time():
    energies = [0] * 200
    times = [0] * 200
    for n in block_3x3(45):
        energies[n] = 100
        times[n] = -300
    energies[45] = 1000
    times[45] = 500
    result = cluster(45, energies, times)
    assert result.energy == 1800
    assert result.weighted == 1000 * 500 - 800 * 300
    average = result.weighted // 1800
    assert result.time in (average, average - 1)


def test_cluster_time_saturates():
    # Total chosen so that the reciprocal rounds W / S up past 32767
    energies = [0] * 200
    times = [32767] * 200
    energies[0] = 65535
    energies[1] = 65535
    energies[20] = 3833
    assert cluster(0, energies, times).energy == 134903
    assert cluster(0, energies, times).time == 32767
    times = [-32768] * 200
    assert cluster(0, energies, times).time == -32768
    energies = [0] * 200
    energies[0] = 65535
    assert cluster(0, energies, [32767] * 200).time == 32766


def test_candidate_word():
    energies = [0] * 200
    times = [0] * 200
    energies[45] = 6400
    times[45] = 1000
    table = [[0] * 16 for _ in range(200)]
    table[45][3] = 60
    result = compare(45, energies, times, 3, table, 64)
    assert result.cluster.time == 999
    assert result.dt == 999 - 960
    assert not result.late
    assert result.word == (45 << 23) | (200 << 12) | 39
    late = compare(45, energies, times, 3, table, 38)
    assert late.late and late.word >> 31 == 1
    assert not compare(45, energies, times, 3, table, 39).late
    negative = compare(45, energies, times, 0, table, 0xFFF)
    assert negative.dt == 999 and negative.late
    times[45] = -100
    assert not compare(45, energies, times, 0, table, 0xF9C).late
    assert compare(45, energies, times, 0, table, 0xF9B).late


def test_dt_and_energy_field_saturate():
    energies = [0] * 200
    times = [0] * 200
    energies[45] = 65535
    times[45] = -32768
    table = [[255] * 16 for _ in range(200)]
    result = compare(45, energies, times, 0, table, 64)
    assert result.dt == -2048
    assert (result.word >> 12) & 0x7FF == 2047
    assert result.word & 0xFFF == 0x800
    times[45] = 32767
    assert compare(45, energies, times, 0, table, 64).dt == 2047


def test_no_vertex_uses_bin_zero():
    energies = [0] * 200
    energies[45] = 1000
    table = [[0] * 16 for _ in range(200)]
    table[45][0] = 10
    table[45][5] = 20
    words, _ = candidates(energies, [0] * 200, None, table, 256, 64)
    assert words[0] & 0xFFF == (-160) & 0xFFF
    words, _ = candidates(energies, [0] * 200, 5, table, 256, 64)
    assert words[0] & 0xFFF == (-320) & 0xFFF


# ----------------------------------------------------------------------------
# Lane and block
# ----------------------------------------------------------------------------

def test_lane_history():
    lane = LaneModel(4, samples=4)
    cal = [row([4096, 0, 0, 0])] * 25
    for crossing in range(3):
        lane.crossing(True, [crossing + 10] * 25)
        assert all(r.flags == 1 for r in lane.fit_all(cal))
    lane.crossing(True, [99] * 25)
    results = lane.fit_all(cal)
    assert [r.crystal for r in results] == list(range(25))
    assert all(r.energy == 99 and r.flags == 0 for r in results)
    lane.crossing(False, [99] * 25)
    for _ in range(3):
        assert all(r.flags == 1 for r in lane.fit_all(cal))
        lane.crossing(True, [5] * 25)
    assert all(r.flags == 1 for r in lane.fit_all(cal))
    lane.crossing(True, [5] * 25)
    assert all(r.flags == 0 for r in lane.fit_all(cal))


def test_block_crossing():
    block = BlockModel(samples=4)
    cal = [[row([4096, 0, 0, 0], [256, 0, 0, 0], offset=-20)] * 25] * 8
    setting = BlockConfig(seed_threshold=256, late_threshold=64)
    quiet = [0] * 25
    hot = [0] * 25
    hot[12] = 900
    for crossing in range(4):
        inputs = [(True, quiet)] * 8
        inputs[6] = (True, hot)
        result = block.crossing(inputs, cal, setting, vertex_bin=None)
    g = global_index(6, 12)
    assert result.energies[g] == 900
    assert result.times[g] == 16 - 20 - 1
    assert result.seeds == [g]
    assert not result.overflow and result.vertex_missing
    assert result.words == [(g << 23) | ((900 >> 5) << 12) | (-5 & 0xFFF)]


# ----------------------------------------------------------------------------
# Link rules
# ----------------------------------------------------------------------------

def frames_for(count, seed=3):
    rng = random.Random(seed)
    return [LinkFrame(samples=[rng.randrange(4096) for _ in range(25)])
            for _ in range(count)]


def pattern(results):
    marks = {True: "G", False: ".", None: "?"}
    return "".join(marks[r.good] for r in results)


def test_link_lock_and_samples():
    frames = frames_for(8)
    results = link_crossings(frames, 2, first_crossing=3562)
    assert pattern(results) == "..GGGGGG"
    assert [r.crossing for r in results[:3]] == [3562, 3563, 0]
    assert results[4].samples == frames[4].samples


def test_link_single_faults():
    for fault in ("crc_error", "bad_sync", "tower", "whole"):
        frames = frames_for(10)
        if fault == "tower":
            frames[5].tower = 3
        elif fault == "whole":
            frames[5].dropped = tuple(range(16))
        else:
            setattr(frames[5], fault, True)
        assert pattern(link_crossings(frames, 2)) == "..GGG.GGGG", fault


def test_link_lock_loss():
    frames = frames_for(12)
    frames[6].bad_sync = True
    frames[7].bad_sync = True
    assert pattern(link_crossings(frames, 2, read_lag=6)) == "..GGGG....GG"
    assert pattern(link_crossings(frames, 2, read_lag=54)) == "..GGG.....GG"
    assert pattern(link_crossings(frames, 2)) == "..GGG?....GG"


def test_link_dropped_word():
    frames = frames_for(12)
    frames[5].dropped = (15,)
    assert pattern(link_crossings(frames, 2)) == "..GGG.....GG"


def test_link_reset():
    frames = frames_for(12)
    frames[6].reset_before = True
    assert pattern(link_crossings(frames, 2, read_lag=6)) == "..GG?...GGGG"
    assert pattern(link_crossings(frames, 2, read_lag=54)) == "..G.....GGGG"
    assert pattern(link_crossings(frames, 2, read_lag=30)) == "..GG....GGGG"


def test_link_replaced_word():
    frames = frames_for(8)
    assert pattern(link_crossings(frames, 2, read_lag=54.5)) == "..GGGGGG"
    assert pattern(link_crossings(frames, 2, read_lag=55)) == "..??????"
    assert pattern(link_crossings(frames, 2, read_lag=55.7)) == "........"
    assert pattern(link_crossings(frames, 2, read_lag=57.1)) == "........"
    assert all(r.samples == [0] * 25 for r in link_crossings(frames, 2, read_lag=56))


# ----------------------------------------------------------------------------
# Replaced-word check against the buffer timing
# ----------------------------------------------------------------------------
# Times in core cycles from edge V + 28X. Stream word m is written with its
# Gray pointer at T + 1.75(m + 1), and the change reaches the first
# synchronizer stage OFFSET later. A change within WINDOW of an edge may be
# taken there or one edge later. The check fires if word 32 has passed the
# first stage by edge R + 3, so that the read side sees it after R + 4.
WINDOW = Fraction(1, 50)


def first_stage_edges(arrival):
    edge = arrival.__floor__() + 1
    edges = {edge}
    if arrival - (edge - 1) < WINDOW:
        edges.add(edge - 1)
    if edge - arrival < WINDOW:
        edges.add(edge + 1)
    return edges


def replaced_fires(arrival_t, delay, offset):
    arrival = arrival_t + Fraction(7, 4) * 33 + offset
    return {edge <= delay + 3 for edge in first_stage_edges(arrival)}


def capture_margin(arrival_t, delay):
    return min(arrival_t + Fraction(7, 4) * (n + 33) - (delay + (7 * n) // 4 + 1)
               for n in range(16))


def sweep():
    low, high = (Fraction(x).limit_denominator(1000) for x in link.CROSSING_OFFSET)
    offsets = [low + (high - low) * k / 43 for k in range(44)]
    for step in range(64):
        arrival_t = 20 + Fraction(step, 64)
        for delay in range(70, 82):
            for offset in offsets:
                yield arrival_t, delay, offset


def test_replaced_fires_below_one_cycle_of_margin():
    for arrival_t, delay, offset in sweep():
        if capture_margin(arrival_t, delay) < 1:
            assert replaced_fires(arrival_t, delay, offset) == {True}, (arrival_t, delay, offset)


def test_replaced_never_fires_in_legal_range():
    for arrival_t, delay, offset in sweep():
        if delay <= arrival_t.__floor__() + link.READ_LAG_MAX:
            assert replaced_fires(arrival_t, delay, offset) == {False}, (arrival_t, delay, offset)


def test_replaced_threshold_matches_model():
    for arrival_t, delay, offset in sweep():
        lag = delay - arrival_t
        fires = replaced_fires(arrival_t, delay, offset)
        if lag > link.REPLACED_LAG + offset + WINDOW:
            assert fires == {True}
        elif lag < link.REPLACED_LAG + offset - WINDOW:
            assert fires == {False}


def test_replaced_fires_at_old_top_of_range():
    # D = floor(T) + 55 was legal in release 1.0 and can fire here
    assert True in replaced_fires(Fraction(201, 10), 75, Fraction(0))


def test_no_pointer_rule_separates():
    # The same pointer arrivals for a legal and an unsafe delay
    legal = (Fraction(20), 75, Fraction(0))
    unsafe = (Fraction(1924, 100), 75, Fraction(76, 100))
    assert capture_margin(*legal[:2]) >= Fraction(7, 4)
    assert capture_margin(*unsafe[:2]) < 1
    assert legal[0] + legal[2] == unsafe[0] + unsafe[2]
    assert link.CROSSING_OFFSET[1] >= 0.76


def test_link_crossing_field_two_ahead():
    frames = frames_for(12)
    frames[5].crossing = 7
    results = link_crossings(frames, 2)
    assert pattern(results) == "..GGG..G.GGG"
    assert results[7].samples == frames[5].samples


def test_link_crossing_field_one_ahead():
    frames = frames_for(12)
    frames[5].crossing = 6
    results = link_crossings(frames, 2)
    assert pattern(results) == "..GGG.G.GGGG"
    assert results[6].samples == frames[5].samples


def test_link_sync_pattern_in_samples():
    frames = frames_for(8)
    frames[0].dropped = (0, 1, 2)
    assert pattern(link_crossings(frames, 2)) == "...GGGGG"
    frames[0].samples[0] = config.SYNC
    assert pattern(link_crossings(frames, 2)) == "....GGGG"


@pytest.mark.parametrize("samples", [3, 5])
def test_other_window_lengths(samples):
    lane = LaneModel(1, samples)
    weights = [0] * samples
    weights[samples - 1] = 4096
    cal = [pack_cal_row(weights, [0] * samples, 0, 0)] * 25
    for crossing in range(samples):
        lane.crossing(True, [crossing + 1] * 25)
    results = lane.fit_all(cal)
    assert all(r.energy == 1 and r.flags == 0 for r in results)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_register_reset_values_and_errors():
    regs = RegisterModel()
    assert regs.read(0x0000) == (0x43545401, False)
    assert regs.read(0x0008) == (64, False)
    assert regs.read(0x000C) == (256, False)
    assert regs.read(0x0010) == (64, False)
    assert regs.write(0x0008, 31)
    assert regs.read(0x0008).data == 64
    assert not regs.write(0x0008, 511)
    assert regs.read(0x000A).data == 511
    assert regs.read(0x0024).error
    assert regs.write(0x4C80, 0)
    assert regs.write(0x8000 + 25 * 32, 0)
    assert regs.read(0x8000 + 8 * 1024).error
    regs.core_in_reset = True
    assert regs.read(0x000C).error
    assert regs.read(0x0020) == (0, False)
    regs.core_in_reset = False
    assert not regs.write(0x0010, 0xFFF)
    assert regs.late_threshold == -1
    regs.set_errors(0xFF0107)
    assert not regs.write(0x0018, 0x000102)
    assert regs.read(0x0018).data == 0xFF0005


@pytest.mark.parametrize("samples, words", [(3, 4), (4, 5), (5, 6)])
def test_register_windows(samples, words):
    assert config.cal_words(samples) == words
    regs = RegisterModel(samples)
    row_words = [0x11111111 * (w + 1) for w in range(words - 1)] + [0x5555]
    base = 0x8000 + 3 * 1024 + 7 * 32

    # Words below the last one only stage
    for w, word in enumerate(row_words[:-1]):
        regs.write(base + 4 * w, word)
    assert regs.read(base + 8).data == 0
    regs.write(base + 4 * (words - 1), row_words[-1])
    assert regs.read(base + 8).data == 0x33333333
    assert regs.read(base + 4 * (words - 1)).data == 0x5555

    # Words past the row
    for w in range(words, 8):
        assert not regs.write(base + 4 * w, 0xFFFFFFFF)
        assert regs.read(base + 4 * w) == (0, False)
    assert regs.active_cal_rows(3)[7] == 0
    regs.write(0x0004, 1)
    assert regs.active_cal_rows(3)[7] == join_words(row_words)
    assert regs.read(base + 8).data == 0

    # Pedestal and offset through the last word
    packed = pack_cal_row([7] * samples, [-7] * samples, 0xABC, -1234)
    for w, word in enumerate(split_words(packed, words)):
        regs.write(base + 4 * w, word)
    regs.write(0x0004, 0)
    assert unpack_cal_row(regs.active_cal_rows(3)[7], samples) == \
        ([7] * samples, [-7] * samples, 0xABC, -1234)
    table = [[0] * 16 for _ in range(200)]
    table[199] = list(range(100, 116))
    for w, word in enumerate(split_words(pack_exp_row(table[199]), 4)):
        regs.write(0x4000 + 199 * 16 + 4 * w, word)
    assert regs.exp_table() == table


def test_output_slots():
    assert output_slots([5, 6]) == [(1, 5), (1, 6)] + [(0, 0)] * 6
    assert output_slots([]) == [(0, 0)] * 8
