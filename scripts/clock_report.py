#!/usr/bin/env python3
# Clock insertion and skew report

import argparse
import re
import sys
from pathlib import Path

from checks_common import (CASES, ROOT, CheckError, Report, core_period_ps, level_views, main_guard, need_env,
                           read_table, run_router, say)

NAME = "clocks"
COLUMNS = ["clock", "source", "group", "sinks", "late_min", "late_min_pin", "late_max", "late_max_pin", "early_min"]
NUMBERS = ["sinks", "late_min", "late_max", "early_min"]
CORNERS = ["slow", "fast"]
PARTITIONS = 4
LANE_CLOCKS = [f"{side}_clk{lane}" for side in ("rx", "tx") for lane in range(PARTITIONS)]

# Limits of the specification, in ps
CORE_INSERTION_PS = 595.0
CORE_SKEW_PS = 100.0
LANE_INSERTION_PS = 350.0
LANE_SKEW_PS = 80.0
LANE_CLOCK = re.compile(r"^(rx|tx)_clk(\d+)$")


def judge_clock(corner, clock, groups, source, pins, report):
    """One clock's row of the table, its insertion counted from its source pin, and what it misses."""
    sinks = int(sum(row["sinks"] for row in groups))
    latest = max(groups, key=lambda row: row["late_max"])
    start = source["late_max"] if source else 0.0
    insertion = latest["late_max"] - start
    origin = groups[0]["source"]
    if source is None:
        report.miss(f"{corner}: {clock} has no arrival at its source pin {origin}")
    lane = LANE_CLOCK.match(clock)
    at_pins = "-"
    if clock == "core_clk":
        partitions = [row for row in groups if row["group"] != "top"]
        skew = latest["late_max"] - min(row["late_min"] for row in groups)
        scope = f"top and {len(partitions)} partitions"
        limits = (CORE_INSERTION_PS, CORE_SKEW_PS)
        if len(partitions) != PARTITIONS or not any(row["group"] == "top" for row in groups):
            report.miss(f"{corner}: core_clk reaches sinks in {scope}, not in the top and all {PARTITIONS} partitions")
        if pins:
            at_pins = f"{min(row['late_max'] for row in pins) - start:.1f} to {max(row['late_max'] for row in pins) - start:.1f}"
    elif lane:
        limits = (LANE_INSERTION_PS, LANE_SKEW_PS)
        if origin != clock:
            report.miss(f"{corner}: {clock} is measured from {origin}, not from the top pin {clock}")
        inside = [row for row in groups if row["group"] != "top"]
        copy = f"u_lane{lane[2]}"
        if [row["group"] for row in inside] != [copy]:
            report.miss(f"{corner}: {clock} reaches {', '.join(row['group'] for row in inside) or 'no partition'}, not {copy} alone")
            if not inside:
                return None
        skew = inside[0]["late_max"] - inside[0]["late_min"]
        scope = f"within {inside[0]['group']}" + (", and the top" if len(inside) < len(groups) else "")
        pin = [row for row in pins if row["group"] == f"{inside[0]['group']}:pin"]
        if pin:
            at_pins = f"{pin[0]['late_max'] - start:.1f}"
        else:
            report.miss(f"{corner}: {clock} has no arrival at {inside[0]['group']}'s clock pin")
    else:
        skew = latest["late_max"] - min(row["late_min"] for row in groups)
        scope = ", ".join(row["group"] for row in groups)
        limits = None
    if limits and insertion > limits[0]:
        report.miss(f"{corner}: {clock} insertion {insertion:.1f} ps from {origin} to {latest['late_max_pin']} (at most {limits[0]:.0f})")
    if limits and skew > limits[1]:
        report.miss(f"{corner}: {clock} skew {skew:.1f} ps {scope} (at most {limits[1]:.0f})")
    return [corner, clock, origin, sinks, scope, at_pins, f"{insertion:.1f}", f"{limits[0]:.0f}" if limits else "-",
            f"{skew:.1f}", f"{limits[1]:.0f}" if limits else "-", latest["late_max_pin"]]


