#!/usr/bin/env python3
import argparse
import collections
import math
import os
import pathlib
import random
import struct
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))

from model.machine import WRAP_BITS  # noqa: E402

NAN = 0x7FF8000000000000
MASK128 = (1 << 128) - 1
WRAP_MAX = (1 << (WRAP_BITS - 1)) - 1
WRAP_MIN = -(1 << (WRAP_BITS - 1))


def decode(bits):
    sign = bits >> 63
    exponent = (bits >> 52) & 0x7FF
    fraction = bits & ((1 << 52) - 1)
    if exponent == 0:
        return sign, "zero", 0, 0
    if exponent == 0x7FF:
        return sign, ("inf" if fraction == 0 else "nan"), 0, 0
    return sign, "normal", fraction | (1 << 52), exponent - 1075


def round_pack(sign, mant, scale, tally=None):
    width = mant.bit_length()
    exact_top = width + scale
    if width > 53:
        drop = width - 53
        kept = mant >> drop
        rest = mant - (kept << drop)
        half = 1 << (drop - 1)
        if rest == half and tally is not None:
            tally["tie"] += 1
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept == 1 << 53:
            kept >>= 1
            drop += 1
        scale += drop
    else:
        kept = mant << (53 - width)
        scale -= 53 - width
    biased = scale + 52 + 1023
    if tally is not None:
        if exact_top <= -1022 and biased >= 1:
            tally["rounded_into_normal"] += 1
        if exact_top <= 1024 and biased >= 2047:
            tally["rounded_to_inf"] += 1
    if biased <= 0:
        if tally is not None:
            tally["underflow"] += 1
        return sign << 63
    if biased >= 2047:
        if tally is not None:
            tally["overflow"] += 1
        return (sign << 63) | (0x7FF << 52)
    return (sign << 63) | (biased << 52) | (kept - (1 << 52))


def fmul(a, b, tally=None):
    sa, ka, ma, ea = decode(a)
    sb, kb, mb, eb = decode(b)
    sign = sa ^ sb
    if "nan" in (ka, kb) or {ka, kb} == {"inf", "zero"}:
        return NAN
    if "inf" in (ka, kb):
        return (sign << 63) | (0x7FF << 52)
    if "zero" in (ka, kb):
        return sign << 63
    return round_pack(sign, ma * mb, ea + eb, tally)


def fadd(a, b, sub, tally=None):
    sa, ka, ma, ea = decode(a)
    sb, kb, mb, eb = decode(b)
    sb ^= sub
    if "nan" in (ka, kb):
        return NAN
    if ka == "inf" and kb == "inf":
        return NAN if sa != sb else (sa << 63) | (0x7FF << 52)
    if ka == "inf":
        return (sa << 63) | (0x7FF << 52)
    if kb == "inf":
        return (sb << 63) | (0x7FF << 52)
    if ka == "zero" and kb == "zero":
        return (sa & sb) << 63
    if ka == "zero":
        return round_pack(sb, mb, eb, tally)
    if kb == "zero":
        return round_pack(sa, ma, ea, tally)
    low = min(ea, eb)
    total = (-1) ** sa * (ma << (ea - low)) + (-1) ** sb * (mb << (eb - low))
    if total == 0:
        if tally is not None:
            tally["cancel_zero"] += 1
        return 0
    if tally is not None and abs(ea - eb) > 60:
        tally["far_apart"] += 1
    return round_pack(1 if total < 0 else 0, abs(total), low, tally)


def to_float(bits):
    return struct.unpack("<d", struct.pack("<Q", bits))[0]


def to_bits(value):
    return struct.unpack("<Q", struct.pack("<d", value))[0]


def cross_check(rows, operation):
    # the host's own binary64 agrees wherever no subnormal, infinity or NaN is involved
    compared = 0
    for *operands, result in rows:
        values = [to_float(x) for x in operands[:2]]
        if not all(math.isfinite(v) and (v == 0 or abs(v) >= 2.0 ** -1022) for v in values):
            continue
        native = operation(*values, *operands[2:])
        if not math.isfinite(native) or (native != 0 and abs(native) < 2.0 ** -1021) or abs(native) >= 2.0 ** 1023:
            continue
        if to_bits(native) != result:
            raise SystemExit(f"reference disagrees with the host on {[hex(x) for x in operands]}: {result:016x}")
        compared += 1
    return compared


def pack(sign, exponent, fraction):
    return (sign << 63) | (exponent << 52) | fraction


def random_fraction(rng):
    pick = rng.random()
    if pick < 0.25:
        fraction = 0
        for _ in range(rng.randint(1, 4)):
            fraction |= 1 << rng.randrange(52)
        return fraction
    if pick < 0.35:
        return (1 << 52) - 1 - rng.getrandbits(rng.randint(1, 8))
    return rng.getrandbits(52)


