#!/usr/bin/env python3
"""Confirms that a netlist is flat: one module, kit cells and the line buffer macros alone."""
import argparse
import sys

from design_views import Netlist, ViewError, read_lefs

MACRO = "fakeram_256x128"
MACRO_COUNT = 12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        netlist = Netlist(args.netlist)
        top = netlist.top()
    except (ViewError, OSError, ValueError) as error:
        print(f"flat timing: CANNOT RUN: {error}")
        return 2

    misses = []
    if len(netlist.modules) != 1:
        misses.append(f"{len(netlist.modules)} modules: {', '.join(sorted(netlist.modules))}")
    blocks = {}
    for name, instance in top["instances"].items():
        master = masters.get(instance["master"])
        if master is None:
            misses.append(f"instance {name} is a {instance['master']}, which is no kit cell or macro")
        elif master.is_block:
            blocks.setdefault(master.name, []).append(name)
    for master, names in sorted(blocks.items()):
        if master != MACRO:
            misses.append(f"{len(names)} instances of the hardened block {master}, such as {names[0]}")
    if len(blocks.get(MACRO, [])) != MACRO_COUNT:
        misses.append(f"{len(blocks.get(MACRO, []))} {MACRO} macros, not {MACRO_COUNT}")

    for miss in misses[:20]:
        print("MISS", miss)
    if misses:
        print(f"flat timing: FAIL, {args.netlist} is not one flat level")
        return 1
    print(f"{args.netlist}: one module of {len(top['instances'])} instances, kit cells and "
          f"{MACRO_COUNT} {MACRO} macros only")
    print("flat timing: PASS, the block is flat, so timing across a hierarchy does not apply; "
          "its timing is the sign-off timing of the one level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