def judge(rows_by_corner, source, missing_trees, report):
    report.add("Clock insertion from each clock's top pin and skew across the hierarchy (ps)")
    report.add(source)
    report.add("Arrivals are the late ones at each corner, with the constraints' 5% derate, so insertion and skew carry it too.")
    report.add("The pins column is the arrival at the partitions' clock pins, the top's share of the insertion.")
    report.add()
    for level, stage in missing_trees:
        report.miss(f"{level} has no clock tree yet ({stage} stage), so these figures are not the tree's")
    table = []
    for corner in CORNERS:
        rows = rows_by_corner.get(corner, [])
        sinks = [row for row in rows if row["group"] != "source" and not row["group"].endswith(":pin")]
        if not sinks:
            report.miss(f"no clock sinks at the {corner} corner")
            continue
        clocks = sorted({row["clock"] for row in sinks})
        for clock in ["core_clk"] + LANE_CLOCKS:
            if clock not in clocks:
                report.miss(f"{corner}: {clock} reaches no sink")
        for clock in clocks:
            groups = [row for row in sinks if row["clock"] == clock]
            origin = [row for row in rows if row["clock"] == clock and row["group"] == "source"]
            pins = [row for row in rows if row["clock"] == clock and row["group"].endswith(":pin")]
            line = judge_clock(corner, clock, groups, origin[0] if origin else None, pins, report)
            if line:
                table.append(line)
    report.table(["corner", "clock", "from", "sinks", "measured over", "pins", "insertion", "limit", "skew", "limit",
                  "latest sink"], table)
    report.excerpt = [source] + ["  " + "  ".join(str(cell) for cell in row[:10]) for row in table]
    return report.finish("core_clk within 595 ps and 100 ps, each lane clock within 350 ps and 80 ps, from the top pins")


def measure(args, out_dir):
    build = Path(args.build)
    views = {level: level_views(build, out_dir, level, CORNERS) for level in ("brubru_ll", "brubru_lane")}
    missing_trees = [(level, view["stage"]) for level, view in views.items() if not view["tree"]]
    period = core_period_ps()
    source = f"Top: {views['brubru_ll']['source']}. Partition: {views['brubru_lane']['source']}. core_clk at {period} ps."
    say(NAME, source)
    rows = {}
    for corner in CORNERS:
        tsv = out_dir / NAME / f"{corner}.tsv"
        tsv.parent.mkdir(parents=True, exist_ok=True)
        tsv.unlink(missing_ok=True)
        say(NAME, f"clock arrivals at the {corner} corner")
        env = {"MODE": "func", "CORNER": corner, "TREE": "0" if missing_trees else "1", "OUT": str(tsv), "CORE_PERIOD": str(period),
               "PNR_LIBS": need_env(f"LIBS_{corner}"), "RAM_LIBS": need_env("RAM_LIBS"), "FLAT_LEFS": need_env("FLAT_LEFS"),
               "TOP_NETLIST": str(views["brubru_ll"]["netlist"]), "LANE_NETLIST": str(views["brubru_lane"]["netlist"]),
               "TOP_SPEF": str(views["brubru_ll"]["parasitics"][corner]),
               "LANE_SPEF": str(views["brubru_lane"]["parasitics"][corner]),
               "TOP_SDC": str(ROOT / "constraints" / "brubru_ll.func.sdc"),
               "LANE_SDC": str(ROOT / "constraints" / "brubru_lane.func.sdc"),
               "THREADS": str(args.threads)}
        run_router(NAME, ROOT / "scripts" / "clock_report.tcl", env, out_dir / NAME / f"{corner}.log", args.threads, ("flat",))
        rows[corner] = read_table(tsv, COLUMNS, NUMBERS)
    return judge(rows, source, missing_trees, Report(NAME, out_dir / f"{NAME}.rpt"))


# Each case holds a slow and a fast table; the slow one names, in a line '# expect: TEXT', a miss that must be reported
def self_test(out_dir):
    Report.quiet = True
    cases = sorted(path.parent for path in CASES.glob("clock_*/slow.tsv"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        expected = re.search(r"^# expect: (.+)$", (case / "slow.tsv").read_text(), flags=re.M)
        report = Report(NAME, out_dir / "self_test" / f"{case.name}.rpt")
        try:
            rows = {corner: read_table(case / f"{corner}.tsv", COLUMNS, NUMBERS) for corner in CORNERS}
            status = judge(rows, f"Case {case.name}", [], report)
            text = report.path.read_text()
        except CheckError as error:
            status, text = 1, f"cannot run: {error}"
        right = status == 1 and expected is not None and expected[1] in text
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Report clock insertion and skew from the top pins to every sink.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if args.self_test:
        return main_guard(NAME, None, lambda: self_test(out_dir))
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
