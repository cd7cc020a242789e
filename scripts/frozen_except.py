#!/usr/bin/env python3
"""Write the sign-off's [frozen] except list from the ECO's change record, held against the layouts' comparison."""

import argparse
import json
import os
import re
import sys

SEQUENTIAL = re.compile(r"__(s?e?df|s?dl[xr]|s?dlclkp)")
SKIPPED = ("stitched", "matched", "fill_removed", "nets_rerouted")


def plain(name):
    return name.replace("\\", "")


def read_record(path):
    record = {"added": set(), "flops": set(), "removed": set(), "changed": set()}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0] in SKIPPED:
            continue
        kind = words[0]
        if kind == "added" and len(words) == 3:
            record["added"].add(plain(words[1]))
            if SEQUENTIAL.search(words[2]):
                record["flops"].add(plain(words[1]))
        elif kind == "removed" and len(words) == 3:
            record["removed"].add(plain(words[1]))
        elif (kind == "resized" and len(words) == 4) or (kind == "moved" and len(words) == 6):
            record["changed"].add(plain(words[1]))
        else:
            sys.exit(f"{path}:{number}: unknown line: {line.strip()}")
    return record


def read_counts(path):
    counts = {"added": set(), "removed": set(), "changed": set(), "sinks": set()}
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("added", "removed"):
            counts[words[0]].add(words[1])
        elif len(words) >= 2 and words[0] in ("resized", "moved", "clock_cell_changed"):
            counts["changed"].add(words[1])
        elif len(words) == 3 and words[0] == "clock_sink_added":
            counts["sinks"].add(words[2].rsplit("/", 1)[0])
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--record", required=True, help="the ECO's patch.txt")
    parser.add_argument("--counts", required=True, help="scripts/eco_counts.py's report on the same layouts")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    record = read_record(arguments.record)
    counts = read_counts(arguments.counts)

    # the record must tell what the layouts show, or it belongs to another database
    problems = []

    def differ(what, recorded, found):
        if recorded - found:
            problems.append(f"{what} in the record, not in the layouts: {' '.join(sorted(recorded - found)[:5])}")
        if found - recorded:
            problems.append(f"{what} in the layouts, not in the record: {' '.join(sorted(found - recorded)[:5])}")

    differ("removed", record["removed"], counts["removed"])
    differ("changed", record["changed"], counts["changed"])
    differ("new clock sinks", record["flops"], counts["sinks"])
    if record["added"] - counts["added"]:
        problems.append(f"added in the record, not in the layouts: {' '.join(sorted(record['added'] - counts['added'])[:5])}")
    if not record["added"] and not record["removed"]:
        problems.append("the record holds no change")
    # a list from an earlier record must not outlive a refused one
    if problems:
        for problem in problems:
            print(f"frozen except: {problem}")
        if os.path.exists(arguments.out):
            os.remove(arguments.out)
        return 1

    lines = [f"# written by scripts/frozen_except.py from {arguments.record}", "[frozen]", "except = ["]
    for title, key in (("new flops, each a new clock sink", "flops"), ("removed", "removed"),
                       ("resized or moved", "changed")):
        if record[key]:
            lines.append(f"    # {title}")
            lines += [f"    {json.dumps(name)}," for name in sorted(record[key])]
    lines.append("]")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"frozen except: {len(record['flops'])} new flops, {len(record['removed'])} removed, "
          f"{len(record['changed'])} resized or moved, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
