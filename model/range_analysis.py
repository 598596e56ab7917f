"""Bound the datapath's intermediates and write doc/ranges.rst."""

import argparse
import math
import sys
import time
from pathlib import Path

import z3

sys.path.insert(0, str(Path(__file__).resolve().parent))
from saft_model import SEED, WIDTHS, recip  # noqa: E402

QUERY_TIMEOUT_MS = 10000
LEMMA_TIMEOUT_MS = 20000


# intervals

class Iv:
    def __init__(self, lo, hi):
        if lo > hi:
            raise ValueError(f'empty interval [{lo}, {hi}]')
        self.lo, self.hi = lo, hi

    @staticmethod
    def of(value):
        return value if isinstance(value, Iv) else Iv(value, value)

    def __add__(self, other):
        other = Iv.of(other)
        return Iv(self.lo + other.lo, self.hi + other.hi)

    __radd__ = __add__

    def __neg__(self):
        return Iv(-self.hi, -self.lo)

    def __sub__(self, other):
        return self + (-Iv.of(other))

    def __rsub__(self, other):
        return Iv.of(other) - self

    def __mul__(self, other):
        other = Iv.of(other)
        corners = [a * b for a in (self.lo, self.hi) for b in (other.lo, other.hi)]
        return Iv(min(corners), max(corners))

    __rmul__ = __mul__

    def __and__(self, other):
        return Iv(max(self.lo, other.lo), min(self.hi, other.hi))

    def __repr__(self):
        return f'[{self.lo}, {self.hi}]'


# bit-vector values carry their width; ring operations run at the width of the
# step being defined, which its interval proves wide enough

class Bv:
    width = 64

    def __init__(self, term):
        self.term = term

    @staticmethod
    def resize(term, width):
        have = term.size()
        if have == width:
            return term
        if have < width:
            return z3.SignExt(width - have, term)
        return z3.Extract(width - 1, 0, term)

    @classmethod
    def lift(cls, value):
        if isinstance(value, Bv):
            return cls.resize(value.term, cls.width)
        return z3.BitVecVal(value, cls.width)

    def __add__(self, other):
        return Bv(Bv.lift(self) + Bv.lift(other))

    __radd__ = __add__

    def __sub__(self, other):
        return Bv(Bv.lift(self) - Bv.lift(other))

    def __rsub__(self, other):
        return Bv(Bv.lift(other) - Bv.lift(self))

    def __mul__(self, other):
        return Bv(Bv.lift(self) * Bv.lift(other))

    __rmul__ = __mul__

    def __neg__(self):
        return Bv(-Bv.lift(self))


# operations shared by integers, intervals, Z3 integers and bit-vectors

def sq(x):
    if isinstance(x, Iv):
        if x.lo >= 0:
            return Iv(x.lo ** 2, x.hi ** 2)
        if x.hi <= 0:
            return Iv(x.hi ** 2, x.lo ** 2)
        return Iv(0, max(x.lo ** 2, x.hi ** 2))
    return x * x


def shr(x, k):
    if isinstance(x, int):
        return x >> k
    if isinstance(x, Iv):
        return Iv(x.lo >> k, x.hi >> k)
    if isinstance(x, Bv):
        return Bv(Bv.resize(x.term >> k, Bv.width))
    return x / (1 << k)


def extract(x, hi, lo):
    bits = hi - lo + 1
    if isinstance(x, int):
        return (x >> lo) & ((1 << bits) - 1)
    if isinstance(x, Iv):
        if x.lo >= 0 and x.hi >> (hi + 1) == x.lo >> (hi + 1):
            return Iv((x.lo >> lo) & ((1 << bits) - 1), (x.hi >> lo) & ((1 << bits) - 1))
        return Iv(0, (1 << bits) - 1)
    term = x.term
    if term.size() <= hi:
        term = Bv.resize(term, hi + 1)
    return Bv(Bv.resize(z3.ZeroExt(1, z3.Extract(hi, lo, term)), Bv.width))


def shift_left(x, s):
    if isinstance(x, int):
        return x << s
    if isinstance(x, Iv):
        return Iv(x.lo << s.lo, x.hi << s.hi)
    return Bv(Bv.lift(x) << Bv.lift(s))


def leading_zeros12(z):
    if isinstance(z, int):
        return 12 - z.bit_length()
    if isinstance(z, Iv):
        return Iv(12 - z.hi.bit_length(), 12 - z.lo.bit_length())
    term = Bv.resize(z.term, 16)
    result = z3.BitVecVal(7, Bv.width)
    for s in range(6, -1, -1):
        result = z3.If(term >= (1 << (11 - s)), z3.BitVecVal(s, Bv.width), result)
    return Bv(result)


