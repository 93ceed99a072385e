#!/usr/bin/env python3
# One layout of each cell in a merged GDS

import argparse
import re
import struct
import sys
import textwrap
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

from checks_common import CheckError, Report, fail, main_guard, need_file, say

NAME = "gds_cells"

# Record types of the GDSII stream
HEADER, LIBNAME, UNITS, ENDLIB, BGNSTR, STRNAME, ENDSTR, SNAME = 0x00, 0x02, 0x03, 0x04, 0x05, 0x06, 0x07, 0x12

# KLayout names a cell that it renames on a clash NAME$1, NAME$2 and so on
RENAMED = re.compile(r"^(.+)\$\d+$")


def tell(text):
    """Progress of a check, which a self-test keeps to one line a case."""
    if not Report.quiet:
        say(NAME, text)


def gds_real(data):
    """An eight-byte GDSII floating-point number."""
    sign = -1 if data[0] & 0x80 else 1
    exponent = (data[0] & 0x7F) - 64
    mantissa = int.from_bytes(data[1:8], "big")
    return sign * mantissa / (1 << 56) * 16.0 ** exponent


def read_stream(path):
    """Structures of a GDSII file from its records: each one's name and byte span, the names that each
    references, the library name and the database unit in um."""
    data = need_file(path).read_bytes()
    if len(data) < 4:
        raise CheckError(f"{path} holds {len(data)} bytes, not a GDSII stream")
    structures, references = [], Counter()
    library, dbu_um, current, records, position = None, None, None, 0, 0
    while True:
        if position + 4 > len(data):
            raise CheckError(f"{path} ends at byte {position} without an ENDLIB record")
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise CheckError(f"{path} has a record of {length} bytes at byte {position}, so the stream is damaged")
        if records == 0 and record != HEADER:
            raise CheckError(f"{path} does not begin with a GDSII HEADER record")
        body = data[position + 4:position + length]
        records += 1
        if record == LIBNAME:
            library = body.rstrip(b"\0").decode("ascii", "replace")
        elif record == UNITS:
            dbu_um = gds_real(body[8:16]) * 1e6
        elif record == BGNSTR:
            if current is not None:
                raise CheckError(f"{path} opens a structure at byte {position} inside {current['name']}")
            current = {"name": None, "start": position, "references": Counter()}
        elif record == STRNAME:
            if current is None or current["name"] is not None:
                raise CheckError(f"{path} has a stray STRNAME record at byte {position}")
            current["name"] = body.rstrip(b"\0").decode("ascii", "replace")
        elif record == SNAME:
            if current is None:
                raise CheckError(f"{path} has a reference outside any structure at byte {position}")
            current["references"][body.rstrip(b"\0").decode("ascii", "replace")] += 1
        elif record == ENDSTR:
            if current is None or current["name"] is None:
                raise CheckError(f"{path} closes a structure that has no name at byte {position}")
            current["end"] = position + length
            structures.append(current)
            references.update(current["references"].keys())
            current = None
        elif record == ENDLIB:
            break
        position += length
    if current is not None:
        raise CheckError(f"{path} ends inside the structure {current['name']}")
    if not structures:
        raise CheckError(f"{path} holds no structure")
    if dbu_um is None:
        raise CheckError(f"{path} has no UNITS record")
    return {"bytes": len(data), "records": records, "library": library, "dbu_um": dbu_um,
            "structures": structures, "referenced": references, "end_library": position}


def drawing(cell):
    """Every shape of a cell with its layer, and every instance with its child, counted."""
    layout = cell.layout()
    items = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        for shape in cell.shapes(index).each():
            items[(info.layer, info.datatype, shape.to_s())] += 1
    for instance in cell.each_inst():
        array = instance.cell_inst
        items[(layout.cell(array.cell_index).name, str(array.cplx_trans), str(array.a), str(array.b), array.na,
               array.nb, str(instance.properties()))] += 1
    return items


def read_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path} cannot be read: {error}")
    return layout


def read_kit(paths):
    """Each kit cell's file and cell, by name, with the layout that holds the cell alive."""
    cells = {}
    for path in paths:
        layout = read_layout(need_file(path))
        named = 0
        for cell in layout.each_cell():
            if cell.is_ghost_cell():
                continue
            if cell.name in cells:
                raise CheckError(f"the kit cell {cell.name} is in {cells[cell.name][0]} and in {path}")
            cells[cell.name] = (path, cell, layout)
            named += 1
        tell(f"read the kit's {path}: {named} cells")
        if not named:
            raise CheckError(f"{path} holds no cell")
    return cells


def wrapped(names):
    return textwrap.wrap(" ".join(names), 110, initial_indent="  ", subsequent_indent="  ") or ["  none"]


