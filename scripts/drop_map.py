#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import math
import struct
import sys
import time
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SRAM_SIZE = {"fakeregfile_64x64": (8.36, 28.0)}
LANE = "brubru_lane"

# A cell spans two 0.27 um rows, so exactly one rail of the net crosses each cell. A finer grid leaves empty stripes.
CELL_UM = 0.54
SCALE = 2

# Viridis at nine even steps
RAMP = np.array([(68, 1, 84), (71, 44, 122), (59, 81, 139), (44, 113, 142), (33, 144, 141),
                 (39, 173, 129), (92, 200, 99), (170, 220, 50), (253, 231, 37)], float)
EMPTY = (110, 110, 110)
PAGE = (255, 255, 255)
INK = (0, 0, 0)
OUTLINE = (255, 255, 255)
RING = (230, 20, 20)

# Glyphs of 5 x 7 pixels, one byte a row from the top
FONT = {
    "0": "0E11131519110E", "1": "040C040404040E", "2": "0E11010204081F", "3": "1F02040201110E",
    "4": "02060A121F0202", "5": "1F101E0101110E", "6": "0608101E11110E", "7": "1F010204080808",
    "8": "0E11110E11110E", "9": "0E11110F01020C",
    "A": "0E1111111F1111", "B": "1E11111E11111E", "C": "0E11101010110E", "D": "1C12111111121C",
    "E": "1F10101E10101F", "F": "1F10101E101010", "G": "0E11101711110F", "H": "1111111F111111",
    "I": "0E04040404040E", "J": "0702020202120C", "K": "11121418141211", "L": "1010101010101F",
    "M": "111B1515111111", "N": "11111915131111", "O": "0E11111111110E", "P": "1E11111E101010",
    "Q": "0E11111115120D", "R": "1E11111E141211", "S": "0F10100E01011E", "T": "1F040404040404",
    "U": "1111111111110E", "V": "11111111110A04", "W": "1111111515150A", "X": "11110A040A1111",
    "Y": "1111110A040404", "Z": "1F01020408101F",
    "a": "00000E010F110F", "b": "1010161911111E", "c": "00000E1010110E", "d": "01010D1311110F",
    "e": "00000E111F100E", "f": "0609081C080808", "g": "000F11110F010E", "h": "10101619111111",
    "i": "04000C0404040E", "j": "0200060202120C", "k": "10101214181412", "l": "0C04040404040E",
    "m": "00001A15151111", "n": "00001619111111", "o": "00000E1111110E", "p": "00001E111E1010",
    "q": "00000D130F0101", "r": "00001619101010", "s": "00000E100E011E", "t": "08081C08080906",
    "u": "0000111111130D", "v": "00001111110A04", "w": "0000111115150A", "x": "0000110A040A11",
    "y": "000011110F010E", "z": "00001F0204081F",
    ".": "00000000000C0C", "%": "18190204081303", ":": "000C0C000C0C00", "-": "0000001F000000",
    ",": "000000000C0408", "(": "02040808080402", ")": "08040202020408", "+": "0004041F040400",
    " ": "00000000000000",
}


def fail(text):
    sys.exit(f"drop_map: FAIL {text}")


def say(text):
    print(f"drop_map: {text}", flush=True)


def need(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    return Path(path)


def read_drops(path, net, volts):
    """Drop and place of every pin in an analysis voltage file."""
    names, xs, ys, drops = [], [], [], []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = [word.strip() for word in next(rows, [])]
        if header != HEADER:
            fail(f"{path}: header {','.join(header) or '(none)'} is not {','.join(HEADER)}")
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != 6 or row[1] != net:
                    raise ValueError
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
                if not all(map(math.isfinite, (x, y, voltage))):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: not a {net} pin row: {','.join(row)[:120]}")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            drops.append(voltage if net == "VSS" else volts - voltage)
    if not drops:
        fail(f"{path}: no pins, so the map is empty")
    return names, np.array(xs), np.array(ys), np.array(drops) * 1000.0


def read_lane_size(path):
    for line in open(path):
        words = line.split()
        if words[:1] == ["SIZE"] and len(words) >= 4:
            return float(words[1]), float(words[3])
    fail(f"{path}: no SIZE line")


def read_layout(path, sizes):
    """Die and macro boxes in um, streamed from the DEF up to the end of its components."""
    units, die, boxes, statement = 1000.0, None, [], None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) / units for word in words if word.lstrip("-").isdigit()]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif words[0] == "-" and len(words) > 2:
                statement = words if words[2] in sizes else None
            elif statement is not None:
                statement = statement + words
            if statement is not None and statement[-1] == ";":
                width, height = sizes[statement[2]]
                place = statement.index("(") if "(" in statement else None
                if place is None:
                    fail(f"{path}: {statement[1]} is not placed")
                x, y = float(statement[place + 1]) / units, float(statement[place + 2]) / units
                if statement[place + 4] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
                statement = None
    if die is None:
        fail(f"{path}: no DIEAREA")
    return die, boxes


