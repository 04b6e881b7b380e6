#!/usr/bin/env python3
"""Spare list of a spare database: every spare cell with its group and place, each flop's leaf, gate, clock and way,
and the leaf of each clock buffer."""
import argparse
import hashlib
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from design_views import ViewError, read_lefs

# Group mix: name mnemonic, kit cell without its flavour, cells a group
MIX = [
    ("inv", "INVx2", 4),
    ("buf", "BUFx2", 2),
    ("bufs", "BUFx4", 1),
    ("nand", "NAND2x1", 2),
    ("nor", "NOR2x1", 2),
    ("aoi", "AOI22x1", 1),
    ("oai", "OAI22x1", 1),
    ("xor", "XOR2x1", 1),
    ("flop", "SDFHx1", 2),
    ("tielo", "TIELOx1", 2),
    ("tiehi", "TIEHIx1", 1),
]
# A buffered group's clock buffer stands beside its leaf and counts as no spare type
CLOCK_BUFFER = ("clock", "BUFx6f")
MNEMONIC_ORDER = {mnemonic: position
                  for position, mnemonic in enumerate([entry[0] for entry in MIX] + [CLOCK_BUFFER[0]])}
SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z]+)(\d+)$")
KIT_NAME = re.compile(r"(.+?)(_ASAP7_75t_[A-Z]+)$")
COLUMNS = ["group", "x", "y", "cell", "type", "leaf", "gate", "clock", "way"]
HEADER = "# written by spares/spare_list.py from "

# DEF sections and statements
READ_SECTIONS = {"COMPONENTS", "PINS", "NETS"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS",
                    "GROUPS", "STYLES", "FILLS", "SLOTS", "SCANCHAINS", "PINPROPERTIES"}
STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
              "TECHNOLOGY", "HISTORY"}
