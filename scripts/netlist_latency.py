#!/usr/bin/env python3
# Latency runs on the netlists

import argparse
import json
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

from checks_common import (CASES, ROOT, CheckError, Report, core_period_ps, level_views, main_guard, need_env, need_file,
                           rtl_instances, say)
from liberty_cells import LibertyError, write_models

NAME = "netlist_latency"
FIGURES = ["rx_latency_ns", "tx_latency_ns"]
REFERENCE = "RTL"
DESIGN = "design.json"
LIMITS = "signoff/brubru_ll.limits.toml"


def limits(path=LIMITS):
    """The latency goals of the top's limits, by figure, and the core_clk period that they hold for."""
    table = tomllib.loads(need_file(ROOT / path).read_text())
    found = {goal["figure"].removeprefix("bench_"): goal["max"] for goal in table.get("goal", []) if "max" in goal}
    missing = [figure for figure in FIGURES if figure not in found]
    if missing:
        raise CheckError(f"{path} gives no goal for {', '.join(missing)}")
    periods = [clock["period_ns"] for clock in table.get("timing", {}).get("clock", []) if "core_clk" in clock.get("name", [])]
    if len(periods) != 1:
        raise CheckError(f"{path} gives no single core_clk period")
    return found, periods[0]


def latency_run(path=DESIGN):
    """The design description, the plusargs of the bench's latency run and the core_clk period."""
    design = json.loads(need_file(ROOT / path).read_text())
    runs = [run for run in design["bench"]["plusargs"] if "+test=latency" in run.split()]
    if len(runs) != 1:
        raise CheckError(f"{path} names no single latency run of the bench")
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(periods) != 1:
        raise CheckError(f"{path} gives no single core_clk period")
    return design, runs[0].split(), periods[0]


def judge(outputs, bounds, report, source=LIMITS):
    rows = []
    for netlist, text in outputs.items():
        figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) ([-\d.]+)$", text, flags=re.M)}
        verdict = re.search(r"^BENCH (PASS|FAIL)(.*)$", text, flags=re.M)
        rows.append([netlist, verdict[1] if verdict else "none", *[f"{figures[name]:.3f}" if name in figures else "-" for name in FIGURES]])
        if netlist == REFERENCE:
            if not verdict or verdict[1] != "PASS":
                report.add(f"The RTL fails the same run:{verdict[2] if verdict else ' no verdict'}")
            continue
        if verdict is None:
            report.miss(f"{netlist}: the bench ended without a verdict")
        elif verdict[1] != "PASS":
            report.miss(f"{netlist}: the bench failed:{verdict[2]}")
        for name in FIGURES:
            if name not in figures:
                report.miss(f"{netlist}: no figure {name}")
            elif figures[name] > bounds[name]:
                report.miss(f"{netlist}: {name} {figures[name]:.3f} (at most {bounds[name]:.3f})")
    if not any(netlist != REFERENCE for netlist in outputs):
        report.miss("no netlist was simulated")
    report.table(["design", "bench", "receive ns", "transmit ns"], rows)
    report.add()
    report.add(f"Limits: receive {bounds['rx_latency_ns']:.3f} ns, transmit {bounds['tx_latency_ns']:.3f} ns, from {source}.")
    report.excerpt = ["  " + "  ".join(row) for row in rows]
    return report.finish("the latency run passes on every netlist within the latency goals")


