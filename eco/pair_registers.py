#!/usr/bin/env python3
"""Copies an ECO netlist with its registers named as in the golden netlist, for a proof that pairs them by name.

Synthesis names a register after its RTL name and the kind of flop that it inferred (the part after
'$'). A register whose logic an ECO changes keeps its start name, while the patched synthesis may
give the same RTL register another kind. Only the changed registers that the ECO's changes list
are renamed, and only that last part of their names.
"""
import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^(\s*\S+\s+\\)(\S+)(\s+\()", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--changes", required=True, help="changes.json of the ECO")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.changes) as changes_file:
        changed = set(json.load(changes_file)["registers_changed"])

    with open(args.golden) as golden_file:
        golden = {}
        for match in INSTANCE.finditer(golden_file.read()):
            name = match.group(2)
            if "$_" in name:
                golden.setdefault(name.split("$")[0], set()).add(name)
    with open(args.candidate) as candidate_file:
        text = candidate_file.read()

    renamed = []

    def rename(match):
        name = match.group(2)
        if name not in changed:
            return match.group(0)
        names = golden.get(name.split("$")[0], set())
        if name in names or len(names) != 1:
            return match.group(0)
        new = next(iter(names))
        renamed.append((name, new))
        return match.group(1) + new + match.group(3)

    text = INSTANCE.sub(rename, text)
    if len(renamed) > len(changed):
        print(f"pair registers: {len(renamed)} renames for {len(changed)} changed registers")
        return 2
    with open(args.out, "w") as out_file:
        out_file.write(text)
    print(f"pair registers: {len(renamed)} registers renamed to their golden names")
    for old, new in renamed:
        print(f"  {old} -> {new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
