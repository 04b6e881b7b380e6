#!/usr/bin/env python3
"""Pictures of the routed block: placement by unit, the supply straps of the upper leg, and a small placement view."""
import argparse
import collections
import re
import sys
from pathlib import Path

from design_views import ViewError, read_lefs

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    sys.exit("design_pictures: this script needs the KLayout Python module (run it with $PYTHON_EXE)")

MACRO_COUNT = 12

# Units by the first component of the instance name: legend label, short label, colour, name prefixes
Unit = collections.namedtuple("Unit", "key label short colour prefixes")
UNITS = [
    Unit("window", "window", "window", 0x4E79A7, ("u_window",)),
    Unit("gradient", "gradient", "gradient", 0x76B7B2, ("u_gradient",)),
    Unit("guide", "guide", "guide", 0x59A14F, ("u_guide",)),
    Unit("interpolator", "interpolator", "interpolator", 0xEDC948, ("u_interpolator",)),
    Unit("stokes", "Stokes", "Stokes", 0xF28E2B, ("u_stokes",)),
    Unit("polarization", "degree and angle", "degree, angle", 0xE15759, ("u_polarization",)),
    Unit("line_buffer", "line buffer, SRAM wrappers", "line buffer", 0xB07AA1, ("u_line_buffer", "gen_bank")),
    Unit("regfile", "register file", "register file", 0x9C755F, ("u_regfile",)),
    Unit("test", "BIST, test, reset sync", "test", 0xFF9DA7,
         ("u_mbist", "u_test_ctrl", "u_core_reset_sync", "u_lite_reset_sync")),
    Unit("axis_in", "input stream", "input stream", 0x1F3A93, ("u_axis_in",)),
    Unit("axis_out", "output stream", "output stream", 0x2E7D32, ("u_axis_out",)),
    Unit("other", "buffers and clock tree", "buffers, clocks", 0xAAAAAA, ()),
]
UNIT_OF_PREFIX = {prefix: unit.key for unit in UNITS for prefix in unit.prefixes}

# Pin groups by name prefix: label lines, and the name patterns
PIN_GROUPS = [
    ("input stream\ns_axis_*", re.compile(r"s_axis_")),
    ("output stream\nm_axis_*", re.compile(r"m_axis_")),
    ("AXI4-Lite\ns_axil_*", re.compile(r"s_axil_")),
    ("test_*", re.compile(r"test_")),
    ("core_clk\ncore_rst_n", re.compile(r"core_(clk|rst_n)$")),
    ("lite_clk\nlite_rst_n", re.compile(r"lite_(clk|rst_n)$")),
]

# Supply picture
STRAP_STYLES = {
    ("base", "VDD"): (0x9E1B1B, "VDD base strap"),
    ("base", "VSS"): (0x1B3F8B, "VSS base strap"),
    ("new", "VDD"): (0xFF8C00, "VDD hot-spot strap"),
    ("new", "VSS"): (0x00B8E6, "VSS hot-spot strap"),
}
SUPPLY_LAYERS = ("M5", "M6", "M7", "M8", "M9")
FAINT = 0.6

# Bitmap font of the viewer: advance and line pitch in pixels, and the text anchors in its order
CHAR_WIDTH = 8
LINE_HEIGHT = 15
LEFT, CENTRE, RIGHT = 0, 1, 2
TOP, MIDDLE, BOTTOM = 0, 1, 2


def fail(message):
    sys.exit(f"design_pictures: {message}")


