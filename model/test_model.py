import math
import random
from collections import namedtuple

import pytest

from model.dalea_model import (
    ABORT_WORD, FILTERS, RESULT_WORDS, WINDOW_WORDS, Config, DaleaUnit, block_packet, clip3,
    config_packets, cost_block, cost_pair, decode_result, dequantize, filter_packet, forward_transform,
    idct4, inverse_transform, lambda_packet, parse_window, predict, quant_packet, quantize, rate_packet,
    result_words, round2, sync_packet, tile_rate, window_packet)

FINEST = Config(q_dc=4, q_ac=4, recip_dc=16384, recip_ac=16384)
Job = namedtuple("Job", "tag window src phase_x phase_y round_offset")
WEST_SYNC = [(1, 0)]


def make_job(tag, seed=None):
    rng = random.Random(tag if seed is None else seed)
    window = [[rng.randrange(256) for _ in range(15)] for _ in range(15)]
    src = [[clip3(0, 255, window[r + 3][c + 3] + rng.randint(-24, 24)) for c in range(8)] for r in range(8)]
    return Job(tag, window, src, rng.randrange(16), rng.randrange(16), rng.randrange(256))


def expected(job, cfg=None):
    result = cost_block(job.window, job.src, job.phase_x, job.phase_y, job.round_offset, cfg or Config())
    return result_words(job.tag, result)


def west(job):
    return window_packet(job.tag, job.window)


def north(job):
    return block_packet(job.tag, job.phase_x, job.phase_y, job.round_offset, job.src)


def synced_unit():
    unit = DaleaUnit()
    unit.feed_west(WEST_SYNC)
    unit.feed_north(sync_packet())
    return unit


def run(windows, blocks):
    unit = synced_unit()
    for words in windows:
        unit.feed_west(words)
    for words in blocks:
        unit.feed_north(words)
    return unit.results()


def tags_of(results):
    return [words[0] & 0xFFFF for words in results]


def dct_matrix():
    return [[(0.5 if k == 0 else math.sqrt(0.5)) * math.cos((2 * n + 1) * k * math.pi / 8)
             for n in range(4)] for k in range(4)]


# FILTER TABLES

def test_filter_table_shape_and_sums():
    assert len(FILTERS) == 3
    for taps_by_phase in FILTERS:
        assert len(taps_by_phase) == 16
        assert tuple(taps_by_phase[0]) == (0, 0, 0, 128, 0, 0, 0, 0)
        for taps in taps_by_phase:
            assert len(taps) == 8
            assert sum(taps) == 128
            assert all(tap % 2 == 0 for tap in taps)


def test_filter_phases_mirror():
    # Phase p and phase 16 - p are reverses of each other in all three rows
    for taps_by_phase in FILTERS:
        for p in range(1, 16):
            assert tuple(taps_by_phase[p]) == tuple(reversed(taps_by_phase[16 - p]))


def test_horizontal_range_matches_interface():
    low = min(round2(sum(t for t in taps if t < 0) * 255, 3) for f in FILTERS for taps in f)
    high = max(round2(sum(t for t in taps if t > 0) * 255, 3) for f in FILTERS for taps in f)
    assert (low, high) == (-1785, 5865)


# PREDICTION

