#!/usr/bin/env python3
# Scan shift simulation

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

from checks_common import CASES, ROOT, CheckError, Report, level_views, main_guard, need_env, need_file, rtl_instances, say
from liberty_cells import LibertyError, write_models

NAME = "scan_shift"
WINDOW = 128


def package_value(name):
    text = (ROOT / "rtl" / "brubru_pkg.sv").read_text()
    values = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text))
    expression = values[name]
    for key, value in values.items():
        expression = re.sub(rf"\b{key}\b", f"({value})", expression)
    return int(eval(expression, {"__builtins__": {}}))


def stitched_lengths(build, copies):
    """Each top chain's length as the flow stitched it, through the partition that it enters."""
    lane_chains = package_value("LANE_SCAN_CHAINS")
    lengths = {}
    for level in ("brubru_lane", "brubru_ll"):
        for line in need_file(Path(build) / level / "scan_chains.rpt").read_text().splitlines():
            words = line.split()
            if len(words) < 4 or words[0] != "chain":
                raise CheckError(f"{level}/scan_chains.rpt: cannot read {line!r}")
            if level == "brubru_lane":
                for copy in range(copies):
                    lengths[copy * lane_chains + int(words[1])] = int(words[3])
            else:
                lengths[int(words[1])] = int(words[3])
    return lengths


def chain_length(sent, seen):
    """Flops between scan_in and scan_out, and whether the chain inverts, from the first delay that fits."""
    for delay in range(len(sent) - WINDOW):
        invert = seen[delay] != sent[0]
        if all((seen[at] != sent[at - delay]) == invert for at in range(delay, len(sent))):
            return delay + 1, invert
    return None, None


def judge(patterns, expected, flops, report):
    rows, total = [], 0
    for chain, (sent, seen) in sorted(patterns.items()):
        length, invert = chain_length(sent, seen)
        if length is None:
            report.miss(f"chain {chain}: the shifted pattern never leaves scan_out[{chain}]")
            rows.append([chain, "-", expected.get(chain, "-"), "-", "broken"])
            continue
        total += length
        parity = "inverted" if invert else "true"
        rows.append([chain, length, expected.get(chain, "-"), parity, "ok" if expected.get(chain) == length else "length differs"])
        if expected.get(chain) != length:
            report.miss(f"chain {chain}: {length} flops shift through, the flow stitched {expected.get(chain, 'no chain')}")
    missing = sorted(set(expected) - set(patterns))
    if missing:
        report.miss(f"chains {missing} were not simulated")
    if total != flops:
        report.miss(f"{total} flops shift through the chains, but the netlists hold {flops} scan flops")
    report.table(["chain", "length", "stitched", "output", "result"], rows)
    report.excerpt = [f"  {len(patterns)} chains, {total} of {flops} scan flops, lengths {min(row[1] for row in rows if row[1] != '-') if total else 0} "
                      f"to {max((row[1] for row in rows if row[1] != '-'), default=0)}"]
    return report.finish(f"{len(patterns)} chains shifted, every scan flop on a chain")


def read_patterns(path):
    patterns = {}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or set(words[1] + words[2]) - {"0", "1"} or len(words[1]) != len(words[2]):
            raise CheckError(f"{path}:{number} cannot be read")
        patterns[int(words[0])] = (words[1], words[2])
    if not patterns:
        raise CheckError(f"{path} holds no chain")
    return patterns


