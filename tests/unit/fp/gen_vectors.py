#!/usr/bin/env python3
import argparse
import collections
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
import numerics  # noqa: E402

MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000


def f32(sign, exponent, fraction):
    return sign << 31 | exponent << 23 | fraction


def bf16(sign, exponent, fraction):
    return sign << 15 | exponent << 7 | fraction


class Source:
    def __init__(self, seed):
        self.rng = random.Random(seed)

    def bit(self):
        return self.rng.getrandbits(1)

    def f32(self, low=1, high=254):
        return f32(self.bit(), self.rng.randint(low, high), self.rng.getrandbits(23))

    def f32_at(self, exponent):
        exponent = min(254, max(1, exponent))
        return self.f32(exponent, exponent)

    def bf16(self, low=1, high=254):
        return bf16(self.bit(), self.rng.randint(low, high), self.rng.getrandbits(7))

    def special_f32(self):
        kind = self.rng.randrange(7)
        sign = self.bit()
        if kind == 0:
            return f32(sign, 0, 0)
        if kind == 1:
            return f32(sign, 0, self.rng.randint(1, (1 << 23) - 1))
        if kind == 2:
            return f32(sign, 255, 0)
        if kind == 3:
            return f32(sign, 255, self.rng.randint(1, (1 << 23) - 1))
        if kind == 4:
            return MAX_FINITE | sign << 31
        if kind == 5:
            return MIN_NORMAL | sign << 31
        return self.f32()

    def special_bf16(self):
        kind = self.rng.randrange(5)
        sign = self.bit()
        if kind == 0:
            return bf16(sign, 0, 0)
        if kind == 1:
            return bf16(sign, 0, self.rng.randint(1, 127))
        if kind == 2:
            return bf16(sign, 255, 0)
        if kind == 3:
            return bf16(sign, 255, self.rng.randint(1, 127))
        return self.bf16()

    def tie_pair(self, low=1, high=254):
        # an odd 8-bit mantissa times a 24-bit mantissa ending in 0x80 leaves a remainder of
        # exactly one half whenever the product carries into bit 31
        v = bf16(self.bit(), self.rng.randint(low, high), self.rng.getrandbits(7) | 1)
        x = f32(self.bit(), self.rng.randint(low, high), (self.rng.getrandbits(15) << 8) | 0x80)
        return v, x


def fms_cases(source, count):
    rng = source.rng
    edges = [
        (MAX_FINITE, 0xBF80, f32(0, 230, 0)),
        (MAX_FINITE, 0xBF80, f32(0, 229, 0)),
        (MAX_FINITE, 0x3F80, f32(0, 230, 0)),
        (MIN_NORMAL, 0x3F80 - (100 << 7), f32(0, 127 - 51, 0)),
        (MIN_NORMAL, 0x3F80 - (100 << 7), f32(0, 127 - 50, 0)),
        (MIN_NORMAL, 0x3F80, MIN_NORMAL),
        (0x3F800000, 0x3F80, 0x3F800000),
        (0x80000000, 0x3F80, 0x00000000),
        (0x80000000, 0xBF80, 0x00000000),
        (0x00000000, 0x3F80, 0x80000000),
        (0x7F800000, 0x7F80, 0x3F800000),
        (0xFF800000, 0x7F80, 0x3F800000),
        (0x3F800000, 0x7F80, 0x00000000),
        (0x3F800000, 0x0000, 0x7F800000),
    ]
    for case in edges:
        yield "edge", case
    for _ in range(count - len(edges)):
        pick = rng.random()
        if pick < 0.05:
            yield "raw", (rng.getrandbits(32), rng.getrandbits(16), rng.getrandbits(32))
        elif pick < 0.15:
            p = source.special_f32() if rng.random() < 0.6 else source.f32()
            v = source.special_bf16() if rng.random() < 0.6 else source.bf16()
            x = source.special_f32() if rng.random() < 0.6 else source.f32()
            yield "special", (p, v, x)
        elif pick < 0.35:
            v = source.bf16(100, 150)
            x = source.f32(100, 150)
            center = ((v >> 7) & 0xFF) + ((x >> 23) & 0xFF) - 127
            low = max(1, center - 30)
            high = min(254, max(low, center + 30))
            yield "aligned", (source.f32(low, high), v, x)
        elif pick < 0.45:
            v = source.bf16(90, 160)
            x = source.f32(90, 160) & ~0xFF
            product = numerics.mul(x, v)
            yield "cancel_exact", (product ^ (rng.random() < 0.2) << 31, v, x)
        elif pick < 0.60:
            v = source.bf16(90, 160)
            x = source.f32(90, 160)
            product = numerics.mul(x, v)
            yield "cancel_near", ((product + rng.randint(-3, 3)) & 0xFFFFFFFF, v, x)
        elif pick < 0.72:
            # retry until the exact difference sits on a rounding midpoint
            for _ in range(8):
                v, x = source.tie_pair(90, 160)
                center = ((v >> 7) & 0xFF) + ((x >> 23) & 0xFF) - 126
                p = source.f32(center, center + 1) if rng.random() < 0.9 else 0
                if rounding(exact_fms(p, v, x)) == "tie":
                    break
            yield "tie", (p, v, x)
        elif pick < 0.82:
            v = source.bf16()
            x = source.f32()
            center = ((v >> 7) & 0xFF) + ((x >> 23) & 0xFF) - 127
            low = min(254, max(1, center - 70))
            high = min(254, max(1, center + 70))
            yield "far", (source.f32(low, high), v, x)
        elif pick < 0.91:
            v = source.bf16(120, 254)
            p = source.f32(250, 254) if rng.random() < 0.8 else MAX_FINITE | source.bit() << 31
            x = source.f32_at(((p >> 23) & 0xFF) - ((v >> 7) & 0xFF) + 127 + rng.randint(-2, 1))
            yield "overflow", (p, v, x)
        else:
            v = source.bf16(1, 127)
            p = source.f32(1, 4) if rng.random() < 0.8 else MIN_NORMAL | source.bit() << 31
            x = source.f32_at(((p >> 23) & 0xFF) - ((v >> 7) & 0xFF) + 127 + rng.randint(-2, 2))
            yield "underflow", (p, v, x)


