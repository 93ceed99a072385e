#!/usr/bin/env python3
# Four-state simulation after reset

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from checks_common import (CASES, ROOT, CheckError, Report, core_period_ps, latest_stage, level_views, main_guard,
                           need_env, need_file, read_table, say)
from liberty_cells import LibertyError, write_models

NAME = "four_state"
COLUMNS = ["output", "kind", "qualifier", "samples", "unknown", "first_ps", "bits"]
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
    accesses = re.search(r"^# register accesses acknowledged: (\d+) of (\d+)$", text, flags=re.M)
    links = re.search(r"^# links up: (\d) at (\d+) ps$", text, flags=re.M)
    words = re.search(r"^# words received: (\d+) (\d+)$", text, flags=re.M)
    if not accesses or not links or not words:
        raise CheckError(f"{table} lacks its register, link or word lines")
    report.add("Four-state simulation of the top from unknown flops, every reset held for 200 ns and then released,")
    report.add("the ID read, every lane looped back to itself and trained, and an incrementing word sent on each port")
    report.add(source)
    report.add()
    controls = [row for row in rows if row["kind"] == "control"]
    data = [row for row in rows if row["kind"] == "data"]
    if not controls:
        report.miss("no control output was sampled")
    if not data:
        report.miss("no data output was sampled")
    for row in controls:
        if row["samples"] == 0:
            report.miss(f"{row['output']} was never sampled")
        elif row["unknown"] > 0:
            report.miss(f"{row['output']} unknown in {int(row['unknown'])} of {int(row['samples'])} samples, first at {row['first_ps'] / 1000:.1f} ns")
    for row in data:
        if row["samples"] == 0:
            report.miss(f"{row['output']} was never sampled, because {row['qualifier']} never rose")
        elif row["unknown"] > 0:
            report.miss(f"{row['output']} bits {row['bits']} unknown while {row['qualifier']}, in {int(row['unknown'])} of "
                        f"{int(row['samples'])} samples, first at {row['first_ps'] / 1000:.1f} ns")
    if accesses[1] != accesses[2] or accesses[2] == "0":
        report.miss(f"{accesses[1]} of {accesses[2]} register accesses were acknowledged")
    if links[1] != "1":
        report.miss("the looped-back links never came up")
    report.table(["control output", "samples", "unknown"], [[row["output"], int(row["samples"]), int(row["unknown"])] for row in controls])
    report.add()
    report.table(["data output", "sampled while", "samples", "unknown", "unknown bits"],
                 [[row["output"], row["qualifier"], int(row["samples"]), int(row["unknown"]), row["bits"]] for row in data])
    report.add()
    report.add(f"Links up at {int(links[2]) / 1000:.1f} ns, {words[1]} and {words[2]} words received on ports 0 and 1.")
    report.excerpt = [source,
                      f"  {len(controls)} control outputs, {sum(1 for row in controls if row['unknown'] > 0)} ever unknown after reset",
                      f"  {len(data)} data outputs, {sum(1 for row in data if row['unknown'] > 0)} with a bit unknown while valid, over "
                      + ", ".join(f"{row['output']} {int(row['samples'])}" for row in data) + " samples"]
    return report.finish("no control output unknown after reset, and no data bit unknown while its valid is high")


def measure(args, out_dir):
    build = Path(args.build)
    period = core_period_ps()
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
        "--timescale", "1ps/1ps", "--threads", str(args.threads), f"+out={table}", f"+core_period_ps={period}"]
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

    # Check that the bench ran the grade's core clock, whose half cycles it rounds down to whole ps
    cycle = re.search(r"^# core_clk cycle: (\d+) ps$", table.read_text(), flags=re.M)
    if not cycle:
        raise CheckError(f"{table} gives no core_clk cycle")
    if int(cycle[1]) != period // 2 * 2:
        raise CheckError(f"the bench ran core_clk at {cycle[1]} ps, not at the CORE_PERIOD of {period} ps")
    source += f". core_clk cycle {cycle[1]} ps, for a CORE_PERIOD of {period} ps"
    return judge(table, source, Report(NAME, out_dir / f"{NAME}.rpt"))


# Each case is a results table whose line '# expect: TEXT' names a miss that its report must show
def self_test(out_dir):
    Report.quiet = True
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
    parser = argparse.ArgumentParser(description="Simulate the top's netlist in four states and look for unknown outputs.")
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