def lookup(i, table):
    if isinstance(i, int):
        return table[i]
    if isinstance(i, Iv):
        values = table[max(i.lo, 0):min(i.hi, len(table) - 1) + 1]
        return Iv(min(values), max(values))
    term = Bv.resize(i.term, 16)
    result = z3.BitVecVal(table[-1], Bv.width)
    for index in range(len(table) - 2, -1, -1):
        result = z3.If(term == index, z3.BitVecVal(table[index], Bv.width), result)
    return Bv(result)


def in_range(value, lo, hi):
    if isinstance(value, Bv):
        term = value.term
        return z3.And(term >= z3.BitVecVal(lo, term.size()), term <= z3.BitVecVal(hi, term.size()))
    return z3.And(value >= lo, value <= hi)


def signed_bits(iv):
    return max((-iv.lo - 1).bit_length() if iv.lo < 0 else 0, iv.hi.bit_length()) + 1


def needed(iv):
    """Narrowest (bits, signed) holding iv."""
    if iv.lo >= 0:
        return max(iv.hi.bit_length(), 1), False
    return signed_bits(iv), True


# one formulation: inputs, steps and proven constraints

class Step:
    def __init__(self, name, fn, deps, label, kind='def', report=True, note='', tightens=None,
                 searched=True):
        self.name, self.fn, self.deps, self.label = name, fn, deps, label
        self.kind, self.report, self.note = kind, report, note
        self.tightens, self.searched = tightens, searched
        self.pure = self.start = self.refined = None
        self.status = ''
        self.queries = 0


class Section:
    def __init__(self, title, logic):
        self.title, self.logic = title, logic
        self.inputs = {}
        self.steps = []
        self.constraints = []
        self.seeds = []
        self.vars = {}
        self.defs = {}
        self.deps = {}
        self.pure = {}
        self.refined = {}
        self.notes = []

    def input(self, name, lo, hi, label=''):
        self.inputs[name] = (Iv(lo, hi), label)

    def step(self, name, fn, deps, label, **options):
        self.steps.append(Step(name, fn, deps, label, **options))

    def constrain(self, fn, deps):
        self.constraints.append((fn, deps))

    # z3 terms

    def make_var(self, name, iv):
        if self.logic == 'QF_BV':
            return z3.BitVec(name, signed_bits(iv))
        return z3.Int(name)

    def operand(self, name):
        var = self.vars[name]
        return Bv(var) if self.logic == 'QF_BV' else var

    def compare(self, name, op, value):
        var = self.vars[name]
        if self.logic == 'QF_BV':
            value = z3.BitVecVal(value, var.size())
        return {'<': var < value, '>': var > value, '>=': var >= value, '<=': var <= value}[op]

    def range_constraint(self, name, iv):
        var = self.vars[name]
        if self.logic == 'QF_BV' and signed_bits(iv) > var.size():
            return z3.BoolVal(True)
        return z3.And(self.compare(name, '>=', iv.lo), self.compare(name, '<=', iv.hi))

    def cone(self, names):
        seen, stack = set(), list(names)
        while stack:
            name = stack.pop()
            if name in seen:
                continue
            seen.add(name)
            stack.extend(self.deps.get(name, ()))
            for _, deps in self.active_constraints():
                if name in deps:
                    stack.extend(deps)
        return seen

    def active_constraints(self):
        return [(fn, deps) for fn, deps in self.constraints if all(d in self.vars for d in deps)]

    def query(self, name, condition):
        cone = self.cone([name])
        solver = z3.SolverFor(self.logic)
        solver.set('timeout', QUERY_TIMEOUT_MS)
        for member in cone:
            solver.add(*self.defs.get(member, ()))
            if member in self.refined:
                solver.add(self.range_constraint(member, self.refined[member]))
        # constraints are built wide enough for any sum of two operands
        Bv.width = 64
        for fn, deps in self.active_constraints():
            if set(deps) <= cone:
                solver.add(fn(*[self.operand(d) for d in deps]))
        solver.add(condition)
        result = solver.check()
        value = None
        if result == z3.sat:
            model_value = solver.model().eval(self.vars[name], model_completion=True)
            value = model_value.as_signed_long() if self.logic == 'QF_BV' else model_value.as_long()
        return result, value

    # evaluation of seeds

    def evaluate(self, seed):
        env = dict(seed)
        for name, (iv, _) in self.inputs.items():
            if name in env and not iv.lo <= env[name] <= iv.hi:
                raise ValueError(f'seed {seed} puts {name} outside its range')
        for step in self.steps:
            args = [env[d] for d in step.deps]
            env[step.name] = math.isqrt(args[0]) if step.kind == 'isqrt' else step.fn(*args)
        for fn, deps in self.constraints:
            if not all(d in env for d in deps):
                continue
            holds = fn(*[env[d] for d in deps])
            if isinstance(holds, z3.ExprRef):
                holds = z3.is_true(z3.simplify(holds))
            if not holds:
                raise ValueError(f'seed {seed} breaks a constraint on {deps}')
        return env

    # analysis

    def run(self, log):
        for name, (iv, _) in self.inputs.items():
            self.vars[name] = self.make_var(name, iv)
            self.pure[name] = self.refined[name] = iv
        witnesses = [self.evaluate(seed) for seed in self.seeds]

        for step in self.steps:
            started = time.time()
            step.pure = getattr(step, 'pure_override', None) or self.eval_iv(step, self.pure)
            step.start = self.eval_iv(step, self.refined) & step.pure
            self.pure[step.name] = step.pure
            var = self.vars[step.name] = self.make_var(step.name, step.start)
            self.deps[step.name] = step.deps
            args = [self.operand(d) for d in step.deps]
            if step.kind == 'isqrt':
                (q,) = args
                self.defs[step.name] = [var >= 0, var * var <= q, q < (var + 1) * (var + 1)]
            elif self.logic == 'QF_BV':
                Bv.width = var.size()
                value = step.fn(*args)
                self.defs[step.name] = [var == Bv.lift(value)]
            else:
                self.defs[step.name] = [var == step.fn(*args)]

            if step.searched:
                seen = [w[step.name] for w in witnesses if step.name in w]
                low, low_status = self.search(step, 'low', min(seen) if seen else None)
                high, high_status = self.search(step, 'high', max(seen) if seen else None)
                step.refined = Iv(low, high)
                step.status = 'exact' if low_status == high_status == 'exact' else \
                    'time-out'
            else:
                step.refined = step.start
                step.status = 'not searched'
            self.refined[step.name] = step.refined
            if step.tightens:
                self.refined[step.tightens] = step.refined
            log(f'{self.title}: {step.name} {step.pure} -> {step.refined} '
                f'({step.status}, {step.queries} queries, {time.time() - started:.1f} s)')

    def eval_iv(self, step, env):
        args = [env[d] for d in step.deps]
        if step.kind == 'isqrt':
            return Iv(math.isqrt(max(args[0].lo, 0)), math.isqrt(max(args[0].hi, 0)))
        return Iv.of(step.fn(*args))

    def search(self, step, side, witness):
        """Binary search on one bound; returns (bound, status)."""
        high = side == 'high'
        sound = step.start.hi if high else step.start.lo
        known = witness
        if known is None:
            step.queries += 1
            result, known = self.query(step.name, z3.BoolVal(True))
            if result == z3.unsat:
                raise RuntimeError(f'{self.title}: the formulation for {step.name} is unsatisfiable')
            if result == z3.unknown:
                return sound, 'time-out'
            # with no witness given, the interval bound itself is tried first
            limit = sound - 1 if high else sound + 1
        else:
            limit = known

        while known != sound:
            step.queries += 1
            result, value = self.query(step.name, self.compare(step.name, '>' if high else '<', limit))
            if result == z3.unknown:
                return (step.start.hi if high else step.start.lo), 'time-out'
            if result == z3.sat:
                known = value
            else:
                sound = limit
            limit = (known + sound) // 2 if high else -((-known - sound) // 2)
        return sound, 'exact'


