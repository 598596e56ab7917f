import copy
import math
import random
import re
from fractions import Fraction
from pathlib import Path

import pytest

from saft_model import (
    FP_ZERO, Fp, Saft, WIDTHS, acceptance, accumulate, calclr_cmd, calpair_cmd, capture_cmd,
    curve_word, depth, elem_cmd, fit, fit_cmd, fp_add, fp_div, fp_from_int, fp_lt, fp_mul,
    fp_sub, fp_value, frame_cmd, interp, offset_cmd, pair_index, pivot_ratio, recip,
    sample_word, tangent, weight_cmd, zmin_cmd,
)

PIVOT_LIMIT = 2.0 ** -12


def arrival(dx, dz, a, b, c):
    """Arrival time in sixteenths of a sample for the model t^2 = a dx^2 + 2c dx dz + b dz^2."""
    return round(16 * math.sqrt(a * dx * dx + 2 * c * dx * dz + b * dz * dz))


def pairs_for(model, extents):
    return [(dx, dz, arrival(dx, dz, *model)) for dx, dz in extents]


def random_pairs(rng, model, count=64):
    pairs = []
    while len(pairs) < count:
        dx, dz = rng.randrange(-4096, 4096), rng.randrange(1, 4096)
        if abs(dx) > 2 * dz:
            continue
        t = arrival(dx, dz, *model)
        if t <= 8191:
            pairs.append((dx, dz, t))
    return pairs


def exact_solution(sums):
    """Least-squares solution of the normal equations in exact rationals."""
    rows = [[sums['Saa'], sums['Sab'], sums['Sac'], sums['Say']],
            [sums['Sab'], sums['Sbb'], sums['Sbc'], sums['Sby']],
            [sums['Sac'], sums['Sbc'], sums['Scc'], sums['Scy']]]
    rows = [[Fraction(v) for v in row] for row in rows]
    for i in range(3):
        for j in range(i + 1, 3):
            factor = rows[j][i] / rows[i][i]
            rows[j] = [a - factor * b for a, b in zip(rows[j], rows[i])]
    x = [Fraction(0)] * 3
    for i in (2, 1, 0):
        x[i] = (rows[i][3] - sum(rows[i][k] * x[k] for k in range(i + 1, 3))) / rows[i][i]
    return x


def pivot_ratios(result):
    steps = result.steps
    return {name: pivot_ratio(steps[pivot], steps[diagonal])
            for name, pivot, diagonal in (('d2', 'd2', 'M22'), ('d3', 'd3', 'M33'))
            if pivot in steps}


# reciprocal, tangent, curve

def test_recip_error_all_depths():
    worst = 0.0
    for z in range(16, 4096):
        r = recip(z)
        error = (r - 2 ** 30 / z) / (2 ** 30 / z)
        assert error <= 0
        worst = min(worst, error)
    # the Newton step and both truncations only round down
    assert worst > -2 ** -17


def test_tangent_against_float():
    rng = random.Random(11)
    for _ in range(20000):
        x, x_e, z = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(16, 4096)
        ok, bin_, f = tangent(x, x_e, recip(z))
        tau = (x - x_e) / z
        if abs(tau + 2) < 1e-4 or abs(tau - 2) < 1e-4:
            continue
        assert ok == (-2 <= tau < 2)
        if ok:
            # r never exceeds 2^30 / z, so P errs toward zero by under one address step
            address = math.floor((tau + 2) * 2 ** 14)
            if tau >= 0:
                assert address - 1 <= (bin_ << 8 | f) <= address
            else:
                assert address <= (bin_ << 8 | f) <= address + 1


def test_curve_against_sqrt():
    rng = random.Random(3)
    for model in ((1.2, 1.0, 0.1), (0.04, 0.03, 0.002), (30.0, 60.0, -10.0), (0.5, 2.0, 0.9)):
        result = fit(random_pairs(rng, model))
        assert result.accepted, result.reason
        a, b, c = (v / 2 ** 16 for v in (result.A_f, result.B_f, result.C_f))
        for k in range(257):
            tau = (k - 128) / 64
            exact = math.sqrt(a * tau * tau + 2 * c * tau + b)
            assert 0 <= exact - result.D[k] / 2 ** 14 < 2 ** -14 * (1 + 1e-9)
        for _ in range(2000):
            address = rng.randrange(1 << 16)
            tau = address / 2 ** 14 - 2
            exact = math.sqrt(a * tau * tau + 2 * c * tau + b)
            value = interp(result.curve[address >> 8], address & 0xFF) / 2 ** 14
            assert abs(value - exact) < 2e-3 * exact + 2 ** -12


