#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""
import argparse
import csv
import re
import sys

# Targets of the floorplan (architecture, "Floorplan" and "Test")
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
MACRO = "fakeram_256x128"
MACRO_COUNT = 12
CHANNEL_UM = 6.0
CHAINS = 16
LITE_CHAIN = 15
TOP_SIGNAL_LAYER = 7
EDGE_TOLERANCE_UM = 0.1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": [], "wire_layers": set()}
    with open(path) as def_file:
        text = def_file.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA (.*?);", text).group(1)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)]
    for x, y, count, step in re.findall(
            r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        design["rows"].append((int(y) / units, int(x) / units, int(count) * int(step) / units))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for name, master, status, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
        if name and layer and place and not re.search(r"USE (POWER|GROUND)", entry):
            design["pins"][name.group(1)] = (layer.group(1), int(place.group(1)) / units,
                                             int(place.group(2)) / units)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name.group(1).replace("\\", "")] = [
            (component.replace("\\", ""), pin) for component, pin in connections]
        design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return design


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reports", required=True, help="reports folder with floorplan/floorplan.txt")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--die-width", type=float,
                        help="box width of a slot that the layout must fill exactly (um)")
    parser.add_argument("--max-utilization", type=float,
                        help="bound on the utilization at the floorplan, in place of the starting target")
    parser.add_argument("--unlegalized", action="store_true",
                        help="cells are not yet legalized: those over a keep-out are counted, not judged")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    misses = []

    def expect(condition, text):
        if not condition:
            misses.append(text)

    sizes = read_lef_sizes(args.lefs)
    design = read_def(args.def_file)

    # Outline: an L of W by 3W without its northwest quarter
    xs = sorted({x for x, _ in design["die"]})
    ys = sorted({y for _, y in design["die"]})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    half, waist = width / 2, 1.5 * width
    expected = {(0, 0), (width, 0), (width, height), (half, height), (half, waist), (0, waist)}
    corners = {(round(x, 3), round(y, 3)) for x, y in design["die"]}
    expect(abs(height - 3 * width) < 0.01, f"die is {width} x {height} um, not 1:3")
    if args.die_width is not None:
        expect(abs(width - args.die_width) < 0.001, f"die is {width} um wide, not the slot's {args.die_width} um")
    expect(corners == {(round(x, 3), round(y, 3)) for x, y in expected},
           f"die outline {sorted(corners)} is not the L with the northwest quarter cut out")

    # Utilization at the floorplan
    figures = {}
    with open(f"{args.reports}/floorplan/floorplan.txt") as report:
        for line in report:
            key, value = line.split()
            figures[key] = float(value)
    if args.max_utilization is None:
        expect(abs(figures["utilization"] - UTILIZATION) <= UTILIZATION_TOLERANCE,
               f"utilization at the floorplan {figures['utilization']:.3f}, target {UTILIZATION}")
    else:
        expect(figures["utilization"] <= args.max_utilization,
               f"utilization at the floorplan {figures['utilization']:.3f}, above {args.max_utilization}")
    expect(abs(figures["die_width_um"] - width) < 0.01, "floorplan report and DEF disagree on the width")

    # Notch: no row and no cell in the northwest quarter. Before legalization cells may still stand
    # over a keep-out, which the legalizer mends, so they are only counted then.
    stray = set()

    def cell_box(master, x, y, orient):
        w, h = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x, y, x + w, y + h

    def in_notch(x0, y0, x1, y1):
        return x0 < half - 1e-6 and y1 > waist + 1e-6

    def judge_cell(name, condition, text):
        if args.unlegalized:
            if not condition:
                stray.add(name)
        else:
            expect(condition, text)

    for y, x, length in design["rows"]:
        expect(not in_notch(x, y, x + length, y + 0.27), f"row at ({x}, {y}) reaches into the notch")
    for name, (master, x, y, orient) in design["components"].items():
        judge_cell(name, not in_notch(*cell_box(master, x, y, orient)), f"{name} ({master}) lies in the notch")

    # Pin sides and layers
    def pins_matching(pattern):
        return {name: place for name, place in design["pins"].items() if re.fullmatch(pattern, name)}

    notch_pins = pins_matching(r"s_axis_\S+|core_clk|core_rst_n")
    east_pins = pins_matching(r"m_axis_\S+")
    south_pins = pins_matching(r"s_axil_\S+|test_\S+|lite_clk|lite_rst_n")
    expect(len(notch_pins) + len(east_pins) + len(south_pins) == len(design["pins"]),
           "some ports belong to no edge")
    for name, (layer, x, y) in notch_pins.items():
        expect(abs(x - half) < EDGE_TOLERANCE_UM and waist <= y <= waist + height / 4 and layer == "M4",
               f"pin {name} at ({x}, {y}) on {layer} is not low on the notch's inner edge on M4")
    for name, (layer, x, y) in east_pins.items():
        expect(abs(x - width) < EDGE_TOLERANCE_UM and y >= waist and layer == "M4",
               f"pin {name} at ({x}, {y}) on {layer} is not on the east edge of the upper leg on M4")
    for name, (layer, x, y) in south_pins.items():
        expect(abs(y) < EDGE_TOLERANCE_UM and layer == "M5",
               f"pin {name} at ({x}, {y}) on {layer} is not on the south edge on M5")
    clock_heights = sorted(y for name, (_, _, y) in notch_pins.items() if name in ("core_clk", "core_rst_n"))
    stream_heights = [y for name, (_, _, y) in notch_pins.items() if name.startswith("s_axis_")]
    expect(len(clock_heights) == 2 and stream_heights and clock_heights[-1] < min(stream_heights),
           "core_clk and core_rst_n are not at the inner corner below the input stream")

    # Macros: R0 with the channel west, or MY with it east, banks 0 and 1 below banks 2 and 3
    macros = {name: place for name, place in design["components"].items() if place[0] == MACRO}
    expect(len(macros) == MACRO_COUNT, f"{len(macros)} macros, not {MACRO_COUNT}")
    macro_width, macro_height = sizes[MACRO]
    boxes = {name: (x, y, x + macro_width, y + macro_height) for name, (_, x, y, _) in macros.items()}
    for name, (_, x, y, orient) in macros.items():
        expect(orient in ("N", "FN"), f"macro {name} is {orient}: its pins leave their tracks")
        channel = (x - CHANNEL_UM, y, x) if orient == "N" else (x + macro_width, y, x + macro_width + CHANNEL_UM)
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other != name:
                expect(not (channel[0] < ox1 - 1e-6 and ox0 < channel[2] - 1e-6
                            and y < oy1 - 1e-6 and oy0 < y + macro_height - 1e-6),
                       f"macro {other} stands in the pin channel of {name}")
        expect(channel[0] >= xs[0] + 1e-6 or orient == "FN", f"pin channel of {name} leaves the die")
        bank = re.search(r"bank\D{0,4}(\d+)", name)
        expect(bank is not None, f"macro {name} names no bank")
        if bank:
            bank = int(bank.group(1))
            lower = y < min(oy for _, _, oy, _ in macros.values()) + 1.0
            expect(lower == (bank < 2), f"macro {name} of bank {bank} is in the wrong row")
            west = x + macro_width / 2 < width / 2
            expect(west == (bank % 2 == 0), f"macro {name} of bank {bank} is on the wrong side")

    # Keep-outs around the macros: no row within the halo, no cell on a macro
    halo = figures.get("macro_halo_um", 0.0)
    for y, x, length in design["rows"]:
        for name, (x0, y0, x1, y1) in boxes.items():
            expect(not (x < x1 + halo - 1e-6 and x0 - halo < x + length - 1e-6
                        and y < y1 + halo - 1e-6 and y0 - halo < y + 0.27 - 1e-6),
                   f"row at ({x}, {y}) runs within the halo of {name}")
    for name, (master, x, y, orient) in design["components"].items():
        if master == MACRO or master not in sizes:
            continue
        cx0, cy0, cx1, cy1 = cell_box(master, x, y, orient)
        for macro, (x0, y0, x1, y1) in boxes.items():
            judge_cell(name, not (cx0 < x1 - 1e-6 and x0 < cx1 - 1e-6 and cy0 < y1 - 1e-6 and y0 < cy1 - 1e-6),
                       f"{name} lies on macro {macro}")
    if args.unlegalized:
        print(f"{len(stray)} cells stand over the notch or a macro before legalization")

    # Scan chains: sixteen, chain 15 alone on lite_clk, every scan flop in one chain
    with open(args.chains) as chains_file:
        rows = list(csv.DictReader(chains_file, delimiter="\t"))
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    expect(sorted(chains) == list(range(CHAINS)), f"chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for chain, members in chains.items():
        clocks = {row["clock"] for row in members}
        wanted = "lite_clk" if chain == LITE_CHAIN else "core_clk"
        expect(clocks == {wanted}, f"chain {chain} holds flops of {sorted(clocks)}, not {wanted} alone")
    scan_flops = {name for name, place in design["components"].items() if place[0].startswith("SDFH")}
    chained = {row["instance"] for row in rows}
    expect(scan_flops == chained,
           f"{len(scan_flops - chained)} scan flops outside the chains, {len(chained - scan_flops)} chained names not placed")

    # No chain ends on a reset synchronizer's first stage: a flop whose D is a reset pin's net,
    # through buffers and inverters
    driven = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            driven.setdefault(component, {})[pin] = net
    first_stages = set()
    for port in ("core_rst_n", "lite_rst_n"):
        nets = [net for net, connections in design["nets"].items() if ("PIN", port) in connections]
        while nets:
            net = nets.pop()
            for component, pin in design["nets"][net]:
                master = design["components"].get(component, ("",))[0]
                if master.startswith("SDFH") and pin == "D":
                    first_stages.add(component)
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A":
                    nets.extend(net_out for pin_out, net_out in driven[component].items() if pin_out == "Y")
    for chain, members in chains.items():
        expect(members[-1]["instance"] not in first_stages,
               f"chain {chain} ends on the synchronizer stage {members[-1]['instance']}")

    # Signal layers M1 to M7: the flow's setting, the pins and any routed wire
    with open(f"{args.flow}/setup.tcl") as setup:
        layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)", setup.read())
    expect(len(layers) == 1 and 1 <= int(layers[0][0]) and int(layers[0][1]) <= TOP_SIGNAL_LAYER,
           f"signal routing layers {layers} are not within M1 to M{TOP_SIGNAL_LAYER}")
    for name, (layer, _, _) in design["pins"].items():
        expect(layer_number(layer) is not None and layer_number(layer) <= TOP_SIGNAL_LAYER,
               f"pin {name} is on {layer}")
    high = sorted(layer for layer in design["wire_layers"]
                  if layer_number(layer) is None or layer_number(layer) > TOP_SIGNAL_LAYER)
    expect(not high, f"signal wires on {high}")

    for miss in misses[:40]:
        print("MISS", miss)
    if len(misses) > 40:
        print(f"MISS ... and {len(misses) - 40} more")
    print(f"floorplan check: {width:.2f} x {height:.2f} um, utilization {figures['utilization']:.3f}, "
          f"{len(macros)} macros, {len(chains)} chains, {len(misses)} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
