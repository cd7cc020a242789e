#!/usr/bin/env python3
"""Wire length on each layer and vias on each cut layer of the changed nets, before and after their route."""

import argparse
import collections
import sys

ORDER = ["li1", "mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4", "via4", "met5"]
CUTS = {"mcon", "via", "via2", "via3", "via4"}


def read(path):
    values = collections.defaultdict(dict)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if len(words) != 3:
                sys.exit(f"{path}:{number}: expected net, layer and value: {line.strip()}")
            net, layer, value = words
            if layer != "none":
                if layer not in ORDER:
                    sys.exit(f"{path}:{number}: unknown layer {layer}")
                values[net][layer] = float(value)
            else:
                values[net]
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    if set(before) != set(after):
        sys.exit(f"the two files name other nets: {sorted(set(before) ^ set(after))[:5]}")

    def cell(value, layer):
        return f"{value:.0f}" if layer in CUTS else f"{value:.2f}"

    lines = ["net layer before after (um of wire, count of vias)"]
    totals = collections.defaultdict(lambda: [0.0, 0.0])
    for net in sorted(before):
        for layer in ORDER:
            old, new = before[net].get(layer, 0.0), after[net].get(layer, 0.0)
            if old or new:
                lines.append(f"{net} {layer} {cell(old, layer)} {cell(new, layer)}")
                totals[layer][0] += old
                totals[layer][1] += new
    for layer in ORDER:
        if layer in totals:
            lines.append(f"total {layer} {cell(totals[layer][0], layer)} {cell(totals[layer][1], layer)}")
    wire = [sum(totals[layer][side] for layer in totals if layer not in CUTS) for side in (0, 1)]
    lines.append(f"total wire {wire[0]:.2f} {wire[1]:.2f}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if line.startswith("total")))


if __name__ == "__main__":
    main()
