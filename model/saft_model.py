"""Bit-exact reference model of the Moselle-SAFT block ``saft``."""

import math
from dataclasses import dataclass, field
from fractions import Fraction
from typing import NamedTuple

N_PAIRS_MAX = 64
TRACE_LENGTH = 512
CURVE_LENGTH = 256
CAPTURE_TIMEOUT = 16384

MASK32 = (1 << 32) - 1

# datapath widths as (bits, signed), proven by model/range_analysis.py and
# checked on every value the model computes
WIDTHS = {
    # per-voxel inputs
    'x': (12, True),
    'x_e': (12, True),
    'z': (12, False),
    'sample': (12, True),
    'weight': (10, False),
    'offset': (10, True),

    # reciprocal
    'recip.s': (3, False),
    'recip.m': (12, False),
    'recip.i': (8, False),
    'recip.y0': (12, False),
    'recip.my0': (24, False),
    'recip.e': (24, False),
    'recip.y0e': (35, False),
    'recip.y1': (22, False),
    'recip.y1s': (29, False),
    'r': (27, False),

    # tangent
    'dx_e': (13, True),
    'P': (39, True),
    'u': (32, False),
    'bin': (8, False),
    'f': (8, False),

    # interpolation and depth
    'D_k': (19, False),
    'dD_k': (13, True),
    'f_dD': (20, True),
    'f_dD_shift': (12, True),
    'D': (19, False),
    'zD': (30, False),
    't': (20, False),

    # lanes and tree
    'index_sum': (23, True),
    'n': (19, True),
    'product': (22, True),
    'sum2': (23, True),
    'sum4': (24, True),
    'sum': (25, True),

    # calibration inputs and features
    'cal.dx': (13, True),
    'cal.dz': (12, False),
    'cal.t': (13, False),
    'cal.a': (25, False),
    'cal.b': (24, False),
    'cal.c': (26, True),
    'cal.y': (26, False),

    # feature products
    'cal.aa': (49, False),
    'cal.bb': (48, False),
    'cal.cc': (50, False),
    'cal.ab': (48, False),
    'cal.ac': (50, True),
    'cal.bc': (50, True),
    'cal.ay': (50, False),
    'cal.by': (50, False),
    'cal.cy': (52, True),

    # sums over 64 pairs
    'Saa': (55, False),
    'Sbb': (54, False),
    'Scc': (56, False),
    'Sab': (54, False),
    'Sac': (56, True),
    'Sbc': (56, True),
    'Say': (56, False),
    'Sby': (56, False),
    'Scy': (58, True),

    # floating point
    'fp.exp': (12, True),
    'fp.mant': (32, False),

    # fixed-point coefficients and acceptance
    'A_f': (27, True),
    'B_f': (27, True),
    'C_f': (27, True),
    'AB': (53, True),
    'CC': (52, False),
    'E_m': (31, True),
    'E_p': (31, True),
    'vertex': (54, True),
    'vertex_lo': (35, True),
    'vertex_hi': (51, True),

    # tabulation
    'Q_k': (37, False),
    'dQ_k': (31, True),
    'ddQ': (23, False),
    'curve.D_k': (19, False),
    'curve.dD_k': (13, True),
}


def fits(name, value):
    """Check value against its datapath width and return it."""
    bits, signed = WIDTHS[name]
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise AssertionError(f'{name} = {value} leaves its {bits}-bit '
                             f'{"signed" if signed else "unsigned"} range')
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _record(probe, name, value):
    fits(name, value)
    if probe is not None:
        probe[name] = value
    return value


# reciprocal

