import argparse
import math
import re
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

# blue, cyan, green, yellow, red
RAMP = np.array([[40, 40, 160], [0, 170, 220], [40, 190, 60], [240, 220, 0], [220, 30, 30]], dtype=float)
EMPTY = (205, 205, 205)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)

# 5 x 7 glyphs, one row a group of bits
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10001 10001", "x": "00000 00000 10001 01010 00100 01010 10001",
    "u": "00000 00000 10001 10001 10001 10011 01101", ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000", "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111", "=": "00000 00000 11111 00000 11111 00000 00000",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}


def fail(message):
    print(message)
    sys.exit(1)


def read_voltages(path, rail, supply):
    names, xs, ys, drops = [], [], [], []
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with source:
        header = source.readline().rstrip("\r\n").split(",")
        if header != HEADER:
            fail(f"{path}:1: unexpected header {','.join(header)}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\r\n").split(",")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
                if not all(math.isfinite(value) for value in (x, y, volts)):
                    raise ValueError("not a finite number")
            except ValueError as error:
                fail(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
            names.append(fields[0])
            xs.append(x)
            ys.append(y)
            drops.append(supply - volts if rail == "VDD" else volts)
    if not names:
        fail(f"{path}: no points")
    return names, np.array(xs), np.array(ys), np.array(drops)


def read_def_header(path):
    units = None
    die = None
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with source:
        for line in source:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                die = [int(value) for value in match.groups()]
            if line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    return units, [value / units for value in die]


def read_blocks(top_def, block_def):
    # placed copies of the block, as boxes in um
    units, die = read_def_header(top_def)
    block_die = read_def_header(block_def)[1]
    width = block_die[2] - block_die[0]
    height = block_die[3] - block_die[1]
    with open(block_def) as source:
        design = next((line.split()[1] for line in source if line.startswith("DESIGN ")), None)
    blocks = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with open(top_def) as source:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = pattern.match(line) if inside else None
            if match and match.group(2) == design:
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                turned = match.group(5) in ("W", "E", "FW", "FE")
                w, h = (height, width) if turned else (width, height)
                blocks[match.group(1)] = (x, y, x + w, y + h)
    if not blocks:
        fail(f"{top_def}: no placed instance of {design}")
    return die, blocks


def block_currents(path, blocks, pin_layer, strap_layer):
    # current through the vias where each block's supply pins meet the grid above
    totals = {name: 0.0 for name in blocks}
    counts = {name: 0 for name in blocks}
    pair = {pin_layer, strap_layer}
    try:
        source = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with source:
        header = source.readline().rstrip("\r\n").split(",")
        if header != CURRENT_HEADER:
            fail(f"{path}:1: unexpected header {','.join(header)}")
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\r\n").split(",")
            if len(fields) != 7:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            if {fields[0], fields[3]} != pair:
                continue
            try:
                x, y, amps = float(fields[1]), float(fields[2]), abs(float(fields[6]))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            for name, (x0, y0, x1, y1) in blocks.items():
                if x0 <= x <= x1 and y0 <= y <= y1:
                    totals[name] += amps
                    counts[name] += 1
                    break
    return totals, counts


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.minimum(np.floor(fraction).astype(int), len(RAMP) - 2)
    t = (fraction - low)[..., None]
    return (RAMP[low] * (1 - t) + RAMP[low + 1] * t).round().astype(np.uint8)


def text(image, x, y, string, scale=2, ink=INK):
    for index, char in enumerate(string):
        rows = GLYPHS.get(char, GLYPHS[" "]).split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top = y + row * scale
                    left = x + (index * 6 + column) * scale
                    image[top:top + scale, left:left + scale] = ink


def text_width(string, scale=2):
    return len(string) * 6 * scale


def rectangle(image, x0, y0, x1, y1, ink=INK, width=1):
    image[y0:y0 + width, x0:x1 + 1] = ink
    image[y1 - width + 1:y1 + 1, x0:x1 + 1] = ink
    image[y0:y1 + 1, x0:x0 + width] = ink
    image[y0:y1 + 1, x1 - width + 1:x1 + 1] = ink


def marker(image, x, y, radius=9):
    height, width = image.shape[:2]
    rows, columns = np.ogrid[:height, :width]
    distance = np.sqrt((rows - y) ** 2 + (columns - x) ** 2)
    image[(distance >= radius - 1.5) & (distance <= radius + 1.5)] = BACKGROUND
    image[(distance >= radius - 0.5) & (distance <= radius + 0.5)] = INK
    image[y, max(x - radius - 6, 0):x - radius + 2] = INK
    image[y, x + radius - 1:min(x + radius + 7, width)] = INK
    image[max(y - radius - 6, 0):y - radius + 2, x] = INK
    image[y + radius - 1:min(y + radius + 7, height), x] = INK


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def draw(png, title, die, xs, ys, drops_mv, worst, supply, blocks, block_mv):
    x0, y0, x1, y1 = die
    width_um, height_um = x1 - x0, y1 - y0
    map_box = (640, 560)
    pixels_per_um = min(map_box[0] / width_um, map_box[1] / height_um)
    map_width = int(round(width_um * pixels_per_um))
    map_height = int(round(height_um * pixels_per_um))

    # about six points a bin, at least two pixels, each bin the worst drop in it
    bin_um = max(math.sqrt(width_um * height_um * 6.0 / len(xs)), 2.0 / pixels_per_um)
    columns = max(int(width_um / bin_um), 1)
    rows = max(int(height_um / bin_um), 1)
    column = np.clip(((xs - x0) / width_um * columns).astype(int), 0, columns - 1)
    row = np.clip(((y1 - ys) / height_um * rows).astype(int), 0, rows - 1)
    worst_bin = np.full((rows, columns), -np.inf)
    np.maximum.at(worst_bin, (row, column), drops_mv)

    scale_mv = max(worst[2], 1e-6)
    pixel_row = np.minimum((np.arange(map_height) * rows) // map_height, rows - 1)
    pixel_column = np.minimum((np.arange(map_width) * columns) // map_width, columns - 1)
    values = worst_bin[pixel_row[:, None], pixel_column[None, :]]
    tile = colours(values / scale_mv)
    tile[~np.isfinite(values)] = EMPTY

    margin = 12
    header = 44
    legend = 190
    width = max(margin + map_width + legend, 560)
    height = header + max(map_height, 260) + 2 * margin
    image = np.full((height, width, 3), BACKGROUND, dtype=np.uint8)
    left, top = margin, header + margin
    image[top:top + map_height, left:left + map_width] = tile

    def place(x, y):
        return (left + int(round((x - x0) * pixels_per_um)), top + int(round((y1 - y) * pixels_per_um)))

    # hardened blocks, coloured by the drop where the grid feeds them
    for name, (bx0, by0, bx1, by1) in blocks.items():
        px0, py0 = place(bx0, by1)
        px1, py1 = place(bx1, by0)
        px1, py1 = min(px1, left + map_width - 1), min(py1, top + map_height - 1)
        if name in block_mv:
            image[py0:py1 + 1, px0:px1 + 1] = colours(np.array(block_mv[name] / scale_mv))
        rectangle(image, px0, py0, px1, py1)
        label = name.upper()
        text(image, px0 + 4, py0 + 4, label, 1)
        if name in block_mv:
            text(image, px0 + 4, py0 + 14, f"{block_mv[name]:.2f} mV", 1)
    rectangle(image, left - 1, top - 1, left + map_width, top + map_height)

    wx, wy = place(worst[0], worst[1])
    marker(image, min(max(wx, left), left + map_width - 1), min(max(wy, top), top + map_height - 1))

    text(image, margin, 8, title.upper(), 2)
    percent = worst[2] / (supply * 10.0)
    text(image, margin, 26, f"WORST {worst[2]:.2f} mV ({percent:.3f} %) AT ({worst[0]:.1f}, {worst[1]:.1f}) um", 2)

    # colour scale from zero to the worst drop, in mV and in % of the supply
    bar_x = left + map_width + 24
    bar_top = top + 8
    bar_height = max(map_height, 260) - 24
    ramp = colours(1.0 - np.arange(bar_height) / max(bar_height - 1, 1))
    image[bar_top:bar_top + bar_height, bar_x:bar_x + 18] = ramp[:, None, :]
    rectangle(image, bar_x - 1, bar_top - 1, bar_x + 18, bar_top + bar_height)
    for step in range(5):
        value = scale_mv * (4 - step) / 4
        y = bar_top + int(round(step * (bar_height - 1) / 4))
        image[y, bar_x + 18:bar_x + 24] = INK
        text(image, bar_x + 28, y - 7, f"{value:.2f} mV", 1)
        text(image, bar_x + 28, y + 1, f"{value / (supply * 10.0):.3f} %", 1)
    text(image, bar_x, top + bar_height + 24 - 2, "GREY: NO CELL", 1)
    if blocks:
        text(image, bar_x, top + bar_height + 24 + 8, "BLOCK: TOP DROP AT ITS FEED", 1)
    write_png(png, image)
    return columns, rows, bin_um


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--scale", type=float, default=1.0)
    parser.add_argument("--png")
    parser.add_argument("--title", default="")
    parser.add_argument("--layout", help="DEF of the level, for its die and its blocks")
    parser.add_argument("--block", help="DEF of a hardened block placed in the level")
    parser.add_argument("--block-layers", nargs=2, default=["M6", "M7"], metavar=("PIN", "STRAP"))
    options = parser.parse_args()

    names, xs, ys, drops = read_voltages(options.csv, options.rail, options.supply)
    drops_mv = drops * 1000.0 * options.scale
    index = int(np.argmax(drops_mv))
    worst = (xs[index], ys[index], drops_mv[index])
    print(f"points {len(names)}")
    print(f"worst {drops[index] * 1000.0:.4f} mV {drops[index] / options.supply * 100.0:.5f} % at {names[index]}"
          f" ({xs[index]:.3f}, {ys[index]:.3f})")

    blocks = {}
    block_mv = {}
    if options.layout:
        die, blocks = read_def_header(options.layout)[1], {}
        if options.block:
            die, blocks = read_blocks(options.layout, options.block)
    else:
        die = [xs.min(), ys.min(), xs.max(), ys.max()]

    # current into each block where its pins meet the grid above, for the log
    if blocks:
        current_csv = re.sub(r"\.voltage\.csv$", ".current.csv", options.csv)
        totals, counts = block_currents(current_csv, blocks, *options.block_layers)
        rows = {name: i for i, name in enumerate(names)}
        for name in sorted(blocks):
            node = f"node drop {drops[rows[name]] * 1000.0:.3f} mV" if name in rows else "no node in the voltage file"
            if name in rows:
                block_mv[name] = drops_mv[rows[name]]
            print(f"block {name} vias {counts[name]} current {totals[name] * 1000.0:.3f} mA, {node}")

    if options.png:
        columns, rows_, bin_um = draw(options.png, options.title, die, xs, ys, drops_mv, worst, options.supply,
                                      blocks, block_mv)
        print(f"map {options.png} {columns} x {rows_} bins of {bin_um:.2f} um, x{options.scale}")


if __name__ == "__main__":
    main()
