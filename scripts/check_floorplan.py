#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PASS_THROUGH = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}

# Targets of each level, from the specification's floorplan and scan plan
TARGETS = {
    "brubru_lane": {
        "aspect": 2.0,
        "start_utilization": 0.58,
        "signal_top_layer": "M6",
        "supply_top_layer": "M6",
        "pin_layers": {"M4", "M6"},
        "chains_parameter": "LANE_SCAN_CHAINS",
        "chain_length": 400,
    },
    "brubru_ll": {
        "signal_top_layer": "M7",
        "supply_top_layer": "M9",
        "channel_um": 12.0,
        "chains_parameter": "SCAN_CHAINS",
        "chain_length": 400,
    },
}


class Results:
    def __init__(self):
        self.lines = []

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.lines.append(name)


def statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    return [part.split() for part in text.split(";")]


def unescape(name):
    return name.replace("\\", "")


# LEF: sizes, classes and pin shapes of the masters
def read_lef(paths):
    masters = {}
    for path in paths:
        words = re.sub(r"#[^\n]*", "", Path(path).read_text(errors="replace")).replace(";", " ; ").split()
        current = pin = None
        at = 0
        while at < len(words):
            word = words[at]
            if word == "MACRO":
                current = {"name": words[at + 1], "class": "", "size": (0.0, 0.0), "pins": {}}
                masters[words[at + 1]] = current
                at += 2
            elif current is None:
                at += 1
            elif word == "CLASS":
                stop = words.index(";", at)
                current["class"] = " ".join(words[at + 1:stop])
                at = stop
            elif word == "SIZE":
                current["size"] = (float(words[at + 1]), float(words[at + 3]))
                at += 4
            elif word == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                current["pins"][words[at + 1]] = pin
                at += 2
            elif word in ("DIRECTION", "USE") and pin is not None:
                pin[word.lower()] = words[at + 1]
                at += 2
            elif word == "RECT" and pin is not None:
                pin["rects"].append(tuple(float(value) for value in words[at + 1:at + 5]))
                at += 5
            elif word == "END" and at + 1 < len(words):
                if words[at + 1] == current["name"]:
                    current = pin = None
                elif pin is not None and words[at + 1] in current["pins"]:
                    pin = None
                at += 2
            else:
                at += 1
    return masters


# DEF: outline, rows, placed cells, pins, nets, supply wires and fences
def read_def(path):
    design = {"units": 1000.0, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_layers": set(), "signal_layers": set(), "regions": {}, "groups": {}}
    section = None
    for words in statements(Path(path).read_text(errors="replace")):
        if not words:
            continue
        head = words[0]
        if head == "END" and len(words) > 1 and words[1] != "DESIGN":
            section = None if section == words[1] else section
            words = words[2:]
            if not words:
                continue
            head = words[0]
        if section is None:
            if head == "UNITS":
                design["units"] = float(words[3])
            elif head == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                design["rows"].append(words)
            elif head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "REGIONS", "GROUPS"):
                section = head
            continue
        if head != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            entry = {"master": words[2], "placed": None, "orient": "N"}
            for at, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    entry["placed"] = (float(words[at + 2]), float(words[at + 3]))
                    entry["orient"] = words[at + 5]
            design["components"][name] = entry
        elif section == "PINS":
            entry = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else name, "layers": set(), "placed": None,
                     "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "",
                     "supply": "SPECIAL" in words or "POWER" in words or "GROUND" in words}
            for at, word in enumerate(words):
                if word == "LAYER":
                    entry["layers"].add(words[at + 1])
                elif word in ("PLACED", "FIXED"):
                    entry["placed"] = (float(words[at + 2]), float(words[at + 3]))
            design["pins"][name] = entry
        elif section == "NETS":
            ends = []
            at = 2
            while at < len(words) and words[at] == "(":
                ends.append((unescape(words[at + 1]), unescape(words[at + 2])))
                at += 4
            design["nets"][name] = ends
            design["signal_layers"] |= {word for word in words if word in LAYERS}
        elif section == "SPECIALNETS":
            design["special_layers"] |= {word for word in words if word in LAYERS}
        elif section == "REGIONS":
            numbers = [float(word) for word in words[2:] if re.fullmatch(r"-?\d+(\.\d+)?", word)]
            design["regions"][name] = [tuple(numbers[at:at + 4]) for at in range(0, len(numbers) - 3, 4)]
        elif section == "GROUPS":
            region = words[words.index("REGION") + 1] if "REGION" in words else ""
            design["groups"][name] = {"region": unescape(region), "members": [unescape(word) for word in words[2:] if word not in ("+", "REGION", region)]}
    return design


