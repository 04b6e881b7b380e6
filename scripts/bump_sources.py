#!/usr/bin/env python3
"""Supply source points of the bumps, from the M9 straps of a routed DEF.

Bumps stand at a 50 um pitch from (25, 25) um, VDD and VSS in a checkerboard. Each bump whose
centre lies over the block feeds the M9 straps of its net that cross its 16 by 16 um pad, along all
of their length under the pad, since the pad lands on every M9 shape beneath it. The sign-off takes
each point as a box of one strap width, so the points tile each strap's part under the pad at that
pitch. Where the pad's edge or the die's cuts a strap, only the part under the pad inside the die
counts. The result is printed as the [power] table of the sign-off configuration.
"""


import argparse
import re
import sys

PITCH = 50.0
FIRST = 25.0
PAD = 16.0


def read_def(path):
    """Units, the die outline and {net: {layer: [(x0, y0, x1, y1)]}} of the supply straps, in um."""
    units, outline, straps, net = None, None, {}, None
    wire = re.compile(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)\s+(?:\+\s+SHAPE\s+\w+\s+)?"
                      r"\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                outline = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                named = re.match(r"\s*-\s+(\S+)", line)
                if named:
                    net = named.group(1)
                found = wire.search(line)
                if found and net:
                    layer, width, x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    half = int(width) / 2
                    x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
                    box = (min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                           max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0))
                    straps.setdefault(net, {}).setdefault(layer, []).append(tuple(value / units for value in box))
    if units is None or not outline or len(outline) < 4:
        sys.exit(f"{path}: no units or die outline")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return outline, straps


def inside(point, outline):
    """Whether a point lies inside a rectilinear outline, by the even-odd rule."""
    x, y = point
    result = False
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            result = not result
    return result


def bumps(outline, first_net):
    """(net, x, y) of every bump whose centre lies over the block."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    other = {"VDD": "VSS", "VSS": "VDD"}[first_net]
    found = []
    column = 0
    while FIRST + column * PITCH < max(xs):
        row = 0
        while FIRST + row * PITCH < max(ys):
            centre = (FIRST + column * PITCH, FIRST + row * PITCH)
            if inside(centre, outline):
                found.append((first_net if (column + row) % 2 == 0 else other, *centre))
            row += 1
        column += 1
    return found


def sources(straps, bump, outline):
    """Points along the net's vertical M9 straps under the bump's pad, one strap width apart."""
    net, x, y = bump
    left, bottom, right, top = x - PAD / 2, y - PAD / 2, x + PAD / 2, y + PAD / 2
    points = []
    for m9 in straps.get(net, {}).get("M9", []):
        width = m9[2] - m9[0]
        centre_x = (m9[0] + m9[2]) / 2
        # Only a strap wholly under the pad across its width lands on it
        if m9[0] < left or m9[2] > right:
            continue
        low, high = max(m9[1], bottom), min(m9[3], top)
        count = int((high - low) / width + 1e-9)
        for index in range(count):
            point = (centre_x, low + width * (index + 0.5))
            if inside(point, outline):
                points.append(point)
    return sorted(set(points))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--first", default="VDD", choices=["VDD", "VSS"], help="net of the bump at (25, 25) um")
    parser.add_argument("--vsrc", nargs=2, action="append", default=[], metavar=("NET", "FILE"),
                        help="also write the points of NET as a source file for the router's grid analysis")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage written into the source files")
    arguments = parser.parse_args()

    outline, straps = read_def(arguments.def_file)
    for net in ("VDD", "VSS"):
        if not straps.get(net, {}).get("M9"):
            sys.exit(f"{arguments.def_file}: {net} has no M9 straps")

    points = {"VDD": [], "VSS": []}
    for bump in bumps(outline, arguments.first):
        found = sources(straps, bump, outline)
        if not found:
            sys.exit(f"the {bump[0]} bump at ({bump[1]:g}, {bump[2]:g}) um has no strap of its net under its pad")
        points[bump[0]].append((bump, found))

    print(f"# Bumps at a {PITCH:g} um pitch from ({FIRST:g}, {FIRST:g}) um, {arguments.first} at ({FIRST:g}, {FIRST:g}) um.")
    print(f"# The sources of a bump tile the net's M9 straps under its {PAD:g} um pad.")
    print("[power]")
    for net, entries in points.items():
        count = sum(len(found) for _, found in entries)
        print(f"# {net}: {len(entries)} bumps, {count} points")
        print(f"sources.{net} = [")
        for (_, x, y), found in entries:
            line = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in found)
            print(f"  {line},  # bump at ({x:g}, {y:g})")
        print("]")

    for net, path in arguments.vsrc:
        volts = arguments.volts if net == "VDD" else 0.0
        with open(path, "w") as stream:
            for _, found in points[net]:
                for px, py in found:
                    stream.write(f"{px:.3f}, {py:.3f}, 1.6, {volts}\n")


if __name__ == "__main__":
    main()
