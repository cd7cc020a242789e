#!/usr/bin/env python3
import argparse
import re
import sys

FILL = re.compile(r"__(decap|fill)_\d+$")
TAP = re.compile(r"__tapvpwrvgnd_\d+$")
CLOCK_CELL = re.compile(r"__(clkbuf|clkinv|clkdlybuf4s\d+|s?dlclkp)_\d+$")
CLOCK_PORTS = ("clk", "s_axi_aclk")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    cells = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+)", text)
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                    cells[unescape(match.group(1))] = (match.group(2), location)
            else:
                match = re.match(r"- (\S+)", text)
                if match:
                    head = text.split("+")[0]
                    pins = {(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)}
                    nets[unescape(match.group(1))] = pins
    return cells, nets


def family(master):
    return re.sub(r"_\d+$", "", master)


def clock_nets(cells, nets):
    # the clock ports' nets, and every net that a clock cell on them drives, down to the sinks
    found = set()
    todo = [name for name in CLOCK_PORTS if name in nets]
    drivers = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if inst in cells and CLOCK_CELL.search(cells[inst][0]) and pin in ("X", "Y", "GCLK"):
                drivers[inst] = name
    while todo:
        name = todo.pop()
        if name in found:
            continue
        found.add(name)
        for inst, pin in nets[name]:
            if inst in drivers and pin not in ("X", "Y", "GCLK"):
                todo.append(drivers[inst])
    return found


def main():
    parser = argparse.ArgumentParser(description="cells added, removed, resized and moved by an ECO, and the clock tree's changes")
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--report", required=True)
    parser.add_argument("--limit", type=int, default=250, help="cells added or moved at most")
    arguments = parser.parse_args()

    start_cells, start_nets = read_def(arguments.start)
    final_cells, final_nets = read_def(arguments.final)

    def logic(cells):
        return {name for name, (master, _) in cells.items() if not FILL.search(master) and not TAP.search(master)}

    before, after = logic(start_cells), logic(final_cells)
    added = sorted(after - before)
    removed = sorted(before - after)
    kept = before & after
    resized = sorted(name for name in kept if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in kept if start_cells[name][1] != final_cells[name][1])
    fill_before = {name for name, (master, _) in start_cells.items() if FILL.search(master)}
    fill_after = {name for name, (master, _) in final_cells.items() if FILL.search(master)}

    # the clock tree: its cells, their places and masters, and the sinks of each of its nets
    tree_before = clock_nets(start_cells, start_nets)
    tree_after = clock_nets(final_cells, final_nets)
    tree_cells_before = {inst for net in tree_before for inst, _ in start_nets[net]
                         if inst in start_cells and CLOCK_CELL.search(start_cells[inst][0])}
    tree_cells_after = {inst for net in tree_after for inst, _ in final_nets[net]
                        if inst in final_cells and CLOCK_CELL.search(final_cells[inst][0])}
    tree_changed = sorted(inst for inst in tree_cells_before & tree_cells_after
                          if start_cells[inst] != final_cells[inst])
    sinks_added = []
    sinks_removed = []
    for net in sorted(tree_before | tree_after):
        old = start_nets.get(net, set())
        new = final_nets.get(net, set())
        sinks_added += [f"{net} {inst}/{pin}" for inst, pin in sorted(new - old)]
        sinks_removed += [f"{net} {inst}/{pin}" for inst, pin in sorted(old - new)]

    lines = [
        f"cells_added {len(added)}",
        f"cells_removed {len(removed)}",
        f"cells_resized {len(resized)}",
        f"cells_moved {len(moved)}",
        f"added_or_moved {len(added) + len(moved)} (limit {arguments.limit})",
        f"fill_removed {len(fill_before - fill_after)}",
        f"fill_added {len(fill_after - fill_before)}",
        f"clock_nets {len(tree_before)} before, {len(tree_after)} after",
        f"clock_cells_added {len(tree_cells_after - tree_cells_before)}",
        f"clock_cells_removed {len(tree_cells_before - tree_cells_after)}",
        f"clock_cells_changed {len(tree_changed)}",
        f"clock_sinks_added {len(sinks_added)}",
        f"clock_sinks_removed {len(sinks_removed)}",
    ]
    detail = ([f"added {name} {final_cells[name][0]}" for name in added]
              + [f"removed {name} {start_cells[name][0]}" for name in removed]
              + [f"resized {name} {start_cells[name][0]} {final_cells[name][0]}" for name in resized]
              + [f"moved {name}" for name in moved]
              + [f"clock_cell_changed {name}" for name in tree_changed]
              + [f"clock_sink_added {text}" for text in sinks_added]
              + [f"clock_sink_removed {text}" for text in sinks_removed])
    with open(arguments.report, "w") as file:
        file.write("\n".join(lines + detail) + "\n")
    print("\n".join(lines))
    return 0 if len(added) + len(moved) <= arguments.limit else 1


if __name__ == "__main__":
    sys.exit(main())
