#!/usr/bin/env python3
"""Compare the nets, supply wires and cells of two DEF files of one routed level."""
import argparse
import sys
from collections import Counter

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SEGMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}


class DefError(Exception):
    pass


def sections(path, names):
    # Statements of each named section, as token lists, with the count that its header declares
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"{path} cannot be read: {error}")
    with handle:
        current = None
        tokens = []
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in names and len(words) == 3 and words[2] == ";":
                    current = words[0]
                    if current in found:
                        raise DefError(f"{path}:{number}: a second {current} section")
                    found[current] = {"declared": int(words[1]), "statements": [], "closed": False}
                    tokens = []
                elif words[0] == "DIEAREA" and "DIEAREA" in names:
                    found["DIEAREA"] = {"declared": 1, "statements": [["-"] + words], "closed": True}
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                if tokens:
                    raise DefError(f"{path}:{number}: END {current} inside an unfinished statement")
                found[current]["closed"] = True
                current = None
                continue
            for word in words:
                if word == ";":
                    if not tokens or tokens[0] != "-" or len(tokens) < 2:
                        raise DefError(f"{path}:{number}: cannot parse a {current} statement: {' '.join(tokens[:8])}")
                    found[current]["statements"].append(tokens)
                    tokens = []
                else:
                    tokens.append(word)
    for name in names:
        if name not in found:
            raise DefError(f"{path} has no {name} section")
        section = found[name]
        if not section["closed"]:
            raise DefError(f"{path}: the {name} section has no END, so the file is cut short")
        if len(section["statements"]) != section["declared"]:
            raise DefError(f"{path}: {name} declares {section['declared']} but holds {len(section['statements'])}")
    return found


def net_form(tokens):
    # Pins joined, other attributes, and the wire segments as a multiset, so that their order does not count
    pins = Counter()
    attributes = []
    wires = Counter()
    position = 2
    while position < len(tokens) and tokens[position] == "(":
        if ")" not in tokens[position:]:
            raise DefError(f"net {tokens[1]}: unclosed connection")
        close = tokens.index(")", position)
        group = tokens[position + 1:close]
        if len(group) < 2:
            raise DefError(f"net {tokens[1]}: cannot parse connection {' '.join(group)}")
        pins[f"{group[0]}/{group[1]}"] += 1
        position = close + 1
    segment = None
    kind = None
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword in WIRING:
                kind = keyword
                if segment:
                    wires[tuple(segment)] += 1
                segment = [kind]
                position += 2
                continue
            if segment is not None and keyword in SEGMENT_OPTIONS:
                segment += tokens[position:position + 3]
                position += 3
                continue
            if segment:
                wires[tuple(segment)] += 1
            segment = None
            end = position + 1
            while end < len(tokens) and tokens[end] != "+":
                end += 1
            attributes.append(tuple(tokens[position + 1:end]))
            position = end
            continue
        if segment is None:
            raise DefError(f"net {tokens[1]}: unexpected {token}")
        if token == "NEW":
            wires[tuple(segment)] += 1
            segment = [kind]
        else:
            segment.append(token)
        position += 1
    if segment:
        wires[tuple(segment)] += 1
    return {"pins": pins, "attributes": tuple(sorted(attributes)), "wires": wires}


def by_name(statements, what, path):
    result = {}
    for tokens in statements:
        if tokens[1] in result:
            raise DefError(f"{path}: {what} {tokens[1]} appears twice")
        result[tokens[1]] = tokens
    return result


def pin_list(pins):
    return " ".join(sorted(pins.elements())) or "(none)"


