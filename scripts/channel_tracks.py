#!/usr/bin/env python3
"""Tracks used in each macro face channel of a routed layout, per layer, against a channel width."""

import argparse
import os
import sys

from check_floorplan import Layout, read_settings, read_sizes

PITCH = {"li1": 0.46, "met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = ("met1", "met3")
VERTICAL = ("li1", "met2", "met4")
STEP = 5.0


def crossing_tracks(segments, dbu, layers, cut, span, across):
    """Distinct wires of each layer that cross a cut line inside a span; across is 'x' for a vertical line."""
    used = {layer: set() for layer in layers}
    for layer, x0, y0, x1, y1 in segments:
        if layer not in used:
            continue
        if across == "x" and x0 < cut < x1 and span[0] <= y0 <= span[1] and y0 == y1:
            used[layer].add(y0)
        elif across == "y" and y0 < cut < y1 and span[0] <= x0 <= span[1] and x0 == x1:
            used[layer].add(x0)
    return {layer: len(found) for layer, found in used.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--width", type=float, help="channel width to hold the demand against (um); the settings' by default")
    parser.add_argument("--adjustment", action="store_true", help="take off the global router's layer adjustments")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef")
    sizes = read_sizes([os.path.join(kit, m + ".lef") for m in settings["macro_masters"]])
    layout = Layout(args.def_path)
    if not layout.signal:
        sys.exit(f"{args.def_path}: no routed wires")
    dbu = layout.dbu
    width = args.width if args.width else float(settings["face_channel"])
    adjustments = dict(zip(settings["layer_adjustments"][::2], (float(v) for v in settings["layer_adjustments"][1::2])))
    core_top = max(r[1] for r in layout.rows) + round(2.72 * dbu)
    core_bottom = min(r[1] for r in layout.rows)
    keepout = [b for kind, b in layout.blockages if kind == "placement" and b[2] == layout.die[2] and b[3] == layout.die[3]]
    if len(keepout) != 1:
        sys.exit("no single keep-out at the north-east corner")

    def capacity(layer, length):
        tracks = int(length / PITCH[layer])
        if args.adjustment:
            tracks = int(tracks * (1 - adjustments.get(layer, 0.0)))
        return tracks

    print(f"{'channel':34} {'measured':>9} {'cut':>6}  " + "  ".join(f"{l:>12}" for l in HORIZONTAL)
          + "  " + "  ".join(f"{l:>12}" for l in VERTICAL))
    worst = {}
    for side in ("west", "east"):
        boxes = []
        for name in settings[side + "_column"]:
            found = [c for c, v in layout.components.items()
                     if v[0] in settings["macro_masters"] and c.startswith(name + ".")]
            if len(found) != 1:
                sys.exit(f"macro {name}: {len(found)} instances")
            master, status, x, y, orient = layout.components[found[0]]
            w, h = sizes[master]
            boxes.append((name, x, y, x + round(w * dbu), y + round(h * dbu)))
        edges = [("core bottom", None, core_bottom)] + [(b[0], b[2], b[4]) for b in boxes]
        tops = [(b[0], b[2]) for b in boxes] + [("core top", None) if side == "west" else ("keep-out", keepout[0][1])]
        for (below, _, floor), (above, ceiling) in zip(edges, tops):
            if ceiling is None:
                ceiling = core_top
            x0 = min(b[1] for b in boxes)
            x1 = max(b[3] for b in boxes)
            face = x1 if side == "west" else x0
            span = (floor, ceiling)
            height = (ceiling - floor) / dbu
            label = f"{side} {below} to {above}"

            # horizontal wires across vertical cuts inside the channel, and at its mouth
            inside = {layer: 0 for layer in HORIZONTAL}
            cut = x0 + round(STEP * dbu)
            while cut < x1:
                counts = crossing_tracks(layout.signal, dbu, HORIZONTAL, cut, span, "x")
                for layer in HORIZONTAL:
                    inside[layer] = max(inside[layer], counts[layer])
                cut += round(STEP * dbu)
            mouth = crossing_tracks(layout.signal, dbu, HORIZONTAL, face + (1 if side == "west" else -1), span, "x")

            # vertical wires across the channel's middle, over the macros' width
            middle = crossing_tracks(layout.signal, dbu, VERTICAL, (floor + ceiling) // 2, (x0, x1), "y")
            length = (x1 - x0) / dbu
            for cut_name, counts, layers in (("inside", inside, HORIZONTAL), ("mouth", mouth, HORIZONTAL)):
                cells = []
                for layer in HORIZONTAL:
                    used = counts[layer]
                    cells.append(f"{used:4d}/{capacity(layer, width):4d}")
                    key = (layer, "horizontal")
                    margin = capacity(layer, width) - used
                    if key not in worst or margin < worst[key][0]:
                        worst[key] = (margin, label, used)
                print(f"{label:34} {height:8.1f}u {cut_name:>6}  " + "  ".join(f"{c:>12}" for c in cells))
            cells = [f"{middle[layer]:4d}/{capacity(layer, length):4d}" for layer in VERTICAL]
            print(f"{label:34} {height:8.1f}u {'across':>6}  " + " " * 28 + "  ".join(f"{c:>12}" for c in cells))
    print()
    for (layer, direction), (margin, label, used) in sorted(worst.items()):
        print(f"least margin on {layer} ({direction} tracks) at {width:.1f} um: {margin} tracks "
              f"({used} used, {label})")


if __name__ == "__main__":
    main()
