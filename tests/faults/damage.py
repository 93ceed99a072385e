#!/usr/bin/env python3
# Damage to a copy of a built netlist or layout

import argparse
import fnmatch
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["brubru_lane", "brubru_ll"]
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
DELAY_CELL = "BUFx2_ASAP7_75t_R"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


class DamageError(Exception):
    pass


def say(text):
    print(f"damage: {text}", flush=True)


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    """One module of a netlist, as statements that can be changed and written back."""

    def __init__(self, text, name):
        found = re.search(rf"^\s*module\s+{re.escape(name)}\s*[(;]", text, flags=re.M)
        if not found:
            raise DamageError(f"no module {name}")
        end = text.index("endmodule", found.start())
        self.head, self.body, self.tail = text[:found.start()], text[found.start():end], text[end:]
        self.statements = self.body.split(";")
        self.added = []
        self.wires = []

    def instances(self):
        """Index, cell and name of each instance statement, in file order."""
        for index, statement in enumerate(self.statements):
            found = re.match(r"\s*(?:/\*.*?\*/\s*)*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", statement, flags=re.S)
            if found and found[1] not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                yield index, found[1], bare(found[2])

    def connections(self, index):
        """Pin, net and span of each named connection of a statement."""
        statement = self.statements[index]
        found = []
        for match in re.finditer(r"\.(\w+)\s*\(", statement):
            depth, at = 1, match.end()
            while depth:
                if at >= len(statement):
                    raise DamageError(f"unbalanced connection in {statement.strip()[:80]}")
                depth += {"(": 1, ")": -1}.get(statement[at], 0)
                at += 1
            found.append((match[1], statement[match.end():at - 1].strip(), (match.end(), at - 1)))
        return found

    def connect(self, index, pin, net):
        for name, old, (start, end) in self.connections(index):
            if name == pin:
                statement = self.statements[index]
                self.statements[index] = statement[:start] + net + statement[end:]
                return old
        raise DamageError(f"instance statement {index} has no pin {pin}")

    def find(self, pattern):
        for index, cell, name in self.instances():
            if fnmatch.fnmatchcase(name, pattern):
                return index, cell, name
        raise DamageError(f"no instance matches {pattern}")

    def driver(self, net):
        """The cell output or the assignment that drives a net, with no pin for an assignment."""
        for index, cell, name in self.instances():
            for pin, connected, _ in self.connections(index):
                if pin in OUTPUT_PINS and connected == net:
                    return index, pin, name
        for index, statement in enumerate(self.statements):
            found = re.match(r"\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=", statement)
            if found and re.sub(r"\s+", "", found[1]) == net:
                return index, None, "an assignment"
        raise DamageError(f"no cell output or assignment drives {net}")

    def redirect(self, index, pin, net):
        """Make a driver drive another net."""
        if pin is not None:
            return self.connect(index, pin, net)
        statement = self.statements[index]
        self.statements[index] = re.sub(r"(\s*assign\s+)\S+(?:\s*\[\d+\])?(\s*=)", lambda found: found[1] + net + found[2], statement, count=1)

    def wire(self, name):
        self.wires.append(name)
        return name

    def text(self):
        body = ";".join(self.statements)
        header_end = body.index(";") + 1
        declarations = "".join(f"\n  wire {name};" for name in self.wires)
        return self.head + body[:header_end] + declarations + body[header_end:] + "".join(self.added) + self.tail


def checked_netlist(name):
    """A netlist path as given, or for a level's name the netlist that the project's checks read for it."""
    if name not in LEVELS:
        return Path(name)
    sys.path.insert(0, str(ROOT / "scripts"))
    from checks_common import CheckError, level_views
    try:
        build = Path(os.environ.get("DAMAGE_BUILD", "build"))
        return Path(level_views(build, build / "checks", name, [])["netlist"])
    except CheckError as error:
        raise DamageError(f"no netlist of {name} to damage: {error}")


def edit_netlist(name, module_name, change):
    path = checked_netlist(name)
    say(f"damaging {path}")
    text = path.read_text()
    module = Module(text, module_name)
    change(module)
    path.write_text(module.text())


def delay(args):
    def change(module):
        index, cell, name = module.find(args.instance)
        nets = [module.wire(f"fault_delay_{stage}") for stage in range(args.count)]
        source = module.connect(index, args.pin, nets[-1])
        for stage, output in enumerate(nets):
            stage_input = source if stage == 0 else nets[stage - 1]
            module.added.append(f"  {DELAY_CELL} fault_delay_cell_{stage} (.A({stage_input}), .Y({output}));\n")
        say(f"{args.count} {DELAY_CELL} between {source} and {name}/{args.pin} ({cell})")
    edit_netlist(args.netlist, args.module, change)


