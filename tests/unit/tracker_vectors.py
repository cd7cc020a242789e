#!/usr/bin/env python3
import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "model"))

import ranging_model as rm  # noqa: E402

BINS = 1024


def pack_input(valid, clear, d, power, over, peak, reference, window, shift):
    return (valid | (clear << 1) | (d << 2) | (power << 12) | (over << 36) | (peak << 37)
            | (reference << 38) | (window << 62) | (shift << 66))


def pack_list(entries):
    word = 0
    for i, entry in enumerate(entries):
        word |= (1 | (int(entry.collided) << 1) | (entry.bin << 2) | (entry.power << 12)) << (36 * i)
    return word


def searches(rng, count):
    # each search is one clear and a run of consecutive bins, as the power pass feeds them
    cycles = []
    for _ in range(count):
        window = rng.choice([0, 1, 2, 3, 4, 7, 15, 15, rng.randrange(16)])
        shift = rng.randrange(8)
        start = rng.randrange(BINS)
        longest = BINS - 1 - window
        length = rng.choice([longest, longest, rng.randrange(longest + 1), rng.randrange(64)])
        over_rate = rng.choice([0.1, 0.4, 0.8, 1.0])
        pool = [rng.randrange(1 << 24) for _ in range(4)]
        for _ in range(rng.randrange(4)):
            cycles.append((0, 0, rng.randrange(BINS), rng.randrange(1 << 24), rng.randrange(2),
                           rng.randrange(2), rng.randrange(1 << 24), window, shift))
        cycles.append((0, 1, 0, 0, 0, 0, 0, window, shift))
        for _ in range(rng.randrange(3)):
            cycles.append((0, 0, 0, 0, 0, 0, 0, window, shift))
        for k in range(length):
            draw = rng.random()
            if draw < 0.3:
                power = rng.choice(pool)
            elif draw < 0.5:
                power = rng.randrange(1 << 24)
            else:
                power = (rng.randrange(20, 34) << 18) | rng.randrange(1 << 18)
            reference = rm.collision_reference(power, shift)
            if rng.random() < 0.2:
                reference = rng.randrange(1 << 24)
            cycles.append((1, 0, (start + k) % BINS, power, int(rng.random() < over_rate),
                           rng.randrange(2), reference, window, shift))
        for _ in range(rng.randrange(1, 5)):
            cycles.append((0, 0, rng.randrange(BINS), rng.randrange(1 << 24), rng.randrange(2),
                           rng.randrange(2), rng.randrange(1 << 24), window, shift))
    cycles.extend([(0, 0, 0, 0, 0, 0, 0, 0, 0)] * 4)
    return cycles


def expected_lists(cycles, coverage):
    # the list in each cycle: a bin at the input in cycle c shows in cycle c + 2
    tracker = rm.Tracker()
    current = None
    lists = []
    for valid, clear, d, power, over, peak, reference, window, shift in cycles:
        lists.append(pack_list(tracker.entries))
        if clear:
            tracker = rm.Tracker()
        elif current is not None:
            tracker = copy.deepcopy(tracker)
            rm.tracker_step(tracker, current[0], current[1], True, bool(current[2]), current[3],
                            current[4], False, current[5], coverage)
        current = (d, power, peak, reference, window, shift) if (valid and over and not clear) else None
    return lists


def main():
    parser = argparse.ArgumentParser(description="tracker inputs and the list expected in each cycle")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--searches", type=int, default=40)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    coverage = rm.Counter()
    cycles = searches(rng, args.searches)
    lists = expected_lists(cycles, coverage)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "tracker_in.mem"), "w") as f:
        f.write("%018x\n" % len(cycles))
        for cycle in cycles:
            f.write("%018x\n" % pack_input(*cycle))
    with open(os.path.join(args.out, "tracker_out.mem"), "w") as f:
        for word in lists:
            f.write("%072x\n" % word)
    print("%d cycles, %s" % (len(cycles), ", ".join("%s %d" % item for item in sorted(coverage.items()))))


if __name__ == "__main__":
    main()
