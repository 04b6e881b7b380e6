#!/usr/bin/env python3
"""Scan shift preparation of a netlist with spare cells: the chains' own step, with every spare_* instance left out."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import scan_chains  # noqa: E402
from design_views import Netlist, ViewError  # noqa: E402

SPARE_PREFIX = "spare_"


class NetlistWithoutSpares(Netlist):
    """The netlist's top module without the instances whose names start with spare_."""

    left_out = {}

    def __init__(self, path):
        super().__init__(path)
        instances = self.top()["instances"]
        spares = {name: instance for name, instance in instances.items() if name.startswith(SPARE_PREFIX)}
        for name in spares:
            del instances[name]
        NetlistWithoutSpares.left_out = spares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("lef", nargs="+")
    args = parser.parse_args()

    # The chain trace and the search for flops outside a chain then never see a spare, so any
    # other scan flop outside a chain is still a fault
    scan_chains.Netlist = NetlistWithoutSpares
    try:
        scan_chains.prepare(args)
    except (ViewError, OSError, KeyError, ValueError) as error:
        print(f"scan shift: CANNOT RUN: {error}")
        return 2

    spares = NetlistWithoutSpares.left_out
    flops = sorted(name for name, instance in spares.items() if instance["master"].startswith("SDFH"))
    print(f"spare cells left out by name: {len(spares)} instances, {len(flops)} of them scan flops"
          f"{', such as ' + flops[0] if flops else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
