#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from checks_common import (CASES, ROOT, CheckError, Report, latest_stage, level_views, main_guard, need_env,
                           need_file, read_table, say)
from liberty_cells import LibertyError, write_models

NAME = "four_state"
COLUMNS = ["output", "samples", "unknown", "first_ps"]
NUMBERS = ["samples", "unknown", "first_ps"]


def netlist_of(build, out_dir, level):
    """The final netlist once the level has one, else the synthesized one."""
    stage, _ = latest_stage(build, level)
    if stage == "final":
        view = level_views(build, out_dir, level, [])
        return Path(view["netlist"]), "final"
    return need_file(build / level / "synth.v"), "synthesized"


def judge(table, source, report):
    rows = read_table(table, COLUMNS, NUMBERS)
    text = Path(table).read_text()
    acknowledged = re.search(r"^# register read acknowledged: (\d)$", text, flags=re.M)
    data = re.search(r"^# data bits unknown at the end: (\d+) of (\d+)$", text, flags=re.M)
    if not acknowledged or not data:
        raise CheckError(f"{table} lacks its register read or data lines")
    report.add("Four-state simulation of the top from unknown flops, every reset held for 200 ns and then released")
    report.add(source)
    report.add()
    if not rows:
        report.miss("no control output was sampled")
    for row in rows:
        if row["samples"] == 0:
            report.miss(f"{row['output']} was never sampled")
        elif row["unknown"] > 0:
            report.miss(f"{row['output']} unknown in {int(row['unknown'])} of {int(row['samples'])} samples, first at {row['first_ps'] / 1000:.1f} ns")
    if acknowledged[1] != "1":
        report.miss("the ID register read after reset got no acknowledge")
    report.table(["control output", "samples", "unknown"], [[row["output"], int(row["samples"]), int(row["unknown"])] for row in rows])
    report.add()
    report.add(f"Data outputs: {data[1]} of {data[2]} bits unknown at the end, which the check allows.")
    report.excerpt = [source, f"  {len(rows)} control outputs, {sum(1 for row in rows if row['unknown'] > 0)} ever unknown after reset; "
                              f"{data[1]} of {data[2]} data bits unknown at the end"]
    return report.finish("no control output unknown after reset")


def measure(args, out_dir):
    build = Path(args.build)
    (lane, lane_kind), (top, top_kind) = (netlist_of(build, out_dir, level) for level in ("brubru_lane", "brubru_ll"))
    source = f"Netlists: the top's {top_kind} {top} and the partition's {lane_kind} {lane}, cells from Liberty without delays"
    say(NAME, source)
    sim_dir = out_dir / NAME
    sim_dir.mkdir(parents=True, exist_ok=True)
    cells = sim_dir / "cells.sv"
    try:
        write_models(need_env("LIBS_slow").split(), [lane, top], cells)
    except LibertyError as error:
        raise CheckError(f"cell models: {error}")

    table = sim_dir / "outputs.tsv"
    table.unlink(missing_ok=True)
    command = shlex.split(need_env("SIM")) + [
        str(ROOT / "rtl" / "brubru_pkg.sv"), str(ROOT / "macros" / "fakeregfile_64x64.sv"), str(cells), str(lane), str(top),
        str(ROOT / "scripts" / "four_state_tb.sv"), "--top", "four_state_tb", "--seed", "1", "-nospecify",
        "--timescale", "1ps/1ps", "--threads", str(args.threads), f"+out={table}"]
    say(NAME, "simulating")
    started = time.time()
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=3600)
    (sim_dir / "sim.log").write_text(run.stdout + run.stderr)
    for line in run.stdout.splitlines():
        if line.startswith("four_state:"):
            print(line, flush=True)
    say(NAME, f"simulation ended with exit code {run.returncode} after {time.time() - started:.0f} s")
    if not table.is_file():
        raise CheckError(f"the simulation wrote no results (exit {run.returncode}), see {sim_dir / 'sim.log'}")
    return judge(table, source, Report(NAME, out_dir / f"{NAME}.rpt"))


# Each case is a results table whose line '# expect: TEXT' names a miss that its report must show
def self_test(out_dir):
    cases = sorted(CASES.glob("four_state_*.tsv"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        expected = re.search(r"^# expect: (.+)$", case.read_text(), flags=re.M)
        report = Report(NAME, out_dir / "self_test" / f"{case.stem}.rpt")
        try:
            status = judge(case, f"Case {case.name}", report)
            text = report.path.read_text()
        except CheckError as error:
            status, text = 1, f"cannot run: {error}"
        right = status == 1 and expected is not None and expected[1] in text
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Simulate the top's netlist in four states and look for unknown control outputs.")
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