def random_operand(rng, center=1023, spread=40):
    pick = rng.random()
    sign = rng.getrandbits(1)
    if pick < 0.02:
        return pack(sign, 0, 0)
    if pick < 0.04:
        return pack(sign, 0, rng.getrandbits(52) | 1)
    if pick < 0.05:
        return pack(sign, 0x7FF, 0)
    if pick < 0.06:
        return pack(sign, 0x7FF, rng.getrandbits(52) | 1)
    if pick < 0.10:
        return rng.getrandbits(64)
    exponent = min(2046, max(1, center + rng.randint(-spread, spread)))
    return pack(sign, exponent, random_fraction(rng))


def special_operands():
    values = [0, 1 << 63, 0x0000000000000001, 0x800FFFFFFFFFFFFF, 0x0010000000000000,
              0x8010000000000000, 0x7FEFFFFFFFFFFFFF, 0xFFEFFFFFFFFFFFFF, 0x7FF0000000000000,
              0xFFF0000000000000, 0x7FF8000000000000, 0x7FF0000000000001, 0xFFFFFFFFFFFFFFFF,
              0x3FF0000000000000, 0xBFF0000000000000, 0x3FF0000000000001, 0x3FEFFFFFFFFFFFFF,
              0x3CA0000000000000, 0x3CA0000000000001, 0x2000000000000000, 0x1FF0000000000000,
              0x5FF0000000000000, 0x6000000000000000, 0x0018000000000000, 0x001FFFFFFFFFFFFF]
    return values


def fmul_vectors(rng, count, tally):
    rows = []
    specials = special_operands()
    for a in specials:
        for b in specials:
            rows.append((a, b))
    for i in range(1, 53):
        for sign in range(2):
            a = pack(sign, rng.randint(900, 1100), 1 << (52 - i))
            b = pack(rng.getrandbits(1), rng.randint(900, 1100), (1 << (i - 1)) | (rng.getrandbits(1) << rng.randrange(52)))
            rows.append((a, b))
    # significand products just under a power of two, placed at both ends of the normal range
    for n in range(4000):
        mant_a = rng.randrange(1 << 52, 1 << 53)
        mant_b = ((1 << 105) - 1) // mant_a
        if mant_b < 1 << 52:
            continue
        exponent_a = rng.randint(1, 1022) if n % 2 == 0 else rng.randint(1023, 2046)
        exponent_b = (1023 if n % 2 == 0 else 3069) - exponent_a
        rows.append((pack(rng.getrandbits(1), exponent_a, mant_a - (1 << 52)),
                     pack(rng.getrandbits(1), exponent_b, mant_b - (1 << 52))))
    while len(rows) < count:
        pick = rng.random()
        if pick < 0.5:
            a = random_operand(rng)
            b = random_operand(rng)
        elif pick < 0.7:
            # products near the bottom of the normal range
            target = rng.randint(-3, 3)
            ea = rng.randint(1, 1022)
            eb = min(2046, max(1, target + 1023 - ea))
            a = pack(rng.getrandbits(1), ea, random_fraction(rng))
            b = pack(rng.getrandbits(1), eb, random_fraction(rng))
        elif pick < 0.85:
            # products near the top
            target = rng.randint(2044, 2048)
            ea = rng.randint(1024, 2046)
            eb = min(2046, max(1, target + 1023 - ea))
            a = pack(rng.getrandbits(1), ea, random_fraction(rng))
            b = pack(rng.getrandbits(1), eb, random_fraction(rng))
        else:
            a = random_operand(rng, rng.randint(1, 2046), 2046)
            b = random_operand(rng, rng.randint(1, 2046), 2046)
        rows.append((a, b))
    return [(a, b, fmul(a, b, tally)) for a, b in rows]