def test_depth_scaling_against_float():
    rng = random.Random(5)
    a, b, c = 0.3, 0.5, 0.05
    result = fit(random_pairs(rng, (a, b, c)))
    assert result.accepted
    for _ in range(5000):
        x, x_e, z = rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(16, 4096)
        ok, bin_, f = tangent(x, x_e, recip(z))
        if not ok:
            continue
        t = depth(z, interp(result.curve[bin_], f)) / 16
        tau = (x - x_e) / z
        exact = z * math.sqrt(a * tau * tau + 2 * c * tau + b)
        assert abs(t - exact) < 2e-3 * exact + 1 / 16


def test_pair_index_rounds_to_nearest():
    assert pair_index(0, 0, 0) == 0
    assert pair_index(7, 0, 0) == 0
    assert pair_index(8, 0, 0) == 1
    assert pair_index(100 * 16, 50 * 16 + 7, -20) == 130
    assert pair_index(0, 0, -512) == -512


# floating point

def random_fp(rng):
    return fp_from_int(rng.choice((-1, 1)) * rng.randrange(1, 1 << rng.randrange(1, 60)))


def test_fp_from_int():
    assert fp_from_int(0) == FP_ZERO
    assert fp_from_int(1) == Fp(0, 0, 1 << 31)
    assert fp_from_int(-3) == Fp(1, 1, 3 << 30)
    assert fp_from_int((1 << 40) + (1 << 9) + 1) == Fp(0, 40, (1 << 31) + 1)


def test_fp_operations_truncate():
    rng = random.Random(7)
    for _ in range(5000):
        a, b = random_fp(rng), random_fp(rng)
        exact = fp_value(a) * fp_value(b)
        product = fp_value(fp_mul(a, b))
        assert abs(product) <= abs(exact) and abs(exact - product) < abs(exact) * 2 ** -31
        exact = fp_value(a) / fp_value(b)
        quotient = fp_value(fp_div(a, b))
        assert abs(quotient) <= abs(exact) and abs(exact - quotient) < abs(exact) * 2 ** -31
        for op, exact in ((fp_add, fp_value(a) + fp_value(b)), (fp_sub, fp_value(a) - fp_value(b))):
            value = fp_value(op(a, b))
            if exact == 0:
                assert value == 0
                continue
            # two guard bits bound the error by a few units in the larger operand's last place
            scale = max(abs(fp_value(a)), abs(fp_value(b)))
            assert abs(value - exact) <= scale * 2 ** -31 + abs(exact) * 2 ** -31


def test_fp_add_edges():
    one, two = fp_from_int(1), fp_from_int(2)
    assert fp_add(one, one) == two
    assert fp_sub(one, one) == FP_ZERO
    assert fp_add(one, FP_ZERO) == one
    assert fp_sub(FP_ZERO, one) == fp_from_int(-1)
    assert fp_add(fp_from_int(1 << 40), one) == fp_from_int(1 << 40)
    assert fp_sub(fp_from_int(1 << 32), one) == fp_from_int((1 << 32) - 1)
    assert fp_sub(fp_from_int(1 << 33), one) == fp_from_int((1 << 33) - 2)
    assert fp_sub(fp_from_int(1 << 34), one) == fp_from_int(1 << 34)
    assert fp_sub(fp_from_int(3), fp_from_int(5)) == fp_from_int(-2)
    assert fp_lt(fp_from_int(-5), FP_ZERO) and fp_lt(FP_ZERO, one)


# fit against a known model

@pytest.mark.parametrize('model', [(1.0, 1.0, 0.0), (2.5, 0.7, -0.6), (0.05, 0.02, 0.01)])
def test_fit_recovers_model(model):
    rng = random.Random(hash(model) & 0xFFFF)
    result = fit(random_pairs(rng, model))
    assert result.accepted, result.reason
    scale = max(abs(v) for v in model)
    for value, true in zip((result.A_f, result.B_f, result.C_f), model):
        assert abs(value / 2 ** 16 - true) < 5e-4 * scale + 2 ** -15

    # the floating-point solve against the exact least-squares solution of the same sums
    for step, exact in zip('ABC', exact_solution(result.sums)):
        assert abs(fp_value(result.steps[step]) - exact) < 2 ** -20 * scale * 256


