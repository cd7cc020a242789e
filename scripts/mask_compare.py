#!/usr/bin/env python3
"""Compare two GDS files mask by mask: the held masks must be equal, and the others' changes are listed."""

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

MASKS = {
    "li1": (67, 20), "mcon": (67, 44), "met1": (68, 20), "via": (68, 44), "met2": (69, 20), "via2": (69, 44),
    "met3": (70, 20), "via3": (70, 44), "met4": (71, 20), "via4": (71, 44), "met5": (72, 20),
}


def region(path, mask):
    layout = db.Layout()
    layout.read(path)
    index = layout.find_layer(*MASKS[mask])
    if index is None:
        return db.Region(), layout.dbu
    shapes = db.Region(layout.top_cell().begin_shapes_rec(index))
    shapes.merge()
    return shapes, layout.dbu


def compare(job):
    before, after, mask = job
    start = time.time()
    old, dbu = region(before, mask)
    new, _ = region(after, mask)
    difference = old ^ new
    box = difference.bbox()
    where = "" if box.empty() else f" within ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
    return mask, difference.count(), difference.area() * dbu * dbu, old.count(), where, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--held", nargs="+", required=True, choices=sorted(MASKS))
    parser.add_argument("--masks", nargs="+", choices=sorted(MASKS), help="only these; all by default")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(compare, [(args.before, args.after, mask) for mask in args.masks or MASKS])
    failed = 0
    with open(args.report, "w") as report:
        for mask, count, area, shapes, where, seconds in results:
            held = mask in args.held
            verdict = "FAIL" if held and count else ("PASS" if held else "info")
            failed += verdict == "FAIL"
            state = "changed" if count else "unchanged"
            line = (f"{verdict}  {mask:5s} {'held' if held else 'free'}, {state}: {count} differing polygons, "
                    f"{area:.3f} um2{where} ({shapes} merged polygons before, {seconds:.0f} s)")
            print(line, file=report)
            print(line)
        changed = [mask for mask, count, *_ in results if count]
        print(f"masks changed: {' '.join(changed) or 'none'}", file=report)
        print(f"masks changed: {' '.join(changed) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
