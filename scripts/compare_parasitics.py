#!/usr/bin/env python3
"""Net-by-net capacitance and resistance of one SPEF against a reference SPEF."""
import argparse
import re
import sys

CLOCK_NETS = r"^(clknet_.*|core_clk|lite_clk|lite_clk_balance\d*)$"


class SpefError(Exception):
    pass


def read_spef(path):
    """Total capacitance in pF and summed resistance in ohm of each net, by its name."""
    try:
        spef = open(path)
    except OSError as error:
        raise SpefError(f"{path}: {error.strerror}")
    names = {}
    nets = {}
    units = {"C": None, "R": None}
    section = None
    net = None
    with spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                units["C"] = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif keyword == "*R_UNIT":
                units["R"] = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = None
            elif keyword == "*D_NET":
                if units["C"] is None or units["R"] is None:
                    raise SpefError(f"{path}: no *C_UNIT or *R_UNIT ahead of the first net")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = [float(fields[2]) * units["C"], 0.0]
                nets[name] = net
                section = None
            elif keyword in ("*CONN", "*CAP"):
                section = None
            elif keyword == "*RES":
                section = "resistors"
            elif keyword == "*END":
                section = None
                net = None
            elif section == "names" and keyword.startswith("*"):
                names[keyword] = fields[1]
            elif section == "resistors" and net is not None and len(fields) == 4:
                net[1] += float(fields[3]) * units["R"]
    return nets


def percentile(values, share):
    position = share * (len(values) - 1)
    low = int(position)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (position - low)


def ratios(test, reference, names, index):
    """Ratios of test to reference over the nets whose reference value is above zero."""
    values = sorted(test[name][index] / reference[name][index] for name in names if reference[name][index] > 0)
    if not values:
        return None
    return {
        "nets": len(values),
        "p10": percentile(values, 0.1),
        "median": percentile(values, 0.5),
        "p90": percentile(values, 0.9),
        "test": sum(test[name][index] for name in names),
        "reference": sum(reference[name][index] for name in names),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("test")
    parser.add_argument("--tolerance", type=float, default=0.03, help="largest distance of a median ratio from 1")
    parser.add_argument("--clock-nets", default=CLOCK_NETS, help="pattern of the clock tree's net names")
    parser.add_argument("--label", default="", help="name of the comparison in the report")
    args = parser.parse_args()

    try:
        reference = read_spef(args.reference)
        test = read_spef(args.test)
    except (SpefError, KeyError, ValueError, IndexError) as error:
        print(f"compare parasitics: FAIL, unreadable input: {error}")
        return 2
    for path, nets in ((args.reference, reference), (args.test, test)):
        if not nets:
            print(f"compare parasitics: FAIL, {path} holds no net")
            return 2
    common = sorted(set(reference) & set(test))
    if not common:
        print(f"compare parasitics: FAIL, {args.reference} and {args.test} have no net in common")
        return 2
    clock = re.compile(args.clock_nets)
    groups = {"all": common, "clock": [name for name in common if clock.match(name)]}

    label = f" {args.label}" if args.label else ""
    print(f"compare parasitics{label}: {args.test} against {args.reference}")
    print(f"nets: {len(reference)} in the reference, {len(test)} in the test, {len(common)} in common, "
          f"{len(groups['clock'])} of them in the clock tree")
    print(f"{'nets':<6} {'value':<12} {'counted':>7} {'p10':>7} {'median':>7} {'p90':>7} {'test total':>12} {'reference':>12}")
    misses = []
    for group, names in groups.items():
        for quantity, index, unit, scale in (("capacitance", 0, "pF", 1.0), ("resistance", 1, "kohm", 1e-3)):
            figures = ratios(test, reference, names, index)
            if figures is None:
                print(f"{group:<6} {quantity:<12} no net with a reference value")
                misses.append(f"{group} {quantity} has no net to compare")
                continue
            print(f"{group:<6} {quantity:<12} {figures['nets']:>7} {figures['p10']:>7.3f} {figures['median']:>7.3f} "
                  f"{figures['p90']:>7.3f} {figures['test'] * scale:>9.1f} {unit:<4}{figures['reference'] * scale:>8.1f} {unit}")
            if abs(figures["median"] - 1) > args.tolerance:
                misses.append(f"{group} {quantity} median {figures['median']:.3f}")
    if misses:
        print(f"compare parasitics{label}: FAIL, beyond {args.tolerance:.1%}: " + ", ".join(misses))
        return 1
    print(f"compare parasitics{label}: PASS, every median within {args.tolerance:.1%}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
