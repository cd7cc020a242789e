#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

FILLER = re.compile(r"__(fill|decap)_")
BUFFER = re.compile(r"__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)")
SCAN_FLOP = re.compile(r"__s(e)?df")


def split_list(text):
    """The elements of a Tcl list, braces kept off, nested lists as text."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_settings(folders):
    """The settings' values; a later folder's file of a stage overrides the earlier ones."""
    values = {}
    for folder in folders if isinstance(folders, list) else [folders]:
        values.update(read_folder(folder))
    return values


def read_folder(folder):
    values = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        text = open(os.path.join(folder, name)).read()
        for match in re.finditer(r"^set (\w+) ", text, re.M):
            rest = text[match.end():]
            if rest.startswith("{"):
                depth = 0
                for end, char in enumerate(rest):
                    depth += {"{": 1, "}": -1}.get(char, 0)
                    if depth == 0:
                        break
                values[match.group(1)] = split_list(rest[1:end])
            else:
                values[match.group(1)] = rest.split()[0]
    return values


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Layout:
    def __init__(self, path):
        self.rows = []
        self.components = {}
        self.unplaced = {}
        self.pins = {}
        self.blockages = []
        self.special = []
        self.signal = []
        self.nets = {}
        self.net_of = {}
        section = None
        statement = ""
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                if words[0] == "UNITS":
                    self.dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    self.die = numbers
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                    statement = ""
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            getattr(self, "_" + section.lower())(statement.strip())
            statement = ""

    def _components(self, text):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, status, x, y, orient = match.groups()
            self.components[name] = (master, status, int(x), int(y), orient)
        elif re.match(r"- \S+ \S+ .*\+ UNPLACED", text) or re.fullmatch(r"- \S+ \S+ ;", text):
            name, master = text.split()[1:3]
            self.unplaced[name] = master

    def _pins(self, text):
        name = text.split()[1]
        ports = []
        for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text):
            layer = match.group(1)
            x0, y0, x1, y1, x, y = (int(v) for v in match.groups()[1:])
            ports.append((layer, x + x0, y + y0, x + x1, y + y1))
        self.pins[name] = ports

    def _blockages(self, text):
        match = re.match(r"- (LAYER (\S+)|PLACEMENT)( \+ SOFT)? RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            kind = match.group(2) or ("soft" if match.group(3) else "placement")
            self.blockages.append((kind, tuple(int(match.group(i)) for i in range(4, 8))))

    def _specialnets(self, text):
        # wires are paths, extended by half their width at the ends; a via stands at one point, and
        # a via stack's fill on the layers between belongs to the via
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \) (\( (\S+) (\S+) \)|\S+)", text):
            layer, width, shape, x0, y0, end, x1, y1 = match.groups()
            if not end.startswith("(") or shape == "DRCFILL":
                self.special.append(("via", None, None, None, None))
                continue
            x0, y0, half = int(x0), int(y0), int(width) // 2
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            self.special.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

    def _nets(self, text):
        name = text.split()[1]
        head = re.split(r"\+ (?:ROUTED|FIXED|COVER|USE|SOURCE|WEIGHT)", text, maxsplit=1)[0]
        terminals = re.findall(r"\( (\S+) (\S+) \)", head)
        self.nets[name] = terminals
        for terminal in terminals:
            self.net_of[terminal] = name

        # routed segments: each point after the first extends the path, and * repeats a coordinate
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+)(.*?)(?= NEW |$|;)", text):
            layer, path = match.groups()
            previous = None
            for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path.split(" RECT ")[0]):
                x, y = point.groups()
                if not re.fullmatch(r"-?\d+|\*", x) or not re.fullmatch(r"-?\d+|\*", y):
                    continue
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    self.signal.append((layer, min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y)))
                previous = (x, y)


class Check:
    def __init__(self, report):
        self.report = report
        self.failed = 0

    def __call__(self, name, ok, detail=""):
        line = f"{'PASS' if ok else 'FAIL'}  {name}" + (f": {detail}" if detail else "")
        print(line)
        self.report.write(line + "\n")
        if not ok:
            self.failed += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, action="append",
                        help="the settings folder; a derivative's folder after it overrides stage by stage")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--floorplan", help="the floorplan stage's DEF, whose cells and macros give the starting utilization")
    parser.add_argument("--routed", action="store_true", help="the layout is routed: hold its signal wires too")
    parser.add_argument("--spares-in-use", type=int, default=0, help="spare cells that a metal-only change has wired in")
    parser.add_argument("--reference", help="a layout whose outline, keep-out, pins and spare cluster count this one must keep")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
    sizes = read_sizes([os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
                       + [os.path.join(kit, m + ".lef") for m in settings["macro_masters"]])
    layout = Layout(args.def_path)
    dbu = layout.dbu
    check = Check(open(args.report, "w"))

    # outline
    die = layout.die
    core = (min(r[0] for r in layout.rows), min(r[1] for r in layout.rows),
            max(r[2] for r in layout.rows), max(r[1] for r in layout.rows) + round(2.72 * dbu))
    core_width, core_height = (core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu
    low, high = (float(v) for v in settings["aspect_ratio_range"])
    check("aspect ratio", low <= core_height / core_width <= high + 1e-9, f"{core_height / core_width:.4f}")

    # starting utilization: the synthesized cells and the macros over the core, which may fall short of the
    # target only by the rounding to whole rows and sites; at the aspect limit a row more of height widens the core too
    # a layout made as a drop-in takes its core as the settings give it, and its starting utilization is a result
    fixed_core = settings.get("core_size")
    if fixed_core:
        width, height = (float(v) for v in (fixed_core if isinstance(fixed_core, list) else split_list(fixed_core)))
        check("core size", abs(core_width - width) < 1e-3 and abs(core_height - height) < 1e-3,
              f"{core_width:.2f} x {core_height:.2f} um, set {width:.2f} x {height:.2f} um")
    if args.floorplan:
        start = Layout(args.floorplan)
        masters = [v[0] for v in start.components.values()] + list(start.unplaced.values())
        start_area = sum(sizes[master][0] * sizes[master][1] for master in masters if master != settings["tap_master"])
        target = float(settings["utilization"])
        rounding = target * (2 * 2.72 / core_height + 0.46 / core_width)
        starting = start_area / (core_width * core_height)
        if fixed_core:
            print(f"starting utilization: {100 * starting:.2f}% of the core, reported, not held")
            check.report.write(f"NOTE  starting utilization: {100 * starting:.2f}% of the core, reported, not held\n")
        else:
            check("starting utilization", target - rounding - 1e-9 <= starting <= target + 1e-9,
                  f"{100 * starting:.2f}% of the core, target {100 * target:.0f}% less at most "
                  f"{100 * rounding:.2f} points of rounding")

    # utilization of cells, taps and macros over the core
    used = 0.0
    for master, *_ in layout.components.values():
        # fill and decap come after routing and take the free space
        if FILLER.search(master):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = used / (core_width * core_height)
    check("placed utilization", utilization <= float(settings["placed_utilization_limit"]),
          f"{100 * utilization:.1f}% of the core, limit {100 * float(settings['placed_utilization_limit']):.0f}%")

    # macros: order, orientation, flush with the core, channels, grid
    def macro(name):
        found = [c for c, v in layout.components.items()
                 if v[0] in settings["macro_masters"] and re.match(re.escape(name) + r"[./\\]", c)]
        return found[0] if len(found) == 1 else None

    boxes = {}
    faces_by_side = {side: float(settings[side + "_face_channel"]) for side in ("west", "east")}
    grid, offset, tolerance = (float(settings[k]) for k in ("macro_grid", "macro_top_offset", "macro_top_tolerance"))
    for side, orient in (("west", "FN"), ("east", "N")):
        names = settings[side + "_column"]
        face = faces_by_side[side]
        previous_top = core[1]
        for name in names:
            instance = macro(name)
            if instance is None:
                check(f"macro {name}", False, "no single instance of the SRAM masters")
                continue
            master, status, x, y, placed = layout.components[instance]
            width, height = sizes[master]
            box = (x, y, x + round(width * dbu), y + round(height * dbu))
            boxes[name] = box
            flush = box[0] == core[0] if side == "west" else box[2] == core[2]
            top = box[3] / dbu
            deviation = top - offset - round((top - offset) / grid) * grid
            problems = []
            if placed != orient:
                problems.append(f"orientation {placed}, not {orient}")
            if status != "FIXED":
                problems.append(f"status {status}")
            if not flush:
                problems.append(f"not flush with the core's {side} edge")
            if (box[1] - previous_top) / dbu < face - 1e-3:
                problems.append(f"channel below {(box[1] - previous_top) / dbu:.1f} um")
            if (x - core[0]) % round(0.46 * dbu) or (y - core[1]) % round(2.72 * dbu):
                problems.append("off the placement grid")
            if abs(deviation) > tolerance + 1e-6:
                problems.append(f"top edge {deviation:+.2f} um from a grid line plus {offset}")
            check(f"macro {name}", not problems, "; ".join(problems) or f"{placed} at ({x / dbu:.2f}, {y / dbu:.2f}), top {deviation:+.2f}")
            previous_top = box[3]
        boxes[side + " top"] = previous_top

    # centre macros: the placement grid, the south channel, the grid line and both side channels free of cells
    orients = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
    centre_names = settings.get("centre_macros", [])
    centre_names = centre_names if isinstance(centre_names, list) else [centre_names]
    west_channel = round(float(settings["centre_west_channel"]) * dbu)
    east_channel = round(float(settings["centre_east_channel"]) * dbu)
    for name in centre_names:
        instance = macro(name)
        if instance is None:
            check(f"macro {name}", False, "no single instance of the SRAM masters")
            continue
        master, status, x, y, placed = layout.components[instance]
        width, height = sizes[master]
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        boxes[name] = box
        top = box[3] / dbu
        deviation = top - offset - round((top - offset) / grid) * grid
        problems = []
        orient = orients[settings["centre_orientation"]]
        if placed != orient:
            problems.append(f"orientation {placed}, not {orient}")
        if status != "FIXED":
            problems.append(f"status {status}")
        if (box[1] - core[1]) / dbu < float(settings["centre_face_channel"]) - 1e-3:
            problems.append(f"channel below {(box[1] - core[1]) / dbu:.1f} um")
        if (x - core[0]) % round(0.46 * dbu) or (y - core[1]) % round(2.72 * dbu):
            problems.append("off the placement grid")
        if abs(deviation) > tolerance + 1e-6:
            problems.append(f"top edge {deviation:+.2f} um from a grid line plus {offset}")
        for label, strip in (("west", (box[0] - west_channel, box[1], box[0], box[3])),
                             ("east", (box[2], box[1], box[2] + east_channel, box[3]))):
            crowded = [c for c, v in layout.components.items() if c != instance and not FILLER.search(v[0])
                       and overlaps((v[2], v[3], v[2] + round(sizes[v[0]][0] * dbu), v[3] + round(sizes[v[0]][1] * dbu)), strip)]
            if crowded:
                problems.append(f"{len(crowded)} cells in the {label} side channel")
        check(f"macro {name}", not problems, "; ".join(problems) or f"{placed} at ({x / dbu:.2f}, {y / dbu:.2f}), top {deviation:+.2f}")
    for one, first in boxes.items():
        for other, second in boxes.items():
            if isinstance(first, tuple) and isinstance(second, tuple) and one < other and overlaps(first, second):
                check("macro overlap", False, f"{one} and {other}")

    # keep-out: the hard blockage at the north-east corner, blocked on every layer, empty
    corner = [b for kind, b in layout.blockages if kind == "placement" and b[2] == die[2] and b[3] == die[3]]
    if len(corner) != 1:
        check("keep-out", False, "no single hard placement blockage at the north-east corner")
    else:
        keepout = corner[0]
        share = (keepout[2] - keepout[0]) * (keepout[3] - keepout[1]) / ((die[2] - die[0]) * (die[3] - die[1]))
        target = float(settings["keepout_share"])
        check("keep-out size", abs(share - target) < 0.005, f"{100 * share:.2f}% of the outline, target {100 * target:.0f}%")
        layers = {kind for kind, b in layout.blockages if b == keepout and kind not in ("placement", "soft")}
        missing = [layer for layer in settings["keepout_layers"] if layer not in layers]
        check("keep-out routing blockages", not missing, "missing on " + " ".join(missing) if missing else " ".join(sorted(layers)))
        inside = []
        for name, (master, status, x, y, orient) in layout.components.items():
            width, height = sizes[master]
            if overlaps((x, y, x + round(width * dbu), y + round(height * dbu)), keepout):
                inside.append(name)
        rows = [r for r in layout.rows if overlaps((r[0], r[1], r[2], r[1] + round(2.72 * dbu)), keepout)]
        wires = [s for s in layout.special if s[1] is not None and overlaps(s[1:], keepout)]
        signal_wires = [w for w in layout.signal if overlaps((w[1], w[2], w[3] + 1, w[4] + 1), keepout)]
        check("keep-out empty", not inside and not rows and not wires and not signal_wires,
              f"{len(inside)} cells {inside[:3]}, {len(rows)} rows, {len(wires)} supply wires, "
              f"{len(signal_wires)} signal wires")
        if boxes.get("east top") is not None:
            check("channel under the keep-out", (keepout[1] - boxes["east top"]) / dbu >= faces_by_side["east"] - 1e-3,
                  f"{(keepout[1] - boxes['east top']) / dbu:.1f} um")
    west_top = boxes.get("west top")
    if west_top is not None:
        check("channel above the west column", (core[3] - west_top) / dbu >= faces_by_side["west"] - 1e-3,
              f"{(core[3] - west_top) / dbu:.1f} um")

    # pins: the demapper at the west edge beside its face channel of the west column, the rest south,
    # supplies on the top layer at the west and east edges
    west_patterns = settings["west_pins"] if isinstance(settings["west_pins"], list) else [settings["west_pins"]]
    below, above = settings["west_pin_channel"]
    low = boxes[below][3] if below in boxes else None
    high = boxes[above][1] if above in boxes else None
    wrong = []
    for name, ports in layout.pins.items():
        if not ports:
            wrong.append(f"{name} unplaced")
            continue
        for layer, x0, y0, x1, y1 in ports:
            if name in ("VDD", "VSS"):
                if layer != settings["pin_layer"] or not (x0 <= die[0] or x1 >= die[2]):
                    wrong.append(f"{name} at ({x0 / dbu:.1f}, {y0 / dbu:.1f}) on {layer}")
            elif any(re.fullmatch(p.replace("*", ".*"), re.sub(r"\\?\[.*", "", name)) for p in west_patterns):
                if x0 > die[0] or low is None or not (low <= y0 and y1 <= high):
                    wrong.append(f"{name} off the west channel")
            elif y0 > die[1]:
                wrong.append(f"{name} off the south edge")
    check("pin sides", not wrong, f"{len(wrong)} misplaced: {wrong[:5]}" if wrong else f"{len(layout.pins)} pins")

    # routing layers: signals to met4, supplies on the rails and the top two layers
    check("signal layers", settings["signal_layers"] == "met1-met4", settings["signal_layers"])
    if args.routed:
        used = {w[0] for w in layout.signal}
        allowed_signal = {"li1", "met1", "met2", "met3", "met4"}
        check("signal wires", bool(used) and used <= allowed_signal,
              f"{len(layout.signal)} segments on {' '.join(sorted(used)) or 'no layer'}")
    supply_layers = {s[0] for s in layout.special if s[0] != "via"}
    allowed = {settings["rail_layer"], *settings["strap_layers"]}
    check("supply layers", supply_layers <= allowed, " ".join(sorted(supply_layers)))

    # chains
    def driver(net, skip=()):
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN" or instance in skip or instance not in layout.components:
                continue
            if pin in ("X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"):
                return instance, pin
        return None

    def source(net, depth=0):
        """The port that a net comes from through buffers and inverters."""
        for instance, pin in layout.nets.get(net, []):
            if instance == "PIN":
                return pin
        found = driver(net)
        if found is None or depth > 64 or not BUFFER.search(layout.components[found[0]][0]):
            return None
        return source(layout.net_of.get((found[0], "A")), depth + 1)

    def upstream(net):
        """The cell that drives a net through buffers and pairs of inverters, which repair adds."""
        inverted = False
        for _ in range(32):
            found = driver(net) if net else None
            if found is None or not BUFFER.search(layout.components[found[0]][0]):
                return found[0] if found and not inverted else None
            if "inv" in layout.components[found[0]][0]:
                inverted = not inverted
            net = layout.net_of.get((found[0], "A"))
        return None

    def through_buffers(net, target):
        """Whether a net is the target net or is driven from it through buffers and pairs of inverters."""
        inverted = False
        for _ in range(16):
            if net is None:
                return False
            if net == target:
                return not inverted
            found = driver(net)
            if found is None or not BUFFER.search(layout.components[found[0]][0]):
                return False
            if "inv" in layout.components[found[0]][0]:
                inverted = not inverted
            net = layout.net_of.get((found[0], "A"))
        return False

    asynchronous = settings["asynchronous_inputs"]
    flops = {name for name, v in layout.components.items() if SCAN_FLOP.search(v[0])}
    chains = defaultdict(list)
    for line in open(args.chains):
        index, position, clock, name = line.split()
        chains[int(index)].append((int(position), clock, name))
    seen = defaultdict(int)
    expected = {int(index): clock for clock, index in (chain.split() for chain in settings["chains"])}
    for index, members in sorted(chains.items()):
        members.sort()
        names = [m[2] for m in members]
        problems = []
        if {m[1] for m in members} != {expected.get(index)}:
            problems.append(f"clocks {sorted({m[1] for m in members})}, not {expected.get(index)}")
        start = layout.net_of.get(("PIN", f"scan_in[{index}]"))
        if start is None or not through_buffers(layout.net_of.get((names[0], "SCD")), start):
            problems.append("scan_in does not reach the first flop")
        breaks = 0
        for before, after in zip(names, names[1:]):
            if upstream(layout.net_of.get((after, "SCD"))) != before:
                breaks += 1
        if breaks:
            problems.append(f"{breaks} links broken")
        if upstream(layout.net_of.get(("PIN", f"scan_out[{index}]"))) != names[-1]:
            problems.append("scan_out is not driven from the last flop")
        d_net = layout.net_of.get((names[-1], "D"))
        if d_net is not None and source(d_net) in asynchronous:
            problems.append(f"ends on a synchronizer's first stage, {names[-1]}")
        for name in names:
            seen[name] += 1
        check(f"chain {index}", not problems, "; ".join(problems) or f"{len(names)} flops on {members[0][1]}")
    missing = sorted(flops - set(seen))
    doubled = sorted(n for n, c in seen.items() if c > 1)
    check("chains cover every scan flop once", not missing and not doubled and set(expected) == set(chains),
          f"{len(missing)} missing {missing[:3]}, {len(doubled)} twice, chains {sorted(chains)}")
    core_lengths = [len(chains[i]) for i, clock in expected.items() if clock == "clk" and i in chains]
    if core_lengths:
        check("chain balance", max(core_lengths) <= 1.05 * min(core_lengths), f"clk chains of {core_lengths}")
    enables = [name for name in flops if source(layout.net_of.get((name, "SCE"))) != settings["scan_enable"]]
    check("scan enables", not enables, f"{len(enables)} flops off {settings['scan_enable']}: {enables[:3]}")

    # spare clusters: each complete under its own tie, by region, the face channels included, and within reach of
    # every register; unused spares keep their inputs on their tie and their outputs open
    prefix = settings["spare_prefix"] + "_"
    gates = settings["spare_gates"]
    cluster_kinds = Counter(gates[1::2]) + Counter([settings["spare_tie"], settings["spare_flop"]])
    clusters = defaultdict(list)
    for name, (master, status, x, y, orient) in layout.components.items():
        match = re.match(re.escape(prefix) + r"(\w+?_\d+)_", name)
        if match:
            width, height = sizes[master]
            clusters[match.group(1)].append((name, master, x / dbu + width / 2, y / dbu + height / 2))
    regions = [split_list(region) for region in settings["spare_regions"]]
    faces = settings["spare_read_faces"]
    planned = sum(int(r[1]) for r in regions) + len(faces) // 2 + int(settings["spare_cover_clusters"])
    incomplete = sorted(c for c, cells in clusters.items() if Counter(m for _, m, _, _ in cells) != cluster_kinds)
    check("spare clusters", len(clusters) == planned and not incomplete,
          f"{len(clusters)} clusters of {planned}, {sum(len(c) for c in clusters.values())} cells, "
          f"{len(incomplete)} not of the {sum(cluster_kinds.values())} planned cells {incomplete[:3]}")
    centres = {c: (sum(cell[2] for cell in cells) / len(cells), sum(cell[3] for cell in cells) / len(cells))
               for c, cells in clusters.items()}

    # a derivative's SRAM port gates stand at the macros' pins, and the settings admit their enable registers
    # beyond the clusters' reach and into the face channels
    admitted_patterns = settings.get("spare_admitted", [])
    admitted_patterns = admitted_patterns if isinstance(admitted_patterns, list) else [admitted_patterns]
    admitted = [name for name in layout.components
                if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in admitted_patterns)]
    if admitted_patterns:
        check("registers admitted at the SRAM gates", len(admitted) == int(settings["spare_admitted_count"]),
              f"{len(admitted)} of {settings['spare_admitted_count']} planned, such as {admitted[:2]}")
    registers = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if SCAN_FLOP.search(master) and not name.startswith(prefix) and name not in admitted:
            width, height = sizes[master]
            registers[name] = (x / dbu + width / 2, y / dbu + height / 2)

    def reach(point, names):
        return min((((point[0] - registers[n][0]) ** 2 + (point[1] - registers[n][1]) ** 2) ** 0.5 for n in names),
                   default=float("inf"))

    module_reach = float(settings["spare_module_reach"])
    for region, count, modules, clock in regions:
        modules = split_list(modules)
        names = [n for n in registers if any(n.startswith(m) for m in modules)]
        near = [c for c, centre in centres.items() if reach(centre, names) <= module_reach]
        wrong_clock = []
        for c in near:
            if c.startswith(region + "_"):
                flop = next(cell[0] for cell in clusters[c] if cell[1] == settings["spare_flop"])
                if source(layout.net_of.get((flop, "CLK"))) != clock:
                    wrong_clock.append(flop)
        check(f"spare clusters by {region}", len(names) and len(near) >= int(count) and not wrong_clock,
              f"{len(near)} within {module_reach:.0f} um of {' '.join(modules)}, {count} planned"
              + (f", flops off {clock}: {wrong_clock[:3]}" if wrong_clock else f", flops on {clock}"))

    # face channels, as the spares stage finds them: gaps below, between and above each column's macros
    keepout_bottom = core[3]
    for kind, box in layout.blockages:
        if kind == "placement" and box[2] >= core[2] and box[3] >= core[3]:
            keepout_bottom = min(keepout_bottom, box[1])
    channels = {}
    for column in ("west_column", "east_column"):
        stack = []
        for name in settings[column]:
            instance = macro(name)
            if instance is not None:
                master, status, x, y, placed = layout.components[instance]
                width, height = sizes[master]
                stack.append((y / dbu, name, x / dbu, x / dbu + width, y / dbu + height))
        if not stack:
            continue
        stack.sort()
        x0, x1 = min(s[2] for s in stack), max(s[3] for s in stack)
        below, previous = core[1] / dbu, None
        for bottom, name, _, _, top in stack:
            channels[(name, "south")] = (x0, below, x1, bottom)
            if previous:
                channels[(previous, "north")] = (x0, below, x1, bottom)
            below, previous = top, name
        channels[(previous, "north")] = (x0, below, x1, (keepout_bottom if column == "east_column" else core[3]) / dbu)
    depth = float(settings["centre_face_channel"])
    for name in centre_names:
        if name in boxes:
            x0, y0, x1, y1 = (value / dbu for value in boxes[name])
            channels[(name, "south")] = (x0, core[1] / dbu, x1, y0)
            channels[(name, "north")] = (x0, y1, x1, y1 + depth)
    empty_channels = []
    placed_by = []
    for module, side in zip(faces[0::2], faces[1::2]):
        box = channels.get((module, side))
        if box is None:
            empty_channels.append(f"{module} {side}")
            continue
        inside = lambda p: box[0] <= p[0] <= box[2] and box[1] <= p[1] <= box[3]
        if any(inside(p) for p in registers.values()):
            found = [c for c, centre in centres.items() if inside(centre)]
        else:
            # the placer took the bank's read registers out of the channel: the cluster stands among them
            found = [c for c, centre in centres.items()
                     if reach(centre, [n for n in registers if n.startswith(module + ".read_data")]) <= module_reach]
            placed_by.append(module)
        if not found:
            empty_channels.append(f"{module} {side}")
    check("spare clusters in face channels", not empty_channels,
          f"none in {empty_channels}" if empty_channels else
          f"{len(faces) // 2} read faces, each with a cluster" + (f", by the read registers of {placed_by}" if placed_by else ""))

    limit = float(settings["spare_register_reach"])
    farthest = max(((min(((p[0] - c[0]) ** 2 + (p[1] - c[1]) ** 2) ** 0.5 for c in centres.values()) if centres else float("inf")), n)
                   for n, p in registers.items())
    check("registers near a spare cluster", farthest[0] <= limit, f"farthest {farthest[0]:.1f} um ({farthest[1]}), limit {limit:.0f} um")

    spare_pins = defaultdict(list)
    for (instance, pin), net in layout.net_of.items():
        if instance.startswith(prefix):
            spare_pins[instance].append((pin, net))
    in_use = []
    for c, cells in clusters.items():
        ties = {f"{prefix}{c}_low", f"{prefix}{c}_high"}
        for name, master, _, _ in cells:
            if master in (settings["spare_tie"], settings["spare_flop"]) or "diode" in master:
                if master == settings["spare_flop"] and layout.net_of.get((name, "D")) != f"{prefix}{c}_low":
                    in_use.append(name)
                elif "diode" in master and layout.net_of.get((name, "DIODE")) is not None:
                    in_use.append(name)
                continue
            pins = spare_pins[name]
            outputs = [net for pin, net in pins if pin in ("X", "Y")]
            inputs = [net for pin, net in pins if pin not in ("X", "Y")]
            if outputs or any(net not in ties for net in inputs):
                in_use.append(name)
    check("spare cells in use", len(in_use) == args.spares_in_use,
          f"{len(in_use)} wired in, {args.spares_in_use} expected {sorted(in_use)[:6]}")

    # a drop-in: the reference's outline, keep-out, every pin's layer and place, and as many spare clusters
    if args.reference:
        reference = Layout(args.reference)
        check("outline as the reference", die == reference.die and layout.dbu == reference.dbu,
              f"die {[v / dbu for v in die]}, reference {[v / reference.dbu for v in reference.die]}")
        keepouts = sorted(b for b in layout.blockages if b[1][2] == die[2] and b[1][3] == die[3])
        reference_keepouts = sorted(b for b in reference.blockages if b[1][2] == reference.die[2] and b[1][3] == reference.die[3])
        check("keep-out as the reference", keepouts == reference_keepouts and bool(keepouts),
              f"{len(keepouts)} blockages, {len(reference_keepouts)} in the reference"
              + ("" if keepouts == reference_keepouts else ", differing"))
        moved = sorted(n for n in set(layout.pins) | set(reference.pins) if layout.pins.get(n) != reference.pins.get(n))
        check("pins as the reference", not moved, f"{len(moved)} differ: {moved[:5]}" if moved else f"{len(layout.pins)} pins")
        reference_clusters = {m.group(1) for name in reference.components
                              for m in [re.match(re.escape(prefix) + r"(\w+?_\d+)_", name)] if m}
        check("spare clusters as the reference", len(clusters) == len(reference_clusters),
              f"{len(clusters)} clusters, {len(reference_clusters)} in the reference")

    print(f"{check.failed} of the checks failed" if check.failed else "all checks passed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