def direct_prediction(window, h, v, phase_x, phase_y):
    hpass = [[0] * 8 for _ in range(15)]
    for r in range(15):
        for c in range(8):
            total = 0
            for t in range(8):
                total += FILTERS[h][phase_x][t] * window[r][c + t]
            hpass[r][c] = round2(total, 3)
    pred = [[0] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            total = 0
            for t in range(8):
                total += FILTERS[v][phase_y][t] * hpass[r + t][c]
            pred[r][c] = clip3(0, 255, round2(total, 11))
    return pred


def test_prediction_matches_direct_sums():
    rng = random.Random(11)
    for _ in range(40):
        window = [[rng.randrange(256) for _ in range(15)] for _ in range(15)]
        h, v, px, py = rng.randrange(3), rng.randrange(3), rng.randrange(16), rng.randrange(16)
        assert predict(window, h, v, px, py) == direct_prediction(window, h, v, px, py)


def test_prediction_integer_position_copies_window():
    window = [[(7 * r + 13 * c) % 256 for c in range(15)] for r in range(15)]
    for h in range(3):
        for v in range(3):
            assert predict(window, h, v, 0, 0) == [row[3:11] for row in window[3:11]]


def test_prediction_of_flat_window_is_flat():
    for value in (0, 1, 128, 255):
        window = [[value] * 15 for _ in range(15)]
        for k in range(9):
            for phase in range(16):
                assert predict(window, k // 3, k % 3, phase, 15 - phase) == [[value] * 8] * 8


def test_prediction_clips_overshoot():
    # A step edge overshoots with the sharp filter at half-pel
    window = [[255 if c >= 7 else 0 for c in range(15)] for _ in range(15)]
    hpass_raw = round2(sum(FILTERS[2][8][t] * window[0][t] for t in range(8)), 3)
    assert hpass_raw < 0
    pred = predict(window, 2, 0, 8, 0)
    assert all(0 <= x <= 255 for row in pred for x in row)
    assert pred[0][0] == 0


# TRANSFORMS

def test_forward_transform_is_eight_times_orthonormal():
    basis = dct_matrix()
    rng = random.Random(3)
    for _ in range(300):
        residual = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
        coeffs = forward_transform(residual)
        for k in range(4):
            for m in range(4):
                ideal = 8 * sum(basis[k][i] * basis[m][j] * residual[i][j] for i in range(4) for j in range(4))
                assert abs(coeffs[k][m] - ideal) <= 3
                assert -32768 <= coeffs[k][m] <= 32767


def test_inverse_transform_is_eighth_of_orthonormal():
    basis = dct_matrix()
    rng = random.Random(4)
    for _ in range(300):
        dequant = [[rng.randint(-2000, 2000) for _ in range(4)] for _ in range(4)]
        out = inverse_transform(dequant)
        for i in range(4):
            for j in range(4):
                ideal = sum(basis[k][i] * basis[m][j] * dequant[k][m] for k in range(4) for m in range(4)) / 8
                assert abs(out[i][j] - ideal) <= 1


def test_inverse_row_clamps_butterfly_sums():
    assert idct4([32767] * 4, 16) == [32767, -17735, 17735, 3528]
    assert idct4([-32768, 0, -32768, 0], 16) == [-32768, 0, 0, -32768]


def test_inverse_transform_clamps_row_outputs():
    out = inverse_transform([[32767] * 4 for _ in range(4)])
    assert [out[i][0] for i in range(4)] == [2048, -1108, 1108, 221]
    assert out[0] == [2048, -2048, 2048, 600]


def test_dequantize_masks_and_clamps():
    cfg = Config(q_dc=0x1001, q_ac=0xFFFF)
    levels = [[0x1000, 1, -1, 0], [300, -300, 0, 0], [0, 0, 0, 0], [0, 0, 0, 0]]
    out = dequantize(levels, cfg)
    assert out[0][0] == (0x1000 * 0x1001) & 0xFFFFFF
    assert out[0][0] == 0x1000
    assert out[0][1] == 32767
    assert out[0][2] == -32768
    assert out[1][0] == 32767
    assert out[1][1] == -32768


def test_quantize_rounding_and_sign():
    cfg = Config(recip_dc=16384, recip_ac=6553)
    coeffs = [[-10, 10, -9, 9], [0, 41, -41, 1], [0, 0, 0, 0], [0, 0, 0, 0]]
    levels = quantize(coeffs, 128, cfg)
    assert levels[0][0] == -3
    assert levels[0][1] == 1
    assert levels[0][2] == -1
    assert levels[1][1] == 4
    assert levels[1][2] == -4
    assert quantize(coeffs, 0, cfg)[1][1] == 4
    dc_only = [[1, 0, 0, 0]] + [[0] * 4] * 3
    assert quantize(dc_only, 191, cfg)[0][0] == 0
    assert quantize(dc_only, 192, cfg)[0][0] == 1
    assert quantize([[0] * 4] * 4, 255, cfg) == [[0] * 4] * 4


# ROUND TRIP AT THE FINEST STEP

def round_trip_error(residual):
    levels = quantize(forward_transform(residual), 128, FINEST)
    out = inverse_transform(dequantize(levels, FINEST))
    return max(abs(out[i][j] - residual[i][j]) for i in range(4) for j in range(4))


def extreme_tiles():
    tiles = [[[255] * 4 for _ in range(4)], [[-255] * 4 for _ in range(4)], [[0] * 4 for _ in range(4)]]
    for high, low in ((255, -255), (255, 0), (0, -255), (1, -1)):
        tiles.append([[high if (i + j) % 2 == 0 else low for j in range(4)] for i in range(4)])
        tiles.append([[low if (i + j) % 2 == 0 else high for j in range(4)] for i in range(4)])
        tiles.append([[high if j % 2 == 0 else low for j in range(4)] for i in range(4)])
        tiles.append([[high if i % 2 == 0 else low for j in range(4)] for i in range(4)])
        tiles.append([[high if i < 2 else low for j in range(4)] for i in range(4)])
        tiles.append([[high if (i // 2 + j // 2) % 2 == 0 else low for j in range(4)] for i in range(4)])
    for i in range(4):
        for j in range(4):
            for value in (255, -255):
                impulse = [[0] * 4 for _ in range(4)]
                impulse[i][j] = value
                tiles.append(impulse)
    return tiles


def test_round_trip_extreme_tiles():
    for tile in extreme_tiles():
        assert round_trip_error(tile) <= 1, tile


def test_round_trip_random_tiles():
    rng = random.Random(2024)
    for n in range(4000):
        if n % 2:
            tile = [[rng.randint(-255, 255) for _ in range(4)] for _ in range(4)]
        else:
            tile = [[rng.choice((-255, -254, -1, 0, 1, 254, 255)) for _ in range(4)] for _ in range(4)]
        assert round_trip_error(tile) <= 1, tile


def test_round_trip_through_prediction():
    rng = random.Random(9)
    for _ in range(5):
        job = make_job(0, seed=rng.randrange(1 << 30))
        result = cost_block(job.window, job.src, job.phase_x, job.phase_y, 128, FINEST)
        for pair in result.pairs:
            assert all(abs(pair.recon[r][c] - job.src[r][c]) <= 1 for r in range(8) for c in range(8))


# RATE, COST AND WINNER

def test_rate_counts_skip_and_levels():
    window = [[100] * 15 for _ in range(15)]
    src = [[100] * 8 for _ in range(8)]
    src[0][0] = 200
    pair = cost_pair(window, src, 4, 0, 0, 128, Config())
    assert pair.levels[1] == pair.levels[2] == pair.levels[3] == [[0] * 4] * 4
    nonzero = [abs(x) for row in pair.levels[0] for x in row]
    cfg = Config()
    tile0 = cfg.rate_coded + sum(cfg.rate_level[min(x, 15)] for x in nonzero)
    assert any(nonzero)
    assert pair.R == cfg.filter_cost[4] + tile0 + 3 * cfg.rate_skip
    assert pair.J == 256 * pair.D + cfg.lam * pair.R


def test_tile_rate_saturates_at_fifteen():
    cfg = Config(rate_level=[100 + i for i in range(16)], rate_skip=1, rate_coded=1000)
    assert tile_rate([[0] * 4 for _ in range(4)], cfg) == 1
    levels = [[14, -15, 16, -300], [1, 0, 0, 0], [0] * 4, [0] * 4]
    assert tile_rate(levels, cfg) == 1000 + 114 + 3 * 115 + 101 + 11 * 100


def test_winner_least_cost_ties_to_lower_index():
    window = [[90] * 15 for _ in range(15)]
    src = [[(r * 8 + c) % 200 for c in range(8)] for r in range(8)]
    tied = cost_block(window, src, 5, 11, 100, Config(filter_cost=[7] * 9))
    assert len({pair.J for pair in tied.pairs}) == 1
    assert tied.k == 0
    picked = cost_block(window, src, 5, 11, 100, Config(filter_cost=[9, 9, 9, 9, 3, 3, 9, 3, 9]))
    assert picked.k == 4
    assert picked.J == min(pair.J for pair in picked.pairs)


def test_cost_block_agrees_with_cost_pair():
    job = make_job(77)
    cfg = Config()
    block = cost_block(job.window, job.src, job.phase_x, job.phase_y, job.round_offset, cfg)
    for k in range(9):
        pair = cost_pair(job.window, job.src, k, job.phase_x, job.phase_y, job.round_offset, cfg)
        assert (pair.D, pair.R, pair.J, pair.levels, pair.recon) == \
            (block.pairs[k].D, block.pairs[k].R, block.pairs[k].J, block.pairs[k].levels, block.pairs[k].recon)
    winner = block.pairs[block.k]
    assert (block.D, block.R, block.J, block.levels, block.recon) == \
        (winner.D, winner.R, winner.J, winner.levels, winner.recon)
    assert all(pair.J > block.J for pair in block.pairs[:block.k])
    assert all(pair.J >= block.J for pair in block.pairs[block.k:])


def largest_config():
    return Config(lam=(1 << 20) - 1, q_dc=0, q_ac=0, recip_dc=0xFFFF, recip_ac=0xFFFF,
                  rate_level=[4095] * 16, rate_skip=4095, rate_coded=4095, filter_cost=[4095] * 9)


def test_largest_distortion_and_cost():
    window = [[0] * 15 for _ in range(15)]
    src = [[255] * 8 for _ in range(8)]
    result = cost_block(window, src, 7, 3, 255, largest_config())
    assert result.D == 4161600
    assert result.R == 282555
    assert result.J == 256 * 4161600 + ((1 << 20) - 1) * 282555
    assert result.J < 1 << 39
    assert result.k == 0
    assert all(x == 0 for row in result.recon for x in row)

    packet = decode_result(result_words(0xFFFF, result))
    assert (packet.tag, packet.k, packet.D, packet.R, packet.J) == (0xFFFF, 0, 4161600, 282555, result.J)


def test_largest_distortion_with_all_levels_zero():
    window = [[0] * 15 for _ in range(15)]
    src = [[255] * 8 for _ in range(8)]
    cfg = largest_config().copy(recip_dc=0, recip_ac=0)
    result = cost_block(window, src, 0, 0, 255, cfg)
    assert result.D == 4161600
    assert result.R == 5 * 4095
    assert all(x == 0 for tile in result.levels for row in tile for x in row)


# PACKETS

def test_window_packet_layout():
    window = [[(16 * r + c) & 0xFF for c in range(15)] for r in range(15)]
    packet = window_packet(0x1234, window)
    assert len(packet) == WINDOW_WORDS
    assert [last for last, _ in packet] == [0] * 30 + [1]
    assert packet[0][1] == 0x1234
    assert packet[1][1] == 0x0706050403020100
    assert packet[2][1] == 0x000E0D0C0B0A0908
    assert packet[29][1] == 0xE7E6E5E4E3E2E1E0
    assert packet[30][1] == 0x00EEEDECEBEAE9E8
    assert parse_window([word for _, word in packet]) == (0x1234, window)


def test_block_packet_layout():
    src = [[(r * 8 + c) for c in range(8)] for r in range(8)]
    packet = block_packet(0xABCD, 5, 9, 0x80, src)
    assert len(packet) == 9
    assert [last for last, _ in packet] == [0] * 8 + [1]
    assert packet[0][1] == 1 | 8 << 4 | 0xABCD << 12 | 5 << 28 | 9 << 32 | 0x80 << 36
    assert packet[1][1] == 0x0706050403020100
    assert packet[8][1] == 0x3F3E3D3C3B3A3938


def test_configuration_packet_layouts():
    assert lambda_packet(0xFFFFF) == [(0, 2 | 1 << 4), (1, 0xFFFFF)]
    assert quant_packet(1, 2, 3, 4) == [(0, 3 | 1 << 4), (1, 1 | 2 << 16 | 3 << 32 | 4 << 48)]

    rate = rate_packet(list(range(1, 17)), 0xABC, 0xFFF)
    assert rate[0] == (0, 4 | 5 << 4)
    assert rate[1] == (0, 1 | 2 << 16 | 3 << 32 | 4 << 48)
    assert rate[4] == (0, 13 | 14 << 16 | 15 << 32 | 16 << 48)
    assert rate[5] == (1, 0xABC | 0xFFF << 16)

    costs = filter_packet([0xFFF] * 9)
    assert costs[0] == (0, 5 | 3 << 4)
    assert costs[1] == (0, 0x0FFF0FFF0FFF0FFF)
    assert costs[3] == (1, 0xFFF)

    assert sync_packet() == [(1, 0)]
    assert ABORT_WORD == 0xF0000


def test_result_packet_layout_and_round_trip():
    job = make_job(5)
    result = cost_block(job.window, job.src, job.phase_x, job.phase_y, job.round_offset, Config())
    words = result_words(0xBEEF, result)
    assert len(words) == RESULT_WORDS
    assert all(0 <= word < 1 << 64 for word in words)
    assert words[0] == 0xBEEF | result.k << 16 | result.D << 20 | result.R << 42
    assert words[1] == result.J
    assert words[2 + 4 * 3 + 2] & 0xFFFF == result.levels[3][2][0] & 0xFFFF
    assert words[18 + 2 * 1 + 1] >> 32 & 0xFF == result.recon[0][7]
    assert words[18 + 2 * 2] >> 24 & 0xFF == result.recon[7][0]

    packet = decode_result(words)
    assert (packet.tag, packet.k, packet.D, packet.R, packet.J) == (0xBEEF, result.k, result.D, result.R, result.J)
    assert packet.levels == result.levels
    assert packet.recon == result.recon


def test_negative_levels_are_twos_complement():
    window = [[200] * 15 for _ in range(15)]
    src = [[20] * 8 for _ in range(8)]
    result = cost_block(window, src, 0, 0, 128, Config())
    assert result.levels[0][0][0] < 0
    words = result_words(1, result)
    assert words[2] & 0xFFFF == result.levels[0][0][0] + 0x10000
    assert decode_result(words).levels == result.levels


# STREAM MODEL

def test_blocks_pair_by_tag():
    jobs = [make_job(tag) for tag in (10, 11, 12)]
    results = run([west(j) for j in jobs], [north(j) for j in jobs])
    assert results == [expected(j) for j in jobs]


def test_arrival_order_does_not_matter():
    jobs = [make_job(tag) for tag in (3, 4, 5, 6)]
    unit = synced_unit()
    unit.feed_north(north(jobs[0]) + north(jobs[1]))
    unit.feed_west(west(jobs[1]))
    unit.feed_west(west(jobs[2]) + west(jobs[3]))
    unit.feed_north(north(jobs[2]) + north(jobs[3]))
    assert tags_of(unit.results()) == [4, 5, 6]
    assert unit.results() == [expected(j) for j in jobs[1:]]


def test_window_behind_is_dropped():
    jobs = [make_job(tag) for tag in (1, 2, 3)]
    results = run([west(j) for j in jobs], [north(j) for j in jobs[1:]])
    assert results == [expected(j) for j in jobs[1:]]


def test_block_behind_is_dropped():
    jobs = [make_job(tag) for tag in (1, 2, 3)]
    results = run([west(j) for j in jobs[1:]], [north(j) for j in jobs])
    assert results == [expected(j) for j in jobs[1:]]


def test_gap_in_both_streams():
    jobs = {tag: make_job(tag) for tag in range(1, 7)}
    windows = [west(jobs[t]) for t in (1, 2, 4, 5, 6)]
    blocks = [north(jobs[t]) for t in (1, 3, 4, 6)]
    assert tags_of(run(windows, blocks)) == [1, 4, 6]


def test_tags_wrap_at_65536():
    jobs = {tag: make_job(tag) for tag in (65534, 65535, 0, 1)}
    results = run([west(jobs[t]) for t in (65535, 0, 1)], [north(jobs[t]) for t in (65534, 65535, 0, 1)])
    assert results == [expected(jobs[t]) for t in (65535, 0, 1)]

    # Block 65535 is behind window 0 across the wrap, so the block goes
    results = run([west(jobs[t]) for t in (0, 1)], [north(jobs[t]) for t in (65535, 0, 1)])
    assert tags_of(results) == [0, 1]

    # Window 65535 is behind block 0 across the wrap, so the window goes
    results = run([west(jobs[t]) for t in (65535, 0)], [north(jobs[t]) for t in (0,)])
    assert tags_of(results) == [0]


def test_half_range_difference_drops_window():
    low, high = make_job(0), make_job(0x8000)
    assert run([west(low)], [north(high)]) == []
    unit = synced_unit()
    unit.feed_west(west(low))
    unit.feed_north(north(high))
    assert ("west", "tag behind", 0) in unit.drops
    unit.feed_west(west(high))
    assert tags_of(unit.results()) == [0x8000]


def test_unknown_types_are_dropped():
    jobs = [make_job(tag) for tag in (20, 21)]
    junk = []
    for packet_type in range(6, 16):
        length = packet_type - 5
        payload = [north(jobs[1])[0][1]] * length
        junk += [(int(i == length), word) for i, word in enumerate([packet_type | length << 4] + payload)]
    results = run([west(j) for j in jobs], [north(jobs[0]) + junk + north(jobs[1])])
    assert results == [expected(j) for j in jobs]


def test_wrong_length_field_is_dropped():
    jobs = [make_job(tag) for tag in (30, 31, 32)]
    bad_block = north(jobs[1])
    bad_block[0] = (0, bad_block[0][1] & ~0xFF0 | 7 << 4)
    bad_block = bad_block[:-1]
    bad_block[-1] = (1, bad_block[-1][1])
    bad_lambda = [(0, 2 | 2 << 4), (0, 50000), (1, 50000)]
    results = run([west(j) for j in jobs], [north(jobs[0]) + bad_block + bad_lambda + north(jobs[2])])
    assert results == [expected(jobs[0]), expected(jobs[2])]


def test_short_and_long_block_packets_are_cancelled():
    jobs = [make_job(tag) for tag in (40, 41, 42, 43)]
    short = north(jobs[1])[:5]
    short[-1] = (1, short[-1][1])
    long = north(jobs[2])
    long[-1] = (0, long[-1][1])
    long.append((1, 0))
    unit = synced_unit()
    unit.feed_north(north(jobs[0]) + short + long + north(jobs[3]))
    unit.feed_west(sum((west(j) for j in jobs), []))
    assert unit.results() == [expected(jobs[0]), expected(jobs[3])]
    assert ("pair", "cancelled", 41) in unit.drops
    assert ("pair", "cancelled", 42) in unit.drops


def test_header_with_last_is_cancelled():
    jobs = [make_job(tag) for tag in (44, 45)]
    header_only = [(1, north(jobs[0])[0][1])]
    results = run([west(j) for j in jobs], [header_only + north(jobs[1])])
    assert results == [expected(jobs[1])]


def test_wrong_length_windows_are_dropped():
    jobs = [make_job(tag) for tag in (50, 51, 52, 53)]
    short = west(jobs[1])[:30]
    short[-1] = (1, short[-1][1])
    long = west(jobs[2])
    long[-1] = (0, long[-1][1])
    long.append((1, 0))
    windows = [west(jobs[0]), short, long, [(1, 0)], west(jobs[3])]
    results = run(windows, [north(j) for j in jobs])
    assert results == [expected(jobs[0]), expected(jobs[3])]


def test_configuration_applies_to_later_blocks_only():
    jobs = [make_job(tag) for tag in (60, 61, 62)]
    changed = Config(lam=40000, q_dc=8, q_ac=12, recip_dc=8192, recip_ac=5461,
                     rate_level=[10 * i + 5 for i in range(16)], rate_skip=3, rate_coded=70,
                     filter_cost=[100, 0, 200, 5, 6, 7, 300, 8, 9])
    assert expected(jobs[1]) != expected(jobs[1], changed)

    unit = synced_unit()
    unit.feed_north(north(jobs[0]) + config_packets(changed) + north(jobs[1]))
    unit.feed_west(west(jobs[0]) + west(jobs[1]))
    unit.feed_north(lambda_packet(1024) + north(jobs[2]))
    unit.feed_west(west(jobs[2]))
    assert unit.results() == [expected(jobs[0]), expected(jobs[1], changed),
                              expected(jobs[2], changed.copy(lam=1024))]


def test_broken_configuration_has_no_effect():
    jobs = [make_job(tag) for tag in (70, 71)]
    short_quant = [(1, 3 | 1 << 4)]
    short_rate = rate_packet([0] * 16, 0, 0)[:4]
    short_rate[-1] = (1, short_rate[-1][1])
    long_filter = filter_packet([999] * 9)
    long_filter[-1] = (0, long_filter[-1][1])
    long_filter.append((1, 0))
    sync = sync_packet()
    broken = short_quant + short_rate + long_filter + sync
    assert expected(jobs[1]) != expected(jobs[1], Config(rate_level=[0] * 16, rate_skip=0, rate_coded=0))
    results = run([west(j) for j in jobs], [north(jobs[0]) + broken + north(jobs[1])])
    assert results == [expected(j) for j in jobs]


def test_streams_discarded_until_sync():
    jobs = [make_job(tag) for tag in (80, 81)]
    unit = DaleaUnit()
    unit.feed_west(west(jobs[0]))
    unit.feed_north(north(jobs[0]))
    unit.feed_west(WEST_SYNC + west(jobs[1]))
    unit.feed_north(sync_packet() + north(jobs[1]))
    assert unit.results() == [expected(jobs[1])]


def test_discard_runs_through_first_one_word_packet():
    jobs = [make_job(tag) for tag in (84, 85, 86)]
    unit = DaleaUnit()
    unit.feed_west(west(jobs[0]) + west(jobs[1]) + WEST_SYNC + west(jobs[2]))
    unit.feed_north(north(jobs[0]) + north(jobs[1]) + sync_packet() + north(jobs[2]))
    assert unit.results() == [expected(jobs[2])]


def test_reset_mid_packet_and_defaults():
    jobs = [make_job(tag) for tag in (90, 91, 92)]
    unit = synced_unit()
    unit.feed_north(lambda_packet(7) + north(jobs[0]))
    unit.feed_west(west(jobs[0]) + west(jobs[1])[:12])
    assert unit.results() == [expected(jobs[0], Config(lam=7))]

    # The senders finish the interrupted packets, then send their sync packets
    unit.reset()
    assert unit.results() == []
    assert unit.cfg == Config()
    unit.feed_west(west(jobs[1])[12:] + WEST_SYNC)
    unit.feed_north(north(jobs[1])[3:] + sync_packet())
    unit.feed_west(west(jobs[2]))
    unit.feed_north(north(jobs[2]))
    assert unit.results() == [expected(jobs[2])]


def test_one_word_tail_after_reset_acts_as_sync():
    jobs = [make_job(tag) for tag in (100, 101)]
    unit = synced_unit()
    unit.reset()
    unit.feed_west(west(jobs[0])[-1:] + WEST_SYNC + west(jobs[1]))
    unit.feed_north(north(jobs[0])[-1:] + sync_packet() + north(jobs[1]))
    assert unit.results() == [expected(jobs[1])]
    assert ("west", "wrong length", 1) in unit.drops


def test_largest_case_through_stream():
    job = Job(0xFFFF, [[0] * 15 for _ in range(15)], [[255] * 8 for _ in range(8)], 15, 15, 255)
    unit = synced_unit()
    unit.feed_north(config_packets(largest_config()) + north(job))
    unit.feed_west(west(job))
    [words] = unit.results()
    packet = decode_result(words)
    assert (packet.tag, packet.k, packet.D, packet.R) == (0xFFFF, 0, 4161600, 282555)
    assert packet.J == 256 * 4161600 + ((1 << 20) - 1) * 282555
    assert words[1] >> 40 == 0


@pytest.mark.parametrize("lam", [0, 1, (1 << 20) - 1])
def test_lambda_field_is_twenty_bits(lam):
    job = make_job(110)
    unit = synced_unit()
    unit.feed_north(lambda_packet(lam) + north(job))
    unit.feed_west(west(job))
    assert unit.results() == [expected(job, Config(lam=lam))]