def measure(args, out_dir):
    build = Path(args.build)
    views = {level: level_views(build, out_dir, level, []) for level in ("brubru_ll", "brubru_lane")}
    netlists = [views["brubru_lane"]["netlist"], views["brubru_ll"]["netlist"]]
    copies = len(rtl_instances("brubru_ll", "brubru_lane"))
    say(NAME, f"top from the {views['brubru_ll']['stage']} stage, partition from the {views['brubru_lane']['stage']} stage")

    # Count the scan flops that the chains must hold
    counts = [len(re.findall(r"^\s*SDFH\w+\s", Path(netlist).read_text(), flags=re.M)) for netlist in netlists]
    flops = copies * counts[0] + counts[1]

    sim_dir = out_dir / NAME
    sim_dir.mkdir(parents=True, exist_ok=True)
    cells = sim_dir / "cells.sv"
    say(NAME, f"writing cell models from Liberty for {', '.join(str(path) for path in netlists)}")
    try:
        write_models(need_env("LIBS_slow").split(), netlists, cells)
    except LibertyError as error:
        raise CheckError(f"cell models: {error}")

    # Build the bench on both netlists, then shift
    say(NAME, "building the bench")
    started = time.time()
    command = shlex.split(need_env("VERILATE")) + [
        "--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique", "-O1", "-j", str(args.threads),
        "--Mdir", str(sim_dir / "obj"), "-o", "scan_shift",
        str(ROOT / "rtl" / "brubru_pkg.sv"), str(ROOT / "macros" / "fakeregfile_64x64.sv"), str(cells),
        *[str(path) for path in netlists], str(ROOT / "scripts" / "scan_shift_tb.sv")]
    with open(sim_dir / "build.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    if status != 0:
        raise CheckError(f"the bench did not build (exit {status}), see {sim_dir / 'build.log'}")
    say(NAME, f"bench built in {time.time() - started:.0f} s")
    patterns = sim_dir / "patterns.txt"
    patterns.unlink(missing_ok=True)
    run = subprocess.run([str(sim_dir / "obj" / "scan_shift"), f"+out={patterns}", "+verilator+rand+reset+2", "+verilator+seed+1"],
                         capture_output=True, text=True, cwd=ROOT, timeout=1800)
    for line in run.stdout.splitlines():
        if line.startswith("scan_shift:"):
            print(line, flush=True)
    (sim_dir / "run.log").write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise CheckError(f"the bench ended with exit code {run.returncode}, see {sim_dir / 'run.log'}")

    report = Report(NAME, out_dir / f"{NAME}.rpt")
    report.add("Scan shift through every chain of both levels, all clocks on the scan clock")
    report.add(f"Netlists: {netlists[1]} and {netlists[0]} for each of {copies} partitions, cells from Liberty")
    report.add("A chain's output is inverted when it holds an odd number of flops, since each SDFH drives its chain from QN.")
    report.add()
    return judge(read_patterns(patterns), stitched_lengths(build, copies), flops, report)


def case_patterns(text, cycles=300):
    """Patterns of the chains that a case describes, one line each: chain, length and an optional fault."""
    patterns, state = {}, 0xACE1
    for line in text.splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, length, *fault = line.split()
        sent = ""
        for _ in range(cycles):
            state = (state >> 1) ^ (0xB400 if state & 1 else 0)
            sent += str(state & 1)
        invert = int(length) % 2
        seen = "".join("0" if at < int(length) - 1 else str(int(sent[at - int(length) + 1]) ^ invert) for at in range(cycles))
        patterns[int(chain)] = (sent, "0" * cycles if fault == ["stuck"] else seen)
    return patterns


# Each case describes its chains, and its lines '# expect: TEXT', '# stitched: LENGTHS' and '# flops: N' set the outcome
def self_test(out_dir):
    Report.quiet = True
    cases = sorted(CASES.glob("scan_*.txt"))
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        text = case.read_text()
        expected = re.search(r"^# expect: (.+)$", text, flags=re.M)
        stitched = [int(value) for value in re.search(r"^# stitched: (.+)$", text, flags=re.M)[1].split()]
        flops = int(re.search(r"^# flops: (\d+)$", text, flags=re.M)[1])
        report = Report(NAME, out_dir / "self_test" / f"{case.stem}.rpt")
        try:
            status = judge(case_patterns(text), dict(enumerate(stitched)), flops, report)
            result = report.path.read_text()
        except CheckError as error:
            status, result = 1, f"cannot run: {error}"
        right = status == 1 and expected is not None and expected[1] in result
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists.")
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
