#!/usr/bin/env python3
"""Writes the except list of a sign-off configuration's [frozen] table from a fix ECO's changes.

The list names the cells that the ECO removes and the flops that it renames, which the placement
and clock tree comparisons with the start design would otherwise report. The lines between the
two marker comments of the configuration are replaced, and --check only compares them.
"""
import argparse
import json
import sys

BEGIN = "# Begin of the list that eco/frozen_except.py writes"
END = "# End of the list"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--changes", required=True, help="changes.json of the ECO")
    parser.add_argument("--config", required=True, help="sign-off configuration to rewrite")
    parser.add_argument("--check", action="store_true", help="compare only")
    args = parser.parse_args()

    with open(args.changes) as changes_file:
        changes = json.load(changes_file)
    names = sorted(changes["logic_cells_removed"]) + sorted(changes["flops_removed"])
    for new, old in sorted(changes["flops_reused"].items()):
        names += [old, new]
    lines = [BEGIN] + [f'  "{name}",' for name in names] + [END]

    with open(args.config) as config_file:
        text = config_file.read().split("\n")
    if BEGIN not in text or END not in text:
        print(f"frozen except: {args.config} has no marker lines")
        return 2
    start = text.index(BEGIN)
    end = text.index(END)
    if text[start:end + 1] == lines:
        print(f"frozen except: {args.config} lists the {len(names)} names of {args.changes}")
        return 0
    if args.check:
        print(f"frozen except: MISS {args.config} differs from the {len(names)} names of {args.changes}")
        return 1
    with open(args.config, "w") as config_file:
        config_file.write("\n".join(text[:start] + lines + text[end + 1:]))
    print(f"frozen except: {args.config} now lists {len(names)} names")
    return 0


if __name__ == "__main__":
    sys.exit(main())