def test_accumulate_matches_features():
    pairs = [(-4096, 4095, 8191), (4095, 4095, 8191), (-4096, 0, 0), (0, 4095, 8191)]
    sums = accumulate(pairs)
    assert sums['Scy'] == sum(2 * dx * dz * t * t for dx, dz, t in pairs)
    assert sums['Saa'] == sum(dx ** 4 for dx, _, _ in pairs)


def test_fewer_than_three_pairs():
    assert fit([]).reason == 'few_pairs'
    result = fit([(50, 50, 1200), (0, 50, 800)])
    assert not result.accepted and result.reason == 'few_pairs'


# design review pair sets

def test_review_set_d_out_of_range():
    samples = [(0, 16, 320), (16, 16, 453), (-16, 16, 453)]
    result = fit([(dx, dz, 16 * t) for dx, dz, t in samples])
    assert not result.accepted and result.reason == 'd2_range'


def test_review_set_d_at_two_too_large():
    # (16, 0, 511), (0, 16, 511), (16, 16, 723): 723 samples does not fit the time
    # field, so extents and times are halved, which leaves A, B and C unchanged
    samples = [(8, 0, 255.5), (0, 8, 255.5), (8, 8, 361.5)]
    result = fit([(dx, dz, round(16 * t)) for dx, dz, t in samples])
    assert not result.accepted and result.reason == 'd2_range'
    assert result.checks['E_m'] > 2 ** 24 and result.checks['E_p'] > 2 ** 24


def test_review_good_set():
    pairs = pairs_for((1.2, 1.0, 0.1), [(50, 50), (-50, 50), (0, 50), (50, 0)])
    result = fit(pairs)
    assert result.accepted, result.reason
    ratios = pivot_ratios(result)
    assert min(ratios.values()) > 16 * PIVOT_LIMIT


def test_review_near_singular_set():
    # tau from 0.99 to 1.03 at dz = 4000 puts dx at 4120, outside its field, so the
    # set is scaled to dz = 3960, which leaves the pivot ratios unchanged but for rounding
    extents = [(round(tau * 3960), 3960) for tau in (0.99, 1.0, 1.01, 1.02, 1.03)]
    result = fit(pairs_for((0.005, 0.005, 0.0), extents))
    assert not result.accepted and result.reason == 'pivot3'
    assert pivot_ratios(result)['d3'] < PIVOT_LIMIT / 16


def test_three_angles_two_close():
    # angles 0, 1/4095 and 1/2
    pairs = []
    for k in range(22):
        dz = 4095 - 150 * k
        pairs.append((0, dz, arrival(0, dz, 0.02, 0.01, 0.0) + k % 2))
    for k in range(21):
        pairs.append((1, 4095, arrival(1, 4095, 0.02, 0.01, 0.0) + k % 3 - 1))
    for k in range(21):
        d = 2000 - 90 * k
        pairs.append((d, 2 * d, arrival(d, 2 * d, 0.02, 0.01, 0.0)))
    assert len(pairs) == 64
    result = fit(pairs)
    assert not result.accepted and result.reason in ('pivot2', 'pivot3')
    assert min(pivot_ratios(result).values()) < PIVOT_LIMIT


# D bounds
#
# three angles fix the model, because the least-squares fit matches the weighted
# mean of t^2 / dz^2 at each angle. The pairs on the bound's angle set D^2 there,
# and the other times were chosen so that the truncated coefficients land on the
# bound or as close past it as the time steps allow. The verdict follows those
# coefficients.

BOUND_CASES = {
    # upper bound at tau = +2 and -2, exactly 2^24 inside and 2^24 + 8 outside. One
    # time step on the long pair alone moves E_p by 4223, so a short second pair
    # at tau = 2 carries the excess
    'high_plus_in': ([(62, 31, 7936), (0, 63, 8064), (-62, 31, 3968)], 'E_p', 2 ** 24),
    'high_plus_out': ([(62, 31, 7936), (8, 4, 1025), (0, 63, 8064), (-62, 31, 3968)],
                      'E_p', 2 ** 24 + 8),
    'high_minus_in': ([(-62, 31, 7936), (0, 63, 8064), (62, 31, 3968)], 'E_m', 2 ** 24),
    'high_minus_out': ([(-62, 31, 7936), (-8, 4, 1025), (0, 63, 8064), (62, 31, 3968)],
                       'E_m', 2 ** 24 + 8),

    # lower bound at tau = +2 and -2 with the vertex beyond 2, one unit apart
    'low_plus_in': ([(4094, 2047, 2047), (0, 4094, 6141), (-4080, 2040, 4325)], 'E_p', 256),
    'low_plus_out': ([(4094, 2047, 2046), (0, 4094, 6136), (-4080, 2040, 4328)], 'E_p', 255),
    'low_minus_in': ([(-4094, 2047, 2047), (0, 4094, 6141), (4080, 2040, 4325)], 'E_m', 256),
    'low_minus_out': ([(-4094, 2047, 2046), (0, 4094, 6136), (4080, 2040, 4328)], 'E_m', 255),

    # lower bound at the vertex tau = 0, where D^2 = B, one unit apart
    'low_vertex_in': ([(0, 4095, 4095), (2000, 2000, 4000), (-2000, 2000, 4000)], 'B_f', 256),
    'low_vertex_out': ([(0, 4095, 4094), (2000, 2000, 4000), (-2000, 2000, 4000)], 'B_f', 255),
}


