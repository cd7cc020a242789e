#!/usr/bin/env python3
"""Cut each pin of a LEF abstract, with a clearance of its layer's least spacing, out of the obstructions on its layer."""

import argparse
import re
from collections import defaultdict

def read_spacings(path, grid):
    """Least spacing of each routing layer of a technology LEF, in database units."""
    spacings = {}
    text = open(path).read()
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"^\s*TYPE ROUTING ;", body, re.M):
            continue
        body = "\n".join(line.split("#")[0] for line in body.splitlines())
        values = [float(v) for v in re.findall(r"^\s*SPACING ([\d.]+)", body, re.M)]
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.S)
        if table:
            rows = re.findall(r"WIDTH ([\d.]+)((?: [\d.]+)+)", table.group(1))
            values += [float(v) for _, row in rows for v in row.split()]
        if not values:
            raise SystemExit(f"{path}: layer {name} has no spacing that this script reads")
        spacings[name] = round(min(values) * grid)
    return spacings


def to_grid(words, grid):
    return tuple(round(float(v) * grid) for v in words)


def subtract(box, cut):
    """The parts of box outside cut, as up to four boxes."""
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    parts = [(x0, y0, c0, y1), (c1, y0, x1, y1), (max(x0, c0), y0, min(x1, c1), d0), (max(x0, c0), d1, min(x1, c1), y1)]
    return [p for p in parts if p[0] < p[2] and p[1] < p[3]]


def text_of(value, grid):
    return f"{value / grid:.3f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the abstract as the router wrote it")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.lef).read()
    units = re.search(r"^\s*DATABASE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise SystemExit(f"{args.lef}: no database units")
    grid = int(units.group(1))
    spacings = read_spacings(args.tech, grid)
    lines = text.splitlines()

    # pin shapes by layer
    pins = defaultdict(list)
    section, layer = None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            section = "pin"
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and section == "pin" and len(words) == 2:
            section = None
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] in ("POLYGON", "VIA") and section:
            raise SystemExit(f"{args.lef}:{number}: {words[0]} is not read by this script")
        elif words[0] == "RECT" and section == "pin":
            if len(words) != 5:
                raise SystemExit(f"{args.lef}:{number}: unread shape {line.strip()}")
            pins[layer].append(to_grid(words[1:], grid))
    if not pins:
        raise SystemExit(f"{args.lef}: no pin shapes")
    missing = sorted(set(pins) - set(spacings))
    if missing:
        raise SystemExit(f"{args.lef}: pins on {missing}, which have no spacing in {args.tech}")

    # each pin's cut-out reaches its layer's least spacing out from the pin across each edge, but not at the
    # corners. A block without spacing violations has no metal of another net there, so only the pin's own wire
    # leaves the obstructions.
    cuts = defaultdict(list)
    for name, boxes in pins.items():
        space = spacings[name]
        for x0, y0, x1, y1 in boxes:
            cuts[name] += [(x0 - space, y0, x1 + space, y1), (x0, y0 - space, x1, y1 + space)]
    written, removed = [], 0
    section, layer = None, None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif words[:1] == ["END"] and section == "obs":
            section = None
        elif words[:1] == ["LAYER"] and section == "obs":
            layer = words[1]
        elif words[:1] == ["RECT"] and section == "obs" and layer in cuts:
            if len(words) != 5:
                raise SystemExit(f"{args.lef}:{number}: unread shape {line.strip()}")
            box = to_grid(words[1:], grid)
            parts = [box]
            for cut in cuts[layer]:
                parts = [piece for part in parts for piece in subtract(part, cut)]
            if parts != [box]:
                removed += 1
            indent = line[:len(line) - len(line.lstrip())]
            written += [f"{indent}RECT  {' '.join(text_of(v, grid) for v in part)} ;" for part in parts]
            continue
        written.append(line)

    # the writer's own comment stays first
    marker = "# obstructions cleared around the pins by scripts/pin_cutouts.py"
    written.insert(1 if written and written[0].startswith("#") else 0, marker)
    with open(args.out, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"{sum(len(b) for b in pins.values())} pin shapes on {', '.join(sorted(pins))}; "
          f"{removed} obstruction shapes cut")


if __name__ == "__main__":
    main()
