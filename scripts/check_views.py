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

    # no obstruction over any pin shape on the pin's own layer
    covered = sorted({name for name, shapes in lef_pins.items() for _, layer, box in shapes
                      if covered_area(box, obstructions.get(layer, [])) > 1e-6})
    signals = [name for name in covered if lef_pins[name][0][0] == "SIGNAL"]
    check("pins clear of obstructions", not covered,
          f"{len(covered)} pins under obstructions on their own layer, {len(signals)} of them signals: "
          f"{', '.join(covered[:4])}" if covered else f"all {len(lef_pins)}")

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


def read_tech(path):
    """Wire width of each routing layer, and the routing layers of each via, of a technology LEF."""
    text = open(path).read()
    widths = {name: float(width) for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.M | re.S)
              if re.search(r"^\s*TYPE ROUTING ;", body, re.M)
              for width in re.findall(r"^\s*WIDTH ([\d.]+) ;", body, re.M)[:1]}
    vias = {name: [layer for layer in re.findall(r"^\s*LAYER (\S+) ;", body, re.M) if layer in widths]
            for name, body in re.findall(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.M | re.S)}
    return widths, vias


def signal_pins(path):
    """Names of the signal pins of a LEF abstract."""
    return {name for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", open(path).read(), re.M | re.S)
            if re.search(r"^\s*USE SIGNAL ;", body, re.M)}


def read_wiring(path, widths, vias):
    """Wire and via shapes of each net of a routed DEF in microns: (layer, box) and (layers, point)."""
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1) if section else "", re.M | re.S):
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
        vias[name] = list(layers.groups()) if layers else [l for l in re.findall(r"\+ RECT (\S+)", body) if l in widths]
    section = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    for statement in section.group(2).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        if words[0] != "-":
            raise SystemExit(f"{path}: unread net statement {' '.join(words[:6])}")
        wires, points, layer, last, index = [], [], None, None, 2
        routed = False
        while index < len(words):
            word = words[index]
            if word == "+":
                routed = words[index + 1] in ("ROUTED", "FIXED", "COVER")
                index += 1
                if routed:
                    layer, last = words[index + 1], None
                    index += 1
            elif not routed:
                pass
            elif word == "NEW":
                layer, last = words[index + 1], None
                index += 1
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = last[0] if values[0] == "*" else int(values[0]) / dbu
                y = last[1] if values[1] == "*" else int(values[1]) / dbu
                half = widths[layer] / 2
                extension = int(values[2]) / dbu if len(values) > 2 else half
                if last is not None:
                    wires.append((layer, segment_box(last, last_extension, (x, y), extension, half)))
                last, last_extension = (x, y), extension
                index = end
            elif word == "RECT":
                values = [int(v) / dbu for v in words[index + 2:index + 6]]
                wires.append((layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3])))
                index += 6
            elif word == "VIRTUAL":
                end = words.index(")", index)
                last = (int(words[index + 2]) / dbu, int(words[index + 3]) / dbu)
                last_extension = widths[layer] / 2
                index = end
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif word == "TAPER":
                pass
            elif word in vias:
                if last is None:
                    raise SystemExit(f"{path}: net {words[1]}: via {word} without a point")
                points.append((vias[word], last))
            else:
                raise SystemExit(f"{path}: net {words[1]}: unread word {word}")
            index += 1
        nets[words[1]] = (wires, points)
    if len(nets) != int(section.group(1)):
        raise SystemExit(f"{path}: read {len(nets)} nets of {section.group(1)}")
    return nets


def segment_box(start, start_extension, end, end_extension, half):
    """The metal of a straight wire from start to end, half its width to each side and extended at each end."""
    (x0, y0), (x1, y1) = start, end
    if y0 == y1 and x0 != x1:
        low, high = (start_extension, end_extension) if x0 < x1 else (end_extension, start_extension)
        return (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half)
    if x0 == x1 and y0 != y1:
        low, high = (start_extension, end_extension) if y0 < y1 else (end_extension, start_extension)
        return (x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high)
    if start == end:
        return (x0 - half, y0 - half, x0 + half, y0 + half)
    raise SystemExit(f"wire from {start} to {end} is neither horizontal nor vertical")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def joined_pins(pins, wires, points):
    """The pins, each (layer, box), that the net's metal touches, and whether it joins them all in one piece."""
    shapes = [(layer, box) for layer, box in wires] + [(layer, (x, y, x, y)) for layers, (x, y) in points
                                                       for layer in layers]
    owner = list(range(len(shapes) + len(pins)))

    def root(node):
        while owner[node] != node:
            owner[node] = owner[owner[node]]
            node = owner[node]
        return node

    first = len(wires)
    for layers, _ in points:
        for offset in range(1, len(layers)):
            owner[root(first + offset)] = root(first)
        first += len(layers)
    nodes = shapes + list(pins)
    for i, (layer_a, box_a) in enumerate(nodes):
        for j in range(i + 1, len(nodes)):
            layer_b, box_b = nodes[j]
            if layer_a == layer_b and touches(box_a, box_b) and (i < len(shapes) or j < len(shapes)):
                owner[root(i)] = root(j)
    touched = [any(layer == pin[0] and touches(box, pin[1]) for layer, box in shapes) for pin in pins]
    return touched, len({root(len(shapes) + k) for k in range(len(pins))}) == 1


