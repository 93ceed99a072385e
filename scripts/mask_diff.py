#!/usr/bin/env python3
"""Compare two GDS files mask by mask, for the hand-off notes' list of changed masks."""
import argparse
import json
import multiprocessing
import sys
import time
from collections import Counter
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool

import klayout.db as db

LAYERS = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45, "M5": 50,
    "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95,
}
MASK_NAMES = {(number, 0): name for name, number in LAYERS.items()}

class CompareError(Exception):
    pass


# Both layouts stay at module level, so that forked workers share them without copying
SIDES = {}


def layer_name(key):
    return MASK_NAMES.get(key, f"{key[0]}/{key[1]}")


def read(path, top_name, partition_name):
    print(f"mask_diff: reading {path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CompareError(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        raise CompareError(f"{path} has no shapes in {top_name}")
    partition = None
    if partition_name:
        partition = layout.cell(partition_name)
        if partition is None or partition.cell_index() not in top.called_cells():
            raise CompareError(f"{path} has no cell {partition_name} under {top_name}")
        if partition.bbox().empty():
            raise CompareError(f"{path} has no shapes in {partition_name}")
    return {"path": path, "layout": layout, "top": top, "partition": partition}


def layers_with_shapes(layout):
    keys = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    return keys


def flat_region(side, scope, key):
    layout = side["layout"]
    region = db.Region()
    index = layout.find_layer(*key)
    if index is None:
        return region
    if scope == "partition":
        region = db.Region(side["partition"].begin_shapes_rec(index))
    else:
        shapes = side["top"].begin_shapes_rec(index)
        if scope == "own":
            shapes.unselect_cells([side["partition"].cell_index()])
        region = db.Region(shapes)
    region.merge()
    return region


def compare_layer(task):
    scope, key = task
    start = time.time()
    old = flat_region(SIDES["old"], scope, key)
    new = flat_region(SIDES["new"], scope, key)
    added = new - old
    removed = old - new
    changed = added + removed
    box = changed.bbox()
    return {
        "scope": scope, "layer": list(key), "old": old.area(), "new": new.area(),
        "added": added.area(), "removed": removed.area(),
        "where": None if box.empty() else [box.left, box.bottom, box.right, box.top],
        "seconds": time.time() - start,
    }


def own_cells(side):
    # Cells reached from the top without passing through the partition cell
    layout = side["layout"]
    skip = side["partition"].cell_index() if side["partition"] else None
    seen = {side["top"].cell_index()}
    stack = [side["top"].cell_index()]
    while stack:
        for child in layout.cell(stack.pop()).each_child_cell():
            if child != skip and child not in seen:
                seen.add(child)
                stack.append(child)
    return seen


def labels(side, keys):
    # Compare the own texts of every cell by name rather than flattened, which would give millions of cell
    # pin labels. Where the cells are placed is covered by the polygons.
    layout = side["layout"]
    indexes = [(key, layout.find_layer(*key)) for key in keys]
    own = own_cells(side)
    result = {}
    for cell in layout.each_cell():
        texts = Counter()
        for key, index in indexes:
            if index is None:
                continue
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                texts[(key, text.string, str(text.trans))] += 1
        if texts:
            scope = "whole"
            if side["partition"]:
                scope = "own" if cell.cell_index() in own else "partition"
            result[cell.name] = (scope, texts)
    return result


def placements(side):
    # Full transformations of every instance of the partition cell under the top, found upwards
    layout = side["layout"]
    top = side["top"].cell_index()
    memo = {}

    def upwards(index):
        if index == top:
            return [db.ICplxTrans()]
        if index not in memo:
            found = []
            for parent in layout.cell(index).each_parent_inst():
                outer = upwards(parent.parent_cell_index())
                for element in parent.child_inst().cell_inst.each_cplx_trans():
                    found += [trans * element for trans in outer]
            memo[index] = found
        return memo[index]

    return sorted(str(trans) for trans in upwards(side["partition"].cell_index()))


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--same", required=True, help="comma-separated masks that must not differ")
    parser.add_argument("--masks", default=",".join(LAYERS), help="comma-separated masks to compare")
    parser.add_argument("--base", action="store_true",
                        help="also compare every layer beside M1 to V9 (cell layers, pins, labels), which must not differ")
    parser.add_argument("--partition", help="cell of a hardened partition under the top: every shape outside it "
                        "must be the same, and its contents are compared on their own")
    parser.add_argument("--expect", help="summary of the partition's own comparison, which its contents here must match")
    parser.add_argument("--summary", help="JSON summary to write")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    return parser.parse_args()


def compare(args):

    same = [name for name in args.same.split(",") if name]
    masks = [name for name in args.masks.split(",") if name]
    unknown = [name for name in same + masks if name not in LAYERS]
    if unknown:
        raise CompareError(f"unknown masks {unknown}")
    if args.expect and not args.partition:
        raise CompareError("--expect needs --partition")

    # Read the partition's own comparison first, so that a missing one stops the run early
    expected = None
    if args.expect:
        try:
            with open(args.expect) as handle:
                expected = json.load(handle)["scopes"]["whole"]
        except (OSError, ValueError, KeyError) as error:
            raise CompareError(f"cannot read the partition's summary {args.expect}: {error}")

    # Read both layouts
    SIDES["old"] = read(args.old, args.top, args.partition)
    SIDES["new"] = read(args.new, args.top, args.partition)
    dbu = SIDES["old"]["layout"].dbu
    if abs(SIDES["new"]["layout"].dbu - dbu) > 1e-12:
        raise CompareError(f"database units differ, {dbu} and {SIDES['new']['layout'].dbu}")

    # List the layers to compare
    keys = [(LAYERS[name], 0) for name in masks]
    if args.base:
        found = layers_with_shapes(SIDES["old"]["layout"]) | layers_with_shapes(SIDES["new"]["layout"])
        keys += sorted(key for key in found if key not in MASK_NAMES)
    must_match = {(LAYERS[name], 0) for name in same}
    if args.base:
        must_match |= {key for key in keys if key not in MASK_NAMES}
    scopes = ["own", "partition"] if args.partition else ["whole"]
    print(f"mask_diff: {len(keys)} layers, {', '.join(layer_name(key) for key in keys)}", flush=True)

    # Compare every layer in every scope, base layers first since they hold the most shapes. A worker that
    # dies breaks the pool, which stops the comparison.
    tasks = [(scope, key) for scope in scopes for key in sorted(keys, key=lambda key: key in MASK_NAMES)]
    results = {}
    start = time.time()
    with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
        for future in as_completed([pool.submit(compare_layer, task) for task in tasks]):
            result = future.result()
            key = tuple(result["layer"])
            results[(result["scope"], key)] = result
            state = "changed" if result["added"] or result["removed"] else "same"
            print(f"mask_diff: {result['scope']} {layer_name(key)} {state} ({result['seconds']:.1f} s)", flush=True)
    print(f"mask_diff: compared in {time.time() - start:.1f} s on {args.threads} processes", flush=True)

    # Tabulate each scope
    area = dbu * dbu
    titles = {"whole": f"Every shape of {args.top}", "own": f"Own shapes of {args.top}, outside {args.partition}",
              "partition": f"Contents of {args.partition}"}
    lines = [f"Masks of {args.top}, {args.new} against {args.old}", "Written by scripts/mask_diff.py", "",
             "Areas are of merged shapes in um2." + (" Layers other than M1 to V9 are base layers." if args.base else "")]
    failed = []
    summary = {"top": args.top, "old": args.old, "new": args.new, "scopes": {}}
    for scope in scopes:
        lines += ["", titles[scope], "",
                  f"{'layer':<7} {'old area':>13} {'new area':>13} {'xor':>10} {'added':>10} {'removed':>10}  result"]
        changed_lines = []
        summary["scopes"][scope] = {}
        for key in keys:
            result = results[(scope, key)]
            name = layer_name(key) + ("" if key in MASK_NAMES else " (base)")
            changed = bool(result["added"] or result["removed"])
            outcome = "changed" if changed else "same"
            if changed and (scope == "own" or key in must_match):
                outcome = "FAIL, must be the same"
                failed.append(f"{layer_name(key)} ({scope})" if args.partition else layer_name(key))
            lines.append(f"{layer_name(key):<7} {result['old'] * area:13.3f} {result['new'] * area:13.3f} "
                         f"{(result['added'] + result['removed']) * area:10.3f} {result['added'] * area:10.3f} "
                         f"{result['removed'] * area:10.3f}  {outcome}")
            if changed:
                box = " ".join(f"{value * dbu:.3f}" for value in result["where"])
                changed_lines.append(f"  {name}: xor {(result['added'] + result['removed']) * area:.4f} um2, "
                                     f"added {result['added'] * area:.4f}, removed {result['removed'] * area:.4f}, "
                                     f"within {box} um")
                summary["scopes"][scope][layer_name(key)] = [result["added"], result["removed"]]
        lines += ["", f"Changed layers: {len(changed_lines)}"] + changed_lines

    # Compare the labels, which the merged polygons above leave out
    if args.base:
        old_labels = labels(SIDES["old"], keys)
        new_labels = labels(SIDES["new"], keys)
        label_lines = []
        for name in sorted(set(old_labels) | set(new_labels)):
            scope = (old_labels.get(name) or new_labels.get(name))[0]
            old_texts = old_labels.get(name, (scope, Counter()))[1]
            new_texts = new_labels.get(name, (scope, Counter()))[1]
            if old_texts == new_texts:
                continue
            added = new_texts - old_texts
            removed = old_texts - new_texts
            layers = sorted({text[0] for text in list(added) + list(removed)})
            fatal = scope == "own" or any(key in must_match for key in layers)
            label_lines.append(f"  {name}: {sum(added.values())} added, {sum(removed.values())} removed on "
                               f"{', '.join(layer_name(key) for key in layers)}{', FAIL' if fatal else ''}")
            if fatal:
                failed.append(f"labels of {name}")
        lines += ["", f"Labels (texts of each cell): {len(label_lines)} cells differ"] + label_lines

    # Check the partition's placements and that its contents changed as in its own comparison
    if args.partition:
        old_places = placements(SIDES["old"])
        new_places = placements(SIDES["new"])
        if old_places == new_places:
            lines += ["", f"Placements of {args.partition}: {len(new_places)}, the same"]
        else:
            lines += ["", f"Placements of {args.partition}: FAIL, {len(old_places)} old and {len(new_places)} new differ"]
            lines += [f"  old only {trans}" for trans in sorted(set(old_places) - set(new_places))]
            lines += [f"  new only {trans}" for trans in sorted(set(new_places) - set(old_places))]
            failed.append(f"placements of {args.partition}")
    if args.expect:
        found = summary["scopes"]["partition"]
        if found == expected:
            lines += [f"Changed layers of {args.partition} match {args.expect}: "
                      f"{', '.join(found) if found else 'none'}"]
        else:
            if set(found) == set(expected):
                lines += [f"Changed layers of {args.partition}: FAIL, {', '.join(found)} as in {args.expect}, "
                          f"but with other areas"]
            else:
                lines += [f"Changed layers of {args.partition}: FAIL, {', '.join(found) or 'none'} here but "
                          f"{', '.join(expected) or 'none'} in {args.expect}"]
            failed.append(f"contents of {args.partition} against {args.expect}")

    # Write the verdict
    if args.partition:
        rule = (f"every shape outside {args.partition}, and inside it "
                f"{', '.join(same + (['every base layer'] if args.base else []))}")
    else:
        rule = ", ".join(same + (["every base layer"] if args.base else []))
    unchecked = [name for name in same if name not in masks]
    if unchecked:
        failed += unchecked
        lines.append(f"not compared, so not shown the same: {', '.join(unchecked)}")
    verdict = (f"mask_diff: FAIL, not the same: {', '.join(failed)}" if failed
               else f"mask_diff: PASS, {rule} are the same")
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if args.summary:
        summary["pass"] = not failed
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=1)
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    args = arguments()
    try:
        return compare(args)
    except (CompareError, BrokenProcessPool, RuntimeError) as error:
        line = f"mask_diff: FAIL {error}"
        with open(args.report, "w") as handle:
            handle.write(f"Masks of {args.top}, {args.new} against {args.old}\nWritten by scripts/mask_diff.py\n\n{line}\n")
        print(line)
        return 1


if __name__ == "__main__":
    sys.exit(main())
