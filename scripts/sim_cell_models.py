#!/usr/bin/env python3
"""Simulation models that Liberty does not give: empty physical-only cells, and every clock gate of the kit as the project's model."""
import argparse
import re
import sys

from design_views import ViewError, open_text, read_lefs

GATE_PINS = ["CLK", "ENA", "SE", "GCLK"]


def clock_gates(paths):
    """Cells of the Liberty files that are positive-edge clock gates with the kit's four pins."""
    gates = []
    for path in paths:
        with open_text(path) as liberty:
            text = liberty.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*(\w+)\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body)
            if not kind:
                continue
            pins = set(re.findall(r"^\s*pin\s*\(\s*(\w+)\s*\)", body, re.M)) - {"IQ"}
            if kind.group(1) != "latch_posedge_precontrol" or pins != set(GATE_PINS):
                raise ViewError(f"{path}: clock gate {name} is a {kind.group(1)} with pins {sorted(pins)}")
            gates.append(name)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--gate-model", required=True, help="module name of the project's clock gate model")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        gates = clock_gates(args.liberty)
    except (ViewError, OSError) as error:
        print(f"cell models: {error}")
        return 2
    with open(args.out, "w") as models:
        for name in sorted(masters):
            master = masters[name]
            if master.is_physical and not master.signal_pins():
                models.write(f"module {name};\nendmodule\n\n")
        # Every clock gate of the kit has the same function, so each drive and threshold voltage
        # takes the project's one model
        for name in sorted(set(gates) - {args.gate_model}):
            models.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  {args.gate_model} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n\n")
    print(f"cell models: {len(gates) - (args.gate_model in gates)} clock gates after {args.gate_model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
