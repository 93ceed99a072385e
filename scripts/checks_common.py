# Shared parts of the sign-off scripts

import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "checks"

# Flow stages from the latest back, those with a clock tree, and those with detailed routes
STAGES = ["final", "eco", "route", "groute", "cts", "place"]
TREE_STAGES = {"final", "eco", "route", "groute", "cts"}
ROUTED_STAGES = {"final", "eco", "route"}

# Corner names of the sign-off run's parasitics
SIGNOFF_CORNERS = {"slow": ["SS", "slow"], "fast": ["FF", "fast"]}


class CheckError(Exception):
    """A check that cannot run, which fails like a miss."""


def say(name, text):
    print(f"{name}: {text}", flush=True)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no file {path}")
    return path


def need_env(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckError(f"the make include sets no {name}")
    return value


def core_period_ps():
    """The speed grade's core_clk period in ps, which make exports and the constraints read."""
    value = need_env("CORE_PERIOD")
    if not value.isdigit() or int(value) < 2:
        raise CheckError(f"CORE_PERIOD is {value!r}, not a period in whole ps")
    return int(value)


def latest_stage(build, level):
    """The latest saved stage of a level's flow, with its database."""
    for stage in STAGES:
        database = Path(build) / level / f"{stage}.odb"
        if database.is_file():
            return stage, database
    raise CheckError(f"no placed or later database of {level} under {build}/{level}")


def signoff_views(build, level, corners):
    """The final netlist and each corner's parasitics written by a whole sign-off run, or None."""
    out = Path(build) / "signoff" / level
    netlist = out / "layout" / "final.v"
    if not netlist.is_file():
        return None
    parasitics = {}
    for corner in corners:
        found = [out / "parasitics" / f"{name}.spef" for name in SIGNOFF_CORNERS[corner]]
        found = [path for path in found if path.is_file()]
        if not found:
            return None
        parasitics[corner] = found[0]
    return {"netlist": netlist, "parasitics": parasitics, "source": f"sign-off run in {out}"}


def flow_views(build, level):
    """The netlist and parasitics that the flow's final stage writes, or None before that stage or when they are
    older than its database."""
    stage, database = latest_stage(build, level)
    netlist, parasitics = Path(build) / level / "final.v", Path(build) / level / "final.spef"
    if stage != "final" or not netlist.is_file() or not parasitics.is_file():
        return None
    if min(netlist.stat().st_mtime, parasitics.stat().st_mtime) < database.stat().st_mtime:
        return None
    return {"netlist": netlist, "parasitics": parasitics, "source": f"final stage of {level}, parasitics extracted"}


def level_views(build, out, level, corners):
    """The netlist and parasitics to time a level by: a sign-off run's when it is as new as the flow's latest
    stage, else the flow's final views, else the snapshot of the latest stage."""
    stage, database = latest_stage(build, level)
    views = signoff_views(build, level, corners)
    if views and views["netlist"].stat().st_mtime >= database.stat().st_mtime:
        views["tree"] = True
        views["stage"] = "final"
        return views
    views = flow_views(build, level)
    if views:
        return {"netlist": views["netlist"], "parasitics": {corner: views["parasitics"] for corner in corners},
                "tree": True, "stage": "final", "source": views["source"]}
    manifest = Path(out) / "snapshot" / level / "manifest.json"
    if not manifest.is_file():
        raise CheckError(f"no snapshot of {level} in {manifest.parent}")
    record = json.loads(manifest.read_text())
    if record["database"] != str(database) or Path(record["netlist"]).stat().st_mtime < database.stat().st_mtime:
        raise CheckError(f"the snapshot of {level} is older than {database}")
    return {"netlist": Path(record["netlist"]), "parasitics": {corner: Path(record["parasitics"]) for corner in corners},
            "tree": record["tree"], "stage": record["stage"],
            "source": f"{record['stage']} stage of {level}, parasitics {record['parasitics_kind']}"}


def run_router(name, script, env, log, threads, shown=()):
    """Run one Tcl script in the router, print its progress lines, and fail on a bad exit."""
    command = shlex.split(need_env("ROUTER")) + ["-threads", str(threads), "-log", str(log), str(script)]
    log.parent.mkdir(parents=True, exist_ok=True)
    started = time.time()
    process = subprocess.Popen(command, env={**os.environ, **env}, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=ROOT)
    tail = []
    for line in process.stdout:
        tail = (tail + [line.rstrip()])[-20:]
        if line.startswith(tuple(f"{prefix}:" for prefix in (name, *shown))):
            print(line.rstrip(), flush=True)
    status = process.wait()
    if status != 0:
        for line in tail[-8:]:
            print(f"  | {line}")
        raise CheckError(f"{Path(script).name} ended with exit code {status} after {time.time() - started:.0f} s, see {log}")
    say(name, f"{Path(script).name} finished in {time.time() - started:.0f} s")


def read_table(path, columns, numeric=()):
    """Rows of a tab-separated measurement, which must end with its end line and hold no stray line."""
    path = need_file(path)
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "# end":
        raise CheckError(f"{path} is cut short (no end line)")
    if lines[0].split("\t") != columns:
        raise CheckError(f"{path} has the header {lines[0]!r}, not {chr(9).join(columns)!r}")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        if line.startswith("# "):
            continue
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number} has {len(fields)} fields, not {len(columns)}: {line!r}")
        row = dict(zip(columns, fields))
        for column in numeric:
            try:
                row[column] = float(row[column])
            except ValueError:
                raise CheckError(f"{path}:{number} has no number in {column}: {row[column]!r}")
        rows.append(row)
    return rows