SEED = [(1 << 24) // (4096 + 16 * i + 7) for i in range(256)]


def recip(z, probe=None):
    fits('z', z)
    if not 16 <= z <= 4095:
        raise ValueError(f'depth {z} is outside 16 to 4095')
    s = _record(probe, 'recip.s', 12 - z.bit_length())
    m = _record(probe, 'recip.m', z << s)
    i = _record(probe, 'recip.i', (m >> 3) & 0xFF)
    y0 = _record(probe, 'recip.y0', SEED[i])
    my0 = _record(probe, 'recip.my0', m * y0)
    e = _record(probe, 'recip.e', (1 << 24) - my0)
    y0e = _record(probe, 'recip.y0e', y0 * e)
    y1 = _record(probe, 'recip.y1', y0e >> 13)
    y1s = _record(probe, 'recip.y1s', y1 << s)
    return _record(probe, 'r', y1s >> 3)


# tangent and curve address

def tangent(x, x_e, r, probe=None):
    fits('x', x)
    fits('x_e', x_e)
    fits('r', r)
    dx = _record(probe, 'dx_e', x - x_e)
    p = _record(probe, 'P', dx * r)
    ok = -(1 << 31) <= p < (1 << 31)

    # out of range the unit still reads a word, from the wrapped address,
    # and the lane drops the result
    u = (p + (1 << 31)) & MASK32
    if ok:
        _record(probe, 'u', u)
    bin_ = _record(probe, 'bin', u >> 24)
    f = _record(probe, 'f', (u >> 16) & 0xFF)
    return ok, bin_, f


# interpolation and depth scaling

def curve_word(d_k, dd_k):
    fits('curve.D_k', d_k)
    fits('curve.dD_k', dd_k)
    return (d_k << 13) | (dd_k & 0x1FFF)


def split_word(word):
    return word >> 13, to_signed(word, 13)


def interp(word, f, probe=None):
    fits('f', f)
    d_k, dd_k = split_word(word & MASK32)
    _record(probe, 'D_k', d_k)
    _record(probe, 'dD_k', dd_k)
    product = _record(probe, 'f_dD', f * dd_k)
    step = _record(probe, 'f_dD_shift', product >> 8)
    return _record(probe, 'D', d_k + step)


def depth(z, D, probe=None):
    fits('z', z)
    fits('D', D)
    zd = _record(probe, 'zD', z * D)
    return _record(probe, 't', zd >> 10)


# pair index and weight

def pair_index(t_tx, t_rx, offset, probe=None):
    fits('t', t_tx)
    fits('t', t_rx)
    fits('offset', offset)
    total = _record(probe, 'index_sum', t_tx + t_rx + (offset << 4) + 8)
    return _record(probe, 'n', total >> 4)


def apodize(sample, weight, probe=None):
    fits('sample', sample)
    fits('weight', weight)
    return _record(probe, 'product', sample * weight)


def tree_sum(products, probe=None):
    level = list(products)
    for name in ('sum2', 'sum4'):
        level = [_record(probe, name, sum(level[k:k + 2])) for k in range(0, len(level), 2)]
    return _record(probe, 'sum', sum(level))


# calibration accumulation

SUM_NAMES = ('Saa', 'Sbb', 'Scc', 'Sab', 'Sac', 'Sbc', 'Say', 'Sby', 'Scy')


def features(dx, dz, t, probe=None):
    fits('cal.dx', dx)
    fits('cal.dz', dz)
    fits('cal.t', t)
    a = _record(probe, 'cal.a', dx * dx)
    b = _record(probe, 'cal.b', dz * dz)
    c = _record(probe, 'cal.c', 2 * dx * dz)
    y = _record(probe, 'cal.y', t * t)
    return {
        'Saa': _record(probe, 'cal.aa', a * a),
        'Sbb': _record(probe, 'cal.bb', b * b),
        'Scc': _record(probe, 'cal.cc', c * c),
        'Sab': _record(probe, 'cal.ab', a * b),
        'Sac': _record(probe, 'cal.ac', a * c),
        'Sbc': _record(probe, 'cal.bc', b * c),
        'Say': _record(probe, 'cal.ay', a * y),
        'Sby': _record(probe, 'cal.by', b * y),
        'Scy': _record(probe, 'cal.cy', c * y),
    }


def accumulate(pairs):
    if len(pairs) > N_PAIRS_MAX:
        raise ValueError(f'{len(pairs)} pairs, at most {N_PAIRS_MAX} are held')
    sums = dict.fromkeys(SUM_NAMES, 0)
    for dx, dz, t in pairs:
        for name, value in features(dx, dz, t).items():
            sums[name] += value
    for name, value in sums.items():
        fits(name, value)
    return sums


# floating point

class Fp(NamedTuple):
    sign: int
    exp: int
    mant: int


# zero is kept as (0, 0, 0) whatever produced it, and orders below every
# nonzero magnitude in add and sub, so adding a zero returns the other operand
FP_ZERO = Fp(0, 0, 0)


def fp_make(sign, exp, mant):
    if mant == 0:
        return FP_ZERO
    if mant >> 31 != 1:
        raise AssertionError(f'mantissa {mant:#x} is not normalized')
    fits('fp.exp', exp)
    return Fp(sign, exp, mant)


def fp_from_int(v):
    if v == 0:
        return FP_ZERO
    magnitude = abs(v)
    e = magnitude.bit_length() - 1
    m = magnitude >> (e - 31) if e >= 31 else magnitude << (31 - e)
    return fp_make(int(v < 0), e, m)


def fp_value(a):
    """Exact value of a as a Fraction."""
    value = Fraction(a.mant) * Fraction(2) ** (a.exp - 31)
    return -value if a.sign else value


def fp_neg(a):
    return a if a.mant == 0 else a._replace(sign=1 - a.sign)


def fp_scale(a, shift):
    """a times 2^shift, exact."""
    return a if a.mant == 0 else fp_make(a.sign, a.exp + shift, a.mant)


def fp_mul(a, b):
    p = a.mant * b.mant
    if p == 0:
        return FP_ZERO
    if p >> 63:
        return fp_make(a.sign ^ b.sign, a.exp + b.exp + 1, p >> 32)
    return fp_make(a.sign ^ b.sign, a.exp + b.exp, (p >> 31) & MASK32)


def _magnitude(a):
    return (a.mant != 0, a.exp, a.mant)


def fp_add(a, b):
    if _magnitude(a) < _magnitude(b):
        a, b = b, a
    if b.mant == 0:
        return a
    shift = a.exp - b.exp
    large = a.mant << 2
    small = (b.mant << 2) >> shift if shift < 34 else 0
    if a.sign == b.sign:
        total = large + small
        exp = a.exp
        if total >> 34:
            total >>= 1
            exp += 1
    else:
        total = large - small
        if total == 0:
            return FP_ZERO
        zeros = 34 - total.bit_length()
        total <<= zeros
        exp = a.exp - zeros
    return fp_make(a.sign, exp, total >> 2)


def fp_sub(a, b):
    return fp_add(a, fp_neg(b))


def fp_div(a, b):
    if b.mant == 0:
        raise ZeroDivisionError('floating-point division by zero')
    if a.mant == 0:
        return FP_ZERO
    q = (a.mant << 32) // b.mant
    if q >> 32:
        return fp_make(a.sign ^ b.sign, a.exp - b.exp, q >> 1)
    return fp_make(a.sign ^ b.sign, a.exp - b.exp - 1, q)


def fp_lt(a, b):
    return fp_value(a) < fp_value(b)


def fp_to_fixed(a):
    """trunc(a * 2^8) as an integer."""
    shift = a.exp - 31 + 8
    magnitude = a.mant << shift if shift >= 0 else a.mant >> -shift
    return -magnitude if a.sign else magnitude


# pivot test

PIVOT_SHIFT = 12


def pivot_fails(pivot, diagonal):
    # a pivot that is zero or negative fails as well, because with an all-zero
    # column (every dz = 0, say) both sides are zero and the division would follow
    if pivot.sign or pivot.mant == 0:
        return True
    return fp_lt(pivot, fp_scale(diagonal, -PIVOT_SHIFT))


def pivot_ratio(pivot, diagonal):
    """Pivot over its diagonal entry as a float, for reports."""
    if diagonal.mant == 0:
        return float('nan')
    return float(fp_value(pivot) / fp_value(diagonal))


# fit

REASONS = ('ok', 'few_pairs', 'pivot1', 'pivot2', 'pivot3', 'coef_range', 'not_pd', 'd2_range')

COEF_LIMIT = 1 << 26
D2_LOW = 1 << 8
D2_HIGH = 1 << 24


@dataclass
class FitResult:
    accepted: bool
    reason: str
    A_f: int | None = None
    B_f: int | None = None
    C_f: int | None = None
    curve: list | None = None
    sums: dict = field(default_factory=dict)
    steps: dict = field(default_factory=dict)
    checks: dict = field(default_factory=dict)
    Q: list | None = None
    D: list | None = None
    dD: list | None = None


def solve(sums, steps):
    """Run the sequencer's solve, recording every value in steps.

    Returns the name of the failing pivot test, or None."""
    M11, M22, M33 = (fp_from_int(sums[n]) for n in ('Saa', 'Sbb', 'Scc'))
    M12, M13, M23 = (fp_from_int(sums[n]) for n in ('Sab', 'Sac', 'Sbc'))
    v1, v2, v3 = (fp_from_int(sums[n]) for n in ('Say', 'Sby', 'Scy'))
    steps.update(M11=M11, M22=M22, M33=M33, M12=M12, M13=M13, M23=M23, v1=v1, v2=v2, v3=v3)
    mul, sub, div = fp_mul, fp_sub, fp_div

    d1 = steps['d1'] = M11
    if d1.sign or d1.mant == 0:
        return 'pivot1'
    l21 = steps['l21'] = div(M12, d1)
    l31 = steps['l31'] = div(M13, d1)
    d2 = steps['d2'] = sub(M22, mul(l21, M12))
    t32 = steps['t32'] = sub(M23, mul(l31, M12))
    if pivot_fails(d2, M22):
        return 'pivot2'
    l32 = steps['l32'] = div(t32, d2)
    d3 = steps['d3'] = sub(sub(M33, mul(l31, M13)), mul(l32, t32))
    z2 = steps['z2'] = sub(v2, mul(l21, v1))
    z3 = steps['z3'] = sub(sub(v3, mul(l31, v1)), mul(l32, z2))
    if pivot_fails(d3, M33):
        return 'pivot3'
    C = steps['C'] = div(z3, d3)
    B = steps['B'] = sub(div(z2, d2), mul(l32, C))
    steps['A'] = sub(sub(div(v1, d1), mul(l21, B)), mul(l31, C))
    return None


def acceptance(a_f, b_f, c_f, checks):
    """Acceptance tests on the fixed-point coefficients; returns a reason."""
    if max(abs(a_f), abs(b_f), abs(c_f)) >= COEF_LIMIT:
        return 'coef_range'
    for name, value in (('A_f', a_f), ('B_f', b_f), ('C_f', c_f)):
        fits(name, value)

    ab = checks['AB'] = fits('AB', a_f * b_f)
    cc = checks['CC'] = fits('CC', c_f * c_f)
    e_m = checks['E_m'] = fits('E_m', 4 * a_f - 4 * c_f + b_f)
    e_p = checks['E_p'] = fits('E_p', 4 * a_f + 4 * c_f + b_f)
    vertex = checks['vertex'] = fits('vertex', ab - cc)
    checks['vertex_lo'] = fits('vertex_lo', D2_LOW * a_f)
    checks['vertex_hi'] = fits('vertex_hi', D2_HIGH * a_f)
    checks['vertex_inside'] = abs(c_f) < 2 * a_f

    if not (a_f > 0 and b_f > 0 and ab > cc):
        return 'not_pd'
    if not (D2_LOW <= e_m <= D2_HIGH and D2_LOW <= e_p <= D2_HIGH):
        return 'd2_range'
    if checks['vertex_inside'] and not D2_LOW * a_f <= vertex <= D2_HIGH * a_f:
        return 'd2_range'
    return 'ok'


def tabulate(a_f, b_f, c_f):
    """Q_k, D_k and dD_k for k from 0 to 256 (dD_k to 255) and the curve words."""
    ddq = fits('ddQ', 2 * a_f)
    q = (1 << 14) * a_f - (1 << 14) * c_f + (1 << 12) * b_f
    dq = -255 * a_f + 128 * c_f
    qs = []
    for k in range(CURVE_LENGTH + 1):
        j = k - 128
        if q != a_f * j * j + 128 * c_f * j + 4096 * b_f:
            raise AssertionError(f'finite difference Q_{k} = {q} is wrong')
        qs.append(fits('Q_k', q))
        if k < CURVE_LENGTH:
            fits('dQ_k', dq)
        q += dq
        dq += ddq
    ds = [fits('curve.D_k', math.isqrt(q)) for q in qs]
    dds = [fits('curve.dD_k', ds[k + 1] - ds[k]) for k in range(CURVE_LENGTH)]
    words = [curve_word(ds[k], dds[k]) for k in range(CURVE_LENGTH)]
    return qs, ds, dds, words


def fit(pairs):
    if len(pairs) < 3:
        return FitResult(False, 'few_pairs')
    sums = accumulate(pairs)
    result = FitResult(False, 'ok', sums=sums)
    failed = solve(sums, result.steps)
    if failed:
        result.reason = failed
        return result

    result.A_f, result.B_f, result.C_f = (fp_to_fixed(result.steps[n]) for n in 'ABC')
    result.reason = acceptance(result.A_f, result.B_f, result.C_f, result.checks)
    if result.reason != 'ok':
        return result
    result.Q, result.D, result.dD, result.curve = tabulate(result.A_f, result.B_f, result.C_f)
    result.accepted = True
    return result


# command packets

OP_ELEMENT, OP_WEIGHT, OP_ZMIN, OP_OFFSET, OP_CALCLR = 1, 2, 3, 4, 5
OP_CALPAIR, OP_FIT, OP_CAPTURE, OP_FRAME = 6, 7, 8, 9
PACKET_WORDS = {OP_CALPAIR: 2, OP_FRAME: 3}


def _field(value, bits, signed, name):
    low, high = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1) if signed else (0, (1 << bits) - 1)
    if not low <= value <= high:
        raise ValueError(f'{name} = {value} does not fit its {bits}-bit field')
    return value & ((1 << bits) - 1)


