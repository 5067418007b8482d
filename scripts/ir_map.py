#!/usr/bin/env python3
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

PANEL_WIDTH = 800
BIN_PIXELS = 2
GAP_PIXELS = 6
BAR_HEIGHT = 12

EMPTY = (40, 40, 40)
OUTLINE = (200, 200, 200)
TAP = (255, 255, 255)
GAP = (0, 0, 0)
RAMP = [(48, 18, 59), (50, 101, 200), (33, 180, 160), (140, 220, 70), (250, 190, 40), (220, 40, 20)]


def ramp_colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(RAMP) - 1)
    index = min(int(fraction), len(RAMP) - 2)
    weight = fraction - index
    low, high = RAMP[index], RAMP[index + 1]
    return tuple(round(a + (b - a) * weight) for a, b in zip(low, high))


def read_supply(log_path):
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log_path.read_text())
    if not match:
        sys.exit(f"{log_path}: no supply voltage line")
    return float(match.group(1))


def read_drops(run, net):
    supply = read_supply(run / "ir" / f"{net}.log")
    drops = []
    with open(run / "ir" / f"{net}.voltage.csv", newline="") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = supply - volts if supply > 0 else volts
            drops.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not drops:
        sys.exit(f"{run}/ir/{net}.voltage.csv: no pins")
    return drops


def read_layout(def_path, lef_path, macro):
    size = re.search(r"MACRO\s+" + macro + r"\b.*?SIZE\s+(\S+)\s+BY\s+(\S+)", lef_path.read_text(), re.S)
    if not size:
        sys.exit(f"{lef_path}: no SIZE for {macro}")
    macro_width, macro_height = float(size.group(1)), float(size.group(2))

    placed = re.compile(r"-\s+(\S+)\s+" + macro + r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = 1000.0
    die = None
    blocks = []
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif macro in line:
                found = placed.search(line)
                if found:
                    x, y = float(found.group(2)) / units, float(found.group(3)) / units
                    turned = found.group(4) in ("E", "W", "FE", "FW")
                    width, height = (macro_height, macro_width) if turned else (macro_width, macro_height)
                    blocks.append((found.group(1), x, y, x + width, y + height))
            elif line.startswith("END COMPONENTS"):
                break
    if die is None:
        sys.exit(f"{def_path}: no DIEAREA")
    return die, blocks


def draw_panel(drops, die, blocks, taps, full_scale, height):
    scale = PANEL_WIDTH / (die[2] - die[0])
    columns = PANEL_WIDTH // BIN_PIXELS
    rows = height // BIN_PIXELS
    worst = [[None] * columns for _ in range(rows)]
    block_nodes = []
    block_names = {block[0] for block in blocks}

    # worst pin drop in each bin
    for instance, x, y, drop in drops:
        if instance in block_names:
            block_nodes.append((x, y, drop))
            continue
        column = min(int((x - die[0]) * scale) // BIN_PIXELS, columns - 1)
        row = min(int((die[3] - y) * scale) // BIN_PIXELS, rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    pixels = [[EMPTY] * PANEL_WIDTH for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            if worst[row][column] is None:
                continue
            colour = ramp_colour(worst[row][column] / full_scale)
            for dy in range(BIN_PIXELS):
                for dx in range(BIN_PIXELS):
                    pixels[row * BIN_PIXELS + dy][column * BIN_PIXELS + dx] = colour

    def to_pixel(x, y):
        return (min(max(int((x - die[0]) * scale), 0), PANEL_WIDTH - 1),
                min(max(int((die[3] - y) * scale), 0), height - 1))

    def square(x, y, half, colour):
        centre_x, centre_y = to_pixel(x, y)
        for py in range(max(centre_y - half, 0), min(centre_y + half + 1, height)):
            for px in range(max(centre_x - half, 0), min(centre_x + half + 1, PANEL_WIDTH)):
                pixels[py][px] = colour

    # hardened blocks: outline, and their one solver node
    for _, x0, y0, x1, y1 in blocks:
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        for px in range(left, right + 1):
            pixels[top][px] = OUTLINE
            pixels[bottom][px] = OUTLINE
        for py in range(top, bottom + 1):
            pixels[py][left] = OUTLINE
            pixels[py][right] = OUTLINE
    for x, y, drop in block_nodes:
        square(x, y, 4, OUTLINE)
        square(x, y, 3, ramp_colour(drop / full_scale))

    for x, y in taps:
        square(x, y, 3, TAP)
    return pixels


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of the static drop on VDD and VSS from a sign-off run's pin voltages")
    parser.add_argument("run", type=Path, help="output folder of a signoff run that ran ir")
    parser.add_argument("png", type=Path)
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/rsmp_top/final.def"))
    parser.add_argument("--lef", type=Path, default=Path("build/rsmp_lane/views/rsmp_lane.lef"))
    parser.add_argument("--macro", default="rsmp_lane")
    parser.add_argument("--config", type=Path, default=Path("signoff/rsmp_top.toml"))
    parser.add_argument("--full-scale-mv", type=float, default=2.0)
    arguments = parser.parse_args()

    die, blocks = read_layout(arguments.def_path, arguments.lef, arguments.macro)
    sources = tomllib.loads(arguments.config.read_text())["power"]["sources"]
    height = round(PANEL_WIDTH * (die[3] - die[1]) / (die[2] - die[0]))
    height -= height % BIN_PIXELS
    full_scale = arguments.full_scale_mv / 1000.0

    # VDD above VSS, then the colour bar from 0 to full scale
    image = []
    for net in ("VDD", "VSS"):
        drops = read_drops(arguments.run, net)
        taps = [(x, y) for _, x, y in sources[net]]
        image += draw_panel(drops, die, blocks, taps, full_scale, height)
        image += [[GAP] * PANEL_WIDTH for _ in range(GAP_PIXELS)]
        name, x, y, drop = max(drops, key=lambda pin: pin[3])
        print(f"{net}: {len(drops)} pins, worst {drop * 1000:.3f} mV at {name} ({x:.2f}, {y:.2f})")
    bar = [ramp_colour(column / (PANEL_WIDTH - 1)) for column in range(PANEL_WIDTH)]
    image += [list(bar) for _ in range(BAR_HEIGHT)]

    write_png(arguments.png, image)
    print(f"{arguments.png}: {PANEL_WIDTH} x {len(image)}, full scale {arguments.full_scale_mv} mV")


if __name__ == "__main__":
    main()
