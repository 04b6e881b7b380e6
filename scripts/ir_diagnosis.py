#!/usr/bin/env python3
"""Static drop of a routed layout split by grid level, rebuilt from the grid analysis's current and voltage files."""

import argparse
import collections
import heapq
import math
import re
import sys
import time
import tomllib
from pathlib import Path

import numpy as np

from bump_sources import FIRST, PAD, PITCH, inside
from ir_map import inside_mask, write_png

# Sheet resistance (ohm per square) and cut resistance (ohm per cut) that the sign-off's grid
# analysis sets on the kit's layers. M8 and M9 get 0.401 ohm per square there, far above the kit's
# own figures, so the drop in the top straps is not negligible.
SHEET = {1: 1.268, 2: 0.832, 3: 0.654, 4: 0.487, 5: 0.463, 6: 0.38, 7: 0.401, 8: 0.401, 9: 0.401}
CUT = {1: 17.2, 2: 17.2, 3: 17.2, 4: 11.8, 5: 11.8, 6: 8.2, 7: 8.2, 8: 6.3}

SOURCE_BOX = 1600
NM = 1000
TILE = 10000

LEVEL_NAMES = {1: "M1", 2: "M2", 3: "M3", 4: "M4", 5: "M5", 6: "M6", 7: "M7", 8: "M8", 9: "M9",
               11: "V1", 12: "V2", 13: "V3", 14: "V4", 15: "V5", 16: "V6", 17: "V7", 18: "V8"}
GROUPS = [("M9 under the pad", (0,)), ("M9", (9,)), ("V8", (18,)), ("M8", (8,)), ("V7", (17,)), ("M7", (7,)),
          ("V6", (16,)), ("M6", (6,)), ("V5", (15,)), ("M5", (5,)), ("V4 to V2 stack", (14, 13, 12, 4, 3)),
          ("M2, V1, M1 rails", (2, 11, 1))]


class InputError(Exception):
    pass


def open_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


# DEF and LEF

def statements(lines):
    """Statements of a DEF or LEF section, joined up to their semicolons."""
    statement = []
    for line in lines:
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def via_cuts(statement):
    """Cut layer number, cut centres (nm, about the via origin) and cut size of one VIAS entry."""
    rule = re.search(r"\+ CUTSIZE (\d+) (\d+).*?\+ LAYERS \S+ V(\d) \S+.*?\+ CUTSPACING (\d+) (\d+).*?"
                     r"\+ ROWCOL (\d+) (\d+)", statement)
    if rule:
        width, height, layer, space_x, space_y, rows, columns = (int(value) for value in rule.groups())
        if "+ ORIGIN" in statement or "+ OFFSET" in statement:
            raise InputError(f"via with an origin or offset is not handled: {statement[:80]}")
        xs = (np.arange(columns) - (columns - 1) / 2) * (width + space_x)
        ys = (np.arange(rows) - (rows - 1) / 2) * (height + space_y)
        grid_x, grid_y = np.meshgrid(xs, ys)
        return layer, np.column_stack([grid_x.ravel(), grid_y.ravel()]), (width, height)
    rects = re.findall(r"\+ RECT V(\d) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
    if not rects or len({rect[0] for rect in rects}) != 1:
        raise InputError(f"via without cuts or with cuts on several layers: {statement[:80]}")
    boxes = np.array([[int(value) for value in rect[1:]] for rect in rects], dtype=float)
    centres = np.column_stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2])
    return int(rects[0][0]), centres, (boxes[0, 2] - boxes[0, 0], boxes[0, 3] - boxes[0, 1])


def read_def(path, nets, macro_cells):
    """Outline, via definitions, supply straps and placed vias of the nets, and the placed macros."""
    outline, units, section = None, None, None
    vias, lines, macros = {}, [], []
    straps = {net: [] for net in nets}
    placed = {net: [] for net in nets}
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    with stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS) \d+", line):
                    section, lines = line.split()[0], []
                continue
            if line.startswith("END " + section):
                if section == "VIAS":
                    for statement in statements(lines):
                        vias[statement.split()[1]] = via_cuts(statement)
                elif section == "SPECIALNETS":
                    special_wiring(lines, nets, straps, placed)
                section = None
            elif section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found and found.group(2) in macro_cells:
                    name, cell, x, y, orientation = found.groups()
                    macros.append((name.replace("\\", ""), cell, int(x), int(y), orientation))
            else:
                lines.append(line)
    if units != NM:
        raise InputError(f"{path}: expected {NM} database units per micron, found {units}")
    if not outline or len(outline) < 4 or not vias:
        raise InputError(f"{path}: no polygon die outline or no VIAS section")
    for net in nets:
        if not straps[net] or not placed[net]:
            raise InputError(f"{path}: no special wiring for {net}")
        unknown = {name for _, _, _, name in placed[net] if name not in vias}
        if unknown:
            raise InputError(f"{path}: vias of {net} without a definition: {sorted(unknown)[:3]}")
    return outline, vias, {net: np.array(straps[net], dtype=float) for net in nets}, placed, macros


def special_wiring(lines, nets, straps, placed):
    segment = re.compile(r"(?:ROUTED|NEW) M(\d) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) "
                         r"(?:\( (-?\d+|\*) (-?\d+|\*) \)|(\S+))")
    for statement in statements(lines):
        name = re.match(r"- (\S+)", statement)
        if not name or name.group(1) not in nets:
            continue
        net = name.group(1)
        for layer, width, x0, y0, x1, y1, via in segment.findall(statement):
            layer, width, x0, y0 = int(layer), int(width), int(x0), int(y0)
            if via:
                placed[net].append((layer, x0, y0, via))
                continue
            x1 = x0 if x1 == "*" else int(x1)
            y1 = y0 if y1 == "*" else int(y1)
            half = width / 2
            straps[net].append((layer, min(x0, x1) - (half if x0 == x1 else 0), min(y0, y1) - (half if y0 == y1 else 0),
                                max(x0, x1) + (half if x0 == x1 else 0), max(y0, y1) + (half if y0 == y1 else 0), width))


