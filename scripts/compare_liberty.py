#!/usr/bin/env python3
"""Timing arcs of a block's Liberty model against a reference model: which arcs moved, and by how much."""
import argparse
import re
import sys


def groups(text, start=0, end=None):
    """Top-level groups of a Liberty body: (kind, name, body) with nested braces kept in the body."""
    end = len(text) if end is None else end
    found = []
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2).strip().strip('"'), match.start(), match.end(), index - 1))
        position = index


def arcs(path):
    with open(path) as liberty:
        text = liberty.read()
    table = {}
    for kind, name, _, body_start, body_end in groups(text):
        if kind != "library":
            continue
        for cell_kind, cell, _, cell_start, cell_end in groups(text, body_start, body_end):
            if cell_kind != "cell":
                continue
            pins = []
            for pin_kind, pin, _, pin_start, pin_end in groups(text, cell_start, cell_end):
                if pin_kind == "pin":
                    pins.append((pin, pin_start, pin_end))
                elif pin_kind == "bus":
                    pins.append((pin, pin_start, pin_end))
                    pins.extend((inner, inner_start, inner_end) for inner_kind, inner, _, inner_start, inner_end
                                in groups(text, pin_start, pin_end) if inner_kind == "pin")
            for pin, pin_start, pin_end in pins:
                for timing_kind, _, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                    if timing_kind != "timing":
                        continue
                    body = text[timing_start:timing_end]
                    related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?", body)
                    kind_of = re.search(r"timing_type\s*:\s*\"?(\w+)\"?", body)
                    sense = re.search(r"timing_sense\s*:\s*\"?(\w+)\"?", body)
                    key = (pin, related.group(1).strip() if related else "",
                           kind_of.group(1) if kind_of else "combinational", sense.group(1) if sense else "")
                    values = {}
                    for table_kind, template, _, table_start, table_end in groups(text, timing_start, timing_end):
                        numbers = re.search(r"values\s*\((.*?)\)\s*;", text[table_start:table_end], re.S)
                        if numbers:
                            values[table_kind] = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", numbers.group(1))]
                    table.setdefault(key, {}).update(values)
    if not table:
        raise ValueError(f"{path}: no timing arc")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--threshold-ps", type=float, default=0.5, help="smallest change that counts as moved")
    args = parser.parse_args()
    try:
        reference = arcs(args.reference)
        candidate = arcs(args.lib)
    except (OSError, ValueError) as error:
        print(f"liberty arcs: CANNOT RUN: {error}")
        return 2
    moved = []
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            moved.append((key, "arc only in " + ("the new model" if key not in reference else "the reference"), None))
            continue
        largest = 0.0
        for table, values in reference[key].items():
            other = candidate[key].get(table)
            if other is None or len(other) != len(values):
                largest = float("inf")
                break
            largest = max([largest] + [abs(a - b) for a, b in zip(values, other)])
        if largest >= args.threshold_ps:
            moved.append((key, "tables differ", largest))
    for (pin, related, kind, sense), what, largest in moved:
        figure = "" if largest is None else f" by up to {largest:.1f} ps"
        print(f"moved {related} -> {pin} ({kind}{', ' + sense if sense else ''}): {what}{figure}")
    print(f"liberty arcs: {len(moved)} of {len(reference)} arcs moved by {args.threshold_ps} ps or more "
          f"against {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