# lemmas over the reals

def accepted(a, b, c):
    """The acceptance tests on A_f, B_f, C_f."""
    e_m, e_p = 4 * a - 4 * c + b, 4 * a + 4 * c + b
    vertex = a * b - c * c
    return z3.And(
        a > 0, b > 0, vertex > 0,
        e_m >= 1 << 8, e_m <= 1 << 24, e_p >= 1 << 8, e_p <= 1 << 24,
        z3.Implies(z3.And(c < 2 * a, -c < 2 * a),
                   z3.And((1 << 8) * a <= vertex, vertex <= (1 << 24) * a)))


def curve_q(a, b, c, j):
    return a * sq(j) + 128 * c * j + 4096 * b if isinstance(j, Iv) else a * j * j + 128 * c * j + 4096 * b


def prove(statement, hypotheses, goal, log, results):
    solver = z3.SolverFor('QF_NRA')
    solver.set('timeout', LEMMA_TIMEOUT_MS)
    solver.add(*hypotheses)
    solver.add(z3.Not(goal))
    started = time.time()
    result = solver.check()
    proven = result == z3.unsat
    log(f'lemma: {statement}: {"proven" if proven else result} ({time.time() - started:.2f} s)')
    results.append((statement, 'proven' if proven else f'not proven ({result})'))
    return proven


