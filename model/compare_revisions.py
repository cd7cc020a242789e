#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ranging_model as rm  # noqa: E402

DATA = 0xFFFFFFFF


def records(path):
    with open(path) as handle:
        return [line.split("//")[0].strip() for line in handle if line.split("//")[0].strip()]


def describe(value):
    cycle = value >> 96
    opcode = (value >> 88) & 0xFF
    address = (value >> 32) & 0x1FFC
    return "opcode 0x%02x at cycle %d, address 0x%03x" % (opcode, cycle, address)


def compare_case(name, before, after, labels):
    problems = []
    stim = [records(os.path.join(folder, name, "stim.mem")) for folder in (before, after)]
    if len(stim[0]) != len(stim[1]):
        problems.append("%s: %d stimulus records against %d" % (name, len(stim[0]), len(stim[1])))
    for number, (old, new) in enumerate(zip(*stim), 1):
        if old == new:
            continue
        old_value = int(old, 16)
        new_value = int(new, 16)
        read = (old_value >> 88) & 0xFF == rm.OP_AXR
        if read and (old_value & ~DATA) == (new_value & ~DATA):
            print("%s: stimulus record %d, read expectation (%s): %s %08x, %s %08x"
                  % (name, number, describe(old_value), labels[0], old_value & DATA, labels[1], new_value & DATA))
        else:
            problems.append("%s: stimulus record %d differs beyond a read expectation (%s): %s against %s"
                            % (name, number, describe(old_value), old, new))
    expected = [records(os.path.join(folder, name, "expected.mem")) for folder in (before, after)]
    for number in range(max(len(expected[0]), len(expected[1]))):
        old = expected[0][number] if number < len(expected[0]) else "none"
        new = expected[1][number] if number < len(expected[1]) else "none"
        if old != new:
            what = "report count" if number == 0 else "report %d" % number
            print("%s: expected %s: %s %s, %s %s" % (name, what, labels[0], old, labels[1], new))
    return problems


def main():
    parser = argparse.ArgumentParser(description="the cases of one revision held against another's: "
                                                 "stimulus equal, expectations listed where they differ")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--labels", nargs=2, default=("before", "after"))
    args = parser.parse_args()
    names = sorted(name for name in os.listdir(args.before)
                   if os.path.isfile(os.path.join(args.before, name, "stim.mem")))
    if not names:
        print("FAIL no cases in %s" % args.before)
        return 1
    problems = []
    for name in names:
        if not os.path.isfile(os.path.join(args.after, name, "stim.mem")):
            problems.append("%s: missing from %s" % (name, args.after))
            continue
        problems += compare_case(name, args.before, args.after, args.labels)
    for problem in problems:
        print("FAIL " + problem)
    print("%d cases compared, %s" % (len(names), "stimulus differs" if problems else "stimulus equal"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
