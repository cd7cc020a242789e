#!/usr/bin/env python3
"""Write sign-off's [frozen] except list for a metal-only change from the change's own net list."""

import argparse
import json
import os
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
CLOCK_PORTS = ("clk", "s_axi_aclk")
CLOCK_PINS = {"CLK", "GCLK", "clk0", "clk1"}
SCAN_CONTROL = ("scan_en", "scan_mode")
SCAN_PORT = re.compile(r"scan_(en|mode|in|out)\b")
CLOCK_GATE = re.compile(r"__s?dlclkp_")
SEQUENTIAL = re.compile(r"__(s?e?df|s?dl[xr]|s?dlclkp|dlat)")
BUFFER = re.compile(r"__(buf|inv|clkbuf|clkinv|bufbuf|bufinv|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
WITH_VALUE = {"TAPERRULE", "STYLE", "MASK", "SHAPE"}
TOKEN = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|\(\s*[-\d\s]+\)|(\S+)")


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"\nEND {name}", start)]


def mcon_vias(wiring, net):
    places = set()
    for chunk in re.split(r"\s\+\s", " " + wiring):
        chunk = chunk.strip()
        words = chunk.split(None, 1)
        if not words or words[0] not in WIRING:
            continue
        point = None
        layer_next = True
        skip = False
        for match in TOKEN.finditer(chunk[len(words[0]):]):
            word = match.group(3)
            if word is None:
                if match.group(1) is None:
                    continue
                x, y = match.group(1), match.group(2)
                if "*" in (x, y) and point is None:
                    raise ValueError(f"net {net}: a point refers back to no point")
                point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
            elif skip:
                skip = False
            elif word == "NEW":
                point, layer_next = None, True
            elif layer_next:
                layer_next = False
            elif word in WITH_VALUE:
                skip = True
            elif word.startswith("L1M1_PR"):
                if point is None:
                    raise ValueError(f"net {net}: via {word} without a point")
                places.add(point)
    return places


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.masters = {plain(m.group(1)): m.group(2)
                        for m in re.finditer(r"^\s*- (\S+) (\S+)", section(text, "COMPONENTS"), re.M)}
        self.port_nets = {plain(m.group(1)): plain(m.group(2))
                          for m in re.finditer(r"^\s*- (\S+) \+ NET (\S+)", section(text, "PINS"), re.M)}
        nets = section(text, "NETS")
        if not self.masters or not self.port_nets or not nets:
            raise ValueError(f"{path}: no COMPONENTS, PINS or NETS")
        self.terms = {}
        self.use = {}
        self.vias = {}
        self.net_on = {}
        for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", nets, re.S | re.M):
            name = plain(match.group(1))
            head, _, rest = match.group(2).partition(" + ")
            self.terms[name] = [(plain(i), p) for i, p in re.findall(r"\( (\S+) (\S+) \)", head)]
            for term in self.terms[name]:
                self.net_on[term] = name
            use = re.search(r"\+ USE (\w+)", match.group(2))
            self.use[name] = use.group(1) if use else "SIGNAL"
            self.vias[name] = mcon_vias("+ " + rest, name)
        self.pins_of = defaultdict(list)
        for (instance, pin), name in self.net_on.items():
            self.pins_of[instance].append((pin, name))

    def outputs(self, instance):
        return [name for pin, name in self.pins_of[instance] if pin in OUTPUTS]

    def drivers(self, net):
        return {t for t in self.terms.get(net, []) if t[0] == "PIN" or t[1] in OUTPUTS}

    def port_net_names(self):
        names = set(self.port_nets.values())
        return names | {n for n, terms in self.terms.items() if any(i == "PIN" for i, _ in terms)}

    # the fan-out of each clock port through every cell but registers and macros, a superset of its tree of
    # buffers, inverters and clock gates, and every net on a clock pin
    def clock_nets(self):
        roots = [self.port_nets[p] for p in CLOCK_PORTS if p in self.port_nets]
        if len(roots) != len(CLOCK_PORTS):
            raise ValueError(f"{self.path}: no pin for {' or '.join(CLOCK_PORTS)}")
        reached = set()
        waiting = list(roots)
        while waiting:
            net = waiting.pop()
            if net in reached:
                continue
            reached.add(net)
            for instance, pin in self.terms.get(net, []):
                master = self.masters.get(instance, "")
                if instance == "PIN" or pin in OUTPUTS or not master.startswith("sky130_fd_sc_"):
                    continue
                if CLOCK_GATE.search(master) and pin != "CLK":
                    continue
                if SEQUENTIAL.search(master) and not CLOCK_GATE.search(master):
                    continue
                waiting += self.outputs(instance)
        reached |= {n for n, terms in self.terms.items() if any(p in CLOCK_PINS for _, p in terms)}
        return reached | {n for n, use in self.use.items() if use == "CLOCK"}

    # scan_en and scan_mode through buffers and inverters, every net on a scan enable pin, and the scan ports
    def scan_control_nets(self):
        found = {n for n, terms in self.terms.items() if any(p == "SCE" for _, p in terms)}
        found |= {n for port, n in self.port_nets.items() if SCAN_PORT.match(port)}
        waiting = [self.port_nets[p] for p in SCAN_CONTROL if p in self.port_nets]
        while waiting:
            net = waiting.pop()
            found.add(net)
            for instance, pin in self.terms.get(net, []):
                if pin not in OUTPUTS and BUFFER.search(self.masters.get(instance, "")):
                    waiting += [n for n in self.outputs(instance) if n not in found]
        return found

    # each scan data input with the register or port that drives it through buffers and hold cells, and the nets
    # on the way
    def chains(self):
        sources, nets = {}, set()
        for (instance, pin), net in self.net_on.items():
            if pin != "SCD":
                continue
            seen = []
            while net is not None and net not in seen:
                seen.append(net)
                drivers = self.drivers(net)
                cell = next(iter(drivers))[0] if len(drivers) == 1 else None
                if cell is None or cell == "PIN" or not BUFFER.search(self.masters.get(cell, "")):
                    break
                inputs = [n for p, n in self.pins_of[cell] if p not in OUTPUTS]
                net = inputs[0] if len(inputs) == 1 else None
            sources[instance] = tuple(sorted(self.drivers(seen[-1])))
            nets.update(seen)
        return sources, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--nets", required=True, help="the change's net list, one net a line as in the DEF")
    parser.add_argument("--start", required=True, help="the routed DEF that the change starts from")
    parser.add_argument("--routed", required=True, help="the change's routed DEF")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # a list from an earlier run must not outlive a refused one
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    listed = [plain(line.strip()) for line in open(arguments.nets) if line.strip()]
    try:
        start = Layout(arguments.start)
        routed = Layout(arguments.routed)
    except (OSError, ValueError) as error:
        print(f"change except: {error}")
        return 1

    problems = []
    if not listed:
        problems.append(f"{arguments.nets} holds no net")
    missing = [n for n in listed if n not in routed.terms]
    if missing:
        problems.append(f"not in {arguments.routed}: {' '.join(missing[:5])}")

    # a net that the change renames keeps its driver, and sign-off names a via it lost by the start's name
    former = {}
    for net in listed:
        if net in start.terms or net not in routed.terms:
            continue
        before = {start.net_on.get(t) for t in routed.drivers(net)} - {None}
        if len(before) == 1 and next(iter(before)) not in routed.terms:
            former[next(iter(before))] = net
    names = set(listed) | set(former)

    # an exception by net name also releases that net's pins, ports and clock leaves in every other frozen item,
    # so no port, clock or scan control net may stand in the list on either side of the change
    for what, found in (("port", start.port_net_names() | routed.port_net_names()),
                        ("clock", start.clock_nets() | routed.clock_nets()),
                        ("scan control", start.scan_control_nets() | routed.scan_control_nets())):
        hits = sorted(names & found)
        if hits:
            problems.append(f"{what} nets in the list ({len(hits)}): {' '.join(hits[:5])}")

    # a spare flop keeps its chain net, which then carries the new register, so a listed net may be part of a
    # scan chain; every scan data input must still be driven from the start's register or port
    sources_before, chain_nets_before = start.chains()
    sources_after, chain_nets_after = routed.chains()
    moved = sorted(i for i in set(sources_before) | set(sources_after)
                   if sources_before.get(i) != sources_after.get(i))
    if moved:
        problems.append(f"scan chain links changed ({len(moved)}): {' '.join(f'{i}/SCD' for i in moved[:5])}")
    chained = sorted(names & (chain_nets_before | chain_nets_after))

    if problems:
        for problem in problems:
            print(f"change except: {problem}")
        print(f"change except: refused, nothing written to {arguments.out}")
        return 1

    # the li1 layer changes where a mcon via is added or removed, and sign-off fails an exception that matches no
    # change, so only the listed nets with a via added at a new place, or removed from an old one, go in
    places_before = set().union(*start.vias.values())
    places_after = set().union(*routed.vias.values())
    changed = {n for n, places in routed.vias.items() if places - places_before}
    changed |= {n for n, places in start.vias.items() if places - places_after}
    kept = sorted(names & changed)
    quiet = sorted(names - changed)

    lines = [f"# written by scripts/change_except.py from {arguments.nets}, {arguments.start} and {arguments.routed}",
             "[frozen]", "except = ["]
    lines += [f"    {json.dumps(name)}," for name in kept]
    lines.append("]")
    renamed = sorted(f"{old} to {new}" for old, new in former.items())
    for title, group in (("renamed by the change", renamed), ("no mcon via added or removed", quiet),
                         ("in a scan chain, every link as in the start", chained)):
        if group:
            lines.append(f"# {title}: {', '.join(group)}")
    with open(arguments.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"change except: {len(listed)} nets in the list and {len(former)} start names of renamed nets; "
          f"{len(kept)} gain or lose a mcon via, {len(quiet)} do not; no port, clock or scan control net; "
          f"{len(chained)} in scan chains, every link as in the start; written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