def curve_lemmas(log):
    """Prove over the reals what the tabulation section relies on."""
    a, b, c, j, u, v, d0, d1, d, q = z3.Reals('a b c j u v d0 d1 d q')
    lemmas = {'results': []}
    results = lemmas['results']
    lemmas['q_range'] = prove(
        'accepted coefficients keep 2^20 <= Q(j) <= 2^36 for j in [-128, 128]',
        [accepted(a, b, c), j >= -128, j <= 128],
        z3.And(curve_q(a, b, c, j) >= 1 << 20, curve_q(a, b, c, j) <= 1 << 36), log, results)
    lipschitz = prove(
        'accepted coefficients keep (sqrt Q(j+1) - sqrt Q(j))^2 <= A_f',
        [accepted(a, b, c), j >= -128, j <= 127, u >= 0, v >= 0,
         u * u == curve_q(a, b, c, j), v * v == curve_q(a, b, c, j + 1)],
        (v - u) * (v - u) <= a, log, results)
    bracket = prove(
        'D = isqrt(Q) satisfies D <= sqrt Q < D + 1',
        [u >= 0, d0 >= 0, u * u == q, d0 * d0 <= q, q < (d0 + 1) * (d0 + 1)],
        z3.And(d0 <= u, u < d0 + 1), log, results)
    rising = prove(
        'a step dD >= 1 between brackets has (dD - 1)^2 < A_f',
        [a > 0, d1 <= v, u < d0 + 1, d == d1 - d0, d >= 1, (v - u) * (v - u) <= a],
        (d - 1) * (d - 1) < a, log, results)
    falling = prove(
        'a step dD <= -1 between brackets has (dD + 1)^2 < A_f',
        [a > 0, v < d1 + 1, d0 <= u, d == d1 - d0, d <= -1, (v - u) * (v - u) <= a],
        (d + 1) * (d + 1) < a, log, results)
    lemmas['step'] = lipschitz and bracket and rising and falling
    return lemmas


# formulations

