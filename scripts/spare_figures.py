#!/usr/bin/env python3
"""Check the spare rehearsal's timing figures after the change against those before."""

import argparse
import re
import sys

KEYS = ("hold slack", "setup slack", "worst hold slack", "worst setup slack", "net slew", "net slew limit",
        "net slew slack")


def read_figures(path):
    figures = {}
    with open(path) as file:
        for line in file:
            key, _, value = line.partition(":")
            figures[key.strip()] = value.strip()
    missing = [key for key in KEYS if key not in figures]
    if missing:
        raise ValueError(f"{path} lacks {', '.join(missing)}")
    return {key: float(figures[key]) if key in KEYS else figures[key] for key in figures}


# the delay column of the delay cell's output in a path report with the cap and slew fields
def delay_cell_delay(path):
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*\S+\s+\S+\s+(-?[\d.]+)\s+-?[\d.]+\s+[v^]\s+\S+_delay_\d+/X\s", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} has no delay cell on its path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="figures of the start database")
    parser.add_argument("--after", required=True, help="figures of the spliced layout")
    parser.add_argument("--hold-report", required=True, help="hold path into the register after the change")
    parser.add_argument("--bound", type=float, required=True, help="loss of the design's worst slack allowed, ns")
    args = parser.parse_args()

    try:
        before = read_figures(args.before)
        after = read_figures(args.after)
        delay = delay_cell_delay(args.hold_report)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    print(f"{'figure':<22} {'before':>8} {'after':>8} {'change':>8}")
    for key in ("hold slack", "setup slack", "worst hold slack", "worst setup slack", "net slew"):
        name = {"hold slack": "register hold slack", "setup slack": "register setup slack",
                "net slew": f"slew on {after['net']}"}.get(key, key)
        print(f"{name:<22} {before[key]:>8.3f} {after[key]:>8.3f} {after[key] - before[key]:>+8.3f}")

    failures = 0

    def verdict(ok, what):
        nonlocal failures
        failures += 0 if ok else 1
        print(("PASS  " if ok else "FAIL  ") + what)

    gain = after["hold slack"] - before["hold slack"]
    verdict(delay > 0 and 0.8 * delay < gain < 1.2 * delay,
            f"register hold slack gain {gain:.3f} ns within 20% of the delay cell's {delay:.3f} ns")
    for key in ("worst setup slack", "worst hold slack"):
        loss = before[key] - after[key]
        verdict(loss <= args.bound + 1e-9, f"{key} of the design lost {loss:.3f} ns, at most {args.bound:.3f} ns")
    verdict(after["net slew slack"] >= 0, f"slew on {after['net']} {after['net slew']:.3f} ns within its "
            f"{after['net slew limit']:.3f} ns max transition")
    print(f"spare timing: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
