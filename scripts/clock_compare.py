#!/usr/bin/env python3
"""Compare two clock reports by corner and clock: sinks, insertion delays and spread, with setup skew shown."""

import argparse
import os
import re
import sys

LINE = re.compile(r"(\S+)\s+(\S+)\s+(\d+) sinks\s+insertion (-?[\d.]+) to (-?[\d.]+) ns, mean (-?[\d.]+) ns\s+"
                  r"spread (-?[\d.]+) ns\s+setup skew (-?[\d.]+) ns$")
FIGURES = ("insertion min", "insertion max", "mean", "spread")


def read_summary(path):
    clocks = {}
    for line in open(path):
        if not line.strip():
            continue
        match = LINE.match(line.strip())
        if not match:
            sys.exit(f"{path}: unread line: {line.strip()}")
        corner, clock, sinks, *figures = match.groups()
        clocks[clock] = (int(sinks), [float(figure) for figure in figures])
    if not clocks:
        sys.exit(f"{path}: no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="folder of CORNER.summary.txt before the ECO")
    parser.add_argument("--after", required=True, help="the same after it")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--new-sinks", nargs="*", default=[], metavar="CLOCK=COUNT",
                        help="sinks that the ECO adds to a clock")
    # a new sink on a leaf, and the wires that the router lays again beside the tree, move these figures by a
    # few ps (6 ps at most on the 45% outline), so each may differ by 10 ps
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    arguments = parser.parse_args()

    new_sinks = {}
    for item in arguments.new_sinks:
        clock, count = item.split("=")
        new_sinks[clock] = int(count)

    failed = 0
    for corner in arguments.corners:
        before = read_summary(os.path.join(arguments.before, f"{corner}.summary.txt"))
        after = read_summary(os.path.join(arguments.after, f"{corner}.summary.txt"))
        if set(before) != set(after):
            print(f"FAIL  {corner}: clocks {sorted(before)} before, {sorted(after)} after")
            failed += 1
            continue
        for clock in sorted(before):
            (sinks_before, figures_before), (sinks_after, figures_after) = before[clock], after[clock]
            problems = []
            expected = sinks_before + new_sinks.get(clock, 0)
            if sinks_after != expected:
                problems.append(f"{sinks_after} sinks, expected {expected}")
            for name, old, new in zip(FIGURES, figures_before, figures_after):
                if abs(new - old) > arguments.tolerance + 1e-9:
                    problems.append(f"{name} {old:.3f} to {new:.3f} ns")
            # setup skew is the worst pair that a check joins, a clock gate's enable check among them, so a
            # changed path into an enable moves it while the tree stays; it is shown, not held
            verdict = "FAIL" if problems else "PASS"
            detail = "; ".join(problems) or f"{sinks_after} sinks, figures within {1000 * arguments.tolerance:.0f} ps"
            detail += f" (setup skew {figures_before[4]:.3f} to {figures_after[4]:.3f} ns)"
            print(f"{verdict}  {corner} {clock}: {detail}")
            failed += bool(problems)
    unknown = set(new_sinks) - {clock for corner in arguments.corners
                                for clock in read_summary(os.path.join(arguments.before, f"{corner}.summary.txt"))}
    if unknown:
        print(f"FAIL  new sinks on clocks that the report lacks: {' '.join(sorted(unknown))}")
        failed += 1
    print(f"clock comparison: {failed} failed" if failed else "clock comparison: pass")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
