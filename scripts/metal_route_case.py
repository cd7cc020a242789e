#!/usr/bin/env python3
"""Make a metal-only change's test case from a routed DEF: a patched DEF and its changed nets."""

import argparse
import math
import re
import sys

from splice_routes import Design, DefError, split_entry, connections, via_layers, wiring_elements

BLOCK = "u_axi."
INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "C1", "D1", "A_N", "B_N", "C_N", "D_N", "S"}


def candidates(design, vias, pins_low, pins_high):
    """Signal nets of the block alone, of a few pins, with no wiring on via3 and above."""
    found = []
    for name in design.order:
        head, wiring = split_entry(design.entry(name))
        if "+ USE SIGNAL" not in head or not wiring:
            continue
        pins = connections(head)
        if not pins_low <= len(pins) <= pins_high:
            continue
        if any(inst == "PIN" or not inst.startswith(BLOCK) for inst, _ in pins):
            continue
        layers = {element[1][1] if element[0] == "via" else element[1][0]
                  for element in wiring_elements(wiring, vias)}
        if layers & {"via3", "met4", "via4", "met5"}:
            continue
        found.append(name)
    return found


def places(design):
    found = {}
    for line in design.section("COMPONENTS"):
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return found


def strip(design, names):
    chosen = set(names)
    lines = design.lines[:design.nets_start + 1]
    for name in design.order:
        if name in chosen:
            head, _ = split_entry(design.entry(name))
            lines.append(head + " ;\n")
        else:
            lines.extend(design.entry(name))
    return lines + design.lines[design.nets_end:]


# each gate input goes to the candidate net whose pins centre nearest its cell, and both nets keep their wiring
def rewire(design, vias, count):
    where = places(design)
    nets = candidates(design, vias, 3, 6)
    centre = {}
    for name in nets:
        points = [where[inst][1:] for inst, _ in connections(split_entry(design.entry(name))[0])]
        centre[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    moves = []
    used = set()
    for name in nets:
        if len(moves) == count:
            break
        if name in used:
            continue
        for inst, pin in connections(split_entry(design.entry(name))[0]):
            master = where[inst][0]
            if pin not in INPUT_PINS or re.search(r"__(s?e?df|s?dl)", master):
                continue
            x, y = where[inst][1:]
            others = [other for other in nets if other not in used and other != name
                      and inst not in {i for i, _ in connections(split_entry(design.entry(other))[0])}]
            target = min(others, key=lambda other: math.dist(centre[other], (x, y)))
            moves.append((inst, pin, name, target))
            used.update((name, target))
            break
    if len(moves) < count:
        raise DefError(f"found {len(moves)} gate inputs to move, not {count}")

    edits = {}
    for inst, pin, old, new in moves:
        edits.setdefault(old, []).append(("drop", inst, pin))
        edits.setdefault(new, []).append(("add", inst, pin))
    lines = design.lines[:design.nets_start + 1]
    for name in design.order:
        entry = design.entry(name)
        if name in edits:
            text = "".join(entry)
            first, rest = text.split("\n", 1) if "\n" in text else (text, "")
            for action, inst, pin in edits[name]:
                item = f"( {inst} {pin} )"
                if action == "drop":
                    if item not in first:
                        raise DefError(f"{item} is not on the first line of {name}")
                    first = first.replace(" " + item, "", 1)
                else:
                    first = first.replace(f"- {name} ", f"- {name} {item} ", 1)
            entry = [first + "\n" + rest] if rest else [first]
        lines.extend(entry)
    return lines + design.lines[design.nets_end:], moves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="start", required=True, help="routed DEF the case starts from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--kind", choices=("strip", "rewire"), required=True)
    parser.add_argument("--count", type=int, required=True, help="nets to strip, or gate inputs to move")
    parser.add_argument("--out", required=True, help="patched DEF to write")
    parser.add_argument("--nets", required=True, help="changed nets to write, one a line")
    args = parser.parse_args()

    design = Design(args.start)
    vias = via_layers(args.tech_lef, design)
    if args.kind == "strip":
        found = candidates(design, vias, 2, 4)
        if len(found) < args.count:
            raise DefError(f"{len(found)} nets fit, fewer than {args.count}")
        step = len(found) / args.count
        names = [found[int(i * step)] for i in range(args.count)]
        lines = strip(design, names)
        print(f"strip: {len(found)} nets of 2 to 4 pins in {BLOCK}* below via3, every {step:.1f}th taken")
    else:
        lines, moves = rewire(design, vias, args.count)
        names = []
        for inst, pin, old, new in moves:
            print(f"rewire: {inst} {pin} from {old} to {new}")
            names += [old, new]
    with open(args.out, "w") as file:
        file.writelines(lines)
    with open(args.nets, "w") as file:
        file.write("\n".join(names) + "\n")
    print(f"{args.kind}: {len(names)} changed nets in {args.nets}")


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        sys.exit(f"case: {error}")
