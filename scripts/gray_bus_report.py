#!/usr/bin/env python3
# Gray bus report

import argparse
import math
import re
import sys
from pathlib import Path

from checks_common import (CASES, ROOT, ROUTED_STAGES, TREE_STAGES, CheckError, Report, core_period_ps, latest_stage,
                           level_views, main_guard, need_env, read_table, rtl_instances, run_router, say)

NAME = "gray_buses"
COLUMNS = ["bus", "bit", "launch", "launch_clock", "capture_clock", "launch_clk_late", "launch_clk_early",
           "arrival_late", "arrival_early", "capture_clk_late"]
NUMBERS = COLUMNS[5:]
CORNERS = ["slow", "fast"]

# Limits of the specification for every Gray bus, in ps
MAX_DELAY_PS = 700.0
MAX_SPREAD_PS = 150.0

# Rows of the flat run, one for each endpoint of a crossing
FLAT_COLUMNS = ["kind", "copy", "crossing", "endpoint", "launch", "launch_clock", "capture_clock", "launch_clk_late",
                "launch_clk_early", "arrival_late", "arrival_early", "capture_clk_late", "delay", "bound"]
FLAT_NUMBERS = FLAT_COLUMNS[7:13]
KINDS = ["gray", "level", "handshake", "storage", "held"]

# Data held stable across a crossing, by the constraints' variable that names its cells
HELD_DATA = [("storage", "rx_storage", "u_rx_buffer.g_entry"), ("storage", "tx_storage", "u_tx_fifo.g_entry"),
             ("held", "request_fields", "u_reg_port.request_fields"), ("held", "response_fields", "u_reg_file.response_fields")]
CROSSING_TABLE = ["kind", "copy", "crossing", "launch_clock", "capture_clock", "endpoints", "corner", "bound_ps", "delay_ps",
                  "limit_ps", "spread_ps", "spread_limit_ps", "result"]

# Partition copies of each bonded port, and the state code that starts both lanes' transmit patterns
PORT_LANES = [("u_lane0", "u_lane1"), ("u_lane2", "u_lane3")]
START_SYNC = "u_state_tx_sync"
START_LAUNCH = re.compile(r"/u_init_fsm\.state\[(\d+)\][^/]*$")
START_CLOCK = "core_clk"
MAX_START_SKEW_PS = 100.0
START_TABLE = ["port", "lanes", "corner", "bit", "first_late", "first_early", "second_late", "second_early",
               "first_late_less_second_early", "second_late_less_first_early", "skew", "limit", "result"]


def partition_copies(build):
    """Partition instances of the top's RTL, and whether the top's latest layout places each."""
    copies = rtl_instances("brubru_ll", "brubru_lane")
    stage, database = latest_stage(build, "brubru_ll")
    layout = database.with_suffix(".def")
    placed = set()
    if layout.is_file():
        for line in layout.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) > 5 and words[0] == "-" and words[2] == "brubru_lane" and ("PLACED" in words or "FIXED" in words):
                placed.add(words[1])
    return copies, placed, f"{stage}.def"


def judge_bus(bus, rows_by_corner):
    """Figures of one bus at each corner, and what they miss."""
    figures, misses = {}, []
    for corner, rows in rows_by_corner.items():
        bits = sorted(int(row["bit"]) for row in rows)
        if len(bits) < 2 or bits != list(range(len(bits))):
            misses.append(f"{bus} {corner}: first stage bits {bits}, not a whole bus")
            continue
        launch = {row["launch_clock"] for row in rows}
        capture = {row["capture_clock"] for row in rows}
        if len(launch) != 1 or len(capture) != 1 or launch == capture:
            misses.append(f"{bus} {corner}: launched by {sorted(launch)} and captured by {sorted(capture)}, not one crossing")
            continue
        delays = [row["arrival_late"] - row["launch_clk_late"] for row in rows]
        late = [row["arrival_late"] for row in rows]
        early = [row["arrival_early"] for row in rows]
        capture_clk = [row["capture_clk_late"] for row in rows]
        figures[corner] = {
            "bits": len(rows),
            "crossing": f"{launch.pop()} to {capture.pop()}",
            "delay": max(delays),
            "spread": max(max(late) - min(late), max(early) - min(early)),
            "capture_skew": max(capture_clk) - min(capture_clk),
            "rows": sorted(rows, key=lambda row: int(row["bit"])),
        }
        if figures[corner]["delay"] > MAX_DELAY_PS:
            misses.append(f"{bus} {corner}: launch to first stage {figures[corner]['delay']:.1f} ps (at most {MAX_DELAY_PS:.0f})")
        if figures[corner]["spread"] > MAX_SPREAD_PS:
            misses.append(f"{bus} {corner}: bit-to-bit arrival spread {figures[corner]['spread']:.1f} ps (at most {MAX_SPREAD_PS:.0f})")
    return figures, misses