def fit_sections(lemmas):
    sections = []

    features = Section('calibration features', 'QF_NIA')
    features.input('dx', -4096, 4095, 'dx (LU)')
    features.input('dz', 0, 4095, 'dz (LU)')
    features.input('t', 0, 8191, 't (samples x 2^4)')
    features.step('cal.a', lambda dx: sq(dx), ['dx'], 'a = dx^2')
    features.step('cal.b', lambda dz: sq(dz), ['dz'], 'b = dz^2')
    features.step('cal.c', lambda dx, dz: 2 * dx * dz, ['dx', 'dz'], 'c = 2 dx dz')
    features.step('cal.y', lambda t: sq(t), ['t'], 'y = t^2')
    for name, left, right in (('aa', 'a', 'a'), ('bb', 'b', 'b'), ('cc', 'c', 'c'),
                              ('ab', 'a', 'b'), ('ac', 'a', 'c'), ('bc', 'b', 'c'),
                              ('ay', 'a', 'y'), ('by', 'b', 'y'), ('cy', 'c', 'y')):
        fn = (lambda x: sq(x)) if left == right else (lambda x, y: x * y)
        deps = [f'cal.{left}'] if left == right else [f'cal.{left}', f'cal.{right}']
        features.step(f'cal.{name}', fn, deps, f'{left} {right}')
    features.seeds = [{'dx': dx, 'dz': dz, 't': t}
                      for dx in (-4096, -4095, 0, 4095) for dz in (0, 4095) for t in (0, 8191)]
    sections.append(features)

    # the nine sums only see each pair's products, which the section above bounds
    sums = Section('calibration sums', 'QF_LIA')
    sections.append(sums)

    coefficients = Section('acceptance tests', 'QF_NIA')
    limit = (1 << 26) - 1
    for name in ('A_f', 'B_f', 'C_f'):
        coefficients.input(name, -limit, limit, f'{name} after the range test')
    coefficients.step('AB', lambda a, b: a * b, ['A_f', 'B_f'], 'A_f B_f')
    coefficients.step('CC', lambda c: sq(c), ['C_f'], 'C_f^2')
    coefficients.step('E_m', lambda a, b, c: 4 * a - 4 * c + b, ['A_f', 'B_f', 'C_f'],
                      'E_m = 4 A_f - 4 C_f + B_f')
    coefficients.step('E_p', lambda a, b, c: 4 * a + 4 * c + b, ['A_f', 'B_f', 'C_f'],
                      'E_p = 4 A_f + 4 C_f + B_f')
    coefficients.step('vertex', lambda ab, cc: ab - cc, ['AB', 'CC'], 'A_f B_f - C_f^2')
    coefficients.step('vertex_lo', lambda a: (1 << 8) * a, ['A_f'], '2^8 A_f')
    coefficients.step('vertex_hi', lambda a: (1 << 24) * a, ['A_f'], '2^24 A_f')
    sections.append(coefficients)

    curve = Section('tabulation', 'QF_NIA')
    curve.input('A', 1, limit, 'A_f accepted')
    curve.input('B', 1, limit, 'B_f accepted')
    curve.input('C', -limit, limit, 'C_f accepted')
    curve.input('j', -128, 128, 'j = k - 128')
    curve.input('jd', -128, 127, 'j for dD_k')
    curve.constrain(accepted, ['A', 'B', 'C'])
    note = 'the registers also hold coefficients that fail the tests'
    curve.step('acc.A_f', lambda a: a, ['A'], 'A_f when accepted', note=note, tightens='A')
    curve.step('acc.B_f', lambda b: b, ['B'], 'B_f when accepted', note=note, tightens='B')
    curve.step('acc.C_f', lambda c: c, ['C'], 'C_f when accepted', note=note, tightens='C')
    curve.step('Q_k', curve_q, ['A', 'B', 'C', 'j'], 'Q_k')
    curve.step('dQ_k', lambda a, c, j: a * (2 * j + 1) + 128 * c, ['A', 'C', 'jd'],
               'Q_(k+1) - Q_k')
    curve.step('ddQ', lambda a: 2 * a, ['A'], 'second difference 2 A_f')
    curve.step('curve.D_k', None, ['Q_k'], 'D_k = isqrt(Q_k)', kind='isqrt')
    curve.step('Q_here', curve_q, ['A', 'B', 'C', 'jd'], 'Q_k', report=False)
    curve.step('Q_next', lambda a, b, c, j: curve_q(a, b, c, j + 1), ['A', 'B', 'C', 'jd'],
               'Q_(k+1)', report=False)
    curve.step('D_here', None, ['Q_here'], 'D_k', kind='isqrt', report=False)
    curve.step('D_next', None, ['Q_next'], 'D_(k+1)', kind='isqrt', report=False)
    curve.step('curve.dD_k', lambda here, after: after - here, ['D_here', 'D_next'],
               'dD_k = D_(k+1) - D_k',
               note='both ends are reached (A_f = 2^22 - 64, B_f = 256, C_f = 0 at k = 0 and '
                    'k = 255), so the curve word\'s 13-bit field is needed in full.')
    if lemmas['q_range']:
        for name in ('Q_k', 'Q_here', 'Q_next'):
            curve.constrain(lambda q: z3.And(q >= 1 << 20, q <= 1 << 36), [name])
        curve.notes.append('2^20 <= Q_k <= 2^36 on [-2, 2] (D^2 in [1/256, 256], from '
                           'convexity and the vertex test)')
    else:
        curve.notes.append('the bound on Q_k was not proven, so it is not used')
    if lemmas['step']:
        curve.constrain(lambda a, step: z3.And(z3.Implies(step >= 1, (step - 1) * (step - 1) < a),
                                               z3.Implies(step <= -1, (step + 1) * (step + 1) < a)),
                        ['A', 'curve.dD_k'])
        curve.notes.append('(|dD_k| - 1)^2 < A_f for every step, because sqrt(Q) has slope at '
                           'most sqrt(A_f) between grid points and each isqrt is within one of it')
    else:
        curve.notes.append('the bound on dD_k was not proven, so it is not used')

    # extremes found by hand, so that the search starts from a witness
    corner = (1 << 22) - 64
    curve.seeds = [
        {'A': corner, 'B': 256, 'C': 0, 'j': 128, 'jd': 127},
        {'A': corner, 'B': 256, 'C': 0, 'j': 0, 'jd': -128},
        {'A': 1572864, 'B': 4194304, 'C': 1572864, 'j': 128, 'jd': 127},
        {'A': 1572864, 'B': 4194304, 'C': -1572864, 'j': -128, 'jd': -128},
        {'A': 1, 'B': (1 << 24) - 4, 'C': 0, 'j': 0, 'jd': 0},
        {'A': 2, 'B': 256, 'C': 0, 'j': 0, 'jd': 0},
        {'A': 1048400, 'B': 4195136, 'C': 2097120, 'j': 0, 'jd': 0},
        {'A': 1048400, 'B': 4195136, 'C': -2097120, 'j': 0, 'jd': 0},
    ]
    sections.append(curve)
    return sections


