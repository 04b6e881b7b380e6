#!/usr/bin/env python3
"""Every timing arc of a block's Liberty model held to a reference model within a tolerance."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

from compare_liberty import groups  # noqa: E402

NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([^\";]+?)\"?\s*;", body)
    return found.group(1).strip() if found else ""


def index_points(body):
    return {name: [float(value) for value in re.findall(NUMBER, points)]
            for name, points in re.findall(r"\b(index_[123])\s*\(\s*\"([^\"]*)\"", body)}


def read_model(path):
    """Time unit and arcs of a model. An arc is keyed by its pin, related pin, type, sense and
    conditions, and by its place among arcs of the same key, so that the early and late groups of
    one arc stay apart. Each table keeps its variables, index points and rows of values."""
    with open(path) as liberty:
        text = liberty.read()
    unit = attribute(text, "time_unit")
    templates = {}
    arcs = {}
    for kind, _, _, library_start, library_end in groups(text):
        if kind != "library":
            continue
        for group_kind, name, _, start, end in groups(text, library_start, library_end):
            if group_kind == "lu_table_template":
                body = text[start:end]
                variables = [attribute(body, f"variable_{axis}") for axis in (1, 2, 3)]
                templates[name] = ([variable for variable in variables if variable], index_points(body))
            if group_kind != "cell":
                continue
            pins = []
            for pin_kind, pin, _, pin_start, pin_end in groups(text, start, end):
                if pin_kind in ("pin", "bus"):
                    pins.append((pin, pin_start, pin_end))
                if pin_kind == "bus":
                    pins.extend((inner, inner_start, inner_end) for inner_kind, inner, _, inner_start, inner_end
                                in groups(text, pin_start, pin_end) if inner_kind == "pin")
            for pin, pin_start, pin_end in pins:
                for timing_kind, _, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                    if timing_kind != "timing":
                        continue
                    body = text[timing_start:timing_end]
                    key = (pin, attribute(body, "related_pin"), attribute(body, "timing_type") or "combinational",
                           attribute(body, "timing_sense"), attribute(body, "sdf_cond"), attribute(body, "when"))
                    place = 0
                    while key + (place,) in arcs:
                        place += 1
                    tables = {}
                    for table_kind, template, _, table_start, table_end in groups(text, timing_start, timing_end):
                        table = text[table_start:table_end]
                        rows = re.search(r"values\s*\((.*?)\)\s*;", table, re.S)
                        if not rows:
                            continue
                        variables, points = templates.get(template, ([], {}))
                        points = dict(points)
                        points.update(index_points(table))
                        axes = [points.get(f"index_{axis}", []) for axis in range(1, len(variables) + 1)]
                        values = [[float(value) for value in re.findall(NUMBER, row)]
                                  for row in re.findall(r"\"([^\"]*)\"", rows.group(1))]
                        tables[table_kind] = (tuple(variables), axes, values)
                    arcs[key + (place,)] = tables
    if not arcs:
        raise ValueError(f"{path}: no timing arc")
    return unit, arcs


def along(points, values, where):
    """Linear interpolation of one row, extrapolated from its end segments."""
    if len(points) < 2:
        return values[0]
    segment = 0
    while segment < len(points) - 2 and where > points[segment + 1]:
        segment += 1
    low, high = points[segment], points[segment + 1]
    if high == low:
        return values[segment]
    return values[segment] + (values[segment + 1] - values[segment]) * (where - low) / (high - low)


def value_at(table, first, second):
    """A table's value at index points of another table of the same variables."""
    _, axes, values = table
    if len(axes) == 2:
        column = [along(axes[1], row, second) for row in values]
        return along(axes[0], column, first)
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        return along(axes[0], row, first)
    return values[0][0]


def largest_difference(reference, candidate):
    """Largest difference between two tables over the reference's index points, or None where the
    tables cannot be compared. A table whose index points moved is read between its own points."""
    variables, axes, values = reference
    other_variables, other_axes, other_values = candidate
    if variables != other_variables or len(axes) != len(other_axes):
        return None
    if axes == other_axes:
        if [len(row) for row in values] != [len(row) for row in other_values]:
            return None
        return max((abs(a - b) for row, other in zip(values, other_values) for a, b in zip(row, other)), default=0.0)
    largest = 0.0
    for row_number, row in enumerate(values):
        for column_number, value in enumerate(row):
            if len(axes) == 2:
                first, second = axes[0][row_number], axes[1][column_number]
            elif len(axes) == 1:
                first, second = axes[0][column_number if len(values) == 1 else row_number], None
            else:
                first = second = None
            largest = max(largest, abs(value - value_at(candidate, first, second)))
    return largest


def describe(key):
    pin, related, kind, sense, condition, when, place = key
    details = ", ".join(part for part in (kind, sense, f"sdf_cond {condition}" if condition else "",
                                          f"when {when}" if when else "", f"group {place + 1}" if place else "") if part)
    return f"{related} -> {pin} ({details})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()
    try:
        reference_unit, reference = read_model(args.reference)
        unit, candidate = read_model(args.lib)
    except (OSError, ValueError) as error:
        print(f"liberty arcs: CANNOT RUN: {error}")
        return 2
    # The tolerance is in ps, so both models must give their times in ps
    if reference_unit.replace(" ", "") != "1ps" or unit.replace(" ", "") != "1ps":
        print(f"liberty arcs: CANNOT RUN: time units {reference_unit or 'none'} and {unit or 'none'}, not 1ps")
        return 2

    misses = []
    largest = 0.0
    for key in sorted(set(reference) | set(candidate)):
        if key not in candidate or key not in reference:
            misses.append(f"{describe(key)}: arc only in {'the reference' if key not in candidate else args.lib}")
            continue
        for table in sorted(set(reference[key]) | set(candidate[key])):
            if table not in reference[key] or table not in candidate[key]:
                misses.append(f"{describe(key)}: {table} only in {'the reference' if table not in candidate[key] else args.lib}")
                continue
            difference = largest_difference(reference[key][table], candidate[key][table])
            if difference is None:
                misses.append(f"{describe(key)}: {table} has other variables or another shape")
                continue
            largest = max(largest, difference)
            if difference > args.tolerance_ps:
                misses.append(f"{describe(key)}: {table} moved by up to {difference:.2f} ps")

    for miss in misses[:20]:
        print("MISS", miss)
    if misses:
        print(f"liberty arcs: FAIL, {len(misses)} misses over {len(reference)} arcs of {args.reference}, "
              f"tolerance {args.tolerance_ps} ps")
        return 1
    print(f"liberty arcs: PASS, {len(reference)} arcs of {args.lib} within {args.tolerance_ps} ps of "
          f"{args.reference}, largest difference {largest:.3f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