def judge_file(path, kit, empty, report):
    """Check one GDS file, adding its section to the report and its misses."""
    started = time.time()
    stream = read_stream(path)
    definitions = Counter(structure["name"] for structure in stream["structures"])
    names = sorted(definitions)
    tell(f"read {path}: {stream['bytes']} bytes, {stream['records']} records, library {stream['library']}, "
         f"database unit {stream['dbu_um']:g} um, {len(stream['structures'])} structures with {len(names)} names")

    # Sort the names into kit cells, cells without layout, and the rest
    undefined = sorted(set(stream["referenced"]) - set(definitions))
    tops = [name for name in names if name not in stream["referenced"]]
    kit_names = [name for name in names if name in kit]
    own_names = [name for name in names if name not in kit]
    by_vt = Counter(re.sub(r"^.*_", "", name) for name in kit_names)
    tell(f"{len(kit_names)} kit cells ({', '.join(f'{vt} {count}' for vt, count in sorted(by_vt.items()))}), "
         f"{len(own_names)} other cells, top {' '.join(tops) or 'none'}, "
         f"referenced without layout: {' '.join(undefined) or 'none'}")
    for line in wrapped(own_names):
        tell(f"other cells:{line[1:]}")

    report.add(f"{path}: {stream['bytes']} bytes, library {stream['library']}, database unit {stream['dbu_um']:g} um")
    report.add(f"{len(stream['structures'])} structures, {len(names)} names, {len(kit_names)} of them kit cells")
    report.add()

    # Stop on a second definition, a renamed copy, a reference without layout and a second top
    problems = {}
    for name in names:
        if definitions[name] > 1:
            problems[name] = f"defined {definitions[name]} times"
            report.miss(f"{path}: {name} is defined {definitions[name]} times")
        renamed = RENAMED.match(name)
        if renamed:
            problems[name] = f"renamed copy of {renamed[1]}"
            report.miss(f"{path}: {name} is a renamed copy of {renamed[1]}")
        elif name not in kit and any(name.startswith(cell) for cell in kit):
            base = max((cell for cell in kit if name.startswith(cell)), key=len)
            problems[name] = f"renamed copy of {base}"
            report.miss(f"{path}: {name} is a renamed copy of the kit cell {base}")
    for name in undefined:
        if not empty.match(name):
            report.miss(f"{path}: {name} is referenced but has no layout")
    if len(tops) != 1:
        report.miss(f"{path}: {len(tops)} top cells, not one: {' '.join(tops)}")

    # Compare each kit cell with the kit's layout, and look for any other cell drawn twice over itself. A
    # reader that meets a name twice merges the two, so the stream alone does not show such a cell.
    try:
        layout = read_layout(path)
    except CheckError as error:
        if not report.misses:
            raise
        report.miss(f"{error}", quiet=True)
        tell(f"{path}: the layout reader refuses the file, so its cells are not compared")
        return len(names), len(names)
    if abs(layout.dbu - stream["dbu_um"]) > 1e-9:
        raise CheckError(f"{path} reads with a database unit of {layout.dbu} um, but its UNITS record gives {stream['dbu_um']}")
    rows = []
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path} defines {name}, which the reader does not return")
        found = drawing(cell)
        verdict = "once"
        if name in kit:
            kit_path, kit_cell, _ = kit[name]
            expected = drawing(kit_cell)
            if found != expected:
                times = {found[item] / count for item, count in expected.items()}
                if set(found) == set(expected) and len(times) == 1 and min(times) >= 2:
                    verdict = f"{min(times):g} times"
                    report.miss(f"{path}: the kit cell {name} holds its layout {min(times):g} times", quiet=True)
                else:
                    verdict = "differs"
                    report.miss(f"{path}: the kit cell {name} differs from {kit_path} ({sum(found.values())} "
                                f"shapes, the kit's {sum(expected.values())})", quiet=True)
        elif found and min(found.values()) >= 2:
            verdict = f"{min(found.values())} times"
            report.miss(f"{path}: {name} holds every shape and instance at least {min(found.values())} times, "
                        f"as a cell defined twice does", quiet=True)
        verdict = problems.get(name, verdict)
        rows.append([name, "kit" if name in kit else "own", definitions[name], sum(found.values()), verdict])
    for name in undefined:
        rows.append([name, "no layout", 0, 0, "allowed" if empty.match(name) else "missing"])
    report.table(["cell", "kind", "definitions", "shapes and instances", "layout"], rows)
    report.add()

    failed = [row for row in rows[:len(names)] if row[4] != "once"]
    tell(f"{path}: {len(names)} cells defined, {len(names) - len(failed)} with one layout, {len(failed)} without, "
         f"in {time.time() - started:.0f} s")
    for row in failed[:10]:
        tell(f"  {row[0]}: {row[4]}")
    return len(names), len(failed)


def judge(paths, kit_paths, empty_pattern, report):
    empty = re.compile(f"^({empty_pattern})$" if empty_pattern else "^$")
    kit = read_kit(kit_paths)
    report.add("Cells of each merged GDS, each defined once, under its own name, and each kit cell equal to the kit's")
    report.add(f"Kit: {' '.join(str(path) for path in kit_paths)}")
    report.add(f"Cells that may be referenced without layout: {empty_pattern or 'none'}")
    report.add()
    totals = []
    for path in paths:
        cells, failed = judge_file(Path(path), kit, empty, report)
        totals.append(f"{Path(path).parent.name}/{Path(path).name} {cells - failed} of {cells}")
        report.excerpt.append(f"  {path}: {cells} cells, {failed} without exactly one layout")
    return report.finish(f"every cell has exactly one layout ({', '.join(totals)})")