def voxel_section(curve_d, curve_dd):
    voxel = Section('per-voxel pipeline', 'QF_BV')
    voxel.input('z', 16, 4095, 'z (LU)')
    voxel.input('x', -2048, 2047, 'x (LU)')
    voxel.input('x_e', -2048, 2047, 'x_e (LU)')
    for unit in ('', '_rx'):
        voxel.input('D_k' + unit, curve_d.lo, curve_d.hi, 'D_k from the curve')
        voxel.input('dD_k' + unit, curve_dd.lo, curve_dd.hi, 'dD_k from the curve')
        # D_k + dD_k is the next word's D_k, so it lies in the same range
        voxel.constrain(lambda d, step: in_range(d + step, curve_d.lo, curve_d.hi),
                        ['D_k' + unit, 'dD_k' + unit])
    voxel.input('f_rx', 0, 255, 'receive unit f')
    voxel.input('offset', -512, 511, 'offset (samples)')
    for lane in range(6):
        voxel.input(f'sample{lane}', -2048, 2047, 'sample')
        voxel.input(f'weight{lane}', 0, 1023, 'weight')

    voxel.step('recip.s', leading_zeros12, ['z'], 's = leading zeros of z')
    voxel.step('recip.m', shift_left, ['z', 'recip.s'], 'm = z << s')
    voxel.step('recip.i', lambda m: extract(m, 10, 3), ['recip.m'], 'i = m[10:3]')
    voxel.step('recip.y0', lambda i: lookup(i, SEED), ['recip.i'], 'y0 = SEED[i]')
    voxel.step('recip.my0', lambda m, y0: m * y0, ['recip.m', 'recip.y0'], 'm y0')
    voxel.step('recip.e', lambda p: (1 << 24) - p, ['recip.my0'], 'e = 2^24 - m y0')
    voxel.step('recip.y0e', lambda y0, e: y0 * e, ['recip.y0', 'recip.e'], 'y0 e')
    voxel.step('recip.y1', lambda p: shr(p, 13), ['recip.y0e'], 'y1 = (y0 e) >> 13')
    voxel.step('recip.y1s', shift_left, ['recip.y1', 'recip.s'], 'y1 << s')
    voxel.step('r', lambda y: shr(y, 3), ['recip.y1s'], 'r = (y1 << s) >> 3',
               note='the Newton step never overshoots, so r stays below 2^26 and 26 bits would '
                    'hold it. The specification gives 27.')

    voxel.step('dx_e', lambda x, x_e: x - x_e, ['x', 'x_e'], 'x - x_e')
    voxel.step('P', lambda dx, r: dx * r, ['dx_e', 'r'], 'P = (x - x_e) r')
    # the slice's own bounds would take a search over the residues of a product
    voxel.step('u', lambda p: extract(p + (1 << 31), 31, 0), ['P'], 'u = P + 2^31, 32 bits',
               searched=False)
    voxel.step('bin', lambda u: extract(u, 31, 24), ['u'], 'bin = u[31:24]')
    voxel.step('f', lambda u: extract(u, 23, 16), ['u'], 'f = u[23:16]')

    voxel.step('f_dD', lambda f, dd: f * dd, ['f', 'dD_k'], 'f dD_k')
    voxel.step('f_dD_shift', lambda p: shr(p, 8), ['f_dD'], '(f dD_k) >> 8')
    voxel.step('D', lambda d, step: d + step, ['D_k', 'f_dD_shift'], 'D')
    voxel.step('zD', lambda z, d: z * d, ['z', 'D'], 'z D')
    voxel.step('t', lambda p: shr(p, 10), ['zD'], 't = (z D) >> 10')
    voxel.step('f_dD_rx', lambda f, dd: f * dd, ['f_rx', 'dD_k_rx'], 'f dD_k', report=False)
    voxel.step('D_rx', lambda d, p: d + shr(p, 8), ['D_k_rx', 'f_dD_rx'], 'D', report=False)
    voxel.step('zD_rx', lambda z, d: z * d, ['z', 'D_rx'], 'z D', report=False)
    voxel.step('t_rx', lambda p: shr(p, 10), ['zD_rx'], 't', report=False)

    voxel.step('index_sum', lambda tx, rx, o: tx + rx + 16 * o + 8, ['t', 't_rx', 'offset'],
               't_tx + t_rx + (offset << 4) + 8',
               note='two delays of up to 1048320 and the offset term take the pair sum past '
                    '2^21, so it needs 23 bits signed ahead of the shift, one more than two '
                    '20-bit delays suggest.')
    voxel.step('n', lambda s: shr(s, 4), ['index_sum'], 'n')
    for lane in range(6):
        voxel.step('product' if lane == 0 else f'product{lane}', lambda s, w: s * w,
                   [f'sample{lane}', f'weight{lane}'], 'p_c = s weight[c]', report=lane == 0)
    voxel.step('sum2', lambda a, b: a + b, ['product', 'product1'], 'p_0 + p_1')
    voxel.step('sum2b', lambda a, b: a + b, ['product2', 'product3'], 'p_2 + p_3', report=False)
    voxel.step('sum2c', lambda a, b: a + b, ['product4', 'product5'], 'p_4 + p_5', report=False)
    voxel.step('sum4', lambda a, b: a + b, ['sum2', 'sum2b'], 'p_0 + ... + p_3')
    voxel.step('sum', lambda a, b: a + b, ['sum4', 'sum2c'], 'p_0 + ... + p_5')
    voxel.seeds = voxel_seeds(curve_d, curve_dd)
    return voxel


