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
USED_COLUMNS = ["instance", "cell", "kind", "cluster", "output", "net"]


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


def read_used(path):
    """Rows of a level's list of spares used by a metal change, by instance. The list has its comment lines first,
    then a header line, then one tab-separated row for each spare used."""
    lines = need_file(path).read_text().splitlines()
    at = 0
    while at < len(lines) and lines[at].startswith("#"):
        at += 1
    if at == len(lines) or lines[at].split("\t") != USED_COLUMNS:
        raise CheckError(f"{path} has no header line {chr(9).join(USED_COLUMNS)!r} after its comment lines")
    rows = {}
    for number, line in enumerate(lines[at + 1:], at + 2):
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or not all(field and field == field.strip() for field in fields):
            raise CheckError(f"{path}:{number} is not {len(USED_COLUMNS)} tab-separated fields: {line!r}")
        row = dict(zip(USED_COLUMNS, fields), line=number)
        if not SPARE.match(row["instance"]):
            raise CheckError(f"{path}:{number} names {row['instance']!r}, which is no spare cell name")
        if not row["cluster"].isdigit():
            raise CheckError(f"{path}:{number} has no cluster number: {row['cluster']!r}")
        if row["instance"] in rows:
            raise CheckError(f"{path}:{number} lists {row['instance']} again, first on line {rows[row['instance']]['line']}")
        rows[row["instance"]] = row
    return rows


def used_lists(entries, levels):
    """The used-spare list of each level named by --used LEVEL=PATH."""
    lists = {}
    for entry in entries:
        level, equals, path = entry.partition("=")
        if not equals or not path or level not in LEVELS:
            raise CheckError(f"--used {entry!r} is not LEVEL=PATH with a level of {', '.join(LEVELS)}")
        if level not in levels:
            raise CheckError(f"--used gives a list for {level}, which is not among the levels checked")
        if level in lists:
            raise CheckError(f"--used gives two lists for {level}")
        lists[level] = (Path(path), read_used(path))
        say(NAME, f"{level}: {len(lists[level][1])} used spares listed in {path}")
    return lists