def partition_section(summary, tables, buses, source, copies, out_dir):
    """Add the partition's own table to the summary, write one report for each bus, and return the table."""
    summary.add("Gray buses in the partition's own database")
    summary.add(source)
    summary.add()
    rows = []
    for bus in buses:
        by_corner = {corner: [row for row in tables[corner] if row["bus"] == bus] for corner in CORNERS}
        missing = [corner for corner, found in by_corner.items() if not found]
        if missing:
            summary.miss(f"{bus}: no first stage flop found at the {' and '.join(missing)} corner")
            continue
        figures, misses = judge_bus(bus, by_corner)
        for text in misses:
            summary.miss(text)
        bus_report = Report(f"{NAME} {bus}", out_dir / NAME / f"{bus}.rpt")
        bus_report.add(f"Gray bus {bus}")
        bus_report.add(source)
        bus_report.add(copies)
        bus_report.add()
        table = []
        for corner in CORNERS:
            if corner not in figures:
                continue
            found = figures[corner]
            table.append([corner, found["crossing"], found["bits"], f"{found['delay']:.1f}", f"{MAX_DELAY_PS:.0f}",
                          f"{found['spread']:.1f}", f"{MAX_SPREAD_PS:.0f}", f"{found['capture_skew']:.1f}"])
            rows.append([bus, *table[-1]])
        bus_report.table(["corner", "crossing", "bits", "delay ps", "limit", "spread ps", "limit", "capture skew ps"], table)
        for corner in CORNERS:
            if corner not in figures:
                continue
            bus_report.add()
            bus_report.add(f"Bits at the {corner} corner (ps)")
            bus_report.table(["bit", "launch flop", "launch clock edge", "arrival late", "arrival early", "delay"],
                             [[row["bit"], row["launch"], f"{row['launch_clk_late']:.1f}", f"{row['arrival_late']:.1f}",
                               f"{row['arrival_early']:.1f}", f"{row['arrival_late'] - row['launch_clk_late']:.1f}"]
                              for row in figures[corner]["rows"]])
        for text in misses:
            bus_report.miss(text, quiet=True)
        bus_report.finish(f"{bus}, delay and spread at both corners")

    summary.table(["bus", "corner", "crossing", "bits", "delay ps", "limit", "spread ps", "limit", "capture skew ps"], rows)
    summary.add()
    summary.add(copies)
    return rows


def judge(tables, buses, source, copies, out_dir):
    """The partition's own table alone, as the self-test's partition cases give it."""
    summary = Report(NAME, out_dir / f"{NAME}.rpt")
    rows = partition_section(summary, tables, buses, source, copies, out_dir)
    summary.excerpt = [source, copies] + ["  " + "  ".join(str(cell) for cell in row) for row in rows]
    return summary.finish(f"{len(buses)} Gray buses, delay at most {MAX_DELAY_PS:.0f} ps and spread at most {MAX_SPREAD_PS:.0f} ps")


def head_bit(endpoint):
    """The bit of a first stage flop's D pin, 0 for a one-bit synchronizer."""
    found = re.search(r"\.meta(?:\[(\d+)\])?[^/]*/D$", endpoint)
    if not found:
        raise CheckError(f"{endpoint} is not the D pin of a synchronizer's first stage")
    return found[1] or "0"