def voxel_seeds(curve_d, curve_dd):
    """Depths at which the reciprocal's steps reach their extremes, found by enumeration."""
    extremes = {}
    for z in range(16, 4096):
        probe = {}
        recip(z, probe)
        for name, value in probe.items():
            low, high = extremes.get(name, ((value, z), (value, z)))
            extremes[name] = (min(low, (value, z)), max(high, (value, z)))
    depths = sorted({z for low, high in extremes.values() for _, z in (low, high)} | {16, 4095})
    seeds = []
    for z in depths:
        for sign in (1, -1):
            seed = {'z': z, 'x': 2047 if sign > 0 else -2048, 'x_e': -2048 if sign > 0 else 2047,
                    'f_rx': 255,
                    'offset': 511 if sign > 0 else -512}
            for unit in ('', '_rx'):
                seed['D_k' + unit] = curve_d.hi if sign > 0 else curve_d.lo
                seed['dD_k' + unit] = 0
            for lane in range(6):
                seed[f'sample{lane}'] = 2047 if sign > 0 else -2048
                seed[f'weight{lane}'] = 1023
            seeds.append(seed)

    # the interpolation's extremes need f = 255 with the steepest steps
    r = recip(16)
    dx = next(dx for dx in range(1, 2048) if ((dx * r + (1 << 31)) >> 16) & 0xFF == 0xFF)
    for d_k, dd_k in ((curve_d.lo, curve_dd.hi), (curve_d.hi, curve_dd.lo)):
        seed = dict(seeds[0], z=16, x=dx, x_e=0)
        for unit in ('', '_rx'):
            seed['D_k' + unit], seed['dD_k' + unit] = d_k, dd_k
        seeds.append(seed)
    return seeds


def fill_sums(sums, features):
    names = {'Saa': 'aa', 'Sbb': 'bb', 'Scc': 'cc', 'Sab': 'ab', 'Sac': 'ac', 'Sbc': 'bc',
             'Say': 'ay', 'Sby': 'by', 'Scy': 'cy'}
    for total, product in names.items():
        pure = features.pure[f'cal.{product}']
        refined = features.refined[f'cal.{product}']
        deps = []
        for index in range(64):
            name = f'{product}{index}'
            sums.inputs[name] = (refined, '')
            deps.append(name)
        sums.step(total, lambda *terms: sum(terms[1:], terms[0]), deps,
                  f'sum of {product} over 64 pairs')
        sums.steps[-1].pure_override = Iv(64 * min(pure.lo, 0), 64 * max(pure.hi, 0))


# report

def width_of(name):
    return WIDTHS[name.replace('acc.', '')]