def check_route(args):
    check = Check(open(args.report, "w"))
    widths, vias = read_tech(args.tech)
    expected = signal_pins(args.lef)
    offsets = []
    for folder in args.route:
        lines = open(f"{folder}/pins.txt").read().splitlines()
        words = lines[0].split() if lines else []
        if len(words) != 2 or words[0] != "offset":
            raise SystemExit(f"{folder}/pins.txt: no offset")
        offset = words[1]
        offsets.append(offset)
        pins = {}
        for line in lines[1:]:
            words = line.split()
            if len(words) != 14 or words[0] != "net" or words[4] != "block" or words[9] != "top":
                raise SystemExit(f"{folder}/pins.txt: unread line {line.strip()}")
            pins[words[1]] = (words[2], words[3], [(words[2], tuple(float(v) for v in words[5:9])),
                                                   (words[2], tuple(float(v) for v in words[10:14]))])
        nets = read_wiring(f"{folder}/routed.def", widths, vias)

        uses = defaultdict(int)
        for layer, edge, _ in pins.values():
            uses[f"{layer} {edge}"] += 1
        check(f"offset {offset} um: nets", set(pins) == expected and set(nets) == expected,
              f"{len(nets)} nets to the block's {len(expected)} signal pins, {len(expected - set(pins))} without a "
              f"net; {', '.join(f'{n} on {k}' for k, n in sorted(uses.items()))}")

        violations = []
        for block in re.split(r"^\s*violation type:", open(f"{folder}/check.rpt").read(), flags=re.M)[1:]:
            sources, box = re.search(r"^\s*srcs: (.*)$", block, re.M), re.search(r"^\s*bbox = (.*)$", block, re.M)
            if not sources or not box:
                raise SystemExit(f"{folder}/check.rpt: unread violation {block.strip()[:80]}")
            violations.append((block.splitlines()[0].strip(), sources.group(1).strip(), box.group(1).strip()))
        check(f"offset {offset} um: router violations", not violations,
              f"{len(violations)}: " + "; ".join(f"{kind} {sources} at {box}" for kind, sources, box in violations[:3])
              if violations else "none")

        words = open(f"{folder}/opens.txt").read().split()
        if len(words) != 2 or words[0] != "opens" or not words[1].isdigit():
            raise SystemExit(f"{folder}/opens.txt: unread count {' '.join(words)}")
        check(f"offset {offset} um: router's open count", words[1] == "0", words[1])

        unconnected, apart = [], []
        for name in sorted(set(pins) & set(nets)):
            touched, whole = joined_pins(pins[name][2], *nets[name])
            unconnected += [f"{name} {side}" for side, hit in zip(("block", "top"), touched) if not hit]
            if not whole:
                apart.append(name)
        check(f"offset {offset} um: pins reached by wire", not unconnected,
              f"{len(unconnected)} unconnected: {', '.join(unconnected[:6])}" if unconnected else f"all {2 * len(pins)}")
        check(f"offset {offset} um: nets joined pin to pin", not apart,
              f"{len(apart)} in pieces: {', '.join(apart[:6])}" if apart else f"all {len(pins)}")
    check("offsets", sorted(offsets, key=float) == sorted(args.offsets, key=float),
          f"routed at {' '.join(offsets)} um, asked for {' '.join(args.offsets)}")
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

    route = commands.add_parser("route", help="a scratch top routed to every signal pin of the abstract")
    route.add_argument("--lef", required=True, help="the abstract that was routed to")
    route.add_argument("--tech", required=True, help="technology LEF")
    route.add_argument("--route", nargs="+", required=True,
                       help="folders of the routes, each with the pins of each net, the routed top, the router's "
                            "check of it and the router's own count of opens")
    route.add_argument("--offsets", nargs="+", required=True, help="um, one route each")
    route.add_argument("--report", required=True)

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
    sys.exit({"lef": check_lef, "route": check_route, "models": check_models, "constraints": check_constraints}[args.command](args))


if __name__ == "__main__":
    main()
