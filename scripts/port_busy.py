#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

MACROS = [f"u_sum_bank{i}" for i in range(4)] + [f"u_prof_bank{i}" for i in range(4)] + ["u_preamble"]
PORT_LINE = re.compile(r"PORT (\S+) ([01]) edges (\d+) busy (\d+) reads (\d+) writes (\d+) unknown (\d+)")
ZONE_LINE = re.compile(r"ZONES (\S+) edges (\d+) cycles (\d+) zones (\d+) ends (\d+)")
MACRO_NAME = re.compile(r"(?:^|\.)(" + "|".join(MACROS) + r")\.")


def read_counts(path, failures):
    ports = {}
    zones = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        failures.append(f"counts: cannot read {path} ({error.strerror})")
        return ports, zones

    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        port = PORT_LINE.fullmatch(line.strip())
        zone = ZONE_LINE.fullmatch(line.strip())
        if port:
            found = MACRO_NAME.findall(port.group(1))
            if len(found) != 1:
                failures.append(f"line {number}: no single macro instance in {port.group(1)}")
                continue
            key = (found[0], int(port.group(2)))
            if key in ports:
                failures.append(f"line {number}: {key[0]} port {key[1]} counted twice")
                continue
            edges, busy, reads, writes, unknown = (int(port.group(i)) for i in range(3, 8))
            ports[key] = {"edges": edges, "busy": busy, "reads": reads, "writes": writes, "unknown": unknown}
        elif zone:
            if zones is not None:
                failures.append(f"line {number}: a second zone line")
                continue
            zones = {"edges": int(zone.group(2)), "cycles": int(zone.group(3)), "zones": int(zone.group(4)),
                     "ends": int(zone.group(5))}
        else:
            failures.append(f"line {number}: unparsed: {line.strip()[:100]}")
    return ports, zones


def check(ports, zones, may_idle, failures):
    if zones is None:
        failures.append("zones: no zone line")
    else:
        if zones["cycles"] == 0:
            failures.append("zones: no clk cycle after the reset release")
        if zones["zones"] == 0:
            failures.append("zones: no zone start seen")
        elif zones["ends"] != zones["zones"]:
            failures.append(f"zones: {zones['zones']} zone starts but {zones['ends']} zone ends")

    for macro in MACROS:
        for port in (0, 1):
            name = f"{macro} port {port}"
            counts = ports.get((macro, port))
            if counts is None:
                failures.append(f"{name}: no count line")
                continue
            if counts["edges"] == 0:
                failures.append(f"{name}: no clock edge")
            if counts["unknown"]:
                failures.append(f"{name}: select or write enable unknown at {counts['unknown']} edges")
            if counts["busy"] > counts["edges"]:
                failures.append(f"{name}: {counts['busy']} busy edges of {counts['edges']}")
            if counts["reads"] + counts["writes"] + counts["unknown"] < counts["busy"]:
                failures.append(f"{name}: reads and writes do not add up to the busy edges")

            # a bank's port 0 only writes and its port 1 only reads
            used = ["busy"] + (["writes"] if port == 0 else ["reads"])
            if macro == "u_preamble" and port == 0:
                used = ["busy", "reads", "writes"]
            for kind in used:
                if counts[kind] == 0 and f"{macro}.{port}.{kind}" not in may_idle:
                    failures.append(f"{name}: {kind} count is zero, where the workload must use the port")


def table(ports, zones):
    rows = []
    clk_edges = zones["edges"] if zones else 0
    zone_count = zones["zones"] if zones else 0
    for macro in MACROS:
        for port in (0, 1):
            counts = ports.get((macro, port))
            if counts is None:
                continue
            edges = counts["edges"]
            busy = counts["busy"]
            rows.append({
                "macro": macro,
                "port": port,
                "edges": edges,
                "edges_per_clk": edges / clk_edges if clk_edges else 0.0,
                "busy": busy,
                "reads": counts["reads"],
                "writes": counts["writes"],
                "busy_fraction": busy / edges if edges else 0.0,
                "busy_per_zone": busy / zone_count if zone_count else 0.0,
                "idle_fraction": 1.0 - busy / edges if edges else 0.0,
            })
    return rows


def write_text(rows, zones, out):
    if zones:
        print(f"clk edges {zones['edges']}, of which {zones['cycles']} from the reset release to the end; "
              f"{zones['zones']} zones", file=out)
    print(f"{'macro':<13} {'port':>4} {'edges':>8} {'per clk':>7} {'busy':>8} {'reads':>8} {'writes':>8} "
          f"{'busy %':>7} {'busy/zone':>10} {'idle %':>7}", file=out)
    for row in rows:
        print(f"{row['macro']:<13} {row['port']:>4} {row['edges']:>8} {row['edges_per_clk']:>7.3f} {row['busy']:>8} "
              f"{row['reads']:>8} {row['writes']:>8} {100 * row['busy_fraction']:>7.2f} "
              f"{row['busy_per_zone']:>10.1f} {100 * row['idle_fraction']:>7.2f}", file=out)
    if rows:
        edges = sum(row["edges"] for row in rows)
        busy = sum(row["busy"] for row in rows)
        print(f"{'all ports':<13} {'':>4} {edges:>8} {'':>7} {busy:>8} {'':>8} {'':>8} {100 * busy / edges:>7.2f} "
              f"{'':>10} {100 - 100 * busy / edges:>7.2f}", file=out)


def main():
    parser = argparse.ArgumentParser(description="busy cycles of each SRAM port from the bench's port counts")
    parser.add_argument("counts")
    parser.add_argument("--table", help="text table to write")
    parser.add_argument("--csv", help="CSV to write")
    parser.add_argument("--may-idle", action="append", default=[], metavar="MACRO.PORT.KIND",
                        help="a count that the workload may leave at zero, e.g. u_preamble.0.reads")
    args = parser.parse_args()

    failures = []
    ports, zones = read_counts(args.counts, failures)
    if failures and not ports and zones is None:
        print(f"FAIL {failures[0]}")
        return 1
    check(ports, zones, set(args.may_idle), failures)
    rows = table(ports, zones)

    write_text(rows, zones, sys.stdout)
    if failures:
        for path in (args.table, args.csv):
            if path and os.path.exists(path):
                os.remove(path)
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    if args.table:
        with open(args.table, "w") as out:
            write_text(rows, zones, out)
    if args.csv:
        with open(args.csv, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            writer.writerows(rows)
    print(f"PASS {len(rows)} ports counted over {zones['zones']} zones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
