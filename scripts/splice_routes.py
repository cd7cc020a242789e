#!/usr/bin/env python3
"""Splice the routes of a metal-only change's nets into the patched DEF, and check the result."""

import argparse
import collections
import re
import sys

CHANGED_WIRE_LAYERS = {"met1", "met2", "met3"}
CHANGED_CUT_LAYERS = {"mcon", "via", "via2"}
HELD_LAYERS = {"li1", "via3", "met4", "via4", "met5"}
ROUTING_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")


class DefError(Exception):
    pass


class Design:
    """A DEF's lines, with its NETS section cut into one entry a net."""

    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.lines = file.readlines()
        starts = [i for i, line in enumerate(self.lines) if re.match(r"NETS \d+ ;", line)]
        ends = [i for i, line in enumerate(self.lines) if line.startswith("END NETS")]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise DefError(f"{path}: no single NETS section")
        self.nets_start, self.nets_end = starts[0], ends[0]
        self.order = []
        self.entries = {}
        entry = None
        for i in range(self.nets_start + 1, self.nets_end):
            line = self.lines[i]
            if entry is None:
                match = re.match(r"\s*- (\S+)", line)
                if not match:
                    raise DefError(f"{path}:{i + 1}: expected a net, found: {line.strip()}")
                name = match.group(1)
                if name in self.entries:
                    raise DefError(f"{path}:{i + 1}: net {name} given twice")
                entry = [name, i]
            if line.rstrip().endswith(";"):
                self.order.append(entry[0])
                self.entries[entry[0]] = (entry[1], i + 1)
                entry = None
        if entry is not None:
            raise DefError(f"{path}: net {entry[0]} does not end before END NETS")
        declared = int(self.lines[self.nets_start].split()[1])
        if declared != len(self.order):
            raise DefError(f"{path}: NETS says {declared}, the section holds {len(self.order)}")

    def entry(self, name):
        start, end = self.entries[name]
        return self.lines[start:end]

    def outside_nets(self):
        return self.lines[:self.nets_start + 1] + self.lines[self.nets_end:]

    def section(self, keyword):
        start = next((i for i, line in enumerate(self.lines) if line.startswith(keyword + " ")), None)
        if start is None:
            return []
        end = next(i for i in range(start, len(self.lines)) if self.lines[i].startswith("END " + keyword))
        return self.lines[start:end + 1]


def split_entry(lines):
    """An entry's text before its wiring, and its wiring without the closing semicolon."""
    text = "".join(lines).rstrip()
    if not text.endswith(";"):
        raise DefError(f"entry does not end in ';': {text[:80]}")
    text = text[:-1].rstrip()
    cut = min((text.find(key) for key in ROUTING_KEYWORDS if key in text), default=-1)
    if cut < 0:
        return text, ""
    head, wiring = text[:cut].rstrip(), text[cut:]
    extra = re.findall(r"\+ (\w+)", wiring)
    if any(key not in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for key in extra):
        raise DefError(f"properties after the wiring: {extra}")
    return head, wiring


def connections(head):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]))


