#!/usr/bin/env python3
"""Changes of the frame-counter ECO: the cells of the patched netlist that the frozen layout lacks, and how they join it.

The patched RTL keeps its new logic in modules of its own, which synthesis keeps with their
borders. Their cells are the new cells. Each net that enters them is found in the frozen netlist
by its function, from random values on every register, macro output and port, and each register
that they feed is a register of the frozen netlist whose data input they take over. New flops get
an ungated clock leaf of their own clock, a scan enable and a place at the end of the nearest
scan chains. The result is a Tcl file of lists for the layout's ECO script, and a summary.
"""
import argparse
import gzip
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from design_views import Netlist, ViewError, drivers_of, read_def, read_lefs  # noqa: E402

VECTOR_BITS = 4096
ALL_ONES = (1 << VECTOR_BITS) - 1
CHAINS = 16
LITE_CHAIN = 15
TAP_BUFFER = "BUFx2_ASAP7_75t_R"
TAP_INVERTER = "INVx1_ASAP7_75t_R"
SCAN_FLOP = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}
CLOCK_CLUSTER = 16
CLOCK_RADIUS = 40.0


class EcoError(Exception):
    pass


# Liberty functions of the cells' outputs

def read_functions(paths):
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            if re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M) or "clock_gating_integrated_cell" in body:
                sequential.add(name)
                continue
            outputs = {}
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                block = body[pin.end():pin.end() + 4000]
                block = block[:block.find("timing")] if "timing" in block else block
                if re.search(r"direction\s*:\s*\"?output", block):
                    function = re.search(r"function\s*:\s*\"([^\"]*)\"", block)
                    if function:
                        outputs[pin.group(1)] = compile_function(function.group(1))
            if outputs:
                functions[name] = outputs
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    # A space between two operands is an AND in Liberty
    expression = re.sub(r"([\w)])\s+(?=[\w(~])", r"\1 & ", expression.strip())
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    if expression in ("0", "1"):
        value = 0 if expression == "0" else ALL_ONES
        return [], lambda: value
    code = compile(expression, "<liberty>", "eval")
    return names, lambda *values: eval(code, {}, dict(zip(names, values))) & ALL_ONES


# Random simulation of a netlist's combinational logic

def register_key(name):
    return name.split("$")[0]


def simulate(module, masters, functions, sequential, seed):
    """Value of every net over VECTOR_BITS random cases. Register outputs, macro outputs and ports take
    random values from their names, so the same register gets the same values in both netlists."""
    drivers = drivers_of(module, masters)
    instances = module["instances"]

    def random_value(key):
        return random.Random(f"{seed}:{key}").getrandbits(VECTOR_BITS)

    values = {}
    for net, driver in drivers.items():
        if driver[0] == "port":
            values[net] = random_value("port:" + driver[1])
        elif driver[0] == "cell":
            master = instances[driver[1]]["master"]
            if master in sequential:
                stored = random_value("register:" + register_key(driver[1]))
                values[net] = (ALL_ONES ^ stored) if driver[2] == "QN" else stored
            elif master not in functions:
                values[net] = random_value(f"macro:{driver[1]}:{driver[2]}")

    # Cells in the order of their inputs
    readers = {}
    waiting = {}
    for name, instance in instances.items():
        outputs = functions.get(instance["master"])
        if outputs is None:
            continue
        needed = set()
        for inputs, _ in outputs.values():
            for input_pin in inputs:
                net = instance["pins"].get(input_pin)
                if net is not None and not net.startswith("1'b") and net not in values:
                    needed.add(net)
        waiting[name] = len(needed)
        for net in needed:
            readers.setdefault(net, []).append(name)
    ready = [name for name, count in waiting.items() if count == 0]
    evaluated = 0
    while ready:
        name = ready.pop()
        instance = instances[name]
        evaluated += 1
        for pin, (inputs, function) in functions[instance["master"]].items():
            net = instance["pins"].get(pin)
            if net is None:
                continue
            arguments = []
            for input_pin in inputs:
                source = instance["pins"].get(input_pin)
                if source is None or source == "1'b0":
                    arguments.append(0)
                elif source == "1'b1":
                    arguments.append(ALL_ONES)
                else:
                    arguments.append(values[source])
            values[net] = function(*arguments)
            for reader in readers.get(net, []):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    if evaluated != len(waiting):
        stuck = next(name for name, count in waiting.items() if count > 0)
        raise EcoError(f"{len(waiting) - evaluated} cells could not be evaluated, a loop or an undriven input (e.g. {stuck})")
    return values, drivers


