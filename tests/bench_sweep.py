#!/usr/bin/env python3
"""Seed sweep of the top-level testbench"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import pathlib
import shlex
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]

# Cell models that the RTL needs in simulation
CELL_MODELS = ["tests/unit/ICGx1_ASAP7_75t_R.sv"]

# The fec and gen2 runs fail on some seeds of release 2.1, so they are swept wider
DEFAULT_SEEDS = 20
DEFAULT_COUNTS = {"fec": 40, "gen2": 40}

# Split the generated code and compile it at -O1, to shorten the build
SIMULATOR_OPTIONS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                     "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                     "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                     "--output-groups", "4", "--output-split-cfuncs", "1000",
                     "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]


def say(text):
    print(f"bench_sweep: {text}", flush=True)


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        first, _, last = part.strip().partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise ValueError(f"cannot read seed list {text!r}")
        seeds.extend(range(int(first), int(last or first) + 1))
    return sorted(set(seeds))


def parse_plusargs(entry):
    """Test name of one bench entry, such as '+test=fec +seed=6'."""
    values = dict(item.lstrip("+").partition("=")[::2] for item in entry.split())
    if "test" not in values:
        raise ValueError(f"bench entry {entry!r} names no test")
    return values["test"]


def source_path(path, rtl_dir):
    if path.startswith("rtl/"):
        return str(rtl_dir / path[len("rtl/"):])
    return str(ROOT / path)


def build_bench(design, rtl_dir, work, simulator, jobs, timeout):
    bench = design["bench"]
    macros = [f"macros/{name}.sv" for name in design.get("macros") or []
              if (ROOT / "macros" / f"{name}.sv").is_file()]
    files = [str(ROOT / path) for path in CELL_MODELS + macros]
    files += [source_path(path, rtl_dir) for path in design["files"]]
    files += [str(ROOT / path) for path in bench["files"]]
    missing = [path for path in files if not pathlib.Path(path).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {' '.join(missing)}")

    includes = [f"-I{source_path(path, rtl_dir)}" for path in design.get("inc") or []]
    includes += [f"-I{ROOT / path}" for path in bench.get("inc") or []]
    defines = [f"-D{name}" for name in design.get("defines") or []]
    defines += [f"-D{name}" for name in bench.get("defines") or []]
    command = [*simulator, *SIMULATOR_OPTIONS, "-j", str(jobs), "--top-module", bench["top"],
               "--Mdir", str(work / "obj"), "-o", "bench", *includes, *defines, *files]

    # Keep the last build while its command and every source are unchanged
    digest = hashlib.sha256(shlex.join(command).encode())
    for path in files:
        digest.update(pathlib.Path(path).read_bytes())
    key_path = work / "build.key"
    binary = work / "obj" / "bench"
    if binary.is_file() and key_path.is_file() and key_path.read_text().strip() == digest.hexdigest():
        return binary, False
    key_path.unlink(missing_ok=True)

    log_path = work / "build.log"
    with open(log_path, "w") as log:
        log.write(shlex.join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"the bench build timed out after {timeout} s, see {log_path}")
    if status != 0 or not binary.is_file():
        raise RuntimeError(f"the bench did not build (exit {status}), see {log_path}")
    key_path.write_text(digest.hexdigest() + "\n")
    return binary, True


def judge(output, status, timed_out, limit):
    """Verdict and first failing message of one run, read as sign-off's bench reads it."""
    lines = output.splitlines()

    # Read up to $finish, leaving out the simulator's own lines. A process that wakes in the
    # same time step can still print after $finish, and sign-off does not count that line.
    end = next((index for index, line in enumerate(lines) if line.endswith("Verilog $finish")), len(lines))
    bench_lines = [line for line in lines[:end] if line.strip() and not line.startswith("- ")]

    failure = next((line for line in bench_lines if line.startswith("BENCH FAIL")), None)
    error = next((line for line in lines if "%Error" in line or "Assertion failed" in line), None)
    if timed_out:
        return "FAIL", f"timed out after {limit:g} s"
    if failure:
        return "FAIL", failure
    if error:
        return "FAIL", error.strip()
    if status < 0:
        return "FAIL", f"ended by signal {signal.Signals(-status).name}"
    if status != 0:
        return "FAIL", f"exit code {status}"
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        last = bench_lines[-1].strip() if bench_lines else "nothing"
        return "FAIL", f"no verdict, last line: {last}"
    return "PASS", ""


