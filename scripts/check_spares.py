#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

from checks_common import CheckError, Report, latest_stage, main_guard, need_file, say
from check_floorplan import read_lef

NAME = "spares"
LEVELS = ["brubru_lane", "brubru_ll"]

# Farthest that any register may lie from the centre of a spare cluster, in Manhattan distance, so
# that a metal-only change reaches every unit with short nets
MAX_DISTANCE_UM = 20.0

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
TIE_DRIVER = re.compile(r"^spare_(\d+)_tielo$")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\d+_ASAP7")
REGISTER = re.compile(r"^(DFF|SDF)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


def sections(path):
    """Database units of a DEF, and the statements of its COMPONENTS and NETS sections as words."""
    text = need_file(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    if not units:
        raise CheckError(f"{path} gives no database units")
    found = {"UNITS": float(units[1])}
    for section in ("COMPONENTS", "NETS"):
        start = re.search(rf"^\s*{section}\s+(\d+)\s*;", text, flags=re.M)
        end = re.search(rf"^\s*END\s+{section}\b", text[start.end():], flags=re.M) if start else None
        if not start or not end:
            raise CheckError(f"{path} has no whole {section} section")
        body = text[start.end():start.end() + end.start()]
        statements = [part.split() for part in body.split(";") if part.strip()]
        if len(statements) != int(start[1]):
            raise CheckError(f"{path} declares {start[1]} {section.lower()} but lists {len(statements)}")
        found[section] = statements
    return found


def read_layout(path):
    """Database units, placed components and the pins on each net of a DEF."""
    parts = sections(path)
    components = {}
    for words in parts["COMPONENTS"]:
        if len(words) < 3 or words[0] != "-":
            raise CheckError(f"{path}: cannot read the component {' '.join(words[:6])!r}")
        name, master = words[1].replace("\\", ""), words[2]
        status, origin, orient = "UNPLACED", None, "N"
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                status = word
                origin = (float(words[at + 2]), float(words[at + 3]))
                orient = words[at + 5]
        components[name] = {"master": master, "status": status, "origin": origin, "orient": orient}
    net_of = {}
    pins = defaultdict(list)
    for words in parts["NETS"]:
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"{path}: cannot read the net {' '.join(words[:6])!r}")
        net = words[1].replace("\\", "")
        at = 2
        while at + 3 < len(words) and words[at] == "(":
            instance, pin = words[at + 1].replace("\\", ""), words[at + 2]
            pins[net].append((instance, pin))
            net_of[instance, pin] = net
            at += 4
    return parts["UNITS"], components, net_of, pins


def centre(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["origin"])
    return x + width / 2, y + height / 2


def judge(level, layout, masters, report):
    units, components, net_of, pins = read_layout(layout)
    spares = {name: SPARE.match(name) for name in components}
    spares = {name: found for name, found in spares.items() if found}
    ties = [name for name in components if TIE_DRIVER.match(name)]
    say(NAME, f"{level}: {len(spares)} spare cells and {len(ties)} tie cells in {layout}")
    if not spares:
        report.miss(f"{level}: no spare cells in {Path(layout).name}")
        return None

    def master_of(name):
        master = masters.get(components[name]["master"])
        if master is None:
            raise CheckError(f"no LEF for {components[name]['master']} of {name}")
        return master

    # Placement and connections of each spare
    for name in sorted(spares) + sorted(ties):
        component = components[name]
        if component["status"] != "FIXED":
            report.miss(f"{level}: {name} is {component['status']}, not FIXED")
    for name in sorted(spares):
        for pin, shape in master_of(name)["pins"].items():
            if shape["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if shape["direction"] == "INPUT":
                drivers = [instance for instance, other in pins.get(net, []) if instance != "PIN" and instance != name
                           and TIE_CELL.match(components.get(instance, {}).get("master", ""))]
                if net is None:
                    report.miss(f"{level}: {name}/{pin} is not tied, on no net")
                elif not drivers:
                    report.miss(f"{level}: {name}/{pin} is not tied, on net {net} with no tie cell")
            elif shape["direction"] == "OUTPUT" and net is not None:
                others = [f"{instance}/{other}" for instance, other in pins[net] if (instance, other) != (name, pin)]
                if others:
                    report.miss(f"{level}: {name}/{pin} is connected, to {', '.join(others[:3])} on net {net}")

    # Cluster centres, from the boxes of their cells
    boxes = defaultdict(list)
    for name, found in spares.items():
        if components[name]["origin"] is None:
            continue
        x, y = centre(components[name], master_of(name), units)
        width, height = master_of(name)["size"]
        boxes[found[1]].append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    clusters = {}
    for cluster, parts in boxes.items():
        clusters[cluster] = ((min(box[0] for box in parts) + max(box[2] for box in parts)) / 2,
                             (min(box[1] for box in parts) + max(box[3] for box in parts)) / 2)

    # Spares by kind, and their share of the cell area
    kinds = Counter()
    kind_area = Counter()
    for name, found in spares.items():
        master = master_of(name)
        kinds[found[2], components[name]["master"]] += 1
        kind_area[found[2], components[name]["master"]] += master["size"][0] * master["size"][1]
    tie_area = sum(master_of(name)["size"][0] * master_of(name)["size"][1] for name in ties)
    cell_area = 0.0
    for name, component in components.items():
        master = masters.get(component["master"])
        if master and master["class"].startswith("CORE") and not PHYSICAL.match(component["master"]):
            cell_area += master["size"][0] * master["size"][1]
    spare_area = sum(kind_area.values()) + tie_area
    rows = [[kind, cell, count, f"{kind_area[kind, cell]:.3f}"] for (kind, cell), count in sorted(kinds.items())]
    rows.append(["tie-low", "TIELOx1_ASAP7_75t_R", len(ties), f"{tie_area:.3f}"])
    report.add(f"{level}: {Path(layout).name}, {len(clusters)} clusters")
    report.table(["kind", "cell", "count", "area um2"], rows)
    report.add(f"  spares and ties {spare_area:.2f} um2, {100 * spare_area / cell_area:.2f}% of {cell_area:.1f} um2 of cells")

    # Register farthest from its nearest cluster
    farthest = None
    registers = 0
    for name, component in components.items():
        if not REGISTER.match(component["master"]) or name in spares or component["origin"] is None:
            continue
        registers += 1
        x, y = centre(component, master_of(name), units)
        distance, cluster = min((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in clusters.items())
        if farthest is None or distance > farthest[0]:
            farthest = (distance, name, cluster)
    if farthest is None:
        report.miss(f"{level}: no placed register to measure")
        return None
    distance, register, cluster = farthest
    report.add(f"  farthest of {registers} registers: {register}, {distance:.1f} um from spare_{cluster} "
               f"(at most {MAX_DISTANCE_UM:g} um)")
    report.add()
    say(NAME, f"{level}: {len(clusters)} clusters, {sum(kinds.values())} spares, {spare_area:.2f} um2 "
              f"({100 * spare_area / cell_area:.2f}% of the cells); farthest register {register}, "
              f"{distance:.1f} um from spare_{cluster}")
    if distance > MAX_DISTANCE_UM:
        report.miss(f"{level}: register {register} lies {distance:.1f} um from the nearest cluster, spare_{cluster} "
                    f"(at most {MAX_DISTANCE_UM:g} um)")
    return [level, Path(layout).name, len(clusters), sum(kinds.values()), f"{spare_area:.2f}",
            f"{100 * spare_area / cell_area:.2f}%", f"{distance:.1f}"]


def measure(args, out_dir):
    masters = read_lef([need_file(path) for path in args.lef])
    report = Report(NAME, out_dir / f"{NAME}.rpt")
    report.add("Spare cells of each level: kinds, placement, ties, open outputs and reach")
    report.add()
    rows = []
    for level in args.levels:
        stage, database = latest_stage(Path(args.build), level)
        row = judge(level, need_file(database.with_suffix(".def")), masters, report)
        if row:
            rows.append(row)
    report.excerpt = ["  " + "  ".join(str(cell) for cell in row) for row in rows]
    return report.finish(f"spares fixed, tied and open at every level, each register within {MAX_DISTANCE_UM:g} um of a cluster")


def main():
    parser = argparse.ArgumentParser(description="Check each level's spare cell clusters.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    args = parser.parse_args()
    out_dir = Path(args.out)
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
