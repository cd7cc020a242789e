#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model"))

import ranging_model as rm  # noqa: E402

BINS = 1024


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def profiles(rng, style):
    sigma = rng.choice([3, 30, 300, 1000, 3000])
    a = [[rng.gauss(0, sigma), rng.gauss(0, sigma)] for _ in range(BINS)]
    b = [[rng.gauss(0, sigma), rng.gauss(0, sigma)] for _ in range(BINS)]
    modems = 0 if style == "empty" else rng.choice([1, 2, 3, 6, 8, 12, 20])
    for _ in range(modems):
        peak = rng.randrange(BINS)
        amplitude = rng.choice([2000, 8000, 20000, 32767, 60000])
        fraction = rng.uniform(-0.5, 0.5)
        phase_a = rng.uniform(0, 2 * math.pi)
        phase_b = phase_a + rng.uniform(-math.pi, math.pi)
        for offset in range(-3, 4):
            x = offset - fraction
            weight = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
            d = (peak + offset) % BINS
            a[d][0] += amplitude * weight * math.cos(phase_a)
            a[d][1] += amplitude * weight * math.sin(phase_a)
            b[d][0] += amplitude * weight * math.cos(phase_b)
            b[d][1] += amplitude * weight * math.sin(phase_b)
        # a side lobe with a flat top, inside the collision window
        if rng.random() < 0.5:
            side = (peak + rng.choice([2, 3, -3])) % BINS
            scale = rng.choice([0.25, 0.5, 0.9])
            for d in (side, (side + 1) % BINS):
                a[d] = [amplitude * scale * math.cos(phase_b), amplitude * scale * math.sin(phase_b)]
                b[d] = [amplitude * scale * math.cos(phase_a), amplitude * scale * math.sin(phase_a)]
            a[(side + 2) % BINS] = [0.0, 0.0]
            b[(side + 2) % BINS] = [0.0, 0.0]
    # equal neighbours test the local-maximum compares
    for _ in range(rng.choice([0, 5, 40])):
        d = rng.randrange(BINS)
        e = (d + rng.choice([-1, 1])) % BINS
        a[e] = a[d]
        b[e] = b[d]
    a = [(clip16(x), clip16(y)) for x, y in a]
    b = [(clip16(x), clip16(y)) for x, y in b]
    if style == "extreme":
        for _ in range(20):
            d = rng.randrange(BINS)
            a[d] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
            b[d] = (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return a, b


def zone_words(a, b, params, sequence, kind, late):
    powers = [rm.bin_power(a[d], b[d]) for d in range(BINS)]
    entries = rm.search(powers, params)
    if not entries:
        return [rm.report_word(rm.TYPE_NONE, 1, kind, late, sequence=sequence)]
    words = []
    for index, entry in enumerate(entries):
        delay, power, phase = rm.estimate(entry, a, b, powers)
        words.append(rm.report_word(rm.TYPE_ARRIVAL, int(index == len(entries) - 1), kind, late,
                                    int(entry.collided), index, sequence, delay, power, phase))
    return words


def main():
    parser = argparse.ArgumentParser(description="profiles, zone parameters and expected reports for the back end")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--zones", type=int, default=24)
    parser.add_argument("--longest", action="store_true", help="every zone at the longest noise and search windows")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    profile_words = []
    zone_lines = []
    expected = []
    for _ in range(args.zones):
        style = "normal" if args.longest else rng.choice(["normal", "normal", "extreme", "empty"])
        a, b = profiles(rng, style)
        params = {
            "noise_start": rng.randrange(BINS),
            "noise_log2": rng.choice([0, 3, 8, 8, rng.randrange(9)]),
            "factor": rng.choice([256, 1024, 2048, 4000, 12000, rng.randrange(65536), 0]),
            "search_start": rng.randrange(BINS),
            "search_length": rng.choice([1024, 1024, 1024, rng.randrange(1025), rng.randrange(40), 0]),
            "window": rng.randrange(16),
            "collision_shift": rng.randrange(8),
            "wrap": 0,
        }
        if style == "empty":
            params["factor"] = 65535
        if args.longest:
            params.update(noise_log2=8, search_length=1024, window=0, factor=1024)
        sequence = rng.randrange(256)
        kind = rng.randrange(2)
        late = rng.randrange(2)
        dropped = rng.choice([0, 0, 0, 1, 2, 300])
        malformed = rng.choice([0, 0, 0, 1, 3, 260])
        first_missing = rng.randrange(256)
        if dropped or malformed:
            expected.append(rm.summary_word(first_missing, dropped, malformed))
        first_report = len(expected)
        expected.extend(zone_words(a, b, params, sequence, kind, late))
        for d in range(BINS):
            profile_words.append(((a[d][0] & 0xFFFF) << 48) | ((a[d][1] & 0xFFFF) << 32)
                                 | ((b[d][0] & 0xFFFF) << 16) | (b[d][1] & 0xFFFF))
        zone_lines.append(params["noise_start"] | (params["noise_log2"] << 10) | (params["factor"] << 14)
                          | (params["search_start"] << 30) | (rm.search_length(params) << 40)
                          | (params["window"] << 51) | (params["collision_shift"] << 55) | (sequence << 58)
                          | (kind << 66) | (late << 67) | (dropped << 68) | (malformed << 77)
                          | (first_missing << 86) | (first_report << 94) | (len(expected) << 106))
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "back_profiles.mem"), "w") as f:
        f.writelines("%016x\n" % word for word in profile_words)
    with open(os.path.join(args.out, "back_zones.mem"), "w") as f:
        f.write("%032x\n" % len(zone_lines))
        f.writelines("%032x\n" % line for line in zone_lines)
    with open(os.path.join(args.out, "back_expected.mem"), "w") as f:
        f.write("%016x\n" % len(expected))
        f.writelines("%016x\n" % word for word in expected)
    print("%d zones, %d reports" % (len(zone_lines), len(expected)))


if __name__ == "__main__":
    main()