# DEF reading

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
WIRE = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|\+ SHIELD \S+|NEW) (\S+) (\d+)(.*)")
RECT = re.compile(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def path_boxes(layer, width, rest):
    """Rectangles of a special wire path; a path that ends in a via name is a via and gives none."""
    body = rest.split(" ;")[0]
    tail = body[body.rfind(")") + 1:].split()
    if tail and not tail[0].startswith("+"):
        return []
    points = []
    for x, y in POINT.findall(body):
        last_x, last_y = points[-1] if points else (None, None)
        points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
    half = width / 2
    boxes = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if y0 == y1:
            boxes.append((layer, min(x0, x1), y0 - half, max(x0, x1), y0 + half))
        elif x0 == x1:
            boxes.append((layer, x0 - half, min(y0, y1), x0 + half, max(y0, y1)))
    return boxes


def read_def(path, full=True):
    """Die, supply wires on M5 to M9 and, in full, components, pins and net connections of a DEF, in DEF units.

    Without full the components are only counted, and the reading stops after the special nets.
    """
    layout = {"units": None, "die": None, "sections": set(), "components": [], "pins": [], "wires": [], "nets": {}}
    section = None
    end = None
    statement = []
    net = None
    component_count = 0
    component_declared = None
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    layout["die"] = [(int(x), int(y)) for x, y in POINT.findall(line)]
                elif re.match(r"(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", line):
                    section, declared = line.split()[:2]
                    if section == "COMPONENTS":
                        component_declared = int(declared)
                    end = "END " + section
                    layout["sections"].add(section)
                continue
            if line.startswith(end):
                if not full and section == "SPECIALNETS":
                    break
                section = None
                continue

            if section == "COMPONENTS":
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                words = " ".join(statement).split()
                statement = []
                component_count += 1
                if not full:
                    continue
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                        x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                        layout["components"].append((words[1], words[2], x, y, orient))
                        break

            elif section == "PINS" and full:
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                name = re.match(r"- (\S+)", text)
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
                if name and place and "+ SPECIAL" not in text:
                    layout["pins"].append((name.group(1), int(place.group(1)), int(place.group(2))))

            elif section == "SPECIALNETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                for layer, x0, y0, x1, y1 in RECT.findall(line):
                    if layer in SUPPLY_LAYERS:
                        layout["wires"].append((net, layer, int(x0), int(y0), int(x1), int(y1)))
                wire = WIRE.search(line)
                if wire and wire.group(1) in SUPPLY_LAYERS:
                    for box in path_boxes(wire.group(1), int(wire.group(2)), wire.group(3)):
                        layout["wires"].append((net, *box))

            elif section == "NETS" and full:
                if line.startswith("    - "):
                    net = line.split()[1]
                    layout["nets"][net] = []
                elif not line.startswith("      ( "):
                    continue
                members = layout["nets"][net]
                for instance, _ in CONNECTION.findall(line.split(" + ")[0]):
                    if instance != "PIN":
                        members.append(instance)

    if layout["units"] is None or not layout["die"]:
        fail(f"{path}: no UNITS or DIEAREA")
    if component_count == 0 or (full and not layout["components"]):
        fail(f"{path}: no placed COMPONENTS")
    if component_count != component_declared:
        fail(f"{path}: {component_count} components read, {component_declared} declared")
    if "SPECIALNETS" not in layout["sections"]:
        fail(f"{path}: no SPECIALNETS")
    if full and not layout["nets"]:
        fail(f"{path}: no NETS")
    if len(layout["die"]) == 2:
        (x0, y0), (x1, y1) = layout["die"]
        layout["die"] = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return layout


# Units of the cells

def unit_of_name(name):
    first = re.split(r"(?<!\\)[./]", name, maxsplit=1)[0]
    first = re.sub(r"\\?\[.*", "", first)
    return UNIT_OF_PREFIX.get(first)


def attribute_cells(cells, nets):
    """Unit of every logic cell: from its name, else from the cells that share its nets.

    A cell without a unit name takes the unit of more than half of the named or already attributed
    cells on its nets. Passes repeat so that a chain of buffers is attributed from its ends; a cell
    whose neighbours are split between units (a clock root, a fanout tree of scan enable) stays 'other'.
    """
    unit = {name: unit_of_name(name) for name in cells}
    nets_of = collections.defaultdict(list)
    for net, members in nets.items():
        for member in members:
            if member in cells and unit[member] is None:
                nets_of[member].append(net)

    pending = [name for name in cells if unit[name] is None]
    while pending:
        decided = {}
        for name in pending:
            votes = collections.Counter()
            for net in nets_of[name]:
                for member in nets[net]:
                    if member != name and unit.get(member):
                        votes[unit[member]] += 1
            if votes:
                best, count = votes.most_common(1)[0]
                if 2 * count > sum(votes.values()):
                    decided[name] = best
        if not decided:
            break
        unit.update(decided)
        pending = [name for name in pending if name not in decided]
    named = sum(1 for name in cells if unit_of_name(name))
    for name in pending:
        unit[name] = "other"
    return unit, named


# Drawing

class Canvas:
    """Boxes, polygons and text in um, drawn by the layout viewer into a PNG."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.labels = self.top.shapes(self.layout.layer(0, 0))

    def layer(self, fill, frame=None, width=1, filled=True):
        number = len(self.styles) + 1
        self.styles.append((number, fill, fill if frame is None else frame, width, filled))
        return self.top.shapes(self.layout.layer(number, 0))

    def text(self, string, x, y, halign=LEFT, valign=BOTTOM):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        self.labels.insert(label)

    def render(self, path, box, width, height):
        view = lay.LayoutView()
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                            ("text-color", "#000000"), ("default-font-size", "0")):
            view.set_config(name, value)
        index = view.create_layout(True)
        view.cellview(index).layout().assign(self.layout)
        view.select_cell(self.top.cell_index(), index)
        # Layers in the order made, the later on top, and the text over all. The text layer's frame
        # takes the background colour, which hides the viewer's mark at each text origin.
        for number, fill, frame, line_width, filled in self.styles + [(0, 0xFFFFFF, 0xFFFFFF, 1, False)]:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.width = line_width
            properties.dither_pattern = 0 if filled else 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        Path(path).unlink(missing_ok=True)
        view.save_image_with_options(str(path), width, height, 0, 1, 0, box, False)
        if not Path(path).is_file():
            fail(f"{path}: the viewer wrote no picture")


def lighten(colour, share):
    channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
    red, green, blue = (round(value + (255 - value) * share) for value in channels)
    return (red << 16) | (green << 8) | blue


def cell_box(component, masters, units):
    name, master_name, x, y, orient = component
    master = masters[master_name]
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def die_polygon(die, units):
    return db.DPolygon([db.DPoint(x / units, y / units) for x, y in die])


def legend(canvas, entries, x, y, scale):
    """Colour squares with a label each, from (x, y) downwards; an entry of colour None is a heading."""
    square = 10 * scale
    for colour, label, outline in entries:
        if colour is not None:
            shapes = canvas.layer(colour, 0x000000 if outline else colour, filled=not outline)
            shapes.insert(db.DBox(x, y - square, x + square, y))
            canvas.text(label, x + square + 6 * scale, y - square / 2, valign=MIDDLE)
        else:
            canvas.text(label, x, y - square / 2, valign=MIDDLE)
        y -= LINE_HEIGHT * scale


def macro_label(name):
    bank = re.search(r"gen_bank\\?\[(\d+)", name)
    column = re.search(r"gen_column\\?\[(\d+)", name)
    return f"b{bank.group(1)}\nc{column.group(1)}" if bank and column else name.split(".")[0]


def pin_edges(pins, die, units):
    """Pins of each group on each die edge: (label, edge, low, high) with the edge as its two end points."""
    edges = list(zip(die, die[1:] + die[:1]))
    spans = collections.defaultdict(list)
    for name, x, y in pins:
        label = next((label for label, pattern in PIN_GROUPS if pattern.match(name)), name.split("_")[0] + "_*")
        _, edge = min((segment_distance(x, y, edge), edge) for edge in edges)
        along = y if edge[0][0] == edge[1][0] else x
        spans[(label, edge)].append(along)
    return [(label, edge, min(values) / units, max(values) / units) for (label, edge), values in spans.items()]


def segment_distance(x, y, edge):
    (x0, y0), (x1, y1) = edge
    nearest_x = min(max(x, min(x0, x1)), max(x0, x1))
    nearest_y = min(max(y, min(y0, y1)), max(y0, y1))
    return abs(x - nearest_x) + abs(y - nearest_y)


def outward(edge, die):
    """Unit normal of a die edge that points out of the die (the outline may run either way round)."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]))
    (x0, y0), (x1, y1) = edge
    dx, dy = (x1 > x0) - (x1 < x0), (y1 > y0) - (y1 < y0)
    return (dy, -dx) if area > 0 else (-dy, dx)


def draw_pins(canvas, groups, die, units, scale):
    """A bar beside the pins of each group on each edge, and its label further out."""
    bars = canvas.layer(0x000000)
    gap = 2 * scale
    thickness = 3 * scale
    by_edge = collections.defaultdict(list)
    for label, edge, low, high in groups:
        by_edge[edge].append([label, low, high])

    for edge, spans in by_edge.items():
        # Bars at least 2 px long, and 3 px apart where two groups nearly meet
        spans.sort(key=lambda span: span[1])
        for span in spans:
            middle = (span[1] + span[2]) / 2
            span[1], span[2] = min(span[1], middle - scale), max(span[2], middle + scale)
        for first, second in zip(spans, spans[1:]):
            shortfall = 3 * scale - (second[1] - first[2])
            if shortfall > 0:
                first[2] -= shortfall / 2
                second[1] += shortfall / 2

        normal_x, normal_y = outward(edge, die)
        (x0, y0), (x1, y1) = edge
        if x0 == x1:
            x = x0 / units + normal_x * gap
            for _, low, high in spans:
                bars.insert(db.DBox(min(x, x + normal_x * thickness), low, max(x, x + normal_x * thickness), high))
            extent = (min(y0, y1) / units, max(y0, y1) / units)
            side_labels(canvas, spans, x + normal_x * (thickness + 4 * scale), normal_x, extent, scale)
        else:
            y = y0 / units + normal_y * gap
            for _, low, high in spans:
                bars.insert(db.DBox(low, min(y, y + normal_y * thickness), high, max(y, y + normal_y * thickness)))
            row_labels(canvas, spans, y + normal_y * thickness, normal_y, scale)


def label_size(label, scale):
    lines = label.split("\n")
    return max(len(line) for line in lines) * CHAR_WIDTH * scale, len(lines) * LINE_HEIGHT * scale


def side_labels(canvas, labels, x, direction, extent, scale):
    """Labels beside a vertical edge, each centred on its pins and moved along the edge only as far as
    needed to clear the one below it, and to stay within the edge."""
    placed = []
    floor = extent[0]
    for label, low, high in sorted(labels, key=lambda item: item[1] + item[2]):
        _, height = label_size(label, scale)
        bottom = max((low + high - height) / 2, floor)
        placed.append([label, bottom, height])
        floor = bottom + height + 8 * scale
    ceiling = extent[1]
    for item in reversed(placed):
        item[1] = min(item[1], ceiling - item[2])
        ceiling = item[1] - 8 * scale
    for label, bottom, height in placed:
        canvas.text(label, x, bottom + height / 2, halign=LEFT if direction > 0 else RIGHT, valign=MIDDLE)


def row_labels(canvas, labels, y, direction, scale):
    """Labels beyond a horizontal edge, in rows. A label that meets one already placed goes a row
    further out with a leader line from its pins, and a label in the way of a leader moves aside
    within its own pins' span."""
    leaders = canvas.layer(0x000000)
    band = 4 * scale
    placed = []
    for label, low, high in sorted(labels, key=lambda item: item[1] + item[2]):
        width, _ = label_size(label, scale)
        half = width / 2 + 3 * scale
        centre = (low + high) / 2
        row = 0
        while any(other[0] == row and abs(centre - other[1]) < half + other[2] for other in placed):
            row += 1
        placed.append([row, centre, half, low, high, label])

    for row, leader, *_ in [item for item in placed if item[0] > 0]:
        for other in placed:
            if other[0] < row and abs(other[1] - leader) < other[2] + band:
                if other[1] < leader:
                    other[1] = max(other[3], leader - band - other[2])
                else:
                    other[1] = min(other[4], leader + band + other[2])
        text_y = y + direction * (4 + row * 2 * LINE_HEIGHT) * scale
        leaders.insert(db.DBox(leader - 0.5 * scale, min(y, text_y), leader + 0.5 * scale, max(y, text_y)))

    for row, centre, half, low, high, label in placed:
        text_y = y + direction * (4 + row * 2 * LINE_HEIGHT) * scale
        anchor = TOP if direction < 0 else BOTTOM
        if row:
            canvas.text(label, centre + 4 * scale, text_y, halign=LEFT, valign=anchor)
        else:
            canvas.text(label, centre, text_y, halign=CENTRE, valign=anchor)


# Pictures

def placement_picture(path, handoff, masters, unit, cells, title, height, small):
    units = handoff["units"]
    xs = [x / units for x, _ in handoff["die"]]
    ys = [y / units for _, y in handoff["die"]]
    die_height = max(ys) - min(ys)
    canvas = Canvas()

    # Cells by unit, with the macros and the die outline over them
    unit_shapes = {item.key: canvas.layer(item.colour) for item in UNITS}
    macro_shapes = canvas.layer(0xF4F4F4, 0x000000, width=1)
    die_shapes = canvas.layer(0xFFFFFF, 0x000000, width=1, filled=False)
    counts = collections.Counter()
    for component in cells:
        key = unit[component[0]]
        unit_shapes[key].insert(cell_box(component, masters, units))
        counts[key] += 1

    macros = [component for component in handoff["components"] if masters[component[1]].is_block]
    for component in macros:
        box = cell_box(component, masters, units)
        macro_shapes.insert(box)
        if not small:
            canvas.text(macro_label(component[0]), box.center().x, box.center().y, halign=CENTRE, valign=MIDDLE)
    die_shapes.insert(die_polygon(handoff["die"], units))

    if small:
        scale = die_height / (height - 16)
        entries = [(item.colour, item.short, False) for item in UNITS if counts[item.key]]
        entries.append((0xF4F4F4, "SRAM macro", True))
        legend(canvas, entries, max(xs) + 10 * scale, max(ys), scale)
        right = max(xs) + (10 + 16 + 6 + CHAR_WIDTH * max(len(label) for _, label, _ in entries) + 4) * scale
        box = db.DBox(min(xs) - 8 * scale, min(ys) - 8 * scale, right, max(ys) + 8 * scale)
    else:
        # Room: title above, two rows of pin labels below, labels of the notch's inner edge at the left
        scale = die_height / (height - 24 - 8 - 4 * LINE_HEIGHT - 8)
        groups = pin_edges(handoff["pins"], handoff["die"], units)
        draw_pins(canvas, groups, handoff["die"], units, scale)

        total = sum(counts.values())
        entries = [(None, f"cells by unit ({total:,})", False)]
        entries += [(item.colour, f"{item.label} {counts[item.key]:,}", False) for item in UNITS if counts[item.key]]
        entries.append((0xF4F4F4, "SRAM macro, bank b column c", True))
        label_width = max(len(label) for _, label, _ in entries) * CHAR_WIDTH
        pin_room = max(len(part) for label, _ in PIN_GROUPS for part in label.split("\n")) * CHAR_WIDTH + 16
        left = max(xs) + pin_room * scale
        legend(canvas, entries, left, max(ys), scale)
        right = left + (label_width + 30) * scale
        bottom = min(ys) - (8 + 4 * LINE_HEIGHT) * scale
        top = max(ys) + 32 * scale
        canvas.text(title, min(xs) - 14 * scale, top - 6 * scale, valign=TOP)
        box = db.DBox(min(xs) - (CHAR_WIDTH * 3 + 10) * scale, bottom, right, top)

    width = round(box.width() / scale)
    box = db.DBox(box.left, box.top - height * scale, box.left + width * scale, box.top)
    canvas.render(path, box, width, height)


def leg_box(die):
    """The leg beside the notch: the part of the L's bounding box beyond the concave corner, towards the notch."""
    if len(die) != 6:
        fail("the die outline is not an L, so there is no upper leg to draw")
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    corners = [(x, y) for x in (min(xs), max(xs)) for y in (min(ys), max(ys))]
    missing = [corner for corner in corners if corner not in die]
    inner = [(x, y) for x, y in die if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(missing) != 1 or len(inner) != 1:
        fail("the die outline is not an L with one notch")
    (notch_x, notch_y), (inner_x, inner_y) = missing[0], inner[0]
    x_range = (inner_x, max(xs)) if notch_x == min(xs) else (min(xs), inner_x)
    y_range = (inner_y, max(ys)) if notch_y == max(ys) else (min(ys), inner_y)
    return x_range[0], y_range[0], x_range[1], y_range[1]


def pair_sides(wires):
    """Side of each strap away from the nearest strap of the other net on its layer (-1, 0 or 1).

    A VDD and VSS pair is less than a pixel apart in the picture, so each net is drawn two pixels
    wide and pushed to its own side of the pair, to keep both visible.
    """
    centres = collections.defaultdict(list)
    for net, layer, x0, y0, x1, y1 in wires:
        horizontal = x1 - x0 > y1 - y0
        centres[(layer, net)].append((y0 + y1) / 2 if horizontal else (x0 + x1) / 2)
    sides = {}
    for wire in wires:
        net, layer, x0, y0, x1, y1 = wire
        horizontal = x1 - x0 > y1 - y0
        centre = (y0 + y1) / 2 if horizontal else (x0 + x1) / 2
        others = [other for (other_layer, other_net), values in centres.items()
                  if other_layer == layer and other_net != net for other in values]
        nearest = min(others, key=lambda other: abs(other - centre), default=None)
        sides[wire] = 0 if nearest is None or nearest == centre else (1 if centre > nearest else -1)
    return sides


def hot_spot_straps(handoff, frozen):
    """Supply straps on M6 and M7: those of the frozen layout, and those that only the hand-off layout has."""
    def straps(layout):
        return {wire for wire in layout["wires"] if wire[1] in ("M6", "M7") and wire[0] in ("VDD", "VSS")}

    base = straps(frozen)
    final = straps(handoff)
    new = final - base
    if base - final:
        fail(f"{len(base - final)} M6 and M7 supply wires of the frozen DEF are missing from the hand-off DEF, "
             "so the two are not the same layout")
    if not new:
        fail("the hand-off DEF has no M6 or M7 supply wire beyond those of the frozen DEF, "
             "so there is no hot-spot strap to show")
    return base, new


def supply_picture(path, handoff, base, new, masters, unit, cells, title, height):
    units = handoff["units"]
    strap_layers = ("M6", "M7")

    # View: the upper leg, down to the lowest hot-spot strap below the notch's edge
    x0, y0, x1, y1 = (value / units for value in leg_box(handoff["die"]))
    waist = y0
    y0 = min(y0, min(wire[3] for wire in new) / units - 3)
    title_lines = title.count("\n") + 1
    scale = (y1 - y0) / (height - 12 - title_lines * LINE_HEIGHT - 10)
    view = db.DBox(x0 - 2 * scale, y0, x1 + 2 * scale, y1 + 2 * scale)
    canvas = Canvas()

    # Cells by unit, faint
    unit_shapes = {item.key: canvas.layer(lighten(item.colour, FAINT)) for item in UNITS}
    present = collections.Counter()
    for component in cells:
        box = cell_box(component, masters, units)
        if box.overlaps(view):
            unit_shapes[unit[component[0]]].insert(box & view)
            present[unit[component[0]]] += 1

    # M5 straps, faint
    m5_shapes = canvas.layer(0xC8C8C8)
    for net, layer, wx0, wy0, wx1, wy1 in handoff["wires"]:
        box = db.DBox(wx0 / units, wy0 / units, wx1 / units, wy1 / units)
        if layer == "M5" and box.overlaps(view):
            m5_shapes.insert(box & view)

    # M6 and M7 straps, base under hot-spot
    strap_shapes = {key: canvas.layer(colour) for key, (colour, _) in STRAP_STYLES.items()}
    sides = pair_sides(sorted(base | new))
    lengths = collections.Counter()
    parts = collections.Counter()
    for kind, wires in (("base", base), ("new", new)):
        for wire in sorted(wires):
            net, layer, wx0, wy0, wx1, wy1 = wire
            box = db.DBox(wx0 / units, wy0 / units, wx1 / units, wy1 / units)
            if not box.overlaps(view):
                continue
            shift = sides[wire] * 0.5 * scale
            if box.width() > box.height():
                centre = box.center().y + shift
                drawn = db.DBox(box.left, centre - scale, box.right, centre + scale)
            else:
                centre = box.center().x + shift
                drawn = db.DBox(centre - scale, box.bottom, centre + scale, box.top)
            strap_shapes[(kind, net)].insert(drawn & view)
            if kind == "new":
                lengths[layer] += max(box.width(), box.height())
                parts[layer] += 1

    # Die edges within the view, and the notch's edge across the leg
    edges = canvas.layer(0x000000)
    die = [(x / units, y / units) for x, y in handoff["die"]]
    for (ex0, ey0), (ex1, ey1) in zip(die, die[1:] + die[:1]):
        line = db.DBox(min(ex0, ex1), min(ey0, ey1), max(ex0, ex1), max(ey0, ey1)).enlarged(0.5 * scale, 0.5 * scale)
        if line.overlaps(view):
            edges.insert(line & view)
    if y0 < waist:
        canvas.layer(0x707070).insert(db.DBox(x0 - 6 * scale, waist - 0.5 * scale, x1, waist + 0.5 * scale))
        canvas.text("notch edge", x0 - 8 * scale, waist, halign=RIGHT, valign=MIDDLE)

    # Legend at the right of the leg
    entries = [(None, "supply straps on M6 and M7", False)]
    entries += [(colour, label, False) for _, (colour, label) in STRAP_STYLES.items()]
    entries.append((0xC8C8C8, "M5 strap", False))
    entries.append((None, "M6 runs east-west, M7 north-south", False))
    entries.append((None, "each net 2 px wide, M8 and M9 left out", False))
    entries.append((None, "", False))
    for layer in strap_layers:
        entries.append((None, f"hot-spot {layer}: {parts[layer]} parts, {lengths[layer]:,.0f} um", False))
    entries.append((None, "", False))
    entries.append((None, "cells by unit", False))
    entries += [(lighten(item.colour, FAINT), item.label, False) for item in UNITS if present[item.key]]
    left = x1 + 14 * scale
    legend(canvas, entries, left, y1, scale)
    label_width = max(len(label) for _, label, _ in entries) * CHAR_WIDTH + 16
    margin = (CHAR_WIDTH * len("notch edge") + 16) * scale
    top = y1 + (title_lines * LINE_HEIGHT + 12) * scale
    canvas.text(title, x0 - margin + 4 * scale, top - 4 * scale, valign=TOP)
    title_width = max(len(line) for line in title.split("\n")) * CHAR_WIDTH
    right = max(left + (label_width + 12) * scale, x0 - margin + (title_width + 12) * scale)

    width = round((right - (x0 - margin)) / scale)
    box = db.DBox(x0 - margin, top - height * scale, x0 - margin + width * scale, top)
    canvas.render(path, box, width, height)
    return parts, lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="handoff", required=True, help="routed hand-off DEF")
    parser.add_argument("--frozen-def", required=True, help="DEF of the frozen layout, without the hot-spot straps")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF (repeatable)")
    parser.add_argument("--title", required=True, help="line naming the run and commit")
    parser.add_argument("--placement", help="placement picture to write")
    parser.add_argument("--supply", help="supply picture to write")
    parser.add_argument("--small", help="small placement picture to write")
    parser.add_argument("--height", type=int, default=600)
    parser.add_argument("--small-height", type=int, default=240)
    arguments = parser.parse_args()
    if not (arguments.placement or arguments.supply or arguments.small):
        fail("no picture asked for (--placement, --supply, --small)")
    for path in [arguments.handoff, arguments.frozen_def] + arguments.lef:
        if not Path(path).is_file():
            fail(f"{path}: no such file")

    try:
        masters = read_lefs(arguments.lef)
    except ViewError as error:
        fail(str(error))
    handoff = read_def(arguments.handoff)
    frozen = read_def(arguments.frozen_def, full=False)
    if sorted(frozen["die"]) != sorted(handoff["die"]) or frozen["units"] != handoff["units"]:
        fail("the frozen DEF and the hand-off DEF have different die outlines")

    unknown = sorted({component[1] for component in handoff["components"] if component[1] not in masters})
    if unknown:
        fail(f"no LEF has the masters {', '.join(unknown[:5])}")
    blocks = {name for name, master in masters.items() if master.is_block}
    physical = {name for name, master in masters.items() if master.is_physical}
    macros = [component for component in handoff["components"] if component[1] in blocks]
    if len(macros) != MACRO_COUNT:
        fail(f"{len(macros)} macros in {arguments.handoff}, where the block has {MACRO_COUNT}")

    if arguments.supply:
        base, new = hot_spot_straps(handoff, frozen)
        leg_box(handoff["die"])

    # Logic cells: neither macros nor tap, fill or decap cells
    cells = [component for component in handoff["components"] if component[1] not in blocks | physical]
    unit, named = attribute_cells({component[0] for component in cells}, handoff["nets"])

    # Cells and area by unit, and those of them placed there by their nets
    count = collections.Counter()
    area = collections.Counter()
    by_nets = collections.Counter()
    by_nets_area = collections.Counter()
    for name, master_name, *_ in cells:
        master = masters[master_name]
        count[unit[name]] += 1
        area[unit[name]] += master.area
        if unit_of_name(name) is None:
            by_nets[unit[name]] += 1
            by_nets_area[unit[name]] += master.area
    total_area = sum(area.values())
    print(f"design_pictures: {'unit':26s} {'cells':>7s} {'um2':>7s} {'share':>6s} {'by nets':>8s}")
    for item in UNITS:
        print(f"design_pictures: {item.label:26s} {count[item.key]:7,d} {area[item.key]:7,.0f} "
              f"{area[item.key] / total_area:6.1%} {by_nets[item.key]:8,d}")
    unnamed = len(cells) - named
    unnamed_area = sum(by_nets_area.values())
    print(f"design_pictures: {unnamed:,} of {len(cells):,} cells ({unnamed / len(cells):.1%}, "
          f"{unnamed_area / total_area:.1%} of the area) carry no unit name; "
          f"{count['other']:,} of them ({count['other'] / len(cells):.1%}, "
          f"{area['other'] / total_area:.1%} of the area) "
          "stay with no unit")

    if arguments.placement:
        placement_picture(arguments.placement, handoff, masters, unit, cells,
                          f"Placement by unit: {arguments.title}", arguments.height, small=False)
    if arguments.small:
        placement_picture(arguments.small, handoff, masters, unit, cells, "", arguments.small_height, small=True)
    if arguments.supply:
        parts, lengths = supply_picture(arguments.supply, handoff, base, new, masters, unit, cells,
                                        f"Supply straps of the upper leg\n{arguments.title}", arguments.height)
        print(f"design_pictures: hot-spot straps {parts['M6']} M6 and {parts['M7']} M7 parts")
    for path in (arguments.placement, arguments.small, arguments.supply):
        if path:
            print(f"design_pictures: wrote {path} ({Path(path).stat().st_size / 1024:.0f} kB)")


if __name__ == "__main__":
    main()