def run_one(binary, test, seed, period_ns, log_path, limit):
    command = [str(binary), "+verilator+seed+1", f"+test={test}", f"+seed={seed}",
               f"+period_ns={period_ns:g}"]
    start = time.monotonic()

    # Start each run in its own group, so that a time-out ends the run and nothing else
    process = subprocess.Popen(command, cwd=log_path.parent, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, errors="replace",
                               start_new_session=True)
    timed_out = False
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        timed_out = True
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
    seconds = time.monotonic() - start

    log_path.write_text(shlex.join(command) + "\n" + output)
    verdict, message = judge(output, process.returncode, timed_out, limit)
    return test, seed, verdict, message, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description")
    parser.add_argument("--rtl", default="rtl", help="folder that stands for rtl/ of the design's files")
    parser.add_argument("--period-ns", type=float, help="core clock period, the design's first clock by default")
    parser.add_argument("--period-ps", type=float, help="core clock period in ps, as the make include gives it")
    parser.add_argument("--build-dir", default="build/bench_sweep", help="build and run folder")
    parser.add_argument("--jobs", type=int, default=6, help="runs at once")
    parser.add_argument("--build-jobs", type=int, default=4, help="threads of the build")
    parser.add_argument("--timeout", type=float, default=300, help="seconds a run may take")
    parser.add_argument("--build-timeout", type=float, default=1800, help="seconds the build may take")
    parser.add_argument("--seeds", type=int, default=DEFAULT_SEEDS, help="seeds of each test without a count of its own")
    parser.add_argument("--count", action="append", default=[], metavar="TEST=N",
                        help="seeds of one test (fec=40 and gen2=40 by default)")
    parser.add_argument("--seed-list", help="seeds for every test, such as 6,30 or 1-10, in place of the counts")
    parser.add_argument("--tests", help="tests to sweep, comma-separated, all of the bench's by default")
    parser.add_argument("--simulator", default="verilator",
                        help="simulator command that builds the bench, Verilator as at sign-off")
    args = parser.parse_args()

    # Read the design and the bench's runs
    design_path = pathlib.Path(args.design)
    if not design_path.is_absolute():
        design_path = ROOT / design_path
    design = json.loads(design_path.read_text())
    bench_tests = []
    for entry in design["bench"]["plusargs"]:
        name = parse_plusargs(entry)
        if name not in bench_tests:
            bench_tests.append(name)
    tests = bench_tests
    if args.tests:
        chosen = [name.strip() for name in args.tests.split(",") if name.strip()]
        unknown = [name for name in chosen if name not in bench_tests]
        if unknown:
            parser.error(f"the bench has no test {' '.join(unknown)}")
        tests = chosen

    # Seeds of each test
    counts = dict(DEFAULT_COUNTS)
    for item in args.count:
        name, _, number = item.partition("=")
        if name not in bench_tests or not number.isdigit():
            parser.error(f"cannot read --count {item}")
        counts[name] = int(number)
    if args.seed_list:
        try:
            seed_list = parse_seeds(args.seed_list)
        except ValueError as error:
            parser.error(str(error))
        seeds = {name: seed_list for name in tests}
    else:
        seeds = {name: list(range(1, counts.get(name, args.seeds) + 1)) for name in tests}

    if args.period_ns and args.period_ps:
        parser.error("give the period in ns or in ps, not both")
    if args.period_ps:
        period_ns = args.period_ps / 1000
    else:
        period_ns = args.period_ns or design["clocks"][0]["period_ns"]

    simulator = shlex.split(args.simulator)
    if not simulator:
        parser.error("no simulator command")

    rtl_dir = pathlib.Path(args.rtl)
    if not rtl_dir.is_absolute():
        rtl_dir = ROOT / rtl_dir
    build_dir = pathlib.Path(args.build_dir)
    if not build_dir.is_absolute():
        build_dir = ROOT / build_dir
    build_dir.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Build the bench once
    say(f"bench {design['bench']['top']} on {len(design['files'])} RTL files from {rtl_dir}, "
        f"built with {args.build_jobs} threads")
    try:
        binary, built = build_bench(design, rtl_dir, build_dir, simulator, args.build_jobs,
                                    args.build_timeout)
    except RuntimeError as error:
        say(f"FAIL: {error}")
        return 2
    build_seconds = time.monotonic() - started
    say(f"bench built in {build_seconds:.0f} s" if built else "bench up to date, not built again")

    # Run every test and seed
    runs = [(name, seed) for name in tests for seed in seeds[name]]
    say(f"{len(runs)} runs at {period_ns:g} ns, {args.jobs} at once, {args.timeout:g} s each at most: "
        + ", ".join(f"{name} {len(seeds[name])}" for name in tests))
    (build_dir / "runs").mkdir(exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, name, seed, period_ns,
                               build_dir / "runs" / f"{name}_seed{seed}.log", args.timeout)
                   for name, seed in runs]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            try:
                result = future.result()
            except Exception as error:
                name, seed = runs[futures.index(future)]
                result = (name, seed, "FAIL", f"run could not start: {error}", 0.0)
            results.append(result)
            name, seed, verdict, message, seconds = result
            detail = f", {message}" if message else ""
            say(f"[{done}/{len(runs)}] {name} seed {seed}: {verdict}{detail} ({seconds:.1f} s)")
    wall = time.monotonic() - started

    # Write the table
    order = {name: index for index, name in enumerate(tests)}
    results.sort(key=lambda result: (order[result[0]], result[1]))
    table = build_dir / "sweep.tsv"
    with open(table, "w") as out:
        out.write(f"# generated by tests/bench_sweep.py, {period_ns:g} ns, RTL from {rtl_dir}\n")
        out.write("test\tseed\tverdict\tmessage\tseconds\n")
        for name, seed, verdict, message, seconds in results:
            out.write(f"{name}\t{seed}\t{verdict}\t{message.replace(chr(9), ' ')}\t{seconds:.1f}\n")

    # Sum up each test
    summary = [f"# generated by tests/bench_sweep.py, {period_ns:g} ns, RTL from {rtl_dir}"]
    failed_runs = 0
    for name in tests:
        mine = [result for result in results if result[0] == name]
        failed = [result[1] for result in mine if result[2] != "PASS"]
        failed_runs += len(failed)
        line = f"{name}: {len(mine) - len(failed)} passed, {len(failed)} failed of {len(mine)}"
        if failed:
            line += f" (seeds {', '.join(str(seed) for seed in failed)})"
        summary.append(line)
    summary.append(f"runs: {len(results) - failed_runs} passed, {failed_runs} failed")
    summary.append(f"wall time {wall:.0f} s (build {build_seconds:.0f} s)")
    (build_dir / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary[1:]:
        say(line)
    say(f"table {table}")
    return 1 if failed_runs else 0


if __name__ == "__main__":
    sys.exit(main())
