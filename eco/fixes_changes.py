#!/usr/bin/env python3
"""Changes of a functional ECO whose patch changes logic inside the frozen modules.

Registers are matched by name. A register whose next state differs, by random simulation of both
netlists from the same register, macro and port values, takes a new input cone: the patched
netlist's cells back to nets that the frozen netlist already has. A new register takes over the
flop of a register that the patch removes, on the same clock, and the frozen cells that then
drive nothing are removed. The result is a Tcl file of lists for the layout's ECO script, the
scan chains after the ECO and a summary.
"""
import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import frame_changes as common  # noqa: E402
from design_views import Netlist, ViewError, read_def, read_lefs  # noqa: E402

# Wider random vectors than release 2.1's ECO, because a counter compare differs from its
# neighbours on few input values. The values are set before any function is compiled.
common.VECTOR_BITS = 16384
common.ALL_ONES = (1 << common.VECTOR_BITS) - 1
ALL_ONES = common.ALL_ONES

PREFIX = "eco_fixes"
TAP_BUFFER = common.TAP_BUFFER
TAP_INVERTER = common.TAP_INVERTER


class EcoError(Exception):
    pass


def pin_value(values, net):
    if net is None or net == "1'b0":
        return 0
    if net == "1'b1":
        return ALL_ONES
    return values[net]


def direction(masters, master, pin):
    pins = masters[master].pins
    entry = pins.get(pin) or pins.get(pin.split("[")[0])
    if entry is None:
        raise EcoError(f"{master} has no pin {pin}")
    return entry["direction"]


def support_of(module, drivers, masters, functions, sequential):
    """Sources that a net's value depends on: registers by name, ports, and macro outputs."""
    cells = module["instances"]
    memo = {}

    def support(net):
        if net is None or net.startswith("1'b"):
            return frozenset()
        if net in memo:
            return memo[net]
        driver = drivers.get(net)
        if driver is None:
            found = frozenset()
        elif driver[0] == "port":
            found = frozenset([("port", driver[1])])
        elif driver[0] != "cell":
            found = frozenset([("net", net)])
        else:
            cell = cells[driver[1]]
            master = cell["master"]
            if master in sequential:
                found = frozenset([("register", common.register_key(driver[1]))])
            elif master not in functions:
                found = frozenset([("macro", driver[1], driver[2])])
            else:
                inputs, _ = functions[master][driver[2]]
                found = frozenset()
                for pin in inputs:
                    found |= support(cell["pins"].get(pin))
        memo[net] = found
        return found

    return support


def clock_source(net, drivers, cells):
    """Clock port behind a clock pin's net, through buffers and clock gates, and whether it is gated."""
    gated = False
    seen = set()
    while net not in seen:
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            return None, gated
        if driver[0] == "port":
            return driver[1], gated
        master = cells[driver[1]]["master"]
        if master.startswith("ICG"):
            gated = True
            net = cells[driver[1]]["pins"]["CLK"]
        elif re.match(r"(BUF|HB|CLKBUF)", master):
            net = cells[driver[1]]["pins"]["A"]
        else:
            return None, gated
    return None, gated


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
    parser.add_argument("--seed", default="fixes")
    args = parser.parse_args()
    try:
        return run(args)
    except (EcoError, common.EcoError, ViewError, OSError) as error:
        print(f"fix changes: {error}")
        return 2