def centre(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = (value / units for value in component["origin"])
    return x + width / 2, y + height / 2


def judge(level, layout, masters, report, used=None):
    units, components, net_of, pins = read_layout(layout)
    spares = {name: SPARE.match(name) for name in components}
    spares = {name: found for name, found in spares.items() if found}
    ties = [name for name in components if TIE_DRIVER.match(name)]
    say(NAME, f"{level}: {len(spares)} spare cells and {len(ties)} tie cells in {layout}")
    if not spares:
        report.miss(f"{level}: no spare cells in {Path(layout).name}")
        return None
    listed = used[1] if used else {}
    unlisted = "unlisted " if used else ""

    def master_of(name):
        master = masters.get(components[name]["master"])
        if master is None:
            raise CheckError(f"no LEF for {components[name]['master']} of {name}")
        return master

    def signal_pins(name):
        return {pin: shape for pin, shape in master_of(name)["pins"].items() if shape["use"] not in ("POWER", "GROUND")}

    def direction(instance, pin):
        if instance == "PIN" or components.get(instance, {}).get("master") not in masters:
            return ""
        return masters[components[instance]["master"]]["pins"].get(pin, {}).get("direction", "")

    def tie_drivers(net, name):
        return [instance for instance, other in pins.get(net, []) if instance != "PIN" and instance != name
                and TIE_CELL.match(components.get(instance, {}).get("master", ""))]

    # Placement of each spare and tie cell
    for name in sorted(spares) + sorted(ties):
        component = components[name]
        if component["status"] != "FIXED":
            report.miss(f"{level}: {name} is {component['status']}, not FIXED")

    # Spares on the used list, each wired into the design
    for name, row in sorted(listed.items()):
        where = f"{level}: {name} (used list, line {row['line']})"
        if name not in spares:
            report.miss(f"{where} is not in {Path(layout).name}")
            continue
        master, found = components[name]["master"], spares[name]
        if master != row["cell"]:
            report.miss(f"{where} has the cell {master}, not {row['cell']}")
        if (found[2], int(found[1])) != (row["kind"], int(row["cluster"])):
            report.miss(f"{where} is kind {found[2]} of cluster {found[1]}, not kind {row['kind']} of cluster {row['cluster']}")
        shapes = signal_pins(name)
        output, net = row["output"], net_of.get((name, row["output"]))
        if shapes.get(output, {}).get("direction") != "OUTPUT":
            report.miss(f"{where}: {master} has no output pin {output}")
        elif net != row["net"].replace("\\", ""):
            report.miss(f"{where}: {output} drives {f'net {net}' if net else 'no net'}, not {row['net']}")
        else:
            others = [(instance, other) for instance, other in pins[net] if (instance, other) != (name, output)]
            drivers = [f"{instance}/{other}" for instance, other in others if direction(instance, other) == "OUTPUT"]
            if drivers:
                report.miss(f"{where}: net {net} has another driver, {', '.join(drivers[:3])}")
            if len(others) == len(drivers):
                report.miss(f"{where}: net {net} has no load besides {name}/{output}")
        inputs = [pin for pin, shape in shapes.items() if shape["direction"] == "INPUT"]
        for pin in inputs:
            if net_of.get((name, pin)) is None:
                report.miss(f"{where}: {pin} is on no net")
        if inputs and all(tie_drivers(net_of.get((name, pin)), name) for pin in inputs):
            report.miss(f"{where} is not used, every input is still tied "
                        f"({', '.join(sorted({net_of[name, pin] for pin in inputs}))})")

    # Spares left, each with its inputs tied and its outputs open
    for name in sorted(set(spares) - set(listed)):
        for pin, shape in signal_pins(name).items():
            net = net_of.get((name, pin))
            if shape["direction"] == "INPUT":
                if net is None:
                    report.miss(f"{level}: {unlisted}{name}/{pin} is not tied, on no net")
                elif not tie_drivers(net, name):
                    report.miss(f"{level}: {unlisted}{name}/{pin} is not tied, on net {net} with no tie cell")
            elif shape["direction"] == "OUTPUT" and net is not None:
                others = [f"{instance}/{other}" for instance, other in pins[net] if (instance, other) != (name, pin)]
                if others:
                    report.miss(f"{level}: {unlisted}{name}/{pin} is connected, to {', '.join(others[:3])} on net {net}")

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

    # Spares used and left, by kind and by cluster
    taken = {name for name in listed if name in spares}
    if used:
        source = f"as listed in {used[0]}" if used[0] else "with no list given for this level"
        report.add(f"  {len(taken)} of {len(spares)} spares used, {source}")
        kind_rows = []
        for kind in sorted({found[2] for found in spares.values()}):
            names = [name for name, found in spares.items() if found[2] == kind]
            count = sum(name in taken for name in names)
            kind_rows.append([kind, count, len(names) - count])
        report.table(["kind", "used", "left"], kind_rows)
        cluster_rows = []
        for cluster in sorted({found[1] for found in spares.values()}, key=int):
            names = sorted(name for name, found in spares.items() if found[1] == cluster)
            picked = [name for name in names if name in taken]
            cluster_rows.append([f"spare_{cluster}", len(picked), len(names) - len(picked), ", ".join(picked) or "-"])
        report.table(["cluster", "used", "left", "used cells"], cluster_rows)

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
    row = [level, Path(layout).name, len(clusters), sum(kinds.values()), f"{spare_area:.2f}",
           f"{100 * spare_area / cell_area:.2f}%", f"{distance:.1f}"]
    return row + [f"{len(taken)} used"] if used else row


def measure(args, out_dir):
    masters = read_lef([need_file(path) for path in args.lef])
    report = Report(NAME, out_dir / f"{NAME}.rpt")
    lists = used_lists(args.used, args.levels)
    report.add("Spare cells of each level: kinds, placement, ties, open outputs and reach")
    if lists:
        report.add("Spares used by the metal change, and those left, from each level's list")
    report.add()
    rows = []
    for level in args.levels:
        stage, database = latest_stage(Path(args.build), level)

        # Levels without a list in a metal change use no spare
        used = lists.get(level, (None, {})) if lists else None
        row = judge(level, need_file(database.with_suffix(".def")), masters, report, used)
        if row:
            rows.append(row)
    report.excerpt = ["  " + "  ".join(str(cell) for cell in row) for row in rows]
    if lists:
        return report.finish(f"listed spares used, every other spare fixed, tied and open, each register within "
                             f"{MAX_DISTANCE_UM:g} um of a cluster")
    return report.finish(f"spares fixed, tied and open at every level, each register within {MAX_DISTANCE_UM:g} um of a cluster")


def main():
    parser = argparse.ArgumentParser(description="Check each level's spare cell clusters.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=LEVELS)
    parser.add_argument("--used", action="append", default=[], metavar="LEVEL=PATH",
                        help="list of the spares that a metal change used at a level")
    args = parser.parse_args()
    out_dir = Path(args.out)
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