def judge_group(kind, copy, crossing, by_corner, summary):
    """Figures of one flat crossing at each corner, as rows of the crossing table."""
    lines = []
    for corner, rows in by_corner.items():
        unbounded = [row["endpoint"] for row in rows if row["bound"] == "-"]
        if unbounded:
            summary.miss(f"{copy} {crossing} {corner}: no set_max_delay bounds {len(unbounded)} endpoints, such as {unbounded[0]}")
        bounds = sorted({float(row["bound"]) for row in rows if row["bound"] != "-"})
        launch = "/".join(sorted({row["launch_clock"] for row in rows}))
        capture = "/".join(sorted({row["capture_clock"] for row in rows}))
        worst = max(rows, key=lambda row: row["delay"])
        if kind == "gray":
            figures, misses = judge_bus(f"{copy}/{crossing}", {corner: [{**row, "bus": crossing, "bit": head_bit(row["endpoint"])}
                                                                        for row in rows]})
            for text in misses:
                summary.miss(text)
            if corner not in figures:
                continue
            found = figures[corner]
            lines.append([kind, copy, crossing, launch, capture, found["bits"], corner, "/".join(f"{value:.0f}" for value in bounds) or "-",
                          f"{found['delay']:.1f}", f"{MAX_DELAY_PS:.0f}", f"{found['spread']:.1f}", f"{MAX_SPREAD_PS:.0f}",
                          "miss" if misses or unbounded else "pass"])
            continue
        over = [row for row in rows if row["bound"] != "-" and row["delay"] > float(row["bound"])]
        if over:
            row = max(over, key=lambda row: row["delay"] - float(row["bound"]))
            summary.miss(f"{copy} {crossing} {corner}: {row['delay']:.1f} ps from {row['launch']} to {row['endpoint']} "
                         f"(bound {float(row['bound']):.0f}), {len(over)} endpoints over their bound")
        limit = worst["bound"] if worst["bound"] == "-" else f"{float(worst['bound']):.0f}"
        lines.append([kind, copy, crossing, launch, capture, len(rows), corner, "/".join(f"{value:.0f}" for value in bounds) or "-",
                      f"{worst['delay']:.1f}", limit, "-", "-", "miss" if over or unbounded else "pass"])
    return lines


def flat_section(summary, rows_by_corner, expected, source, out_dir):
    """Add the flat tables to the summary, write the crossing table, and return the excerpt's lines."""
    summary.add()
    summary.add("Crossings of the top and every partition copy, flat")
    summary.add(source)
    summary.add("Delays run from the launch clock pin to the first stage or the capturing flop. A Gray bus is held to the "
                f"specification's {MAX_DELAY_PS:.0f} ps and {MAX_SPREAD_PS:.0f} ps, every other crossing to the bound of its set_max_delay.")
    summary.add()
    found = {(row["kind"], row["copy"], row["crossing"]) for rows in rows_by_corner.values() for row in rows}
    stray = sorted(found - set(expected))
    if stray:
        summary.miss(f"crossings that no synchronizer or constraint of the design names: {', '.join(' '.join(key) for key in stray)}")
    lines = []
    for kind, copy, crossing in expected:
        by_corner = {corner: [row for row in rows_by_corner.get(corner, [])
                              if (row["kind"], row["copy"], row["crossing"]) == (kind, copy, crossing)] for corner in CORNERS}
        missing = [corner for corner, rows in by_corner.items() if not rows]
        if missing:
            what = "first stage flop" if kind in ("gray", "level", "handshake") else "bounded path"
            summary.miss(f"{copy} {crossing}: no {what} found at the {' and '.join(missing)} corner")
        lines += judge_group(kind, copy, crossing, {corner: rows for corner, rows in by_corner.items() if rows}, summary)

    gray = [line for line in lines if line[0] == "gray"]
    summary.add("Gray buses of every copy (ps)")
    summary.table(["copy", "bus", "corner", "crossing", "bits", "delay", "limit", "spread", "limit", "result"],
                  [[line[1], line[2], line[6], f"{line[3]} to {line[4]}", line[5], line[8], line[9], line[10], line[11], line[12]]
                   for line in gray])
    summary.add()
    summary.add("Synchronized levels, the register handshake and the data held across a crossing (ps)")
    summary.table(["kind", "copy", "crossing", "corner", "clocks", "endpoints", "worst delay", "bound", "result"],
                  [[line[0], line[1], line[2], line[6], f"{line[3]} to {line[4]}", line[5], line[8], line[7], line[12]]
                   for line in lines if line[0] != "gray"])

    table = out_dir / NAME / "crossings.tsv"
    table.parent.mkdir(parents=True, exist_ok=True)
    table.write_text("\n".join("\t".join(str(cell) for cell in line) for line in [CROSSING_TABLE] + lines) + "\n# end\n")
    summary.add()
    summary.add(f"Crossing table, one row for each crossing and corner: {table}")

    excerpt = [source]
    for corner in CORNERS:
        for kind in KINDS:
            chosen = [line for line in lines if line[0] == kind and line[6] == corner]
            if not chosen:
                continue
            worst = max(chosen, key=lambda line: float(line[8]) / float(line[9]) if line[9] != "-" else float("inf"))
            text = (f"  {corner}  {kind}  {len(chosen)} crossings  worst {worst[1]} {worst[2]} {worst[8]} of {worst[9]} ps")
            if kind == "gray":
                spread = max(chosen, key=lambda line: float(line[10]))
                text += f", spread {spread[10]} ps ({spread[1]} {spread[2]})"
            excerpt.append(text)
    return excerpt


