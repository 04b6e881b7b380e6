#!/usr/bin/env python3
"""Small picture of an ECO layout: the start layout's cells in grey, the macros, and the cells that the ECO added in red."""
import argparse
import sys

from design_pictures import CHAR_WIDTH, LINE_HEIGHT, TOP, Canvas, cell_box, db, die_polygon, fail, legend, read_def
from design_views import ViewError, read_lefs

# Added cells are drawn at least this wide and tall, in um, so that one cell shows at this size
MARK_UM = 2.4


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="DEF of the ECO layout")
    parser.add_argument("--start-def", required=True, help="DEF of the layout that the ECO started from")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=300)
    parser.add_argument("--added", default="added by the ECO", help="legend of the added cells")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
    except ViewError as error:
        fail(str(error))
    layout = read_def(args.layout)
    start = read_def(args.start_def)
    if sorted(layout["die"]) != sorted(start["die"]):
        fail("the ECO layout and its start have different die outlines")
    units = layout["units"]
    start_names = {component[0] for component in start["components"]}

    canvas = Canvas()
    start_shapes = canvas.layer(0xD8D8D8)
    macro_shapes = canvas.layer(0xF4F4F4, 0x000000, width=1)
    added_shapes = canvas.layer(0xD62728)
    die_shapes = canvas.layer(0xFFFFFF, 0x000000, width=1, filled=False)
    added = 0
    for component in layout["components"]:
        master = masters.get(component[1])
        if master is None:
            fail(f"no LEF holds {component[1]}")
        if master.is_physical:
            continue
        box = cell_box(component, masters, units)
        if master.is_block:
            macro_shapes.insert(box)
        elif component[0] in start_names:
            start_shapes.insert(box)
        else:
            centre = box.center()
            half = max(MARK_UM, box.width(), box.height()) / 2
            added_shapes.insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
            added += 1
    if added == 0:
        fail("the ECO layout has no cell that its start lacks")
    die_shapes.insert(die_polygon(layout["die"], units))

    xs = [x / units for x, _ in layout["die"]]
    ys = [y / units for _, y in layout["die"]]
    scale = (max(ys) - min(ys)) / (args.height - 16 - 2 * LINE_HEIGHT)
    entries = [(0xD62728, f"{args.added} ({added})", False), (0xD8D8D8, "start layout", False),
               (0xF4F4F4, "SRAM macro", True)]
    legend(canvas, entries, max(xs) + 10 * scale, max(ys), scale)
    canvas.text(args.title, min(xs) - 8 * scale, max(ys) + (8 + 2 * LINE_HEIGHT) * scale, valign=TOP)
    right = max(xs) + (10 + 16 + 6 + CHAR_WIDTH * max(len(label) for _, label, _ in entries) + 4) * scale
    box = db.DBox(min(xs) - 8 * scale, min(ys) - 8 * scale, right, max(ys) + (8 + 2 * LINE_HEIGHT) * scale)
    width = round(box.width() / scale)
    box = db.DBox(box.left, box.top - args.height * scale, box.left + width * scale, box.top)
    canvas.render(args.out, box, width, args.height)
    print(f"eco picture: {added} added cells marked in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