def run(args):
    masters = read_lefs(args.lef)
    functions, sequential = common.read_functions(args.liberty)
    frozen = Netlist(args.frozen).top()
    patched = Netlist(args.patched).top()
    layout = read_def(args.frozen_def)["components"]
    frozen_cells = frozen["instances"]
    patched_cells = patched["instances"]

    def is_register(cell):
        return cell["master"] in sequential and not cell["master"].startswith("ICG")

    def registers(cells):
        return {common.register_key(name): name for name, cell in cells.items() if is_register(cell)}

    frozen_registers = registers(frozen_cells)
    patched_registers = registers(patched_cells)
    new_keys = sorted(set(patched_registers) - set(frozen_registers))
    gone_keys = sorted(set(frozen_registers) - set(patched_registers))

    frozen_values, frozen_drivers = common.simulate(frozen, masters, functions, sequential, args.seed)
    patched_values, patched_drivers = common.simulate(patched, masters, functions, sequential, args.seed)
    frozen_loads = common.loads_of(frozen)

    # Registers whose next state changes
    changed_keys = []
    for key in sorted(set(frozen_registers) & set(patched_registers)):
        frozen_d = pin_value(frozen_values, frozen_cells[frozen_registers[key]]["pins"].get("D"))
        patched_d = pin_value(patched_values, patched_cells[patched_registers[key]]["pins"].get("D"))
        if frozen_d != patched_d:
            changed_keys.append(key)
    if not changed_keys and not new_keys:
        raise EcoError("no register changes its next state, and no register is new")

    # Everything else that the logic drives must be as it was: output ports, macro inputs and clock
    # gate inputs
    def observed(module, values):
        points = {}
        for port, kind in module["ports"].items():
            if kind == "output" and not port.startswith("test_scan_out"):
                points[f"port {port}"] = pin_value(values, port)
        for name, cell in module["instances"].items():
            master = cell["master"]
            if (master not in functions and master not in sequential) or master.startswith("ICG"):
                for pin, net in cell["pins"].items():
                    if direction(masters, master, pin) == "INPUT" and pin not in ("CLK", "SE", "SI"):
                        points[f"{name}/{pin}"] = pin_value(values, net)
        return points

    frozen_points = observed(frozen, frozen_values)
    patched_points = observed(patched, patched_values)
    differing = sorted(point for point in patched_points if frozen_points.get(point) != patched_points[point])
    if differing:
        raise EcoError(f"{len(differing)} ports, macro or clock gate inputs change (e.g. {differing[:3]}); "
                       "this ECO changes register inputs only")

    # Clocks of the new registers and of the removed ones. A new register reuses the flop of a
    # removed register of the same ungated clock, so no clock net gains a sink.
    def patched_clock(name):
        source = patched_drivers.get(patched_cells[name]["pins"].get("CLK"))
        if source is None or source[0] != "port" or source[1] not in ("core_clk", "lite_clk"):
            raise EcoError(f"new register {name} is not clocked straight from core_clk or lite_clk: {source}")
        return source[1]

    def place(name):
        component = layout.get(name)
        if component is None or component["x"] is None:
            raise EcoError(f"no placed component {name} in {args.frozen_def}")
        master = masters[component["master"]]
        return (component["x"] + master.width / 2, component["y"] + master.height / 2)

    free_flops = {}
    for key in gone_keys:
        name = frozen_registers[key]
        source, gated = clock_source(frozen_cells[name]["pins"].get("CLK"), frozen_drivers, frozen_cells)
        if source in ("core_clk", "lite_clk") and not gated:
            free_flops.setdefault(source, []).append(name)

    # Cones of the changed and new registers, back to nets that the frozen netlist has
    by_value = {}
    for net, value in frozen_values.items():
        by_value.setdefault(value, []).append(net)
    # Two nets of equal random values are taken as equal only if they also depend on the same
    # registers, ports and macro outputs. Random values hardly ever hit a term such as a 16-bit
    # counter at its maximum, and without this a net lacking that term could stand in for one
    # that has it.
    sys.setrecursionlimit(100000)
    frozen_support = support_of(frozen, frozen_drivers, masters, functions, sequential)
    patched_support = support_of(patched, patched_drivers, masters, functions, sequential)
    new_register_names = {patched_registers[key] for key in new_keys}
    targets = {patched_registers[key]: patched_cells[patched_registers[key]]["pins"]["D"] for key in changed_keys + new_keys}
    cone = set()
    border = {}
    visited = set()
    stack = list(targets.values())
    while stack:
        net = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        if net is None or net.startswith("1'b"):
            raise EcoError(f"a cone net is the constant {net}; the ECO adds no tie cells")
        driver = patched_drivers.get(net)
        if driver and driver[0] == "cell" and driver[1] in new_register_names:
            continue
        # A net that random values leave constant, such as a wide AND, is never matched by value
        value = patched_values[net]
        same = by_value.get(value, []) if value not in (0, ALL_ONES) else []
        inverse = by_value.get(ALL_ONES ^ value, []) if value not in (0, ALL_ONES) else []
        if same or inverse:
            wanted = patched_support(net)
            same = [candidate for candidate in same if frozen_support(candidate) == wanted]
            inverse = [candidate for candidate in inverse if frozen_support(candidate) == wanted]
        if same or inverse:
            border[net] = [(candidate, False) for candidate in same] or [(candidate, True) for candidate in inverse]
            continue
        if not driver or driver[0] != "cell":
            raise EcoError(f"cone net {net} has no equal in the frozen netlist and no cell driver ({driver})")
        cell = patched_cells[driver[1]]
        if cell["master"] not in functions:
            raise EcoError(f"cone net {net} comes from {driver[1]} ({cell['master']}), which is no logic cell")
        cone.add(driver[1])
        for pin, input_net in cell["pins"].items():
            if direction(masters, cell["master"], pin) == "INPUT":
                stack.append(input_net)

    # Frozen cells that the ECO leaves without a load: the removed flops, then every logic cell whose
    # outputs no longer reach a load once the changed registers' old inputs are cut. Clock tree cells
    # stay. A removed flop's scan input net keeps its load, since the chain is mended through it.
    def is_input(cell_name, pin):
        return direction(masters, frozen_cells[cell_name]["master"], pin) == "INPUT"

    def output_nets(cell_name):
        cell = frozen_cells[cell_name]
        return [net for pin, net in cell["pins"].items() if net and not is_input(cell_name, pin)]

    def removable(cell_name):
        cell = frozen_cells[cell_name]
        return cell["master"] in functions and not cell_name.startswith("clk") and "clock" not in cell_name

    def dead_cells(kept_nets, flops_out, flops_cut):
        removed = set(flops_out)
        cut = {(frozen_registers[key], "D") for key in changed_keys} | {(flop, "D") for flop in flops_cut}
        remaining = {}
        for net, loads in frozen_loads.items():
            remaining[net] = {load for load in loads
                              if is_input(*load) and load[0] not in removed and load not in cut}
        for net in set(kept_nets) | {frozen_cells[flop]["pins"].get("SI") for flop in flops_out}:
            remaining.setdefault(net, set()).add(("eco", "kept"))
        worklist = []
        for cell_name, pin in cut | {(flop, pin) for flop in flops_out for pin in frozen_cells[flop]["pins"]}:
            net = frozen_cells[cell_name]["pins"].get(pin)
            driver = frozen_drivers.get(net)
            if driver and driver[0] == "cell":
                worklist.append(driver[1])
        while worklist:
            candidate = worklist.pop()
            if candidate in removed or not removable(candidate):
                continue
            if any(remaining.get(net) or net in frozen["ports"] for net in output_nets(candidate)):
                continue
            removed.add(candidate)
            for pin, net in frozen_cells[candidate]["pins"].items():
                if net is None or net.startswith("1'b") or not is_input(candidate, pin):
                    continue
                remaining[net].discard((candidate, pin))
                driver = frozen_drivers.get(net)
                if driver and driver[0] == "cell":
                    worklist.append(driver[1])
        return removed

    gone_flops = [frozen_registers[key] for key in gone_keys]
    first_dead = dead_cells(set(), gone_flops, [])

    # Reused flops: each new register on the nearest removed flop of its clock. Its place is not
    # known yet, so the mean place of the frozen nets that its cone reads stands in.
    def driver_place(net):
        driver = frozen_drivers.get(net)
        if driver and driver[0] == "cell":
            return place(driver[1])
        return None

    reuse = {}
    for key in new_keys:
        name = patched_registers[key]
        clock = patched_clock(name)
        points = [driver_place(candidates[0][0]) for candidates in border.values()]
        points = [point for point in points if point]
        centre = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)) if points else (0.0, 0.0)
        options = free_flops.get(clock, [])
        if not options:
            raise EcoError(f"new register {name} on {clock}: no removed flop of that clock is left to reuse")
        chosen = min(options, key=lambda flop: math.hypot(place(flop)[0] - centre[0], place(flop)[1] - centre[1]))
        options.remove(chosen)
        reuse[name] = chosen
    removed_flops = sorted(flop for flop in gone_flops if flop not in reuse.values())

    # Of equal frozen nets, one that stays alive, drives no output port path and lies nearest
    to_port = set(port for port, kind in frozen["ports"].items() if kind == "output")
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

    anchor_points = [place(frozen_registers[key]) for key in changed_keys] + [place(flop) for flop in reuse.values()]
    centre = (sum(x for x, _ in anchor_points) / len(anchor_points), sum(y for _, y in anchor_points) / len(anchor_points))
    chosen = {}
    for net, candidates in border.items():
        def rank(candidate):
            frozen_net, inverted = candidate
            driver = frozen_drivers.get(frozen_net)
            dead = driver is not None and driver[0] == "cell" and driver[1] in first_dead
            point = driver_place(frozen_net)
            distance = math.hypot(point[0] - centre[0], point[1] - centre[1]) if point else 1e9
            return (frozen_net in frozen["ports"], dead, frozen_net in to_port, inverted, distance)
        chosen[net] = min(candidates, key=rank)
    removed_cells = dead_cells({frozen_net for frozen_net, _ in chosen.values()}, removed_flops, list(reuse.values()))
    removed_logic = sorted(name for name in removed_cells if name not in removed_flops)

    # A removed flop's place in its scan chain goes to the net that fed its scan input
    chains = {}
    with open(args.chains) as chain_file:
        header = chain_file.readline().rstrip("\n").split("\t")
        for line in chain_file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            chains.setdefault(int(row["chain"]), []).append((int(row["position"]), row["clock"], row["instance"]))
    for members in chains.values():
        members.sort()
    chain_of = {name: chain for chain, members in chains.items() for _, _, name in members}

    connections = []
    disconnections = []
    for flop in removed_flops:
        if flop not in chain_of:
            raise EcoError(f"removed flop {flop} is in no scan chain")
        scan_in = frozen_cells[flop]["pins"].get("SI")
        scan_out = frozen_cells[flop]["pins"].get("QN")
        for load, pin in sorted(frozen_loads.get(scan_out, [])):
            if load == flop or load in removed_cells:
                continue
            if pin != "SI" and not re.match(r"(BUF|HB)", frozen_cells[load]["master"]):
                raise EcoError(f"removed flop {flop} still drives {load}/{pin}, which is no scan input")
            disconnections.append((load, pin))
            connections.append((load, pin, scan_in))

    # New nets and cells. Cone cells get names of their own, since synthesis numbers cells in each
    # run anew, and reused flops take the new register's name at the end.
    net_names = {}

    def new_net(key):
        if key not in net_names:
            net_names[key] = f"{PREFIX}_net_{len(net_names)}"
        return net_names[key]

    frozen_net_of = {}
    for name, flop in reuse.items():
        qn = patched_cells[name]["pins"].get("QN")
        if qn is not None:
            frozen_net_of[qn] = frozen_cells[flop]["pins"].get("QN")
        if patched_cells[name]["pins"].get("Q") is not None:
            raise EcoError(f"new register {name} uses its Q output; only QN flops are reused")

    # Each start net that the new cells read gets a buffer or inverter beside its driver, so that
    # it gains one pin and no wire. The old input net of a changed register loses that register
    # and feeds the new cells directly.
    old_inputs = {frozen_cells[frozen_registers[key]]["pins"].get("D") for key in changed_keys}
    old_inputs |= {frozen_cells[flop]["pins"].get("D") for flop in reuse.values()}
    cell_names = {name: f"{PREFIX}_cell_{index}" for index, name in enumerate(sorted(cone))}
    taps = []
    for net, (frozen_net, inverted) in sorted(chosen.items()):
        if not inverted and frozen_net in old_inputs:
            frozen_net_of[net] = frozen_net
            continue
        tap = f"{PREFIX}_tap_{len(taps)}"
        taps.append((tap, TAP_INVERTER if inverted else TAP_BUFFER, frozen_net))
        connections.append((tap, "A", frozen_net))
        connections.append((tap, "Y", new_net(net)))

    def net_for(net):
        if net in frozen_net_of:
            return frozen_net_of[net]
        return new_net(net)

    for name in sorted(cone):
        for pin, net in patched_cells[name]["pins"].items():
            if net is None:
                continue
            connections.append((cell_names[name], pin, net_for(net)))
    retargeted = {}
    for key in changed_keys:
        register = frozen_registers[key]
        disconnections.append((register, "D"))
        connections.append((register, "D", net_for(targets[patched_registers[key]])))
        retargeted[register] = targets[patched_registers[key]]
    for name, flop in reuse.items():
        disconnections.append((flop, "D"))
        connections.append((flop, "D", net_for(targets[name])))

    # First places: each cone cell at the mean of its fixed connections and its cone neighbours
    fixed = {}
    for net, (frozen_net, _) in chosen.items():
        point = driver_place(frozen_net)
        if point:
            fixed.setdefault(net, []).append(point)
    for key in changed_keys:
        fixed.setdefault(targets[patched_registers[key]], []).append(place(frozen_registers[key]))
    for name, flop in reuse.items():
        fixed.setdefault(targets[name], []).append(place(flop))
        qn = patched_cells[name]["pins"].get("QN")
        fixed.setdefault(qn, []).append(place(flop))
    nets_of = {name: [net for net in patched_cells[name]["pins"].values() if net and not net.startswith("1'b")]
               for name in cone}
    members = {}
    for name, nets in nets_of.items():
        for net in nets:
            members.setdefault(net, []).append(name)
    # A fixed connection weighs four times a cone neighbour, so that a cell between two start cells
    # lands beside them and not at the middle of a net that it shares with far cells
    positions = {name: centre for name in cone}
    for _ in range(60):
        updated = {}
        for name, nets in nets_of.items():
            points = []
            for net in nets:
                points.extend((point, 4.0) for point in fixed.get(net, []))
                points.extend((positions[other], 1.0) for other in members[net] if other != name)
            weight = sum(w for _, w in points)
            updated[name] = (sum(p[0] * w for p, w in points) / weight, sum(p[1] * w for p, w in points) / weight) if points else positions[name]
        positions = updated

    cells_out = [(cell_names[name], patched_cells[name]["master"]) + positions[name] for name in sorted(cone)]
    for tap, master, frozen_net in taps:
        point = driver_place(frozen_net) or centre
        cells_out.append((tap, master) + point)
    renames = [(flop, name) for name, flop in sorted(reuse.items())]

    # Scan chains after the ECO: removed flops leave, reused flops keep their places under new names
    renamed = dict((flop, name) for flop, name in renames)
    with open(args.chains_out, "w") as chain_file:
        chain_file.write("chain\tposition\tclock\tinstance\n")
        for chain in sorted(chains):
            rows = [(clock, renamed.get(name, name)) for _, clock, name in chains[chain] if name not in removed_flops]
            for position, (clock, name) in enumerate(rows):
                chain_file.write(f"{chain}\t{position}\t{clock}\t{name}\n")

    # Check: the frozen netlist with these changes must match the patched netlist at every register
    # input and observed point, over random values of another seed
    check = verify(frozen, patched, masters, functions, sequential, cells_out, cell_names, patched_cells,
                   removed_cells | set(removed_flops), disconnections, connections, renames, args.seed + ":check")
    if check:
        raise EcoError(f"the changed netlist differs from the patched one at {len(check)} points (e.g. {check[:3]})")

    def tcl_word(text):
        return "{" + text + "}"

    with open(args.tcl, "w") as tcl:
        tcl.write("# Made by eco/fixes_changes.py\n")
        tcl.write("set ::eco_new_cells {\n")
        for name, master, x, y in cells_out:
            tcl.write(f"  {{{tcl_word(name)} {master} {x:.3f} {y:.3f}}}\n")
        tcl.write("}\nset ::eco_new_nets {\n")
        for net in sorted(set(net_names.values())):
            tcl.write(f"  {net}\n")
        tcl.write("}\nset ::eco_remove_cells {\n")
        for name in sorted(removed_cells | set(removed_flops)):
            tcl.write(f"  {tcl_word(name)}\n")
        tcl.write("}\nset ::eco_disconnect {\n")
        for cell, pin in disconnections:
            tcl.write(f"  {{{tcl_word(cell)} {pin}}}\n")
        tcl.write("}\nset ::eco_connect {\n")
        for cell, pin, net in connections:
            tcl.write(f"  {{{tcl_word(cell)} {pin} {tcl_word(net)}}}\n")
        tcl.write("}\nset ::eco_rename {\n")
        for old, new in renames:
            tcl.write(f"  {{{tcl_word(old)} {tcl_word(new)}}}\n")
        tcl.write("}\n")

    summary = {
        "registers_changed": [frozen_registers[key] for key in changed_keys],
        "registers_new": [patched_registers[key] for key in new_keys],
        "registers_gone": [frozen_registers[key] for key in gone_keys],
        "flops_reused": {name: flop for name, flop in reuse.items()},
        "flops_removed": removed_flops,
        "cone_cells": len(cone),
        "tap_cells": len(taps),
        "logic_cells_removed": removed_logic,
        "border_inputs": {net: {"frozen": chosen[net][0], "inverted": chosen[net][1], "equals": len(border[net])}
                          for net in sorted(chosen)},
    }
    with open(args.summary, "w") as summary_file:
        json.dump(summary, summary_file, indent=1)
    print(f"fix changes: {len(changed_keys)} registers changed, {len(new_keys)} new ({len(reuse)} on reused flops), "
          f"{len(gone_keys)} gone, {len(cone)} cone cells, {len(taps)} taps, {len(removed_logic)} logic cells "
          f"and {len(removed_flops)} flops removed")
    return 0