# Self-test cases, each a GDS that the check must fail with the given text, and one that it must pass
def self_test_cases(out_dir, kit_paths):
    kit = db.Layout()
    kit.read(str(need_file(kit_paths[0])))
    leaves = [cell for cell in kit.each_cell() if not cell.is_ghost_cell() and not cell.bbox().empty()][:2]
    if len(leaves) < 2:
        raise CheckError(f"{kit_paths[0]} has fewer than two cells to build cases from")
    first, second = leaves[0].name, leaves[1].name
    out_dir.mkdir(parents=True, exist_ok=True)

    def build(name, copies=1, renamed=False, extra_top=False, ghost=None, own_copies=0):
        layout = db.Layout()
        layout.dbu = kit.dbu
        top = layout.create_cell("case_top")
        for index, source in enumerate((first, second)):
            target = layout.create_cell(source)
            for _ in range(copies if index == 0 else 1):
                target.copy_shapes(kit.cell(source))
            top.insert(db.CellInstArray(target.cell_index(), db.Trans(db.Vector(index * 2000, 0))))
        if own_copies:
            via = layout.create_cell("VIA_case")
            for _ in range(own_copies):
                via.copy_shapes(kit.cell(second))
            top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(8000, 0))))
        if renamed:
            copy = layout.create_cell(f"{first}$1")
            copy.copy_shapes(kit.cell(first))
            top.insert(db.CellInstArray(copy.cell_index(), db.Trans(db.Vector(4000, 0))))
        if extra_top:
            layout.create_cell("stray_top").copy_shapes(kit.cell(second))
        if ghost:
            macro = layout.create_cell(ghost)
            macro.ghost_cell = True
            top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Vector(6000, 0))))
        path = out_dir / f"{name}.gds"
        layout.write(str(path))
        return path

    cases = [
        ("good", build("good", ghost="fakeregfile_64x64", own_copies=1), None),
        ("doubled", build("doubled", copies=2), f"the kit cell {first} holds its layout 2 times"),
        ("own_doubled", build("own_doubled", own_copies=2), "VIA_case holds every shape and instance at least 2 times"),
        ("renamed", build("renamed", renamed=True), f"{first}$1 is a renamed copy of {first}"),
        ("stray_top", build("stray_top", extra_top=True), "2 top cells, not one"),
        ("no_layout", build("no_layout", ghost="other_macro"), "other_macro is referenced but has no layout"),
    ]

    # Write the first kit cell's structure a second time into the good stream
    good = cases[0][1].read_bytes()
    stream = read_stream(cases[0][1])
    span = next(item for item in stream["structures"] if item["name"] == first)
    twice = out_dir / "defined_twice.gds"
    end = stream["end_library"]
    twice.write_bytes(good[:end] + good[span["start"]:span["end"]] + good[end:])
    cases.append(("defined_twice", twice, f"{first} is defined 2 times"))

    # Cut the good stream short, and name a file that is not there
    cut = out_dir / "cut_short.gds"
    cut.write_bytes(good[:len(good) * 2 // 3])
    cases.append(("cut_short", cut, "cannot run"))
    cases.append(("missing", out_dir / "missing.gds", "cannot run"))
    return cases


def self_test(out_dir, kit_paths):
    Report.quiet = True
    case_dir = out_dir / "self_test" / NAME
    try:
        cases = self_test_cases(case_dir, kit_paths)
    except CheckError as error:
        say(NAME, f"self-test: cannot build the cases: {error}")
        return 1
    wrong = 0
    for name, path, expected in cases:
        report = Report(NAME, case_dir / f"{name}.rpt")
        try:
            status = judge([path], kit_paths[:1], "fakeregfile_64x64", report)
            text = report.path.read_text()
        except CheckError as error:
            status, text = 1, f"cannot run: {error}"
        if expected is None:
            right = status == 0
            say(NAME, f"self-test: {name} {'passed as expected' if right else 'did NOT pass as expected'}")
        else:
            right = status == 1 and expected in text
            say(NAME, f"self-test: {name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def guarded(body, report_path):
    try:
        return main_guard(NAME, report_path, body)
    except RuntimeError as error:
        return fail(NAME, f"the layout reader stopped: {error}", report_path)


def main():
    parser = argparse.ArgumentParser(description="Check that a merged GDS holds exactly one layout of each cell.")
    parser.add_argument("--gds", nargs="+", default=[], help="merged GDS files to check")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell GDS files")
    parser.add_argument("--empty", default="", help="cells that may be referenced without layout (regular expression)")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if args.self_test:
        return guarded(lambda: self_test(out_dir, args.kit), None)
    if not args.gds:
        return fail(NAME, "no GDS named", out_dir / f"{NAME}.rpt")
    report_path = out_dir / f"{NAME}.rpt"
    return guarded(lambda: judge(args.gds, args.kit, args.empty, Report(NAME, report_path)), report_path)


if __name__ == "__main__":
    sys.exit(main())