def scan_chain_count(parameter):
    text = (ROOT / "rtl" / "brubru_pkg.sv").read_text()
    values = {key: value for key, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text)}
    expression = values[parameter]
    for key, value in values.items():
        expression = re.sub(rf"\b{key}\b", f"({value})", expression)
    if not re.fullmatch(r"[\d\s()+*-]+", expression):
        raise ValueError(f"{parameter} in brubru_pkg.sv is not a plain sum of numbers: {expression}")
    return int(eval(expression, {"__builtins__": {}}))


def pass_pins(master):
    for prefix, pins in PASS_THROUGH.items():
        if master.startswith(prefix):
            return pins
    return None


class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        for net, ends in design["nets"].items():
            for instance, pin in ends:
                self.net_of[instance, pin] = net
                if instance == "PIN":
                    continue
                if pin in ("QN", "Q", "Y", "GCLK", "CON", "H", "L"):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        self.port_net = {name: pin["net"] for name, pin in design["pins"].items()}
        for net, ends in design["nets"].items():
            for instance, pin in ends:
                if instance == "PIN":
                    self.port_net[pin] = net

    def master(self, instance):
        return self.design["components"][instance]["master"]

    def forward(self, net):
        """The loads of a net, through buffers and inverters."""
        found, waiting, seen = [], [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                through = pass_pins(self.master(instance))
                if through and through[0] == pin and not self.master(instance).startswith("ICG"):
                    waiting.append(self.net_of.get((instance, through[1])))
                else:
                    found.append((instance, pin))
        return found

    def reaches_port(self, net, port):
        """Whether a net reaches a port, through buffers and inverters."""
        waiting, seen = [net], set()
        while waiting:
            net = waiting.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            if self.port_net.get(port) == net:
                return True
            for instance, pin in self.loads.get(net, []):
                through = pass_pins(self.master(instance))
                if through and through[0] == pin and not self.master(instance).startswith("ICG"):
                    waiting.append(self.net_of.get((instance, through[1])))
        return False

    def clock_root(self, instance):
        """The clock port that reaches a flop, back through buffers, inverters and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(64):
            ports = [name for name, other in self.port_net.items() if other == net and self.design["pins"][name]["direction"] == "INPUT"]
            if ports:
                return ports[0]
            source = self.driver.get(net)
            if source is None:
                return None
            through = pass_pins(self.master(source[0]))
            if not through:
                return None
            net = self.net_of.get((source[0], through[0]))
        return None


def side_of(point, box):
    x, y = point
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get)


def placed_box(component, master, units):
    x, y = (value / units for value in component["placed"])
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_outline(result, design, targets):
    die = [value / design["units"] for value in design["die"]]
    width, height = die[2] - die[0], die[3] - die[1]
    if "aspect" in targets:
        aspect = width / height
        result.check("outline", abs(aspect - targets["aspect"]) <= 0.05 * targets["aspect"],
                     f"{width:.2f} x {height:.2f} um, aspect {aspect:.3f} west to east (target {targets['aspect']:g})")
    return die


def core_box(design):
    units = design["units"]
    boxes = []
    for words in design["rows"]:
        x, y = float(words[3]) / units, float(words[4]) / units
        count = int(words[words.index("DO") + 1]) if "DO" in words else 1
        step = float(words[words.index("STEP") + 1]) / units if "STEP" in words else 0.0
        boxes.append((x, y, x + count * step, y))
    if not boxes:
        return None
    heights = sorted({box[1] for box in boxes})
    pitch = heights[1] - heights[0] if len(heights) > 1 else 0.27
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[1] for box in boxes) + pitch)


def check_utilization(result, design, masters, targets):
    if "start_utilization" not in targets:
        return
    core = core_box(design)
    if core is None:
        result.check("utilization", False, "the DEF has no rows")
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = start = 0.0
    missing = set()
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            missing.add(component["master"])
            continue
        if not master["class"].startswith("CORE") or "WELLTAP" in master["class"] or "SPACER" in master["class"]:
            continue
        area = master["size"][0] * master["size"][1]
        placed += area
        # Scan flops come in after sizing, so count each at the area of its plain twin
        plain = re.sub(r"^SDFHx(\d)", r"DFFHQNx\1", component["master"])
        start += masters[plain]["size"][0] * masters[plain]["size"][1] if plain in masters else area
    if missing:
        result.check("utilization", False, f"no LEF for {', '.join(sorted(missing)[:3])}")
        return
    # The outline was sized for this share and is kept since, so a smaller netlist leaves it emptier
    share = start / core_area
    result.check("utilization", share <= targets["start_utilization"] + 0.02,
                 f"{100 * share:.1f}% at the floorplan's sizing, {100 * placed / core_area:.1f}% as placed "
                 f"(at most {100 * targets['start_utilization']:.0f}% at the start, which sized the outline)")


def lane_pin_place(name):
    """Edge and half of a partition pin."""
    if re.match(r"(rx_clk|rx_rst_n|phy_rx_)", name):
        return "west", "north"
    if re.match(r"(tx_clk|tx_rst_n|phy_tx_|phy_rate)", name):
        return "west", "south"
    if name.startswith("core_rx_"):
        return "east", "north"
    if name.startswith("core_tx_"):
        return "east", "south"
    return "east", None


def top_pin_place(name):
    """Edge of a top pin and the lane or port that orders it along that edge."""
    lane = re.match(r"(rx_clk|tx_clk|rx_rst_n|tx_rst_n|phy_\w+?)(\d)(\[\d+\])?$", name)
    if lane:
        return "west", int(lane[2])
    port = re.match(r"port(\d)_", name)
    if port:
        return "east", int(port[1])
    if name in ("core_clk", "core_rst_n"):
        return "east", None
    if name.startswith(("reg_", "cfg_")):
        return "north", None
    if name.startswith(("scan_", "test_mode")):
        return "south", None
    return None, None


def check_pins(result, design, die, level, targets):
    units = design["units"]
    wrong_side, wrong_half, wrong_layer, unplaced = [], [], [], []
    order = defaultdict(list)
    middle = (die[1] + die[3]) / 2
    signals = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in sorted(signals.items()):
        if pin["placed"] is None:
            unplaced.append(name)
            continue
        point = (pin["placed"][0] / units, pin["placed"][1] / units)
        side = side_of(point, die)
        if level == "brubru_lane":
            edge, half = lane_pin_place(name)
            if half and (point[1] > middle) != (half == "north"):
                wrong_half.append(name)
            if not pin["layers"] <= targets["pin_layers"]:
                wrong_layer.append(f"{name} on {'/'.join(sorted(pin['layers']))}")
        else:
            edge, rank = top_pin_place(name)
            if rank is not None:
                order[edge].append((rank, point[1], name))
            if any(LAYERS.index(layer) > LAYERS.index(targets["signal_top_layer"]) for layer in pin["layers"] if layer in LAYERS):
                wrong_layer.append(f"{name} on {'/'.join(sorted(pin['layers']))}")
        if edge and side != edge:
            wrong_side.append(f"{name} on the {side} edge")
    result.check("pins/placed", not unplaced, f"{len(unplaced)} unplaced" + (f": {', '.join(unplaced[:3])}" if unplaced else ""))
    result.check("pins/sides", not wrong_side, "; ".join(wrong_side[:4]) or f"{len(signals)} pins on their edges")
    if level == "brubru_lane":
        result.check("pins/halves", not wrong_half, ", ".join(wrong_half[:4]) or "receive pins in the north half, transmit in the south")
    else:
        # Lane 0 and port 0 lie north, so every pin of a lower number is above every pin of a higher one
        crossed = [f"{edge} {low[2]} below {high[2]}" for edge, pins in order.items() for low in pins for high in pins
                   if low[0] < high[0] and low[1] < high[1]]
        result.check("pins/order", not crossed, "; ".join(crossed[:3]) or "lanes and ports in order, number 0 north")
    result.check("pins/layers", not wrong_layer, ", ".join(wrong_layer[:4]) or "every pin on an allowed layer")


def check_layers(result, design, targets):
    signal = [layer for layer in design["signal_layers"] if LAYERS.index(layer) > LAYERS.index(targets["signal_top_layer"])]
    supply = [layer for layer in design["special_layers"] if LAYERS.index(layer) > LAYERS.index(targets["supply_top_layer"])]
    result.check("layers/signal", not signal, f"signal wires on {', '.join(sorted(signal))}" if signal else f"no signal wire above {targets['signal_top_layer']}")
    result.check("layers/supply", not supply, f"supply wires on {', '.join(sorted(supply))}" if supply else f"no supply wire above {targets['supply_top_layer']}")


def check_flow_layers(result, level, targets, scripts):
    """Routing layer settings in the flow's scripts for this level."""
    found = []
    for path in scripts:
        own = "lane" in path.stem if level == "brubru_lane" else "top" in path.stem
        if not own and ("lane" in path.stem or "top" in path.stem):
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            for kind, layer in re.findall(r"-(signal|clock)\s+\{?M\d-(M\d)", line if "set_routing_layers" in line else ""):
                found.append((f"{path.name}:{number} {kind}", layer))
    high = [place for place, layer in found if LAYERS.index(layer) > LAYERS.index(targets["signal_top_layer"])]
    result.check("layers/flow", bool(found) and not high,
                 f"{', '.join(high)} route above {targets['signal_top_layer']}" if high else
                 f"{len(found)} routing layer settings up to {targets['signal_top_layer']}" if found else "no script of the flow sets the routing layers")


def check_fences(result, design, masters, die):
    """Each half's synchronizers are fenced where its lane-clock logic in the west meets the core logic in the east."""
    units = design["units"]
    middle_y = (die[1] + die[3]) / 2
    netlist = Netlist(design)
    fenced = {member for group in design["groups"].values() for member in group["members"]}
    flops = defaultdict(list)
    for name, component in design["components"].items():
        if re.match(r"(SDFH|DFFHQN)", component["master"]) and component["placed"] and name not in fenced:
            box = placed_box(component, masters[component["master"]], units)
            flops[netlist.clock_root(name), (box[1] + box[3]) / 2 > middle_y].append((box[0] + box[2]) / 2)
    for name, lane_clock, north in (("rx_sync", "rx_clk", True), ("tx_sync", "tx_clk", False)):
        boxes = design["regions"].get(name)
        if not boxes:
            result.check(f"fences/{name}", False, "no such region")
            continue
        x0, y0, x1, y1 = (value / units for value in boxes[0])
        centre_x, centre_y = (x0 + x1) / 2, (y0 + y1) / 2
        members = len(design["groups"].get(name, {}).get("members", []))
        lane = sorted(flops[lane_clock, north])
        core = sorted(flops["core_clk", north])
        if not lane or not core:
            result.check(f"fences/{name}", False, f"no {lane_clock} or core_clk flops in its half to place it between")
            continue
        lane_x, core_x = lane[len(lane) // 2], core[len(core) // 2]
        between = lane_x < centre_x < core_x and (centre_y > middle_y) == north
        result.check(f"fences/{name}", between and members > 0,
                     f"{members} cells at x {centre_x:.1f} um, between the middle {lane_clock} flop at {lane_x:.1f} "
                     f"and the middle core_clk flop at {core_x:.1f} of the {'north' if north else 'south'} half")


def check_macros(result, design, masters, die):
    """Partitions stack on the west with lane 0 north and narrow channels, and each SRAM faces east beside its own lane."""
    units = design["units"]
    lanes, rams = {}, {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or component["placed"] is None:
            continue
        box = placed_box(component, master, units)
        number = re.search(r"(\d+)\D*$", name)
        if component["master"] == "brubru_lane":
            lanes[int(number[1]) if number else len(lanes)] = (name, box, component["orient"])
        elif component["master"] == "fakeregfile_64x64":
            rams[name] = (box, component, master)
    result.check("macros/partitions", sorted(lanes) == [0, 1, 2, 3], f"lanes {sorted(lanes)} placed")
    ordered = [lanes[number] for number in sorted(lanes)]
    stacked = all(upper[1][1] > lower[1][1] for upper, lower in zip(ordered, ordered[1:]))
    result.check("macros/lane_order", stacked, "lane 0 north, then 1, 2 and 3" if stacked else "partitions out of lane order")
    channels = [upper[1][1] - lower[1][3] for upper, lower in zip(ordered, ordered[1:])]
    result.check("keepouts/channels", all(0 <= gap <= TARGETS["brubru_ll"]["channel_um"] for gap in channels),
                 f"channels of {', '.join(f'{gap:.1f}' for gap in channels)} um between partitions (at most {TARGETS['brubru_ll']['channel_um']:g})")
    upright = [name for name, _, orient in ordered if orient not in ("N", "FS")]
    result.check("macros/partition_orientation", not upright, f"{', '.join(upright)} turned, which swaps its west and east pins" if upright
                 else "every partition keeps its PHY pins west")
    west = min((box[0] for _, box, _ in ordered), default=die[0])
    facing, bands = [], defaultdict(list)
    for name, (box, component, master) in sorted(rams.items()):
        pins = [rect for pin in master["pins"].values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
        centre = sum((rect[0] + rect[2]) / 2 for rect in pins) / max(1, len(pins))
        # FN and S flip the master in x, so pins drawn on its west edge then face east
        east = (centre > master["size"][0] / 2) != (component["orient"] in ("FN", "S"))
        if not east or box[0] < west:
            facing.append(f"{name} ({component['orient']})")
        middle = (box[1] + box[3]) / 2
        for number, (_, lane_box, _) in lanes.items():
            if lane_box[1] <= middle <= lane_box[3]:
                bands[number].append(name)
    result.check("macros/ram_orientation", len(rams) == 4 and not facing,
                 f"{len(rams)} SRAMs; " + (f"pins not east of the partitions: {', '.join(facing)}" if facing else "pins face east"))
    crowded = [f"lane {number} band holds {len(bands[number])}" for number in sorted(lanes) if len(bands[number]) != 1]
    result.check("macros/ram_bands", len(rams) == 4 and not crowded, "; ".join(crowded) or "one SRAM in each lane's band")


def check_chains(result, design, level, targets, count):
    netlist = Netlist(design)
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    chained, faults, lengths = set(), [], []
    for bit in range(count):
        port = f"scan_in[{bit}]"
        if port not in design["pins"]:
            faults.append(f"no pin {port}")
            continue
        net, length, domains, partition = netlist.port_net[port], 0, set(), None
        for _ in range(100000):
            heads = [(instance, pin) for instance, pin in netlist.forward(net)
                     if pin == "SI" or pin.startswith("scan_in[") and design["components"][instance]["master"] == "brubru_lane"]
            if len(heads) != 1:
                break
            instance, pin = heads[0]
            if design["components"][instance]["master"] == "brubru_lane":
                partition = instance
                net = netlist.net_of.get((instance, pin.replace("scan_in", "scan_out")))
                continue
            if instance in chained:
                faults.append(f"{instance} in two chains")
                break
            chained.add(instance)
            length += 1
            domains.add(netlist.clock_root(instance))
            net = netlist.net_of.get((instance, "QN"))
        out = f"scan_out[{bit}]"
        if not netlist.reaches_port(net, out):
            faults.append(f"{port} does not end at {out}")
        if length > targets["chain_length"]:
            faults.append(f"chain {bit} holds {length} flops")
        if len(domains) > 1:
            faults.append(f"chain {bit} mixes {', '.join(sorted(str(domain) for domain in domains))}")
        lengths.append(length if partition is None else f"{length}+{partition}")
    loose = sorted(flops - chained)
    result.check("chains/count", not faults, "; ".join(faults[:4]) or f"{count} chains, each from its scan_in to its scan_out bit in one domain")
    result.check("chains/flops", not loose, f"{len(loose)} scan flops on no chain, such as {loose[0]}" if loose else f"{len(flops)} scan flops on chains")
    longest = max((value for value in lengths if isinstance(value, int)), default=0)
    print(f"      chain lengths: longest {longest} (at most {targets['chain_length']})")


def run(level, def_path, lef_paths, flow_scripts, chains=None):
    targets = TARGETS[level]
    print(f"check_floorplan: {level} from {def_path}")
    masters = read_lef(lef_paths)
    design = read_def(def_path)
    result = Results()
    die = check_outline(result, design, targets)
    check_utilization(result, design, masters, targets)
    check_pins(result, design, die, level, targets)
    check_layers(result, design, targets)
    check_flow_layers(result, level, targets, flow_scripts)
    if level == "brubru_lane":
        check_fences(result, design, masters, die)
    else:
        check_macros(result, design, masters, die)
    check_chains(result, design, level, targets, chains or scan_chain_count(targets["chains_parameter"]))
    print(f"check_floorplan: {level} {'failed: ' + ', '.join(result.lines) if result.lines else 'passed'}")
    return result.lines


# Each case names its level, chain count and expected outcome on its first line; LEFs come from the kit
def self_test(lef_paths):
    cases = sorted(CASES.glob("*.def"))
    if not cases:
        print(f"self-test: no cases in {CASES}")
        return False
    passed = failed = 0
    for case in cases:
        first = case.read_text().splitlines()[0]
        expected = re.search(r"level (\w+), (\d+) chains, expect (pass|fail ([\w/, ]+?)):", first)
        if not expected:
            print(f"self-test: {case.name} does not say its level and outcome on its first line")
            failed += 1
            continue
        # A case may bring its own flow settings, beside it under its own name
        own = case.with_suffix(".tcl")
        scripts = [own] if own.is_file() else sorted(CASES.glob("settings_*.tcl"))
        failures = run(expected[1], case, lef_paths, scripts, int(expected[2]))
        wanted = [name.strip() for name in (expected[4] or "").split(",") if name.strip()]
        right = failures == wanted
        print(f"self-test: {case.name} {'as expected' if right else 'NOT as expected'} (failed: {', '.join(failures) or 'nothing'})\n")
        passed += right
        failed += not right
    print(f"self-test: {passed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--flow", default=str(ROOT / "flow"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test(args.lef) else 1
    if not args.level or not args.def_path:
        parser.error("give --level and --def, or --self-test")
    for path in [args.def_path, *args.lef]:
        if not Path(path).is_file():
            print(f"check_floorplan: no file {path}")
            return 1
    return 1 if run(args.level, args.def_path, args.lef, sorted(Path(args.flow).glob("*.tcl"))) else 0


if __name__ == "__main__":
    sys.exit(main())