def start_arrivals(port, lane, corner, rows, summary):
    """Late and early arrival of each state bit at one lane's first synchronizer stage, or None."""
    if not rows:
        summary.miss(f"port {port} {corner}: no path from u_init_fsm.state to {lane}/{START_SYNC}.meta*/D")
        return None
    arrivals = {}
    for row in rows:
        bit = head_bit(row["endpoint"])
        launch = START_LAUNCH.search(row["launch"])
        if not launch or launch[1] != bit or not row["launch"].startswith(f"{lane}/") or row["launch_clock"] != START_CLOCK:
            summary.miss(f"port {port} {corner}: {row['endpoint']} is launched by {row['launch']} on {row['launch_clock']}, "
                         f"not by {lane}/u_init_fsm.state[{bit}] on {START_CLOCK}")
            return None
        late, early = row["arrival_late"], row["arrival_early"]
        if not (math.isfinite(late) and math.isfinite(early)) or not 0 <= early <= late < 1e5:
            summary.miss(f"port {port} {corner}: no usable arrival at {row['endpoint']} (late {late}, early {early})")
            return None
        if bit in arrivals:
            summary.miss(f"port {port} {corner}: two rows for {row['endpoint']}")
            return None
        arrivals[bit] = (late, early)
    return arrivals


def start_skew_section(summary, rows_by_corner, source):
    """Add the table of the start's arrival skew between the two lanes of each port, and return the table's rows and
    the excerpt's lines."""
    summary.add()
    summary.add("Start's arrival skew between the two partitions of each port (ps)")
    summary.add(source)
    summary.add(f"Arrivals of each bit of u_init_fsm.state at {START_SYNC}.meta*/D, late and early, counted from the "
                f"{START_CLOCK} port. The skew of a bit is one lane's late arrival less the other's early arrival, the larger "
                f"of the two ways, and is held to the specification's {MAX_START_SKEW_PS:.0f} ps.")
    summary.add()
    lines, excerpt = [], []
    for corner in CORNERS:
        for port, (first, second) in enumerate(PORT_LANES):
            by_lane = {}
            for lane in (first, second):
                rows = [row for row in rows_by_corner.get(corner, [])
                        if row["kind"] == "gray" and row["copy"] == lane and row["crossing"] == START_SYNC]
                by_lane[lane] = start_arrivals(port, lane, corner, rows, summary)
            if by_lane[first] is None or by_lane[second] is None:
                continue
            bits = sorted(by_lane[first], key=int)
            if bits != sorted(by_lane[second], key=int) or bits != [str(bit) for bit in range(len(bits))]:
                summary.miss(f"port {port} {corner}: state bits {bits} in {first} and {sorted(by_lane[second], key=int)} "
                             f"in {second}, not one whole code")
                continue
            port_lines = []
            for bit in bits:
                (first_late, first_early), (second_late, second_early) = by_lane[first][bit], by_lane[second][bit]
                skew = max(first_late - second_early, second_late - first_early)
                port_lines.append([port, f"{first}/{second}", corner, bit, f"{first_late:.1f}", f"{first_early:.1f}",
                                   f"{second_late:.1f}", f"{second_early:.1f}", f"{first_late - second_early:.1f}",
                                   f"{second_late - first_early:.1f}", f"{skew:.1f}", f"{MAX_START_SKEW_PS:.0f}",
                                   "miss" if skew > MAX_START_SKEW_PS else "pass"])
            worst = max(port_lines, key=lambda line: float(line[10]))
            if float(worst[10]) > MAX_START_SKEW_PS:
                summary.miss(f"port {port} {corner}: start arrival skew {worst[10]} ps between {first} and {second} at "
                             f"state bit {worst[3]} (at most {MAX_START_SKEW_PS:.0f})")
            lines += port_lines
            excerpt.append(f"  {corner}  start skew  port {port} ({first}, {second})  worst {worst[10]} of "
                           f"{MAX_START_SKEW_PS:.0f} ps at state bit {worst[3]}")
            if not summary.quiet:
                say(NAME, f"start skew: port {port} at the {corner} corner, {len(bits)} state bits in {first} and {second}, "
                          f"worst {worst[10]} ps at bit {worst[3]}")

    summary.table(["port", "lanes", "corner", "bit", "late 1", "early 1", "late 2", "early 2", "late 1 - early 2",
                   "late 2 - early 1", "skew", "limit", "result"], lines)
    return lines, excerpt