def cut(args):
    def change(module):
        index, pin, name = module.driver(args.net)
        module.redirect(index, pin, module.wire("fault_open"))
        say(f"{name}{'/' + pin if pin else ''} no longer drives {args.net}")
    edit_netlist(args.netlist, args.module, change)


def swap(args):
    def change(module):
        first, first_pin, first_name = module.driver(args.net)
        second, second_pin, second_name = module.driver(args.other)
        module.redirect(first, first_pin, args.other)
        module.redirect(second, second_pin, args.net)
        say(f"the drivers of {args.net} ({first_name}) and {args.other} ({second_name}) are exchanged")
    edit_netlist(args.netlist, args.module, change)


def tie(args):
    def change(module):
        index, cell, name = module.find(args.instance)
        old = module.connect(index, args.pin, args.value)
        say(f"{name}/{args.pin} ({cell}) tied to {args.value}, was {old}")
    edit_netlist(args.netlist, args.module, change)


def def_components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


def retype(args):
    path = Path(args.layout)
    text = path.read_text()
    start, end = def_components(text)
    section = text[start:end]
    logic = [master for master in re.findall(r"^\s*- \S+ (\w+)_ASAP7_75t_[RL]\b", section, flags=re.M) if not PHYSICAL.match(master)]
    goal = int(len(logic) * args.share) + 1
    changed = 0

    def swap_vt(match):
        nonlocal changed
        if changed >= goal or PHYSICAL.match(match[2]):
            return match[0]
        changed += 1
        return match[1] + "_SL"
    section = re.sub(r"^(\s*- \S+ (\w+)_ASAP7_75t)_([RL])\b", swap_vt, section, flags=re.M)
    path.write_text(text[:start] + section + text[end:])
    say(f"{changed} of {len(logic)} RVT and LVT cells of {path} made SLVT")


def move(args):
    path = Path(args.layout)
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    pattern = rf"^(\s*- {re.escape(args.instance)} \S+.*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))"
    found = re.search(pattern, text, flags=re.M | re.S)
    if not found:
        raise DamageError(f"no placed component {args.instance} in {path}")
    x = int(found[2]) + round(args.dx * units)
    y = int(found[3]) + round(args.dy * units)
    path.write_text(text[:found.start()] + f"{found[1]}{x} {y}{found[4]}" + text[found.end():])
    say(f"{args.instance} moved by {args.dx} um, {args.dy} um to ({x / units}, {y / units})")


def main():
    parser = argparse.ArgumentParser(description="Damage a copy of a built netlist or layout, for a planted fault.")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("delay", help="insert a chain of buffers in front of an instance's pin")
    command.add_argument("netlist", help="a netlist, or a level whose checked netlist is damaged")
    command.add_argument("module")
    command.add_argument("instance", help="instance name, or a pattern whose first match is taken")
    command.add_argument("pin")
    command.add_argument("count", type=int)
    command.set_defaults(run=delay)
    command = commands.add_parser("cut", help="disconnect the cell output that drives a net")
    command.add_argument("netlist", help="a netlist, or a level whose checked netlist is damaged")
    command.add_argument("module")
    command.add_argument("net")
    command.set_defaults(run=cut)
    command = commands.add_parser("swap", help="exchange the drivers of two nets")
    command.add_argument("netlist", help="a netlist, or a level whose checked netlist is damaged")
    command.add_argument("module")
    command.add_argument("net")
    command.add_argument("other")
    command.set_defaults(run=swap)
    command = commands.add_parser("tie", help="tie an instance's pin to a value")
    command.add_argument("netlist", help="a netlist, or a level whose checked netlist is damaged")
    command.add_argument("module")
    command.add_argument("instance", help="instance name, or a pattern whose first match is taken")
    command.add_argument("pin")
    command.add_argument("value")
    command.set_defaults(run=tie)
    command = commands.add_parser("retype", help="make a share of a DEF's RVT and LVT cells SLVT")
    command.add_argument("layout")
    command.add_argument("share", type=float)
    command.set_defaults(run=retype)
    command = commands.add_parser("move", help="move a placed component of a DEF")
    command.add_argument("layout")
    command.add_argument("instance")
    command.add_argument("dx", type=float)
    command.add_argument("dy", type=float)
    command.set_defaults(run=move)
    args = parser.parse_args()
    try:
        args.run(args)
    except (DamageError, OSError, ValueError) as error:
        say(f"cannot damage: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
