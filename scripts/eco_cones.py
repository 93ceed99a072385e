#!/usr/bin/env python3
"""Functional ECO cones

Writes the Tcl that brings the fan-in cones of the registers that a patch changes from the patched
synthesized netlist into the released database.

The patch names its changed registers, since synthesis of the patched RTL restructures logic far from
the change and a structural comparison cannot tell that apart from it. Each net gets a structural
signature: the cell and pins of its driver over the signatures of the driver's inputs, down to
register outputs, ports and constants, which are named. A named register whose cone keeps its
signature is an error. The cone is copied from the patched netlist down to the first nets whose
signature the released netlist also has, and those are taken from the released database through the
released driver's instance and pin, which keep their names through layout. Equivalence of the edited
netlist with the patched one is proved afterwards, which also shows that no other register changed.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

CONSTANTS = {"1'b0": "const0", "1'b1": "const1", "1'h0": "const0", "1'h1": "const1"}
CLOCK_PINS = {"CLK"}


def say(text):
    print(f"eco cones: {text}", flush=True)


def fail(text):
    print(f"eco cones: FAIL {text}", flush=True)
    sys.exit(1)


# Liberty: the output pins and the sequential cells
def read_liberty(paths):
    outputs, sequential = defaultdict(set), set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell_match[1]
            start = cell_match.end()
            following = re.search(r"\n\s*cell\s*\(", text[start:])
            body = text[start:start + following.start()] if following else text[start:]
            if re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell|statetable)\s*[\(:]", body):
                sequential.add(name)
            for pin_match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin_match[2]):
                    outputs[name].add(pin_match[1])
    return outputs, sequential


# Structural Verilog as written by synthesis or the router: one module, named connections
def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(rf"\bmodule\s+{re.escape(top)}\b", text)
    if not found:
        fail(f"{path}: no module {top}")
    body = text[found.start():text.index("endmodule", found.start())]
    inputs, outputs, cells, assigns = set(), set(), {}, []
    raw = {}
    for statement in body.split(";"):
        statement = statement.strip()
        declared = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, flags=re.S)
        if declared:
            names = [unescape(name) for name in declared[5].split(",") if name.strip()]
            for name in names:
                bits = [name] if not declared[2] else [f"{name}[{bit}]" for bit in
                                                       range(min(int(declared[3]), int(declared[4])),
                                                             max(int(declared[3]), int(declared[4])) + 1)]
                (inputs if declared[1] == "input" else outputs).update(bits)
            continue
        if statement.startswith(("wire", "module", "reg")) or not statement:
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((unescape(left), unescape(right)))
            continue
        instance = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not instance:
            fail(f"{path}: unparsed statement: {statement[:100]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", instance[3]):
            if net.strip():
                pins[pin] = unescape(net)
                raw[unescape(net)] = net.strip() + (" " if net.startswith("\\") else "")
        cells[unescape(instance[2])] = (instance[1], pins)
    if assigns:
        fail(f"{path}: {len(assigns)} assign statements, which this script does not resolve")
    return inputs, outputs, cells, raw


class Netlist:
    def __init__(self, path, top, outputs_of, sequential):
        self.path = path
        self.inputs, self.outputs, self.cells, self.raw = read_netlist(path, top)
        self.outputs_of, self.sequential = outputs_of, sequential
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            if master not in outputs_of:
                fail(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin in outputs_of[master]:
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_register(self, name):
        return self.cells[name][0] in self.sequential

    def signature(self, net):
        """Structural signature of a net, iteratively to keep deep cones off the Python stack."""
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            if current in CONSTANTS:
                self.memo[current] = CONSTANTS[current]
                pending.pop()
                continue
            if current in self.inputs:
                self.memo[current] = f"port:{current}"
                pending.pop()
                continue
            if current not in self.driver:
                fail(f"{self.path}: net {current} has no driver")
            name, pin = self.driver[current]
            master, pins = self.cells[name]
            if self.is_register(name):
                self.memo[current] = f"reg:{name}:{pin}"
                pending.pop()
                continue
            missing = [pins[input_pin] for input_pin in sorted(pins)
                       if input_pin not in self.outputs_of[master] and pins[input_pin] not in self.memo]
            if missing:
                pending.extend(missing)
                continue
            function = re.sub(r"x\d+[a-z0-9]*_ASAP7_75t_[RLS]+$", "", master)
            parts = [f"{input_pin}={self.memo[pins[input_pin]]}" for input_pin in sorted(pins)
                     if input_pin not in self.outputs_of[master]]
            digest = hashlib.sha1(f"{function}.{pin}({','.join(parts)})".encode()).hexdigest()[:20]
            self.memo[current] = digest
            pending.pop()
        return self.memo[net]

    def endpoints(self):
        """Every register or clock gate input but its clock, and every output port."""
        found = {}
        for name, (master, pins) in self.cells.items():
            if self.is_register(name):
                for pin, net in pins.items():
                    if pin not in self.outputs_of[master] and pin not in CLOCK_PINS:
                        found[f"{name}/{pin}"] = net
        for port in self.outputs:
            found[f"port:{port}"] = port
        return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="released synthesized netlist")
    parser.add_argument("--new", required=True, help="patched synthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="file naming the changed registers, one a line")
    parser.add_argument("--out", required=True, help="Tcl of the edits")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist-out", required=True, help="the released netlist with the same edits")
    args = parser.parse_args()

    say(f"reading {len(args.liberty)} Liberty files")
    outputs_of, sequential = read_liberty(args.liberty)
    old = Netlist(args.old, args.top, outputs_of, sequential)
    new = Netlist(args.new, args.top, outputs_of, sequential)
    say(f"released netlist {len(old.cells)} cells, patched {len(new.cells)}")

    # Registers and ports must match by name, since the cones hang from them
    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = {name for name in new.cells if new.is_register(name)}
    if old_registers != new_registers:
        fail(f"registers differ: {sorted(old_registers ^ new_registers)[:10]}")
    if old.inputs != new.inputs or old.outputs != new.outputs:
        fail("ports differ")

    # Endpoints of the changed registers, each of which must have a changed cone
    named = [line.split("#")[0].strip() for line in Path(args.registers).read_text().splitlines()]
    named = [name for name in named if name]
    old_endpoints, new_endpoints = old.endpoints(), new.endpoints()
    changed = []
    for register in named:
        if register not in new_registers:
            fail(f"no register {register}")
        endpoints = sorted(endpoint for endpoint in new_endpoints if endpoint.rsplit("/", 1)[0] == register)
        moved = [endpoint for endpoint in endpoints
                 if new.signature(new_endpoints[endpoint]) != old.signature(old_endpoints[endpoint])]
        if not moved:
            fail(f"the cone of {register} is the same in both netlists")
        changed.extend(moved)
    say(f"{len(named)} registers named, {len(changed)} endpoints with a changed cone")

    # Released nets by signature, for the cut
    for net in list(old.driver) + list(old.inputs):
        old.signature(net)
    released = {}
    for net, signature in old.memo.items():
        if net in old.driver and not signature.startswith(("reg:", "port:", "const")):
            released.setdefault(signature, old.driver[net])

    # Copy each changed cone down to released nets
    copied_cells, copied_nets, taken = [], {}, {}
    pending = [new_endpoints[endpoint] for endpoint in changed]
    while pending:
        net = pending.pop()
        if net in copied_nets or net in taken:
            continue
        signature = new.signature(net)
        if signature.startswith(("reg:", "port:", "const")):
            taken[net] = signature
            continue
        if signature in released:
            taken[net] = "old:" + "/".join(released[signature])
            continue
        name, _ = new.driver[net]
        copied_nets[net] = f"eco_net_{len(copied_nets)}"
        if name not in [cell for cell, _ in copied_cells]:
            copied_cells.append((name, f"eco_cell_{len(copied_cells)}"))
            master, pins = new.cells[name]
            pending.extend(pins[pin] for pin in pins if pin not in outputs_of[master])
    copied_names = dict(copied_cells)

    # Each copied cell's outputs may drive nets outside the cut too; name them all
    for name, _ in copied_cells:
        master, pins = new.cells[name]
        for pin in outputs_of[master]:
            if pin in pins and pins[pin] not in copied_nets:
                copied_nets[pins[pin]] = f"eco_net_{len(copied_nets)}"

    def reference(net):
        if net in copied_nets:
            return f"new {copied_nets[net]}"
        kind = taken[net]
        if kind.startswith("reg:"):
            _, register, pin = kind.split(":")
            return f"pin {{{register}}} {pin}"
        if kind.startswith("port:"):
            return f"port {{{kind[5:]}}}"
        if kind.startswith("const"):
            return f"tie {kind[5:]}"
        instance, pin = kind[4:].rsplit("/", 1)
        return f"pin {{{instance}}} {pin}"

    with open(args.out, "w") as tcl:
        tcl.write(f"# Generated by scripts/eco_cones.py from {args.old} and {args.new}; do not edit\n")
        tcl.write(f"set eco_changed_endpoints {{{' '.join('{' + e + '}' for e in changed)}}}\n\n")
        tcl.write("# New cells of the changed cones\n")
        for name, new_name in copied_cells:
            tcl.write(f"eco_add_cell {new_name} {new.cells[name][0]}\n")
        tcl.write("\n# New nets\n")
        for net in sorted(copied_nets, key=lambda net: int(copied_nets[net].split("_")[-1])):
            tcl.write(f"eco_add_net {copied_nets[net]}\n")
        tcl.write("\n# Connections of the new cells\n")
        for name, new_name in copied_cells:
            master, pins = new.cells[name]
            for pin in sorted(pins):
                tcl.write(f"eco_connect {new_name} {pin} {reference(pins[pin])}\n")
        tcl.write("\n# Changed endpoints onto their new cones\n")
        for endpoint in changed:
            register, pin = endpoint.rsplit("/", 1)
            tcl.write(f"eco_reconnect {{{register}}} {pin} {reference(new_endpoints[endpoint])}\n")

    with open(args.report, "w") as report:
        report.write(f"released {args.old}: {len(old.cells)} cells\npatched {args.new}: {len(new.cells)} cells\n")
        report.write(f"endpoints with a changed cone: {len(changed)}\n")
        for endpoint in changed:
            report.write(f"  {endpoint}\n")
        report.write(f"cells copied from the patched netlist: {len(copied_cells)}\n")
        for name, new_name in copied_cells:
            report.write(f"  {new_name} {new.cells[name][0]} (patched {name})\n")
        report.write(f"released nets taken at the cut: {len(taken)}\n")
        for net in sorted(taken):
            report.write(f"  {net}: {reference(net)}\n")
    removed = write_netlist(args.old, args.netlist_out, old, new, copied_cells, copied_nets, taken, changed,
                            new_endpoints, outputs_of)
    with open(args.report, "a") as report:
        report.write(f"cells removed from the released netlist as dead: {len(removed)}\n")
        for name in removed:
            report.write(f"  {name} {old.cells[name][0]}\n")
    say(f"{len(changed)} endpoints, {len(copied_cells)} cells copied, {len(taken)} released nets at the cut, "
        f"{len(removed)} dead cells removed from the released netlist")
    for endpoint in changed:
        say(f"  changed {endpoint}")


def write_netlist(old_path, out_path, old, new, copied_cells, copied_nets, taken, changed, new_endpoints, outputs_of):
    """The released netlist with the cones added, the changed inputs moved onto them and the dead gates swept,
    as the database edits do it. The ECO's layout is proved equal to this netlist."""

    def text(kind_net):
        kind = taken[kind_net] if kind_net in taken else None
        if kind_net in copied_nets:
            return copied_nets[kind_net]
        if kind.startswith("reg:"):
            _, register, pin = kind.split(":")
            return old.raw[old.cells[register][1][pin]]
        if kind.startswith("port:"):
            return old.raw.get(kind[5:], kind[5:])
        if kind.startswith("const"):
            return "1'b0" if kind == "const0" else "1'b1"
        instance, pin = kind[4:].rsplit("/", 1)
        return old.raw[old.cells[instance][1][pin]]

    # Loads of each released net, to sweep the gates that the moved inputs leave dead
    loads = defaultdict(set)
    for name, (master, pins) in old.cells.items():
        for pin, net in pins.items():
            if pin not in outputs_of[master]:
                loads[net].add((name, pin))
    moved = {}
    for endpoint in changed:
        register, pin = endpoint.rsplit("/", 1)
        old_net = old.cells[register][1][pin]
        loads[old_net].discard((register, pin))
        moved[register] = (pin, old_net, text(new_endpoints[endpoint]))
    for name, _ in copied_cells:
        master, pins = new.cells[name]
        for pin, net in pins.items():
            if pin not in outputs_of[master] and net in taken and taken[net].startswith(("reg:", "old:")):
                kind = taken[net]
                if kind.startswith("reg:"):
                    _, register, rpin = kind.split(":")
                    loads[old.cells[register][1][rpin]].add((name, pin))
                else:
                    instance, rpin = kind[4:].rsplit("/", 1)
                    loads[old.cells[instance][1][rpin]].add((name, pin))
    removed = []
    pending = [old_net for _, old_net, _ in moved.values()]
    while pending:
        net = pending.pop()
        if loads[net] or net in old.outputs or net not in old.driver:
            continue
        name, _ = old.driver[net]
        master, pins = old.cells[name]
        if old.is_register(name) or name in removed:
            continue
        if any(loads[pins[pin]] or pins[pin] in old.outputs for pin in pins if pin in outputs_of[master]):
            continue
        removed.append(name)
        for pin, input_net in pins.items():
            if pin not in outputs_of[master]:
                loads[input_net].discard((name, pin))
                pending.append(input_net)

    # Edit the released text: drop the dead instances, move the inputs, add the nets and cells
    source = Path(old_path).read_text()
    statements = source.split(";")
    kept = []
    for statement in statements:
        found = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", statement)
        name = unescape(found[2]) if found else None
        if name in removed:
            continue
        if name in moved:
            pin, old_net, new_net = moved[name]
            statement, count = re.subn(rf"\.{pin}\s*\(\s*{re.escape(old.raw[old_net].strip())}\s*\)",
                                       f".{pin}({new_net})", statement)
            if count != 1:
                fail(f"cannot move {name}/{pin} in the released netlist")
        kept.append(statement)
    body = ";".join(kept)
    end = body.rindex("endmodule")
    added = [f"\n  // ECO: the changed registers' cones, written by scripts/eco_cones.py"]
    added += [f"  wire {net};" for net in sorted(copied_nets.values(), key=lambda net: int(net.split("_")[-1]))]
    for name, new_name in copied_cells:
        master, pins = new.cells[name]
        connections = ", ".join(f".{pin}({text(pins[pin])})" for pin in sorted(pins))
        added.append(f"  {master} {new_name} ({connections});")
    body = body[:end] + "\n".join(added) + "\n" + body[end:]
    Path(out_path).write_text(f"/* ECO netlist: {old_path} with the cones of {len(changed)} changed inputs from the patched "
                              f"netlist, written by scripts/eco_cones.py */\n" + body)
    return removed


if __name__ == "__main__":
    main()