def expected_crossings(copies):
    """Each crossing that the flat run must find, from the RTL's synchronizers and the constraints' held data."""
    expected = []
    for kind, module in (("gray", "sync_gray"), ("level", "sync_level")):
        for path in rtl_instances("brubru_ll", module):
            copy, _, inside = path.partition(".")
            if copy in copies:
                expected.append((kind, copy, inside))
            else:
                expected.append(("handshake" if kind == "level" else kind, "top", path))
    for kind, _, crossing in HELD_DATA:
        expected += [(kind, copy, crossing) for copy in (copies if kind == "storage" else ["top"])]
    return sorted(expected, key=lambda key: (KINDS.index(key[0]), key[1], key[2]))


def measure_partition(args, out_dir, buses, copies_text):
    """Time the Gray buses in the partition's own database at each corner."""
    build = Path(args.build)
    stage, database = latest_stage(build, "brubru_lane")
    tree = stage in TREE_STAGES
    period = core_period_ps()
    source = (f"Database: {database}, {'extracted parasitics' if stage in ROUTED_STAGES else 'parasitics estimated from placement'}, "
              f"{'propagated clocks' if tree else 'ideal clocks (no clock tree yet)'}, core_clk at {period} ps")
    tables = {}
    for corner in CORNERS:
        tsv = out_dir / NAME / f"brubru_lane_{corner}.tsv"
        tsv.parent.mkdir(parents=True, exist_ok=True)
        tsv.unlink(missing_ok=True)
        say(NAME, f"timing {database} at the {corner} corner")
        env = {"STAGE": stage, "CORNER": corner, "TREE": "1" if tree else "0", "OUT": str(tsv), "CORE_PERIOD": str(period),
               "GRAY_BUSES": " ".join(buses), "PNR_LIBS": need_env(f"LIBS_{corner}"), "FAST_LIBS": "", "THREADS": str(args.threads)}
        run_router(NAME, ROOT / "scripts" / "gray_bus_report.tcl", env, out_dir / NAME / f"brubru_lane_{corner}.log", args.threads)
        tables[corner] = read_table(tsv, COLUMNS, NUMBERS)
    return tables, source