def width_verdict(name, iv, register):
    bits, signed = width_of(name)
    need_bits, need_signed = needed(iv)
    if need_signed and not signed:
        return 'too small (needs signed)', f'{need_bits} s'
    need_cmp = need_bits + (1 if signed and not need_signed else 0)
    text = f'{need_bits} {"s" if need_signed else "u"}'
    if need_cmp > bits:
        return 'too small', text
    if need_cmp < bits:
        return ('see note' if register else 'larger than needed'), text
    return 'exact', text


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = '  '.join('=' * w for w in widths)
    lines = [rule, '  '.join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(w) for cell, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def write_report(path, sections, lemmas, elapsed):
    lines = [
        '.. generated by model/range_analysis.py, do not edit',
        '',
        'Moselle-SAFT ranges',
        '===================',
        '',
        'Each intermediate of the per-voxel pipeline and of the fit\'s fixed-point part is '
        'bounded first by interval arithmetic from the input ranges, then refined with the Z3 '
        'SMT solver by a binary search on each bound, as in the reference on bit-width '
        'allocation with SAT-Modulo Theory (Section 3.2). The calculation steps and the input '
        'ranges form the base formulation, and each refined range is added to it before the '
        'next intermediate is searched. A satisfiable query gives a witness, an input that '
        'reaches the value, so every refined bound marked exact is reached by some input.',
        '',
        'The search starts from witnesses where they are cheap to find: the depths at which '
        'each step of the reciprocal is extreme (found by evaluating all 4080 depths), the '
        'corners of the calibration inputs, and a few accepted coefficient sets. A bound that '
        'a witness reaches at the interval bound of its step, taken over the refined ranges of '
        'its operands, needs no query.',
        '',
        f'Every query has a time-out of {QUERY_TIMEOUT_MS / 1000:g} s. A search that times out '
        'keeps the interval bound of its step and is marked time-out. Bounds are integers in '
        'the units of the specification\'s arithmetic, and widths are given as bits, signed (s) '
        'or unsigned (u).',
        '',
        'Some steps are formulated more loosely than the hardware, which keeps every bound '
        'sound. In the per-voxel pipeline the curve word of each time unit is free within the '
        'tabulation ranges, and the six lanes are independent. The nine sums see each pair '
        'only through the ranges of its products. The acceptance tests are bounded over every '
        'coefficient that passes the range test, so their widths hold in any order of '
        'evaluation.',
        '',
        'Inputs',
        '------',
        '',
    ]
    lines += rst_table(['Input', 'Range'], [
        ['x, x_e', '-2048 to 2047 LU'],
        ['z', '16 to 4095 LU'],
        ['dx, dz', '-4096 to 4095, 0 to 4095 LU'],
        ['t', '0 to 8191 (0 to 511.9375 samples)'],
        ['samples', '-2048 to 2047'],
        ['weight', '0 to 1023'],
        ['offset', '-512 to 511'],
    ])
    lines += ['', 'The fixed-point coefficients enter as integers with magnitude below 2^26, '
              'the limit of the range test. The per-voxel pipeline takes D_k and dD_k from the '
              'tabulation ranges below, with D_k + dD_k in the D_k range because it is the next '
              'word\'s D_k.', '']

    lines += ['Proven constraints', '------------------', '',
              'Where the exact bound needs a property of the accepted model that interval '
              'arithmetic cannot see, the property is proven over the reals from the acceptance '
              'tests (nonlinear real arithmetic, which is complete) and then added to the '
              'tabulation formulation:', '']
    for section in sections:
        for note in section.notes:
            lines.append(f'* {note}.')
    lines.append('')
    lines += rst_table(['Statement', 'Result'], [list(row) for row in lemmas['results']])
    lines.append('')

    findings = []
    for section in sections:
        rows = []
        for step in section.steps:
            if not step.report:
                continue
            verdict, need = width_verdict(step.name, step.refined, step.name.startswith('acc.'))
            bits, signed = width_of(step.name)
            rows.append([step.name, step.label.replace('|', ''), f'{step.pure.lo} to {step.pure.hi}',
                         f'{step.refined.lo} to {step.refined.hi}', step.status,
                         f'{bits} {"s" if signed else "u"}', need, verdict])
            if verdict.startswith('too small') or verdict == 'larger than needed':
                findings.append((step.name, bits, signed, need, verdict))
        if not rows:
            continue
        title = section.title[0].upper() + section.title[1:]
        lines += [title, '-' * len(title), '']
        lines += rst_table(['Name', 'Step', 'Interval', 'Refined', 'Search', 'RTL', 'Needed',
                            'Width'], rows)
        lines.append('')
        notes = [step for step in section.steps if step.report and step.note and
                 not step.name.startswith('acc.')]
        for step in notes:
            lines += [f'``{step.name}``: {step.note}', '']
        if section.title == 'tabulation':
            lines += ['The accepted coefficients set the widths of the tabulation. The '
                      'coefficient registers are 27 bits signed because they also hold '
                      'coefficients that the tests reject.', '']

    lines += ['Findings', '--------', '']
    if findings:
        lines.append('These widths differ from what the refined bounds need:')
        lines.append('')
        for name, bits, signed, need, verdict in findings:
            lines.append(f'* ``{name}``: {bits} {"s" if signed else "u"} is {verdict}, '
                         f'the refined bound needs {need}.')
    else:
        lines.append('Every width matches its refined bound.')
    timeouts = [step.name for section in sections for step in section.steps
                if 'time-out' in step.status]
    lines += ['']
    if timeouts:
        lines.append('These searches timed out and keep their interval bound: '
                     + ', '.join(f'``{name}``' for name in timeouts) + '.')
    else:
        lines.append('No search timed out.')
    lines += ['', f'The analysis ran in {elapsed:.0f} s with Z3 {z3.get_version_string()} on one '
              'thread.', '']
    Path(path).write_text('\n'.join(lines))
    return findings, timeouts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--out', default=str(Path(__file__).resolve().parent.parent / 'doc' / 'ranges.rst'))
    parser.add_argument('--quiet', action='store_true')
    options = parser.parse_args()
    z3.set_param('parallel.enable', False)
    z3.set_param('smt.random_seed', 1)
    started = time.time()

    def log(text):
        if not options.quiet:
            print(f'{time.time() - started:7.1f}  {text}', flush=True)

    lemmas = curve_lemmas(log)
    features, sums, coefficients, curve = fit_sections(lemmas)
    features.run(log)
    fill_sums(sums, features)
    sums.run(log)
    coefficients.run(log)
    curve.run(log)
    voxel = voxel_section(curve.refined['curve.D_k'], curve.refined['curve.dD_k'])
    voxel.run(log)

    sections = [voxel, features, sums, coefficients, curve]
    findings, timeouts = write_report(options.out, sections, lemmas, time.time() - started)
    log(f'wrote {options.out}: {len(findings)} width findings, {len(timeouts)} time-outs')
    return 0


if __name__ == '__main__':
    sys.exit(main())
