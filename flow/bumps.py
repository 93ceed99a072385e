#!/usr/bin/env python3
"""Bump feed points of the top's supply, as the [power] sources of its sign-off configuration."""

import argparse
import re


# Read the M9 strap centres of each supply net from the DEF
def straps(path):
    found = {"VDD": [], "VSS": []}
    net = None
    in_special = False
    with open(path) as design:
        for line in design:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                net = head.group(1)
            stripe = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if stripe and net in found and stripe.group(2) == stripe.group(4):
                found[net].append((int(stripe.group(2)) / 1000, int(stripe.group(3)) / 1000, int(stripe.group(5)) / 1000))
    return {name: sorted(set(values)) for name, values in found.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad width in um")
    arguments = parser.parse_args()

    found = straps(arguments.def_file)
    lines = []
    for index, (name, columns) in enumerate(sorted(found.items())):
        # Offset the rails by half a pitch in both directions, so that the bumps form a checkerboard
        low = min(column[1] for column in columns)
        high = max(column[2] for column in columns)
        rows = []
        y = low + arguments.pitch / 2 * (1 + index)
        while y < high - arguments.pad / 2:
            rows.append(y)
            y += arguments.pitch
        x0 = columns[0][0] + arguments.pitch / 2 * index
        points = []
        for x, bottom, top in columns:
            if abs((x - x0) / arguments.pitch - round((x - x0) / arguments.pitch)) > 0.05:
                continue
            # Feed each bump at three points on the strap under its pad
            for row in rows:
                for offset in (-arguments.pad * 3 / 8, 0.0, arguments.pad * 3 / 8):
                    points.append(f'["M9", {x:.2f}, {row + offset:.2f}]')
        lines.append(f"sources.{name} = [" + ", ".join(points) + "]")
        print(f"# {name}: {len(points) // (3 * max(1, len(rows)))} columns of {len(rows)} bumps")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