def mul_cases(source, count):
    rng = source.rng
    edges = [
        (MAX_FINITE, 0x3F80),
        (MAX_FINITE, 0x3F81),
        (MIN_NORMAL, 0x3F7F),
        (f32(0, 1, 0x7FFFFF), 0x3F80 | 1),
        (0x7F800000, 0x0000),
        (0x00000000, 0xFF80),
        (0x80000000, 0x3F80),
        (0x00000001, 0x3F80),
    ]
    for case in edges:
        yield "edge", case
    for _ in range(count - len(edges)):
        pick = rng.random()
        if pick < 0.1:
            yield "raw", (rng.getrandbits(32), rng.getrandbits(16))
        elif pick < 0.25:
            p = source.special_f32() if rng.random() < 0.6 else source.f32()
            r = source.special_bf16() if rng.random() < 0.6 else source.bf16()
            yield "special", (p, r)
        elif pick < 0.55:
            yield "random", (source.f32(60, 200), source.bf16(60, 200))
        elif pick < 0.75:
            r, p = source.tie_pair(60, 200)
            yield "tie", (p, r)
        elif pick < 0.875:
            r = source.bf16(127, 254)
            yield "overflow", (source.f32_at(381 - ((r >> 7) & 0xFF) + rng.randint(-2, 1)), r)
        else:
            r = source.bf16(1, 126)
            yield "underflow", (source.f32_at(127 - ((r >> 7) & 0xFF) + rng.randint(-1, 2)), r)


def exact_fms(p, v, x):
    p_kind, p_sign, p_mantissa, p_scale = numerics.decode_f32(p)
    v_kind, v_sign, v_mantissa, v_scale = numerics.decode_bf16(v)
    x_kind, x_sign, x_mantissa, x_scale = numerics.decode_f32(x)
    if (p_kind, v_kind, x_kind) != ("finite",) * 3:
        return 0
    scale = min(p_scale, v_scale + x_scale)
    addend = p_mantissa << (p_scale - scale)
    product = (v_mantissa * x_mantissa) << (v_scale + x_scale - scale)
    return abs((-addend if p_sign else addend) - (-product if v_sign ^ x_sign else product))


def exact_mul(p, r):
    p_kind, _, p_mantissa, _ = numerics.decode_f32(p)
    r_kind, _, r_mantissa, _ = numerics.decode_bf16(r)
    if (p_kind, r_kind) != ("finite",) * 2:
        return 0
    return p_mantissa * r_mantissa


def rounding(magnitude):
    excess = magnitude.bit_length() - 24
    if excess <= 0 or magnitude & ((1 << excess) - 1) == 0:
        return "exact"
    if magnitude & ((1 << excess) - 1) == 1 << (excess - 1):
        return "tie"
    return "inexact"


def outcome(result):
    exponent = (result >> 23) & 0xFF
    if result == numerics.NAN:
        return "nan"
    if exponent == 0xFF:
        return "inf"
    if exponent == 0:
        return "zero"
    return "finite"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    source = Source(args.seed)

    kinds = collections.Counter()
    lines = []
    for kind, (p, v, x) in fms_cases(source, args.count):
        result = numerics.fms(p, v, x)
        kinds[f"fms {kind} {outcome(result)}"] += 1
        kinds[f"fms rounding {rounding(exact_fms(p, v, x))}"] += 1
        lines.append(f"{p:08x} {v:04x} {x:08x} {result:08x}\n")
    (args.out / "fms.hex").write_text(f"{len(lines):08x}\n" + "".join(lines))

    lines = []
    for kind, (p, r) in mul_cases(source, args.count):
        result = numerics.mul(p, r)
        kinds[f"mul {kind} {outcome(result)}"] += 1
        kinds[f"mul rounding {rounding(exact_mul(p, r))}"] += 1
        lines.append(f"{p:08x} {r:04x} {result:08x}\n")
    (args.out / "mul.hex").write_text(f"{len(lines):08x}\n" + "".join(lines))

    for name in sorted(kinds):
        print(f"{name:28s} {kinds[name]}")


if __name__ == "__main__":
    main()
