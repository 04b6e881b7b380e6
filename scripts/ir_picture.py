#!/usr/bin/env python3
"""Labelled map of the static drop on one supply net, from a voltage file of the grid analysis."""
import argparse
import csv
import sys
from pathlib import Path

import numpy as np

from design_pictures import BOTTOM, LINE_HEIGHT, MIDDLE, TOP, Canvas, db, fail
from ir_map import colours, die_outline, inside_mask

LEVELS = 64


def read_drops(path, supply):
    places, drops = [], []
    with open(path) as stream:
        for row in csv.DictReader(stream, skipinitialspace=True):
            try:
                places.append((float(row["X location"]), float(row["Y location"])))
                drops.append(abs(float(row["Voltage"]) - supply) * 1e3)
            except (KeyError, TypeError, ValueError):
                fail(f"{path}: a row without place or voltage: {row}")
    if not drops:
        fail(f"{path}: no voltages")
    return places, drops


def colour_value(rgb):
    red, green, blue = (int(value) for value in rgb)
    return (red << 16) | (green << 8) | blue


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="voltage file of the grid analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die outline")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage of the net; 0 for a ground net")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop shown in red")
    parser.add_argument("--limit-mv", type=float, help="limit marked on the scale")
    parser.add_argument("--title", required=True, help="lines naming the net, the run and the commit")
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    for path in (arguments.voltages, arguments.def_file):
        if not Path(path).is_file():
            fail(f"{path}: no such file")

    places, drops = read_drops(arguments.voltages, arguments.supply)
    outline = die_outline(arguments.def_file)
    right = max(x for x, _ in outline)
    top = max(y for _, y in outline)
    title_lines = arguments.title.split("\\n")

    # Bins of one pixel, each with the largest drop of its pins
    map_height = arguments.height - 16 - LINE_HEIGHT * len(title_lines)
    step = top / map_height
    width = max(1, round(right / step))
    worst = np.full((map_height, width), np.nan)
    for (x, y), drop in zip(places, drops):
        column = min(width - 1, max(0, int(x / step)))
        row = min(map_height - 1, max(0, int((top - y) / step)))
        if not drop <= worst[row, column]:
            worst[row, column] = drop

    # Bins without a pin take the nearest pin's drop along their row
    for row in range(map_height):
        known = np.flatnonzero(~np.isnan(worst[row]))
        if len(known):
            nearest = known[np.abs(np.arange(width)[:, None] - known[None, :]).argmin(axis=1)]
            worst[row] = worst[row, nearest]
    columns = np.arange(width) * step + step / 2
    rows = top - (np.arange(map_height) * step + step / 2)
    inside = inside_mask(outline, columns, rows)
    level = np.clip(np.nan_to_num(worst, nan=0.0) / arguments.scale_mv * (LEVELS - 1), 0, LEVELS - 1).round()
    level = level.astype(int)

    # Runs of one level along each row, one layer a level
    canvas = Canvas()
    palette = colours(np.arange(LEVELS) / (LEVELS - 1))
    shapes = [canvas.layer(colour_value(palette[index])) for index in range(LEVELS)]
    for row in range(map_height):
        y1 = top - row * step
        column = 0
        while column < width:
            if not inside[row, column]:
                column += 1
                continue
            end = column
            while end + 1 < width and inside[row, end + 1] and level[row, end + 1] == level[row, column]:
                end += 1
            shapes[level[row, column]].insert(db.DBox(column * step, y1 - step, (end + 1) * step, y1))
            column = end + 1
    outline_shapes = canvas.layer(0xFFFFFF, 0x000000, filled=False)
    outline_shapes.insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))

    # Worst pin
    worst_index = int(np.argmax(drops))
    worst_x, worst_y = places[worst_index]
    marker = canvas.layer(0x000000)
    size = 3 * step
    marker.insert(db.DBox(worst_x - size, worst_y - size, worst_x + size, worst_y + size))

    # Scale bar with ticks every 5 mV, and the limit
    bar_left = right + 12 * step
    bar_width = 16 * step
    bar_bottom = top * 0.25
    bar_top = top * 0.95
    for index in range(LEVELS):
        low = bar_bottom + (bar_top - bar_bottom) * index / LEVELS
        high = bar_bottom + (bar_top - bar_bottom) * (index + 1) / LEVELS
        shapes[index].insert(db.DBox(bar_left, low, bar_left + bar_width, high))
    frame = canvas.layer(0xFFFFFF, 0x000000, filled=False)
    frame.insert(db.DBox(bar_left, bar_bottom, bar_left + bar_width, bar_top))
    ticks = canvas.layer(0x000000)
    tick = 5.0
    value = 0.0
    while value <= arguments.scale_mv + 1e-9:
        y = bar_bottom + (bar_top - bar_bottom) * value / arguments.scale_mv
        ticks.insert(db.DBox(bar_left + bar_width, y - step / 2, bar_left + bar_width + 4 * step, y + step / 2))
        canvas.text(f"{value:g} mV", bar_left + bar_width + 7 * step, y, valign=MIDDLE)
        value += tick
    if arguments.limit_mv:
        y = bar_bottom + (bar_top - bar_bottom) * min(1.0, arguments.limit_mv / arguments.scale_mv)
        ticks.insert(db.DBox(bar_left - 4 * step, y - step / 2, bar_left + bar_width + 4 * step, y + step / 2))
        canvas.text(f"limit {arguments.limit_mv:.1f}", bar_left + bar_width + 7 * step, y + step, valign=BOTTOM)
    canvas.text(f"worst {max(drops):.1f} mV", bar_left, bar_bottom - 6 * step, valign=TOP)
    canvas.text(f"at ({worst_x:.0f}, {worst_y:.0f}) um", bar_left, bar_bottom - 6 * step - LINE_HEIGHT * step,
                valign=TOP)
    canvas.text("black square:", bar_left, bar_bottom - 6 * step - 2.5 * LINE_HEIGHT * step, valign=TOP)
    canvas.text("worst pin", bar_left, bar_bottom - 6 * step - 3.5 * LINE_HEIGHT * step, valign=TOP)

    # Title above the map
    title_top = top + (8 + LINE_HEIGHT * len(title_lines)) * step
    for number, line in enumerate(title_lines):
        canvas.text(line, 0, title_top - number * LINE_HEIGHT * step, valign=TOP)

    label_room = 8 * max(len(f"{arguments.scale_mv:g} mV"), len("at (000, 000) um"), len("limit 00.0"))
    box_right = max(bar_left + bar_width + (label_room + 8) * step, 8 * max(len(line) for line in title_lines) * step)
    picture_width = round((box_right + 4 * step) / step)
    box = db.DBox(-4 * step, title_top + 4 * step - arguments.height * step, -4 * step + picture_width * step,
                  title_top + 4 * step)
    canvas.render(arguments.out, box, picture_width, arguments.height)
    print(f"{arguments.out}: {picture_width} x {arguments.height} px, worst drop {max(drops):.2f} mV at "
          f"({worst_x:.1f}, {worst_y:.1f}) um, red at {arguments.scale_mv:.1f} mV, {len(drops)} pins")


if __name__ == "__main__":
    main()
