#!/usr/bin/env python3
# Flat timing across the hierarchy

import argparse
import re
import sys
from pathlib import Path

from checks_common import (CASES, ROOT, CheckError, Report, core_period_ps, level_views, main_guard, need_env,
                           read_table, run_router, say)

NAME = "flat_timing"
COLUMNS = ["mode", "corner", "check", "endpoints", "wns", "tns", "failing", "start", "end"]
NUMBERS = ["endpoints", "wns", "tns", "failing"]
MODES = ["func", "shift"]
CORNERS = ["slow", "fast"]


def judge(rows, source, report, modes=MODES):
    report.add("Flat timing of brubru_ll with every partition copy, by mode and corner (ps)")
    report.add(source)
    report.add()
    seen = {(row["mode"], row["corner"], row["check"]) for row in rows}
    for mode in modes:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                if (mode, corner, check) not in seen:
                    report.miss(f"{mode} {corner} {check}: not timed")
    table = []
    for row in rows:
        table.append([row["mode"], row["corner"], row["check"], int(row["endpoints"]), f"{row['wns']:.1f}",
                      f"{row['tns']:.1f}", int(row["failing"])])
        if row["endpoints"] == 0:
            report.miss(f"{row['mode']} {row['corner']} {row['check']}: no timed endpoint")
        elif row["wns"] < 0:
            report.miss(f"{row['mode']} {row['corner']} {row['check']}: WNS {row['wns']:.1f} ps, TNS {row['tns']:.1f} ps "
                        f"over {int(row['failing'])} endpoints, worst from {row['start']} to {row['end']}")
    report.table(["mode", "corner", "check", "endpoints", "WNS", "TNS", "failing"], table)
    report.excerpt = [source] + ["  " + "  ".join(str(cell) for cell in row) for row in table]
    return report.finish(f"setup and hold in {' and '.join(modes)} mode{'s' if len(modes) > 1 else ''} at the slow and fast corners")


def measure(args, out_dir):
    build = Path(args.build)
    views = {level: level_views(build, out_dir, level, CORNERS) for level in ("brubru_ll", "brubru_lane")}
    tree = views["brubru_ll"]["tree"] and views["brubru_lane"]["tree"]
    period = core_period_ps()
    source = (f"Top: {views['brubru_ll']['source']}. Partition: {views['brubru_lane']['source']}. "
              f"Clocks {'propagated' if tree else 'ideal, since a level has no clock tree yet'}, core_clk at {period} ps.")
    say(NAME, source)
    rows = []
    for mode in args.modes:
        for corner in CORNERS:
            tsv = out_dir / NAME / f"{mode}_{corner}.tsv"
            tsv.parent.mkdir(parents=True, exist_ok=True)
            tsv.unlink(missing_ok=True)
            say(NAME, f"timing {mode} mode at the {corner} corner")
            env = {"MODE": mode, "CORNER": corner, "TREE": "1" if tree else "0", "OUT": str(tsv), "CORE_PERIOD": str(period),
                   "PATHS": str(out_dir / NAME / f"{mode}_{corner}_paths.rpt"),
                   "PNR_LIBS": need_env(f"LIBS_{corner}"), "RAM_LIBS": need_env("RAM_LIBS"), "FLAT_LEFS": need_env("FLAT_LEFS"),
                   "TOP_NETLIST": str(views["brubru_ll"]["netlist"]), "LANE_NETLIST": str(views["brubru_lane"]["netlist"]),
                   "TOP_SPEF": str(views["brubru_ll"]["parasitics"][corner]),
                   "LANE_SPEF": str(views["brubru_lane"]["parasitics"][corner]),
                   "TOP_SDC": str(ROOT / "constraints" / f"brubru_ll.{mode}.sdc"),
                   "LANE_SDC": str(ROOT / "constraints" / f"brubru_lane.{mode}.sdc"),
                   "THREADS": str(args.threads)}
            run_router(NAME, ROOT / "scripts" / "flat_timing.tcl", env, out_dir / NAME / f"{mode}_{corner}.log", args.threads, ("flat",))
            rows += read_table(tsv, COLUMNS, NUMBERS)
    return judge(rows, source, Report(NAME, out_dir / f"{NAME}.rpt"), args.modes)


# Each case is a table whose line '# expect: TEXT' names a miss that its report must show
def self_test(out_dir):
    Report.quiet = True
    cases = sorted(CASES.glob("flat_*.tsv"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        expected = re.search(r"^# expect: (.+)$", case.read_text(), flags=re.M)
        report = Report(NAME, out_dir / "self_test" / f"{case.stem}.rpt")
        try:
            status = judge(read_table(case, COLUMNS, NUMBERS), f"Case {case.name}", report)
            text = report.path.read_text()
        except CheckError as error:
            status, text = 1, f"cannot run: {error}"
        right = status == 1 and expected is not None and expected[1] in text
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Time the top and its partitions flat, in both modes at both corners.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--modes", nargs="+", choices=MODES, default=MODES)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if args.self_test:
        return main_guard(NAME, None, lambda: self_test(out_dir))
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
