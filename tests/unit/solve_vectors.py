#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model"))

import ranging_model as rm  # noqa: E402


def fraction(numerator, denominator):
    # the delay rule of the model, on the numerator and denominator directly
    if denominator <= 0:
        return 0
    sign = (numerator > 0) - (numerator < 0)
    if abs(numerator) >= denominator:
        return 32 * sign
    return sign * ((32 * abs(numerator)) // denominator)


def operands(rng):
    draw = rng.random()
    if draw < 0.3:
        minus, centre, plus = (min(rng.randrange(1 << rng.randrange(1, 34)), 1 << 32) for _ in range(3))
        return plus - minus, 2 * centre - minus - plus
    if draw < 0.6:
        # exact quotients, where the remainder meets the divisor
        step = rng.randrange(1, 1 << rng.randrange(1, 28))
        return rng.randrange(32) * step * rng.choice([1, -1]), 32 * step
    if draw < 0.8:
        denominator = rng.randrange(1, 1 << rng.randrange(1, 34))
        return rng.choice([denominator, denominator - 1, denominator + 1, 0]) * rng.choice([1, -1]), denominator
    return rng.choice([0, 1, -1, 1 << 32, -(1 << 32)]), rng.choice([0, -1, -(1 << 33), 1 << 33, 1])


def component(rng):
    return rng.choice([-32768, 32767, rng.randrange(-32768, 32768), rng.randrange(-8, 8)])


def main():
    parser = argparse.ArgumentParser(description="divider and phase vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "solve.mem"), "w") as f:
        f.write("%039x\n" % args.count)
        for _ in range(args.count):
            numerator, denominator = operands(rng)
            numerator = max(-(1 << 32), min(1 << 32, numerator))
            denominator = max(-(1 << 34), min((1 << 34) - 1, denominator))
            a = (component(rng), component(rng))
            b = (component(rng), component(rng))
            x0 = b[0] * a[0] + b[1] * a[1]
            y0 = b[1] * a[0] - b[0] * a[1]
            word = ((abs(numerator)) | (int(numerator < 0) << 33) | ((denominator & ((1 << 35) - 1)) << 34)
                    | ((fraction(numerator, denominator) & 0x7F) << 69) | ((x0 & ((1 << 33) - 1)) << 76)
                    | ((y0 & ((1 << 33) - 1)) << 109) | (rm.phase_of(a, b) << 142))
            f.write("%039x\n" % word)
    print("%d vectors" % args.count)


if __name__ == "__main__":
    main()
