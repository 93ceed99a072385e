#!/usr/bin/env python3
"""Release 1.2 against release 2.0, level by level: power by sign-off's parts, cells and cell
area by kind, hold buffers by path class, and the recorded slack.

The 1.2 side is read from the tables of the section "Release 1.2 by part" of the recovery
record, which scripts/breakdown.py wrote for the 1.2 layouts (partition first, then top). The
2.0 side is read from breakdown.rst of each level, which the same script writes for a 2.0
build. Slack, power and cell area come from the record of sign-off figures. The script stops
on a missing table, row or figure, and on a table that it cannot parse.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

LEVELS = ["brubru_lane", "brubru_ll"]
LEVEL_TITLES = {"brubru_lane": "Partition (``brubru_lane``)", "brubru_ll": "Top (``brubru_ll``)"}
GROUPS = ["clock", "sequential", "combinational", "macro", "all instances"]
COMPONENTS = ["internal", "switching", "leakage"]
KINDS = ["registers", "synthesized logic", "setup repair", "design repair", "port buffers", "hold buffers",
         "clock tree buffers", "clock gates", "tie cells", "spare cells", "placed cells (sign-off)"]
HOLD_CLASSES = ["scan links QN to SI", "ports", "clock-domain crossings", "SRAM inputs", "other",
                "all hold buffers"]
FIGURES = [("power_mw", "power_mw (mW)", 1.0, 3), ("cell_area_um2", "cell_area_um2", 1.0, 1),
           ("setup_slack_ns", "setup slack (ps)", 1000.0, 1), ("hold_slack_ns", "hold slack (ps)", 1000.0, 1)]


def fail(message):
    sys.exit(f"compare_breakdown: {message}")


def simple_tables(lines):
    """Every RST simple table in the lines, as (header, rows), in order."""
    tables = []
    index = 0
    rule = re.compile(r"^=+( +=+)*$")
    while index < len(lines):
        if not rule.match(lines[index]):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        if index + 2 >= len(lines) or lines[index + 2] != lines[index]:
            fail(f"a table rule at line {index + 1} has no header rule below it")
        cut = lambda line: [line[start:(spans[number + 1][0] if number + 1 < len(spans) else None)].strip()
                            for number, (start, _) in enumerate(spans)]
        header = cut(lines[index + 1])
        rows = []
        index += 3
        while index < len(lines) and lines[index] != lines[index - len(rows) - 3]:
            if not lines[index].strip():
                fail(f"a blank line inside a table at line {index + 1}")
            rows.append(cut(lines[index]))
            index += 1
        if index >= len(lines):
            fail("a table has no closing rule")
        tables.append((header, rows))
        index += 1
    return tables


def pick(tables, test, count, where):
    found = [table for table in tables if test(table[0])]
    if len(found) != count:
        fail(f"{where}: {len(found)} tables of that kind, expected {count}")
    return found


def is_groups(header):
    return header[0] == "group" and all(column in header for column in COMPONENTS + ["total"])


def is_kinds(header):
    return header[0] == "kind" and header[1:4] == ["cells", "area um2", "area %"]


def is_hold(header):
    return header[0] == "class" and header[1] == "paths" and "buffers" in header


def number(text, where):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_level(tables_groups, tables_kinds, tables_hold, where):
    level = {"power": {}, "kinds": {}, "hold": {}}
    header, rows = tables_groups
    for row in rows:
        level["power"][row[0]] = {column: number(row[header.index(column)], where)
                                  for column in COMPONENTS + ["total"]}
    header, rows = tables_kinds
    for row in rows:
        level["kinds"][row[0]] = (int(number(row[1], where)), number(row[2], where))
    header, rows = tables_hold
    for row in rows:
        if row[1] in ("all", ""):
            level["hold"][row[0]] = (int(number(row[header.index("buffers")], where)),
                                     number(row[header.index("area um2")], where))
    return level


def read_old(record):
    lines = record.read_text().splitlines()
    try:
        start = lines.index("Release 1.2 by part")
        end = lines.index("Changes for 2.0")
    except ValueError:
        fail(f"{record}: the sections 'Release 1.2 by part' and 'Changes for 2.0' are not both there")
    tables = simple_tables(lines[start:end])
    groups = pick(tables, is_groups, 2, f"{record}, 1.2 power groups")
    kinds = pick(tables, is_kinds, 2, f"{record}, 1.2 cells by kind")
    hold = pick(tables, is_hold, 2, f"{record}, 1.2 hold classes")
    return {level: read_level(groups[number], kinds[number], hold[number], f"{record} ({level})")
            for number, level in enumerate(LEVELS)}


def read_new(folder):
    levels = {}
    for level in LEVELS:
        path = folder / level / "breakdown.rst"
        if not path.is_file():
            fail(f"{path} is missing; run make breakdown on the 2.0 build first")
        tables = simple_tables(path.read_text().splitlines())
        levels[level] = read_level(pick(tables, is_groups, 1, str(path))[0], pick(tables, is_kinds, 1, str(path))[0],
                                   pick(tables, is_hold, 1, str(path))[0], str(path))
    return levels


def read_figures(path, names):
    figures = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            figures[(row["name"], row["figure"])] = float(row["value"])
    out = {}
    for level, name in names.items():
        for figure, _, _, _ in FIGURES:
            if (name, figure) not in figures:
                fail(f"{path}: no {figure} of {name}")
            out[(level, figure)] = figures[(name, figure)]
    return out


def change(old, new):
    if old == 0:
        return "-" if new == 0 else "new"
    return f"{100.0 * (new - old) / old:+.1f}"


def table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return out + [rule, ""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--record", type=Path, required=True, help="the recovery record with the 1.2 tables")
    parser.add_argument("--new", type=Path, required=True, help="make breakdown's folder of the 2.0 build")
    parser.add_argument("--figures", type=Path, required=True, help="the record of sign-off figures")
    parser.add_argument("--old-names", nargs=2, required=True, help="1.2's names in the record, partition and top")
    parser.add_argument("--new-names", nargs=2, required=True, help="2.0's names in the record, partition and top")
    parser.add_argument("--old-runs", nargs=2, required=True, help="1.2's run names, partition and top")
    parser.add_argument("--new-runs", nargs=2, required=True, help="2.0's run names, partition and top")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    old, new = read_old(args.record), read_new(args.new)
    old_figures = read_figures(args.figures, dict(zip(LEVELS, args.old_names)))
    new_figures = read_figures(args.figures, dict(zip(LEVELS, args.new_names)))

    lines = [".. Written by scripts/compare_breakdown.py", ""]
    for number, level in enumerate(LEVELS):
        title = f"{LEVEL_TITLES[level]}, 1.2 ({args.old_runs[number]}) against 2.0 ({args.new_runs[number]})"
        lines += [title, "~" * len(title), ""]
        rows = []
        for figure, label, scale, digits in FIGURES:
            before, after = old_figures[(level, figure)] * scale, new_figures[(level, figure)] * scale
            rows.append([label, f"{before:,.{digits}f}", f"{after:,.{digits}f}",
                         change(before, after) if figure in ("power_mw", "cell_area_um2") else f"{after - before:+.1f} ps"])
        lines += table(["sign-off figure", "1.2", "2.0", "change %"], rows)
        rows = []
        for group in GROUPS:
            for side, name in ((old, "1.2"), (new, "2.0")):
                if group not in side[level]["power"]:
                    fail(f"no power group '{group}' of {level} in {name}")
            before, after = old[level]["power"][group], new[level]["power"][group]
            rows.append([group] + [f"{before[column]:.4f} / {after[column]:.4f}" for column in COMPONENTS + ["total"]]
                        + [change(before["total"], after["total"])])
        lines += table(["power group (mW, 1.2 / 2.0)"] + COMPONENTS + ["total", "change %"], rows)
        rows = []
        for kind in KINDS:
            present = [kind in side[level]["kinds"] for side in (old, new)]
            if not any(present):
                continue
            before = old[level]["kinds"].get(kind, (0, 0.0))
            after = new[level]["kinds"].get(kind, (0, 0.0))
            rows.append([kind, f"{before[0]:,}", f"{after[0]:,}", f"{before[1]:,.2f}", f"{after[1]:,.2f}",
                         change(before[1], after[1])])
        lines += table(["cells by kind", "1.2 cells", "2.0 cells", "1.2 um2", "2.0 um2", "area change %"], rows)
        rows = []
        for kind in HOLD_CLASSES:
            for side, name in ((old, "1.2"), (new, "2.0")):
                if kind not in side[level]["hold"]:
                    fail(f"no hold class '{kind}' of {level} in {name}")
            before, after = old[level]["hold"][kind], new[level]["hold"][kind]
            rows.append([kind, f"{before[0]:,}", f"{after[0]:,}", f"{before[1]:,.2f}", f"{after[1]:,.2f}"])
        lines += table(["hold buffers by class", "1.2", "2.0", "1.2 um2", "2.0 um2"], rows)
    args.out.write_text("\n".join(lines).rstrip() + "\n")
    print(f"compare_breakdown: wrote {args.out}")


if __name__ == "__main__":
    main()