def loads_of(module):
    loads = {}
    for name, instance in module["instances"].items():
        for pin, net in instance["pins"].items():
            loads.setdefault(net, []).append((name, pin))
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="netlist of the frozen layout")
    parser.add_argument("--frozen-def", required=True, help="DEF of the frozen layout")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--chains", required=True, help="scan chains of the frozen layout")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="lists for the layout's ECO script")
    parser.add_argument("--chains-out", required=True, help="scan chains after the ECO")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--seed", default="frames")
    args = parser.parse_args()
    try:
        return run(args)
    except (EcoError, ViewError, OSError) as error:
        print(f"frame changes: {error}")
        return 2


def run(args):
    masters = read_lefs(args.lef)
    functions, sequential = read_functions(args.liberty)
    frozen = Netlist(args.frozen).top()
    patched = Netlist(args.patched).top()
    layout = read_def(args.frozen_def)["components"]
    frozen_cells = frozen["instances"]
    patched_cells = patched["instances"]

    # New cells: those of modules that only the patched netlist has
    def scopes(name):
        parts = name.split(".")[:-1]
        return [".".join(parts[:level]) for level in range(1, len(parts) + 1)]
    frozen_scopes = {scope for name in frozen_cells for scope in scopes(name)}
    new_scopes = set()
    for name in patched_cells:
        for scope in scopes(name):
            if scope not in frozen_scopes:
                new_scopes.add(scope)
                break
    new_scopes = sorted(new_scopes)
    if not new_scopes:
        raise EcoError("the patched netlist has no module that the frozen one lacks")
    new_cells = {name: cell for name, cell in patched_cells.items()
                 if any(name.startswith(scope + ".") for scope in new_scopes)}

    # Registers outside the new modules must be the frozen ones
    def registers(cells):
        return {register_key(name): name for name, cell in cells.items() if cell["master"] in sequential
                and not cell["master"].startswith("ICG")}
    frozen_registers = registers(frozen_cells)
    patched_registers = registers({name: cell for name, cell in patched_cells.items() if name not in new_cells})
    extra = sorted(set(patched_registers) - set(frozen_registers))
    missing = sorted(set(frozen_registers) - set(patched_registers))
    if extra or missing:
        raise EcoError(f"registers outside the new modules differ: {len(extra)} new (e.g. {extra[:3]}), "
                       f"{len(missing)} gone (e.g. {missing[:3]})")

    patched_drivers = drivers_of(patched, masters)
    patched_loads = loads_of(patched)
    frozen_loads = loads_of(frozen)

    def is_output_pin(cell, pin):
        return masters[cell["master"]].pins[pin.split("[")[0]]["direction"] == "OUTPUT"

    # Borders of the new modules
    inputs = {}
    outputs = {}
    for name, cell in new_cells.items():
        for pin, net in cell["pins"].items():
            if net is None or net.startswith("1'b"):
                continue
            driver = patched_drivers.get(net)
            if is_output_pin(cell, pin):
                outside = [load for load in patched_loads.get(net, []) if load[0] not in new_cells]
                if outside or net in patched["ports"]:
                    outputs[net] = outside
            elif driver is None or driver[0] != "cell" or driver[1] not in new_cells:
                inputs.setdefault(net, []).append((name, pin))

    # Clock inputs of the new flops
    new_flops = {name: cell for name, cell in new_cells.items() if cell["master"] in sequential}
    clock_of = {}
    for name, cell in new_flops.items():
        source = patched_drivers.get(cell["pins"].get("CLK"))
        if source is None or source[0] != "port" or source[1] not in ("core_clk", "lite_clk"):
            raise EcoError(f"new flop {name} is not clocked from core_clk or lite_clk ports: {source}")
        clock_of[name] = source[1]
        if cell["master"].split("_ASAP7")[0] not in SCAN_FLOP:
            raise EcoError(f"new flop {name} is a {cell['master']}, which has no scan twin here")
    data_inputs = {net: users for net, users in inputs.items()
                   if not all(new_cells[user][ "master"] in sequential and pin == "CLK" for user, pin in users)}

    # Outputs feed the data inputs of frozen registers, through buffers at most
    taken_over = {}
    for net, outside in outputs.items():
        queue = list(outside)
        if net in patched["ports"]:
            raise EcoError(f"new module output {net} drives a port")
        while queue:
            load, pin = queue.pop()
            master = patched_cells[load]["master"]
            if master in sequential and pin == "D" and register_key(load) in frozen_registers:
                taken_over[frozen_registers[register_key(load)]] = net
            elif re.match(r"(BUF|HB)", master) and pin == "A":
                queue.extend(patched_loads.get(patched_cells[load]["pins"]["Y"], []))
            else:
                raise EcoError(f"new module output {net} reaches {load}/{pin} ({master}), which is no register input")

    # Functions of the border nets in both netlists
    frozen_values, frozen_drivers = simulate(frozen, masters, functions, sequential, args.seed)
    patched_values, _ = simulate(patched, masters, functions, sequential, args.seed)
    by_value = {}
    for net, value in frozen_values.items():
        if net in frozen["ports"]:
            continue
        by_value.setdefault(value, []).append(net)

    # Places of the frozen cells
    def place(name):
        component = layout.get(name)
        if component is None or component["x"] is None:
            raise EcoError(f"no placed component {name} in {args.frozen_def}")
        master = masters[component["master"]]
        return (component["x"] + master.width / 2, component["y"] + master.height / 2)

    def driver_place(net):
        driver = frozen_drivers.get(net)
        if driver and driver[0] == "cell":
            return place(driver[1])
        return None

    matches = {}
    for net, users in data_inputs.items():
        value = patched_values[net]
        if value in (0, ALL_ONES):
            raise EcoError(f"border net {net} is constant over every random case")
        same = [(candidate, False) for candidate in by_value.get(value, [])]
        inverse = [(candidate, True) for candidate in by_value.get(ALL_ONES ^ value, [])]
        candidates = same or inverse
        if not candidates:
            raise EcoError(f"border net {net} (read by {users[0][0]}) has no equal in the frozen netlist")
        matches[net] = candidates

    # Registers whose data input moves to a new cell: their old input net is a border net
    rewired_inputs = {frozen_cells[register]["pins"]["D"] for register in taken_over}

    # First places: each new cell at the mean of its fixed connections and its new neighbours
    fixed = {}
    for net, candidates in matches.items():
        if len(candidates) == 1 or any(candidate in rewired_inputs for candidate, _ in candidates):
            chosen = next((c for c in candidates if c[0] in rewired_inputs), candidates[0])
            point = driver_place(chosen[0])
            if point:
                fixed[net] = [point]
    for register, net in taken_over.items():
        fixed.setdefault(net, []).append(place(register))

    nets_of = {name: [net for pin, net in cell["pins"].items() if net is not None and not net.startswith("1'b")
                      and not (name in new_flops and pin == "CLK")]
               for name, cell in new_cells.items()}
    members = {}
    for name, nets in nets_of.items():
        for net in nets:
            members.setdefault(net, []).append(name)

    def spread(fixed_points):
        anchor_points = [point for points in fixed_points.values() for point in points]
        centre = (sum(x for x, _ in anchor_points) / len(anchor_points), sum(y for _, y in anchor_points) / len(anchor_points))
        positions = {name: centre for name in new_cells}
        for _ in range(60):
            updated = {}
            for name, nets in nets_of.items():
                points = []
                for net in nets:
                    points.extend(fixed_points.get(net, []))
                    points.extend(positions[other] for other in members[net] if other != name)
                if points:
                    updated[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                else:
                    updated[name] = positions[name]
            positions = updated
        return positions

    positions = spread(fixed)

    # Nets from which logic alone leads to an output port. A tap there slows a port's path, whose
    # budget is the tightest in test modes, so of equal nets one off such paths is taken first.
    to_port = set(port for port, direction in frozen["ports"].items() if direction == "output")
    frontier = list(to_port)
    while frontier:
        net = frontier.pop()
        driver = frozen_drivers.get(net)
        if not driver or driver[0] != "cell":
            continue
        cell = frozen_cells[driver[1]]
        if cell["master"] not in functions:
            continue
        for pin, input_net in cell["pins"].items():
            if input_net and not input_net.startswith("1'b") and pin != driver[2] and input_net not in to_port:
                to_port.add(input_net)
                frontier.append(input_net)

    # Of equal frozen nets, such as the branches of a reset tree, the one driven nearest its new loads
    chosen = {}
    for net, candidates in matches.items():
        users = [user for user, _ in data_inputs[net]]
        ux = sum(positions[user][0] for user in users) / len(users)
        uy = sum(positions[user][1] for user in users) / len(users)
        rewired = [c for c in candidates if c[0] in rewired_inputs]
        if rewired:
            chosen[net] = rewired[0]
            continue
        placed = [(c, driver_place(c[0])) for c in candidates]
        placed = [(c, point) for c, point in placed if point is not None]
        if not placed:
            raise EcoError(f"border net {net}: no placed driver among its frozen equals")
        best = min(placed, key=lambda item: (item[0][0] in to_port, math.hypot(item[1][0] - ux, item[1][1] - uy)))
        chosen[net] = best[0]
        fixed[net] = [best[1]]
    positions = spread(fixed)

    # Connections: new nets inside and at the borders, a buffer or inverter at each tapped frozen net
    net_names = {}
    counter = 0

    def new_net(key):
        nonlocal counter
        if key not in net_names:
            net_names[key] = f"eco_frames_net_{counter}"
            counter += 1
        return net_names[key]

    cells_out = []
    connections = []
    disconnections = []
    taps = []
    for name, cell in new_cells.items():
        master = cell["master"]
        if name in new_flops:
            prefix, flavour = master.split("_ASAP7_75t_")
            master = f"{SCAN_FLOP[prefix]}_ASAP7_75t_{flavour}"
        cells_out.append((name, master) + positions[name])
    for net, (frozen_net, inverted) in sorted(chosen.items()):
        if frozen_net in rewired_inputs and not inverted:
            # The register's old input net loses its register and feeds the new cells directly
            for user, pin in data_inputs[net]:
                connections.append((user, pin, frozen_net))
            continue
        tap = f"eco_frames_tap_{len(taps)}"
        point = driver_place(frozen_net) or positions[data_inputs[net][0][0]]
        cells_out.append((tap, TAP_INVERTER if inverted else TAP_BUFFER) + point)
        taps.append(tap)
        connections.append((tap, "A", frozen_net))
        connections.append((tap, "Y", new_net(net)))
        for user, pin in data_inputs[net]:
            connections.append((user, pin, new_net(net)))
    for name, cell in new_cells.items():
        for pin, net in cell["pins"].items():
            if net is None or net in data_inputs or (name in new_flops and pin == "CLK"):
                continue
            if net.startswith("1'b"):
                raise EcoError(f"{name}/{pin} is tied to {net}; the ECO adds no tie cells")
            connections.append((name, pin, new_net(net)))
    for register, net in sorted(taken_over.items()):
        disconnections.append((register, "D"))
        connections.append((register, "D", new_net(net)))

    # Clock leaves: nets of register clock pins driven through buffers alone from the clock port
    def clock_source(net):
        gated = False
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = frozen_drivers.get(net)
            if driver is None:
                return None, gated
            if driver[0] == "port":
                return driver[1], gated
            master = frozen_cells[driver[1]]["master"]
            if master.startswith("ICG"):
                gated = True
                net = frozen_cells[driver[1]]["pins"]["CLK"]
            elif re.match(r"(BUF|HB|CLKBUF)", master):
                net = frozen_cells[driver[1]]["pins"]["A"]
            else:
                return None, gated
        return None, gated

    leaves = {"core_clk": [], "lite_clk": []}
    seen_leaves = set()
    for name, cell in frozen_cells.items():
        if cell["master"].startswith("SDFH"):
            net = cell["pins"].get("CLK")
            if net in seen_leaves:
                continue
            seen_leaves.add(net)
            source, gated = clock_source(net)
            driver = frozen_drivers.get(net)
            if source in leaves and not gated and driver and driver[0] == "cell":
                leaves[source].append((net, place(driver[1])))
    if not leaves["core_clk"] or not leaves["lite_clk"]:
        raise EcoError("no ungated clock leaf of core_clk or lite_clk found")
    # The new flops of a clock hang on new leaf buffers of their own, in clusters of nearby flops.
    # Each buffer is a copy of the nearest ungated leaf buffer and is fed from that buffer's input
    # net, so no existing leaf gains a sink and the new flops see a leaf's insertion delay.
    clock_buffers = []
    clock_choice = {}
    clusters = []
    for clock in ("core_clk", "lite_clk"):
        pending_flops = sorted(name for name in new_flops if clock_of[name] == clock)
        while pending_flops:
            seed = pending_flops.pop(0)
            members_ = [seed]
            for name in list(pending_flops):
                if len(members_) < CLOCK_CLUSTER and math.hypot(positions[name][0] - positions[seed][0],
                                                                positions[name][1] - positions[seed][1]) < CLOCK_RADIUS:
                    members_.append(name)
                    pending_flops.remove(name)
            cx = sum(positions[name][0] for name in members_) / len(members_)
            cy = sum(positions[name][1] for name in members_) / len(members_)
            leaf, point = min(leaves[clock], key=lambda item: math.hypot(item[1][0] - cx, item[1][1] - cy))
            driver = frozen_drivers[leaf][1]
            buffer = f"eco_frames_clock_{len(clock_buffers)}"
            net = new_net(f"clock:{buffer}")
            cells_out.append((buffer, frozen_cells[driver]["master"], cx, cy))
            connections.append((buffer, "A", frozen_cells[driver]["pins"]["A"]))
            connections.append((buffer, "Y", net))
            clock_buffers.append({"buffer": buffer, "clock": clock, "copy_of": driver, "flops": len(members_)})
            clusters.append((members_, (cx, cy)))
            for name in members_:
                clock_choice[name] = net
                connections.append((name, "CLK", net))

    # Scan enable: a buffer for each cluster, fed from the scan enable of the nearest frozen scan
    # flop and placed beside it, so that the frozen net gains one pin and no wire to speak of
    scan_flops = [(name, place(name)) for name, cell in frozen_cells.items() if cell["master"].startswith("SDFH")]
    for index, (members_, (cx, cy)) in enumerate(clusters):
        nearest, point = min(scan_flops, key=lambda item: math.hypot(item[1][0] - cx, item[1][1] - cy))
        tap = f"eco_frames_scan_enable_{index}"
        net = new_net(f"scan_enable:{tap}")
        cells_out.append((tap, TAP_BUFFER) + point)
        taps.append(tap)
        connections.append((tap, "A", frozen_cells[nearest]["pins"]["SE"]))
        connections.append((tap, "Y", net))
        for name in members_:
            connections.append((name, "SE", net))

    # Scan chains: each new flop at the end of the nearest chain that still has room, ahead of the
    # buffer that drives its scan output port
    chains = {}
    with open(args.chains) as chain_file:
        header = chain_file.readline().rstrip("\n").split("\t")
        for line in chain_file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["clock"], row["instance"]))
    if sorted(chains) != list(range(CHAINS)):
        raise EcoError(f"{args.chains}: chains {sorted(chains)}")
    for chain in chains.values():
        chain.sort()
    core_new = sorted(name for name in new_flops if clock_of[name] == "core_clk")
    lite_new = sorted(name for name in new_flops if clock_of[name] == "lite_clk")
    room = math.ceil(len(core_new) / (CHAINS - 1)) if core_new else 0
    chain_ends = {chain: place(members_[-1][2]) for chain, members_ in chains.items()}
    appended = {chain: [] for chain in chains}
    distance = lambda name, chain: math.hypot(positions[name][0] - chain_ends[chain][0], positions[name][1] - chain_ends[chain][1])
    for name in sorted(core_new, key=lambda n: min(distance(n, c) for c in range(CHAINS - 1))):
        chain = min((c for c in range(CHAINS - 1) if len(appended[c]) < room), key=lambda c: distance(name, c))
        appended[chain].append(name)
    appended[LITE_CHAIN].extend(lite_new)

    for chain, names in appended.items():
        if not names:
            continue
        port = f"test_scan_out[{chain}]"
        port_driver = frozen_drivers.get(port)
        if port_driver is None or port_driver[0] != "cell" or not re.match(r"BUF", frozen_cells[port_driver[1]]["master"]):
            raise EcoError(f"{port} is not driven by a port buffer: {port_driver}")
        buffer = port_driver[1]
        names.sort(key=lambda n: math.hypot(positions[n][0] - chain_ends[chain][0], positions[n][1] - chain_ends[chain][1]))
        # The chain's last frozen net feeds the new flops through a buffer beside the port buffer
        tap = f"eco_frames_scan_{chain}"
        scan_in = new_net(f"scan_in:{tap}")
        cells_out.append((tap, TAP_BUFFER) + place(buffer))
        taps.append(tap)
        connections.append((tap, "A", frozen_cells[buffer]["pins"]["A"]))
        connections.append((tap, "Y", scan_in))
        for name in names:
            connections.append((name, "SI", scan_in))
            scan_in = next((net for cell, pin, net in connections if cell == name and pin == "QN"), None)
            if scan_in is None:
                scan_in = new_net(f"scan:{name}")
                connections.append((name, "QN", scan_in))
        disconnections.append((buffer, "A"))
        connections.append((buffer, "A", scan_in))

    with open(args.chains_out, "w") as chain_file:
        chain_file.write("chain\tposition\tclock\tinstance\n")
        for chain in range(CHAINS):
            rows = [(clock, name) for _, clock, name in chains[chain]]
            clock = "lite_clk" if chain == LITE_CHAIN else "core_clk"
            rows.extend((clock, name) for name in appended[chain])
            for position, (clock, name) in enumerate(rows):
                chain_file.write(f"{chain}\t{position}\t{clock}\t{name}\n")

    # Lists for the layout
    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# Made by eco/frame_changes.py\n")
        tcl.write("set ::eco_new_cells {\n")
        for name, master, x, y in cells_out:
            tcl.write(f"  {{{tcl_word(name)} {master} {x:.3f} {y:.3f}}}\n")
        tcl.write("}\nset ::eco_new_nets {\n")
        for net in sorted(set(net_names.values())):
            tcl.write(f"  {net}\n")
        tcl.write("}\nset ::eco_disconnect {\n")
        for cell, pin in disconnections:
            tcl.write(f"  {{{tcl_word(cell)} {pin}}}\n")
        tcl.write("}\nset ::eco_connect {\n")
        for cell, pin, net in connections:
            tcl.write(f"  {{{tcl_word(cell)} {pin} {tcl_word(net)}}}\n")
        tcl.write("}\n")

    summary = {
        "new_modules": new_scopes,
        "new_cells": len(new_cells),
        "new_flops": len(new_flops),
        "new_flops_by_clock": {clock: sum(1 for n in new_flops if clock_of[n] == clock) for clock in ("core_clk", "lite_clk")},
        "tap_cells": len(taps),
        "registers_taken_over": sorted(taken_over),
        "border_inputs": {net: {"frozen": chosen[net][0], "inverted": chosen[net][1], "equals": len(matches[net]),
                                "to_output_port": chosen[net][0] in to_port}
                          for net in sorted(chosen)},
        "clock_buffers": clock_buffers,
        "chains": {chain: {"added": names, "length": len(chains[chain]) + len(names)} for chain, names in appended.items()},
    }
    with open(args.summary, "w") as summary_file:
        json.dump(summary, summary_file, indent=1)
    lengths = [len(chains[c]) + len(appended[c]) for c in range(CHAINS - 1)]
    print(f"frame changes: {len(new_cells)} new cells ({len(new_flops)} flops) in {', '.join(new_scopes)}, "
          f"{len(taps)} taps, {len(clock_buffers)} clock buffers, {len(taken_over)} registers taken over, core chains {min(lengths)} to {max(lengths)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