def read_lefs(paths, nets):
    """Minimum width of each routing layer, cut classes of each cut layer and the supply pins of each macro."""
    widths, classes, pins = {}, {}, {}
    for path in paths:
        text = open_text(path)
        for layer, body in re.findall(r"^LAYER M(\d)\s*\n(.*?)^END M\1", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
            if width:
                widths[int(layer)] = round(float(width.group(1)) * NM)
        for layer, body in re.findall(r"^LAYER V(\d)\s*\n(.*?)^END V\1", text, re.S | re.M):
            for width, length, cuts in re.findall(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?", body):
                size = tuple(sorted((round(float(width) * NM), round(float(length) * NM))))
                classes.setdefault(int(layer), {})[size] = int(cuts or 1)
        for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            for net in nets:
                pin = re.search(rf"PIN {net}\b(.*?)END {net}\b", body, re.S)
                layer = None
                for line in (pin.group(1).splitlines() if pin else []):
                    words = line.split()
                    if words[:1] == ["LAYER"]:
                        layer = int(words[1][1:]) if re.fullmatch(r"M\d", words[1]) else None
                    elif words[:1] == ["RECT"] and layer:
                        box = tuple(round(float(value) * NM) for value in words[1:5])
                        pins.setdefault(macro, {}).setdefault(net, []).append((layer, *box))
    missing = [layer for layer in SHEET if layer not in widths]
    if missing:
        raise InputError(f"no routing layer widths in the LEF files for M{missing[0]}")
    return widths, classes, pins


def macro_pin_straps(macros, pins, net):
    """Macro supply pins as rectangles in the die's frame, in the strap table's columns."""
    found = []
    for name, cell, x, y, orientation in macros:
        if orientation != "N":
            raise InputError(f"macro {name} is placed {orientation}; only N is handled")
        if not pins.get(cell, {}).get(net):
            raise InputError(f"no {net} pin for macro cell {cell} in the LEF files")
        for layer, x0, y0, x1, y1 in pins[cell][net]:
            found.append((layer, x + x0, y + y0, x + x1, y + y1, min(x1 - x0, y1 - y0)))
    return np.array(found, dtype=float).reshape(-1, 6)


# Grid analysis files

CURRENT_HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
VOLTAGE_HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_currents(path):
    """Layer numbers and ends (nm) of each resistor, and the magnitude of its current."""
    header, _, body = open_text(path).partition("\n")
    if header.strip() != CURRENT_HEADER:
        raise InputError(f"{path}: unexpected header {header[:60]!r}")
    body = body.rstrip("\n")
    rows = body.count("\n") + 1
    if re.search(r"(^|\n|,)(?!M\d,)[A-Za-z]\w*,", body):
        raise InputError(f"{path}: a node layer other than M1 to M9")
    # Layer names become their numbers, so the whole table parses as one list of numbers
    fields = body.replace("M", "").replace("\n", ",").split(",")
    if len(fields) != rows * 7:
        raise InputError(f"{path}: {len(fields)} fields in {rows} rows, expected 7 a row")
    try:
        table = np.array(fields, dtype=float).reshape(rows, 7)
    except ValueError as error:
        raise InputError(f"{path}: {error}")
    layers = table[:, [0, 3]]
    if np.any(layers != np.round(layers)) or layers.min() < 1 or layers.max() > 9:
        raise InputError(f"{path}: node layers outside M1 to M9")
    current = table[:, 6]
    if np.any(current < 0) or not np.all(np.isfinite(current)):
        raise InputError(f"{path}: negative or non-numeric currents")
    return layers.astype(np.int64), np.rint(table[:, [1, 2, 4, 5]] * NM).astype(np.int64), current


def read_voltages(path):
    """Instance names (without DEF escapes), pin places in nm and voltages."""
    header, _, body = open_text(path).partition("\n")
    if header.strip() != VOLTAGE_HEADER:
        raise InputError(f"{path}: unexpected header {header[:60]!r}")
    names, places, volts = [], [], []
    for number, line in enumerate(body.rstrip("\n").split("\n"), 2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            places.append((round(float(fields[3]) * NM), round(float(fields[4]) * NM)))
            volts.append(float(fields[5]))
        except ValueError:
            raise InputError(f"{path}: line {number} unparsable: {line[:80]!r}")
        names.append(fields[0].replace("\\", ""))
    return names, np.array(places, dtype=np.int64), np.array(volts)


def read_power(path):
    """Cell and total power (W) of each instance."""
    lines = open_text(path).rstrip("\n").split("\n")
    header = lines[0].split("\t")
    if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
        raise InputError(f"{path}: unexpected header {lines[0][:60]!r}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            table[fields[0]] = (fields[1], float(fields[-1]))
        except (IndexError, ValueError):
            raise InputError(f"{path}: line {number} unparsable: {line[:80]!r}")
    return table


def read_sources(path, net):
    """Source points of the net from a sign-off configuration or the files it includes."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: {error}")
    points = config.get("power", {}).get("sources", {}).get(net)
    if points is None:
        included = config.get("include", [])
        for other in [included] if isinstance(included, str) else included:
            other = Path(other) if Path(other).exists() else Path(path).parent / Path(other).name
            try:
                return read_sources(other, net)
            except InputError:
                continue
        raise InputError(f"{path}: no [power] sources for {net}")
    if not points or any(point[0] != "M9" for point in points):
        raise InputError(f"{path}: no {net} sources, or one off M9")
    return np.array([[round(point[1] * NM), round(point[2] * NM)] for point in points], dtype=np.int64)


# Resistor model

BIN = 2000


def bin_index(rects, margin):
    """Map from 2 um bins to the rectangles (x0, y0, x1, y1 in nm) that reach into them."""
    index = {}
    for number, (x0, y0, x1, y1) in enumerate(rects):
        for column in range(int((x0 - margin) // BIN), int((x1 + margin) // BIN) + 1):
            for row in range(int((y0 - margin) // BIN), int((y1 + margin) // BIN) + 1):
                index.setdefault((column, row), []).append(number)
    return index


def grouped_by_bin(points):
    """Indices of the points grouped by their 2 um bin."""
    columns = (points[:, 0] // BIN).astype(np.int64)
    rows = (points[:, 1] // BIN).astype(np.int64)
    keys = columns * 1000003 + rows
    order = np.argsort(keys, kind="stable")
    for group in np.split(order, np.flatnonzero(np.diff(keys[order])) + 1):
        if group.size:
            yield (int(columns[group[0]]), int(rows[group[0]])), group


def wire_resistances(layer, ends, rects):
    """Resistance of the wire resistors of one layer, NaN where no strap holds both ends.

    The analysis divides by the strap's extent across the step's main direction. A step across a
    wide strap therefore sees the strap's length as its width and has almost no resistance.
    """
    resistance = np.full(len(ends), np.nan)
    index = bin_index(rects, 1)
    low_x, high_x = np.minimum(ends[:, 0], ends[:, 2]), np.maximum(ends[:, 0], ends[:, 2])
    low_y, high_y = np.minimum(ends[:, 1], ends[:, 3]), np.maximum(ends[:, 1], ends[:, 3])
    middle = np.column_stack([(low_x + high_x) / 2, (low_y + high_y) / 2])
    for key, group in grouped_by_bin(middle):
        candidates = index.get(key)
        if not candidates:
            continue
        box = rects[candidates]
        holds = ((box[None, :, 0] - 1 <= low_x[group, None]) & (high_x[group, None] <= box[None, :, 2] + 1)
                 & (box[None, :, 1] - 1 <= low_y[group, None]) & (high_y[group, None] <= box[None, :, 3] + 1))
        found = holds.any(axis=1)
        across_x = np.where(holds, box[None, :, 3] - box[None, :, 1], 0).max(axis=1)
        across_y = np.where(holds, box[None, :, 2] - box[None, :, 0], 0).max(axis=1)
        dx = high_x[group] - low_x[group]
        dy = high_y[group] - low_y[group]
        value = np.where(dx >= dy, dx / np.maximum(across_x, 1), dy / np.maximum(across_y, 1)) * SHEET[layer]
        resistance[group] = np.where(found, value, np.nan)
    return resistance


class Grid:
    """The analysis's resistor network of one net, with the resistances rebuilt from the layout."""

    def __init__(self, layers, ends, current):
        keys = np.concatenate([layers[:, 0] * 10 ** 12 + ends[:, 0] * 10 ** 6 + ends[:, 1],
                               layers[:, 1] * 10 ** 12 + ends[:, 2] * 10 ** 6 + ends[:, 3]])
        unique, inverse = np.unique(keys, return_inverse=True)
        count = len(layers)
        self.first, self.second = inverse[:count], inverse[count:]
        self.node_layer = unique // 10 ** 12
        self.node_xy = np.column_stack([unique // 10 ** 6 % 10 ** 6, unique % 10 ** 6])
        self.current = current
        self.resistance = np.full(count, np.nan)
        self.level = np.where(layers[:, 0] == layers[:, 1], layers[:, 0], 10 + layers.min(axis=1))
        self.lookup = {key: number for number, key in enumerate(unique.tolist())}
        self.array_of = np.full(count, -1)
        self.arrays = {}

    def node(self, layer, x, y):
        return self.lookup.get(int(layer) * 10 ** 12 + int(x) * 10 ** 6 + int(y))


def cut_instances(places, vias, classes, level):
    """Cut centres (nm) and the cut-class weight of each placed via whose cuts are on the level."""
    found = []
    for _, x, y, name in places:
        layer, centres, size = vias[name]
        if layer == level:
            weight = classes.get(level, {}).get(tuple(sorted(round(value) for value in size)), 1)
            found.append((centres + (x, y), weight))
    return found


def rail_assignment(grid, layer, cuts, reach):
    """Nodes of a thin strap that the cuts of a one-row array go to.

    Each cut goes to the nearest node at or before it along the strap, within reach, and otherwise
    to the nearest one after it. That is how the analysis hands the cuts of a rail's via array to the
    nodes along the rail.
    """
    along = 0 if np.ptp(cuts[:, 0]) > 0 else 1
    across = cuts[0, 1 - along]
    on_layer = grid.rails.get((layer, along, int(across)))
    if on_layer is None:
        return [None] * len(cuts)
    positions, numbers = on_layer
    values = cuts[:, along]
    before = np.searchsorted(positions, values, side="right") - 1
    after = np.searchsorted(positions, values, side="left")
    chosen = []
    for value, low, high in zip(values, before, after):
        if low >= 0 and value - positions[low] <= reach:
            chosen.append(numbers[low])
        elif high < len(positions) and positions[high] - value <= reach:
            chosen.append(numbers[high])
        else:
            chosen.append(None)
    return chosen


def swept_assignment(grid, layer, cuts, rect, reach):
    """Nodes of a wide strap that the cuts of the via arrays on one crossing go to.

    The analysis sweeps the cuts in order of x, then y. A cut joins a node that was there before
    the sweep when one lies within reach (ten minimum widths of the layer), preferring the nodes on
    the strap's centre line and among those the one at or before it along the strap. Otherwise it
    joins a node made earlier in the sweep within reach, or becomes a node itself.
    """
    vertical = (rect[3] - rect[1]) > (rect[2] - rect[0])
    along, across = (1, 0) if vertical else (0, 1)
    middle = (rect[across] + rect[2 + across]) / 2
    x0, y0 = cuts.min(axis=0) - reach
    x1, y1 = cuts.max(axis=0) + reach
    near = grid.layer_nodes[layer]
    xy = grid.node_xy[near]
    keep = ((xy[:, 0] >= max(x0, rect[0])) & (xy[:, 0] <= min(x1, rect[2]))
            & (xy[:, 1] >= max(y0, rect[1])) & (xy[:, 1] <= min(y1, rect[3])))
    near, xy = near[keep], xy[keep]
    cut_places = set(map(tuple, np.rint(cuts).astype(np.int64).tolist()))
    early = np.array([point[across] == middle or tuple(point) not in cut_places for point in xy.tolist()], dtype=bool)
    order = np.lexsort((xy[early, 1], xy[early, 0]))
    early_xy, early_number = xy[early][order], near[early][order]
    early_middle = early_xy[:, across] == middle
    made = []
    chosen = [None] * len(cuts)
    for index in np.lexsort((cuts[:, 1], cuts[:, 0])):
        cut = cuts[index]
        if len(early_xy):
            close = np.abs(early_xy - cut).max(axis=1) <= reach
            centred = np.flatnonzero(close & early_middle)
            if len(centred):
                ahead = early_xy[centred, along] <= cut[along]
                pick = (centred[ahead][np.argmax(early_xy[centred[ahead], along])] if ahead.any()
                        else centred[np.argmin(early_xy[centred, along])])
                chosen[index] = early_number[pick]
                continue
            if close.any():
                chosen[index] = early_number[np.flatnonzero(close)[0]]
                continue
        for place, number in made:
            if max(abs(place[0] - cut[0]), abs(place[1] - cut[1])) <= reach:
                chosen[index] = number
                break
        else:
            number = grid.node(layer, round(cut[0]), round(cut[1]))
            made.append(((cut[0], cut[1]), number))
            chosen[index] = number
    return chosen


def strap_at(rects, point):
    holds = (rects[:, 0] <= point[0]) & (point[0] <= rects[:, 2]) & (rects[:, 1] <= point[1]) & (point[1] <= rects[:, 3])
    if not holds.any():
        return None
    found = rects[holds]
    return found[np.argmax((found[:, 2] - found[:, 0]) * (found[:, 3] - found[:, 1]))]


def via_resistances(grid, places, vias, classes, rects, widths):
    """Resistance of every via resistor from the DEF's via arrays, and counts for the report."""
    stats, pair_cuts, ends_of = {}, {}, {}
    swept = collections.defaultdict(list)
    for level in range(1, 9):
        chosen = np.flatnonzero(grid.level == 10 + level)
        if not chosen.size:
            continue
        low_first = grid.node_layer[grid.first[chosen]] == level
        low = np.where(low_first, grid.first[chosen], grid.second[chosen])
        high = np.where(low_first, grid.second[chosen], grid.first[chosen])
        instances = cut_instances(places, vias, classes, level)
        reach = 10 * widths[level]
        boxes = np.array([[c[:, 0].min(), c[:, 1].min(), c[:, 0].max(), c[:, 1].max()] for c, _ in instances])
        index = bin_index(boxes, reach)
        owner = np.full(len(chosen), -1)
        low_xy = grid.node_xy[low].astype(float)
        for key, group in grouped_by_bin(low_xy):
            candidates = index.get(key)
            if not candidates:
                continue
            box = boxes[candidates]
            inside_box = ((box[None, :, 0] - reach <= low_xy[group, 0, None]) & (low_xy[group, 0, None] <= box[None, :, 2] + reach)
                          & (box[None, :, 1] - reach <= low_xy[group, 1, None]) & (low_xy[group, 1, None] <= box[None, :, 3] + reach))
            centre = (box[:, :2] + box[:, 2:]) / 2
            distance = np.where(inside_box, np.abs(low_xy[group, None, :] - centre[None]).sum(axis=2), np.inf)
            best = distance.argmin(axis=1)
            found = np.isfinite(distance[np.arange(len(group)), best])
            owner[group[found]] = np.array(candidates)[best[found]]
        grid.array_of[chosen] = owner
        grid.arrays[level] = instances
        members = collections.defaultdict(list)
        for position, number in enumerate(owner.tolist()):
            members[number].append(position)
        counts = collections.Counter()
        single = rails = sweeps = unused = 0
        for number, (cuts, weight) in enumerate(instances):
            mine = members.get(number, [])
            if not mine:
                unused += 1
            elif len(mine) == 1:
                counts[(low[mine[0]], high[mine[0]])] += len(cuts) * weight
                single += 1
            elif min(np.ptp(cuts, axis=0)) == 0:
                for a, b in zip(rail_assignment(grid, level, cuts, reach), rail_assignment(grid, level + 1, cuts, 10 * widths[level + 1])):
                    counts[(a, b)] += weight
                rails += 1
            else:
                for layer, side in ((level, 0), (level + 1, 1)):
                    swept[layer].append((level, number, side, cuts, weight))
                sweeps += 1
        pair_cuts[level] = counts
        stats[level] = {"resistors": len(chosen), "arrays": len(instances), "single": single, "rails": rails,
                        "swept": sweeps, "arrays without a resistor": unused, "resistors without an array": int(np.sum(owner < 0))}
        ends_of[level] = (chosen, low, high, instances)

    # Arrays on one strap crossing share their nodes, so each layer is swept over all of them at once
    picks = {}
    for layer, entries in swept.items():
        reach = 10 * widths[layer]
        boxes = np.array([[c[:, 0].min() - reach, c[:, 1].min() - reach, c[:, 0].max() + reach, c[:, 1].max() + reach]
                          for _, _, _, c, _ in entries])
        parent = list(range(len(entries)))

        def root(a):
            while parent[a] != a:
                parent[a] = parent[parent[a]]
                a = parent[a]
            return a

        order = np.argsort(boxes[:, 0])
        for position, a in enumerate(order):
            for b in order[position + 1:]:
                if boxes[b, 0] > boxes[a, 2]:
                    break
                if boxes[b, 1] <= boxes[a, 3] and boxes[a, 1] <= boxes[b, 3]:
                    parent[root(a)] = root(b)
        clusters = collections.defaultdict(list)
        for number in range(len(entries)):
            clusters[root(number)].append(number)
        for members in clusters.values():
            cuts = np.vstack([entries[m][3] for m in members])
            rect = strap_at(rects[layer], cuts.mean(axis=0))
            chosen = (swept_assignment(grid, layer, cuts, rect, reach) if rect is not None else [None] * len(cuts))
            start = 0
            for m in members:
                level, number, side, array_cuts, _ = entries[m]
                picks[(level, number, side)] = chosen[start:start + len(array_cuts)]
                start += len(array_cuts)
    for level in pair_cuts:
        for number, (cuts, weight) in enumerate(ends_of[level][3]):
            if (level, number, 0) in picks:
                for a, b in zip(picks[(level, number, 0)], picks[(level, number, 1)]):
                    pair_cuts[level][(a, b)] += weight

    for level, counts in pair_cuts.items():
        chosen, low, high, _ = ends_of[level]
        cuts = np.array([counts.get(pair, 0) for pair in zip(low.tolist(), high.tolist())], dtype=float)
        grid.resistance[chosen] = np.where(cuts > 0, CUT[level] / np.maximum(cuts, 1), np.nan)
        known = set(zip(low.tolist(), high.tolist()))
        stats[level]["resistors without a cut"] = int(np.sum(cuts == 0))
        stats[level]["cuts on no resistor"] = int(sum(value for pair, value in counts.items() if pair not in known))
    return stats


def build_grid(layers, ends, current, straps, places, vias, classes, widths):
    grid = Grid(layers, ends, current)
    rects = {layer: straps[straps[:, 0] == layer][:, 1:5] for layer in range(1, 10)}
    grid.layer_nodes = {layer: np.flatnonzero(grid.node_layer == layer) for layer in range(1, 10)}
    grid.rails = {}
    for layer in (1, 2, 3):
        numbers = grid.layer_nodes[layer]
        xy = grid.node_xy[numbers]
        for along in (0, 1):
            order = np.lexsort((xy[:, along], xy[:, 1 - along]))
            lines = xy[order, 1 - along]
            for group in np.split(order, np.flatnonzero(np.diff(lines)) + 1):
                grid.rails[(layer, along, int(xy[group[0], 1 - along]))] = (xy[group, along], numbers[group].tolist())
    unresolved = {}
    for layer in range(1, 10):
        chosen = np.flatnonzero(grid.level == layer)
        if chosen.size:
            grid.resistance[chosen] = wire_resistances(layer, ends[chosen], rects[layer])
            missing = int(np.isnan(grid.resistance[chosen]).sum())
            if missing:
                unresolved[f"M{layer}"] = missing
    stats = via_resistances(grid, places, vias, classes, rects, widths)
    for level, counts in stats.items():
        if counts["resistors without a cut"] or counts["resistors without an array"]:
            unresolved[f"V{level}"] = counts["resistors without a cut"] + counts["resistors without an array"]
    grid.unresolved = unresolved
    grid.via_stats = stats
    return grid


# Node voltages

def shortest_drops(count, first, second, weight, sources):
    """Drop of every node below the sources, and the resistor that reached it.

    The current file gives each resistor's current without its direction. In a grid fed from
    sources at one voltage, the node with the least drop that is not yet known is fed through a
    resistor from a known node, so the drops follow from the sources as shortest paths with I*R as
    the length of each resistor.
    """
    ends_from = np.concatenate([first, second])
    ends_to = np.concatenate([second, first])
    edge_of = np.concatenate([np.arange(len(first)), np.arange(len(first))])
    order = np.argsort(ends_from, kind="stable")
    start = np.searchsorted(ends_from[order], np.arange(count + 1)).tolist()
    neighbour = ends_to[order].tolist()
    edge = edge_of[order].tolist()
    length = weight[edge_of[order]].tolist()
    drop = [math.inf] * count
    through = [-1] * count
    done = [False] * count
    heap = [(0.0, node) for node in sources.tolist()]
    for _, node in heap:
        drop[node] = 0.0
    heapq.heapify(heap)
    while heap:
        value, node = heapq.heappop(heap)
        if done[node]:
            continue
        done[node] = True
        for k in range(start[node], start[node + 1]):
            other = neighbour[k]
            candidate = value + length[k]
            if candidate < drop[other]:
                drop[other] = candidate
                through[other] = edge[k]
                heapq.heappush(heap, (candidate, other))
    return np.array(drop), np.array(through)


def adjacency(grid):
    count = len(grid.node_layer)
    ends_from = np.concatenate([grid.first, grid.second])
    order = np.argsort(ends_from, kind="stable")
    start = np.searchsorted(ends_from[order], np.arange(count + 1))
    neighbour = np.concatenate([grid.second, grid.first])[order]
    edge = np.concatenate([np.arange(len(grid.first))] * 2)[order]
    return start, neighbour, edge


def source_nodes(grid, points, m9_rects):
    """Bump source number of every node, -1 off the sources: the M9 nodes in each 1.6 um box."""
    owner = np.full(len(grid.node_layer), -1)
    numbers = grid.layer_nodes[9]
    xy = grid.node_xy[numbers]
    for number, point in enumerate(points):
        strap = strap_at(m9_rects, point)
        if strap is None:
            raise InputError(f"source point ({point[0] / NM:g}, {point[1] / NM:g}) lies on no M9 strap of the net")
        held = (xy[:, 0] >= strap[0]) & (xy[:, 0] <= strap[2]) & (np.abs(xy[:, 1] - point[1]) <= SOURCE_BOX / 2)
        if not held.any():
            raise InputError(f"no grid node in the source box at ({point[0] / NM:g}, {point[1] / NM:g})")
        owner[numbers[held]] = number
    return owner


def pin_nodes(grid, places, names, macro_boxes):
    """Grid nodes of each instance pin: the M1 rail node at or before the pin, or a macro's M4 pin nodes."""
    found = []
    for name, (x, y) in zip(names, places.tolist()):
        box = macro_boxes.get(name)
        if box is not None:
            numbers = grid.layer_nodes[4]
            xy = grid.node_xy[numbers]
            found.append(numbers[(xy[:, 0] == x) & (xy[:, 1] >= box[1]) & (xy[:, 1] <= box[3])])
            continue
        rail = grid.rails.get((1, 0, y))
        if rail is None:
            found.append(np.array([], dtype=np.int64))
            continue
        position = np.searchsorted(rail[0], x, side="right") - 1
        found.append(np.array([rail[1][position]] if position >= 0 else [], dtype=np.int64))
    return found


def reconstruct(grid, owner, names, places, volts, supply, macro_boxes, tolerance):
    """Node drops, current directions and loads, with the checks against the voltage file."""
    report, failures = [], []
    if grid.unresolved:
        failures.append(f"resistors without a resistance from the layout: {grid.unresolved}")
        return None, report, failures
    weight = grid.current * grid.resistance
    drop, _ = shortest_drops(len(grid.node_layer), grid.first, grid.second, weight, np.flatnonzero(owner >= 0))
    if not np.all(np.isfinite(drop)):
        failures.append(f"{int(np.sum(~np.isfinite(drop)))} nodes are not reached from the sources")
        return None, report, failures

    # Kirchhoff's voltage law on the resistors that the shortest paths did not use
    mismatch = weight - np.abs(drop[grid.first] - drop[grid.second])
    report.append(f"current column: {len(weight)} resistors, none negative, so it holds magnitudes only")
    report.append(f"I*R against the reconstructed voltages: largest mismatch {mismatch.max() * 1e3:.4f} mV, "
                  f"{int(np.sum(mismatch > 1e-5))} resistors above 0.01 mV")

    # Kirchhoff's current law with the current flowing from the smaller drop to the larger. A node is
    # checked only where each of its resistors drops more than the largest mismatch above (and 5 uV),
    # because the file's four-digit currents leave that much doubt on a small drop's sign.
    downhill = np.where(drop[grid.second] >= drop[grid.first], 1.0, -1.0)
    net = np.zeros(len(drop))
    through_current = np.zeros(len(drop))
    np.add.at(net, grid.second, downhill * grid.current)
    np.add.at(net, grid.first, -downhill * grid.current)
    np.add.at(through_current, grid.second, grid.current)
    np.add.at(through_current, grid.first, grid.current)
    doubtful = np.zeros(len(drop), dtype=bool)
    faint = weight < max(5e-6, 1.2 * mismatch.max())
    doubtful[grid.first[faint & (grid.current > 0)]] = True
    doubtful[grid.second[faint & (grid.current > 0)]] = True
    free = (owner < 0) & np.isin(grid.node_layer, [2, 3, 5, 6, 7, 8, 9]) & ~doubtful & (through_current > 1e-6)
    relative = np.abs(net[free]) / through_current[free]
    report.append(f"current law at {int(free.sum())} nodes without load or source that pass over 1 uA: largest residue "
                  f"{float(relative.max()) * 100:.3f}% of the node's current, {int(np.sum(relative > 0.01))} nodes above 1%")
    if relative.max() > 0.01:
        failures.append("the current law does not hold with the reconstructed directions")
    loads = np.where((owner < 0) & np.isin(grid.node_layer, [1, 4]), net, 0.0)
    delivered = -net[owner >= 0].sum()
    report.append(f"current out of the sources {delivered * 1e3:.2f} mA, drawn at the M1 and M4 load nodes "
                  f"{loads.sum() * 1e3:.2f} mA")

    # Instance pins against the voltage file
    nodes = pin_nodes(grid, places, names, macro_boxes)
    unplaced = [name for name, found in zip(names, nodes) if not len(found)]
    if unplaced:
        failures.append(f"{len(unplaced)} pins on no rail node, first {unplaced[0]}")
        return None, report, failures
    rebuilt = np.array([drop[found].mean() for found in nodes])
    filed = np.abs(volts - supply)
    error = (rebuilt - filed) * 1e3
    worst = int(np.argmax(filed))
    report.append(f"pins: {len(names)}, reconstructed drop minus the voltage file's: largest {np.abs(error).max():.4f} mV, "
                  f"99.9th percentile {np.percentile(np.abs(error), 99.9):.4f} mV, at the worst pin "
                  f"{error[worst]:+.4f} mV ({names[worst]}, {filed[worst] * 1e3:.2f} mV filed)")
    if np.abs(error).max() > tolerance:
        bad = int(np.argmax(np.abs(error)))
        failures.append(f"reconstruction misses the voltage file by {error[bad]:+.4f} mV at {names[bad]} "
                        f"(tolerance {tolerance} mV)")
    state = {"drop": drop, "downhill": downhill, "loads": loads, "pin_nodes": nodes, "pin_drop": filed}
    return state, report, failures


# Analyses

def bump_of(point):
    """Centre (nm) of the bump whose pad a source point belongs to."""
    return tuple(round((value - FIRST * NM) / (PITCH * NM)) * PITCH * NM + FIRST * NM for value in point)


def steepest_path(grid, links, drop, start, owner):
    """Resistors from a node to a source, each step to the neighbour with the highest voltage."""
    begin, neighbour, edge = links
    path, node = [], start
    while owner[node] < 0:
        others = neighbour[begin[node]:begin[node + 1]]
        step = int(np.argmin(drop[others]))
        if drop[others[step]] >= drop[node]:
            raise InputError(f"no rising neighbour at node {grid.node_xy[node].tolist()}")
        path.append(int(edge[begin[node] + step]))
        node = int(others[step])
    return path


def inside_share(a, b, pads):
    """Share of the straight step from a to b that lies under one of the pads."""
    best = 0.0
    for x, y in pads:
        low = np.array([x, y]) - PAD * NM / 2
        high = np.array([x, y]) + PAD * NM / 2
        step = b - a
        enter, leave = 0.0, 1.0
        for axis in (0, 1):
            if step[axis] == 0:
                if not low[axis] <= a[axis] <= high[axis]:
                    enter, leave = 1.0, 0.0
                continue
            t0, t1 = sorted(((low[axis] - a[axis]) / step[axis], (high[axis] - a[axis]) / step[axis]))
            enter, leave = max(enter, t0), min(leave, t1)
        best = max(best, leave - enter)
    return best


def path_split(grid, state, path, pads):
    """Drop along the path by group of levels, in volts. M9 steps count under the pad for the share
    of their length that lies under a pad of the net."""
    drop = state["drop"]
    split = collections.Counter()
    for k in path:
        level = int(grid.level[k])
        value = abs(drop[grid.first[k]] - drop[grid.second[k]])
        if level == 9:
            share = inside_share(grid.node_xy[grid.first[k]].astype(float), grid.node_xy[grid.second[k]].astype(float), pads)
            split[0] += value * share
            value *= 1 - share
        split[level] += value
    return {name: sum(split[level] for level in levels) for name, levels in GROUPS}


def path_segments(grid, state, path):
    """The path as runs of one level, with their ends and drop."""
    drop = state["drop"]
    runs = []
    for k in path:
        level = int(grid.level[k])
        a, b = grid.first[k], grid.second[k]
        if drop[a] < drop[b]:
            a, b = b, a
        if runs and runs[-1][0] == level:
            runs[-1][2] = b
            runs[-1][3] += drop[a] - drop[b]
            runs[-1][4].append(k)
        else:
            runs.append([level, a, b, drop[a] - drop[b], [k]])
    return runs


def cell_kind(name, cell):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or name.startswith("PHY_EDGE"):
        return "fill, tap and edge"
    if cell.startswith("fakeram"):
        return "macros"
    if name.startswith(("clkbuf_", "clkload", "lite_clk_balance")) or cell.startswith("ICG"):
        return "clock buffers and gates"
    if re.match(r"(SDF|DFF|DHL|DLL|SDH)", cell):
        return "sequential"
    return "combinational"


def cell_unit(name):
    found = re.search(r"(?:^|_)(u_[a-z0-9]+(?:_[a-z0-9]+)*?)(?=\.|\[|__|$)", name)
    if found:
        return found.group(1)
    if name.startswith("gen_bank"):
        return "line buffer SRAM banks"
    if re.match(r"(rebuffer|hold|input|output|remap|load_slew|split)\d", name):
        return "layout repair buffers"
    if "core_clk" in name or "lite_clk" in name:
        return "clock trees of core_clk and lite_clk"
    return "top level"


def region_breakdown(instances, places, box):
    """Current (A) drawn inside a box by cell kind and by unit."""
    kinds, units = collections.Counter(), collections.Counter()
    held = (places[:, 0] >= box[0]) & (places[:, 0] < box[2]) & (places[:, 1] >= box[1]) & (places[:, 1] < box[3])
    for number in np.flatnonzero(held):
        name, cell, amps = instances[number]
        kinds[cell_kind(name, cell)] += amps
        units[cell_unit(name)] += amps
    return kinds, units


def notch_corner(outline):
    xs = sorted({x for x, _ in outline})
    ys = sorted({y for _, y in outline})
    inner = [(x, y) for x, y in outline if x not in (xs[0], xs[-1]) and y not in (ys[0], ys[-1])]
    return inner[0] if len(inner) == 1 else None


def crossings_without_vias(straps, places, vias, lower, upper, area):
    """Crossings of the net's straps on two layers, and those that no via array joins, in an area."""
    low = straps[straps[:, 0] == lower][:, 1:5]
    high = straps[straps[:, 0] == upper][:, 1:5]
    by_level = collections.defaultdict(list)
    for _, x, y, name in places:
        layer, cuts, _ = vias[name]
        if lower <= layer < upper:
            by_level[layer].append((x + cuts[:, 0].mean(), y + cuts[:, 1].mean()))
    found = {level: np.array(points) for level, points in by_level.items()}
    crossings = missing = 0
    where = []
    for rect in high:
        x0 = np.maximum(low[:, 0], rect[0])
        x1 = np.minimum(low[:, 2], rect[2])
        y0 = np.maximum(low[:, 1], rect[1])
        y1 = np.minimum(low[:, 3], rect[3])
        cross = (x0 < x1) & (y0 < y1)
        for a, b, c, d in zip(x0[cross], y0[cross], x1[cross], y1[cross]):
            centre = ((a + c) / 2, (b + d) / 2)
            if not (area[0] <= centre[0] < area[2] and area[1] <= centre[1] < area[3]):
                continue
            crossings += 1
            for level in range(lower, upper):
                points = found.get(level)
                if points is None or not np.any((points[:, 0] >= a) & (points[:, 0] <= c) & (points[:, 1] >= b) & (points[:, 1] <= d)):
                    missing += 1
                    where.append((centre, level))
                    break
    return crossings, missing, where


def strap_lines(straps, layer, area):
    """Centre lines (nm) across the strap direction of the straps on a layer that reach into an area."""
    rects = straps[straps[:, 0] == layer][:, 1:5]
    held = (rects[:, 2] > area[0]) & (rects[:, 0] < area[2]) & (rects[:, 3] > area[1]) & (rects[:, 1] < area[3])
    rects = rects[held]
    vertical = (rects[:, 3] - rects[:, 1]) > (rects[:, 2] - rects[:, 0])
    lines = np.where(vertical, (rects[:, 0] + rects[:, 2]) / 2, (rects[:, 1] + rects[:, 3]) / 2)
    return rects, vertical, np.unique(lines)


# Picture

def current_picture(path, outline, tiles, bumps, marks, scale=2):
    """Tile currents (blue to red) on the L outline, bump pads (VDD white, VSS cyan) filled in
    proportion to the current they deliver, and the worst pins as crosses."""
    right = max(x for x, _ in outline) / NM
    top = max(y for _, y in outline) / NM
    width, height = int(math.ceil(right * scale)), int(math.ceil(top * scale))
    columns = (np.arange(width) + 0.5) / scale * NM
    rows = (top - (np.arange(height) + 0.5) / scale) * NM
    heat = np.zeros((height, width))
    peak = max(tiles.values())
    for (column, row), amps in tiles.items():
        x0, x1 = int(column * TILE / NM * scale), int((column + 1) * TILE / NM * scale)
        y0, y1 = int((top - (row + 1) * TILE / NM) * scale), int((top - row * TILE / NM) * scale)
        heat[max(y0, 0):max(y1, 0), max(x0, 0):x1] = amps / peak
    stops = np.array([[30, 40, 140], [40, 170, 80], [240, 220, 40], [220, 30, 30]], dtype=float)
    position = np.clip(heat, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    pixels = (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)
    pixels[~inside_mask([(x / 1, y / 1) for x, y in outline], columns, rows)] = 0
    most = max(amps for _, _, _, amps in bumps)
    for net, x, y, amps in bumps:
        colour = (255, 255, 255) if net == "VDD" else (0, 230, 230)
        cx, cy = x / NM * scale, (top - y / NM) * scale
        half = PAD / 2 * scale
        for edge in range(2):
            for a in range(int(cx - half), int(cx + half) + 1):
                for b in (int(cy - half) + edge, int(cy + half) - edge):
                    if 0 <= a < width and 0 <= b < height:
                        pixels[b, a] = colour
            for b in range(int(cy - half), int(cy + half) + 1):
                for a in (int(cx - half) + edge, int(cx + half) - edge):
                    if 0 <= a < width and 0 <= b < height:
                        pixels[b, a] = colour
        fill = half * math.sqrt(amps / most) * 0.9
        pixels[max(int(cy - fill), 0):max(int(cy + fill), 0), max(int(cx - fill), 0):max(int(cx + fill), 0)] = colour
    for net, x, y in marks:
        colour = (255, 255, 255) if net == "VDD" else (0, 230, 230)
        cx, cy = int(x / NM * scale), int((top - y / NM) * scale)
        for offset in range(-6, 7):
            for a, b in ((cx + offset, cy), (cx, cy + offset)):
                if 0 <= a < width and 0 <= b < height:
                    pixels[b, a] = colour
    write_png(path, pixels)


# Report

def millivolts(value):
    return f"{value * 1e3:.2f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


def analyse_net(net, grid, state, owner, points, names, places, outline, corner):
    """Report lines and figures of one net."""
    lines, figures = [], {}
    drop, loads = state["drop"], state["loads"]
    links = adjacency(grid)
    pads = sorted({bump_of(point) for point in points.tolist()})

    # Worst pin and its path
    worst = int(np.argmax(state["pin_drop"]))
    start = int(state["pin_nodes"][worst][0])
    path = steepest_path(grid, links, drop, start, owner)
    split = path_split(grid, state, path, pads)
    total = sum(split.values())
    figures["worst"] = (names[worst], places[worst], state["pin_drop"][worst], split)
    end = grid.second[path[-1]] if owner[grid.second[path[-1]]] >= 0 else grid.first[path[-1]]
    source = points[owner[end]]
    lines.append(f"worst pin {names[worst]} at ({places[worst][0] / NM:g}, {places[worst][1] / NM:g}) um: "
                 f"{millivolts(state['pin_drop'][worst])} mV filed, {millivolts(total)} mV summed along the "
                 f"{len(path)} resistors of its steepest path to the source point ({source[0] / NM:g}, {source[1] / NM:g}) um")

    # The hundred worst pin nodes
    order = np.argsort(-state["pin_drop"])
    chosen_nodes = []
    for number in order:
        node = int(state["pin_nodes"][number][0])
        if grid.node_layer[node] == 1 and node not in chosen_nodes:
            chosen_nodes.append(node)
        if len(chosen_nodes) == 100:
            break
    average = collections.Counter()
    for node in chosen_nodes:
        for name, value in path_split(grid, state, steepest_path(grid, links, drop, node, owner), pads).items():
            average[name] += value / len(chosen_nodes)
    figures["average"] = average
    rows = []
    for name, _ in GROUPS:
        rows.append([name, millivolts(split[name]), f"{split[name] / total * 100:.1f}",
                     millivolts(average[name]), f"{average[name] / sum(average.values()) * 100:.1f}"])
    rows.append(["total", millivolts(total), "100", millivolts(sum(average.values())), "100"])
    lines += table(["level", "worst pin mV", "%", "100 worst mV", "%"], rows)

    # Runs of the worst path
    lines.append("worst path, runs of one level with over 0.1 mV:")
    for level, a, b, value, steps in path_segments(grid, state, path):
        if value < 1e-4:
            continue
        name = LEVEL_NAMES[level]
        text = (f"  {name:3} ({grid.node_xy[a][0] / NM:.3f}, {grid.node_xy[a][1] / NM:.3f}) to "
                f"({grid.node_xy[b][0] / NM:.3f}, {grid.node_xy[b][1] / NM:.3f}): {millivolts(value)} mV, "
                f"{grid.current[steps].max() * 1e3:.3f} mA")
        if level > 10:
            array = grid.array_of[steps[0]]
            cuts, weight = grid.arrays[level - 10][array]
            sharing = grid.array_of == array
            sharing &= grid.level == level
            text += (f", array of {len(cuts)} cuts ({CUT[level - 10] / (len(cuts) * weight):.3f} ohm lumped) "
                     f"passing {grid.current[sharing].sum() * 1e3:.3f} mA in {int(sharing.sum())} resistors")
        lines.append(text)

    # Bumps
    per_point = collections.Counter()
    for k in np.flatnonzero((owner[grid.first] >= 0) != (owner[grid.second] >= 0)):
        per_point[int(max(owner[grid.first[k]], owner[grid.second[k]]))] += grid.current[k]
    delivered = collections.Counter()
    for source, amps in per_point.items():
        delivered[bump_of(tuple(points[source]))] += amps
    corners = [(a / NM, b / NM) for a, b in outline]
    half_pad = {pad: not all(inside(((pad[0] + dx * PAD * NM / 2) / NM, (pad[1] + dy * PAD * NM / 2) / NM), corners)
                             for dx in (-1, 1) for dy in (-1, 1)) for pad in pads}
    rows, figures["bumps"] = [], []
    total_current = sum(delivered.values())
    for pad in pads:
        count = sum(1 for point in points.tolist() if bump_of(tuple(point)) == pad)
        rows.append([f"({pad[0] / NM:g}, {pad[1] / NM:g})", "part" if half_pad[pad] else "whole", count,
                     f"{delivered[pad] * 1e3:.2f}", f"{delivered[pad] / total_current * 100:.1f}"])
        figures["bumps"].append((net, pad[0], pad[1], delivered[pad]))
    lines.append("current delivered by each bump:")
    lines += table(["bump um", "pad in die", "points", "mA", "%"], rows)

    # Upper leg, above the notch's corner
    if corner:
        upper = grid.node_xy[:, 1] > corner[1]
        leg_load = loads[upper].sum()
        from_whole = sum(amps for source, amps in per_point.items()
                         if points[source][1] > corner[1] and not half_pad[bump_of(tuple(points[source]))])
        from_half = sum(amps for source, amps in per_point.items()
                        if points[source][1] > corner[1] and half_pad[bump_of(tuple(points[source]))])
        across = np.flatnonzero(upper[grid.first] != upper[grid.second])
        inward = np.where(upper[grid.second[across]], 1.0, -1.0) * state["downhill"][across]
        by_layer = collections.Counter()
        for k, sign in zip(across, inward):
            by_layer[LEVEL_NAMES[int(grid.level[k])]] += sign * grid.current[k]
        below = sum(by_layer.values())
        figures["leg"] = (leg_load, from_whole, from_half, below, by_layer)
        lines.append(f"upper leg (y over {corner[1] / NM:g} um): load {leg_load * 1e3:.2f} mA; source points in the leg "
                     f"on whole pads {from_whole * 1e3:.2f} mA, on the pads cut by the notch {from_half * 1e3:.2f} mA; "
                     f"through the waist from below {below * 1e3:.2f} mA ("
                     + ", ".join(f"{name} {value * 1e3:.2f}" for name, value in sorted(by_layer.items()) if abs(value) > 5e-6) + ")")
    return lines, figures


def grid_audit(outline, corner, macro_top, straps, places, vias, points, nets):
    """Faults of the base grid: crossings without vias, strap pitches, the notch and the pads it cuts."""
    lines = []
    right = max(x for x, _ in outline)
    top = max(y for _, y in outline)
    areas = {"upper leg": (corner[0], corner[1], right, top), "lower part": (0, 0, right, corner[1])}
    # Above the macros only the core grid is left, so its pitch shows without the macros' own straps
    line_areas = {"upper leg": areas["upper leg"], "above the macros": (0, macro_top, right, corner[1])}
    rows = []
    for net in nets:
        for lower, upper in ((2, 5), (5, 6), (6, 7), (7, 8), (8, 9)):
            for area_name, area in areas.items():
                crossings, missing, where = crossings_without_vias(straps[net], places[net], vias, lower, upper, area)
                first = f"first at ({where[0][0][0] / NM:g}, {where[0][0][1] / NM:g}) lacks V{where[0][1]}" if where else ""
                rows.append([net, f"M{lower}-M{upper}", area_name, crossings, missing, first])
    lines.append("strap crossings without a via array (M2 rails to M5 need V2, V3 and V4 stacked):")
    lines += table(["net", "layers", "area", "crossings", "without", "example"], rows)

    rows = []
    for net in nets:
        for layer in (5, 6, 7, 8, 9):
            for area_name, area in line_areas.items():
                rects, vertical, centres = strap_lines(straps[net], layer, area)
                if not len(centres):
                    continue
                steps = collections.Counter(np.round(np.diff(centres) / NM, 3).tolist())
                usual, times = steps.most_common(1)[0] if steps else (0, 0)
                widths = sorted({round(min(r[2] - r[0], r[3] - r[1]) / NM, 3) for r in rects})
                if vertical.all():
                    edge = f"first line {(centres[0] - area[0]) / NM:.2f} um from the area's west edge"
                else:
                    edge = f"straps start {(rects[:, 0].min() - area[0]) / NM:.2f} um from the area's west edge"
                rows.append([net, f"M{layer}", area_name, len(centres),
                             f"{usual:g} x{times}" + (f", {sum(steps.values()) - times} others" if sum(steps.values()) > times else ""),
                             ", ".join(f"{w:g}" for w in widths), edge])
    lines.append("strap lines, spacing between neighbouring lines of the net (um), widths:")
    lines += table(["net", "layer", "area", "lines", "spacing", "width", "notch edge"], rows)

    # Vertical straps that pass the waist into the upper leg
    rows = []
    for net in nets:
        for layer in (5, 7, 9):
            rects = straps[net][straps[net][:, 0] == layer][:, 1:5]
            passing = rects[(rects[:, 1] < corner[1]) & (rects[:, 3] > corner[1]) & (rects[:, 0] >= corner[0])]
            stopping = rects[(rects[:, 3] <= corner[1] + 1) & (rects[:, 3] > corner[1] - 2000) & (rects[:, 0] < corner[0])]
            rows.append([net, f"M{layer}", len(passing), len(stopping)])
    lines.append("vertical straps at the waist: lines passing into the upper leg, lines ending under the notch")
    lines += table(["net", "layer", "passing", "ending"], rows)

    # Pads that the notch or the die edge cuts
    corners = [(a / NM, b / NM) for a, b in outline]
    lines.append("pads cut by the outline, with the net's M9 straps under their part in the die:")
    for net in nets:
        m9 = straps[net][straps[net][:, 0] == 9][:, 1:5]
        for pad in sorted({bump_of(tuple(point)) for point in points[net].tolist()}):
            x0, y0, x1, y1 = pad[0] - PAD * NM / 2, pad[1] - PAD * NM / 2, pad[0] + PAD * NM / 2, pad[1] + PAD * NM / 2
            if all(inside((x / NM, y / NM), corners) for x in (x0, x1) for y in (y0, y1)):
                continue
            under = m9[(m9[:, 0] < x1) & (m9[:, 2] > x0) & (m9[:, 1] < y1) & (m9[:, 3] > y0)]
            parts = []
            for rect in under:
                a, c = max(rect[0], x0), min(rect[2], x1)
                b, d = max(rect[1], y0), min(rect[3], y1)
                fed = [p for p in points[net].tolist() if rect[0] <= p[0] <= rect[2] and b <= p[1] <= d]
                parts.append(f"strap x {rect[0] / NM:g}-{rect[2] / NM:g} under the pad for x {a / NM:g}-{c / NM:g}, "
                             f"y {b / NM:g}-{d / NM:g}: {len(fed)} points")
            lines.append(f"  {net} pad ({pad[0] / NM:g}, {pad[1] / NM:g}): " + ("; ".join(parts) if parts else "no M9 strap of the net"))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ir", required=True, help="folder with NET.voltage.csv and NET.current.csv of the grid analysis")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and the macros' LEF files")
    parser.add_argument("--power", required=True, help="power of each instance at the workload (instances.tsv)")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage of the power net")
    parser.add_argument("--tolerance-mv", type=float, default=0.05, help="largest reconstruction error allowed at a pin")
    parser.add_argument("--png", help="picture of the current map and the bumps")
    arguments = parser.parse_args()
    started = time.time()

    try:
        widths, classes, pins = read_lefs(arguments.lef, arguments.nets)
        outline, vias, straps, places, macros = read_def(arguments.def_file, arguments.nets, set(pins))
        power = read_power(arguments.power)
        points = {net: read_sources(arguments.config, net) for net in arguments.nets}
        corner = notch_corner(outline)
        if corner is None:
            raise InputError(f"{arguments.def_file}: the die outline is not an L")
        out = [f"die outline {[(x / NM, y / NM) for x, y in outline]}, notch corner ({corner[0] / NM:g}, {corner[1] / NM:g}) um"]
        failed = []
        figures, loads_by_net, pin_sets = {}, {}, {}
        for net in arguments.nets:
            supply = arguments.supply if net == "VDD" else 0.0
            layers, ends, current = read_currents(Path(arguments.ir) / f"{net}.current.csv")
            names, pin_places, volts = read_voltages(Path(arguments.ir) / f"{net}.voltage.csv")
            net_straps = np.vstack([straps[net], macro_pin_straps(macros, pins, net)])
            grid = build_grid(layers, ends, current, net_straps, places[net], vias, classes, widths)
            owner = source_nodes(grid, points[net], net_straps[net_straps[:, 0] == 9][:, 1:5])
            macro_boxes = {}
            for name, cell, x, y, _ in macros:
                rects = np.array([rect[1:] for rect in pins[cell][net]])
                macro_boxes[name] = (x + rects[:, 0].min(), y + rects[:, 1].min(), x + rects[:, 2].max(), y + rects[:, 3].max())
            out.append("")
            out.append(f"== {net} ==")
            out.append(f"grid model: {len(grid.node_layer)} nodes, {len(current)} resistors; via arrays by level: "
                       + "; ".join(f"V{level} {stats['arrays']} arrays ({stats['single']} single, {stats['rails']} rails, "
                                   f"{stats['swept']} swept)" for level, stats in grid.via_stats.items())
                       + f"; cuts on no resistor of the analysis: {sum(stats['cuts on no resistor'] for stats in grid.via_stats.values())}")
            state, lines, failures = reconstruct(grid, owner, names, pin_places, volts, supply, macro_boxes,
                                                 arguments.tolerance_mv)
            out += lines
            if failures:
                failed += [f"{net}: {failure}" for failure in failures]
                out += [f"FAIL {failure}" for failure in failures]
                continue
            lines, figures[net] = analyse_net(net, grid, state, owner, points[net], names, pin_places, outline, corner)
            out += lines
            loads_by_net[net] = (grid.node_xy, state["loads"], grid.node_layer)
            pin_sets[net] = (names, pin_places)
        if failed:
            print("\n".join(out))
            for failure in failed:
                print(f"ir_diagnosis: {failure}", file=sys.stderr)
            print("ir_diagnosis: the reconstruction failed its checks, so no diagnosis is given", file=sys.stderr)
            return 1

        # Current drawn, from the loads that the current law gives and from the power table
        names, pin_places = pin_sets[arguments.nets[0]]
        instances = []
        missing = 0
        for name in names:
            cell, watts = power.get(name, (None, None))
            if cell is None:
                missing += 1
                cell, watts = "", 0.0
            instances.append((name, cell, watts / arguments.supply))
        if missing:
            raise InputError(f"{arguments.power}: {missing} instances of the voltage file have no power")
        out.append("")
        out.append("== current drawn ==")
        table_amps = sum(amps for _, _, amps in instances)
        macro_amps = sum(amps for _, cell, amps in instances if cell in pins)
        for net, (xy, loads, layer) in loads_by_net.items():
            held = np.zeros(len(xy), dtype=bool)
            for box in macro_boxes.values():
                held |= (layer == 4) & (xy[:, 0] >= box[0]) & (xy[:, 0] <= box[2]) & (xy[:, 1] >= box[1]) & (xy[:, 1] <= box[3])
            out.append(f"{net}: loads of the grid analysis {loads.sum() * 1e3:.2f} mA ({loads.sum() * arguments.supply * 1e3:.1f} mW), "
                       f"of which macros {loads[held].sum() * 1e3:.2f} mA ({loads[held].sum() * arguments.supply / len(macro_boxes) * 1e3:.2f} mW each)")
        out.append(f"power table: {table_amps * 1e3:.2f} mA ({table_amps * arguments.supply * 1e3:.1f} mW), of which macros "
                   f"{macro_amps * 1e3:.2f} mA ({macro_amps * arguments.supply / max(len(macro_boxes), 1) * 1e3:.2f} mW each)")

        xy, loads, layer = loads_by_net[arguments.nets[0]]
        tiles = collections.Counter()
        for (x, y), amps in zip((xy[layer == 1] // TILE).tolist(), loads[layer == 1].tolist()):
            tiles[(x, y)] += amps
        table_tiles = collections.Counter()
        for (x, y), (_, cell, amps) in zip((pin_places // TILE).tolist(), instances):
            if cell not in pins:
                table_tiles[(x, y)] += amps
        rows = [[f"({x * 10}, {y * 10})", f"{amps * 1e3:.3f}", f"{table_tiles[(x, y)] * 1e3:.3f}"]
                for (x, y), amps in tiles.most_common(12)]
        out.append(f"standard cells' current in the hottest 10 x 10 um tiles (south-west corner, um), "
                   f"{arguments.nets[0]} loads of the grid analysis against the power table:")
        out += table(["tile", "grid mA", "table mA"], rows)
        upper_tiles = sum(amps for (x, y), amps in tiles.items() if y * TILE >= corner[1])
        out.append(f"standard cells draw {sum(tiles.values()) * 1e3:.2f} mA, {upper_tiles * 1e3:.2f} mA of it in the upper leg; "
                   f"the tile mean is {np.mean([a for a in tiles.values() if a > 0]) * 1e3:.3f} mA")

        right = max(x for x, _ in outline)
        top = max(y for _, y in outline)
        regions = [(f"30 x 30 um around the {net} worst pin", (figures[net]["worst"][1][0] - 15000, figures[net]["worst"][1][1] - 15000,
                                                             figures[net]["worst"][1][0] + 15000, figures[net]["worst"][1][1] + 15000))
                   for net in arguments.nets]
        regions.append(("upper leg", (corner[0], corner[1], right, top)))
        regions.append(("whole block", (0, 0, right, top)))
        for title, box in regions:
            kinds, units = region_breakdown(instances, pin_places, box)
            whole = sum(kinds.values())
            out.append(f"{title}: {whole * 1e3:.3f} mA")
            out.append("  by kind: " + ", ".join(f"{kind} {amps * 1e3:.3f} ({amps / whole * 100:.0f}%)"
                                                  for kind, amps in kinds.most_common() if amps > 0))
            out.append("  by unit: " + ", ".join(f"{unit} {amps * 1e3:.3f} ({amps / whole * 100:.0f}%)"
                                                  for unit, amps in units.most_common(9) if amps > 0))

        out.append("")
        out.append("== base grid ==")
        macro_top = max((box[3] for box in macro_boxes.values()), default=0)
        out += grid_audit(outline, corner, macro_top, straps, places, vias, points, arguments.nets)

        if arguments.png:
            bumps = [bump for net in arguments.nets for bump in figures[net]["bumps"]]
            marks = [(net, figures[net]["worst"][1][0], figures[net]["worst"][1][1]) for net in arguments.nets]
            current_picture(arguments.png, outline, tiles, bumps, marks)
            out.append(f"picture {arguments.png}: tiles blue (0) to red ({max(tiles.values()) * 1e3:.3f} mA)")
    except InputError as error:
        print(f"ir_diagnosis: {error}", file=sys.stderr)
        return 2
    out.append(f"run time {time.time() - started:.0f} s")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