@pytest.mark.parametrize('case', sorted(BOUND_CASES))
def test_d_bound(case):
    pairs, quantity, expected = BOUND_CASES[case]
    result = fit(pairs)
    value = result.B_f if quantity == 'B_f' else result.checks[quantity]
    assert value == expected
    if case.endswith('_in'):
        assert result.accepted, result.reason
    else:
        assert not result.accepted and result.reason == 'd2_range'
    if case.startswith('low_vertex'):
        assert result.C_f == 0 and result.checks['vertex_inside']
        assert result.checks['vertex'] - 2 ** 8 * result.A_f == (expected - 256) * result.A_f


def test_vertex_upper_bound_is_implied():
    # with A_f > 0, E_p <= 2^24 alone keeps the vertex value at or below 2^24,
    # so the vertex's upper test can never decide a fit
    rng = random.Random(9)
    for _ in range(20000):
        a_f = rng.randrange(1, 1 << 22)
        c_f = rng.randrange(-2 * a_f + 1, 2 * a_f)
        b_f = rng.randrange(1, 1 << 24)
        checks = {}
        acceptance(a_f, b_f, c_f, checks)
        if checks['E_p'] <= 2 ** 24:
            assert checks['vertex'] <= checks['vertex_hi']


def test_coefficient_range():
    checks = {}
    assert acceptance(1 << 26, 1, 0, checks) == 'coef_range'
    assert acceptance(1, 1, -(1 << 26), checks) == 'coef_range'
    assert acceptance((1 << 26) - 1, 1, 0, checks) == 'd2_range'
    assert acceptance(1000, 1000, 1000, checks) == 'not_pd'
    assert acceptance(1000, 1000, 999, checks) == 'd2_range'
    assert acceptance(100000, 100000, 0, checks) == 'ok'


# block level

def loaded_block():
    block = Saft()
    for e, x in enumerate((0, -100, -60, -20, 20, 60, 100)):
        assert not block.send(elem_cmd(e, x)).refused
    for c in range(6):
        assert not block.send(weight_cmd(c, 100 + 37 * c)).refused
    for pair in pairs_for((0.04, 0.03, 0.002), [(50, 50), (-50, 50), (0, 50), (50, 0), (100, 30)]):
        assert not block.send(calpair_cmd(*pair)).refused
    assert block.send(fit_cmd()).fit.accepted
    assert not block.send(capture_cmd()).refused
    rng = random.Random(2)
    words = [(False, sample_word([5] * 6))] * 3
    words += [(k == 0, sample_word([rng.randrange(-2048, 2048) for _ in range(6)]))
              for k in range(520)]
    assert block.capture(words)
    assert block.curve_valid and block.trace_valid
    return block


@pytest.fixture(scope='module')
def block():
    return loaded_block()


@pytest.mark.parametrize('grid, refused', [
    ((0, 4000, 1, 96, 0, 1), False),
    ((0, 4000, 1, 97, 0, 1), True),
    ((0, 3995, 2, 2, 1, 100), False),
    ((0, 3996, 2, 2, 1, 100), True),
    ((2000, 100, 48, 1, 1, 0), False),
    ((2000, 100, 49, 1, 1, 0), True),
    ((2047, 100, 1, 1, 0, 0), False),
    ((1792, 100, 2, 1, 255, 0), False),
    ((1793, 100, 2, 1, 255, 0), True),
    ((0, 100, 0, 1, 1, 1), True),
    ((0, 100, 1, 0, 1, 1), True),
    ((0, 100, 4097, 1, 0, 1), True),
    ((0, 15, 1, 1, 0, 0), True),
])
def test_frame_checks(block, grid, refused):
    result = block.send(frame_cmd(*grid))
    assert result.refused == refused
    assert block.cmd_error == refused
    if not refused:
        nx, nz = grid[2], grid[3]
        assert len(result.sums) == nx * nz


