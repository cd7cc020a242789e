#!/usr/bin/env python3
import argparse
import os
import random
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ranging_model as rm  # noqa: E402

SPACING = {2: 7200, 1: 12300}
START_GAP = {2: 600, 1: 1100}
TRANSFORM_CYCLES = {2: 5140, 1: 10270}
DUMP_CYCLES = 1040
AXI_STEP = 16


class Stimulus:
    def __init__(self):
        self.records = []
        self.axi_next = 0

    def add(self, cycle, opcode, payload):
        self.records.append((cycle, len(self.records), opcode, payload))

    def write(self, address, data, cycle):
        cycle = max(cycle, self.axi_next)
        self.axi_next = cycle + AXI_STEP
        self.add(cycle, rm.OP_AXW, (0xF << 48) | (address << 32) | (data & 0xFFFFFFFF))

    def subcarrier(self, cycle, i, q, first=0, half=0, start=0, end=0, kind=0):
        payload = (kind << 36) | (end << 35) | (start << 34) | (half << 33) | (first << 32)
        self.add(cycle, rm.OP_DM, payload | ((i & 0xFFFF) << 16) | (q & 0xFFFF))


def sums_of(preamble, kind, subcarriers, log2_symbols, halves, values):
    sums = [dict(), dict()]
    seen = [False, False]
    for symbol, half in enumerate(halves):
        writing = not seen[half]
        seen[half] = True
        for k, (i, q) in enumerate(values[symbol]):
            word = 512 * kind + (k >> 1)
            nibble = (preamble[word] >> (4 * (k & 1))) & 0xF
            stripped = rm.strip(i, q, *rm.preamble_symbol(nibble, half))
            previous = (0, 0) if writing else sums[half].get(k, (0, 0))
            sums[half][k] = tuple(rm.sat16(previous[p] + rm.contribution(stripped[p], log2_symbols)) for p in range(2))
    return [[sums[h].get(k, (0, 0)) for k in range(subcarriers)] for h in range(2)]