def elem_cmd(e, x):
    return [OP_ELEMENT << 28 | _field(e, 3, False, 'e') << 24 | _field(x, 12, True, 'x_e')]


def weight_cmd(c, w):
    return [OP_WEIGHT << 28 | _field(c, 3, False, 'c') << 24 | _field(w, 10, False, 'weight')]


def zmin_cmd(z):
    return [OP_ZMIN << 28 | _field(z, 12, False, 'z_min')]


def offset_cmd(o, c=None):
    """OFFSET for every channel, or with c for channel c alone (bit 27 high)."""
    word = OP_OFFSET << 28 | _field(o, 10, True, 'offset')
    if c is not None:
        word |= 1 << 27 | _field(c, 3, False, 'c') << 24
    return [word]


def calclr_cmd():
    return [OP_CALCLR << 28]


def calpair_cmd(dx, dz, t):
    return [OP_CALPAIR << 28 | _field(dz, 12, False, 'dz') << 13 | _field(dx, 13, True, 'dx'),
            _field(t, 13, False, 't')]


def fit_cmd():
    return [OP_FIT << 28]


def capture_cmd():
    return [OP_CAPTURE << 28]


def frame_cmd(x0, z0, nx, nz, x_step, z_step):
    return [OP_FRAME << 28 | _field(z0, 12, False, 'z0') << 12 | _field(x0, 12, True, 'x0'),
            _field(nz, 13, False, 'nz') << 16 | _field(nx, 13, False, 'nx'),
            _field(z_step, 8, False, 'z_step') << 8 | _field(x_step, 8, False, 'x_step')]