def test_frame_sums_follow_voxel_order(block):
    result = block.send(frame_cmd(-300, 200, 3, 4, 100, 50))
    expected = [block.voxel_sum(-300 + 100 * i, 200 + 50 * k) for i in range(3) for k in range(4)]
    assert result.sums == expected
    assert any(expected)


def test_voxel_sum_against_float(block):
    result = fit(block.pairs)
    a, b, c = (v / 2 ** 16 for v in (result.A_f, result.B_f, result.C_f))
    single = copy.copy(block)
    rng = random.Random(4)
    checked = 0
    for _ in range(3000):
        x, z, lane = rng.randrange(-400, 400), rng.randrange(16, 700), rng.randrange(6)
        taus = [(x - block.x_e[0]) / z, (x - block.x_e[lane + 1]) / z]
        if any(abs(abs(tau) - 2) < 1e-3 for tau in taus):
            continue
        single.weight = [0] * 6
        single.weight[lane] = block.weight[lane]
        expected = 0
        if all(-2 <= tau < 2 for tau in taus):
            position = sum(z * math.sqrt(a * tau * tau + 2 * c * tau + b) for tau in taus)
            position += block.offset
            # each delay errs low by up to 2 z 2^-14 + 1/16 samples (the floors in D and t),
            # 0.15 at this depth, so indices within 0.31 below a rounding edge are skipped
            if 0.49 <= position % 1 < 0.81:
                continue
            n = math.floor(position + 0.5)
            if 0 <= n <= 511:
                expected = block.trace[lane][n] * block.weight[lane]
        assert single.voxel_sum(x, z) == expected
        checked += 1 if expected else 0
    assert checked > 150


def test_config_refusals():
    block = Saft()
    assert block.send(elem_cmd(7, 0)).refused and block.cmd_error
    assert not block.send(elem_cmd(6, -2048)).refused and not block.cmd_error
    assert block.x_e[6] == -2048
    assert block.send(weight_cmd(6, 1)).refused
    assert not block.send(weight_cmd(5, 1023)).refused and block.weight[5] == 1023
    assert block.send(zmin_cmd(15)).refused and block.z_min == 16
    assert not block.send(zmin_cmd(4095)).refused and block.z_min == 4095
    assert not block.send(offset_cmd(-512)).refused and block.offset == -512
    for op in (0, 10, 15):
        assert block.send([op << 28]).refused
    assert block.send(frame_cmd(0, 4095, 1, 1, 0, 0)).refused


def test_channel_offsets():
    block = Saft()
    assert not block.send(offset_cmd(100, 3)).refused and not block.cmd_error
    assert block.offsets == [0, 0, 0, 100, 0, 0]
    for c in (6, 7):
        assert block.send(offset_cmd(-200, c)).refused and block.cmd_error
        assert block.offsets == [0, 0, 0, 100, 0, 0]
    assert not block.send(offset_cmd(-512, 0)).refused and not block.cmd_error
    assert not block.send(offset_cmd(511, 5)).refused
    assert block.offsets == [-512, 0, 0, 100, 0, 511]
    with pytest.raises(ValueError):
        block.offset
    # bits 26:24 with bit 27 low are unused, as in release 1.0
    assert not block.send([offset_cmd(-7)[0] | 6 << 24]).refused
    assert block.offsets == [-7] * 6 and block.offset == -7
    block.send(offset_cmd(3, 2))
    block.core_reset()
    assert block.offsets == [0] * 6


def test_channel_offsets_at_five_channels():
    block = Saft(n_rx=5)
    assert not block.send(weight_cmd(5, 9)).refused
    assert block.send(offset_cmd(40, 5)).refused and block.offsets == [0] * 6
    assert not block.send(offset_cmd(40, 4)).refused and block.offsets == [0, 0, 0, 0, 40, 0]
    assert not block.send(offset_cmd(-3)).refused and block.offsets == [-3] * 6


def test_release_1_0_ignores_bit_27():
    block = Saft(channel_offsets=False)
    assert not block.send(offset_cmd(100, 6)).refused and not block.cmd_error
    assert block.offsets == [100] * 6
    assert not block.send(offset_cmd(-9, 2)).refused and block.offsets == [-9] * 6


