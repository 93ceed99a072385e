#!/usr/bin/env python3
# SLVT share of each level

import argparse
import re
import sys
from pathlib import Path

from checks_common import CASES, CheckError, Report, latest_stage, main_guard, need_file, say

NAME = "slvt_share"
LEVELS = ["brubru_lane", "brubru_ll"]

# Limit of the specification, as a share of each level's cells
MAX_SLVT = 0.32

# Cells that carry no logic, and blocks that are counted at their own level
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
BLOCKS = {"brubru_lane", "fakeregfile_64x64"}


def count_cells(layout):
    """Cells of a DEF by threshold voltage, from its COMPONENTS section alone."""
    counts = {"R": 0, "L": 0, "SL": 0, "other": 0}
    physical = blocks = declared = 0
    inside = False
    statement = ""
    for number, line in enumerate(need_file(layout).read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if not inside:
            if words[:1] == ["COMPONENTS"]:
                inside = True
                declared = int(words[1])
            continue
        if words[:2] == ["END", "COMPONENTS"]:
            break
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        words, statement = statement.split(), ""
        if len(words) < 4 or words[0] != "-":
            raise CheckError(f"{layout}:{number} is not a component: {' '.join(words)!r}")
        master = words[2]
        if PHYSICAL.match(master):
            physical += 1
        elif master in BLOCKS:
            blocks += 1
        else:
            vt = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            counts[vt[1] if vt else "other"] += 1
    if not inside:
        raise CheckError(f"{layout} has no COMPONENTS section")
    if sum(counts.values()) + physical + blocks != declared:
        raise CheckError(f"{layout} declares {declared} components but lists {sum(counts.values()) + physical + blocks}")
    return counts, physical, blocks


def judge(layouts, report):
    rows = []
    for level, layout in layouts.items():
        counts, physical, blocks = count_cells(layout)
        cells = sum(counts.values())
        if cells == 0:
            raise CheckError(f"{layout} holds no logic cell")
        share = counts["SL"] / cells
        rows.append([level, Path(layout).name, cells, counts["R"], counts["L"], counts["SL"], counts["other"],
                     f"{100 * share:.1f}%", f"{100 * MAX_SLVT:.0f}%"])
        say(NAME, f"{level}: {counts['SL']} of {cells} cells SLVT ({100 * share:.1f}%), {physical} physical cells and {blocks} blocks left out")
        if share > MAX_SLVT:
            report.miss(f"{level}: SLVT {100 * share:.1f}% of {cells} cells (at most {100 * MAX_SLVT:.0f}%)")
    report.table(["level", "layout", "cells", "RVT", "LVT", "SLVT", "other", "SLVT share", "limit"], rows)
    report.excerpt = ["  " + "  ".join(str(cell) for cell in row) for row in rows]
    return report.finish(f"SLVT at most {100 * MAX_SLVT:.0f}% of the cells of each level")


def measure(args, out_dir):
    layouts = {}
    for level in args.levels:
        stage, database = latest_stage(Path(args.build), level)
        layouts[level] = need_file(database.with_suffix(".def"))
    report = Report(NAME, out_dir / f"{NAME}.rpt")
    report.add("SLVT share of the cells of each level, taps, fillers and blocks left out")
    report.add()
    return judge(layouts, report)


# Each case is a DEF whose first line names, after 'expect:', a text that its failure must show
def self_test(out_dir):
    Report.quiet = True
    cases = sorted(CASES.glob("slvt_*.def"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        expected = re.search(r"expect: (.+)$", case.read_text().splitlines()[0])
        report = Report(NAME, out_dir / "self_test" / f"{case.stem}.rpt")
        try:
            status = judge({case.stem: case}, report)
            text = report.path.read_text()
        except CheckError as error:
            status, text = 1, f"cannot run: {error}"
        right = status == 1 and expected is not None and expected[1] in text
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Hold each level's SLVT share of cells to the specification's limit.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if args.self_test:
        return main_guard(NAME, None, lambda: self_test(out_dir))
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