class Report:
    """A report under build/ and a short excerpt of it that the run records can quote."""

    # A self-test prints one line for each case, so that a check's own misses alone show its text
    quiet = False

    def __init__(self, name, path):
        self.name = name
        self.path = Path(path)
        self.lines = []
        self.misses = []
        self.excerpt = []

    def add(self, text=""):
        self.lines.append(text)

    def table(self, header, rows):
        widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
        for row in [header] + rows:
            self.add("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())

    def miss(self, text, quiet=False):
        self.misses.append(text)
        if not quiet and not self.quiet:
            say(self.name, f"MISS {text}")

    def finish(self, summary):
        verdict = "FAIL" if self.misses else "PASS"
        self.add()
        self.add(f"{self.name}: {verdict}, {summary}")
        for text in self.misses:
            self.add(f"  miss: {text}")
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.write_text("\n".join(self.lines) + "\n")
        excerpt = self.excerpt + [f"{self.name}: {verdict}, {summary}"] + [f"  miss: {text}" for text in self.misses[:10]]
        self.path.with_suffix(".excerpt").write_text("\n".join(excerpt) + "\n")
        if not self.quiet:
            say(self.name, f"{verdict}, {summary}; report in {self.path}")
        return 1 if self.misses else 0


def fail(name, error, report_path=None):
    """End a check that could not run, leaving the reason where its report would be."""
    say(name, f"FAIL, cannot run: {error}")
    if report_path:
        path = Path(report_path)
        path.parent.mkdir(parents=True, exist_ok=True)
        text = f"{name}: FAIL, cannot run: {error}\n"
        path.write_text(text)
        path.with_suffix(".excerpt").write_text(text)
    return 1


def rtl_modules():
    """Each RTL module's body and file."""
    modules = {}
    for source in sorted((ROOT / "rtl").glob("*.sv")):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            modules[match[1]] = (match[2], source)
    return modules


def rtl_instances(top, module=None):
    """Instance paths of a module under a top from the RTL's own instantiations, or with no module, the files of the
    modules under the top."""
    modules = rtl_modules()
    if top not in modules:
        raise CheckError(f"no module {top} in rtl/")
    pattern = re.compile(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", flags=re.M)
    found, files = [], {modules[top][1]}

    def walk(name, prefix):
        for child, instance in pattern.findall(modules[name][0]):
            if child == module:
                found.append(prefix + instance)
            elif child in modules:
                files.add(modules[child][1])
                walk(child, f"{prefix}{instance}.")

    walk(top, "")
    return found if module else sorted(files)


def main_guard(name, report_path, body):
    """Run a check's body, turning a check that cannot run into a failure."""
    try:
        return body()
    except CheckError as error:
        return fail(name, error, report_path)
    except (OSError, ValueError, KeyError, IndexError) as error:
        return fail(name, f"{type(error).__name__}: {error}", report_path)


if __name__ == "__main__":
    sys.exit("checks_common.py is a module of the check scripts")