def fadd_vectors(rng, count, tally):
    rows = []
    specials = special_operands()
    for a in specials:
        for b in specials:
            rows.append((a, b, rng.getrandbits(1)))
    for n in range(400):
        sign = rng.getrandbits(1)
        a = pack(sign, 2046, (1 << 52) - 1 - rng.getrandbits(2))
        b = pack(sign, rng.choice([1992, 1993, 1994]), random_fraction(rng) if n % 4 else 0)
        rows.append((a, b, 0))
    while len(rows) < count:
        pick = rng.random()
        sub = rng.getrandbits(1)
        if pick < 0.35:
            a = random_operand(rng)
            b = random_operand(rng)
        elif pick < 0.6:
            # cancellation with equal or neighbouring exponents
            a = random_operand(rng, rng.randint(1, 2046), 0)
            exponent = min(2046, max(1, ((a >> 52) & 0x7FF) + rng.randint(-1, 1)))
            fraction = (a & ((1 << 52) - 1)) ^ rng.getrandbits(rng.randint(1, 52))
            b = pack(rng.getrandbits(1), exponent, fraction)
        elif pick < 0.75:
            # differences near 2^-1022
            a = pack(rng.getrandbits(1), rng.randint(1, 4), random_fraction(rng))
            b = pack(rng.getrandbits(1), rng.randint(1, 4), random_fraction(rng))
        elif pick < 0.85:
            # sums near 2^1024
            a = pack(rng.getrandbits(1), rng.randint(2040, 2046), random_fraction(rng))
            b = pack(rng.getrandbits(1), rng.randint(1990, 2046), random_fraction(rng))
        elif pick < 0.93:
            # ties and far-apart operands
            a = random_operand(rng, rng.randint(100, 1900), 0)
            gap = rng.choice([53, 54, 55, 56, 57, 63, 64, 65, 100, 1000])
            exponent = max(1, ((a >> 52) & 0x7FF) - gap)
            b = pack(rng.getrandbits(1), exponent, random_fraction(rng))
        else:
            a = random_operand(rng, rng.randint(1, 2046), 2046)
            b = random_operand(rng, rng.randint(1, 2046), 2046)
        if rng.getrandbits(1):
            a, b = b, a
        rows.append((a, b, sub))
    return [(a, b, sub, fadd(a, b, sub, tally)) for a, b, sub in rows]


def contribution(value, window, tally=None):
    sign, kind, mant, scale = decode(value)
    if kind in ("inf", "nan"):
        return None
    if kind == "zero":
        return 0
    shift = scale - window
    magnitude = mant << shift if shift >= 0 else mant >> -shift
    if magnitude >= 1 << 127:
        return None
    if tally is not None and sign and shift < 0 and mant & ((1 << -shift) - 1):
        tally["negative_truncated"] += 1
    return -magnitude if sign else magnitude


def signed128(value):
    return value - (1 << 128) if value >> 127 else value


class AccModel:
    def __init__(self):
        self.acc = [0] * 4
        self.wrap = [0] * 4
        self.flag = [0] * 4
        self.stage1 = None
        self.stage2 = None
        self.event = None

    def step(self, rst, valid, index, value, window, clear, rd_en, rd_idx, tally):
        shown = (self.acc[rd_idx], self.wrap[rd_idx] & 0xFFFF, self.flag[rd_idx])
        acc = list(self.acc)
        wrap = list(self.wrap)
        flag = list(self.flag)
        event = None
        if self.stage2 is not None:
            target, amount = self.stage2
            if amount is None:
                event = (target, 0, 1)
            else:
                total = signed128(acc[target]) + amount
                direction = 1 if total >= 1 << 127 else (-1 if total < -(1 << 127) else 0)
                acc[target] = total & MASK128
                event = (target, direction, 0)
        if self.event is not None:
            target, direction, big = self.event
            if direction == 1:
                if wrap[target] == WRAP_MAX:
                    flag[target] = 1
                    tally["saturate_up"] += 1
                else:
                    wrap[target] += 1
                    tally["wrap_up"] += 1
            elif direction == -1:
                if wrap[target] == WRAP_MIN:
                    flag[target] = 1
                    tally["saturate_down"] += 1
                else:
                    wrap[target] -= 1
                    tally["wrap_down"] += 1
            if big:
                flag[target] = 1
                tally["too_big"] += 1
        for i in range(4):
            if rst or clear or (rd_en and rd_idx == i):
                if self.stage2 is not None and self.stage2[0] == i:
                    tally["wipe_beats_update"] += 1
                acc[i] = 0
                wrap[i] = 0
                flag[i] = 0
        self.acc, self.wrap, self.flag = acc, wrap, flag
        if rst:
            self.stage2 = None
            self.stage1 = None
            self.event = None
        else:
            self.stage2 = self.stage1
            self.stage1 = (index, contribution(value, window, tally)) if valid else None
            self.event = event
        return shown


def window_value(rng, window, reach=(-60, 80)):
    exponent = min(2046, max(1, window + 1075 - 52 + rng.randint(*reach)))
    return pack(rng.getrandbits(1), exponent, random_fraction(rng))


