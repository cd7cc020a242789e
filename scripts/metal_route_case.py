#!/usr/bin/env python3
"""Make a metal-only change's test case from a routed DEF: a patched DEF and its changed nets."""

import argparse
import math
import re
import sys

from splice_routes import Design, DefError, split_entry, connections, via_layers, wiring_elements

BLOCK = "u_axi."
INPUT_PINS = {"A", "B", "C", "D", "A1", "A2", "A3", "B1", "B2", "C1", "D1", "A_N", "B_N", "C_N", "D_N", "S"}
SPARE = re.compile(r"spare_(\w+?_\d+)_(\w+?)_\d+$")
REGISTER = re.compile(r"sky130_fd_sc_hd__sdfxtp_\d+$")
HELD = {"via3", "met4", "via4", "met5"}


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


def pin_directions(cell_lef):
    """Each cell's pins and their directions, from the cells' LEF."""
    directions = {}
    macro = pin = None
    with open(cell_lef) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                directions[macro] = {}
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and words[1:2] == [pin]:
                pin = None
    return directions


def wiring_layers(wiring, vias):
    return {element[1][1] if element[0] == "via" else element[1][0] for element in wiring_elements(wiring, vias)}


def wire_length(wiring, vias):
    return sum(abs(shape[4] - shape[1]) + abs(shape[5] - shape[2])
               for kind, _, shape in wiring_elements(wiring, vias) if kind == "wire")


def unused_spares(design, vias, where, kind, pins_of):
    """Spares of a kind whose inputs are on their cluster's tie nets and whose outputs are open."""
    found = []
    for inst in where:
        match = SPARE.match(inst)
        if not match or match.group(2) != kind:
            continue
        cluster = match.group(1)
        ties = {f"spare_{cluster}_low", f"spare_{cluster}_high"}
        pins = pins_of.get(inst, {})
        if any(net not in ties for net in pins.values()):
            continue
        if any(wiring_layers(split_entry(design.entry(net))[1], vias) & HELD for net in pins.values()):
            continue
        found.append((inst, pins))
    return sorted(found)


def edit_head(design, name, drop=(), add=()):
    head, wiring = split_entry(design.entry(name))
    for inst, pin in drop:
        head, count = re.subn(rf"\s*\(\s*{re.escape(inst)}\s+{re.escape(pin)}\s*\)", "", head, count=1)
        if not count:
            raise DefError(f"( {inst} {pin} ) is not on {name}")
    for inst, pin in add:
        head = head.replace(f"- {name} ", f"- {name} ( {inst} {pin} ) ", 1)
    return [head + "\n", "      " + wiring + " ;\n"] if wiring else [head + " ;\n"]


def spare_context(design, vias):
    """Cell places, the DEF's units, each pin's net and the unused delay cells and diodes."""
    where = places(design)
    dbu = next(int(line.split()[3]) for line in design.lines[:design.nets_start] if line.startswith("UNITS DISTANCE"))
    net_on = {}
    pins_of = {}
    for name in design.order:
        for inst, pin in connections(split_entry(design.entry(name))[0]):
            net_on[(inst, pin)] = name
            pins_of.setdefault(inst, {})[pin] = name
    delays = [(inst, pins) for inst, pins in unused_spares(design, vias, where, "delay", pins_of) if "A" in pins]
    diodes = unused_spares(design, vias, where, "diode", pins_of)
    return where, dbu, net_on, delays, diodes


def nearest(where, inst, pool):
    if not pool:
        return None, math.inf
    spare = min(pool, key=lambda item: (math.dist(where[inst][1:], where[item[0]][1:]), item[0]))
    return spare, math.dist(where[inst][1:], where[spare[0]][1:])


def diode_nets(design, vias, where, directions, diodes, reach, taken, held):
    """Signal nets of standard cells with a sink within reach of an unused diode, as (length, net, diode, gap);
    with held, only those whose wiring reaches via3 or above, else only those below via3."""
    found = []
    for name in design.order:
        if name in taken or name.startswith("spare_"):
            continue
        head, wiring = split_entry(design.entry(name))
        if "+ USE SIGNAL" not in head or not wiring:
            continue
        pins = connections(head)
        if any(inst == "PIN" or where[inst][0] not in directions for inst, _ in pins):
            continue
        if bool(wiring_layers(wiring, vias) & HELD) != held:
            continue
        sinks = [inst for inst, pin in pins if directions[where[inst][0]].get(pin) == "INPUT"]
        choices = [nearest(where, inst, diodes) for inst in sinks]
        spare, gap = min(choices, key=lambda item: (item[1], item[0] or ("",))) if choices else (None, math.inf)
        if gap <= reach:
            found.append((wire_length(wiring, vias), name, spare, gap))
    return found


def join_diode(design, diode_net, diode, diode_pins):
    drops = {diode_pins["DIODE"]: [(diode, "DIODE")]} if "DIODE" in diode_pins else {}
    adds = {diode_net: [(diode, "DIODE")]}
    move = (diode, "DIODE", diode_pins.get("DIODE"), diode_net)
    return drops, adds, move


def edit_nets(design, drops, adds, first):
    """The changed nets, those named first leading, and each one's entry with its pins dropped and added."""
    changed = list(dict.fromkeys([*first, *drops, *adds]))
    return changed, {name: edit_head(design, name, drops.get(name, ()), adds.get(name, ())) for name in changed}