def measure_flat(args, out_dir, expected):
    """Time every crossing with both netlists linked and each copy's parasitics, at each corner."""
    build = Path(args.build)
    views = {level: level_views(build, out_dir, level, CORNERS) for level in ("brubru_ll", "brubru_lane")}
    tree = views["brubru_ll"]["tree"] and views["brubru_lane"]["tree"]
    period = core_period_ps()
    source = (f"Top: {views['brubru_ll']['source']}. Partition: {views['brubru_lane']['source']}. "
              f"Clocks {'propagated' if tree else 'ideal, since a level has no clock tree yet'}, core_clk at {period} ps.")
    synchronizers = [key for key in expected if key[0] in ("gray", "level", "handshake")]
    rows = {}
    for corner in CORNERS:
        tsv = out_dir / NAME / f"flat_{corner}.tsv"
        tsv.unlink(missing_ok=True)
        say(NAME, f"timing the crossings flat at the {corner} corner")
        env = {"MODE": "func", "CORNER": corner, "TREE": "1" if tree else "0", "OUT": str(tsv), "CORE_PERIOD": str(period),
               "SYNCHRONIZERS": " ".join(" ".join(key) for key in synchronizers),
               "HELD_DATA": " ".join(" ".join(entry) for entry in HELD_DATA),
               "PNR_LIBS": need_env(f"LIBS_{corner}"), "RAM_LIBS": need_env("RAM_LIBS"), "FLAT_LEFS": need_env("FLAT_LEFS"),
               "TOP_NETLIST": str(views["brubru_ll"]["netlist"]), "LANE_NETLIST": str(views["brubru_lane"]["netlist"]),
               "TOP_SPEF": str(views["brubru_ll"]["parasitics"][corner]),
               "LANE_SPEF": str(views["brubru_lane"]["parasitics"][corner]),
               "TOP_SDC": str(ROOT / "constraints" / "brubru_ll.func.sdc"),
               "LANE_SDC": str(ROOT / "constraints" / "brubru_lane.func.sdc"),
               "THREADS": str(args.threads)}
        run_router(NAME, ROOT / "scripts" / "crossings_flat.tcl", env, out_dir / NAME / f"flat_{corner}.log", args.threads,
                   ("flat", "crossings"))
        rows[corner] = read_table(tsv, FLAT_COLUMNS, FLAT_NUMBERS)
    return rows, source, tree


def measure(args, out_dir):
    build = Path(args.build)
    flat = "brubru_ll" in args.levels
    buses_at_top = rtl_instances("brubru_ll", "sync_gray")
    if flat:
        copies, placed, top_layout = partition_copies(build)
    else:
        copies = rtl_instances("brubru_ll", "brubru_lane")
        placed, top_layout = set(copies), None
    buses = sorted({re.sub(r"^[^.]+\.", "", bus) for bus in buses_at_top if bus.split(".")[0] in copies})
    own = [bus for bus in buses_at_top if bus.split(".")[0] not in copies]
    if own:
        raise CheckError(f"the top has Gray buses of its own, which this script does not measure: {', '.join(own)}")
    if not buses:
        raise CheckError("the RTL holds no sync_gray instance under the partition")
    unplaced = [copy for copy in copies if copy not in placed]
    say(NAME, f"{len(buses)} Gray buses in each of {len(copies)} partition copies: {', '.join(buses)}")
    copies_text = "The partition's own database gives the figures that its sign-off sees."
    if flat:
        copies_text += f" The flat run below times each copy ({', '.join(copies)}) where the top places it."
    else:
        copies_text += " The copies at the top were not timed, because the run was limited to the partition."
    if unplaced:
        copies_text += f" Not placed in the top's {top_layout}: {', '.join(unplaced)}."

    tables, source = measure_partition(args, out_dir, buses, copies_text)
    summary = Report(NAME, out_dir / f"{NAME}.rpt")
    partition_rows = partition_section(summary, tables, buses, source, copies_text, out_dir)
    summary.excerpt = [source] + ["  " + "  ".join(str(cell) for cell in row) for row in partition_rows]
    if not flat:
        return summary.finish(f"{len(buses)} Gray buses in the partition's own database, delay at most {MAX_DELAY_PS:.0f} ps "
                              f"and spread at most {MAX_SPREAD_PS:.0f} ps, start arrival skew not measured without the top")

    expected = expected_crossings(copies)
    rows, flat_source, tree = measure_flat(args, out_dir, expected)
    summary.excerpt += flat_section(summary, rows, expected, flat_source, out_dir)

    tables = ", ".join(str(out_dir / NAME / f"flat_{corner}.tsv") for corner in CORNERS)
    say(NAME, f"start skew: reading the {START_SYNC} rows of {tables}")
    start_lines, start_excerpt = start_skew_section(summary, rows, f"{flat_source} Rows of {START_SYNC} in {tables}.")
    table = out_dir / NAME / "start_skew.tsv"
    table.write_text("\n".join("\t".join(str(cell) for cell in line) for line in [START_TABLE] + start_lines) + "\n# end\n")
    summary.add()
    summary.add(f"Start skew table, one row for each port, corner and state bit: {table}")
    summary.excerpt += start_excerpt
    if not tree:
        summary.miss("a level has no clock tree yet, so the flat figures are not the trees'")
    for copy in unplaced:
        summary.miss(f"{copy} is not placed in the top's {top_layout}")
    gray = sum(1 for key in expected if key[0] == "gray")
    return summary.finish(f"{len(buses)} Gray buses in the partition and {gray} in its copies at the top, delay at most "
                          f"{MAX_DELAY_PS:.0f} ps and spread at most {MAX_SPREAD_PS:.0f} ps, {len(expected) - gray} other "
                          f"crossings within their bounds, start arrival skew between the lanes of each port at most "
                          f"{MAX_START_SKEW_PS:.0f} ps")


