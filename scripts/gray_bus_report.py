#!/usr/bin/env python3
# Gray bus report

import argparse
import re
import sys
from pathlib import Path

from checks_common import (CASES, ROOT, ROUTED_STAGES, TREE_STAGES, CheckError, Report, latest_stage, main_guard, need_env,
                           read_table, rtl_instances, run_router, say)

NAME = "gray_buses"
COLUMNS = ["bus", "bit", "launch", "launch_clock", "capture_clock", "launch_clk_late", "launch_clk_early",
           "arrival_late", "arrival_early", "capture_clk_late"]
NUMBERS = COLUMNS[5:]
CORNERS = ["slow", "fast"]

# Limits of the specification for every Gray bus, in ps
MAX_DELAY_PS = 700.0
MAX_SPREAD_PS = 150.0


def partition_copies(build):
    """Partition instances of the top's RTL, and whether the top's latest layout places each."""
    copies = rtl_instances("brubru_ll", "brubru_lane")
    stage, database = latest_stage(build, "brubru_ll")
    layout = database.with_suffix(".def")
    placed = set()
    if layout.is_file():
        for line in layout.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) > 5 and words[0] == "-" and words[2] == "brubru_lane" and ("PLACED" in words or "FIXED" in words):
                placed.add(words[1])
    return copies, placed, f"{stage}.def"


def judge_bus(bus, rows_by_corner):
    """Figures of one bus at each corner, and what they miss."""
    figures, misses = {}, []
    for corner, rows in rows_by_corner.items():
        bits = sorted(int(row["bit"]) for row in rows)
        if len(bits) < 2 or bits != list(range(len(bits))):
            misses.append(f"{bus} {corner}: first stage bits {bits}, not a whole bus")
            continue
        launch = {row["launch_clock"] for row in rows}
        capture = {row["capture_clock"] for row in rows}
        if len(launch) != 1 or len(capture) != 1 or launch == capture:
            misses.append(f"{bus} {corner}: launched by {sorted(launch)} and captured by {sorted(capture)}, not one crossing")
            continue
        delays = [row["arrival_late"] - row["launch_clk_late"] for row in rows]
        late = [row["arrival_late"] for row in rows]
        early = [row["arrival_early"] for row in rows]
        capture_clk = [row["capture_clk_late"] for row in rows]
        figures[corner] = {
            "bits": len(rows),
            "crossing": f"{launch.pop()} to {capture.pop()}",
            "delay": max(delays),
            "spread": max(max(late) - min(late), max(early) - min(early)),
            "capture_skew": max(capture_clk) - min(capture_clk),
            "rows": sorted(rows, key=lambda row: int(row["bit"])),
        }
        if figures[corner]["delay"] > MAX_DELAY_PS:
            misses.append(f"{bus} {corner}: launch to first stage {figures[corner]['delay']:.1f} ps (at most {MAX_DELAY_PS:.0f})")
        if figures[corner]["spread"] > MAX_SPREAD_PS:
            misses.append(f"{bus} {corner}: bit-to-bit arrival spread {figures[corner]['spread']:.1f} ps (at most {MAX_SPREAD_PS:.0f})")
    return figures, misses


def judge(tables, buses, source, copies, out_dir):
    """Write one report for each bus and a summary, and return the exit code."""
    summary = Report(NAME, out_dir / f"{NAME}.rpt")
    summary.add("Gray buses of the lane partition")
    summary.add(source)
    summary.add()
    rows = []
    for bus in buses:
        by_corner = {corner: [row for row in tables[corner] if row["bus"] == bus] for corner in CORNERS}
        missing = [corner for corner, found in by_corner.items() if not found]
        if missing:
            summary.miss(f"{bus}: no first stage flop found at the {' and '.join(missing)} corner")
            continue
        figures, misses = judge_bus(bus, by_corner)
        for text in misses:
            summary.miss(text)
        bus_report = Report(f"{NAME} {bus}", out_dir / NAME / f"{bus}.rpt")
        bus_report.add(f"Gray bus {bus}")
        bus_report.add(source)
        bus_report.add(copies)
        bus_report.add()
        table = []
        for corner in CORNERS:
            if corner not in figures:
                continue
            found = figures[corner]
            table.append([corner, found["crossing"], found["bits"], f"{found['delay']:.1f}", f"{MAX_DELAY_PS:.0f}",
                          f"{found['spread']:.1f}", f"{MAX_SPREAD_PS:.0f}", f"{found['capture_skew']:.1f}"])
            rows.append([bus, *table[-1]])
        bus_report.table(["corner", "crossing", "bits", "delay ps", "limit", "spread ps", "limit", "capture skew ps"], table)
        for corner in CORNERS:
            if corner not in figures:
                continue
            bus_report.add()
            bus_report.add(f"Bits at the {corner} corner (ps)")
            bus_report.table(["bit", "launch flop", "launch clock edge", "arrival late", "arrival early", "delay"],
                             [[row["bit"], row["launch"], f"{row['launch_clk_late']:.1f}", f"{row['arrival_late']:.1f}",
                               f"{row['arrival_early']:.1f}", f"{row['arrival_late'] - row['launch_clk_late']:.1f}"]
                              for row in figures[corner]["rows"]])
        for text in misses:
            bus_report.miss(text, quiet=True)
        bus_report.finish(f"{bus}, delay and spread at both corners")

    summary.table(["bus", "corner", "crossing", "bits", "delay ps", "limit", "spread ps", "limit", "capture skew ps"], rows)
    summary.add()
    summary.add(copies)
    summary.excerpt = [source, copies] + ["  " + "  ".join(str(cell) for cell in row) for row in rows]
    return summary.finish(f"{len(buses)} Gray buses, delay at most {MAX_DELAY_PS:.0f} ps and spread at most {MAX_SPREAD_PS:.0f} ps")