def measure(args, out_dir):
    build = Path(args.build)

    # Take the core period from the grade's design description, and refuse limits or a CORE_PERIOD of another grade
    design, plusargs, period = latency_run(args.design)
    bounds, goal_period = limits(args.limits)
    if abs(goal_period - period) > 1e-9:
        raise CheckError(f"{args.design} has core_clk at {period} ns, but {args.limits} at {goal_period} ns")
    if core_period_ps() != round(period * 1000):
        raise CheckError(f"{args.design} has core_clk at {period} ns, but make's CORE_PERIOD is {core_period_ps()} ps")
    say(NAME, f"core_clk at {period:.3f} ns from {args.design}, goals from {args.limits}")
    views = {level: level_views(build, out_dir, level, []) for level in ("brubru_ll", "brubru_lane")}
    lane, top = Path(views["brubru_lane"]["netlist"]), Path(views["brubru_ll"]["netlist"])
    packages = [path for path in design["files"] if path.endswith("_pkg.sv")]
    others = [path for path in design["files"] if not path.endswith("_pkg.sv")]

    # The RTL for reference, the partition's netlist under the top's RTL, then both levels' netlists
    setups = {
        REFERENCE: packages + others,
        f"partition's {views['brubru_lane']['stage']} netlist": packages + [path for path in others if path != "rtl/brubru_lane.sv"] + [lane],
        f"top's {views['brubru_ll']['stage']} and partition's {views['brubru_lane']['stage']} netlists": packages + [lane, top],
    }
    sim_dir = out_dir / NAME
    sim_dir.mkdir(parents=True, exist_ok=True)
    cells = sim_dir / "cells.sv"
    try:
        write_models(need_env("LIBS_slow").split(), [lane, top, ROOT / "rtl" / "clock_gate.sv"], cells)
    except LibertyError as error:
        raise CheckError(f"cell models: {error}")

    outputs = {}
    for number, (label, files) in enumerate(setups.items()):
        obj = sim_dir / f"obj{number}"
        say(NAME, f"building the bench on the {label}")
        started = time.time()
        command = shlex.split(need_env("VERILATE")) + [
            "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
            "--top-module", design["bench"]["top"], "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(args.threads),
            "--Mdir", str(obj), "-o", "bench", "-Irtl",
            *[str(path) for path in files], str(ROOT / "macros" / "fakeregfile_64x64.sv"), str(cells),
            *design["bench"]["files"]]
        with open(sim_dir / f"build{number}.log", "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
        if status != 0:
            raise CheckError(f"the bench did not build on the {label} (exit {status}), see {sim_dir / f'build{number}.log'}")
        say(NAME, f"built in {time.time() - started:.0f} s, running {' '.join(plusargs)}")
        started = time.time()
        try:
            run = subprocess.run([str(obj / "bench"), *plusargs, f"+period_ns={period}",
                                  "+verilator+rand+reset+2", "+verilator+seed+1"],
                                 capture_output=True, text=True, cwd=ROOT, timeout=args.timeout)
            text = run.stdout + run.stderr
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + f"\nstopped after {args.timeout} s\n"
        (sim_dir / f"run{number}.log").write_text(text)
        for line in text.splitlines():
            if line.startswith(("FIGURE", "BENCH", "ERROR", "stopped")):
                say(NAME, line)
        say(NAME, f"run ended after {time.time() - started:.0f} s")
        outputs[label] = text

    report = Report(NAME, out_dir / f"{NAME}.rpt")
    report.add(f"The top-level bench's latency run ({' '.join(plusargs)}) on the netlists, cells from Liberty without delays")
    report.add(f"core_clk at {period:.3f} ns, from {args.design}.")
    report.add(f"Partition: {lane}. Top: {top}.")

    # Note RTL files changed since a level was synthesized, since its netlist then lags the RTL run
    for level in ("brubru_lane", "brubru_ll"):
        synthesized = build / level / "synth.v"
        newer = [str(path.relative_to(ROOT)) for path in rtl_instances(level)
                 if synthesized.is_file() and path.stat().st_mtime > synthesized.stat().st_mtime]
        if newer:
            report.add(f"Note: {', '.join(newer)} changed after {level} was synthesized.")
    report.add()
    return judge(outputs, bounds, report, args.limits)


# Each case is a bench log whose line '# expect: TEXT' names a miss that its report must show. The cases name
# the 1.0625 GHz grade's goals, so they are judged against its limits whatever the grade.
def self_test(out_dir):
    Report.quiet = True
    cases = sorted(CASES.glob("latency_*.log"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        text = case.read_text()
        expected = re.search(r"^# expect: (.+)$", text, flags=re.M)
        report = Report(NAME, out_dir / "self_test" / f"{case.stem}.rpt")
        try:
            status = judge({case.stem: text}, limits()[0], report)
            result = report.path.read_text()
        except CheckError as error:
            status, result = 1, f"cannot run: {error}"
        right = status == 1 and expected is not None and expected[1] in result
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Run the bench's latency run on the partition's and the top's netlists.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--design", default=DESIGN, help="design description of the speed grade, for the core period")
    parser.add_argument("--limits", default=LIMITS, help="the top's limits of the same grade, for the latency goals")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if args.self_test:
        return main_guard(NAME, None, lambda: self_test(out_dir))
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
