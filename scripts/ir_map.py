#!/usr/bin/env python3
"""Draws a static IR drop map from the voltage file of the sign-off's IR check.

Reads the per-terminal voltages that the sign-off writes for one supply net
(Instance, Terminal, Layer, X, Y, Voltage), the final DEF for the die and the
memories, and the supply points of that rail; writes a PNG in which each
square of GRID um takes the colour of the worst drop among the terminals in
it, from dark blue (no drop) to red (the SCALE given, in percent of the
supply); a memory, which the file gives as one terminal, is filled with the
colour of its drop and outlined in white; the supply points of the rail are
white crosses. It prints the worst terminals. It judges nothing: the limit is the
sign-off's. It fails on a file it cannot read or an empty map.

    ir_map.py --voltages VSS.voltage.csv --net VSS --supply 0.7 \
        --def final.def --lef-dir DIR --sources power_sources.toml \
        --scale 3.0 --out map.png
"""
import argparse
import csv
import re
import struct
import sys
import tomllib
import zlib

GRID = 1.0
PIXELS = 4


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(fraction):
    """Dark blue through cyan, green and yellow to red."""
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 20, 90)), (0.25, (0, 140, 220)), (0.5, (40, 190, 80)),
             (0.75, (240, 220, 40)), (1.0, (230, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def read_def(path):
    die = None
    units = None
    placed = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[2:4]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    placed.append(match.groups())
    if die is None or units is None:
        fail(f"{path}: no DIEAREA or UNITS")
    return die[0] / units, die[1] / units, units, placed


def macro_sizes(lef_dir, masters):
    sizes = {}
    for master in masters:
        try:
            text = open(f"{lef_dir}/{master}.lef").read()
        except OSError:
            fail(f"no LEF for {master} in {lef_dir}")
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
        if not match:
            fail(f"no SIZE in the LEF of {master}")
        sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="percent drop drawn in red")
    parser.add_argument("--macro-prefix", default="fake")
    parser.add_argument("--worst", type=int, default=5)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width_um, height_um, units, placed = read_def(args.def_file)
    columns = int(width_um / GRID) + 1
    rows = int(height_um / GRID) + 1
    worst = [[-1.0] * columns for _ in range(rows)]
    terminals = []
    instance_drop = {}
    with open(args.voltages) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [h.strip() for h in header[:6]] != [
                "Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{args.voltages}: unexpected header {header}")
        for line_number, row in enumerate(reader, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{args.voltages}:{line_number}: unparsed line {row}")
            drop = args.supply - volts if args.net == "VDD" else volts
            percent = 100.0 * drop / args.supply
            terminals.append((percent, row[0], x, y))
            instance_drop[row[0]] = max(percent, instance_drop.get(row[0], -1.0))
            column, line = int(x / GRID), int(y / GRID)
            if 0 <= column < columns and 0 <= line < rows:
                worst[line][column] = max(worst[line][column], percent)
    if not terminals:
        fail(f"{args.voltages}: no terminals")

    macros = [p for p in placed if p[1].startswith(args.macro_prefix)]
    sizes = macro_sizes(args.lef_dir, {m[1] for m in macros})
    sources = tomllib.load(open(args.sources, "rb"))["power"]["sources"][args.net]

    image_width = columns * PIXELS
    image_height = rows * PIXELS
    pixels = [[0] * (3 * image_width) for _ in range(image_height)]

    def put(px, py, rgb):
        if 0 <= px < image_width and 0 <= py < image_height:
            row = pixels[image_height - 1 - py]
            row[3 * px:3 * px + 3] = rgb

    for line in range(rows):
        for column in range(columns):
            value = worst[line][column]
            rgb = (0, 0, 0) if value < 0 else colour(value / args.scale)
            for dy in range(PIXELS):
                for dx in range(PIXELS):
                    put(column * PIXELS + dx, line * PIXELS + dy, rgb)
    white = (255, 255, 255)
    for name, master, x, y, orient in [(m[0], m[1], int(m[2]), int(m[3]), m[4]) for m in macros]:
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x0, y0 = int(x / units * PIXELS / GRID), int(y / units * PIXELS / GRID)
        x1, y1 = x0 + int(w * PIXELS / GRID), y0 + int(h * PIXELS / GRID)
        if name not in instance_drop:
            fail(f"{args.voltages}: no voltage for the memory {name}")
        fill = colour(instance_drop[name] / args.scale)
        for py in range(y0, y1 + 1):
            for px in range(x0, x1 + 1):
                put(px, py, fill)
        for px in range(x0, x1 + 1):
            put(px, y0, white)
            put(px, y1, white)
        for py in range(y0, y1 + 1):
            put(x0, py, white)
            put(x1, py, white)
    for _, x, y in sources:
        cx, cy = int(x * PIXELS / GRID), int(y * PIXELS / GRID)
        for d in range(-4, 5):
            put(cx + d, cy, white)
            put(cx, cy + d, white)
    write_png(args.out, image_width, image_height, pixels)

    terminals.sort(reverse=True)
    print(f"ir_map: {args.net} {len(terminals)} terminals, worst {terminals[0][0]:.2f}% "
          f"at {terminals[0][1]} ({terminals[0][2]:.2f}, {terminals[0][3]:.2f}); red at {args.scale}%")
    for percent, name, x, y in terminals[:args.worst]:
        print(f"ir_map:   {percent:5.2f}%  {name}  ({x:.2f}, {y:.2f})")
    print(f"ir_map: wrote {args.out}")


if __name__ == "__main__":
    main()
