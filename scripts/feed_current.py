#!/usr/bin/env python3
"""Current that each supply takes in at the west and east feed points, from the static IR analysis of a sign-off
run: the current in the first met5 segment from each source point, summed by edge."""
import argparse
import csv
import os
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the sign-off configuration, whose [power] table names the sources")
    parser.add_argument("--ir", required=True, help="the sign-off run's IR folder, with NET.current.csv for each supply")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    config = tomllib.load(open(args.config, "rb"))
    sources = config["power"]["sources"]
    lines = []
    failed = []
    for net in sorted(sources):
        points = {(round(x, 3), round(y, 3)) for layer, x, y in sources[net] if layer == "met5"}
        if not points:
            failed.append(f"{net}: no met5 source")
            continue
        west_x = min(x for x, _ in points)
        east_x = max(x for x, _ in points)
        path = os.path.join(args.ir, f"{net}.current.csv")
        if not os.path.exists(path):
            failed.append(f"{net}: {path} missing")
            continue
        current = {point: 0.0 for point in points}
        seen = set()
        with open(path) as file:
            for row in csv.DictReader(file):
                if row["Node0 Layer"] != "met5" or row["Node1 Layer"] != "met5":
                    continue
                ends = [(round(float(row["Node0 X location"]), 3), round(float(row["Node0 Y location"]), 3)),
                        (round(float(row["Node1 X location"]), 3), round(float(row["Node1 Y location"]), 3))]
                for end in ends:
                    if end in current:
                        current[end] += abs(float(row["Current"]))
                        seen.add(end)
        missing = sorted(points - seen)
        if missing:
            failed.append(f"{net}: {len(missing)} sources without a met5 segment, first at {missing[0]}")
            continue
        west = sum(value for (x, _), value in current.items() if x == west_x)
        east = sum(value for (x, _), value in current.items() if x == east_x)
        lines.append(f"{net}: west {1000 * west:.2f} mA over {sum(1 for x, _ in points if x == west_x)} points, "
                     f"east {1000 * east:.2f} mA over {sum(1 for x, _ in points if x == east_x)} points, "
                     f"total {1000 * (west + east):.2f} mA")
    with open(args.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for line in failed:
            report.write("FAIL  " + line + "\n")
    print("\n".join(lines + ["FAIL  " + line for line in failed]))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