def sample_word(samples):
    """Pack six 12-bit signed samples into smp_data."""
    if len(samples) != 6:
        raise ValueError('a sample word holds six channels')
    word = 0
    for c, value in enumerate(samples):
        word |= _field(value, 12, True, f'channel {c}') << (12 * c)
    return word


def unpack_samples(data72):
    return [to_signed(data72 >> (12 * c), 12) for c in range(6)]


# block

@dataclass
class Result:
    refused: bool
    sums: list | None = None
    fit: FitResult | None = None


class Saft:
    def __init__(self, n_rx=6, channel_offsets=True):
        if n_rx not in (5, 6):
            raise ValueError('N_RX must be 5 or 6')
        self.n_rx = n_rx
        # release 1.0 ignores OFFSET bit 27 and writes every channel
        self.channel_offsets = channel_offsets
        self.curve = [0] * CURVE_LENGTH
        self.trace = [[0] * TRACE_LENGTH for _ in range(6)]
        self.core_reset()

    # resets

    def core_reset(self):
        self.x_e = [0] * 7
        self.weight = [0] * 6
        self.z_min = 16
        self.offsets = [0] * 6
        self.pairs = []
        self.curve_valid = False
        self.trace_valid = False
        self.fit_reject = False
        self.cmd_error = False
        self.capture_state = 'idle'
        self.capture_count = 0

    @property
    def offset(self):
        """The offset of every channel, where they are all equal."""
        if len(set(self.offsets)) != 1:
            raise ValueError(f'the channels have different offsets: {self.offsets}')
        return self.offsets[0]

    @offset.setter
    def offset(self, value):
        self.offsets = [value] * 6

    def adc_reset(self):
        self.capture_state = 'idle'
        self.capture_count = 0
        self.trace_valid = False

    # capture

    @property
    def capture_armed(self):
        return self.capture_state != 'idle'

    def capture(self, words):
        """Offer valid sample words (first, data72); True once the 512th is stored."""
        for first, data in words:
            if self.capture_state == 'waiting' and first:
                self.capture_state = 'storing'
            if self.capture_state != 'storing':
                continue
            for c, value in enumerate(unpack_samples(data)):
                self.trace[c][self.capture_count] = value
            self.capture_count += 1
            if self.capture_count == TRACE_LENGTH:
                self.capture_state = 'idle'
                self.trace_valid = True
                return True
        return False

    def capture_timeout(self):
        if self.capture_armed:
            self.capture_state = 'idle'
            self.trace_valid = False

    # commands

    def send(self, words):
        words = [w & MASK32 for w in words]
        if not words:
            raise ValueError('a packet needs its header word')
        op = words[0] >> 28
        expected = PACKET_WORDS.get(op, 1)
        if len(words) != expected:
            raise ValueError(f'opcode {op} takes {expected} words, {len(words)} given')
        if self.capture_armed:
            raise RuntimeError('a capture is armed: end it with capture(), '
                               'capture_timeout() or adc_reset() first')
        self.cmd_error = False
        result = self._execute(op, words)
        self.cmd_error = result.refused
        return result

    def _execute(self, op, words):
        header = words[0]
        if op == OP_ELEMENT:
            e = (header >> 24) & 7
            if e > 6:
                return Result(True)
            self.x_e[e] = to_signed(header, 12)
        elif op == OP_WEIGHT:
            c = (header >> 24) & 7
            if c > 5:
                return Result(True)
            self.weight[c] = header & 0x3FF
        elif op == OP_ZMIN:
            z = header & 0xFFF
            if z < 16:
                return Result(True)
            self.z_min = z
        elif op == OP_OFFSET:
            value = to_signed(header, 10)
            c = (header >> 24) & 7
            if not self.channel_offsets or not header >> 27 & 1:
                self.offsets = [value] * 6
            elif c > self.n_rx - 1:
                return Result(True)
            else:
                self.offsets[c] = value
        elif op == OP_CALCLR:
            self.pairs = []
        elif op == OP_CALPAIR:
            if len(self.pairs) >= N_PAIRS_MAX:
                return Result(True)
            self.pairs.append((to_signed(header, 13), (header >> 13) & 0xFFF, words[1] & 0x1FFF))
        elif op == OP_FIT:
            result = fit(self.pairs)
            self.fit_reject = not result.accepted
            if result.accepted:
                self.curve = list(result.curve)
                self.curve_valid = True
            return Result(False, fit=result)
        elif op == OP_CAPTURE:
            self.trace_valid = False
            self.capture_state = 'waiting'
            self.capture_count = 0
        elif op == OP_FRAME:
            return self._frame(words)
        else:
            return Result(True)
        return Result(False)

    def frame_refused(self, x0, z0, nx, nz, x_step, z_step):
        return (not 1 <= nx <= 4096 or not 1 <= nz <= 4096 or z0 < self.z_min
                or z0 + (nz - 1) * z_step > 4095 or x0 + (nx - 1) * x_step > 2047
                or not self.curve_valid or not self.trace_valid)

    def _frame(self, words):
        x0 = to_signed(words[0], 12)
        z0 = (words[0] >> 12) & 0xFFF
        nx, nz = words[1] & 0x1FFF, (words[1] >> 16) & 0x1FFF
        x_step, z_step = words[2] & 0xFF, (words[2] >> 8) & 0xFF
        if self.frame_refused(x0, z0, nx, nz, x_step, z_step):
            return Result(True)
        sums = [self.voxel_sum(x0 + i * x_step, z0 + k * z_step)
                for i in range(nx) for k in range(nz)]
        return Result(False, sums=sums)

    # imaging

    def voxel_sum(self, x, z, probe=None):
        r = recip(z, probe)
        units = []
        for x_e in self.x_e:
            ok, bin_, f = tangent(x, x_e, r, probe)
            t = depth(z, interp(self.curve[bin_], f, probe), probe)
            units.append((ok, t))
        ok_tx, t_tx = units[0]
        products = []
        for c in range(self.n_rx):
            ok_rx, t_rx = units[c + 1]
            n = pair_index(t_tx, t_rx, self.offsets[c], probe)
            sample = self.trace[c][n] if ok_tx and ok_rx and 0 <= n <= 511 else 0
            products.append(apodize(sample, self.weight[c], probe))
        return to_signed(tree_sum(products, probe), 32)