def write_nets(design, edits, new_lines=()):
    lines = design.lines[:design.nets_start]
    lines.append(f"NETS {len(design.order) + len(new_lines)} ;\n")
    for name in design.order:
        lines.extend(edits.get(name, design.entry(name)))
    lines.extend(new_lines)
    return lines + design.lines[design.nets_end:]


# a spare delay cell put in series with a register's data input, and a spare diode joined to a long net; each
# spare is the nearest unused one of its kind within the reach
def spares(design, vias, directions, reach_um):
    where, dbu, net_on, delays, diodes = spare_context(design, vias)
    reach = reach_um * dbu

    # register nearest an unused delay cell, on a net of two pins below via3
    pairs = []
    for inst, (master, _, _) in where.items():
        if not REGISTER.match(master) or SPARE.match(inst) or (inst, "D") not in net_on:
            continue
        net = net_on[(inst, "D")]
        head, wiring = split_entry(design.entry(net))
        pins = connections(head)
        if "+ USE SIGNAL" not in head or len(pins) != 2 or any(i == "PIN" for i, _ in pins):
            continue
        if wiring_layers(wiring, vias) & HELD:
            continue
        spare, gap = nearest(where, inst, delays)
        if gap <= reach:
            pairs.append((gap, inst, net, spare))
    if not pairs:
        raise DefError(f"no register data input within {reach_um:.0f} um of an unused delay cell")
    gap, register, data_net, (delay, delay_pins) = min(pairs)
    print(f"spares: {len(pairs)} register data inputs within {reach_um:.0f} um of an unused delay cell, "
          f"{register} D nearest, {gap / dbu:.1f} um from {delay}")
    delay_tie = delay_pins["A"]
    delayed_net = f"{delay}_out"
    if delayed_net in design.entries:
        raise DefError(f"net {delayed_net} exists already")

    # longest net below via3 with an unused diode near one of its sinks
    longest = [item for item in diode_nets(design, vias, where, directions, diodes, reach, {data_net, delay_tie},
                                           held=False) if item[0] >= 300 * dbu]
    if not longest:
        raise DefError(f"no net of 300 um below via3 with a sink within {reach_um:.0f} um of an unused diode")
    length, diode_net, (diode, diode_pins), gap = max(longest, key=lambda item: (item[0], item[1]))
    print(f"spares: {len(longest)} nets of 300 um or more below via3 with an unused diode near a sink, "
          f"{diode_net} longest ({length / dbu:.1f} um), {diode} {gap / dbu:.1f} um from its sink")

    drops, adds, diode_move = join_diode(design, diode_net, diode, diode_pins)
    drops.setdefault(data_net, []).append((register, "D"))
    drops.setdefault(delay_tie, []).append((delay, "A"))
    adds.setdefault(data_net, []).append((delay, "A"))
    changed, edits = edit_nets(design, drops, adds, [data_net, delay_tie, diode_net])
    lines = write_nets(design, edits, [f"    - {delayed_net} ( {delay} X ) ( {register} D ) + USE SIGNAL ;\n"])
    moves = [(register, "D", data_net, delayed_net), (delay, "A", delay_tie, data_net),
             (delay, "X", None, delayed_net), diode_move]
    return lines, moves, [data_net, delayed_net] + changed[1:]


# a spare diode joined to the net whose wiring reaches via3 or above and whose sink lies nearest an unused diode;
# a metal-only change may not route such a net again, so this is a case that the splice check must refuse
def held_diode(design, vias, directions, reach_um):
    where, dbu, _, _, diodes = spare_context(design, vias)
    found = diode_nets(design, vias, where, directions, diodes, reach_um * dbu, set(), held=True)
    if not found:
        raise DefError(f"no net on via3 or above with a sink within {reach_um:.0f} um of an unused diode")
    length, diode_net, (diode, diode_pins), gap = min(found, key=lambda item: (item[3], item[1]))
    print(f"held-diode: {len(found)} nets on via3 or above with an unused diode near a sink, {diode_net} nearest "
          f"({length / dbu:.1f} um), {diode} {gap / dbu:.1f} um from its sink")
    drops, adds, move = join_diode(design, diode_net, diode, diode_pins)
    changed, edits = edit_nets(design, drops, adds, [diode_net])
    return write_nets(design, edits), [move], changed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="start", required=True, help="routed DEF the case starts from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", help="cells' LEF, for the pin directions of the spares and held-diode kinds")
    parser.add_argument("--kind", choices=("strip", "rewire", "spares", "held-diode"), required=True)
    parser.add_argument("--count", type=int, help="nets to strip, or gate inputs to move")
    parser.add_argument("--reach", type=float, default=150, help="farthest spare, in um")
    parser.add_argument("--out", required=True, help="patched DEF to write")
    parser.add_argument("--nets", required=True, help="changed nets to write, one a line")
    args = parser.parse_args()

    uses_spares = args.kind in ("spares", "held-diode")
    if uses_spares == (args.count is not None) or uses_spares and not args.cell_lef:
        parser.error("give --count for strip and rewire, --cell-lef for spares and held-diode")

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
    elif uses_spares:
        make = spares if args.kind == "spares" else held_diode
        lines, moves, names = make(design, vias, pin_directions(args.cell_lef), args.reach)
        for inst, pin, old, new in moves:
            print(f"{args.kind}: {inst} {pin} from {old or 'nothing'} to {new}")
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
