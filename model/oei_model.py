"""Bit-exact model of Spirula-OEI jobs, host preprocessing and a high-precision reference."""

import functools
import math

from . import fp64
from .kernels import CARTESIAN, elements
from .machine import Machine
from .schedule import HARDWARE_TILES, Sequencer

TABLE_ROWS = 256
GRID_STEP = 1 / 8


def pack(values):
    word = 0
    for i, v in enumerate(values):
        word |= (fp64.from_float(v) if isinstance(v, float) else int(v)) << (64 * i)
    return word


@functools.lru_cache(maxsize=1)
def boys_tables():
    import mpmath
    mpmath.mp.dps = 40
    tables = [[0] * TABLE_ROWS for _ in range(3)]
    for g in range(TABLE_ROWS):
        t = mpmath.mpf(g) / 8
        for k in range(3):
            values = []
            for m in range(4 * k, 4 * k + 4):
                values.append(float(boys_exact(m, t)))
            tables[k][g] = pack(values)
    return tables


def boys_exact(m, t):
    import mpmath
    if t == 0:
        return mpmath.mpf(1) / (2 * m + 1)
    return mpmath.hyp1f1(m + mpmath.mpf(1) / 2, m + mpmath.mpf(3) / 2, -t) / (2 * m + 1)


def charge_word(x, y, z, q):
    return pack([float(x), float(y), float(z), float(q)])


def double_factorial(n):
    return math.prod(range(n, 0, -2)) if n > 0 else 1


def normalisation(exponent, l):
    """Normalisation of the axial component x^l, applied to every Cartesian component of the shell."""
    return (2 * exponent / math.pi) ** 0.75 * (4 * exponent) ** (l / 2) / math.sqrt(double_factorial(2 * l - 1))


def pair_values(op, la, lb, alpha, A, beta, B, ca, cb):
    p = alpha + beta
    P = [(alpha * A[d] + beta * B[d]) / p for d in range(3)]
    mu = alpha * beta / p
    distance = sum((A[d] - B[d]) ** 2 for d in range(3))
    weight = ca * cb * normalisation(alpha, la) * normalisation(beta, lb) * math.exp(-mu * distance)
    if op == 3:
        prefactor = -weight * 2 * math.pi / p
    else:
        prefactor = weight * (math.pi / p) ** 1.5
    kinetic = [beta, 3 * beta, 5 * beta, -2 * beta * beta] if op == 1 else [0.0] * 4
    return ([P[0], P[1], P[2], p]
            + [P[d] - A[d] for d in range(3)] + [1 / (2 * p)]
            + [P[d] - B[d] for d in range(3)] + [prefactor]
            + kinetic)


def pair_words(op, la, lb, alpha, A, beta, B, ca, cb):
    values = pair_values(op, la, lb, alpha, A, beta, B, ca, cb)
    return [pack([float(v) for v in values[4 * k:4 * k + 4]]) for k in range(4)]


def run_job(desc, pair_table, charge_buffer, boys=None, trace=False, wrap_bits=None):
    if boys is None:
        boys = boys_tables()
    desc = dict(desc)
    desc.setdefault("num_tiles", HARDWARE_TILES)
    desc.setdefault("origin", (0.0, 0.0, 0.0))
    for key in ("mx", "my", "mz"):
        desc.setdefault(key, 0)
    desc.setdefault("charges", 1)
    sequencer = Sequencer(desc, pair_table, charge_buffer)
    stream = sequencer.run()
    machine = Machine(desc["num_tiles"], boys, wrap_bits)
    for t, (word, feed, command) in enumerate(stream):
        machine.step(t, word, feed, command)
    for t in range(len(stream), len(stream) + 16):
        machine.step(t, None, None, None)
    count = len(elements(desc["la"], desc["lb"]))
    results, overflow = machine.reduce(count, to_signed14(desc["window"]))
    last_readout = machine.last_readout
    # read-out reaches the reduction 7 cycles on, then sum, rounding and the result beat
    cycles = last_readout + 7 + 4
    out = dict(results=results, overflow=overflow, uops=machine.uops, cycles=cycles)
    if trace:
        out["stream"] = stream
    return out


def to_signed14(w):
    w &= 0x3FFF
    return w - (1 << 14) if w & (1 << 13) else w


def unpack(word):
    return [fp64.to_float((word >> (64 * i)) & fp64.MASK64) for i in range(4)]


def reference_job(desc, primitives, charges=(), dps=30):
    from .reference import reference_job as evaluate
    return evaluate(desc, primitives, charges, dps)
