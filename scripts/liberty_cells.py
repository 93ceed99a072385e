#!/usr/bin/env python3
# Cell models from Liberty

import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


class LibertyError(Exception):
    pass


def read_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as source:
            return source.read()
    return path.read_text()


def cell_blocks(text, wanted):
    """The text of each wanted cell's group, found by matching its braces."""
    blocks = {}
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        if match[1] not in wanted or match[1] in blocks:
            continue
        depth, at = 1, match.end()
        for brace in re.finditer(r"[{}]", text[at:]):
            depth += 1 if brace[0] == "{" else -1
            if depth == 0:
                blocks[match[1]] = text[match.start():at + brace.end()]
                break
    return blocks


def parse_group(tokens, at):
    """One group from its name on: its arguments, simple attributes and inner groups."""
    group = {"type": tokens[at], "args": [], "attrs": {}, "groups": []}
    if tokens[at + 1] != "(":
        raise LibertyError(f"group {tokens[at]} has no arguments")
    at += 2
    while tokens[at] != ")":
        if tokens[at] != ",":
            group["args"].append(tokens[at].strip('"'))
        at += 1
    if tokens[at + 1] != "{":
        raise LibertyError(f"group {group['type']} has no body")
    at += 2
    while tokens[at] != "}":
        name = tokens[at]
        if name == "\\":
            at += 1
        elif tokens[at + 1] == ":":
            group["attrs"][name] = tokens[at + 2].strip('"')
            at += 4 if tokens[at + 3] == ";" else 3
        elif tokens[at + 1] == "(":
            close = tokens.index(")", at)
            if tokens[close + 1] == "{":
                inner, at = parse_group(tokens, at)
                group["groups"].append(inner)
            else:
                at = close + (2 if tokens[close + 1] == ";" else 1)
        else:
            raise LibertyError(f"cannot read {name!r} in group {group['type']}")
    return group, at + 1


def expression(text):
    """A Liberty function as a fully bracketed SystemVerilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise LibertyError(f"cannot read the function {text!r}")
    spaced = re.sub(r"\s+", " ", text.strip())
    # A space between two operands is an AND
    ands = []
    for token in tokens:
        if ands and (re.match(r"[\w!(]", token) and re.match(r"[\w')]", ands[-1])):
            ands.append("&")
        ands.append(token)
    at = 0

    def peek():
        return ands[at] if at < len(ands) else None

    def take():
        nonlocal at
        at += 1
        return ands[at - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"(~{operand()})"
        elif token == "(":
            value = or_level()
            if take() != ")":
                raise LibertyError(f"unbalanced brackets in {spaced!r}")
        elif token in ("0", "1"):
            value = f"1'b{token}"
        elif re.match(r"[A-Za-z_]", token):
            value = token
        else:
            raise LibertyError(f"unexpected {token!r} in {spaced!r}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def xor_level():
        value = operand()
        while peek() == "^":
            take()
            value = f"({value} ^ {operand()})"
        return value

    def and_level():
        value = xor_level()
        while peek() in ("*", "&"):
            take()
            value = f"({value} & {xor_level()})"
        return value

    def or_level():
        value = and_level()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {and_level()})"
        return value

    result = or_level()
    if peek() is not None:
        raise LibertyError(f"cannot read the end of {spaced!r}")
    return result


def model(name, cell):
    """A SystemVerilog module for one cell, without delays."""
    pins = [group for group in cell["groups"] if group["type"] == "pin"]
    ports, body = [], []
    for pin in pins:
        direction = pin["attrs"].get("direction")
        if direction in ("input", "output"):
            ports.append(f"{direction} logic {pin['args'][0]}")
    for group in cell["groups"]:
        if group["type"] == "ff":
            state, complement = group["args"]
            if {"clear", "preset"} & set(group["attrs"]):
                raise LibertyError(f"{name}: flops with a clear or preset are not modelled")
            clock = group["attrs"]["clocked_on"].strip()
            edge = "negedge" if clock.startswith("!") or clock.endswith("'") else "posedge"
            clock = clock.strip("!'")
            body += [f"  logic {state};", f"  wire {complement} = ~{state};",
                     f"  always @({edge} {clock}) {state} <= {expression(group['attrs']['next_state'])};"]
        elif group["type"] == "latch":
            state, complement = group["args"]
            body += [f"  logic {state};", f"  wire {complement} = ~{state};",
                     f"  always_latch if ({expression(group['attrs']['enable'])}) {state} = {expression(group['attrs']['data_in'])};"]
        elif group["type"] == "statetable":
            kind = cell["attrs"].get("clock_gating_integrated_cell")
            if kind != "latch_posedge_precontrol":
                raise LibertyError(f"{name}: a state table of kind {kind} is not modelled")
            enables = [pin["args"][0] for pin in pins
                       if pin["attrs"].get("clock_gate_enable_pin") == "true" or pin["attrs"].get("clock_gate_test_pin") == "true"]
            clock = [pin["args"][0] for pin in pins if pin["attrs"].get("clock_gate_clock_pin") == "true"][0]
            state = [pin["args"][0] for pin in pins if pin["attrs"].get("direction") == "internal"][0]
            body += [f"  logic {state};", f"  always_latch if (!{clock}) {state} = {' | '.join(enables)};"]
    for pin in pins:
        if pin["attrs"].get("direction") != "output":
            continue
        function = pin["attrs"].get("function") or pin["attrs"].get("state_function")
        if function is None:
            raise LibertyError(f"{name}: output {pin['args'][0]} has no function")
        body.append(f"  assign {pin['args'][0]} = {expression(function)};")
    return [f"module {name} (", ",\n".join(f"  {port}" for port in ports), ");", *body, "endmodule", ""]


def used_cells(netlists):
    """Cell names instantiated in gate netlists."""
    names = set()
    for netlist in netlists:
        for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", Path(netlist).read_text(), flags=re.M):
            names.add(match[1])
    return names


def write_models(libs, netlists, out):
    wanted = used_cells(netlists)
    blocks = {}
    for lib in libs:
        blocks.update(cell_blocks(read_text(lib), wanted - set(blocks)))
    lines = ["// Written by scripts/liberty_cells.py from the kit's Liberty, without delays", ""]
    for name in sorted(wanted):
        if name in blocks:
            tokens = TOKEN.findall(blocks[name])
            cell, _ = parse_group(tokens, 0)
            lines += model(name, cell)
        elif PHYSICAL.match(name):
            lines += [f"module {name} ();", "endmodule", ""]
        else:
            raise LibertyError(f"no Liberty cell {name} in the libraries given")
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines))
    return len(wanted)


def main():
    parser = argparse.ArgumentParser(description="Write delay-free models of the cells that netlists use, from Liberty.")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        count = write_models(args.lib, args.netlist, args.out)
    except (LibertyError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"cell models: {error}")
        return 1
    print(f"cell models: {count} cells in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
