#!/usr/bin/env python3
"""Hold a revision's hand-off views to the layout and timing that they were written from."""

import argparse
import math
import re
import sys
from collections import defaultdict

SIDES = ("west", "east", "south", "north")
KEEP_OUT_LAYERS = ("met1", "met2", "met3", "met4", "met5")


class Check:
    def __init__(self, report):
        self.report = report
        self.failed = 0

    def __call__(self, name, ok, detail=""):
        self.write(f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failed += 1

    def write(self, line=""):
        print(line)
        self.report.write(line + "\n")

    def close(self):
        self.write(f"{self.failed} of the checks failed" if self.failed else "all checks passed")
        self.report.close()
        return 1 if self.failed else 0


def side_of(box, width, height, grid=0.0005):
    """The edges of the outline that a pin shape touches, or 'inside'."""
    touched = [side for side, edge in zip(SIDES, (box[0] <= grid, box[2] >= width - grid,
                                                   box[1] <= grid, box[3] >= height - grid)) if edge]
    return "+".join(touched) or "inside"


def covered_area(target, boxes):
    """The area of target that the union of boxes covers, by a sweep over the x edges."""
    clipped = [(max(b[0], target[0]), max(b[1], target[1]), min(b[2], target[2]), min(b[3], target[3])) for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    edges = sorted({x for b in clipped for x in (b[0], b[2])})
    area = 0.0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered, reach = 0.0, -math.inf
        for low, high in spans:
            if high > reach:
                covered += high - max(low, reach)
                reach = high
        area += covered * (right - left)
    return area


def read_def(path):
    """Outline, core, pins and routing blockages of a DEF, in microns."""
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) / dbu for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        raise SystemExit(f"{path}: fewer than two rows")
    row_height = heights[1] - heights[0]
    core = (min(r[0] for r in rows) / dbu, min(r[1] for r in rows) / dbu,
            max(r[2] for r in rows) / dbu, (max(r[1] for r in rows) + row_height) / dbu)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    pins = {}
    for statement in section.group(2).split(";"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name:
            continue
        shapes = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) "
                                 r"\( (-?\d+) (-?\d+) \) (\S+)", statement):
            layer, x0, y0, x1, y1, x, y, orient = match.groups()
            if orient != "N":
                raise SystemExit(f"{path}: pin {name.group(1)} stands {orient}, which this check does not read")
            x0, y0, x1, y1, x, y = (int(v) for v in (x0, y0, x1, y1, x, y))
            shapes.append((layer, ((x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu)))
        if not shapes:
            raise SystemExit(f"{path}: pin {name.group(1)} has no shape that this check reads")
        pins[name.group(1)] = shapes
    if len(pins) != int(section.group(1)):
        raise SystemExit(f"{path}: read {len(pins)} pins of {section.group(1)}")
    blockages = [(layer, tuple(int(v) / dbu for v in box)) for layer, *box in
                 re.findall(r"^\s*- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)]
    return die, core, pins, blockages


def read_dump(path):
    """Size, pins (name, use, layer, box) and obstructions (layer, box) of an abstract read into a database."""
    size, pins, obstructions = None, defaultdict(list), defaultdict(list)
    for line in open(path):
        words = line.split()
        if words[0] == "size":
            size = (float(words[1]), float(words[2]))
        elif words[0] == "pin":
            pins[words[1]].append((words[2], words[4], tuple(float(v) for v in words[5:9])))
        elif words[0] == "obs":
            obstructions[words[1]].append(tuple(float(v) for v in words[2:6]))
        else:
            raise SystemExit(f"{path}: unread line {line.strip()}")
    if size is None:
        raise SystemExit(f"{path}: no size")
    return size, pins, obstructions


def check_lef(args):
    check = Check(open(args.report, "w"))
    die, core, def_pins, blockages = read_def(args.def_path)
    size, lef_pins, obstructions = read_dump(args.dump)
    width, height = die[2] - die[0], die[3] - die[1]

    check("outline", abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
          f"abstract {size[0]:.3f} x {size[1]:.3f} um, DEF {width:.3f} x {height:.3f} um")
    check("pin count", len(lef_pins) == len(def_pins), f"abstract {len(lef_pins)}, DEF {len(def_pins)}")
    missing, extra = sorted(set(def_pins) - set(lef_pins)), sorted(set(lef_pins) - set(def_pins))
    check("pin names", not missing and not extra, f"{len(missing)} missing {missing[:5]}, {len(extra)} extra {extra[:5]}")

    # each pin's layers, edges and shapes, against the DEF's
    sides = defaultdict(int)
    differing = []
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = sorted((layer, side_of(box, width, height)) for layer, box in def_pins[name])
        found = sorted((layer, side_of(box, width, height)) for _, layer, box in lef_pins[name])
        if expected != found:
            differing.append(f"{name} ({' '.join(sorted(set(f'{l} {s}' for l, s in found)))} against "
                             f"{' '.join(sorted(set(f'{l} {s}' for l, s in expected)))})")
        for layer, side in set(found):
            sides[side] += 1
    check("pin layers and edges", not differing, f"{len(differing)} differ: {'; '.join(differing[:4])}" if differing
          else ", ".join(f"{count} on the {side} edge" for side, count in sorted(sides.items())))

    # supplies only on met5, at the west and east edges
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shapes = lef_pins.get(name, [])
        found = {(layer, side_of(box, width, height)) for _, layer, box in shapes}
        uses = {u for u, _, _ in shapes}
        check(f"supply {name}", found == {("met5", "west"), ("met5", "east")} and uses == {use},
              f"{len(shapes)} shapes on {sorted(found)}, use {sorted(uses)}")

    # the core under every layer up to met5, and the keep-out's blockages, closed in the abstract
    for layer in KEEP_OUT_LAYERS:
        area = (core[2] - core[0]) * (core[3] - core[1])
        closed = covered_area(core, obstructions.get(layer, []))
        check(f"core closed on {layer}", closed >= area - 0.01, f"{100 * closed / area:.3f}% of the core")
    for layer in KEEP_OUT_LAYERS:
        boxes = [box for kind, box in blockages if kind == layer]
        short = [box for box in boxes if covered_area(box, obstructions.get(layer, []))
                 < (box[2] - box[0]) * (box[3] - box[1]) - 0.01]
        check(f"keep-out closed on {layer}", boxes and not short,
              f"{len(boxes)} blockages in the DEF, {len(short)} not closed {short[:2]}")
    return check.close()


def read_slacks(path, columns):
    """name -> values of a slack file; INF stands for an unconstrained path."""
    found = {}
    for line in open(path):
        words = line.split()
        if len(words) != columns:
            raise SystemExit(f"{path}: unread line {line.strip()}")
        found[words[0]] = [words[1]] * (columns == 4) + [float(v) for v in words[-2:]]
    if not found:
        raise SystemExit(f"{path}: no slack")
    return found


def unconstrained(value):
    return math.isinf(value) or abs(value) >= 1e29


def port_family(name):
    if name in ("rst_n", "s_axi_aresetn"):
        return "resets"
    if name == "irq":
        return "s_axi_"
    return name.split("_")[0] + "_" if not name.startswith("s_axi_") else "s_axi_"


def check_models(args):
    check = Check(open(args.report, "w"))
    arcs = {("input", 0): "setup", ("input", 1): "hold", ("output", 0): "clock to output, late",
            ("output", 1): "clock to output, early"}
    for corner, flat_path, model_path in zip(args.corners, args.flat, args.model):
        flat, model = read_slacks(flat_path, 4), read_slacks(model_path, 4)
        check(f"{corner} ports", set(flat) == set(model), f"{len(flat)} in the flat layout, {len(model)} in the model")
        worst = {}
        misses = []
        compared = 0
        for name in sorted(set(flat) & set(model)):
            direction = flat[name][0]
            for index in (0, 1):
                a, b = flat[name][1 + index], model[name][1 + index]
                if unconstrained(a) or unconstrained(b):
                    if unconstrained(a) != unconstrained(b):
                        misses.append(f"{name} {arcs[direction, index]} timed on one side only")
                    continue
                compared += 1
                key = (port_family(name), direction, index)
                low_a, low_b, delta, at = worst.get(key, (math.inf, math.inf, 0.0, ""))
                if abs(b - a) > abs(delta):
                    delta, at = b - a, name
                worst[key] = (min(low_a, a), min(low_b, b), delta, at)
                if abs(b - a) > args.tolerance:
                    misses.append(f"{name} {arcs[direction, index]} {a:.4f} flat, {b:.4f} model")
        check.write(f"\n{corner}: worst slack of the ports' paths with no delay outside the block, ns, and the largest "
                    "difference, model less flat")
        check.write(f"  {'ports':8} {'arc':24} {'flat':>9} {'model':>9} {'diff':>8}  at")
        for (family, direction, index), (a, b, delta, at) in sorted(worst.items()):
            check.write(f"  {family:8} {arcs[direction, index]:24} {a:9.4f} {b:9.4f} {delta:8.4f}  {at}")
        largest = max(worst.values(), key=lambda v: abs(v[2]))
        check(f"{corner} model against the flat layout", not misses,
              f"{len(misses)} beyond {args.tolerance} ns: {'; '.join(misses[:3])}" if misses
              else f"{compared} arcs within {args.tolerance} ns, largest difference {largest[2]:+.4f} ns at {largest[3]}")
    return check.close()


def check_constraints(args):
    check = Check(open(args.report, "w"))
    for mode, flow_path, netlist_path in zip(args.modes, args.flow, args.netlist):
        flow, netlist = read_slacks(flow_path, 3), read_slacks(netlist_path, 3)
        check(f"{mode} endpoints", set(flow) == set(netlist),
              f"{len(flow)} with the flow's constraints, {len(netlist)} with the written ones, "
              f"{len(set(flow) ^ set(netlist))} differ")
        misses = []
        for name in sorted(set(flow) & set(netlist)):
            for index, side in ((0, "setup"), (1, "hold")):
                a, b = flow[name][index], netlist[name][index]
                if unconstrained(a) or unconstrained(b):
                    if unconstrained(a) != unconstrained(b):
                        misses.append(f"{name} {side} timed on one side only")
                elif abs(b - a) > args.tolerance:
                    misses.append(f"{name} {side} {a:.4f} against {b:.4f}")
        worst = [min((v[i] for v in netlist.values() if not unconstrained(v[i])), default=math.nan) for i in (0, 1)]
        check(f"{mode} slack at every endpoint", not misses,
              f"{len(misses)} beyond {args.tolerance} ns: {'; '.join(misses[:3])}" if misses
              else f"within {args.tolerance} ns; worst setup {worst[0]:.4f} ns, hold {worst[1]:.4f} ns")

        # the flow's own record of the final layout, at the slow corner in functional mode
        if mode == "func" and args.figures:
            text = open(args.figures).read()
            match = re.search(r"ss_100C_1v60: setup (-?[\d.]+) tns (-?[\d.]+) hold (-?[\d.]+)", text)
            if not match:
                raise SystemExit(f"{args.figures}: no slow corner figures")
            setup, hold = float(match.group(1)), float(match.group(3))
            check("func against the flow's final figures", abs(worst[0] - setup) <= 0.0005 + args.tolerance
                  and abs(worst[1] - hold) <= 0.0005 + args.tolerance,
                  f"setup {worst[0]:.4f} against {setup:.3f} ns, hold {worst[1]:.4f} against {hold:.3f} ns")
    return check.close()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef", help="the abstract, read into a fresh database, against the block's DEF")
    lef.add_argument("--dump", required=True, help="pins and obstructions of the abstract as the database holds them")
    lef.add_argument("--def", dest="def_path", required=True)
    lef.add_argument("--report", required=True)

    models = commands.add_parser("models", help="port slacks through each timing model against the flat layout")
    models.add_argument("--corners", nargs="+", required=True)
    models.add_argument("--flat", nargs="+", required=True)
    models.add_argument("--model", nargs="+", required=True)
    models.add_argument("--tolerance", type=float, required=True, help="ns")
    models.add_argument("--report", required=True)

    constraints = commands.add_parser("constraints", help="endpoint slacks of the written SDC against the flow's")
    constraints.add_argument("--modes", nargs="+", required=True)
    constraints.add_argument("--flow", nargs="+", required=True)
    constraints.add_argument("--netlist", nargs="+", required=True)
    constraints.add_argument("--figures", help="the flow's figures of the final layout")
    constraints.add_argument("--tolerance", type=float, required=True, help="ns")
    constraints.add_argument("--report", required=True)

    args = parser.parse_args()
    for name in ("corners", "modes"):
        values = getattr(args, name, None)
        if values is not None:
            lists = [getattr(args, other) for other in ("flat", "model", "flow", "netlist") if hasattr(args, other)]
            if any(len(other) != len(values) for other in lists):
                parser.error(f"give one file of each kind for each of the {name}")
    sys.exit({"lef": check_lef, "models": check_models, "constraints": check_constraints}[args.command](args))


if __name__ == "__main__":
    main()
