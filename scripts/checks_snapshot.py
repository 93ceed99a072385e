#!/usr/bin/env python3
# Netlist and parasitics of a level's latest stage

import argparse
import json
import sys
from pathlib import Path

from checks_common import (ROOT, TREE_STAGES, flow_views, latest_stage, main_guard, need_env, need_file, run_router, say,
                           signoff_views)

NAME = "snapshot"


def snapshot(args):
    level = need_env("LEVEL")
    stage, database = latest_stage(Path(args.build), level)

    # Skip a level whose sign-off or final views are as new as its latest stage, because the checks read those
    views = signoff_views(Path(args.build), level, ["slow", "fast"])
    if views and views["netlist"].stat().st_mtime >= database.stat().st_mtime:
        say(NAME, f"{level}: the {views['source']} is as new as {database}, so the checks read its views")
        return 0
    if flow_views(Path(args.build), level):
        say(NAME, f"{level}: the flow's final netlist and parasitics are as new as {database}, so the checks read those")
        return 0

    out_dir = Path(args.out) / "snapshot" / level
    out_dir.mkdir(parents=True, exist_ok=True)
    manifest = out_dir / "manifest.json"
    manifest.unlink(missing_ok=True)
    say(NAME, f"{level} from {database}")
    env = {"STAGE": stage, "OUT_DIR": str(out_dir), "FAST_LIBS": "", "THREADS": str(args.threads)}
    log = out_dir / f"{stage}.log"
    run_router(NAME, ROOT / "scripts" / "checks_snapshot.tcl", env, log, args.threads)
    routed = "extracted from routing" in log.read_text()
    record = {
        "level": level,
        "stage": stage,
        "database": str(database),
        "netlist": str(need_file(out_dir / f"{stage}.v")),
        "parasitics": str(need_file(out_dir / f"{stage}.spef")),
        "parasitics_kind": "extracted" if routed else "estimated from placement",
        "tree": stage in TREE_STAGES,
    }
    manifest.write_text(json.dumps(record, indent=2) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the netlist and parasitics of a level's latest stage.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--threads", type=int, default=3)
    args = parser.parse_args()
    return main_guard(NAME, None, lambda: snapshot(args))


if __name__ == "__main__":
    sys.exit(main())