# Each case holds a slow and a fast table; the slow one names, in a line '# expect: TEXT', a miss that must be reported.
# A flat case (crossings_*) expects the crossings that its tables hold, and those that its lines '# expected: KIND COPY
# CROSSING' add. A start case (start_skew_*) holds flat rows, which only the start skew judges.
def self_test(out_dir):
    Report.quiet = True
    cases = [path.parent for prefix in ("gray", "crossings", "start_skew") for path in sorted(CASES.glob(f"{prefix}_*/slow.tsv"))]
    if not cases:
        say(NAME, f"self-test: no cases under {CASES}")
        return 1
    wrong = 0
    for case in cases:
        text = (case / "slow.tsv").read_text()
        expected = re.search(r"^# expect: (.+)$", text, flags=re.M)
        case_out = out_dir / "self_test" / case.name
        try:
            if case.name.startswith("crossings_"):
                rows = {corner: read_table(case / f"{corner}.tsv", FLAT_COLUMNS, FLAT_NUMBERS) for corner in CORNERS}
                named = {(row["kind"], row["copy"], row["crossing"]) for table in rows.values() for row in table}
                named |= {tuple(line.split()) for line in re.findall(r"^# expected: (.+)$", text, flags=re.M)}
                summary = Report(NAME, case_out / f"{NAME}.rpt")
                flat_section(summary, rows, sorted(named), f"Case {case.name}", case_out)
                summary.finish("crossings of the case")
            elif case.name.startswith("start_skew_"):
                rows = {corner: read_table(case / f"{corner}.tsv", FLAT_COLUMNS, FLAT_NUMBERS) for corner in CORNERS}
                summary = Report(NAME, case_out / f"{NAME}.rpt")
                start_skew_section(summary, rows, f"Case {case.name}")
                summary.finish("start arrival skew of the case")
            else:
                tables = {corner: read_table(case / f"{corner}.tsv", COLUMNS, NUMBERS) for corner in CORNERS}
                buses = sorted({row["bus"] for row in tables["slow"]})
                judge(tables, buses, f"Case {case.name}", "", case_out)
            result = (case_out / f"{NAME}.rpt").read_text()
        except CheckError as error:
            result = f"cannot run: {error}"
        right = expected is not None and expected[1] in result and ("FAIL" in result or "cannot run" in result)
        say(NAME, f"self-test: {case.name} {'failed as expected' if right else 'did NOT fail as expected'}")
        wrong += not right
    say(NAME, f"self-test: {len(cases) - wrong} passed, {wrong} failed")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(description="Report each Gray bus's launch delay and bit-to-bit spread.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--levels", nargs="+", choices=["brubru_lane", "brubru_ll"], default=["brubru_lane", "brubru_ll"])
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    out_dir = Path(args.out)
    if args.self_test:
        return main_guard(NAME, None, lambda: self_test(out_dir))
    return main_guard(NAME, out_dir / f"{NAME}.rpt", lambda: measure(args, out_dir))


if __name__ == "__main__":
    sys.exit(main())