def via_layers(tech_lef, design):
    """Layers of every via that the technology LEF and the DEF's VIAS section define, from the bottom up."""
    order = []
    vias = {}
    name = None
    with open(tech_lef) as file:
        for line in file:
            words = line.split()
            if line.startswith("LAYER ") and name is None:
                order.append(words[1])
            elif len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
            elif name and words[:1] == ["LAYER"]:
                vias[name].add(words[1])
    for line in design.section("VIAS"):
        match = re.match(r"\s*- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
        if match:
            vias[match.group(1)] = set(match.group(2, 3, 4))
    rank = {layer: index for index, layer in enumerate(order)}
    for via, layers in vias.items():
        if len(layers) != 3 or not layers <= rank.keys():
            raise DefError(f"via {via} has layers {sorted(layers)}")
        vias[via] = sorted(layers, key=rank.get)
    return vias


def wiring_elements(wiring, vias):
    """Every wire, patch and via of an entry's wiring, in absolute coordinates, as (kind, layers, shape)."""
    tokens = re.findall(r"\(|\)|[^\s()]+", wiring)
    elements = []
    i = 0
    layer = None
    point = None
    while i < len(tokens):
        token = tokens[i]
        if token in ("+", "NEW"):
            if token == "+":
                i += 1
            layer = tokens[i + 1]
            point = None
            i += 2
            continue
        if token == "(":
            close = tokens.index(")", i)
            values = tokens[i + 1:close]
            if len(values) not in (2, 3) or point is None and "*" in values[:2]:
                raise DefError(f"bad point: ( {' '.join(values)} )")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else ""
            if point is not None:
                ends = sorted([(point[0], point[1], point[2]), (x, y, extension)])
                elements.append(("wire", (layer,), (layer, *ends[0], *ends[1])))
            point = (x, y, extension)
            i = close + 1
            continue
        if token == "RECT":
            values = tokens[i + 2:i + 6]
            if point is None or tokens[i + 1] != "(" or tokens[i + 6] != ")":
                raise DefError(f"bad patch near {' '.join(tokens[i:i + 7])}")
            dx0, dy0, dx1, dy1 = (int(value) for value in values)
            elements.append(("rect", (layer,), (layer, point[0] + dx0, point[1] + dy0, point[0] + dx1,
                                                point[1] + dy1)))
            i += 7
            continue
        if token == "VIRTUAL":
            if tokens[i + 1] != "(" or tokens[i + 4] != ")":
                raise DefError(f"bad virtual point near {' '.join(tokens[i:i + 5])}")
            point = (int(tokens[i + 2]), int(tokens[i + 3]), "")
            i += 5
            continue
        if token in ("MASK", "STYLE", "TAPERRULE"):
            i += 2
            continue
        if token == "TAPER":
            i += 1
            continue
        if token in vias:
            if point is None:
                raise DefError(f"via {token} with no point before it")
            layers = vias[token]
            elements.append(("via", tuple(layers), (token, point[0], point[1])))
            if layer == layers[0]:
                layer = layers[-1]
            elif layer == layers[-1]:
                layer = layers[0]
            else:
                raise DefError(f"via {token} does not reach {layer}")
            i += 1
            continue
        raise DefError(f"unknown word in the wiring: {token}")
    return elements


def element_allowed(element):
    kind, layers, _ = element
    if kind == "via":
        return layers[1] in CHANGED_CUT_LAYERS
    return layers[0] in CHANGED_WIRE_LAYERS


def element_held(element):
    kind, layers, _ = element
    if kind == "via":
        return layers[1] in HELD_LAYERS
    return layers[0] in HELD_LAYERS


def read_nets(path):
    with open(path) as file:
        names = [line.split("#")[0].strip() for line in file]
    names = [name for name in names if name]
    if not names:
        raise DefError(f"{path} names no net")
    if len(set(names)) != len(names):
        raise DefError(f"{path} names a net twice")
    return names


def splice(patched, routed, names):
    lines = patched.lines[:patched.nets_start + 1]
    wanted = set(names)
    for name in patched.order:
        entry = patched.entry(name)
        if name in wanted:
            head, _ = split_entry(entry)
            routed_head, wiring = split_entry(routed.entry(name))
            if connections(head) != connections(routed_head):
                raise DefError(f"net {name} connects other pins in the routed DEF")
            if not wiring:
                raise DefError(f"net {name} has no wiring in the routed DEF")
            entry = [head + "\n", "      " + wiring + " ;\n"]
        lines.extend(entry)
    lines.extend(patched.lines[patched.nets_end:])
    return lines


def check(patched, result, names, vias, held_from, report):
    """Each check's outcome as a line of the report; returns the count of failures."""
    failures = 0

    def verdict(ok, what):
        nonlocal failures
        failures += 0 if ok else 1
        report.append(("PASS  " if ok else "FAIL  ") + what)

    wanted = set(names)
    missing = sorted(wanted - set(patched.order))
    verdict(not missing, f"changed nets in the patched DEF: {len(names) - len(missing)} of {len(names)}"
            + (f", missing {' '.join(missing[:5])}" if missing else ""))

    same_outside = patched.outside_nets() == result.outside_nets()
    verdict(same_outside, "every line outside NETS equals the patched DEF")
    verdict(patched.order == result.order, f"nets and their order: {len(result.order)} nets as in the patched DEF")

    others = [name for name in patched.order if name not in wanted]
    differing = [name for name in others if name not in result.entries
                 or patched.entry(name) != result.entry(name)]
    verdict(not differing, f"other nets byte-identical to the patched DEF: {len(others) - len(differing)} of "
            f"{len(others)}" + (f", differing {' '.join(differing[:5])}" if differing else ""))

    outside_layers = collections.Counter()
    unrouted = []
    shape_count = 0
    for name in names:
        if name not in result.entries or name not in patched.entries:
            continue
        head, wiring = split_entry(result.entry(name))
        patched_head, _ = split_entry(patched.entry(name))
        if connections(head) != connections(patched_head):
            verdict(False, f"net {name} connects other pins than in the patched DEF")
        if not wiring:
            unrouted.append(name)
        for element in wiring_elements(wiring, vias):
            shape_count += 1
            if not element_allowed(element):
                kind, layers, shape = element
                outside_layers[f"{kind} {shape[0] if kind == 'via' else layers[0]} on {name}"] += 1
    verdict(not unrouted, "every changed net has wiring" + (f", not {' '.join(unrouted[:5])}" if unrouted else ""))
    verdict(not outside_layers, f"changed nets' {shape_count} wires and vias on met1 to met3, mcon, via and via2"
            + (": " + ", ".join(f"{key} ({count})" for key, count in list(outside_layers.items())[:5])
               if outside_layers else ""))

    if held_from is not None:
        for keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
            verdict(held_from.section(keyword) == result.section(keyword),
                    f"{keyword} equal to the start database")
        before = collections.Counter()
        after = collections.Counter()
        for design, counts in ((held_from, before), (result, after)):
            for name in design.order:
                _, wiring = split_entry(design.entry(name))
                counts.update(element[2] for element in wiring_elements(wiring, vias) if element_held(element))
        lost = before - after
        gained = after - before
        verdict(not lost and not gained, f"li1, via3, met4, via4 and met5 in NETS as in the start database: "
                f"{sum(before.values())} shapes, {sum(lost.values())} lost, {sum(gained.values())} gained")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patched", required=True, help="DEF with the change's connectivity")
    parser.add_argument("--routed", help="DEF of the scratch session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", help="spliced DEF to write")
    parser.add_argument("--check", help="spliced DEF to check, instead of splicing")
    parser.add_argument("--held-from", help="start database's DEF, for li1 and met4 upwards")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if bool(args.check) == bool(args.routed and args.out):
        parser.error("give --routed with --out, or --check")

    report = []
    try:
        names = read_nets(args.nets)
        patched = Design(args.patched)
        vias = via_layers(args.tech_lef, patched)
        if args.check:
            result_path = args.check
        else:
            routed = Design(args.routed)
            lines = splice(patched, routed, names)
            with open(args.out, "w") as file:
                file.writelines(lines)
            result_path = args.out
        result = Design(result_path)
        held_from = Design(args.held_from) if args.held_from else None
        report.append(f"spliced DEF {result_path}, patched DEF {args.patched}, {len(names)} changed nets")
        failures = check(patched, result, names, vias, held_from, report)
    except (DefError, OSError, ValueError, KeyError, IndexError) as error:
        report.append(f"FAIL  {type(error).__name__}: {error}")
        failures = 1
    report.append(f"splice check: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