def read_sources(path, net):
    power = tomllib.load(open(path, "rb")).get("power", {})
    sources = power.get("sources", {}).get(net)
    if not sources or any(len(source) != 3 for source in sources):
        fail(f"{path}: no [power] sources.{net} list of [layer, x, y]")
    return [(float(source[1]), float(source[2])) for source in sources]


def colour(fractions):
    position = np.clip(fractions, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(position.astype(int), len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).round().astype(np.uint8)


def text_width(text, size):
    return len(text) * 6 * size - size


def draw_text(image, text, left, top, size, tint=INK):
    for index, char in enumerate(text):
        glyph = FONT.get(char, FONT.get(char.upper(), FONT[" "]))
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (16 >> column):
                    x, y = left + (index * 6 + column) * size, top + row * size
                    image[y:y + size, x:x + size] = tint


def draw_box(image, left, top, right, bottom, tint, width=1):
    image[top:top + width, left:right + 1] = tint
    image[bottom - width + 1:bottom + 1, left:right + 1] = tint
    image[top:bottom + 1, left:left + width] = tint
    image[top:bottom + 1, right - width + 1:right + 1] = tint


def draw_ring(image, x, y, radius, tint, width):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(columns - x, rows - y)
    image[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = tint


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def tick_step(top):
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10, 20, 25, 50, 100):
        if top / step <= 8:
            return step
    return 10 ** math.ceil(math.log10(top))


def main():
    parser = argparse.ArgumentParser(description="Draw a static drop map of the top as a PNG.")
    parser.add_argument("--voltage", required=True, help="voltage file of the drop analysis")
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF of the top")
    parser.add_argument("--lef", default=str(ROOT / "build/eco/brubru_lane/abstract/brubru_lane.lef"),
                        help="abstract of the lane partition")
    parser.add_argument("--sources", help="sign-off configuration whose [power] sources are marked")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale in mV")
    parser.add_argument("--out", required=True, help="PNG to write")
    args = parser.parse_args()
    started = time.time()
    if args.scale_mv is not None and args.scale_mv <= 0:
        fail(f"--scale-mv {args.scale_mv} is not above zero")

    # Read the drops, the layout and the sources
    say(f"reading {args.voltage}")
    names, xs, ys, drops = read_drops(need(args.voltage), args.net, args.volts)
    sizes = dict(SRAM_SIZE, **{LANE: read_lane_size(need(args.lef))})
    say(f"reading {args.layout} up to its components")
    die, boxes = read_layout(need(args.layout), sizes)
    sources = read_sources(need(args.sources), args.net) if args.sources else []
    say(f"{len(drops)} pins, {len(boxes)} macros, {len(sources)} sources")
    outside = (xs < die[0]) | (xs > die[2]) | (ys < die[1]) | (ys > die[3])
    if outside.any():
        index = int(np.argmax(outside))
        fail(f"{names[index]} at {xs[index]:.3f} {ys[index]:.3f} lies outside the die {die}")

    # Bin the pins, with each rail in the middle of its cells
    origin_x = die[0]
    origin_y = die[1] + (ys.min() - CELL_UM / 2 - die[1]) % CELL_UM - CELL_UM
    columns = math.ceil((die[2] - origin_x) / CELL_UM)
    rows = math.ceil((die[3] - origin_y) / CELL_UM)
    grid = np.full((rows, columns), -np.inf)
    np.maximum.at(grid, (rows - 1 - ((ys - origin_y) // CELL_UM).astype(int), ((xs - origin_x) // CELL_UM).astype(int)),
                  drops)

    # Fill a lone empty cell outside the macros with the mean of its filled neighbours
    centre_x = (origin_x + (np.arange(columns) + 0.5) * CELL_UM)[None, :]
    centre_y = (origin_y + (rows - np.arange(rows) - 0.5) * CELL_UM)[:, None]
    macro = np.zeros((rows, columns), bool)
    for box in boxes:
        macro |= (centre_x > box[0]) & (centre_x < box[2]) & (centre_y > box[1]) & (centre_y < box[3])
    filled = np.pad(np.isfinite(grid), 1)
    values = np.pad(np.where(np.isfinite(grid), grid, 0.0), 1)
    total, count = np.zeros_like(grid), np.zeros_like(grid)
    for down in range(3):
        for across in range(3):
            total += values[down:down + rows, across:across + columns]
            count += filled[down:down + rows, across:across + columns]
    lone = np.isinf(grid) & ~macro & (count >= 3)
    grid[lone] = total[lone] / count[lone]

    # Colour the cells, grey where no pin is
    worst = int(np.argmax(drops))
    top = args.scale_mv or drops[worst]
    cells = colour(grid / top)
    cells[np.isinf(grid)] = EMPTY
    cells[(centre_y < die[1]) | (centre_y > die[3]) | (centre_x > die[2])] = PAGE
    if drops[worst] > top:
        say(f"drops above {top:g} mV are drawn in the top colour")

    # Lay out the page
    margin, title_size, label_size = 16, 2, 2
    left, upper = margin, margin + 7 * title_size + 10 + 7 * label_size + 8
    width, height = columns * SCALE, rows * SCALE
    bar_left = left + width + 24
    step = tick_step(top)
    ticks = [step * index for index in range(int(top / step + 1e-9) + 1)]
    decimals = 0 if step >= 1 else (1 if step * 10 == int(step * 10) else 2)
    labels = [f"{tick:.{decimals}f}" for tick in ticks]
    page_width = bar_left + 20 + 8 + max(text_width(label, label_size) for label in labels + ["mV"]) + margin
    image = np.full((upper + height + margin, page_width, 3), PAGE, np.uint8)
    image[upper:upper + height, left:left + width] = cells.repeat(SCALE, 0).repeat(SCALE, 1)

    def pixel(x, y):
        return (left + int(round((x - origin_x) / CELL_UM * SCALE)),
                upper + int(round((origin_y + rows * CELL_UM - y) / CELL_UM * SCALE)))

    # Draw the die, the macros, the sources and the worst pin
    for box in boxes:
        (x0, y1), (x1, y0) = pixel(box[0], box[1]), pixel(box[2], box[3])
        draw_box(image, x0, y0, x1, y1, OUTLINE)
    (x0, y1), (x1, y0) = pixel(die[0], die[1]), pixel(die[2], die[3])
    draw_box(image, x0 - 1, y0 - 1, x1 + 1, y1 + 1, INK, 2)
    for x, y in sources:
        x, y = pixel(x, y)
        image[y - 4:y + 5, x - 1:x + 2] = INK
        image[y - 1:y + 2, x - 4:x + 5] = INK
        image[y - 3:y + 4, x:x + 1] = OUTLINE
        image[y:y + 1, x - 3:x + 4] = OUTLINE
    worst_x, worst_y = pixel(xs[worst], ys[worst])
    draw_ring(image, worst_x, worst_y, 12, OUTLINE, 5)
    draw_ring(image, worst_x, worst_y, 12, RING, 2.5)

    # Draw the colour bar and the title
    levels = np.linspace(1.0, 0.0, height)
    image[upper:upper + height, bar_left:bar_left + 20] = colour(levels)[:, None, :]
    draw_box(image, bar_left - 1, upper - 1, bar_left + 20, upper + height, INK)
    for tick, label in zip(ticks, labels):
        y = upper + int(round((1 - tick / top) * (height - 1)))
        image[y:y + 1, bar_left + 20:bar_left + 25] = INK
        label_top = min(max(y - 7 * label_size // 2, upper), upper + height - 7 * label_size)
        draw_text(image, label, bar_left + 28, label_top, label_size)
    draw_text(image, "mV", bar_left, upper - 7 * label_size - 8, label_size)
    percent = drops[worst] / args.volts / 10.0
    title = f"{args.net} worst drop {drops[worst]:.2f} mV ({percent:.2f}%) at {xs[worst]:.1f}, {ys[worst]:.1f} um"
    draw_text(image, title, left, margin, title_size)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    write_png(out, image)

    # Report the worst pin
    say(f"wrote {out} ({image.shape[1]} x {image.shape[0]} px, scale 0 to {top:g} mV) in {time.time() - started:.1f} s")
    print(f"{args.net} worst drop {drops[worst]:.2f} mV ({percent:.2f}% of {args.volts:g} V) at {names[worst]} "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}) um")


if __name__ == "__main__":
    main()
