#!/usr/bin/env python3
"""Share of SLVT cells among the logic instances of a netlist."""
import argparse
import re
import sys

from design_views import Netlist, ViewError, read_lefs

# The specification's limit on SLVT instances
LIMIT = 0.25
FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        instances = Netlist(args.netlist).top()["instances"]
        counts = {flavor: 0 for flavor in FLAVORS.values()}
        physical = macros = 0
        for name, instance in instances.items():
            master = masters.get(instance["master"])
            if master is None:
                raise ViewError(f"instance {name} is a {instance['master']}, which no LEF holds")
            if master.is_block:
                macros += 1
                continue
            if master.is_physical:
                physical += 1
                continue
            flavor = re.fullmatch(r".*_ASAP7_75t_(R|L|SL)", master.name)
            if not flavor:
                raise ViewError(f"instance {name}: no threshold voltage in the cell name {master.name}")
            counts[FLAVORS[flavor.group(1)]] += 1
    except (ViewError, OSError, ValueError) as error:
        print(f"SLVT share: CANNOT RUN: {error}")
        return 2

    # Taps, fillers and decaps have no logic, so they count on neither side of the share
    logic = sum(counts.values())
    if logic == 0:
        print(f"SLVT share: CANNOT RUN: {args.netlist} has no logic cell")
        return 2
    share = counts["SLVT"] / logic
    print(f"{args.netlist}: {logic} logic cells, "
          + ", ".join(f"{flavor} {count} ({100 * count / logic:.1f}%)" for flavor, count in counts.items())
          + f"; {physical} tap, fill and decap cells and {macros} macros left out")
    print(f"SLVT over all {len(instances)} instances: {100 * counts['SLVT'] / len(instances):.1f}%")
    verdict = share <= LIMIT
    print(f"SLVT share: {'PASS' if verdict else 'FAIL'}, {100 * share:.1f}% of logic cells against at most "
          f"{100 * LIMIT:.0f}%")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