def test_lane_offsets(block):
    mixed = copy.deepcopy(block)
    mixed.offsets = [-30, -12, 0, 5, 17, 40]
    rng = random.Random(6)
    differ = 0
    for _ in range(300):
        x, z = rng.randrange(-200, 200), rng.randrange(16, 300)
        total = 0
        for lane in range(6):
            single = copy.copy(mixed)
            single.weight = [0] * 6
            single.weight[lane] = mixed.weight[lane]
            single.offset = mixed.offsets[lane]
            total += single.voxel_sum(x, z)
        assert mixed.voxel_sum(x, z) == total
        differ += total != block.voxel_sum(x, z)
    assert differ > 100


def test_pair_limit_and_clear():
    block = Saft()
    for k in range(64):
        assert not block.send(calpair_cmd(k - 32, 100, 1000)).refused
    assert block.send(calpair_cmd(0, 100, 1000)).refused
    assert len(block.pairs) == 64 and block.pairs[0] == (-32, 100, 1000)
    assert not block.send(calclr_cmd()).refused and block.pairs == []


def test_fit_status():
    block = loaded_block()
    curve = list(block.curve)
    block.send(calclr_cmd())
    result = block.send(fit_cmd())
    assert not result.refused and result.fit.reason == 'few_pairs'
    assert block.fit_reject and block.curve_valid and block.curve == curve
    block.send(offset_cmd(3))
    assert block.fit_reject
    for pair in pairs_for((0.04, 0.03, 0.002), [(50, 50), (-50, 50), (0, 50)]):
        block.send(calpair_cmd(*pair))
    assert block.send(fit_cmd()).fit.accepted and not block.fit_reject


def test_capture_and_resets():
    block = loaded_block()
    block.send(capture_cmd())
    assert not block.trace_valid
    with pytest.raises(RuntimeError):
        block.send(offset_cmd(1))
    assert not block.capture([(False, 0)] * 10)
    assert not block.capture([(True, sample_word([1, 2, 3, 4, 5, 6]))])
    assert not block.capture([(True, sample_word([-1] * 6))] * 510)
    assert block.capture([(False, sample_word([7] * 6))] * 5)
    assert block.trace[2][0] == 3 and block.trace[0][1] == -1 and block.trace[5][511] == 7

    block.send(capture_cmd())
    block.capture_timeout()
    assert not block.trace_valid and not block.capture_armed

    block.send(capture_cmd())
    block.adc_reset()
    assert not block.trace_valid and block.curve_valid

    block.core_reset()
    assert not block.curve_valid and block.x_e == [0] * 7 and block.z_min == 16
    assert block.pairs == [] and not block.fit_reject


def test_packet_fields():
    assert elem_cmd(3, -1) == [0x13000FFF]
    assert weight_cmd(5, 1023) == [0x250003FF]
    assert calpair_cmd(-1, 4095, 8191) == [0x61FFFFFF, 0x1FFF]
    assert frame_cmd(-2048, 4095, 4096, 1, 255, 7) == [0x90FFF800, 0x00011000, 0x07FF]
    assert offset_cmd(-1) == [0x400003FF]
    assert offset_cmd(511, 5) == [0x4D0001FF]
    assert offset_cmd(-512, 0) == [0x48000200]
    with pytest.raises(ValueError):
        frame_cmd(0, 16, 8192, 1, 1, 1)


def test_width_table_is_consistent():
    for name, (bits, signed) in WIDTHS.items():
        assert 1 <= bits <= 64 and isinstance(signed, bool), name
    word = curve_word((1 << 18), -4096)
    assert word >> 13 == 1 << 18 and word & 0x1FFF == 0x1000


def test_range_table_matches_widths():
    path = Path(__file__).resolve().parent.parent / 'doc' / 'ranges.rst'
    lines = path.read_text().splitlines()
    assert lines[0] == '.. generated by model/range_analysis.py, do not edit'
    rows = 0
    for line in lines:
        fields = line.split()
        name = fields[0].replace('acc.', '') if fields else ''
        match = re.search(r'\s(\d+) ([su])\s+(\d+) ([su])\s+(\S.*)$', line)
        if name not in WIDTHS or not match:
            continue
        assert (int(match.group(1)), match.group(2) == 's') == WIDTHS[name], line
        assert 'too small' not in match.group(5) and 'time-out' not in line, line
        rows += 1
    assert rows >= 50
    assert 'No search timed out.' in lines