def measure(args, out_dir):
    build = Path(args.build)
    buses_at_top = rtl_instances("brubru_ll", "sync_gray")
    copies, placed, top_layout = partition_copies(build)
    buses = sorted({re.sub(r"^[^.]+\.", "", bus) for bus in buses_at_top if bus.split(".")[0] in copies})
    own = [bus for bus in buses_at_top if bus.split(".")[0] not in copies]
    if own:
        raise CheckError(f"the top has Gray buses of its own, which this script does not measure: {', '.join(own)}")
    if not buses:
        raise CheckError("the RTL holds no sync_gray instance under the partition")
    unplaced = [copy for copy in copies if copy not in placed]
    say(NAME, f"{len(buses)} Gray buses in each of {len(copies)} partition copies: {', '.join(buses)}")

    # The partition is one hardened layout, so its own database times every copy
    stage, database = latest_stage(build, "brubru_lane")
    tree = stage in TREE_STAGES
    source = (f"Database: {database}, {'extracted parasitics' if stage in ROUTED_STAGES else 'parasitics estimated from placement'}, "
              f"{'propagated clocks' if tree else 'ideal clocks (no clock tree yet)'}")
    copies_text = (f"The partition is one hardened block, so its own database gives the figures of every copy "
                   f"({', '.join(copies)}). The top only shifts the clock at each copy's pins, which moves all bits of a bus alike.")
    if unplaced:
        copies_text += f" Not placed in the top's {top_layout}: {', '.join(unplaced)}."
    tables = {}
    for corner in CORNERS:
        tsv = out_dir / NAME / f"brubru_lane_{corner}.tsv"
        tsv.parent.mkdir(parents=True, exist_ok=True)
        tsv.unlink(missing_ok=True)
        say(NAME, f"timing {database} at the {corner} corner")
        env = {"STAGE": stage, "CORNER": corner, "TREE": "1" if tree else "0", "OUT": str(tsv),
               "GRAY_BUSES": " ".join(buses), "PNR_LIBS": need_env(f"LIBS_{corner}"), "FAST_LIBS": "", "THREADS": str(args.threads)}
        run_router(NAME, ROOT / "scripts" / "gray_bus_report.tcl", env, out_dir / NAME / f"brubru_lane_{corner}.log", args.threads)
        tables[corner] = read_table(tsv, COLUMNS, NUMBERS)
    status = judge(tables, buses, source, copies_text, out_dir)
    if unplaced:
        say(NAME, f"FAIL, partition copies not placed in the top: {', '.join(unplaced)}")
        return 1
    return status


# Each case holds a slow and a fast table; the slow one names, in a line '# expect: TEXT', a miss that must be reported
def self_test(out_dir):
    cases = sorted(path.parent for path in CASES.glob("gray_*/slow.tsv"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        expected = re.search(r"^# expect: (.+)$", (case / "slow.tsv").read_text(), flags=re.M)
        try:
            tables = {corner: read_table(case / f"{corner}.tsv", COLUMNS, NUMBERS) for corner in CORNERS}
            buses = sorted({row["bus"] for row in tables["slow"]})
            judge(tables, buses, f"Case {case.name}", "", out_dir / "self_test" / case.name)
            text = (out_dir / "self_test" / case.name / f"{NAME}.rpt").read_text()
        except CheckError as error:
            text = f"cannot run: {error}"
        right = expected is not None and expected[1] in text and ("FAIL" in text or "cannot run" in text)
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Report each Gray bus's launch delay and bit-to-bit spread.")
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
