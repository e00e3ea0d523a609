#!/usr/bin/env python3
# ===========================================================================
# drop_map.py : static IR drop map and worst macros from sign-off
# ===========================================================================
"""Draws the static drop of one rail as a PNG and lists the worst macros.

The input is sign-off's ir/NET.voltage.csv (instance, terminal, layer, x, y,
voltage). Drop is taken against the supply voltage for VDD and against 0 V
for VSS, as a percentage of the supply."""

import argparse
import csv
import struct
import sys
import zlib

MACRO_MARKS = ("u_macro",)


def read_voltages(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]),
                         float(row["Voltage"])))
    if not rows:
        raise SystemExit(f"drop_map.py: no rows in {path}")
    return rows


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def colour(fraction):
    # Blue through green and yellow to red
    fraction = min(max(fraction, 0.0), 1.0)
    stops = [(0.0, (49, 54, 149)), (0.33, (116, 196, 118)), (0.66, (254, 224, 47)), (1.0, (215, 48, 39))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return [round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv", help="sign-off ir/NET.voltage.csv")
    parser.add_argument("--rail", choices=("VDD", "VSS"), required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--scale", type=float, default=100.0, help="drop in %% at full red")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--png", required=True)
    parser.add_argument("--macros", type=int, default=5, help="worst macros to list")
    arguments = parser.parse_args(argv)

    rows = read_voltages(arguments.csv)
    if arguments.rail == "VDD":
        drops = [(name, x, y, 100.0 * (arguments.supply - volts) / arguments.supply) for name, x, y, volts in rows]
    else:
        drops = [(name, x, y, 100.0 * volts / arguments.supply) for name, x, y, volts in rows]

    width = int(max(x for _, x, _, _ in drops) / arguments.bin) + 1
    height = int(max(y for _, _, y, _ in drops) / arguments.bin) + 1
    worst_bin = [None] * (width * height)
    for _, x, y, drop in drops:
        index = (height - 1 - int(y / arguments.bin)) * width + int(x / arguments.bin)
        if worst_bin[index] is None or drop > worst_bin[index]:
            worst_bin[index] = drop
    pixels = []
    for value in worst_bin:
        pixels.extend([255, 255, 255] if value is None else colour(value / arguments.scale))
    write_png(arguments.png, width, height, pixels)

    worst = max(drops, key=lambda row: row[3])
    average = sum(row[3] for row in drops) / len(drops)
    print(f"{arguments.rail}: {len(drops)} terminals, worst {worst[3]:.2f}% at ({worst[1]:.1f}, {worst[2]:.1f}) um "
          f"on {worst[0]}, average {average:.2f}%, full red at {arguments.scale:.2f}%")

    macros = {}
    for name, x, y, drop in drops:
        if any(mark in name for mark in MACRO_MARKS):
            if name not in macros or drop > macros[name][2]:
                macros[name] = (x, y, drop)
    if not macros:
        raise SystemExit("drop_map.py: no macro terminal in the input")
    for name, (x, y, drop) in sorted(macros.items(), key=lambda item: -item[1][2])[:arguments.macros]:
        print(f"  {name:<40s} {drop:6.2f}% at ({x:.1f}, {y:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
