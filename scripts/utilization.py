#!/usr/bin/env python3
"""Utilization of the L core: at the floorplan against the starting target, and of the final layout against its ceiling."""
import argparse
import sys

from design_views import Netlist, ViewError, polygon_area, polygon_perimeter, read_def, read_lefs

# Starting utilization of the specification's outline, for the synthesized cells and the macros. The
# floorplan sizes the L for it, so a figure more than a point away means the outline no longer fits the netlist.
START_TARGET = 0.52
START_TOLERANCE = 0.01

# Ceiling of the final layout. The macros alone take 36% of the core, so at 75% the standard cells fill
# about 60% of the area beside them. Above that, legalization after repair starts to move cells far
# enough to cost timing, and a layout that grew so far has missed timing closure by a wide margin.
FINAL_LIMIT = 0.75


def core_outline(layout):
    """Area of the core: the die outline inset by the margin at which the rows start."""
    die = layout["die"]
    if not layout["rows"]:
        raise ViewError("the layout has no rows")
    x_min = min(x for x, _ in die)
    y_min = min(y for _, y in die)
    margin_x = min(x for x, _, _ in layout["rows"]) - x_min
    margin_y = min(y for _, y, _ in layout["rows"]) - y_min
    if abs(margin_x - margin_y) > 1e-3 or margin_x < 0:
        raise ViewError(f"the rows start {margin_x:.3f} um from the west edge and {margin_y:.3f} um from the south")
    if any(x0 != x1 and y0 != y1 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1])):
        raise ViewError("the die outline is not rectilinear")
    # A rectilinear outline inset by m loses m times its perimeter and gains m squared at each
    # convex corner less each concave one, four in all
    margin = margin_x
    return polygon_area(die) - margin * polygon_perimeter(die) + 4 * margin * margin, margin


def placed_areas(layout, masters, placed_only):
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for name, component in layout["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise ViewError(f"component {name} is a {component['master']}, which no LEF holds")
        if placed_only and component["status"] == "UNPLACED":
            raise ViewError(f"component {name} is not placed")
        kind = ("macros" if master.is_block else "taps" if master.kind == "CORE WELLTAP"
                else "fill" if master.kind == "CORE SPACER" else "cells")
        areas[kind] += master.area
        counts[kind] += 1
    return areas, counts


def netlist_areas(path, masters):
    areas = {"cells": 0.0, "macros": 0.0}
    for name, instance in Netlist(path).top()["instances"].items():
        master = masters.get(instance["master"])
        if master is None:
            raise ViewError(f"instance {name} is a {instance['master']}, which no LEF holds")
        if not master.is_physical:
            areas["macros" if master.is_block else "cells"] += master.area
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=["floorplan", "layout"], required=True)
    parser.add_argument("--netlist", help="synthesized netlist, for the floorplan stage")
    parser.add_argument("--max-utilization", type=float,
                        help="bound at the floorplan in place of the starting target, for a fixed outline")
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        layout = read_def(args.def_file)
        core, margin = core_outline(layout)
        areas, counts = placed_areas(layout, masters, args.stage == "layout")
        if args.stage == "floorplan" and not args.netlist:
            raise ViewError("the floorplan stage needs the synthesized netlist")
        start = netlist_areas(args.netlist, masters) if args.stage == "floorplan" else None
    except (ViewError, OSError, ValueError) as error:
        print(f"utilization: CANNOT RUN: {error}")
        return 2

    placed = areas["cells"] + areas["taps"] + areas["macros"]
    free = core - areas["macros"]
    print(f"core {core:.1f} um2 (margin {margin:.2f} um), macros {areas['macros']:.1f} um2 ({counts['macros']}), "
          f"cells {areas['cells']:.1f} um2 ({counts['cells']}), taps {areas['taps']:.1f} um2 ({counts['taps']}), "
          f"fill and decap {areas['fill']:.1f} um2 left out")
    print(f"utilization of {args.def_file}: {100 * placed / core:.2f}% with cells, taps and macros; "
          f"standard cells over the area beside the macros {100 * (areas['cells'] + areas['taps']) / free:.2f}%")

    if args.stage == "layout":
        verdict = placed / core <= FINAL_LIMIT
        print(f"utilization: {'PASS' if verdict else 'FAIL'}, {100 * placed / core:.2f}% against the final "
              f"layout's ceiling of {100 * FINAL_LIMIT:.0f}%")
        return 0 if verdict else 1

    starting = (start["cells"] + start["macros"]) / core
    print(f"synthesized cells {start['cells']:.1f} um2 and macros {start['macros']:.1f} um2 over the floorplan's "
          f"core: {100 * starting:.2f}%")
    if args.max_utilization is not None:
        verdict = starting <= args.max_utilization
        print(f"utilization: {'PASS' if verdict else 'FAIL'}, starting {100 * starting:.2f}% against "
              f"at most {100 * args.max_utilization:.0f}% in the fixed outline")
        return 0 if verdict else 1
    verdict = abs(starting - START_TARGET) <= START_TOLERANCE
    print(f"utilization: {'PASS' if verdict else 'FAIL'}, starting {100 * starting:.2f}% against "
          f"{100 * START_TARGET:.0f} +/- {100 * START_TOLERANCE:.0f}%")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