COMPONENT_KEYS = {"SOURCE", "WEIGHT", "HALO", "ROUTEHALO", "REGION", "EEQMASTER", "PROPERTY", "MASKSHIFT", "UNPLACED"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
NET_KEYS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"}
WIRING_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SEGMENT_STARTS = {"(", "TAPER", "TAPERRULE", "STYLE"}
LINE_STARTS = {"COMPONENTS": {"-", "+"}, "PINS": {"-", "+"}, "NETS": {"-", "(", "+", "NEW"}}


class DefError(ViewError):
    """A DEF line that cannot be read."""


def plain(name):
    return name.replace("\\", "")


# DEF reader

def read_def(path, nets=True):
    layout = {"path": path, "units": None, "components": {}, "ports": {}, "nets": {},
              "declared": {}, "ended": False}
    section = None
    statement = []
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            text = line.strip()
            if not text:
                continue
            words = text.split()
            if section is None:
                section = read_top_line(layout, words, f"{path}:{number}")
                if section == "NETS" and not nets:
                    section = "SKIPPED NETS"
            elif words == ["END", section.split()[-1]]:
                if statement:
                    raise DefError(f"{path}:{number}: END {section} inside a statement")
                section = None
            elif section in SKIPPED_SECTIONS or section == "SKIPPED NETS":
                continue
            else:
                if words[0] not in LINE_STARTS[section]:
                    raise DefError(f"{path}:{number}: unparsed {section} line: {text[:100]}")
                statement.extend(words)
                if text.endswith(";"):
                    statement[-1] = statement[-1][:-1]
                    if not statement[-1]:
                        statement.pop()
                    read_statement(layout, section, statement, f"{path}:{number}")
                    statement = []
    check_complete(layout, nets)
    return layout


def read_top_line(layout, words, where):
    keyword = words[0]
    if keyword in READ_SECTIONS or keyword in SKIPPED_SECTIONS:
        if len(words) > 1 and words[1].isdigit():
            layout["declared"][keyword] = int(words[1])
        return keyword
    if words == ["END", "DESIGN"]:
        layout["ended"] = True
        return None
    if keyword not in STATEMENTS or words[-1] != ";":
        raise DefError(f"{where}: unparsed line: {' '.join(words)[:100]}")
    if keyword == "UNITS":
        layout["units"] = int(words[3])
    return None


def read_statement(layout, section, tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: unparsed {section} statement: {' '.join(tokens)[:100]}")
    if section == "COMPONENTS":
        read_component(layout, tokens, where)
    elif section == "PINS":
        read_port(layout, tokens, where)
    else:
        read_net(layout, tokens, where)


def options(tokens, start):
    """'+ KEY values' groups of a statement from a token index."""
    groups = []
    for token in tokens[start:]:
        if token == "+":
            groups.append([])
        elif not groups:
            return None
        else:
            groups[-1].append(token)
    return groups


def read_component(layout, tokens, where):
    name, master = tokens[1], tokens[2]
    component = {"master": master, "status": "UNPLACED", "x": None, "y": None, "orient": "N"}
    groups = options(tokens, 3)
    if groups is None:
        raise DefError(f"{where}: unparsed component {name}")
    units = layout["units"]
    for group in groups:
        key = group[0] if group else ""
        if key in PLACEMENTS:
            if len(group) != 6 or group[1] != "(" or group[4] != ")":
                raise DefError(f"{where}: unparsed placement of {name}")
            component.update(status=key, x=int(group[2]) / units, y=int(group[3]) / units, orient=group[5])
        elif key not in COMPONENT_KEYS:
            raise DefError(f"{where}: component {name} has an unread option '+ {key}'")
    layout["components"][name] = component


def read_port(layout, tokens, where):
    name = tokens[1]
    groups = options(tokens, 2)
    if groups is None:
        raise DefError(f"{where}: unparsed pin {name}")
    direction = [group[1] for group in groups if group[:1] == ["DIRECTION"] and len(group) > 1]
    if not direction:
        raise DefError(f"{where}: pin {name} has no direction")
    layout["ports"][name] = direction[0]


def read_net(layout, tokens, where):
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        if index + 3 >= len(tokens) or tokens[index + 3] != ")":
            raise DefError(f"{where}: net {name} has an unparsed connection")
        pins.append((tokens[index + 1], tokens[index + 2]))
        index += 4
    net = {"pins": pins, "use": "SIGNAL", "wiring": "", "segments": 0}
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 >= len(tokens):
            raise DefError(f"{where}: net {name} has unparsed text at '{tokens[index]}'")
        key = tokens[index + 1]
        if key in WIRING_KEYS:
            net["wiring"], net["segments"] = wiring_digest(tokens[index:], name, where)
            break
        if key not in NET_KEYS or index + 2 >= len(tokens):
            raise DefError(f"{where}: net {name} has an unread option '+ {key}'")
        if key == "USE":
            net["use"] = tokens[index + 2]
        index += 3
    layout["nets"][name] = net


def wiring_digest(tokens, name, where):
    """Digest of a net's routed segments, in any order, without the ROUTED or FIXED status."""
    segments = []
    current = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            if index + 1 >= len(tokens) or tokens[index + 1] not in WIRING_KEYS:
                raise DefError(f"{where}: net {name} has an unread option inside its wiring")
            current = []
            segments.append(current)
            index += 2
            continue
        if token == "NEW":
            current = []
            segments.append(current)
        else:
            current.append(token)
        index += 1
    for segment in segments:
        if len(segment) < 2 or segment[1] not in SEGMENT_STARTS:
            raise DefError(f"{where}: net {name} has an unparsed wire '{' '.join(segment)[:80]}'")
    texts = sorted(" ".join(segment) for segment in segments)
    return hashlib.sha1("\n".join(texts).encode()).hexdigest(), len(texts)


def check_complete(layout, nets):
    path = layout["path"]
    if not layout["ended"]:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if layout["units"] is None:
        raise DefError(f"{path}: no UNITS")
    wanted = ["COMPONENTS", "PINS"] + (["NETS"] if nets else [])
    for section in wanted:
        read = len(layout[{"COMPONENTS": "components", "PINS": "ports", "NETS": "nets"}[section]])
        if layout["declared"].get(section) != read:
            raise DefError(f"{path}: {read} {section.lower()} read, {layout['declared'].get(section)} declared")


# Cells

def kit_parts(master):
    """Kit cell name split into its base and flavour suffix, or (master, '') for a macro."""
    match = KIT_NAME.match(master)
    return match.groups() if match else (master, "")


def master_of(layout, masters, name):
    component = layout["components"][name]
    master = masters.get(component["master"])
    if master is None:
        raise ViewError(f"{layout['path']}: {name} is a {component['master']}, which no LEF holds")
    return master


def is_spare(name):
    return name.startswith(SPARE_PREFIX)


def is_clock_buffer(name):
    match = SPARE_NAME.match(name)
    return bool(match) and match.group(2) == CLOCK_BUFFER[0]


def clock_net_name(group):
    return f"spare_g{group}_clock"


def is_logic(name, master):
    return not (master.is_block or master.is_physical or is_spare(name))


def centre(name, component, master):
    if component["x"] is None:
        raise ViewError(f"{plain(name)} is not placed")
    if component["orient"] in ("N", "S", "FN", "FS"):
        return component["x"] + master.width / 2, component["y"] + master.height / 2
    return component["x"] + master.height / 2, component["y"] + master.width / 2


def logic_flavour(layout, masters):
    """The flavour that most logic cells use, with its count and the count of logic cells."""
    counts = Counter()
    for name in layout["components"]:
        master = master_of(layout, masters, name)
        if is_logic(name, master):
            counts[kit_parts(master.name)[1]] += 1
    if not counts:
        raise ViewError(f"{layout['path']}: no logic cell")
    flavour, count = counts.most_common(1)[0]
    return flavour, count, sum(counts.values())


def spare_cells(layout):
    """Spare cells by name, (group, mnemonic, index) in group and mix order, and the spare names that do not parse."""
    spares = {}
    odd = []
    for name in layout["components"]:
        if not is_spare(name):
            continue
        match = SPARE_NAME.match(name)
        if match and match.group(2) in MNEMONIC_ORDER:
            spares[name] = (int(match.group(1)), match.group(2), int(match.group(3)))
        else:
            odd.append(name)
    order = sorted(spares, key=lambda name: (spares[name][0], MNEMONIC_ORDER[spares[name][1]], spares[name][2]))
    return {name: spares[name] for name in order}, odd


def group_places(layout, masters, spares):
    """Mean centre of each group's cells, without its clock buffer, which stands at the leaf."""
    centres = {}
    for name, (group, mnemonic, _) in spares.items():
        if mnemonic == CLOCK_BUFFER[0]:
            continue
        master = master_of(layout, masters, name)
        centres.setdefault(group, []).append(centre(name, layout["components"][name], master))
    return {group: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for group, points in centres.items()}


# Connectivity and clock trace

def pin_nets(layout):
    if "pin_nets" not in layout:
        layout["pin_nets"] = {pin: name for name, net in layout["nets"].items() for pin in net["pins"]}
    return layout["pin_nets"]


def pin_direction(layout, masters, instance, pin):
    if instance == "PIN":
        return "OUTPUT" if layout["ports"].get(pin) == "INPUT" else "INPUT"
    if instance not in layout["components"]:
        raise ViewError(f"{layout['path']}: a net connects {instance}, which is no component")
    master = master_of(layout, masters, instance)
    if pin not in master.pins:
        raise ViewError(f"{layout['path']}: {instance} has no pin {pin}")
    return master.pins[pin]["direction"]


def driver_of(layout, masters, net_name):
    drivers = [(instance, pin) for instance, pin in layout["nets"][net_name]["pins"]
               if pin_direction(layout, masters, instance, pin) == "OUTPUT"]
    if len(drivers) != 1:
        raise ViewError(f"net {plain(net_name)} has {len(drivers)} drivers")
    return drivers[0]


def is_gate(master):
    return master.name.startswith("ICG")


def register_clock_pins(layout, masters, net_name):
    """Clock pins of registers (flops and latches) on a net."""
    pins = []
    for instance, pin in layout["nets"][net_name]["pins"]:
        if instance == "PIN":
            continue
        master = master_of(layout, masters, instance)
        if not is_gate(master) and master.pins.get(pin, {}).get("use") == "CLOCK":
            pins.append((instance, pin))
    return pins


def trace_clock(layout, masters, net_name):
    """Nearest clock gate above a leaf net (or 'none') and the clock port that the trace reaches."""
    gate = "none"
    seen = set()
    while net_name not in seen:
        seen.add(net_name)
        instance, pin = driver_of(layout, masters, net_name)
        if instance == "PIN":
            return gate, pin
        master = master_of(layout, masters, instance)
        inputs = [name for name, info in master.signal_pins().items() if info["direction"] == "INPUT"]
        if is_gate(master):
            gate = plain(instance) if gate == "none" else gate
            source = (instance, "CLK")
        elif len(inputs) == 1 and len(master.signal_pins()) == 2:
            source = (instance, inputs[0])
        else:
            raise ViewError(f"clock net {plain(net_name)} is driven by {plain(instance)} ({master.name}), "
                            f"neither a buffer, an inverter nor a clock gate")
        net_name = pin_nets(layout).get(source)
        if net_name is None:
            raise ViewError(f"{plain(instance)} {source[1]} is open")
    raise ViewError(f"clock net {plain(net_name)} is in a loop")


def input_net(layout, masters, instance):
    """The net on the one signal input of a buffer."""
    inputs = [pin for pin, info in master_of(layout, masters, instance).signal_pins().items()
              if info["direction"] == "INPUT"]
    net = pin_nets(layout).get((instance, inputs[0])) if len(inputs) == 1 else None
    if net is None:
        raise ViewError(f"{plain(instance)} has no single connected input")
    return net


def flop_leaf(layout, masters, name):
    """Start leaf of a spare flop and its way, 'buffered' where a spare clock buffer drives its clock pin."""
    net = pin_nets(layout).get((name, "CLK"))
    if net is None:
        raise ViewError(f"spare flop {name} has an open clock pin")
    driver, _ = driver_of(layout, masters, net)
    if is_clock_buffer(driver):
        return input_net(layout, masters, driver), "buffered"
    return net, "direct"


# Spare list

def list_rows(layout, masters):
    spares, odd = spare_cells(layout)
    if odd:
        raise ViewError(f"{layout['path']}: spare cell {plain(odd[0])} does not follow spare_g<group>_<cell><n>")
    places = group_places(layout, masters, spares)
    rows = []
    for name, (group, mnemonic, _) in spares.items():
        leaf = gate = clock = way = "-"
        x, y = places[group]
        if mnemonic == "flop":
            leaf, way = flop_leaf(layout, masters, name)
            gate, clock = trace_clock(layout, masters, leaf)
            leaf = plain(leaf)
        elif mnemonic == CLOCK_BUFFER[0]:
            leaf = input_net(layout, masters, name)
            gate, clock = trace_clock(layout, masters, leaf)
            leaf = plain(leaf)
            x, y = centre(name, layout["components"][name], master_of(layout, masters, name))
        rows.append([str(group), f"{x:.3f}", f"{y:.3f}", name, layout["components"][name]["master"],
                     leaf, gate, clock, way])
    return rows


def read_list(path):
    """Rows of a spare list as dictionaries, after its header line."""
    with open(path) as list_file:
        lines = list_file.read().splitlines()
    if not lines or not lines[0].startswith(HEADER):
        raise ViewError(f"{path}: the first line does not say that spares/spare_list.py wrote it")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise ViewError(f"{path}: the second line is not the column names {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise ViewError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="spare DEF")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="technology, cell and macro LEFs")
    parser.add_argument("--out", required=True, help="spare list (TSV)")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        layout = read_def(args.def_file)
        rows = list_rows(layout, masters)
    except (ViewError, OSError) as error:
        print(f"spare list: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"spare list: CANNOT RUN: {type(error).__name__} {error}")
        return 2
    if not rows:
        print(f"spare list: CANNOT RUN: {args.def_file} has no spare cell")
        return 2

    with open(args.out, "w") as out:
        out.write(f"{HEADER}{args.def_file}\n")
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    groups = len({row[0] for row in rows})
    ways = Counter(row[8] for row in rows if row[8] != "-")
    buffers = sum(1 for row in rows if is_clock_buffer(row[3]))
    print(f"spare list: {len(rows)} cells in {groups} groups, {ways['direct']} flops direct and {ways['buffered']} "
          f"through {buffers} clock buffers, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
