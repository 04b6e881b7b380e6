#!/usr/bin/env python3
"""Small PNG map of the static drop on one supply net, from a voltage file of the grid analysis.

The file has a row for each instance pin on the net, with its place in um ("X location",
"Y location") and its voltage ("Voltage"). Each pixel shows the largest drop of the pins under it,
from blue (none) through green and yellow to red (the largest on the map, or --scale_mv), on the
die's outline; black lies outside the die.
"""

import argparse
import csv
import re
import struct
import sys
import zlib

import numpy as np


def die_outline(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
    sys.exit(f"{def_file}: no DIEAREA")


def inside_mask(outline, xs, ys):
    """Pixel centres that lie inside the outline, by the even-odd rule."""
    grid_x, grid_y = np.meshgrid(xs, ys)
    inside = np.zeros(grid_x.shape, dtype=bool)
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if y0 == y1:
            continue
        crossing = ((y0 > grid_y) != (y1 > grid_y)) & (grid_x < x0 + (grid_y - y0) * (x1 - x0) / (y1 - y0))
        inside ^= crossing
    return inside


def colours(share):
    """Blue, green, yellow, red over 0 to 1."""
    stops = np.array([[40, 60, 200], [40, 180, 80], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(share, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("voltages", help="voltage file of the grid analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die outline")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the net; 0 for a ground net")
    parser.add_argument("--height", type=int, default=560, help="height of the picture in pixels")
    parser.add_argument("--scale_mv", type=float, help="drop shown in red; default the largest")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    places, drops = [], []
    with open(arguments.voltages) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            try:
                places.append((float(row["X location"]), float(row["Y location"])))
                drops.append(abs(float(row["Voltage"]) - arguments.supply) * 1e3)
            except (KeyError, ValueError):
                sys.exit(f"{arguments.voltages}: a row without place or voltage: {row}")
    if not drops:
        sys.exit(f"{arguments.voltages}: no voltages")

    outline = die_outline(arguments.def_file)
    right = max(x for x, _ in outline)
    top = max(y for _, y in outline)
    step = top / arguments.height
    width = max(1, round(right / step))
    columns = np.arange(width) * step + step / 2
    rows = top - (np.arange(arguments.height) * step + step / 2)

    worst = np.full((arguments.height, width), np.nan)
    for (x, y), drop in zip(places, drops):
        column = min(width - 1, max(0, int(x / step)))
        row = min(arguments.height - 1, max(0, int((top - y) / step)))
        if not drop <= worst[row, column]:
            worst[row, column] = drop

    # Pixels without a pin take the nearest pin's drop along their row, so the map has no holes
    for row in range(arguments.height):
        known = np.flatnonzero(~np.isnan(worst[row]))
        if len(known):
            nearest = known[np.abs(np.arange(width)[:, None] - known[None, :]).argmin(axis=1)]
            worst[row] = worst[row, nearest]
    scale = arguments.scale_mv or max(drops)
    pixels = colours(np.nan_to_num(worst, nan=0.0) / scale)
    pixels[~inside_mask(outline, columns, rows)] = 0
    write_png(arguments.out, pixels)
    print(f"{arguments.out}: {width} x {arguments.height} px, worst drop {max(drops):.2f} mV, red at {scale:.2f} mV, "
          f"{len(drops)} pins")


if __name__ == "__main__":
    main()