def acc_vectors(rng, count, tally):
    model = AccModel()
    rows = []

    def cycle(rst=0, valid=0, index=0, value=0, window=0, clear=0, rd_en=0, rd_idx=0, check=1):
        shown = model.step(rst, valid, index, value, window, clear, rd_en, rd_idx, tally)
        rows.append((rst, valid, index, value, window & 0x3FFF, clear, rd_en, rd_idx, check) + shown)

    cycle(rst=1, check=0)
    cycle(rst=1)
    largest = pack(0, 1075 + 74, (1 << 52) - 1)

    # window edges and special values
    for window in (0, -8192, 8191, -1075, 37, -200):
        edges = []
        for offset, fraction in ((74, 0), (73, (1 << 52) - 1), (-52, 0), (-53, (1 << 52) - 1), (-51, 1 << 51), (-50, 3 << 50)):
            exponent = 1075 + offset + window
            if 1 <= exponent <= 2046:
                edges += [pack(0, exponent, fraction), pack(1, exponent, fraction)]
        edges += [0, 1 << 63, 0x000FFFFFFFFFFFFF, 0x800FFFFFFFFFFFFF, 0x7FF0000000000000,
                  0xFFF0000000000000, 0x7FF8000000000000, 0x0010000000000000, 0x7FEFFFFFFFFFFFFF]
        for value in edges:
            index = rng.randrange(4)
            cycle(valid=1, index=index, value=value, window=window)
            for _ in range(8):
                cycle()
            cycle(rd_en=1, rd_idx=index)

    # back-to-back into one accumulator, then all four read out
    for _ in range(40):
        window = rng.randint(-80, 20)
        index = rng.randrange(4) if rng.random() < 0.3 else 2
        cycle(valid=1, index=index, value=window_value(rng, window), window=window)
    for _ in range(6):
        cycle()
    for i in range(4):
        cycle(rd_en=1, rd_idx=i)

    # wrap up to saturation on one accumulator, down on another, interleaved, 28 wraps past either bound
    saturation = 4 * (WRAP_MAX + 28)
    for n in range(saturation):
        index = 1 if n % 2 == 0 else 3
        value = largest if index == 1 else largest | (1 << 63)
        cycle(valid=1, index=index, value=value, window=0, rd_idx=n % 4)
    for _ in range(6):
        cycle()
    cycle(rd_en=1, rd_idx=1)
    cycle(rd_en=1, rd_idx=3)

    # wrap steps that cancel
    for n in range(60):
        value = largest | ((n // 5) % 2 << 63)
        cycle(valid=1, index=0, value=value, window=0, rd_idx=0)
    cycle(clear=1)

    # random traffic, with read-outs and clears that can collide with updates
    while len(rows) < count + saturation:
        pick = rng.random()
        window = rng.choice([rng.randint(-8192, 8191), rng.randint(-100, 40), 0, -8192, 8191])
        if pick < 0.7:
            value = window_value(rng, window) if rng.random() < 0.9 else random_operand(rng, rng.randint(1, 2046), 2046)
            cycle(valid=1, index=rng.randrange(4), value=value, window=window,
                  rd_en=int(rng.random() < 0.05), rd_idx=rng.randrange(4), clear=int(rng.random() < 0.005))
        elif pick < 0.8:
            cycle(valid=0, index=rng.randrange(4), value=rng.getrandbits(64), window=window,
                  rd_en=1, rd_idx=rng.randrange(4))
        elif pick < 0.995:
            cycle(valid=0, index=rng.randrange(4), value=rng.getrandbits(64), window=window, rd_idx=rng.randrange(4))
        else:
            cycle(rst=1, valid=1, index=rng.randrange(4), value=window_value(rng, window), window=window)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/fpu/vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=40000)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    tally = collections.Counter()
    rows = fmul_vectors(rng, args.count, tally)
    tally["host_agrees"] = cross_check(rows, lambda a, b: a * b)
    with open(os.path.join(args.out, "fmul.txt"), "w") as out:
        for a, b, y in rows:
            out.write(f"{a:016x} {b:016x} {y:016x}\n")
    print("fmul", len(rows), dict(sorted(tally.items())))

    tally = collections.Counter()
    rows = fadd_vectors(rng, args.count, tally)
    tally["host_agrees"] = cross_check(rows, lambda a, b, sub: a - b if sub else a + b)
    with open(os.path.join(args.out, "fadd.txt"), "w") as out:
        for a, b, sub, y in rows:
            out.write(f"{a:016x} {b:016x} {sub:x} {y:016x}\n")
    print("fadd", len(rows), dict(sorted(tally.items())))

    tally = collections.Counter()
    rows = acc_vectors(rng, args.count, tally)
    with open(os.path.join(args.out, "acc.txt"), "w") as out:
        for row in rows:
            rst, valid, index, value, window, clear, rd_en, rd_idx, check, acc, wrap, flag = row
            out.write(f"{rst:x} {valid:x} {index:x} {value:016x} {window:04x} {clear:x} {rd_en:x} {rd_idx:x} "
                      f"{check:x} {acc:032x} {wrap:04x} {flag:x}\n")
    print("acc", len(rows), dict(sorted(tally.items())))


if __name__ == "__main__":
    main()
