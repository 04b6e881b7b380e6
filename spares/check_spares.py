#!/usr/bin/env python3
"""Own checks of a spare database, and the bad copies of it that each check must reject."""
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

import numpy

from spare_list import (CLOCK_BUFFER, MIX, ViewError, centre, clock_net_name, driver_of, is_clock_buffer, is_logic,
                        is_spare, kit_parts, logic_flavour, master_of, pin_direction, pin_nets, plain, read_def,
                        read_lefs, read_list, register_clock_pins, spare_cells, trace_clock)

REACH_UM = 25.0
TIE_INPUTS = 16
SHOWN = 20
FLOW = os.path.relpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
EXCLUDED_FILES = [os.path.join(FLOW, "setup.tcl"), os.path.join(FLOW, "corners.tcl")]
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
# The wiring check reads no LEF, so it knows the clock buffer's input by name
CLOCK_BUFFER_INPUT = "A"


class CannotRun(Exception):
    """An input that the check cannot use."""


def report(check, notes, misses):
    for note in notes:
        print(note)
    for miss in misses[:SHOWN]:
        print(f"MISS {miss}")
    if len(misses) > SHOWN:
        print(f"MISS and {len(misses) - SHOWN} more")
    print(f"spares {check}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


def tie_nets(group):
    return (f"spare_g{group}_low0", f"spare_g{group}_low1")


def buffer_pins(layout, masters, name):
    """Input and output pin of a buffer, from its LEF."""
    pins = master_of(layout, masters, name).signal_pins()
    inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT"]
    outputs = [pin for pin, info in pins.items() if info["direction"] == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise CannotRun(f"{plain(name)} is a {layout['components'][name]['master']}, which is no buffer")
    return inputs[0], outputs[0]


def odd_spares(layout):
    """Spare cells whose names the mix does not know, as misses."""
    return [f"{plain(name)} does not follow spare_g<group>_<cell><n>" for name in spare_cells(layout)[1]]


# Reach

def reach_arrays(layout, masters):
    logic = []
    spares = {base: [] for _, base, _ in MIX}
    for name, component in layout["components"].items():
        master = master_of(layout, masters, name)
        if master.is_block or master.is_physical or is_clock_buffer(name):
            continue
        if is_logic(name, master):
            logic.append((name, centre(name, component, master)))
        elif kit_parts(master.name)[0] in spares:
            spares[kit_parts(master.name)[0]].append((name, centre(name, component, master)))
    return logic, spares


def nearest(points, targets):
    """Manhattan distance from every point to its nearest target, and that target's index."""
    distances = numpy.empty(len(points))
    indices = numpy.empty(len(points), dtype=int)
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        table = numpy.abs(chunk[:, None, :] - targets[None, :, :]).sum(axis=2)
        indices[start:start + 4096] = table.argmin(axis=1)
        distances[start:start + 4096] = table.min(axis=1)
    return distances, indices


def check_reach(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, nets=False)
    logic, spares = reach_arrays(layout, masters)
    if not logic:
        raise CannotRun(f"{args.def_file} has no logic cell")
    points = numpy.array([place for _, place in logic])

    misses = []
    notes = [f"{len(logic)} logic cells, {sum(len(cells) for cells in spares.values())} spare cells"]
    reaches = {}
    worst = (-1.0, None, None, None)
    for base, cells in spares.items():
        if not cells:
            misses.append(f"no {base} spare in the DEF")
            continue
        distances, indices = nearest(points, numpy.array([place for _, place in cells]))
        reaches[base] = distances
        far = int(distances.argmax())
        notes.append(f"{base:8} worst {distances[far]:6.2f} um, from {plain(logic[far][0])}")
        if distances[far] > worst[0]:
            worst = (distances[far], far, base, cells[indices[far]][0])

    # Misses worst first
    farthest = numpy.max(list(reaches.values()), axis=0) if reaches else numpy.zeros(len(logic))
    beyond = farthest > REACH_UM
    for index in sorted(numpy.nonzero(beyond)[0], key=lambda index: -farthest[index]):
        x, y = logic[index][1]
        far = ", ".join(f"{base} {distances[index]:.2f} um" for base, distances in reaches.items()
                        if distances[index] > REACH_UM)
        misses.append(f"{plain(logic[index][0])} at ({x:.2f}, {y:.2f}) is beyond {REACH_UM:g} um of {far}")

    if worst[1] is not None:
        x, y = logic[worst[1]][1]
        notes.append(f"worst reach {worst[0]:.2f} um: {plain(logic[worst[1]][0])} at ({x:.2f}, {y:.2f}) "
                     f"to {worst[2]} {plain(worst[3])}")
    notes.append(f"{int(beyond.sum())} logic cells beyond {REACH_UM:g} um of a spare type")
    return notes, misses


# Mix

def excluded_patterns(paths):
    patterns = []
    for path in paths:
        found = False
        with open(path) as script:
            for line in script:
                match = re.match(r"\s*set_dont_use\s+(.*?)\s*$", line)
                if not match:
                    continue
                words = match.group(1)
                if words.startswith("{") and words.endswith("}"):
                    words = words[1:-1]
                if re.search(r"[\[\]${}]", words):
                    raise CannotRun(f"{path}: set_dont_use takes '{match.group(1)}', which is not a plain list")
                patterns += [(pattern, path) for pattern in words.split()]
                found = True
        if not found:
            raise CannotRun(f"{path} has no set_dont_use line")
    return patterns


def group_misses(group, names, layout, flavour):
    misses = []
    expected = {f"spare_g{group}_{mnemonic}{n}": base + flavour for mnemonic, base, count in MIX for n in range(count)}
    for name in sorted(set(expected) - set(names)):
        misses.append(f"group {group} lacks {name} ({expected[name]})")
    buffer = f"spare_g{group}_{CLOCK_BUFFER[0]}0"
    if buffer in names:
        expected[buffer] = CLOCK_BUFFER[1] + flavour
    for name in sorted(set(names) - set(expected)):
        misses.append(f"group {group} has {name}, which is beyond the mix")
    for name in sorted(set(names) & set(expected)):
        master = layout["components"][name]["master"]
        if master != expected[name]:
            misses.append(f"{name} is {master}, not {expected[name]}")
    return misses


def check_mix(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file, nets=False)
    patterns = excluded_patterns(args.excluded)
    flavour, count, total = logic_flavour(layout, masters)
    spares, _ = spare_cells(layout)
    groups = {}
    for name, (group, _, _) in spares.items():
        groups.setdefault(group, []).append(name)

    misses = odd_spares(layout)
    if not groups:
        misses.append(f"{args.def_file} has no spare group")
    for group in range(max(groups, default=-1) + 1):
        if group not in groups:
            misses.append(f"group {group} is missing from the numbering")
    for group, names in sorted(groups.items()):
        misses += group_misses(group, names, layout, flavour)
    for name in [name for name in layout["components"] if is_spare(name)]:
        master = layout["components"][name]["master"]
        for pattern, path in patterns:
            if fnmatch.fnmatchcase(master, pattern):
                misses.append(f"{plain(name)} is {master}, which matches the excluded pattern {pattern} of {path}")

    buffers = sum(1 for name in spares if is_clock_buffer(name))
    notes = [f"flavour {flavour}: {count} of {total} logic cells",
             f"{len(groups)} groups, {len(spares)} spare cells, {buffers} of them clock buffers",
             f"excluded patterns: {' '.join(pattern for pattern, _ in patterns)}"]
    return notes, misses


# Ties

def clock_buffer_misses(layout, masters, name, group):
    """A clock buffer's input on a start clock net, and its output on its group's clock net with the group's two
    flops alone."""
    misses = []
    connections = pin_nets(layout)
    flops = {(f"spare_g{group}_flop{n}", "CLK") for n in range(2)}
    for pin, info in master_of(layout, masters, name).signal_pins().items():
        net = connections.get((name, pin))
        if net is None:
            misses.append(f"{'output' if info['direction'] == 'OUTPUT' else 'input'} {name} {pin} is left open")
        elif info["direction"] != "OUTPUT":
            if is_spare(net) or layout["nets"][net]["use"] != "CLOCK":
                misses.append(f"input {name} {pin} is on net {plain(net)}, which is no start clock net")
            elif is_spare(driver_of(layout, masters, net)[0]):
                misses.append(f"input {name} {pin} is on net {plain(net)}, which a spare drives")
        elif net != clock_net_name(group):
            misses.append(f"output {name} {pin} drives net {plain(net)}, not {clock_net_name(group)}")
        else:
            loads = set(layout["nets"][net]["pins"]) - {(name, pin)}
            for instance, load_pin in sorted(loads - flops):
                misses.append(f"clock net {plain(net)} of {name} reaches {plain(instance)} {load_pin}, "
                              f"beyond the two flops of group {group}")
            for instance, load_pin in sorted(flops - loads):
                misses.append(f"clock net {plain(net)} of {name} lacks {instance} {load_pin}")
            if layout["nets"][net]["use"] != "CLOCK":
                misses.append(f"clock net {plain(net)} of {name} is USE {layout['nets'][net]['use']}, not CLOCK")
    return misses


def spare_pin_misses(layout, masters, name, group, mnemonic):
    if mnemonic == CLOCK_BUFFER[0]:
        return clock_buffer_misses(layout, masters, name, group)
    misses = []
    connections = pin_nets(layout)
    for pin, info in master_of(layout, masters, name).signal_pins().items():
        net = connections.get((name, pin))
        if info["direction"] == "OUTPUT":
            if mnemonic != "tielo" and net is not None:
                misses.append(f"output {name} {pin} is connected to net {plain(net)}")
        elif net is None:
            misses.append(f"input {name} {pin} is left open")
        elif not (mnemonic == "flop" and pin == "CLK") and net not in tie_nets(group):
            misses.append(f"input {name} {pin} is on net {plain(net)}, not on a tie net of group {group}")
    return misses


def tie_net_misses(layout, masters, spares, group):
    misses = []
    for net_name in tie_nets(group):
        net = layout["nets"].get(net_name)
        if net is None:
            misses.append(f"group {group} has no tie net {net_name}")
            continue
        try:
            instance, pin = driver_of(layout, masters, net_name)
        except ViewError as error:
            misses.append(str(error))
            continue
        if spares.get(instance, (None, None))[:2] != (group, "tielo"):
            misses.append(f"tie net {net_name} is driven by {plain(instance)} {pin}, not by a TIELOx1 of group {group}")
        for load, load_pin in net["pins"]:
            if (load, load_pin) != (instance, pin) and not load.startswith(f"spare_g{group}_"):
                misses.append(f"tie net {net_name} reaches {plain(load)} {load_pin}, outside group {group}")
    return misses


def tie_fanouts(layout, masters):
    """Input count on the output of every tie cell, spare or not."""
    connections = pin_nets(layout)
    fanouts = {}
    for name, component in layout["components"].items():
        base = kit_parts(component["master"])[0]
        if base.startswith(("TIELO", "TIEHI")):
            outputs = [pin for pin, info in master_of(layout, masters, name).signal_pins().items()
                       if info["direction"] == "OUTPUT"]
            nets = [connections[(name, pin)] for pin in outputs if (name, pin) in connections]
            fanouts[name] = sum(1 for net in nets for instance, pin in layout["nets"][net]["pins"]
                                if pin_direction(layout, masters, instance, pin) == "INPUT")
    return fanouts


def check_ties(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    spares, _ = spare_cells(layout)
    misses = odd_spares(layout)
    if not spares:
        misses.append(f"{args.def_file} has no spare cell")
    for name, (group, mnemonic, _) in spares.items():
        misses += spare_pin_misses(layout, masters, name, group, mnemonic)
    for group in sorted({group for group, _, _ in spares.values()}):
        misses += tie_net_misses(layout, masters, spares, group)

    fanouts = tie_fanouts(layout, masters)
    for name, inputs in sorted(fanouts.items()):
        if inputs > TIE_INPUTS:
            misses.append(f"tie cell {plain(name)} drives {inputs} inputs, over {TIE_INPUTS}")
    spare_fanouts = [inputs for name, inputs in fanouts.items() if is_spare(name)]
    buffers = sum(1 for name in spares if is_clock_buffer(name))
    notes = [f"{len(fanouts)} tie cells, {len(spare_fanouts)} of them spare",
             f"{buffers} clock buffers, each to drive its group's two flops alone",
             f"most inputs on a spare tie cell: {max(spare_fanouts, default=0)}, "
             f"on any tie cell: {max(fanouts.values(), default=0)}"]
    return notes, misses


# Leaves

def traced_leaf(layout, masters, name, group):
    """Start leaf and way of one spare flop from the DEF, with the misses found on the way."""
    net = pin_nets(layout).get((name, "CLK"))
    if net is None:
        return None, None, [f"spare flop {name} has an open clock pin"]
    if not is_spare(net):
        return net, "direct", []
    buffer = f"spare_g{group}_{CLOCK_BUFFER[0]}0"
    if net != clock_net_name(group):
        return None, None, [f"spare flop {name} is on net {plain(net)}, neither a start leaf nor "
                            f"{clock_net_name(group)}"]
    driver = driver_of(layout, masters, net)
    if driver[0] != buffer:
        return None, None, [f"spare flop {name} is on {plain(net)}, which {plain(driver[0])} drives, not {buffer}"]
    leaf = pin_nets(layout).get((buffer, buffer_pins(layout, masters, buffer)[0]))
    if leaf is None:
        return None, None, [f"clock buffer {buffer} has an open input"]
    return leaf, "buffered", []


def flop_misses(layout, masters, name, group, row):
    """Misses of one spare flop against its list row, and the start leaf and way that it is on."""
    try:
        net, way, misses = traced_leaf(layout, masters, name, group)
    except ViewError as error:
        return [f"spare flop {name}: {error}"], None, None
    if net is None:
        return misses, None, None
    return misses + leaf_row_misses(layout, masters, name, net, way, row), plain(net), way


def leaf_row_misses(layout, masters, name, net, way, row):
    """Misses of a flop or clock buffer on start leaf net, by the given way, against its list row."""
    misses = []
    leaf = plain(net)
    try:
        gate, clock = trace_clock(layout, masters, net)
    except ViewError as error:
        gate = clock = "?"
        misses.append(f"{name}: {error}")
    if not [pin for pin in register_clock_pins(layout, masters, net) if not is_spare(pin[0])]:
        misses.append(f"{name} is on {leaf}, which reaches no start register's clock pin")
    if row is None:
        misses.append(f"{name} is not in the spare list")
    elif (row["leaf"], row["gate"], row["clock"], row["way"]) != (leaf, gate, clock, way):
        misses.append(f"{name} is on leaf {leaf}, gate {gate}, clock {clock}, way {way}; the spare list says "
                      f"leaf {row['leaf']}, gate {row['gate']}, clock {row['clock']}, way {row['way']}")
    return misses


def buffer_misses(layout, masters, name, group, row):
    """Misses of a clock buffer against its list row and its group's clock net, and its start leaf."""
    source, drive = buffer_pins(layout, masters, name)
    leaf = pin_nets(layout).get((name, source))
    if leaf is None:
        return [f"clock buffer {name} has an open input"], None
    misses = leaf_row_misses(layout, masters, name, leaf, "-", row)
    if kit_parts(layout["components"][name]["master"])[0] != CLOCK_BUFFER[1]:
        misses.append(f"clock buffer {name} is a {layout['components'][name]['master']}, not a {CLOCK_BUFFER[1]}")
    net = pin_nets(layout).get((name, drive))
    flops = {(f"spare_g{group}_flop{n}", "CLK") for n in range(2)}
    if net is None:
        misses.append(f"clock buffer {name} drives nothing")
    elif net != clock_net_name(group) or set(layout["nets"][net]["pins"]) != flops | {(name, drive)}:
        misses.append(f"clock buffer {name} drives {plain(net)}, which carries "
                      f"{' '.join(f'{plain(i)} {p}' for i, p in sorted(layout['nets'][net]['pins']))}, "
                      f"not the two flops of group {group} alone")
    return misses, plain(leaf)


def list_misses(layout, spares, rows):
    misses = []
    listed = {row["cell"] for row in rows}
    for row in rows:
        if row["cell"] not in spares:
            misses.append(f"the spare list names {row['cell']}, which the DEF does not hold")
        elif row["type"] != layout["components"][row["cell"]]["master"]:
            misses.append(f"the spare list gives {row['cell']} as {row['type']}, the DEF as "
                          f"{layout['components'][row['cell']]['master']}")
        elif spares[row["cell"]][1] not in ("flop", CLOCK_BUFFER[0]) and \
                (row["leaf"], row["gate"], row["clock"], row["way"]) != ("-", "-", "-", "-"):
            misses.append(f"the spare list gives {row['cell']}, which is neither a flop nor a clock buffer, a leaf")
    for name in spares:
        if name not in listed:
            misses.append(f"{name} is not in the spare list")
    return misses


def buffer_distance(layout, masters, name, leaf):
    """Distance from a clock buffer to the nearest start register on its leaf."""
    here = centre(name, layout["components"][name], master_of(layout, masters, name))
    places = [centre(instance, layout["components"][instance], master_of(layout, masters, instance))
              for instance, _ in register_clock_pins(layout, masters, leaf) if not is_spare(instance)]
    return min((abs(x - here[0]) + abs(y - here[1]) for x, y in places), default=float("nan"))


def check_leaves(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    rows = {row["cell"]: row for row in read_list(args.list)}
    spares, _ = spare_cells(layout)
    misses = list_misses(layout, spares, list(rows.values()))
    group_leaves = {}
    buffer_leaves = {}
    ways = {}
    distances = []
    for name, (group, mnemonic, _) in spares.items():
        if mnemonic == "flop":
            found, leaf, way = flop_misses(layout, masters, name, group, rows.get(name))
            if leaf is not None:
                group_leaves.setdefault(group, set()).add(leaf)
                ways.setdefault(group, set()).add(way)
        elif mnemonic == CLOCK_BUFFER[0]:
            found, leaf = buffer_misses(layout, masters, name, group, rows.get(name))
            if leaf is not None:
                buffer_leaves[group] = leaf
                net = pin_nets(layout)[(name, buffer_pins(layout, masters, name)[0])]
                distances.append((buffer_distance(layout, masters, name, net), name))
        else:
            continue
        misses += found
    if not group_leaves:
        misses.append(f"{args.def_file} has no spare flop")

    # Every group on one start leaf, with its clock buffer there where it has one
    leaf_groups = {}
    for group, leaves in sorted(group_leaves.items()):
        if len(leaves) > 1:
            misses.append(f"group {group} has its flops on {len(leaves)} leaves: {' '.join(sorted(leaves))}")
        for leaf in leaves | ({buffer_leaves[group]} if group in buffer_leaves else set()):
            leaf_groups.setdefault(leaf, set()).add(group)
    for group, leaf in sorted(buffer_leaves.items()):
        if group_leaves.get(group, set()) != {leaf}:
            misses.append(f"clock buffer of group {group} is on {leaf}, its flops on "
                          f"{' '.join(sorted(group_leaves.get(group, []))) or 'none'}")
        if ways.get(group) != {"buffered"}:
            misses.append(f"group {group} has a clock buffer, but its flops join "
                          f"{' '.join(sorted(ways.get(group, []))) or 'no leaf'}")
    for leaf, groups in sorted(leaf_groups.items()):
        if len(groups) > 1:
            misses.append(f"leaf {leaf} carries groups {' '.join(str(group) for group in sorted(groups))}")

    flops = [row for row in rows.values() if row["way"] in ("direct", "buffered")]
    gated = sum(1 for row in flops if row["gate"] != "none")
    clocks = Counter(row["clock"] for row in flops)
    listed_ways = Counter(row["way"] for row in flops)
    notes = [f"{len(flops)} listed flops on {len({row['leaf'] for row in flops})} leaves, {gated} behind a clock gate",
             f"{listed_ways['direct']} flops direct, {listed_ways['buffered']} through "
             f"{len(buffer_leaves)} clock buffers",
             "flops by clock: " + ", ".join(f"{clock} {count}" for clock, count in sorted(clocks.items()))]
    if distances:
        farthest = max(distances)
        notes.append(f"farthest clock buffer from its leaf's nearest register: {plain(farthest[1])}, "
                     f"{farthest[0]:.2f} um")
    return notes, misses


# Wiring

def leaf_misses(name, start_net, spare_net, joined):
    """A listed leaf may gain the pins that the list puts on it: the clock pins of the flops that join it
    directly and the input of a clock buffer."""
    start_pins = set(start_net["pins"])
    spare_pins = set(spare_net["pins"])
    misses = [f"leaf {plain(name)} lost {plain(instance)} {pin}" for instance, pin in sorted(start_pins - spare_pins)]
    for instance, pin in sorted(spare_pins - start_pins):
        if (plain(instance), pin) not in joined:
            misses.append(f"leaf {plain(name)} gained {plain(instance)} {pin}, which the spare list does not put there")
    for instance, pin in sorted(joined - {(plain(instance), pin) for instance, pin in spare_pins}):
        misses.append(f"leaf {plain(name)} lacks {instance} {pin}, which the spare list puts there")
    return misses


def joined_pins(rows):
    """Pins that the spare list puts on each leaf."""
    joined = {}
    for row in rows:
        if row["way"] == "direct":
            joined.setdefault(row["leaf"], set()).add((row["cell"], "CLK"))
        elif is_clock_buffer(row["cell"]):
            joined.setdefault(row["leaf"], set()).add((row["cell"], CLOCK_BUFFER_INPUT))
        elif row["leaf"] != "-":
            joined.setdefault(row["leaf"], set())
    return joined


def check_wiring(args):
    start = read_def(args.start)
    spare = read_def(args.def_file)
    joined = joined_pins(read_list(args.list))
    leaves = set(joined)
    misses = []
    compared = 0
    for name, net in start["nets"].items():
        other = spare["nets"].get(name)
        if other is None:
            misses.append(f"start net {plain(name)} is missing from the spare DEF")
        elif plain(name) in leaves:
            misses += leaf_misses(name, net, other, joined[plain(name)])
        elif set(net["pins"]) != set(other["pins"]):
            misses.append(f"start net {plain(name)} has other connections in the spare DEF")
        elif net["wiring"] != other["wiring"]:
            misses.append(f"start net {plain(name)} has other routed wiring in the spare DEF "
                          f"({net['segments']} segments before, {other['segments']} after)")
        else:
            compared += 1
    start_names = {plain(name) for name in start["nets"]}
    for leaf in sorted(leaves - start_names):
        misses.append(f"listed leaf {leaf} is no net of the start DEF")

    added = [name for name in spare["nets"] if name not in start["nets"]]
    kinds = Counter("tie" if re.fullmatch(r"spare_g\d+_low\d+", name) else
                    "clock" if re.fullmatch(r"spare_g\d+_clock", name) else "other" for name in added)
    notes = [f"{len(start['nets'])} start nets, {compared} with equal connections and wiring, "
             f"{len(leaves & start_names)} listed leaves routed again",
             f"{len(added)} nets added: {kinds['tie']} tie nets, {kinds['clock']} clock nets, {kinds['other']} others"]
    return notes, misses


# Bad copies

def read_lines(path):
    with open(path) as def_file:
        return def_file.readlines()


def section_range(lines, section):
    first = next((index for index, line in enumerate(lines) if line.startswith(section + " ")), None)
    last = next((index for index in range(first or 0, len(lines)) if lines[index].strip() == f"END {section}"), None)
    if first is None or last is None:
        raise CannotRun(f"no {section} section")
    return first, last


def statements(lines, section):
    """(name, first line, last line) of every statement of a section."""
    first, last = section_range(lines, section)
    spans = []
    start = None
    for index in range(first + 1, last):
        if start is None:
            start = index
        if lines[index].rstrip().endswith(";"):
            spans.append((lines[start].split()[1], start, index))
            start = None
    return spans


def write_lines(path, lines, note):
    with open(path, "w") as out:
        out.writelines(lines)
    print(f"bad copy {path}: {note}")


def remove_components(lines, doomed):
    first, _ = section_range(lines, "COMPONENTS")
    spans = [span for span in statements(lines, "COMPONENTS") if doomed(span[0])]
    if not spans:
        raise CannotRun("no component to remove")
    for _, start, end in reversed(spans):
        del lines[start:end + 1]
    count = int(lines[first].split()[1])
    lines[first] = f"COMPONENTS {count - len(spans)} ;\n"
    return [name for name, _, _ in spans]


def spare_groups(lines):
    groups = {}
    for name, start, _ in statements(lines, "COMPONENTS"):
        match = re.match(r"spare_g(\d+)_", name)
        if match and not is_clock_buffer(name):
            words = lines[start].split()
            place = words.index("(") if "(" in words else None
            point = (int(words[place + 1]), int(words[place + 2])) if place else (0, 0)
            groups.setdefault(int(match.group(1)), []).append(point)
    if not groups:
        raise CannotRun("no spare group")
    return groups


def read_units(lines):
    units = [int(line.split()[3]) for line in lines[:100] if line.startswith("UNITS DISTANCE MICRONS")]
    if not units:
        raise CannotRun("no UNITS line")
    return units[0]


def middle_group(groups):
    """The group nearest the middle of all groups, where neighbours stand on every side."""
    places = {group: numpy.mean(points, axis=0) for group, points in groups.items()}
    middle = numpy.mean(list(places.values()), axis=0)
    return min(places, key=lambda group: numpy.abs(places[group] - middle).sum())


def bad_reach(args):
    lines = read_lines(args.def_file)
    groups = spare_groups(lines)
    group = middle_group(groups) if args.group is None else args.group
    if group not in groups:
        raise CannotRun(f"no group {group}")
    x, y = numpy.mean(groups[group], axis=0) / read_units(lines)
    removed = remove_components(lines, lambda name: name.startswith(f"spare_g{group}_"))
    write_lines(args.out, lines, f"group {group} near ({x:.1f}, {y:.1f}) removed ({len(removed)} components)")


def bad_mix(args):
    lines = read_lines(args.def_file)
    name = f"spare_g{args.group}_{args.cell}"
    remove_components(lines, lambda component: component == name)
    write_lines(args.out, lines, f"{name} removed")


def bad_excluded(args):
    lines = read_lines(args.def_file)
    name = f"spare_g{args.group}_inv0"
    span = [span for span in statements(lines, "COMPONENTS") if span[0] == name]
    if not span:
        raise CannotRun(f"no component {name}")
    words = lines[span[0][1]].split()
    if not words[2].startswith("INVx2_"):
        raise CannotRun(f"{name} is a {words[2]}, not an INVx2")
    replacement = words[2].replace("INVx2_", "INVxp67_", 1)
    lines[span[0][1]] = lines[span[0][1]].replace(f" {words[2]} ", f" {replacement} ", 1)
    write_lines(args.out, lines, f"{name} made {replacement}")


def net_span(lines, name):
    spans = [span for span in statements(lines, "NETS") if span[0] == name]
    if not spans:
        raise CannotRun(f"no net {name}")
    return spans[0][1], spans[0][2]


def header_connections(lines, start, end):
    """Connections of a net statement, which stand ahead of its first option."""
    text = "".join(lines[start:end + 1]).split(" + ")[0]
    return CONNECTION.findall(text)


def move_connection(lines, connection, source, target):
    """Moves '( instance pin )' from the net statement of source to that of target."""
    text = f"( {connection[0]} {connection[1]} )"
    start, end = net_span(lines, source)
    for index in range(start, end + 1):
        if text in lines[index]:
            lines[index] = lines[index].replace(" " + text, "", 1)
            break
    else:
        raise CannotRun(f"net {source} has no connection {text}")
    add_connection(lines, connection, target)


def add_connection(lines, connection, target):
    start, _ = net_span(lines, target)
    head = f"- {target} "
    lines[start] = lines[start].replace(head, f"{head}( {connection[0]} {connection[1]} ) ", 1)


def bad_ties(args):
    lines = read_lines(args.def_file)
    low0, low1 = tie_nets(args.group)
    if args.kind == "output":
        add_connection(lines, (f"spare_g{args.group}_inv0", "Y"), low0)
        write_lines(args.out, lines, f"spare_g{args.group}_inv0 Y joined to {low0}")
        return
    inputs = len(header_connections(lines, *net_span(lines, low0))) - 1
    movable = [pin for pin in header_connections(lines, *net_span(lines, low1)) if not pin[0].startswith(
        f"spare_g{args.group}_tielo")]
    needed = TIE_INPUTS + 1 - inputs
    if needed < 1 or needed > len(movable):
        raise CannotRun(f"{low0} has {inputs} inputs and {low1} {len(movable)}, so {low0} cannot be given 17")
    for connection in movable[:needed]:
        move_connection(lines, connection, low1, low0)
    write_lines(args.out, lines, f"{needed} inputs moved from {low1} to {low0}, which then has {TIE_INPUTS + 1}")


def other_leaf(layout, masters, taken):
    for name in sorted(layout["nets"]):
        if plain(name) in taken or is_spare(name):
            continue
        if [pin for pin in register_clock_pins(layout, masters, name) if not is_spare(pin[0])]:
            return name
    raise CannotRun("no clock leaf without spare flops")


def start_leaves(layout, masters):
    """Start leaf of every spare flop and clock buffer, through the buffer for a buffered group."""
    leaves = {}
    for name, (group, mnemonic, _) in spare_cells(layout)[0].items():
        if mnemonic == CLOCK_BUFFER[0]:
            net = pin_nets(layout).get((name, buffer_pins(layout, masters, name)[0]))
        elif mnemonic == "flop":
            net, _, _ = traced_leaf(layout, masters, name, group)
        else:
            continue
        if net is not None:
            leaves[name] = net
    return leaves


def bad_leaves(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    flop = f"spare_g{args.group}_flop1"
    leaf = pin_nets(layout).get((flop, "CLK"))
    if leaf is None:
        raise CannotRun(f"{flop} has no clock net")
    taken = start_leaves(layout, masters)
    if args.kind == "shared":
        others = sorted(net for name, net in taken.items() if not name.startswith(f"spare_g{args.group}_"))
        if not others:
            raise CannotRun("no leaf of another group")
        target = others[0]
    else:
        target = other_leaf(layout, masters, {plain(net) for net in taken.values()})
    lines = read_lines(args.def_file)
    move_connection(lines, (flop, "CLK"), leaf, target)
    write_lines(args.out, lines, f"{flop} CLK moved from {plain(leaf)} to {plain(target)}")


def bad_clock(args):
    """A buffered group's clock net given one more load (a start register from the buffer's leaf, or a flop of
    another group), or its clock buffer made a BUFx2."""
    if args.kind == "type":
        bad_clock_type(args)
        return
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    buffers = sorted((group for name, (group, mnemonic, _) in spare_cells(layout)[0].items()
                      if mnemonic == CLOCK_BUFFER[0]))
    group = buffers[0] if args.group is None and buffers else args.group
    buffer = f"spare_g{group}_{CLOCK_BUFFER[0]}0"
    if group not in buffers or clock_net_name(group) not in layout["nets"]:
        raise CannotRun(f"group {group} has no clock buffer and clock net")
    target = clock_net_name(group)
    if args.kind == "start":
        leaf = pin_nets(layout).get((buffer, buffer_pins(layout, masters, buffer)[0]))
        registers = sorted(pin for pin in register_clock_pins(layout, masters, leaf) if not is_spare(pin[0]))
        if not registers:
            raise CannotRun(f"the leaf of {buffer} has no start register")
        connection, source = registers[0], leaf
    else:
        others = sorted((name, net) for name, net in pin_nets(layout).items()
                        if name[1] == "CLK" and re.fullmatch(r"spare_g\d+_flop\d+", name[0])
                        and not name[0].startswith(f"spare_g{group}_"))
        if not others:
            raise CannotRun("no flop of another group")
        connection, source = others[0]
    lines = read_lines(args.def_file)
    move_connection(lines, connection, source, target)
    write_lines(args.out, lines, f"{plain(connection[0])} {connection[1]} moved from {plain(source)} to {target}, "
                f"which {buffer} drives")


def bad_clock_type(args):
    lines = read_lines(args.def_file)
    groups = sorted(int(name.split("_")[1][1:]) for name, _, _ in statements(lines, "COMPONENTS")
                    if is_clock_buffer(name))
    group = groups[0] if args.group is None and groups else args.group
    name = f"spare_g{group}_{CLOCK_BUFFER[0]}0"
    span = [span for span in statements(lines, "COMPONENTS") if span[0] == name]
    if not span:
        raise CannotRun(f"no component {name}")
    words = lines[span[0][1]].split()
    if not words[2].startswith(CLOCK_BUFFER[1] + "_"):
        raise CannotRun(f"{name} is a {words[2]}, not a {CLOCK_BUFFER[1]}")
    replacement = words[2].replace(CLOCK_BUFFER[1] + "_", "BUFx2_", 1)
    lines[span[0][1]] = lines[span[0][1]].replace(f" {words[2]} ", f" {replacement} ", 1)
    write_lines(args.out, lines, f"{name} made {replacement}")


def track_step(lines, layer, axis):
    """Pitch of a layer's tracks on one axis, where a single pattern sets them."""
    first, _ = section_range(lines, "COMPONENTS")
    steps = [int(line.split()[6]) for line in lines[:first]
             if line.startswith(f"TRACKS {axis} ") and line.split()[-2] == layer]
    return steps[0] if len(steps) == 1 else None


def movable_segment(lines, start, end):
    """A straight two-point wire of a net, its parts and the track pitch across it."""
    for index in range(start, end + 1):
        match = re.match(r"(\s*)NEW (M\d+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)\s*$", lines[index])
        if not match or [match.group(5), match.group(6)].count("*") != 1:
            continue
        vertical = match.group(5) == "*"
        step = track_step(lines, match.group(2), "X" if vertical else "Y")
        if step:
            return index, match.groups(), vertical, step
    return None


def shifted(parts, vertical, step):
    indent, layer, x, y, x_end, y_end = parts
    if vertical:
        x = str(int(x) + step)
    else:
        y = str(int(y) + step)
    return f"{indent}NEW {layer} ( {x} {y} ) ( {x_end} {y_end} )\n"


def bad_wiring(args):
    lines = read_lines(args.def_file)
    for name, start, end in statements(lines, "NETS"):
        if args.net not in (None, name):
            continue
        text = "".join(lines[start:end + 1])
        if args.net is None and (" spare_" in text or "+ USE CLOCK" in text):
            continue
        found = movable_segment(lines, start, end)
        if found:
            index, parts, vertical, step = found
            old = lines[index].strip()
            lines[index] = shifted(parts, vertical, step)
            write_lines(args.out, lines, f"net {plain(name)}: '{old}' moved one track ({step} DEF units "
                        f"in {'x' if vertical else 'y'}) to '{lines[index].strip()}'")
            return
    raise CannotRun(f"no net {args.net or 'outside the spares and clocks'} with a two-point wire on a layer of one "
                    f"track pitch")


# Command line

CHECKS = {"reach": check_reach, "mix": check_mix, "ties": check_ties, "leaves": check_leaves, "wiring": check_wiring}
BAD_CASES = {"bad-reach": bad_reach, "bad-mix": bad_mix, "bad-excluded": bad_excluded, "bad-ties": bad_ties,
             "bad-leaves": bad_leaves, "bad-clock": bad_clock, "bad-wiring": bad_wiring}


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    def command(name, text, lef=True, spare_list=False):
        sub = commands.add_parser(name, help=text)
        sub.add_argument("--def", dest="def_file", required=True, help="spare DEF")
        if lef:
            sub.add_argument("--lef", action="extend", nargs="+", required=True, help="technology, cell and macro LEFs")
        if spare_list:
            sub.add_argument("--list", required=True, help="spare list written by spares/spare_list.py")
        return sub

    command("reach", f"every logic cell within {REACH_UM:g} um of every spare type")
    command("mix", "every group's mix and flavour, and no excluded cell").add_argument(
        "--excluded", nargs="+", default=EXCLUDED_FILES, help="flow scripts that hold set_dont_use")
    command("ties", f"spare inputs on their group's ties, at most {TIE_INPUTS} a tie cell, outputs open but for the "
            f"clock buffers'")
    command("leaves", "spare flops and clock buffers on the leaves, gates and ways of the spare list", spare_list=True)
    command("wiring", "start nets' connections and wiring unchanged but for the leaves", lef=False,
            spare_list=True).add_argument("--start", required=True, help="start DEF")

    for name, text in [("bad-reach", "remove one group"), ("bad-mix", "remove one cell of a group"),
                       ("bad-excluded", "make one spare an excluded cell"),
                       ("bad-ties", "give a tie cell 17 inputs, or connect a spare output"),
                       ("bad-leaves", "move one spare flop to another leaf"),
                       ("bad-clock", "give a clock buffer one more load, or make it a BUFx2"),
                       ("bad-wiring", "move one start wire by a track")]:
        sub = command(name, text, lef=name in ("bad-leaves", "bad-clock"))
        sub.add_argument("--out", required=True, help="bad copy of the DEF")
        sub.add_argument("--group", type=int, default=None if name in ("bad-reach", "bad-clock") else 0)
        if name == "bad-mix":
            sub.add_argument("--cell", default="nand1", help="cell of the group to remove")
        if name == "bad-ties":
            sub.add_argument("--kind", choices=["fanout", "output"], default="fanout")
        if name == "bad-leaves":
            sub.add_argument("--kind", choices=["free", "shared"], default="free",
                             help="a leaf without spares, or the leaf of another group")
        if name == "bad-clock":
            sub.add_argument("--kind", choices=["start", "other", "type"], default="start",
                             help="a start register of the buffer's leaf, a flop of another group, or a BUFx2")
        if name == "bad-wiring":
            sub.add_argument("--net", help="net to move, by its DEF name")
    return parser.parse_args()


def main():
    args = parse_arguments()
    check = args.command
    try:
        if check in BAD_CASES:
            BAD_CASES[check](args)
            return 0
        notes, misses = CHECKS[check](args)
    except (CannotRun, ViewError, OSError) as error:
        print(f"spares {check}: CANNOT RUN: {error}")
        return 2
    except Exception as error:
        print(f"spares {check}: CANNOT RUN: {type(error).__name__} {error}")
        return 2
    return report(check, notes, misses)


if __name__ == "__main__":
    sys.exit(main())
