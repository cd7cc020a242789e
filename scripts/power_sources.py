#!/usr/bin/env python3
"""Print the sign-off configuration's [power] feed points: the centre of each supply pin of a DEF."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--layer", default="met5")
    args = parser.parse_args()

    text = open(args.def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = text[text.index("\nPINS"):text.index("\nEND PINS")]
    points = {net: [] for net in args.nets}
    for block in re.split(r"\n\s*- ", pins)[1:]:
        net = re.search(r"\+ NET (\S+)", block).group(1)
        if net not in points:
            continue
        for layer, x0, y0, x1, y1, x, y in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                block):
            if layer != args.layer:
                continue
            centre_x = (int(x) + (int(x0) + int(x1)) / 2) / units
            centre_y = (int(y) + (int(y0) + int(y1)) / 2) / units
            points[net].append((centre_x, centre_y))

    for net, found in points.items():
        if not found:
            raise SystemExit(f"no {args.layer} pin on {net}")
        points_text = [f'["{args.layer}", {x:.2f}, {y:.2f}]' for x, y in sorted(found)]
        rows = [", ".join(points_text[at:at + 4]) for at in range(0, len(points_text), 4)]
        print(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