def fail(report, error):
    line = f"nets_diff: FAIL {error}"
    with open(report, "w") as handle:
        handle.write(f"Written by scripts/nets_diff.py\n\n{line}\n")
    print(line)
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--old-name", default="old")
    parser.add_argument("--new-name", default="new")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Read the sections of both files
    names = ["DIEAREA", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"]
    parsed = {}
    for label, path in ((args.old_name, args.old), (args.new_name, args.new)):
        print(f"nets_diff: reading {path}", flush=True)
        try:
            parsed[label] = sections(path, names)
        except (DefError, ValueError) as error:
            return fail(args.report, error)
    old = parsed[args.old_name]
    new = parsed[args.new_name]
    lines = [f"Nets of {args.new} ({args.new_name}) against {args.old} ({args.old_name})",
             "Written by scripts/nets_diff.py", ""]
    failed = []

    # Outline, cells, pins and supply wires must be equal
    lines += [f"{'section':<12} {args.old_name:>8} {args.new_name:>8}  result"]
    details = []
    for name in names:
        if name == "NETS":
            continue
        try:
            if name == "SPECIALNETS":
                old_items = {key: net_form(tokens) for key, tokens in by_name(old[name]["statements"], name, args.old).items()}
                new_items = {key: net_form(tokens) for key, tokens in by_name(new[name]["statements"], name, args.new).items()}
            else:
                old_items = by_name(old[name]["statements"], name, args.old)
                new_items = by_name(new[name]["statements"], name, args.new)
        except DefError as error:
            return fail(args.report, error)
        differ = sorted(key for key in set(old_items) | set(new_items) if old_items.get(key) != new_items.get(key))
        result = "same" if not differ else f"FAIL, {len(differ)} differ"
        lines.append(f"{name:<12} {len(old_items):>8} {len(new_items):>8}  {result}")
        if differ:
            failed.append(name)
            for key in differ:
                if key not in old_items or key not in new_items:
                    details.append(f"  {name} {key}: only in {args.new_name if key in new_items else args.old_name}")
                elif name == "SPECIALNETS":
                    before, after = old_items[key]["wires"], new_items[key]["wires"]
                    details.append(f"  {name} {key}: {sum((before & after).values())} of {sum(before.values())} "
                                   f"segments kept, {sum(after.values())} now")
                else:
                    details += [f"  {name} {key}:", f"    {args.old_name}: {' '.join(old_items[key][2:])[:200]}",
                                f"    {args.new_name}: {' '.join(new_items[key][2:])[:200]}"]
    lines += details

    # List every net whose wires or pins changed
    try:
        old_nets = {key: net_form(tokens) for key, tokens in by_name(old["NETS"]["statements"], "net", args.old).items()}
        new_nets = {key: net_form(tokens) for key, tokens in by_name(new["NETS"]["statements"], "net", args.new).items()}
    except DefError as error:
        return fail(args.report, error)
    kinds = Counter()
    listing = []
    for key in sorted(set(old_nets) | set(new_nets)):
        before = old_nets.get(key)
        after = new_nets.get(key)
        if before == after:
            continue
        if before is None:
            parts = [f"only in {args.new_name}"]
        elif after is None:
            parts = [f"only in {args.old_name}"]
        else:
            parts = []
            if before["pins"] != after["pins"]:
                parts.append("pins")
            if before["wires"] != after["wires"]:
                kept = sum((before["wires"] & after["wires"]).values())
                parts.append(f"wires ({kept} of {sum(before['wires'].values())} segments kept, "
                             f"{sum(after['wires'].values())} now)")
            if before["attributes"] != after["attributes"]:
                parts.append("attributes")
        kinds.update(part.split(" (")[0] for part in parts)
        listing.append(f"{key}: {', '.join(parts)}")
        for label, form in ((args.new_name, after), (args.old_name, before)):
            if form is None:
                listing.append(f"  {label}: no such net")
            else:
                count = sum(form["pins"].values())
                listing.append(f"  {label} ({count} {'pin' if count == 1 else 'pins'}): {pin_list(form['pins'])}")
    changed = len([line for line in listing if not line.startswith(" ")])
    lines += ["", f"{'NETS':<12} {len(old_nets):>8} {len(new_nets):>8}  {changed} changed"]
    lines += ["", f"Changed nets: {changed}" + (f" ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))})"
                                               if kinds else "")] + listing

    verdict = (f"nets_diff: FAIL, {', '.join(failed)} differ" if failed else
               f"nets_diff: PASS, outline, cells, pins and supply wires are the same, and {changed} "
               f"{'net' if changed == 1 else 'nets'} changed")
    lines += ["", verdict]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Print the report, cut short if long
    shown = 60
    print("\n".join(lines[:shown]))
    if len(lines) > shown:
        print(f"... {len(lines) - shown} more lines in {args.report}")
        print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
