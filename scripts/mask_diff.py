#!/usr/bin/env python3
"""Compare two GDS files of a top mask by mask, for the hand-off notes' list of changed masks."""
import argparse
import sys
import time

import klayout.db as db

LAYERS = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
    "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95,
}


def region(layout, cell, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    result = db.Region(cell.begin_shapes_rec(index))
    result.merge()
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--same", required=True, help="comma-separated masks that must not differ")
    parser.add_argument("--masks", default=",".join(LAYERS), help="comma-separated masks to compare")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    same = args.same.split(",")
    masks = args.masks.split(",")
    unknown = [name for name in same + masks if name not in LAYERS]
    if unknown:
        sys.exit(f"mask_diff: FAIL unknown masks {unknown}")

    # Read both layouts and find the top cell
    layouts = []
    for path in (args.old, args.new):
        print(f"mask_diff: reading {path}", flush=True)
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"mask_diff: FAIL {path}: {error}")
        cell = layout.cell(args.top)
        if cell is None:
            sys.exit(f"mask_diff: FAIL {path} has no cell {args.top}")
        layouts.append((layout, cell))

    # Compare each mask's merged shapes
    lines = [f"Masks of {args.top}, {args.new} against {args.old} (merged shapes, um2)", "",
             f"{'mask':<5} {'old area':>12} {'new area':>12} {'added':>10} {'removed':>10}  result"]
    failed = []
    for name in masks:
        number = LAYERS[name]
        start = time.time()
        old = region(layouts[0][0], layouts[0][1], number)
        new = region(layouts[1][0], layouts[1][1], number)
        scale = layouts[0][0].dbu ** 2
        added = (new - old).area() * scale
        removed = (old - new).area() * scale
        changed = added > 0 or removed > 0
        result = "changed" if changed else "same"
        if changed and name in same:
            result = "FAIL, must be the same"
            failed.append(name)
        lines.append(f"{name:<5} {old.area() * scale:12.3f} {new.area() * scale:12.3f} {added:10.3f} {removed:10.3f}  {result}")
        print(f"mask_diff: {name} {result} ({time.time() - start:.1f} s)", flush=True)

    unchecked = [name for name in same if name not in masks]
    if unchecked:
        failed += unchecked
        lines.append(f"not compared, so not shown the same: {', '.join(unchecked)}")
    verdict = (f"mask_diff: FAIL, {', '.join(failed)} differ" if failed
               else f"mask_diff: PASS, {', '.join(same)} are the same")
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