def verify(frozen, patched, masters, functions, sequential, cells_out, cell_names, patched_cells,
           removed, disconnections, connections, renames, seed):
    """Random simulation of the changed frozen netlist against the patched one."""
    instances = {name: {"master": cell["master"], "pins": dict(cell["pins"])}
                 for name, cell in frozen["instances"].items() if name not in removed}
    for name, master, _, _ in cells_out:
        instances[name] = {"master": master, "pins": {}}
    for cell, pin in disconnections:
        if cell in instances:
            instances[cell]["pins"][pin] = None
    for cell, pin, net in connections:
        if cell not in instances:
            raise EcoError(f"connection to {cell}/{pin}, a cell that the ECO removes or lacks")
        instances[cell]["pins"][pin] = net
    for old, new in renames:
        instances[new] = instances.pop(old)
    for name, instance in instances.items():
        for pin, net in list(instance["pins"].items()):
            if net is None:
                del instance["pins"][pin]
    changed = {"ports": frozen["ports"], "instances": instances, "assigns": frozen["assigns"]}
    changed_values, _ = common.simulate(changed, masters, functions, sequential, seed)
    patched_values, _ = common.simulate(patched, masters, functions, sequential, seed)

    def points(module, values):
        found = {}
        for port, kind in module["ports"].items():
            if kind == "output" and not port.startswith("test_scan_out"):
                found[f"port {port}"] = pin_value(values, port)
        for name, cell in module["instances"].items():
            master = cell["master"]
            if master in sequential and not master.startswith("ICG"):
                found[f"{common.register_key(name)}/D"] = pin_value(values, cell["pins"].get("D"))
            elif master not in functions or master.startswith("ICG"):
                for pin, net in cell["pins"].items():
                    if direction(masters, master, pin) == "INPUT" and pin not in ("CLK", "SE", "SI"):
                        found[f"{name}/{pin}"] = pin_value(values, net)
        return found

    expected = points(patched, patched_values)
    seen = points(changed, changed_values)
    return sorted(point for point in set(expected) | set(seen) if expected.get(point) != seen.get(point))


if __name__ == "__main__":
    sys.exit(main())
