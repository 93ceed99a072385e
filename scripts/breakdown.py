#!/usr/bin/env python3
# Power and area breakdown of one level

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checks_common import CheckError, need_file, read_table, run_router, say  # noqa: E402

NAME = "breakdown"
SCRIPT = Path(__file__).resolve().parent / "breakdown.tcl"
sys.setrecursionlimit(100000)

# Kinds of placed instance, in table order
KINDS = ["registers", "synthesized logic", "setup repair", "design repair", "port buffers", "hold buffers",
         "clock tree buffers", "clock gates", "tie cells", "spare cells", "taps", "fill", "decap", "SRAMs", "partitions",
         "other"]
# Kinds that sign-off leaves out of placed_cells and cell_area_um2
UNCOUNTED = {"taps", "fill", "decap", "SRAMs", "partitions"}
BUFFER_KINDS = {"setup repair", "design repair", "port buffers"}

# Router names of the cells that the flow's steps add
NAME_KINDS = [
    (re.compile(r"^clk(buf|load|inv)_"), "clock tree buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(load_slew|max_length|wire)\d+$"), "design repair"),
    (re.compile(r"^(rebuffer|split|remap|clone|gate_clone)\d+$"), "setup repair"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
]
# The spare clusters of flow/spares.tcl, their tie cells and flops included
SPARE_NAME = re.compile(r"^spare_\d+_")
LOGIC_NAME = re.compile(r"^(_\d+_|eco_cell_\d+)$")
ENABLE_REGISTER = re.compile(r"\$_S?DFFC?E_")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SRAM_PIN_CLASSES = [("address", re.compile(r"^[rw]addr_in")), ("data", re.compile(r"^wdata_in")),
                    ("write mask", re.compile(r"^wmask_in")), ("enables", re.compile(r"^[rw]en_in"))]