def word_of(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def build(engines, seed):
    rng = random.Random(seed)
    stim = Stimulus()
    stim.write(rm.CTRL, 1, 0)
    preamble = [rng.randrange(256) for _ in range(1024)]
    for word in range(1024):
        stim.write(rm.PREAMBLE_BASE + 4 * word, preamble[word], 0)

    plan = [dict(kind=rng.randrange(2), n=n, log2=rng.randrange(5), style="any", gaps=False) for n in (1, 2, 3, 4)]
    plan += [
        dict(kind=0, n=1, log2=4, style="full", gaps=False),
        dict(kind=1, n=1024, log2=1, style="any", gaps=False, force=True),
        dict(kind=0, n=700, log2=0, style="full", gaps=True),
        dict(kind=1, n=5, log2=3, style="full", gaps=True),
        dict(kind=0, n=64, log2=2, style="small", gaps=False, malformed="half"),
        dict(kind=1, n=64, log2=1, style="any", gaps=False),
        dict(kind=0, n=33, log2=1, style="any", gaps=False, malformed="count"),
        dict(kind=1, n=33, log2=0, style="any", gaps=False, malformed="restart"),
        dict(kind=0, n=200, log2=2, style="any", gaps=False, late=True),
        dict(kind=1, n=300, log2=0, style="any", gaps=False, drop=True),
        dict(kind=0, n=17, log2=1, style="any", gaps=False, malformed="idle"),
        dict(kind=1, n=513, log2=2, style="any", gaps=True),
        dict(kind=0, n=2, log2=4, style="full", gaps=False),
    ]

    def values_of(count, style):
        if style == "full":
            return [(rng.choice([-32768, 32767]), rng.choice([-32768, 32767])) for _ in range(count)]
        if style == "small":
            return [(rng.randrange(-200, 200), rng.randrange(-200, 200)) for _ in range(count)]
        return [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(count)]

    expected = []
    missing = []
    forced = (0, [[(0, 0)] * 1024, [(0, 0)] * 1024])
    saturations = []
    sequence = 0
    last_accept_end = None
    previous_end = None
    back_free = 0
    t = stim.axi_next + 500
    for zone in plan:
        kind, n, log2 = zone["kind"], zone["n"], zone["log2"]
        window = rng.randrange(16)
        params = dict(noise=rng.randrange(1024), noise_log2=rng.randrange(16), thr=rng.randrange(65536),
                      sstart=rng.randrange(1024), slen=rng.randrange(2048), win=window, shift=rng.randrange(8))
        base = rm.ZONE_BASE + rm.ZONE_STRIDE * kind
        written_log2 = log2 if log2 < 4 or rng.random() < 0.5 else rng.randrange(4, 8)
        stim.write(base + rm.ZONE_SIZE, (n - 1) | (written_log2 << 16), t)
        stim.write(base + rm.SEARCH, params["sstart"] | (params["slen"] << 16), t)
        stim.write(base + rm.NOISE, params["noise"] | (params["noise_log2"] << 16), t)
        stim.write(base + rm.THRESHOLD, params["thr"], t)
        stim.write(base + rm.WINDOW, params["win"] | (params["shift"] << 8), t)
        start = max(t, stim.axi_next + 300)
        if previous_end is not None:
            if zone.get("drop"):
                start = previous_end + 100
            elif zone.get("late"):
                start = previous_end + START_GAP[engines] + 10
            else:
                start = max(start, previous_end + START_GAP[engines], back_free + 100)
        halves = [0] * (1 << log2) + [1] * (1 << log2)
        rng.shuffle(halves)
        if zone.get("malformed") == "half":
            halves = [0] * (1 << log2)
        counts = [n] * len(halves)
        if zone.get("malformed") == "count":
            counts[rng.randrange(len(halves))] = n + 1
        values = [values_of(count, zone["style"]) for count in counts]
        if zone.get("malformed") in ("restart", "idle"):
            stim.subcarrier(start, 5, 5, first=1, start=1, kind=kind)
            missing.append("malformed %d" % sequence)
            sequence += 1
            if zone["malformed"] == "idle":
                t = start + 4096 + 250
                continue
            stim.subcarrier(start + 1, 5, 5, kind=kind)
            start += 2
        cycle = start
        for symbol, half in enumerate(halves):
            for k, (i, q) in enumerate(values[symbol]):
                last = symbol == len(halves) - 1 and k == len(values[symbol]) - 1
                stim.subcarrier(cycle, i, q, first=int(k == 0), half=half, start=int(cycle == start), end=int(last), kind=kind)
                if not last:
                    cycle += rng.choice([1, 1, 1, 2, 3, 10, 50]) if zone["gaps"] else 1
        end = cycle
        mine = sequence
        sequence += 1
        t = end + 50
        if zone.get("drop"):
            missing.append("dropped %d" % mine)
            continue
        if zone.get("malformed") in ("half", "count"):
            missing.append("malformed %d" % mine)
            continue
        late = int(last_accept_end is not None and end - last_accept_end < SPACING[engines])
        last_accept_end = end
        sums = sums_of(preamble, kind, n, log2, halves, values)
        if zone.get("force"):
            pick = lambda: rng.choice([-32768, 32767, rng.randrange(-32768, 32768)])
            sums = [[(pick(), pick()) for _ in range(n)] for _ in range(2)]
            forced = (len(expected), sums)
        coverage = Counter()
        profiles = [rm.transform_sum(sums[h], n, coverage) for h in range(2)]
        saturations.append(coverage["transform_saturations"])
        effective = dict(params, noise_log2=min(params["noise_log2"], 8), slen=min(params["slen"], 1023 - window))
        expected.append((mine, kind, late, effective, profiles))
        back_free = max(end + 10, back_free) + TRANSFORM_CYCLES[engines] + DUMP_CYCLES
        previous_end = end
    stim.add(back_free + 2000, rm.OP_END, 0)
    return stim, expected, missing, forced, saturations


def main():
    parser = argparse.ArgumentParser(description="write a stream, forced sums and the expected profiles for front_tb")
    parser.add_argument("--engines", type=int, choices=(1, 2), default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    stim, expected, missing, forced, saturations = build(args.engines, args.seed)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.mem"), "w") as handle:
        for cycle, _, opcode, payload in sorted(stim.records):
            handle.write("%08x%02x%022x\n" % (cycle, opcode, payload))
    with open(os.path.join(args.out, "force.mem"), "w") as handle:
        handle.write("%08x\n" % forced[0])
        for half in range(2):
            values = forced[1][half] + [(0, 0)] * (1024 - len(forced[1][half]))
            for value in values:
                handle.write("%08x\n" % word_of(value))
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        for mine, kind, late, p, profiles in expected:
            handle.write("BACK seq %d kind %d late %d noise %d %d thr %d search %d %d win %d shift %d wrap 0\n"
                         % (mine, kind, late, p["noise"], p["noise_log2"], p["thr"], p["sstart"], p["slen"],
                            p["win"], p["shift"]))
            for d in range(1024):
                handle.write("PROF %d %d %08x %08x\n" % (mine, d, word_of(profiles[0][d]), word_of(profiles[1][d])))
        for line in missing:
            handle.write("MISSING %s\n" % line)
    print("%d accepted zones, missing %s, transform saturations %s" % (len(expected), missing, saturations))
    return 0


if __name__ == "__main__":
    sys.exit(main())
