#!/usr/bin/env python3
# Hold buffers by the check that needs them

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checks_common import CheckError, need_file, read_table, run_router, say  # noqa: E402

NAME = "hold_breakdown"
SCRIPT = Path(__file__).resolve().parent / "hold_breakdown.tcl"
CHECKS = [("func", "slow"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
COLUMNS = ["buffer", "slack_ps", "delay_ps", "path_hold_delay_ps", "startpoint", "start_clock_port", "endpoint",
           "end_clock_port"]

# Top ports by interface, first match wins
PORT_KINDS = [
    (re.compile(r"^phy_rx_signal"), "phy_rx_signal*"),
    (re.compile(r"^phy_rx_"), "phy_rx_*"),
    (re.compile(r"^(phy_tx_|phy_rate)"), "phy_tx_*"),
    (re.compile(r"^port\d_"), "port*_"),
    (re.compile(r"^reg_"), "reg_*"),
    (re.compile(r"^scan_(in|out)\["), "scan_in, scan_out"),
    (re.compile(r"^(scan_en|test_mode)$"), "scan_en, test_mode"),
    (re.compile(r"rst_n"), "resets"),
]
PARTITION = re.compile(r"^u_lane\d+/")
SRAM_PIN = re.compile(r"/(raddr|waddr|wdata|wmask|ren|wen)_in")


def domain(clock_port):
    """The clock of a register or partition pin, with the lane number left out."""
    return re.sub(r"\d+$", "*", clock_port) if re.match(r"^(rx|tx)_clk\d+$", clock_port) else clock_port


def end_kind(pin, clock_port):
    if "/" not in pin:
        for pattern, label in PORT_KINDS:
            if pattern.search(pin):
                return f"{label} port"
        return "other port"
    if PARTITION.match(pin):
        return f"partition pin ({domain(clock_port)})"
    if SRAM_PIN.search(pin):
        return f"SRAM ({domain(clock_port)})"
    return f"register ({domain(clock_port)})"


def rst_table(header, rows):
    cells = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def read_check(path):
    """The worst hold path through each hold buffer in one check, as the router wrote it."""
    paths = {}
    for row in read_table(path, COLUMNS):
        if row["slack_ps"] == "-":
            paths[row["buffer"]] = None
            continue
        try:
            for key in ["slack_ps", "delay_ps", "path_hold_delay_ps"]:
                row[key] = float(row[key])
        except ValueError:
            raise CheckError(f"{path} has a figure that is not a number for {row['buffer']}")
        paths[row["buffer"]] = row
    if not paths:
        raise CheckError(f"{path} lists no hold buffer")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Hold buffers of a level by the check that needs each")
    parser.add_argument("--label", required=True, help="name of the build in the tables")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", default="", help="extracted parasitics; without them they are estimated from placement")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--slow-libs", nargs="+", required=True, help="slow Liberty of cells, SRAMs and partitions")
    parser.add_argument("--fast-libs", nargs="+", required=True, help="fast Liberty of cells, SRAMs and partitions")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair in ps")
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
    for path in [args.odb, *([args.spef] if args.spef else []), args.func_sdc, args.shift_sdc, *args.slow_libs, *args.fast_libs]:
        need_file(path)

    # Time the worst hold path through every hold buffer, one session a mode and corner
    checks = {}
    for mode, corner in CHECKS:
        table = out / f"paths_{mode}_{corner}.tsv"
        table.unlink(missing_ok=True)
        env = {"MODE": mode, "CORNER": corner, "ODB": str(args.odb), "SPEF": str(args.spef),
               "SDC": args.func_sdc if mode == "func" else args.shift_sdc,
               "LIBS": " ".join(args.slow_libs if corner == "slow" else args.fast_libs),
               "HOLD_MARGIN": str(args.margin), "OUT": str(table)}
        run_router(NAME, SCRIPT, env, out / f"router_{mode}_{corner}.log", args.threads)
        checks[(mode, corner)] = read_check(table)
    buffers = sorted(checks[CHECKS[0]], key=lambda name: int(name[4:]))
    for key, paths in checks.items():
        if sorted(paths) != sorted(buffers):
            raise CheckError(f"the {key[0]} {key[1]} session found other hold buffers than the {CHECKS[0][0]} "
                             f"{CHECKS[0][1]} one")
    say(NAME, f"{args.label}: {len(buffers)} hold buffers timed in {len(CHECKS)} checks")

    # Give each buffer to the check whose path through it has the least slack without the path's hold buffers
    chosen = {}
    short = Counter()
    for name in buffers:
        best = None
        for key in CHECKS:
            path = checks[key][name]
            if path is None:
                continue
            bare = path["slack_ps"] - path["path_hold_delay_ps"]
            if bare < args.margin:
                short[key] += 1
            if best is None or bare < best[0]:
                best = (bare, key, path)
        chosen[name] = best

    with open(out / "hold_buffers.tsv", "w") as file:
        file.write(f"# written by scripts/hold_breakdown.py from {args.odb}\n")
        file.write("buffer\tmode\tcorner\tslack_ps\tslack_without_hold_buffers_ps\tstart\tend\tstartpoint\tendpoint\n")
        for name in buffers:
            if chosen[name] is None:
                file.write(f"{name}\t-\t-\t-\t-\tunconstrained\tunconstrained\t-\t-\n")
                continue
            bare, (mode, corner), path = chosen[name]
            file.write("\t".join([name, mode, corner, f"{path['slack_ps']:.2f}", f"{bare:.2f}",
                                  end_kind(path["startpoint"], path["start_clock_port"]),
                                  end_kind(path["endpoint"], path["end_clock_port"]),
                                  path["startpoint"], path["endpoint"]]) + "\n")

    # Count by check, then by check and path ends
    by_check = Counter()
    by_ends = Counter()
    for name in buffers:
        if chosen[name] is None:
            by_check[("none", "")] += 1
            by_ends[("none", "", "unconstrained", "unconstrained")] += 1
            continue
        bare, key, path = chosen[name]
        if bare >= args.margin:
            key = ("none alone", "")
        by_check[key] += 1
        by_ends[(*key, end_kind(path["startpoint"], path["start_clock_port"]),
                 end_kind(path["endpoint"], path["end_clock_port"]))] += 1
    order = {key: index for index, key in enumerate(CHECKS + [("none alone", ""), ("none", "")])}
    check_rows = [[mode, corner, by_check[(mode, corner)], short[(mode, corner)]]
                  for mode, corner in CHECKS + [("none alone", ""), ("none", "")] if by_check[(mode, corner)]
                  or short[(mode, corner)]]
    check_rows.append(["all", "", len(buffers), ""])
    end_rows = [[mode, corner, start, end, count] for (mode, corner, start, end), count in
                sorted(by_ends.items(), key=lambda item: (order[item[0][:2]], -item[1], item[0][2:]))]
    end_rows.append(["all", "", "", "", len(buffers)])

    with open(out / "hold_breakdown.tsv", "w") as file:
        file.write(f"# written by scripts/hold_breakdown.py from {args.odb}\n")
        file.write("table\tmode\tcorner\tstart\tend\tbuffers\tshort_in_check\n")
        for mode, corner, count, alone in check_rows:
            file.write(f"by check\t{mode}\t{corner}\t\t\t{count}\t{alone}\n")
        for mode, corner, start, end, count in end_rows:
            file.write(f"by check and ends\t{mode}\t{corner}\t{start}\t{end}\t{count}\t\n")

    title = f"Hold buffers by check, {args.label}"
    note = (f"Each hold buffer is given to the check (mode and corner) whose worst hold path through it has the least "
            f"slack once the delay of every hold buffer on that path is taken out. A buffer whose path keeps the "
            f"{args.margin:g} ps repair margin without them in every check is counted as needed by none alone. "
            f"The last column counts the buffers whose path in that check misses the margin without them, so a "
            f"buffer can count in several checks.")
    lines = [f".. Written by scripts/hold_breakdown.py from {args.odb}", "", title, "~" * len(title), "", note, ""]
    lines += rst_table(["mode", "corner", "buffers", "short in the check"], check_rows)
    lines += ["", "The same buffers by the ends of the path that needs each:", ""]
    lines += rst_table(["mode", "corner", "start", "end", "buffers"], end_rows)
    (out / "hold_breakdown.rst").write_text("\n".join(lines) + "\n")
    for mode, corner, count, alone in check_rows:
        say(NAME, f"{mode} {corner}: {count} buffers" + (f", {alone} short in the check" if alone != "" else ""))
    say(NAME, f"tables in {out}/hold_breakdown.tsv and {out}/hold_breakdown.rst")
    return 0


if __name__ == "__main__":
    sys.exit(main())