HOLD_CLASSES = ["scan links QN to SI", "ports", "clock-domain crossings", "SRAM inputs", "other"]
GROUPS = ["clock", "sequential", "combinational", "macro"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def mw(watts):
    return watts * 1e3


def fmt_mw(value):
    return f"{value:.4f}"


def fmt_area(value):
    return f"{value:,.2f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


class Figures:
    """The TSV of every figure, each with its source, and the RST tables beside it."""

    def __init__(self):
        self.rows = []
        self.rst = []

    def add(self, table, row, column, value, source):
        self.rows.append([table, row, column, str(value), source])

    def table(self, title, header, rows, source, note=None, keys=1):
        for row in rows:
            label = ": ".join(str(cell) for cell in row[:keys] if str(cell))
            for column, cell in zip(header[keys:], row[keys:]):
                self.add(title, label, column, cell, source)
        self.rst.append(title)
        self.rst.append("~" * len(title))
        self.rst.append("")
        if note:
            self.rst.append(note)
            self.rst.append("")
        self.rst.extend(rst_table(header, rows))
        self.rst.append("")

    def text(self, line=""):
        self.rst.append(line)

    def write(self, out, title):
        with open(out / "breakdown.tsv", "w") as file:
            file.write("# written by scripts/breakdown.py\n")
            file.write("table\trow\tcolumn\tvalue\tsource\n")
            for row in self.rows:
                file.write("\t".join(row) + "\n")
        lines = [".. Written by scripts/breakdown.py from the inputs that each table names", "", title,
                 "-" * len(title), ""] + self.rst
        (out / "breakdown.rst").write_text("\n".join(lines).rstrip() + "\n")


def rst_table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


# Inputs

def read_instances_power(path):
    """Sign-off's power of each instance, in watts; a short or stray line stops the run."""
    path = need_file(path)
    power = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise CheckError(f"{path} has the header {header}, not {INSTANCE_COLUMNS}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise CheckError(f"{path}:{number} has {len(fields)} fields, not {len(INSTANCE_COLUMNS)}: {line.strip()!r}")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise CheckError(f"{path}:{number} has a field that is not a number: {line.strip()!r}")
            if fields[0] in power:
                raise CheckError(f"{path}:{number} repeats the instance {fields[0]}")
            power[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                "leakage": values[2], "total": values[3]}
    if not power:
        raise CheckError(f"{path} lists no instance")
    return power


def read_clock_groups(path):
    """The instances that sign-off's power run put in its clock and sequential groups."""
    path = need_file(path)
    groups = {"clock": set(), "sequential": set()}
    finished = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("GROUP "):
            parts = line.split(" ", 2)
            if len(parts) != 3 or parts[1] not in groups:
                raise CheckError(f"{path}:{number} is not a group line: {line!r}")
            groups[parts[1]].add(parts[2])
        elif line == "SCRIPT FINISHED":
            finished = True
        elif not (line.startswith("CLOCK ") or re.match(r"^\[(WARNING|INFO) ", line) or not line.strip()):
            raise CheckError(f"{path}:{number} is not a line of the clock group log: {line!r}")
    if not finished:
        raise CheckError(f"{path} does not end with SCRIPT FINISHED, so the groups may be cut short")
    return groups


def read_report(path, keys):
    path = need_file(path)
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")
    figures = report.get("figures", {})
    missing = [key for key in keys if key not in figures]
    if missing:
        raise CheckError(f"{path} has no figure {', '.join(missing)}")
    return report


def read_scan_chains(path):
    path = need_file(path)
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 6 or fields[0] != "chain" or not fields[1].isdigit() or not fields[3].isdigit():
            raise CheckError(f"{path}:{number} is not a chain line: {line!r}")
        chains.append({"port": int(fields[1]), "clock": fields[2], "length": int(fields[3]),
                       "first": fields[4].replace("\\", ""), "last": fields[5].replace("\\", "")})
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def read_voltages(path):
    path = need_file(path)
    worst = None
    count = 0
    with open(path) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{path} has the header {header}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                raise CheckError(f"{path}:{number} has {len(fields)} fields, not 6")
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise CheckError(f"{path}:{number} has a field that is not a number: {fields}")
            count += 1
            if worst is None or volts > worst["volts"]:
                worst = {"instance": fields[0], "layer": fields[2], "x": x, "y": y, "volts": volts}
    if worst is None:
        raise CheckError(f"{path} lists no node")
    return worst, count


# The database

class Design:
    """Instances, pins and nets of the level, as the router wrote them."""

    def __init__(self, db_dir, ram_master):
        columns = ["instance", "master", "type", "area_um2", "x_um", "y_um", "setup_slack_ps"]
        self.instances = {}
        for row in read_table(db_dir / "db_instances.tsv", columns, ["area_um2", "x_um", "y_um"]):
            slack = row["setup_slack_ps"]
            row["slack"] = None if slack == "-" else float(slack)
            self.instances[row["instance"]] = row
        self.pins = defaultdict(dict)
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for row in read_table(db_dir / "db_pins.tsv", ["owner", "pin", "direction", "net"]):
            owner, pin, direction, net = row["owner"], row["pin"], row["direction"], row["net"]
            if owner == "-":
                self.ports[pin] = (direction, net)
                if direction == "input":
                    self.driver[net] = ("-", pin)
                else:
                    self.loads[net].append(("-", pin))
                continue
            if owner not in self.instances:
                raise CheckError(f"db_pins.tsv names {owner}, which db_instances.tsv lacks")
            self.pins[owner][pin] = (direction, net)
            if direction == "output":
                self.driver[net] = (owner, pin)
            else:
                self.loads[net].append((owner, pin))
        self.clock_pins = read_table(db_dir / "db_clock_pins.tsv",
                                     ["instance", "pin", "clock", "arrival_late_ps", "arrival_early_ps"])
        self.macro_paths = read_table(db_dir / "db_macro_paths.tsv",
                                      ["instance", "pin", "hold_slack_ps", "startpoint", "end_clock_pin", "end_clock_late_ps"])
        self.straps = read_table(db_dir / "db_straps.tsv", ["net", "layer", "x0_um", "y0_um", "x1_um", "y1_um"],
                                 ["x0_um", "y0_um", "x1_um", "y1_um"])
        self.ram_master = ram_master

    def master(self, name):
        return self.instances[name]["master"]

    def is_buffer(self, name):
        pins = self.pins.get(name, {})
        return bool(BUFFER.match(self.master(name))) and "A" in pins and "Y" in pins

    def is_repeater(self, name):
        pins = self.pins.get(name, {})
        return bool(BUFFER.match(self.master(name)) or INVERTER.match(self.master(name))) and "A" in pins and "Y" in pins

    def net_of(self, name, pin):
        entry = self.pins.get(name, {}).get(pin)
        return entry[1] if entry else None

    def outputs(self, name):
        return [net for direction, net in self.pins.get(name, {}).values() if direction == "output"]

    def inputs(self, name):
        return [(pin, net) for pin, (direction, net) in self.pins.get(name, {}).items() if direction != "output"]


def unit_of_name(name, level):
    """The RTL unit of a named instance: its path down to the first u_ scope, with generate indices as [*]."""
    parts = [re.sub(r"\[\d+\]", "[*]", part) for part in name.split(".")[:-1]]
    if not parts:
        return f"{level} (own)"
    for index, part in enumerate(parts):
        if part.startswith("u_"):
            return ".".join(parts[:index + 1])
    return ".".join(parts)


def classify(design, groups):
    kinds = {}
    for name, row in design.instances.items():
        master, kind = row["master"], None
        if SPARE_NAME.match(name):
            kind = "spare cells"
        elif row["type"] == "CORE_SPACER" or master.startswith("FILLER"):
            kind = "fill"
        elif master.startswith("DECAP"):
            kind = "decap"
        elif row["type"] == "CORE_WELLTAP":
            kind = "taps"
        elif row["type"].startswith("CORE_TIE") or master.startswith("TIE"):
            kind = "tie cells"
        elif master == design.ram_master:
            kind = "SRAMs"
        elif row["type"].startswith("BLOCK"):
            kind = "partitions"
        elif master.startswith("ICG"):
            kind = "clock gates"
        elif name in groups["sequential"]:
            kind = "registers"
        else:
            for pattern, named in NAME_KINDS:
                if pattern.match(name):
                    kind = named
                    break
        if kind is None:
            kind = "synthesized logic" if LOGIC_NAME.match(name) or "." in name else "other"
        kinds[name] = kind
    registers = {name for name, kind in kinds.items() if kind == "registers"}
    sequential = {name for name in groups["sequential"] if kinds.get(name) not in {"SRAMs", "partitions", "spare cells"}}
    if registers != sequential:
        extra = sorted(sequential ^ registers)[:3]
        raise CheckError(f"sign-off's sequential group and the database's registers differ, for example {extra}")
    return kinds


# Clocks

def clock_source(design, name, pin):
    """The clock port that reaches a clock pin through buffers, inverters and clock gates, and the nearest gate."""
    net = design.net_of(name, pin)
    gate = None
    for _ in range(64):
        if net is None or net not in design.driver:
            return "?", gate
        owner, out = design.driver[net]
        if owner == "-":
            return out, gate
        master = design.master(owner)
        if master.startswith("ICG"):
            gate = gate or owner
            net = design.net_of(owner, "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = design.net_of(owner, "A")
        else:
            return f"?{owner}", gate
    return "?", gate


def clock_chain(design, name, pin):
    """The clock cells from a clock pin up to the clock port, nearest first, as (instance, output pin)."""
    chain = []
    net = design.net_of(name, pin)
    for _ in range(64):
        if net is None or net not in design.driver:
            break
        owner, out = design.driver[net]
        chain.append((owner, out))
        if owner == "-":
            break
        net = design.net_of(owner, "CLK" if design.master(owner).startswith("ICG") else "A")
    return chain


def hold_penalty(design, arrivals, launch, capture):
    """What the clocks take from a hold check between two registers: the capture clock's late arrival less the
    launch clock's early one, less the pessimism that the shared part of their paths gives back. None where the
    two clocks share no cell or an arrival is missing."""
    launch_chain = clock_chain(design, launch, "CLK")
    capture_chain = clock_chain(design, capture, "CLK")
    common = None
    for left, right in zip(reversed(launch_chain), reversed(capture_chain)):
        if left != right:
            break
        common = left
    needed = [(launch, "CLK"), (capture, "CLK")]
    if common is None or any(key not in arrivals for key in needed):
        return None, None
    credit = 0.0
    if common[0] != "-":
        if common not in arrivals:
            return None, None
        credit = arrivals[common][0] - arrivals[common][1]
    apart = launch_chain.index(common) + capture_chain.index(common)
    return arrivals[(capture, "CLK")][0] - arrivals[(launch, "CLK")][1] - credit, apart


# Tracing through buffers and logic

def walk_back(design, net):
    """The driver of a net behind any chain of buffers and inverters: an instance pin or a port."""
    seen = 0
    while net in design.driver and seen < 256:
        owner, pin = design.driver[net]
        if owner == "-" or not design.is_repeater(owner):
            return owner, pin
        net = design.net_of(owner, "A")
        seen += 1
    return None, None


def walk_forward(design, net, found=None):
    """The loads of a net past any chain of buffers and inverters."""
    found = [] if found is None else found
    for owner, pin in design.loads.get(net, []):
        if owner != "-" and design.is_repeater(owner):
            walk_forward(design, design.net_of(owner, "Y"), found)
        else:
            found.append((owner, pin))
    return found


class Cones:
    """Registers, ports and blocks at either end of the logic around each net, found once per net."""

    def __init__(self, design, kinds, domains, units, port_side):
        self.design = design
        self.kinds = kinds
        self.domains = domains
        self.units = units
        self.port_side = port_side
        self.back = {}
        self.forward = {}

    def start_tags(self, net):
        if net in self.back:
            return self.back[net]
        self.back[net] = frozenset()
        tags = set()
        owner, pin = self.design.driver.get(net, (None, None))
        if owner == "-":
            tags.add(("port", self.port_side(pin)))
        elif owner is not None:
            kind = self.kinds[owner]
            if kind == "registers":
                tags.add(("clock", self.domains[owner][0]))
                tags.add(("unit", self.units[owner]))
            elif kind == "SRAMs":
                tags.add(("clock", self.domains.get((owner, "rclk"), ("?",))[0]))
                tags.add(("unit", self.units[owner]))
            elif kind == "partitions":
                tags.add(("port", "partition pins"))
            elif kind in {"clock gates", "clock tree buffers", "tie cells"}:
                pass
            else:
                for _, input_net in self.design.inputs(owner):
                    tags |= self.start_tags(input_net)
        self.back[net] = frozenset(tags)
        return self.back[net]

    def end_tags(self, net):
        if net in self.forward:
            return self.forward[net]
        self.forward[net] = frozenset()
        tags = set()
        for owner, pin in self.design.loads.get(net, []):
            if owner == "-":
                tags.add(("port", self.port_side(pin)))
                continue
            kind = self.kinds[owner]
            if kind == "registers":
                if pin not in {"CLK", "SE"}:
                    tags.add(("unit", self.units[owner]))
                    tags.add(("clock", self.domains[owner][0]))
            elif kind == "clock gates":
                if pin == "ENA":
                    tags.add(("unit", self.units[owner]))
                    tags.add(("clock", self.domains[owner][0]))
            elif kind == "SRAMs":
                tags.add(("unit", self.units[owner]))
                clock_pin = "rclk" if pin.startswith("r") else "wclk"
                tags.add(("clock", self.domains.get((owner, clock_pin), ("?",))[0]))
            elif kind == "partitions":
                tags.add(("port", "partition pins"))
            elif kind not in {"clock tree buffers"}:
                for output in self.design.outputs(owner):
                    tags |= self.end_tags(output)
        self.forward[net] = frozenset(tags)
        return self.forward[net]


def attribute(design, cones, name):
    """The unit of a cell that carries no RTL name: the one unit that it feeds, else the one it is fed by."""
    ahead = set()
    for net in design.outputs(name):
        ahead |= {tag[1] for tag in cones.end_tags(net) if tag[0] == "unit"}
    if len(ahead) == 1:
        return next(iter(ahead))
    behind = set()
    for _, net in design.inputs(name):
        behind |= {tag[1] for tag in cones.start_tags(net) if tag[0] == "unit"}
    if len(behind) == 1:
        return next(iter(behind))
    if ahead or behind:
        return "shared by several units"
    return "no unit (ports, scan enable)"


def sram_pin_class(pin):
    for label, pattern in SRAM_PIN_CLASSES:
        if pattern.match(pin):
            return label
    return "other pins"


def hold_class(design, kinds, domains, cones, name):
    """The path class of one hold buffer, from the original driver and the final loads of its chain."""
    driver, driver_pin = walk_back(design, design.net_of(name, "A"))
    loads = walk_forward(design, design.net_of(name, "Y"))
    for owner, pin in loads:
        if owner != "-" and kinds[owner] == "SRAMs":
            return "SRAM inputs", sram_pin_class(pin), driver, loads
    if loads and driver and driver != "-" and kinds[driver] == "registers" and all(
            owner != "-" and kinds[owner] == "registers" and pin == "SI" for owner, pin in loads):
        gates = {domains[driver][1]} | {domains[owner][1] for owner, _ in loads}
        return "scan links QN to SI", "one clock gate or none" if len(gates) == 1 else "different clock gates", driver, loads
    start = cones.start_tags(design.net_of(name, "A"))
    sources = {tag[1] for tag in start if tag[0] == "port"}
    if driver == "-":
        sources.add(cones.port_side(driver_pin))
    elif driver and kinds[driver] == "partitions":
        sources.add("partition pins")
    sinks = set()
    for owner, pin in loads:
        if owner == "-":
            sinks.add(cones.port_side(pin))
        elif kinds[owner] == "partitions":
            sinks.add("partition pins")
    if sources or sinks:
        return ("ports", f"{' and '.join(sorted(sources)) or 'registers'} to {' and '.join(sorted(sinks)) or 'registers'}",
                driver, loads)
    launch = {tag[1] for tag in start if tag[0] == "clock"}
    capture = {tag[1] for tag in cones.end_tags(design.net_of(name, "Y")) if tag[0] == "clock"}
    if launch - capture or len(capture) > 1:
        return ("clock-domain crossings", f"{' and '.join(sorted(launch))} into {' and '.join(sorted(capture))}",
                driver, loads)
    gates = set()
    if driver and driver != "-" and driver in domains:
        gates.add(domains[driver][1])
    gates |= {domains[owner][1] for owner, _ in loads if owner != "-" and owner in domains}
    return "other", "one clock gate or none" if len(gates) <= 1 else "different clock gates", driver, loads


# Tables

def power_of(power, names, field="total"):
    return sum(power[name][field] for name in names)


def main():
    parser = argparse.ArgumentParser(description="Power, cells and area of one level by cause")
    parser.add_argument("--level", required=True)
    parser.add_argument("--run", required=True, help="name of the sign-off run that the folder holds")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--libs", nargs="+", required=True, help="slow-corner Liberty of cells, SRAMs and partitions")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--partition-report", help="the partition's own report.json, at the top")
    parser.add_argument("--partition-run", default="", help="name of the partition's sign-off run")
    parser.add_argument("--ram-master", default="fakeregfile_64x64")
    parser.add_argument("--ir-net", help="supply net whose worst node is placed against the straps")
    parser.add_argument("--config", help="sign-off configuration with the supply sources")
    parser.add_argument("--slack-margin", type=float, default=100.0, help="setup slack in ps counted as large")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except CheckError as error:
        say(NAME, f"FAIL, cannot run: {error}")
        return 1


def run(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    signoff = Path(args.signoff)
    for path in [args.odb, args.spef, args.sdc, args.scan_chains, *args.libs]:
        need_file(path)

    # Read sign-off's figures, its power of each instance and its clock and sequential groups
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw",
            "placed_cells", "cell_area_um2"] + [f"{group}_power_mw" for group in GROUPS]
    report = read_report(signoff / "report.json", keys)
    figures = report["figures"]
    power = read_instances_power(signoff / "power" / "instances.tsv")
    groups = read_clock_groups(signoff / "power" / "clocks.log")
    chains = read_scan_chains(args.scan_chains)
    partition = None
    if args.partition_report:
        partition = read_report(Path(args.partition_report), ["power_mw", "placed_cells", "cell_area_um2"])
    say(NAME, f"{args.level}: {len(power)} instances in {signoff}/power/instances.tsv, run {report.get('name')} "
              f"({report.get('verdict')})")

    # Dump the database and the timing at the slow corner
    db_dir = out / "db"
    env = {"ODB": str(args.odb), "SPEF": str(args.spef), "SDC": str(args.sdc), "LIBS": " ".join(args.libs),
           "OUT": str(db_dir), "RAM_MASTER": args.ram_master}
    for table in db_dir.glob("db_*.tsv"):
        table.unlink()
    run_router(NAME, SCRIPT, env, out / "breakdown_router.log", args.threads)
    design = Design(db_dir, args.ram_master)

    names = list(design.instances)
    if set(names) != set(power):
        only_db = sorted(set(names) - set(power))[:3]
        only_power = sorted(set(power) - set(names))[:3]
        raise CheckError(f"the database and instances.tsv hold different instances: {only_db} only in the database, "
                         f"{only_power} only in instances.tsv")
    for name, row in design.instances.items():
        if power[name]["cell"] != row["master"]:
            raise CheckError(f"{name} is {row['master']} in the database and {power[name]['cell']} in instances.tsv")

    kinds = classify(design, groups)
    unknown = [name for name, kind in kinds.items() if kind == "other"]
    if unknown:
        say(NAME, f"{len(unknown)} cells have names of no known step and count as other, for example {unknown[:3]}")

    # Check the reading against sign-off's own totals
    counted = [name for name, kind in kinds.items() if kind not in UNCOUNTED]
    cell_area = sum(design.instances[name]["area_um2"] for name in counted)
    if len(counted) != figures["placed_cells"] or abs(cell_area - figures["cell_area_um2"]) > 0.01:
        raise CheckError(f"{len(counted)} cells of {cell_area:.3f} um2 counted, sign-off gives {figures['placed_cells']} "
                         f"of {figures['cell_area_um2']:.3f}")
    group_of = {}
    for name in names:
        if kinds[name] in {"SRAMs", "partitions"}:
            group_of[name] = "macro"
        elif name in groups["clock"]:
            group_of[name] = "clock"
        elif name in groups["sequential"]:
            group_of[name] = "sequential"
        else:
            group_of[name] = "combinational"
    for group in ["clock", "sequential", "combinational"]:
        total = mw(power_of(power, [name for name in names if group_of[name] == group]))
        if abs(total - figures[f"{group}_power_mw"]) > 1e-6:
            raise CheckError(f"{group} power adds up to {total:.6f} mW, sign-off gives {figures[group + '_power_mw']:.6f}")
    for field in ["internal", "switching", "leakage"]:
        total = mw(power_of(power, names, field))
        if abs(total - figures[f"{field}_power_mw"]) > 1e-6:
            raise CheckError(f"{field} power adds up to {total:.6f} mW, sign-off gives {figures[field + '_power_mw']:.6f}")
    say(NAME, f"{len(counted)} placed cells of {cell_area:.2f} um2 and the power groups agree with report.json")

    # Find the clock domain and gate of every register, clock gate and SRAM clock pin
    domains = {}
    for name in names:
        if kinds[name] in {"registers", "clock gates"}:
            domains[name] = clock_source(design, name, "CLK")
        elif kinds[name] == "SRAMs":
            for pin in ("wclk", "rclk"):
                domains[(name, pin)] = clock_source(design, name, pin)
    units = {name: unit_of_name(name, args.level) for name in names
             if kinds[name] in {"registers", "clock gates", "SRAMs"}}
    cones = Cones(design, kinds, domains, units, port_side)
    for name in names:
        if name not in units and kinds[name] in {"synthesized logic", "setup repair", "design repair", "port buffers",
                                                 "hold buffers", "other"}:
            units[name] = attribute(design, cones, name)

    source_db = str(args.odb)
    source_power = f"{signoff}/power/instances.tsv"
    source_report = f"{signoff}/report.json"
    sheet = Figures()
    sheet.text(f"Figures of {args.level} from the sign-off run ``{args.run}`` (``{signoff}``, verdict "
               f"{report.get('verdict')}) and its database ``{args.odb}``.")
    sheet.text()

    power_tables(sheet, args, power, kinds, group_of, figures, partition, source_power, source_report)
    unit_tables(sheet, args, power, kinds, units, source_power)
    cell_tables(sheet, args, design, power, kinds, units, domains, cones, partition, source_db)
    vt_tables(sheet, args.level, design, power, kinds, args.slack_margin, source_db, source_power)
    gating_tables(sheet, args, power, kinds, units, domains, source_db, source_power)
    scan_tables(sheet, args, design, kinds, domains, chains, source_db)
    if any(kind == "SRAMs" for kind in kinds.values()):
        sram_tables(sheet, args.level, design, kinds, source_db)
    if args.ir_net:
        ir_tables(sheet, args, design, signoff, source_db)

    sheet.write(out, args.level)
    say(NAME, f"{args.level}: {len(sheet.rows)} figures in {out / 'breakdown.tsv'}, tables in {out / 'breakdown.rst'}")
    return 0


def port_side(port):
    """Which side a port of either level serves: the core side, the PHY side, or test and the rest."""
    if port.startswith(("core_", "port0_", "port1_")):
        return "core-side ports"
    if port.startswith(("phy_", "rx_", "tx_")):
        return "PHY-side ports"
    if port.startswith(("scan_", "test_")):
        return "scan ports"
    if port.startswith(("cfg_", "reg_")):
        return "register ports"
    return "other ports"


def power_tables(sheet, args, power, kinds, group_of, figures, partition, source_power, source_report):
    rows = []
    totals = [0.0, 0.0, 0.0, 0.0]
    for group in GROUPS:
        members = [name for name, value in group_of.items() if value == group]
        values = [mw(power_of(power, members, field)) for field in ("internal", "switching", "leakage", "total")]
        totals = [a + b for a, b in zip(totals, values)]
        rows.append([group, len(members)] + [fmt_mw(value) for value in values])
    rows.append(["all instances", len(group_of)] + [fmt_mw(value) for value in totals])
    note = ("Each instance's group is the one that sign-off's power run gave it (``power/clocks.log``: the cells that "
            "drive a clock, and the registers), SRAMs and partitions are macros, and the rest is combinational. "
            "Power is that of ``power/instances.tsv`` at the typical corner on sign-off's workload. The clock, "
            "sequential and combinational sums equal ``report.json``'s figures.")
    sheet.table(f"Power by sign-off's groups, {args.level} (mW)",
                ["group", "instances", "internal", "switching", "leakage", "total"], rows, source_power, note)

    # What report.json adds for macros beyond their own instances' power
    macro_in_table = mw(power_of(power, [name for name, value in group_of.items() if value == "macro"]))
    added = figures["macro_power_mw"] - macro_in_table
    rows = [["own instances (instances.tsv)", fmt_mw(totals[3] - macro_in_table)],
            ["macros in instances.tsv", fmt_mw(macro_in_table)]]
    partitions = [name for name, kind in kinds.items() if kind == "partitions"]
    srams = [name for name, kind in kinds.items() if kind == "SRAMs"]
    if partitions:
        if partition is None:
            raise CheckError("the level holds partitions, so --partition-report must give their own run's report")
        each = partition["figures"]["power_mw"]
        rows.append([f"{len(partitions)} partitions at their own run's power ({each:.4f} mW each, "
                     f"{args.partition_run or 'partition run'})", fmt_mw(len(partitions) * each)])
        added -= len(partitions) * each
    if srams:
        rows.append([f"added to {len(srams)} SRAMs by sign-off's [power] macro_mw ({added / len(srams):.4f} mW each)",
                     fmt_mw(added)])
    elif abs(added) > 1e-6:
        raise CheckError(f"report.json's macro power exceeds the macros of instances.tsv by {added:.6f} mW")
    total = sum(float(row[1]) for row in rows)
    rows.append(["power_mw", fmt_mw(total)])
    if abs(total - figures["power_mw"]) > 1e-3:
        raise CheckError(f"the parts add up to {total:.4f} mW, report.json's power_mw is {figures['power_mw']:.4f}")
    sheet.table(f"How power_mw is made up, {args.level} (mW)", ["part", "power"], rows, source_report,
                "The sum equals ``report.json``'s power_mw. Internal, switching and leakage in ``report.json`` count "
                "instances.tsv alone.")


def unit_tables(sheet, args, power, kinds, units, source_power):
    columns = ["registers", "clock gates", "synthesized logic", "hold buffers", "repair and port buffers"]
    table = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for name, kind in kinds.items():
        if kind in {"fill", "decap", "taps"}:
            continue
        if kind in {"registers", "clock gates"}:
            column = kind
        elif kind in {"synthesized logic", "other"}:
            column = "synthesized logic"
        elif kind == "hold buffers":
            column = "hold buffers"
        elif kind in BUFFER_KINDS:
            column = "repair and port buffers"
        else:
            continue
        cell = table[units[name]][column]
        cell[0] += 1
        cell[1] += mw(power[name]["total"])
    rest = [("clock tree buffers", ["clock tree buffers"]), ("tie cells", ["tie cells"]), ("spare cells", ["spare cells"]),
            ("SRAMs (instances.tsv)", ["SRAMs"])]
    total = mw(sum(value["total"] for value in power.values()))
    rows = []
    order = sorted(table, key=lambda unit: (unit.startswith(("shared", "no unit")),
                                            -round(sum(cell[1] for cell in table[unit].values()), 9), unit))
    for unit in order:
        cells = table[unit]
        unit_total = sum(cells[column][1] for column in columns)
        rows.append([unit] + [f"{cells[column][0]} / {fmt_mw(cells[column][1])}" for column in columns]
                    + [fmt_mw(unit_total), share(unit_total, total)])
    for label, wanted in rest:
        members = [name for name, kind in kinds.items() if kind in wanted]
        if members:
            value = mw(power_of(power, members))
            rows.append([label] + ["-"] * len(columns[:-1]) + [f"{len(members)} / {fmt_mw(value)}", fmt_mw(value),
                                                               share(value, total)])
    check = sum(float(row[-2]) for row in rows)
    if abs(check - total) > 1e-3:
        raise CheckError(f"the units add up to {check:.4f} mW of {total:.4f}")
    rows.append(["all instances"] + [""] * len(columns) + [fmt_mw(total), "100.0"])
    note = ("Registers and clock gates keep their RTL names, so their unit is the name's path down to the first "
            "``u_`` scope, with generate indices as ``[*]``. A cell that the router or synthesis named (logic, "
            "repair, port and hold buffers) goes to the one unit whose registers, clock-gate enables or SRAM pins its "
            "outputs reach through logic, else to the one unit whose registers or SRAM outputs feed it. Scan enable "
            "and clock pins are not followed. Cells that reach several units both ways stay shared, and cells "
            "between ports and scan enable alone have no unit. Each cell reads count / mW.")
    sheet.table(f"Power by unit, {args.level}",
                ["unit"] + columns + ["total mW", "share %"], rows, source_power, note)


def cell_tables(sheet, args, design, power, kinds, units, domains, cones, partition, source_db):
    total_power = mw(sum(value["total"] for value in power.values()))
    counted_area = sum(design.instances[name]["area_um2"] for name, kind in kinds.items() if kind not in UNCOUNTED)
    rows = []
    logic_units = Counter()
    logic_area = defaultdict(float)
    for kind in KINDS:
        members = [name for name, value in kinds.items() if value == kind]
        if not members:
            continue
        area = sum(design.instances[name]["area_um2"] for name in members)
        value = mw(power_of(power, members))
        counted = "no" if kind in UNCOUNTED else "yes"
        rows.append([kind, len(members), fmt_area(area), share(area, counted_area) if counted == "yes" else "-",
                     fmt_mw(value), share(value, total_power), counted])
    placed = sum(int(row[1]) for row in rows if row[-1] == "yes")
    rows.append(["placed cells (sign-off)", placed, fmt_area(counted_area), "100.0", "", "", ""])
    note = ("Kinds come from the router's names and the cell types (see the origin table). Sign-off's placed_cells "
            "and cell_area_um2 leave out fill, decap and taps, and macros count apart; the last column says whether "
            "a kind is counted, and the placed-cell row equals ``report.json``.")
    sheet.table(f"Cells by kind, {args.level}",
                ["kind", "cells", "area um2", "area %", "power mW", "power %", "counted"], rows, source_db, note)

    # Synthesized logic by unit
    for name, kind in kinds.items():
        if kind == "synthesized logic":
            logic_units[units[name]] += 1
            logic_area[units[name]] += design.instances[name]["area_um2"]
    registers = Counter(units[name] for name, kind in kinds.items() if kind == "registers")
    register_area = defaultdict(float)
    for name, kind in kinds.items():
        if kind == "registers":
            register_area[units[name]] += design.instances[name]["area_um2"]
    rows = []
    for unit in sorted(set(logic_units) | set(registers),
                       key=lambda unit: (unit.startswith(("shared", "no unit")),
                                         -round(logic_area[unit] + register_area[unit], 6), unit)):
        rows.append([unit, registers[unit], fmt_area(register_area[unit]), logic_units[unit], fmt_area(logic_area[unit])])
    rows.append(["all", sum(registers.values()), fmt_area(sum(register_area.values())), sum(logic_units.values()),
                 fmt_area(sum(logic_area.values()))])
    sheet.table(f"Registers and synthesized logic by unit, {args.level}",
                ["unit", "registers", "area um2", "logic cells", "area um2"], rows, source_db,
                "Logic is attributed to units as in the power table.")

    # Hold buffers by path class
    classes = {}
    for name, kind in kinds.items():
        if kind == "hold buffers":
            classes[name] = hold_class(design, kinds, domains, cones, name)
    rows = []

    def hold_row(label, paths, members):
        area = sum(design.instances[name]["area_um2"] for name in members)
        rows.append([label, paths, len(members), fmt_area(area), fmt_mw(mw(power_of(power, members)))])

    for label in HOLD_CLASSES:
        members = [name for name, value in classes.items() if value[0] == label]
        hold_row(label, "all", members)
        subs = Counter(classes[name][1] for name in members)
        if len(subs) > 1:
            for sub, _ in subs.most_common():
                hold_row(label, sub, [name for name in members if classes[name][1] == sub])
    hold_row("all hold buffers", "", list(classes))
    note = ("Each hold buffer is followed back through every buffer and inverter to its original driver and forward "
            "to its final loads. The first class that fits is taken: an SRAM pin among the loads; SI pins fed straight from a "
            "register's QN; a port or partition pin at either end, or behind the logic that drives it; a launching "
            "clock that differs from the capturing one; else other. The detail splits scan links and other paths "
            "by whether their registers sit under one clock gate, and ports by where the path starts and ends.")
    sheet.table(f"Hold buffers by path class, {args.level}",
                ["class", "paths", "buffers", "area um2", "power mW"], rows, source_db, note, keys=2)
    with open(Path(args.out) / "hold_buffers.tsv", "w") as file:
        file.write("# written by scripts/breakdown.py\n")
        file.write("buffer\tclass\tdetail\tdriver\tloads\n")
        for name in sorted(classes):
            label, detail, driver, loads = classes[name]
            file.write("\t".join([name, label, detail, str(driver), " ".join(f"{owner}/{pin}" for owner, pin in loads)]) + "\n")

    # Repair and port buffers by what their chains join
    def end_label(owner):
        if owner == "-":
            return "ports"
        kind = kinds[owner]
        if kind in {"partitions", "SRAMs", "registers", "clock gates", "tie cells"}:
            return {"partitions": "partition pins", "clock gates": "clock gates"}.get(kind, kind)
        return "logic"

    rows = []
    for kind in ["setup repair", "design repair", "port buffers"]:
        members = [name for name, value in kinds.items() if value == kind and design.is_repeater(name)]
        if not members:
            continue
        paths = defaultdict(list)
        for name in members:
            driver, _ = walk_back(design, design.net_of(name, "A") or "")
            start = "nothing" if driver is None else end_label(driver)
            finish = sorted({end_label(owner) for owner, _ in walk_forward(design, design.net_of(name, "Y"))})
            paths[f"{start} to {' and '.join(finish) or 'nothing'}"].append(name)
        ranked = sorted(paths.items(), key=lambda item: (-len(item[1]), item[0]))
        shown = ranked[:6]
        rest = [name for _, names in ranked[6:] for name in names]
        for label, names in shown + ([("other paths", rest)] if rest else []):
            area = sum(design.instances[name]["area_um2"] for name in names)
            rows.append([kind, label, len(names), fmt_area(area), fmt_mw(mw(power_of(power, names)))])
    if rows:
        sheet.table(f"Repair and port buffers by what they join, {args.level}",
                    ["kind", "from driver to loads", "buffers", "area um2", "power mW"], rows, source_db,
                    "Each buffer's chain is followed through buffers and inverters to its original driver and final "
                    "loads, as for hold buffers; logic means a synthesized or repair cell other than a buffer. Cells that "
                    "setup repair rebuilt (remap) are logic, not buffers, and are left out here.", keys=2)

    # Origin of each kind's names
    origins = {
        "registers": "synthesis, RTL names; scan flops swapped in by flow/scan_swap.tcl",
        "synthesized logic": "synthesis (_N_), and ECO cones (eco_cell_N) where an ECO added them",
        "setup repair": "repair_timing -setup: rebuffer, split, remap (logic rebuilt), clone",
        "design repair": "repair_design: load_slew (slew, load, fanout), max_length (long wires)",
        "port buffers": "buffer_ports in flow/place.tcl: input, output",
        "hold buffers": "repair_timing -hold in flow/cts.tcl and flow/route_global.tcl, and in flow/eco.tcl where "
                        "routed timing misses: hold",
        "clock tree buffers": "clock_tree_synthesis in flow/cts.tcl: clkbuf, clkbuf_leaf, clkload",
        "clock gates": "RTL clock_gate instances (ICG cells); SRAM gates resized to RAM_CLOCK_GATE in flow/cts.tcl",
        "tie cells": "synthesis (_N_), and repair_design in flow/place.tcl, which gives a tied pin a tie of its own "
                     "named after the pin's instance",
        "taps": "tapcell in the floorplan scripts: TAP_TAPCELL_ROW, PHY_EDGE_ROW",
        "fill": "filler_placement in flow/final.tcl",
    }
    rows = []
    for kind in KINDS:
        members = [name for name, value in kinds.items() if value == kind]
        if not members:
            continue
        if kind in {"registers", "clock gates", "SRAMs", "partitions"}:
            shown = "RTL names"
        else:
            prefixes = Counter(re.sub(r"\d+", "N", name.split(".")[-1]) for name in members)
            shown = ", ".join(f"{prefix} {count}" for prefix, count in prefixes.most_common(4))
        rows.append([kind, len(members), origins.get(kind, "-"), shown])
    sheet.table(f"Origin of each kind, {args.level}", ["kind", "cells", "made by", "names"], rows, source_db,
                "The steps are those of the flow scripts; the names are the database's, digits shown as N.")

    if partition is not None:
        partitions = [name for name, kind in kinds.items() if kind == "partitions"]
        figures = partition["figures"]
        count = len(partitions)
        rows = [["placed cells", figures["placed_cells"], count * figures["placed_cells"]],
                ["cell area um2", fmt_area(figures["cell_area_um2"]), fmt_area(count * figures["cell_area_um2"])],
                ["power mW", fmt_mw(figures["power_mw"]), fmt_mw(count * figures["power_mw"])]]
        sheet.table(f"What the {count} partitions add at the top", ["figure", "one partition", f"{count} copies"],
                    rows, args.partition_report,
                    "The top's placed_cells and cell_area_um2 count its own cells; its power_mw counts each partition "
                    "at its own run's power.")


def vt_tables(sheet, level, design, power, kinds, margin, source_db, source_power):
    rows = []
    totals = defaultdict(lambda: [0, 0.0])
    fast = {"L": [0, 0.0], "SL": [0, 0.0]}
    for kind in KINDS:
        members = [name for name, value in kinds.items() if value == kind]
        counts = defaultdict(lambda: [0, 0.0])
        for name in members:
            match = VT.search(design.instances[name]["master"])
            if not match or kind in {"fill", "taps"}:
                continue
            entry = counts[match.group(1)]
            entry[0] += 1
            entry[1] += power[name]["leakage"] * 1e6
            totals[match.group(1)][0] += 1
            totals[match.group(1)][1] += power[name]["leakage"] * 1e6
            slack = design.instances[name]["slack"]
            if match.group(1) in fast and slack is not None and slack > margin:
                fast[match.group(1)][0] += 1
                fast[match.group(1)][1] += power[name]["leakage"] * 1e6
        if counts:
            rows.append([kind] + [f"{counts[vt][0]} / {counts[vt][1]:.3f}" for vt in ("R", "L", "SL")])
    rows.append(["all"] + [f"{totals[vt][0]} / {totals[vt][1]:.3f}" for vt in ("R", "L", "SL")])
    sheet.table(f"Threshold voltage by kind, {level} (cells / leakage uW)", ["kind", "RVT", "LVT", "SLVT"], rows,
                source_power,
                "Leakage is sign-off's, at the typical corner; taps and fill are left out.")
    rows = [[f"{label} cells", totals[vt][0], f"{totals[vt][1]:.3f}", fast[vt][0], f"{fast[vt][1]:.3f}"]
            for label, vt in (("LVT", "L"), ("SLVT", "SL"))]
    sheet.table(f"LVT and SLVT cells with more than {margin:.0f} ps of setup slack, {level}",
                ["cells", "count", "leakage uW", f"slack > {margin:.0f} ps", "their leakage uW"], rows, source_db,
                "Slack is the worst setup slack at the cell's outputs, functional mode, slow corner, propagated clocks, "
                "the flow's extracted parasitics, read in the router.")


def gating_tables(sheet, args, power, kinds, units, domains, source_db, source_power):
    rows = []
    per_unit = defaultdict(lambda: [0, 0, set(), 0.0, 0.0, 0, 0.0])
    for name, kind in kinds.items():
        if kind == "registers":
            entry = per_unit[units[name]]
            entry[0] += 1
            if domains[name][1]:
                entry[1] += 1
                entry[2].add(domains[name][1])
                entry[3] += mw(power[name]["total"])
            else:
                entry[4] += mw(power[name]["total"])
                if ENABLE_REGISTER.search(name):
                    entry[5] += 1
                    entry[6] += mw(power[name]["total"])

    def each(value, count):
        return f"{1e3 * value / count:.3f}" if count else "-"

    for unit in sorted(per_unit, key=lambda unit: (-per_unit[unit][0], unit)):
        flops, gated, gates, gated_mw, free_mw, enabled, enabled_mw = per_unit[unit]
        rows.append([unit, flops, gated, flops - gated, len(gates), share(gated, flops), fmt_mw(gated_mw),
                     fmt_mw(free_mw), each(gated_mw, gated), each(free_mw, flops - gated), enabled, fmt_mw(enabled_mw)])
    totals = [sum(entry[index] for entry in per_unit.values()) for index in (0, 1, 3, 4, 5, 6)]
    flops, gated, gated_mw, free_mw, enabled, enabled_mw = totals
    rows.append(["all", flops, gated, flops - gated, len(set().union(*[entry[2] for entry in per_unit.values()])),
                 share(gated, flops), fmt_mw(gated_mw), fmt_mw(free_mw), each(gated_mw, gated),
                 each(free_mw, flops - gated), enabled, fmt_mw(enabled_mw)])
    sheet.table(f"Clock gating by unit, {args.level}",
                ["unit", "registers", "behind a gate", "free-running", "gates", "gated %", "gated mW", "free mW",
                 "uW per gated", "uW per free", "free with enable", "their mW"], rows, f"{source_db}, {source_power}",
                "A register is behind a gate when a clock gate lies between its clock pin and the clock port. Power is "
                "the registers' own, from instances.tsv. A free-running register has an enable where synthesis named "
                "it as an enable flop (DFFE in its name), so a gate could stand in for its feedback multiplexer.")
    total = mw(sum(value["total"] for value in power.values()))
    rows = []
    for label, wanted in (("clock tree buffers", {"clock tree buffers"}), ("clock gates", {"clock gates"})):
        members = [name for name, kind in kinds.items() if kind in wanted]
        value = mw(power_of(power, members))
        rows.append([label, len(members), fmt_mw(value), share(value, total)])
    registers = [name for name, kind in kinds.items() if kind == "registers"]
    value = mw(power_of(power, registers))
    rows.append(["registers (sequential)", len(registers), fmt_mw(value), share(value, total)])
    rows.append(["all instances", len(power), fmt_mw(total), "100.0"])
    sheet.table(f"Clock tree and register power, {args.level}", ["cells", "count", "power mW", "share %"], rows,
                source_power)


def scan_tables(sheet, args, design, kinds, domains, chains, source_db):
    previous = {}
    for name, kind in kinds.items():
        if kind == "registers" and "SI" in design.pins.get(name, {}):
            driver, pin = walk_back(design, design.net_of(name, "SI"))
            previous[name] = (driver, pin)
    following = {}
    starts = {}
    for name, (driver, pin) in previous.items():
        if driver == "-":
            starts[pin] = name
        elif driver is not None:
            if driver in following:
                raise CheckError(f"two scan flops follow {driver}: {following[driver]} and {name}")
            following[driver] = name
    links = []
    for chain in chains:
        port = f"scan_in[{chain['port']}]"
        if port not in starts:
            raise CheckError(f"no scan flop's SI is driven from {port}, which scan_chains.rpt lists")
        order = [starts[port]]
        while order[-1] in following and len(order) <= chain["length"]:
            order.append(following[order[-1]])
        if len(order) != chain["length"] or order[0] != chain["first"] or order[-1] != chain["last"]:
            raise CheckError(f"chain {chain['port']} runs {len(order)} flops from {order[0]} to {order[-1]} in the "
                             f"database, scan_chains.rpt gives {chain['length']} from {chain['first']} to {chain['last']}")
        links.extend(zip(order, order[1:]))
    arrivals = {}
    for row in design.clock_pins:
        if row["arrival_late_ps"] != "-" and row["arrival_early_ps"] != "-":
            arrivals.setdefault((row["instance"], row["pin"]),
                                (float(row["arrival_late_ps"]), float(row["arrival_early_ps"])))

    def hold_count(name):
        count = 0
        net = design.net_of(name, "SI")
        while net in design.driver:
            owner, _ = design.driver[net]
            if owner == "-" or not design.is_buffer(owner):
                break
            count += kinds[owner] == "hold buffers"
            net = design.net_of(owner, "A")
        return count

    kinds_of_link = defaultdict(lambda: [0, 0, 0, [], []])
    for launch, capture in links:
        launch_gate, capture_gate = domains[launch][1], domains[capture][1]
        if launch_gate == capture_gate:
            label = "under one clock gate" if launch_gate else "both free-running"
        elif launch_gate and capture_gate:
            label = "between two clock gates"
        else:
            label = "between a gate and a free-running clock"
        entry = kinds_of_link[label]
        entry[0] += 1
        buffers = hold_count(capture)
        entry[1] += buffers > 0
        entry[2] += buffers
        penalty, apart = hold_penalty(design, arrivals, launch, capture)
        if penalty is not None:
            entry[3].append(penalty)
            entry[4].append(apart)
    rows = []
    for label in ["under one clock gate", "both free-running", "between two clock gates",
                  "between a gate and a free-running clock"]:
        count, buffered, buffers, penalties, apart = kinds_of_link[label]
        mean = f"{sum(penalties) / len(penalties):.1f}" if penalties else "-"
        cells = f"{sum(apart) / len(apart):.1f}" if apart else "-"
        rows.append([label, count, buffered, buffers, mean, cells])
    rows.append(["all links", len(links), sum(entry[1] for entry in kinds_of_link.values()),
                 sum(entry[2] for entry in kinds_of_link.values()), "", ""])
    sheet.table(f"Scan links by clock gate, {args.level}",
                ["links", "count", "with hold buffers", "hold buffers", "clock penalty ps", "clock cells apart"], rows,
                f"{args.scan_chains}, {source_db}",
                f"The {len(chains)} chains of ``{args.scan_chains}``, followed in the database from each scan_in port "
                "through QN and SI. The clock penalty is the mean of the capturing flop's late clock arrival less the "
                "launching flop's early one, less the pessimism that the clock cells both share give back, functional "
                "mode at the slow corner with the constraints' derates. The last column counts the clock cells on the "
                "two paths after they part.")


def sram_tables(sheet, level, design, kinds, source_db):
    buffers = Counter()
    buffered_pins = set()
    for name, kind in kinds.items():
        if kind != "hold buffers":
            continue
        for owner, pin in walk_forward(design, design.net_of(name, "Y")):
            if owner != "-" and kinds[owner] == "SRAMs":
                buffers[(owner, pin)] += 1
                buffered_pins.add((owner, pin))
    arrival = {(row["instance"], row["pin"]): float(row["arrival_late_ps"]) for row in design.clock_pins
               if row["arrival_late_ps"] != "-"}
    classes = defaultdict(lambda: [0, 0, 0, [], [], []])
    for row in design.macro_paths:
        key = (row["instance"], row["pin"])
        label = sram_pin_class(row["pin"])
        entry = classes[label]
        entry[0] += 1
        entry[1] += key in buffered_pins
        entry[2] += buffers[key]
        start = row["startpoint"].rsplit("/", 1)[0]
        if (start, "CLK") in arrival and row["end_clock_late_ps"] != "-":
            entry[3].append(arrival[(start, "CLK")])
            entry[4].append(float(row["end_clock_late_ps"]))
        if row["hold_slack_ps"] != "-":
            entry[5].append(float(row["hold_slack_ps"]))

    def spread(values):
        return f"{min(values):.1f} to {max(values):.1f}" if values else "-"

    rows = []
    for label in [label for label, _ in SRAM_PIN_CLASSES] + ["other pins"]:
        if label not in classes:
            continue
        pins, buffered, count, launch, capture, slack = classes[label]
        rows.append([label, pins, buffered, count, spread(launch), spread(capture), spread(slack)])
    sheet.table(f"SRAM inputs: hold buffers and clock arrivals, {level}",
                ["pins", "count", "buffered", "hold buffers", "launch clock ps", "SRAM clock ps", "hold slack ps"],
                rows, source_db,
                "Each SRAM input's worst hold path, from the router's timing at the slow corner with propagated "
                "clocks: the late arrival at its launching register's clock pin and at the SRAM clock pin that "
                "captures it, and its hold slack there. Tied pins have no path.")


def ir_tables(sheet, args, design, signoff, source_db):
    path = signoff / "ir" / f"{args.ir_net}.voltage.csv"
    worst, nodes = read_voltages(path)
    straps = [row for row in design.straps if row["net"] == args.ir_net and row["layer"] == "M9"]
    if not straps:
        raise CheckError(f"the database has no M9 strap of {args.ir_net}")
    vertical = all(row["y1_um"] - row["y0_um"] > row["x1_um"] - row["x0_um"] for row in straps)
    centres = sorted(((row["x0_um"] + row["x1_um"]) / 2 if vertical else (row["y0_um"] + row["y1_um"]) / 2)
                     for row in straps)
    position = worst["x"] if vertical else worst["y"]
    nearest = min(centres, key=lambda centre: abs(centre - position))
    index = centres.index(nearest)
    pitch = [centres[i + 1] - centres[i] for i in range(max(index - 1, 0), min(index + 1, len(centres) - 1))]
    rows = [["worst node", f"{worst['instance']} ({worst['layer']}), x {worst['x']:.2f}, y {worst['y']:.2f} um"],
            ["drop", f"{worst['volts'] * 1e3:.2f} mV"],
            [f"M9 {args.ir_net} straps", f"{len(straps)}, {'vertical' if vertical else 'horizontal'}"],
            ["nearest strap centre", f"{nearest:.2f} um, {abs(nearest - position):.2f} um away"],
            ["strap pitch there", ", ".join(f"{value:.2f}" for value in pitch) + " um"],
            ["straps on either side", f"{sum(centre < position for centre in centres)} "
                                      f"{'west' if vertical else 'south'}, {sum(centre > position for centre in centres)} "
                                      f"{'east' if vertical else 'north'}; outermost at {centres[0]:.2f} and {centres[-1]:.2f} um"]]
    if args.config:
        config = tomllib.loads(need_file(args.config).read_text())
        sources = config.get("power", {}).get("sources", {}).get(args.ir_net, [])
        if sources:
            closest = min(sources, key=lambda s: abs(s[1] - worst["x"]) + abs(s[2] - worst["y"]))
            distance = ((closest[1] - worst["x"]) ** 2 + (closest[2] - worst["y"]) ** 2) ** 0.5
            rows.append(["nearest feed point", f"{closest[0]} at x {closest[1]:.2f}, y {closest[2]:.2f} um, "
                                               f"{distance:.1f} um away, of {len(sources)}"])
    sheet.table(f"Worst {args.ir_net} node against the M9 straps", ["figure", "value"], rows,
                f"{path}, {source_db}",
                f"The worst of the {nodes} nodes of ``{path}``; straps from the database, feed points from "
                f"``{args.config or 'no configuration'}``.")


if __name__ == "__main__":
    sys.exit(main())
